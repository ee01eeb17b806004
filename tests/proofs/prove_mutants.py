#!/usr/bin/env python3
"""Proofs of the surviving mutants"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PROOFS = Path("tests/proofs")
CASES_DIR = Path("tests/cases")

PACKAGE = "rtl/siso_pkg.sv"
GATE_SOURCES = ["rtl/siso_clock_gate.sv", "tests/proofs/sg13g2_slgcp_1.sv"]

# Checks of the RTL itself are left out unless a case keeps them
DROP_RTL_CHECKS = "chformal -remove t:$check a:src=siso_* %i"

# Each case is one prover run. A patch with a mutant module is applied to a
# copy of that module, which is renamed NAME_mutant and read beside the
# original; any other patch replaces its file for the run.
CASES = {
    "march-start": {
        "about": "siso_bist_march:135 'start' stuck at 0 in '!start' of dp_check, engine 0, under the BIST controller",
        "top": "march_pair",
        "sources": [PACKAGE, "rtl/siso_bist_ctrl.sv", "rtl/siso_bist_march.sv", "tests/proofs/march_pair.sv"],
        "patch": PROOFS / "march_dp_check_start.patch",
        "mutant": "siso_bist_march",
        "checks": [DROP_RTL_CHECKS],
        "engine": "abc pdr",
    },
    "window-contract": {
        "about": "siso_engine_ctrl:225 no own word outside an open window, engine 1 behind the distributor",
        "top": "window_contract",
        "sources": [PACKAGE, *GATE_SOURCES, "rtl/siso_distributor.sv", "rtl/siso_engine_ctrl.sv",
                    "tests/proofs/window_contract.sv"],
        "checks": ["chformal -remove t:$check a:src=siso_* %i a:src=siso_engine_ctrl.sv:225.* %d"],
        "engine": "abc pdr",
    },
    "window-exists": {
        "about": "siso_engine_ctrl:471 'acquisition_exists' stuck at 1 in the logic of free_stop_valid, engine 1",
        "top": "ctrl_pair",
        "sources": [PACKAGE, *GATE_SOURCES, "rtl/siso_engine_ctrl.sv", "tests/proofs/ctrl_pair.sv"],
        "patch": PROOFS / "ctrl_free_stop_exists.patch",
        "mutant": "siso_engine_ctrl",
        "checks": ["chformal -assert2assume t:$check a:src=siso_engine_ctrl.sv:225.* %i",
                   "chformal -remove -assert t:$check a:src=siso_* %i"],
        # Merge the registers that both copies share before the search,
        # which alone had not ended after 10 minutes
        "engine": "abc scorr; pdr",
    },
    "sp-window-contract": {
        "about": "the same contract for release 3.0's engine control (line 226 there)",
        "top": "window_contract",
        "sources": [PACKAGE, *GATE_SOURCES, "rtl/siso_distributor.sv", "sp/rtl/siso_engine_ctrl.sv",
                    "tests/proofs/window_contract.sv"],
        "checks": ["chformal -remove t:$check a:src=siso_* %i a:src=siso_engine_ctrl.sv:226.* %d"],
        "engine": "abc pdr",
    },
    "sp-window-exists": {
        "about": "release 3.0's siso_engine_ctrl:472 'acquisition_exists' stuck at 1 in the logic of free_stop_valid, "
                 "engine 1",
        "top": "ctrl_pair",
        "sources": [PACKAGE, *GATE_SOURCES, "sp/rtl/siso_engine_ctrl.sv", "tests/proofs/ctrl_pair.sv"],
        "patch": PROOFS / "sp_ctrl_free_stop_exists.patch",
        "mutant": "siso_engine_ctrl",
        "checks": ["chformal -assert2assume t:$check a:src=siso_engine_ctrl.sv:226.* %i",
                   "chformal -remove -assert t:$check a:src=siso_* %i"],
        "engine": "abc scorr; pdr",
    },
}

# Bad inputs, on which each proof must find a counterexample
BAD_CASES = {
    "march-sampled": {
        "like": "march-start",
        "about": "siso_bist_march:135 'dp_check_sampled' stuck at 1",
        "patch": CASES_DIR / "proof_march_dp_check_sampled.patch",
    },
    "window-target": {
        "like": "window-contract",
        "about": "siso_distributor:387 'head.first' stuck at 1, so own words go to the chosen engine",
        "patch": CASES_DIR / "proof_distributor_target_first.patch",
    },
    "window-free": {
        "like": "window-exists",
        "about": "the mutant of window-exists without the word-order assumption, so words may come in any order",
        "checks": [DROP_RTL_CHECKS],
    },
    "window-closed": {
        "like": "window-exists",
        "about": "siso_engine_ctrl:471 'acquisition_closed' stuck at 0 in the logic of free_stop_valid",
        "patch": CASES_DIR / "proof_ctrl_free_stop_closed.patch",
    },
}


def case_settings(name):
    if name in CASES:
        return dict(CASES[name])
    if name in BAD_CASES:
        settings = dict(CASES[BAD_CASES[name]["like"]])
        settings.update(BAD_CASES[name])
        return settings
    raise SystemExit(f"prove_mutants: unknown case {name}")


def patched_sources(settings, work):
    """Apply the case's patch to copies under work and give the file list of the run."""
    sources = [ROOT / path for path in settings["sources"]]
    patch = settings.get("patch")
    if patch is None:
        return sources

    # Copy the files that the patch names
    text = (ROOT / patch).read_text()
    targets = re.findall(r"^\+\+\+ b/(\S+)", text, re.M)
    if not targets:
        raise SystemExit(f"prove_mutants: {patch} names no file")
    for target in targets:
        (work / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / target, work / target)
    result = subprocess.run(["patch", "-s", "-p1", "-d", str(work), "-i", str(ROOT / patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"prove_mutants: {patch} does not apply: {result.stdout}{result.stderr}")

    # Rename a mutant module, or let the patched copy stand in for its file
    mutant = settings.get("mutant")
    for target in targets:
        copy = work / target
        if mutant and copy.stem == mutant:
            renamed = work / f"{mutant}_mutant.sv"
            body, count = re.subn(rf"^module {mutant}$", f"module {mutant}_mutant", copy.read_text(), flags=re.M)
            if count != 1:
                raise SystemExit(f"prove_mutants: no single module {mutant} in {copy}")
            renamed.write_text(body)
            sources.append(renamed)
        else:
            sources = [copy if path == ROOT / target else path for path in sources]
    return sources


def write_job(settings, sources, job, timeout):
    names = [path.name for path in sources]
    if len(set(names)) != len(names):
        raise SystemExit(f"prove_mutants: two sources share a name in {names}")

    # Gated flops become enabled flops on clk, so that one clock drives the
    # model. Every register starts at zero: the harness holds reset in the
    # first cycle, so the start value never reaches an output, and equal
    # starts let the prover match the registers of the two copies.
    lines = [
        "[options]",
        "mode prove",
        f"timeout {timeout}",
        "",
        "[engines]",
        settings["engine"],
        "",
        "[script]",
        f"read_slang {' '.join(names)} --top {settings['top']}",
        *settings["checks"],
        "tee -q -o ../checks.txt dump t:$check",
        f"prep -top {settings['top']}",
        "formalff -declockgate",
        "opt_clean",
        "setundef -init -zero",
        "",
        "[files]",
        *[str(path) for path in sources],
        "",
    ]
    job.write_text("\n".join(lines))


def read_checks(path):
    """Flavor and source line of each check cell that the prover was given."""
    if not path.exists():
        return []
    checks = []
    for block in path.read_text().split("\n\n"):
        site = re.search(r'attribute \\src "([^"]+)"', block)
        flavor = re.search(r'parameter \\FLAVOR "(\w+)"', block)
        if flavor:
            checks.append((flavor.group(1), site.group(1) if site else "?"))
    return checks


def run_case(name, out, timeout):
    settings = case_settings(name)
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    print(f"prove_mutants: {name}: {settings['about']}", flush=True)

    sources = patched_sources(settings, work)
    job = work / "proof.sby"
    write_job(settings, sources, job, timeout)

    # Run the prover and read its verdict
    start = time.time()
    with open(work / "proof.log", "w") as log:
        subprocess.run(["sby", "-f", "-d", str(work / "proof"), str(job)], stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"

    # List what was proved and assumed, and refuse a run with nothing to prove
    checks = read_checks(work / "proof" / "checks.txt")
    for flavor, site in checks:
        print(f"prove_mutants: {name}: {flavor} at {site}", flush=True)
    if "assert" not in [flavor for flavor, _ in checks]:
        print(f"prove_mutants: {name}: no assertion reached the prover", flush=True)
        status = "ERROR"
    log_text = (work / "proof.log").read_text()
    failed = re.findall(r"failed assertion \S+ at (\S+) step (\d+)", log_text)
    detail = f", assertion at {failed[0][0]} fails at step {failed[0][1]}" if failed else ""
    print(f"prove_mutants: {name}: {status} after {seconds:.0f} s{detail} (log {(work / 'proof.log').relative_to(ROOT)})", flush=True)
    return status


def main():
    parser = argparse.ArgumentParser(description="Prove mutants equal to the RTL from reset, or refute observable ones")
    parser.add_argument("cases", nargs="+", help=f"cases: {', '.join([*CASES, *BAD_CASES])}")
    parser.add_argument("--out", default="build/proofs", help="folder for the runs")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass",
                        help="fail: every case must end in a counterexample")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each case")
    args = parser.parse_args()

    out = ROOT / args.out
    wanted = "PASS" if args.expect == "pass" else "FAIL"
    good = 0
    for name in args.cases:
        if run_case(name, out, args.timeout) == wanted:
            good += 1

    # A timeout, an undecided run or an error counts against either outcome
    print(f"prove_mutants: {good} of {len(args.cases)} cases ended {wanted}")
    sys.exit(0 if good == len(args.cases) else 1)


if __name__ == "__main__":
    main()
