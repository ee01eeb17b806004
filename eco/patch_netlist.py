#!/usr/bin/env python3
# LLR clamp patch of the release 1.0 netlist

import argparse
import json
import random
import re
import sys

PATTERNS = 512
MASK = (1 << PATTERNS) - 1

# Cell kinds of the spare groups
FLOP = "sg13g2_sdfrbpq_1"
MUX = "sg13g2_mux2_1"
NAND = "sg13g2_nand2_1"
NOR = "sg13g2_nor2_1"
INV = "sg13g2_inv_1"

ENGINES = 2
LANE_BITS = 6


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
            pin = None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and cell is not None:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin:
            if match.group(1) == "input":
                if pin not in cell["inputs"]:
                    cell["inputs"].append(pin)
            else:
                cell["outputs"].setdefault(pin, None)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin:
            cell["outputs"][pin] = match.group(1)
    return cells


class Netlist:
    INSTANCE = re.compile(r'^  (sg13g2_\w+|RM_\w+) (\\\S+ |\S+) \((.*?)\);\n', re.M | re.S)
    PIN = re.compile(r'\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)')

    def __init__(self, path, library):
        self.text = open(path).read()
        self.library = library
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for match in self.INSTANCE.finditer(self.text):
            cell, name = match.group(1), match.group(2).strip()
            pins = {pin.group(1): pin.group(2).strip() for pin in self.PIN.finditer(match.group(3))}
            self.instances[name] = (cell, pins)
            outputs = library.get(cell, {}).get("outputs", {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.compiled = {}

    def sequential(self, cell):
        if cell.startswith("RM_"):
            return True
        return any(function in (None, "IQ", "IQN") for function in self.library[cell]["outputs"].values())

    def register(self, pattern):
        names = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(names) != 1:
            sys.exit(f"patch_netlist: {len(names)} registers match {pattern}")
        return names[0]

    def cone(self, nets):
        seen = set()
        order = []
        leaves = set()
        stack = [(net, False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                leaves.add(net)
                continue
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if self.sequential(cell):
                leaves.add(net)
                continue
            stack.append((net, True))
            for input_pin in self.library[cell]["inputs"]:
                stack.append((pins[input_pin], False))
        return order, leaves

    def simulate(self, order, values):
        values = dict(values)
        for net in order:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            key = (cell, pin)
            if key not in self.compiled:
                function = self.library[cell]["outputs"][pin]
                python = function.replace("!", "~").replace("*", "&").replace("+", "|").strip()
                self.compiled[key] = compile(python, cell, "eval")
            local = {}
            for input_pin in self.library[cell]["inputs"]:
                source = pins[input_pin]
                if source == "1'b0":
                    local[input_pin] = 0
                elif source == "1'b1":
                    local[input_pin] = MASK
                else:
                    local[input_pin] = values[source]
            values[net] = eval(self.compiled[key], {}, local) & MASK
        return values


def find(values, reference, what, avoid=()):
    """A net with the reference function, and whether it is its complement"""
    for polarity, signature in ((False, reference), (True, reference ^ MASK)):
        for net, value in values.items():
            if value == signature and net not in avoid:
                return net, polarity
    sys.exit(f"patch_netlist: no net computes {what}")


class Patch:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = []
        self.rewires = []
        self.wires = []

    def reference(self, net):
        """Where the layout finds an existing net: the pin that drives it"""
        if net in ("1'b0", "1'b1"):
            return {"tie": int(net[-1])}
        name, pin = self.netlist.driver[net]
        return {"driver": name, "pin": pin}

    def wire(self, name):
        self.wires.append(name)
        return name

    def cell(self, kind, name, role, **pins):
        output = "Q" if kind == FLOP else ("X" if kind == MUX else "Y")
        net = self.wire("eco1_net_" + re.sub(r"[^A-Za-z0-9_]+", "_", name.replace("eco1_", "")).strip("_"))
        self.cells.append({"name": f"\\{name}", "kind": kind, "role": role, "pins": dict(pins), "output": {output: net}})
        return net

    def mux(self, name, role, select, low, high):
        return self.cell(MUX, name, role, S=select, A0=low, A1=high)

    def nand_mux(self, name, role, select, select_n, low, high):
        """select ? high : low, from three NAND gates"""
        keep_low = self.nand(f"{name}_low", role, low, select_n)
        keep_high = self.nand(f"{name}_high", role, high, select)
        return self.nand(name, role, keep_low, keep_high)

    def nor_mux(self, name, role, select, select_n, low, high):
        """select ? high : low, from three NOR gates"""
        pass_low = self.nor(f"{name}_low", role, low, select)
        pass_high = self.nor(f"{name}_high", role, high, select_n)
        return self.nor(name, role, pass_low, pass_high)

    def nand(self, name, role, a, b):
        return self.cell(NAND, name, role, A=a, B=b)

    def nor(self, name, role, a, b):
        return self.cell(NOR, name, role, A=a, B=b)

    def inv(self, name, role, a):
        return self.cell(INV, name, role, A=a)

    def flop(self, name, role, data, sibling):
        """A flop clocked and reset as its sibling, its data set later when None"""
        _, pins = self.netlist.instances[sibling]
        net = self.cell(FLOP, name, role, D=data, CLK=pins["CLK"], RESET_B=pins["RESET_B"], SCD="1'b0", SCE="1'b0")
        self.cells[-1]["sibling"] = sibling
        return net

    def connect(self, flop_output, data):
        for cell in self.cells:
            if cell["output"].get("Q") == flop_output:
                cell["pins"]["D"] = data
                return
        sys.exit(f"patch_netlist: no flop drives {flop_output}")

    def positive(self, found, name, role):
        net, inverted = found
        return self.inv(name, role, net) if inverted else net

    def negative(self, found, name, role):
        net, inverted = found
        return net if inverted else self.inv(name, role, net)

    def rewire(self, instance, pin, net):
        self.rewires.append({"instance": instance, "pin": pin, "net": net})


def random_values(leaves, seed):
    generator = random.Random(seed)
    return {leaf: generator.getrandbits(PATTERNS) for leaf in leaves}


def patch_config(netlist, patch):
    q = lambda pattern: netlist.instances[netlist.register(pattern)][1]["Q"]
    beat = lambda bit: q(rf"\\u_distributor\.beat_data\[{bit}\]\$\w+")
    valid = q(r"\\u_distributor\.beat_valid\$\w+")
    tag1 = q(r"\\u_distributor\.beat_tag\[1\]\$\w+")
    pending = q(r"\\u_config\.pending\$\w+")
    drained = q(r"\\u_distributor\.drained\$\w+")
    written5 = netlist.register(r"\\u_config\.written\[5\]\$\w+")
    unknown = netlist.register(r"\\u_config\.unknown\$\w+")

    # Find write, the high address bits and apply by function
    sources = [netlist.instances[written5][1]["D"], netlist.instances[unknown][1]["D"]]
    sources += [netlist.instances[netlist.register(rf"\\u_config\.scale\[{bit}\]\$\w+")][1]["D"] for bit in range(8)]
    order, leaves = netlist.cone(sources)
    for net in (valid, tag1, pending, drained) + tuple(beat(bit) for bit in range(32, 40)):
        if net not in leaves:
            sys.exit(f"patch_netlist: {net} is not an input of the configuration cone")
    values = random_values(leaves, 1)
    high = values[beat(36)] | values[beat(37)] | values[beat(38)] | values[beat(39)]
    values[valid] |= random.Random(2).getrandbits(PATTERNS)
    values[tag1] |= random.Random(3).getrandbits(PATTERNS)
    for bit, seed in zip(range(36, 40), range(4, 8)):
        values[beat(bit)] &= random.Random(seed).getrandbits(PATTERNS) & random.Random(seed + 10).getrandbits(PATTERNS)
    high = values[beat(36)] | values[beat(37)] | values[beat(38)] | values[beat(39)]
    simulated = netlist.simulate(order, values)
    leafs = set(leaves)
    inner = {net: value for net, value in simulated.items() if net not in leafs}
    write = find(inner, values[valid] & values[tag1], "the configuration write")
    high_zero = find(inner, high ^ MASK, "a zero top half of the address")
    apply = find(inner, values[pending] & values[drained], "apply")

    # Find the clear of the written flags: the written[5] flag's next state with the flag set
    written5_q = netlist.instances[written5][1]["Q"]
    set_values = dict(values)
    set_values[written5_q] = MASK
    clear_values = dict(values)
    clear_values[written5_q] = 0
    with_set = netlist.simulate(order, set_values)
    with_clear = netlist.simulate(order, clear_values)
    not_clear = with_set[netlist.instances[written5][1]["D"]]
    candidates = {net: value for net, value in with_set.items() if net not in leafs and with_clear[net] == value}
    clear = find(candidates, not_clear ^ MASK, "the clear of the written flags")

    # Decode address 6
    a = {bit: beat(32 + bit) for bit in range(4)}
    pair = patch.nand("eco1_config_address_pair", "decode", a[1], a[2])
    low_clear = patch.nor("eco1_config_address_low", "decode", a[0], a[3])
    rest_n = patch.nand("eco1_config_address_rest", "decode", low_clear, patch.positive(high_zero, "eco1_config_high_zero", "decode"))
    address6 = patch.nor("eco1_config_address6", "decode", pair, rest_n)
    write_positive = patch.positive(write, "eco1_config_write", "decode")
    hit_n = patch.nand("eco1_config_hit_n", "decode", address6, write_positive)
    hit = patch.inv("eco1_config_hit", "decode", hit_n)

    # Drive the staging selects from two gates
    # The new flops lie one to a spare group, so a select to all five spans
    # about 500 um, more than a spare gate drives within the slew limit.
    hit_selects = [hit_n, patch.nand("eco1_config_hit_n_upper", "decode", address6, write_positive)]

    # Stage the clamp
    staged5 = netlist.register(r"\\u_config\.staged_scale\[0\]\$\w+")
    staged = {}
    for bit in range(5):
        staged[bit] = patch.flop(f"u_config.staged_clamp[{bit}]$_DFFE_PP0P_", "configuration", None, staged5)
        patch.connect(staged[bit], patch.mux(f"eco1_config_staged_clamp_hold[{bit}]", "configuration",
                                             hit_selects[bit // 3], beat(bit), staged[bit]))

    # Mark the clamp written
    written6 = patch.flop("u_config.written[6]$_DFFE_PP0P_", "configuration", None, written5)
    set_n = patch.nor("eco1_config_written6_set_n", "configuration", hit, written6)
    patch.connect(written6, patch.nor("eco1_config_written6_next", "configuration", set_n, patch.positive(clear, "eco1_config_clear", "configuration")))

    # Apply the clamp, stored as its complement because it resets to 31
    written6_n = patch.inv("eco1_config_written6_n", "configuration", written6)
    apply_n = patch.negative(apply, "eco1_config_apply_n", "configuration")
    enables = [patch.nor("eco1_config_clamp_enable", "configuration", written6_n, apply_n),
               patch.nor("eco1_config_clamp_enable_upper", "configuration", written6_n, apply_n)]
    scale = lambda bit: netlist.register(rf"\\u_config\.scale\[{bit}\]\$\w+")
    clamp_n = {}
    for bit in range(5):
        clamp_n[bit] = patch.flop(f"u_config.clamp[{bit}]$_DFFE_PP1P_", "configuration", None, scale(bit))
        staged_n = patch.inv(f"eco1_config_staged_clamp_n[{bit}]", "configuration", staged[bit])
        patch.connect(clamp_n[bit], patch.mux(f"eco1_config_clamp_hold[{bit}]", "configuration",
                                              enables[bit // 3], clamp_n[bit], staged_n))

    # Stop flagging address 6 as unknown
    unknown_pins = netlist.instances[unknown][1]
    old_next = unknown_pins["D"]
    quiet = patch.nor("eco1_config_unknown_quiet", "configuration", hit_n, unknown_pins["Q"])
    old_next_n = patch.inv("eco1_config_unknown_next_n", "configuration", old_next)
    new_next = patch.nor("eco1_config_unknown_next", "configuration", quiet, old_next_n)
    patch.rewire(unknown, "D", new_next)

    # Repeat the clamp towards the engines
    # The configuration unit lies at the west side and the combines at the
    # east, and a spare cell drives under 300 fF, about 1.2 mm of wire. Four
    # inverters carry each bit: engine 1 takes the third, which gives the
    # clamp, and engine 0 the fourth, which gives its complement.
    repeated = {}
    for bit in range(5):
        net = clamp_n[bit]
        repeated[bit] = []
        for stage in range(1, 5):
            net = patch.inv(f"eco1_clamp_repeat_{stage}[{bit}]", f"repeat_{stage}", net)
            repeated[bit].append(net)
    return {1: ({bit: repeated[bit][2] for bit in range(5)}, False),
            0: ({bit: repeated[bit][3] for bit in range(5)}, True)}


def derive_clamp(patch, name, delivered, complement):
    """The clamp, its negative bits 1 to 4 and whether it is nonzero, in one engine"""
    # Take the delivered bit into one local inverter, so the repeater's long net has one load here
    if complement:
        clamp_n = delivered
    else:
        clamp_n = {bit: patch.inv(f"{name}.eco1_clamp_n[{bit}]", "clamp", delivered[bit]) for bit in range(5)}
    clamp = {bit: patch.inv(f"{name}.eco1_clamp[{bit}]", "clamp", clamp_n[bit]) for bit in range(5)}

    # Give the lanes a copy of the clamp of their own, since they spread over the combine
    lane_clamp = {bit: patch.inv(f"{name}.eco1_lane_clamp[{bit}]", "clamp", clamp_n[bit]) for bit in range(5)}
    negative = {}
    negative[1] = patch.mux(f"{name}.eco1_clamp_negative[1]", "clamp", clamp[0], clamp[1], clamp_n[1])
    none01 = patch.nor(f"{name}.eco1_clamp_none01", "clamp", clamp[0], clamp[1])
    negative[2] = patch.mux(f"{name}.eco1_clamp_negative[2]", "clamp", none01, clamp_n[2], clamp[2])
    any012 = patch.nand(f"{name}.eco1_clamp_any012", "clamp", none01, clamp_n[2])
    negative[3] = patch.mux(f"{name}.eco1_clamp_negative[3]", "clamp", any012, clamp[3], clamp_n[3])
    none0123 = patch.nor(f"{name}.eco1_clamp_none0123", "clamp", any012, clamp[3])
    negative[4] = patch.mux(f"{name}.eco1_clamp_negative[4]", "clamp", none0123, clamp_n[4], clamp[4])
    nonzero = patch.nand(f"{name}.eco1_clamp_nonzero", "clamp", none0123, clamp_n[4])
    return lane_clamp, negative, nonzero


def patch_engine(netlist, patch, engine, delivered, complement):
    prefix = rf"\\engines\[{engine}\]\.u_engine\.u_combine\."
    saturate = {lane: netlist.register(prefix + rf"stage4_saturate\[{lane}\]\$\w+") for lane in range(3)}
    label = lambda entry, bit: netlist.instances[netlist.register(prefix + rf"stage3_list\[{entry}\]\[{bit}\]\$\w+")][1]["Q"]

    # Find the label compares of stage 4 by function
    order, leaves = netlist.cone([netlist.instances[saturate[lane]][1]["D"] for lane in range(3)])
    values = random_values(leaves, 10 + engine)
    generator = random.Random(20 + engine)
    for lane in range(3):
        for entry in range(1, 4):
            differ = generator.getrandbits(PATTERNS) & generator.getrandbits(PATTERNS)
            values[label(entry, lane)] = (values[label(0, lane)] & ~differ | values[label(entry, lane)] & differ) & MASK
    simulated = netlist.simulate(order, values)
    inner = {net: value for net, value in simulated.items() if net not in leaves}

    name = f"engines[{engine}].u_engine"
    clamp, negative, nonzero = derive_clamp(patch, name, delivered, complement)
    for lane in range(3):
        differ = {entry: values[label(entry, lane)] ^ values[label(0, lane)] for entry in range(1, 4)}
        equal12 = find(inner, (differ[1] | differ[2]) ^ MASK, f"engine {engine} lane {lane}: entries 1 and 2 agree with entry 0")
        equal3 = find(inner, differ[3] ^ MASK, f"engine {engine} lane {lane}: entry 3 agrees with entry 0")

        # Register the unopposed flag for stages 4 and 5
        opposed = patch.nand(f"{name}.eco1_opposed[{lane}]", "combine", patch.positive(equal12, f"{name}.eco1_equal12[{lane}]", "combine"), patch.positive(equal3, f"{name}.eco1_equal3[{lane}]", "combine"))
        unopposed = patch.inv(f"{name}.eco1_unopposed[{lane}]", "combine", opposed)
        stage4 = patch.flop(f"{name}.u_combine.stage4_unopposed[{lane}]$_DFF_PN0_", "combine", unopposed, saturate[lane])
        out_bit = lambda bit: netlist.register(prefix + rf"out_llr\[{LANE_BITS * lane + bit}\]\$\w+")
        stage5 = patch.flop(f"{name}.u_combine.stage5_unopposed[{lane}]$_DFF_PN0_", "combine", stage4, out_bit(0))

        # Give unopposed bits the clamp after the LLR register
        # Half of the selections are built from NAND or NOR gates, so that
        # each spare group near the combine gives more than its one MUX2.
        registered = {bit: netlist.instances[out_bit(bit)][1]["Q"] for bit in range(LANE_BITS)}
        sign = registered[LANE_BITS - 1]
        sign_n = patch.inv(f"{name}.eco1_sign_n[{lane}]", "lane", sign)
        stage5_n = patch.inv(f"{name}.eco1_unopposed_n[{lane}]", "lane", stage5)
        output = {}
        output[0] = patch.mux(f"{name}.eco1_llr[{lane}][0]", "lane", stage5, registered[0], clamp[0])
        for bit in (1, 2):
            signed = patch.nor_mux(f"{name}.eco1_clamp_signed[{lane}][{bit}]", "lane", sign, sign_n, clamp[bit], negative[bit])
            output[bit] = patch.mux(f"{name}.eco1_llr[{lane}][{bit}]", "lane", stage5, registered[bit], signed)
        for bit in (3, 4):
            signed = patch.mux(f"{name}.eco1_clamp_signed[{lane}][{bit}]", "lane", sign, clamp[bit], negative[bit])
            output[bit] = patch.nand_mux(f"{name}.eco1_llr[{lane}][{bit}]", "lane", stage5, stage5_n, registered[bit], signed)
        cleared = patch.nor(f"{name}.eco1_clamp_cleared[{lane}]", "lane", stage5_n, nonzero)
        output[5] = patch.nor(f"{name}.eco1_llr[{lane}][5]", "lane", sign_n, cleared)

        # Move the loads of each LLR bit to the patched bit
        for bit in range(LANE_BITS):
            for instance, pin in netlist.loads.get(registered[bit], []):
                patch.rewire(instance, pin, output[bit])


def verilog(name):
    """A name as Verilog writes it: an escaped name ends at a space"""
    return f"{name} " if name.startswith("\\") else name


def write_netlist(netlist, patch, path):
    text = netlist.text
    edits = {}
    for rewire in patch.rewires:
        edits.setdefault(rewire["instance"], {})[rewire["pin"]] = rewire["net"]

    def edit(match):
        name = match.group(2).strip()
        if name not in edits:
            return match.group(0)
        body = match.group(0)
        for pin, net in edits.pop(name).items():
            body, count = re.subn(rf'\.{pin}\(\s*(\\\S+ |[^()\s]+)\s*\)', lambda m: f".{pin}({verilog(net)})", body)
            if count != 1:
                sys.exit(f"patch_netlist: pin {pin} of {name} not found")
        return body

    text = Netlist.INSTANCE.sub(edit, text)
    if edits:
        sys.exit(f"patch_netlist: instances not found: {sorted(edits)}")
    declarations = "".join(f"  wire {verilog(wire)};\n" for wire in patch.wires)
    instances = ""
    for cell in patch.cells:
        pins = dict(cell["pins"])
        pins.update(cell["output"])
        connections = ",\n".join(f"    .{pin}({verilog(net)})" for pin, net in pins.items())
        instances += f"  {cell['kind']} {verilog(cell['name'])} (\n{connections}\n  );\n"
    end = text.rindex("endmodule")
    header = text.index(";\n", text.index("module ")) + 2
    text = text[:header] + declarations + text[header:end] + instances + text[end:]
    with open(path, "w") as handle:
        handle.write("// Release 1.0 netlist with the LLR clamp patch, written by eco/patch_netlist.py\n")
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", required=True, help="cells and connections for the layout change")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    print(f"patch_netlist: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist, library)
    print(f"patch_netlist: {len(netlist.instances)} instances", flush=True)
    patch = Patch(netlist)
    delivered = patch_config(netlist, patch)
    print("patch_netlist: configuration unit patched", flush=True)
    for engine in range(ENGINES):
        patch_engine(netlist, patch, engine, *delivered[engine])
        print(f"patch_netlist: engine {engine} patched", flush=True)

    write_netlist(netlist, patch, args.out)
    counts = {}
    for cell in patch.cells:
        counts[cell["kind"]] = counts.get(cell["kind"], 0) + 1
    for kind, count in sorted(counts.items()):
        print(f"patch_netlist: {count:4d} {kind}")
    print(f"patch_netlist: {len(patch.rewires)} pins moved")

    # Describe existing nets by their drivers, for the layout
    def describe(net):
        if net in ("1'b0", "1'b1"):
            return {"tie": int(net[-1])}
        if net in patch.wires:
            return {"new": net.strip().lstrip("\\")}
        name, pin = netlist.driver[net]
        return {"driver": name.strip().lstrip("\\"), "pin": pin}

    # Clock, reset and scan pins of a new flop follow its sibling in the layout
    def describe_pin(cell, pin, net):
        if cell["kind"] == FLOP and pin in ("CLK", "RESET_B", "SCD", "SCE"):
            return {"sibling": cell["sibling"].strip().lstrip("\\"), "pin": pin}
        return describe(net)

    layout = {"cells": [], "rewires": []}
    for cell in patch.cells:
        layout["cells"].append({
            "name": cell["name"].strip().lstrip("\\"),
            "kind": cell["kind"],
            "role": cell["role"],
            "sibling": cell.get("sibling", "").strip().lstrip("\\"),
            "inputs": {pin: describe_pin(cell, pin, net) for pin, net in cell["pins"].items()},
            "output": {pin: net.strip().lstrip("\\") for pin, net in cell["output"].items()},
        })
    for rewire in patch.rewires:
        layout["rewires"].append({"instance": rewire["instance"].strip().lstrip("\\"), "pin": rewire["pin"], "net": describe(rewire["net"])})
    with open(args.patch, "w") as handle:
        json.dump(layout, handle, indent=1)


if __name__ == "__main__":
    main()
