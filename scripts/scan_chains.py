#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import functools
import re
import sys

BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
FORWARD_PINS = {"sg13g2_slgcp_1": "CLK", "sg13g2_mux2_1": "A1", "sg13g2_mux2_2": "A1"}


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    return outputs


def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                masters[statement[1]] = statement[2]
            else:
                name = statement[1]
                pins = []
                for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(statement)):
                    pins.append((match.group(1), match.group(2)))
                nets[name] = pins
            statement = []
    return masters, nets


class Design:
    def __init__(self, masters, nets, outputs):
        self.masters = masters
        self.nets = nets
        self.outputs = outputs
        self.net_of = {}
        for name, pins in nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = name

    def is_output(self, inst, pin):
        return pin in self.outputs.get(self.masters.get(inst, ""), ())

    @functools.lru_cache(maxsize=None)
    def driver(self, net):
        for inst, pin in self.nets[net]:
            if inst != "PIN" and self.is_output(inst, pin):
                return inst, pin
        return None

    def output_net(self, inst):
        for pin in self.outputs.get(self.masters[inst], ()):
            if (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def clock_inverted(self, flop):
        # Walk back from the clock pin, counting inverters
        net = self.net_of.get((flop, "CLK"))
        inverted = False
        for _ in range(64):
            if net is None:
                break
            source = self.driver(net)
            if source is None:
                break
            master = self.masters[source[0]]
            if INVERTERS.match(master):
                inverted = not inverted
                pin = "A"
            elif BUFFERS.match(master):
                pin = "A"
            elif master in FORWARD_PINS:
                pin = FORWARD_PINS[master]
            else:
                break
            net = self.net_of.get((source[0], pin))
        return inverted

    def trace(self, chain):
        # Follow scan_in through buffers and scan data pins to scan_out
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = next(name for name, pins in self.nets.items() if ("PIN", start) in pins)
        flops = []
        inverted = False
        visited = set()
        while True:
            if net in visited:
                raise ValueError(f"chain {chain} loops at net {net}")
            visited.add(net)
            steps = self.next_stops(net, end)
            if len(steps) != 1:
                names = ", ".join(stop for stop, _, _ in steps) or "nothing"
                raise ValueError(f"chain {chain} forks or stops after net {net} (reaches {names})")
            stop, flips, through = steps[0]
            inverted ^= flips
            visited.update(through)
            if stop == end:
                return flops, inverted
            flops.append(stop)
            net = self.output_net(stop)
            if net is None:
                raise ValueError(f"chain {chain} stops at {stop}, whose output is open")

    def next_stops(self, net, end):
        # Find the scan inputs and the scan output that a net reaches through buffers
        stops = []
        queue = [(net, False)]
        through = set()
        while queue:
            current, inverted = queue.pop()
            through.add(current)
            for inst, pin in self.nets[current]:
                master = self.masters.get(inst, "")
                if inst == "PIN" and pin == end:
                    stops.append((end, inverted, through))
                elif pin == "SCD":
                    stops.append((inst, inverted, through))
                elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                    following = self.output_net(inst)
                    if following is not None and following not in through:
                        queue.append((following, inverted ^ bool(INVERTERS.match(master))))
        return stops


def latency(design, flops):
    # Count half cycles from a bit driven just after a rising edge
    edge = 0
    for flop in flops:
        falling = design.clock_inverted(flop)
        edge += 1
        while (edge % 2 == 1) != falling:
            edge += 1
    return edge // 2


def verilog_name(def_name):
    name = def_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def cut_netlist(source, target, flops):
    # Skip the middle flop: its successor takes the flop's own scan input
    middle = len(flops) // 2
    skipped = verilog_name(flops[middle])
    follower = verilog_name(flops[middle + 1])
    text = open(source).read()

    def scan_data(inst):
        start = text.find(" " + inst + " (")
        if start < 0:
            start = text.find(" " + inst + "(")
        if start < 0:
            raise ValueError(f"{inst.strip()} is not in {source}")
        stop = text.index(";", start)
        match = re.search(r"\.SCD\(([^()]*)\)", text[start:stop])
        return start, stop, match

    _, _, skipped_match = scan_data(skipped)
    start, stop, follower_match = scan_data(follower)
    body = text[start:stop]
    body = body[:follower_match.start(1)] + skipped_match.group(1) + body[follower_match.end(1):]
    with open(target, "w") as out:
        out.write(text[:start] + body + text[stop:])
    return flops[middle]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed design")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include with the expected chains")
    parser.add_argument("--order", help="file that lists every chain's flops in shift order")
    parser.add_argument("--spare-prefix", default="spare_", help="scan flops that stay off the chains")
    parser.add_argument("--netlist", help="netlist to copy with one chain cut")
    parser.add_argument("--cut-chain", type=int)
    parser.add_argument("--cut-netlist")
    args = parser.parse_args()

    print(f"scan_chains: reading {args.def_file}", flush=True)
    masters, nets = read_def(args.def_file)
    design = Design(masters, nets, read_lef_outputs(args.lef))
    print(f"scan_chains: {len(masters)} instances, {len(nets)} nets", flush=True)

    lengths = []
    latencies = []
    inversions = []
    orders = []
    failed = False
    for chain in range(args.chains):
        try:
            flops, inverted = design.trace(chain)
        except ValueError as error:
            print(f"scan_chains: FAIL {error}")
            failed = True
            continue
        cycles = latency(design, flops)
        lengths.append(len(flops))
        latencies.append(cycles)
        inversions.append(int(inverted))
        orders.append(flops)
        polarity = "inverted" if inverted else "not inverted"
        print(f"scan_chains: chain {chain:2d} {len(flops)} flops, {cycles} shift cycles, {polarity}")
    if failed:
        sys.exit(1)

    # Count the flops left off
    chained = sum(lengths)
    on_chains = {flop for flops in orders for flop in flops}
    scan_flops = [name for name, master in masters.items() if master.startswith("sg13g2_sdf")]
    spares = [name for name in scan_flops if name.startswith(args.spare_prefix)]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    print(f"scan_chains: {chained} flops on chains of {min(lengths)} to {max(lengths)} "
          f"(spread {spread:.2f}%), {len(scan_flops)} scan flops placed, {len(spares)} of them spares")
    missing = [name for name in scan_flops if name not in on_chains and name not in spares]
    if missing or len(on_chains) != chained:
        print(f"scan_chains: FAIL {len(missing)} scan flops off the chains ({', '.join(missing[:5])}), "
              f"{chained - len(on_chains)} on two chains")
        sys.exit(1)

    with open(args.include, "w") as out:
        out.write(f"localparam int CHAINS = {args.chains};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam int LATENCY [CHAINS] = '{{{', '.join(map(str, latencies))}}};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
    print(f"scan_chains: expected chains in {args.include}")

    if args.order:
        with open(args.order, "w") as out:
            for chain, flops in enumerate(orders):
                for position, flop in enumerate(flops):
                    out.write(f"{chain} {position} {flop}\n")

    if args.cut_chain is not None:
        skipped = cut_netlist(args.netlist, args.cut_netlist, orders[args.cut_chain])
        print(f"scan_chains: {args.cut_netlist} skips {skipped} on chain {args.cut_chain}")


if __name__ == "__main__":
    main()
