# Port timing of the model against the layout

import argparse
import bisect
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--corner", required=True)
parser.add_argument("--lib", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="ns")
parser.add_argument("--derate", type=float, required=True,
                    help="late and early derate of cell delays at the top, such as 0.05")
args = parser.parse_args()
corner = args.corner


def fail(message):
    print(f"port_timing: {corner} FAIL, {message}")
    sys.exit(1)


# Read the Liberty file into nested groups
# A group is [kind, arguments, attributes, subgroups]. Attributes keep their
# raw text, and complex attributes such as values() keep their arguments.
def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def parse_group(kind, arguments):
        nonlocal position
        group = [kind, arguments, {}, []]
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                group[2][name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    group[3].append(parse_group(name, values))
                elif tokens[position] == ";":
                    position += 1
                    group[2].setdefault(name, []).append(values)
                else:
                    raise ValueError(f"unexpected '{tokens[position]}' after {name}")
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after {name}")
        raise ValueError("the file ends inside a group")

    if tokens[0] != "library":
        raise ValueError("no library group")
    position = 1
    while tokens[position] != "{":
        position += 1
    position += 1
    return parse_group("library", [])


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def lookup(indices, values, point):
    # Interpolate linearly in each variable, and extrapolate from the outer pair.
    if not indices:
        return values
    axis = indices[0]
    if len(axis) == 1:
        return lookup(indices[1:], values[0], point[1:])
    upper = min(max(bisect.bisect_right(axis, point[0]), 1), len(axis) - 1)
    lower = upper - 1
    share = (point[0] - axis[lower]) / (axis[upper] - axis[lower])
    low = lookup(indices[1:], values[lower], point[1:])
    high = lookup(indices[1:], values[upper], point[1:])
    return low + share * (high - low)


# Load the model
try:
    library = read_liberty(args.lib)
except (OSError, ValueError, IndexError) as error:
    fail(f"{args.lib} can't be read: {error}")

templates = {}
for group in library[3]:
    if group[0] == "lu_table_template":
        variables = [group[2][f"variable_{index}"] for index in (1, 2, 3) if f"variable_{index}" in group[2]]
        indices = [numbers(group[2][f"index_{index}"][0][0]) for index in range(1, len(variables) + 1)]
        templates[group[1][0]] = (variables, indices)

cells = [group for group in library[3] if group[0] == "cell"]
if len(cells) != 1:
    fail(f"{args.lib} holds {len(cells)} cells, not one")
pins = {}
for group in cells[0][3]:
    if group[0] == "pin":
        pins[group[1][0]] = group
    elif group[0] == "bus":
        for member in group[3]:
            if member[0] == "pin":
                pins[member[1][0]] = member


def table(group, inputs):
    # A table is read at the layout's own clock slew, data slew and load.
    name = group[1][0] if group[1] else "scalar"
    values = [numbers(row) for row in group[2]["values"][0]]
    if name == "scalar":
        return values[0][0]
    variables, indices = templates[name]
    if "index_1" in group[2]:
        indices = [numbers(group[2][f"index_{index}"][0][0]) for index in range(1, len(variables) + 1)]
    if len(variables) == 1:
        values = values[0] if len(values) == 1 else [row[0] for row in values]
    point = []
    for variable in variables:
        if variable not in inputs:
            raise ValueError(f"table variable {variable} has no figure from the layout")
        point.append(inputs[variable])
    return lookup(indices, values, point)


def model_figure(port, check, edge, delay, inputs):
    pin = pins.get(port)
    if pin is None:
        raise ValueError("the model has no such pin")
    kind = {"setup": "setup_rising", "hold": "hold_rising"}.get(check, "rising_edge")
    arcs = [group for group in pin[3] if group[0] == "timing"
            and group[2].get("related_pin") == "clk" and group[2].get("timing_type") == kind]
    if check == "clock-to-output":
        # The model keeps its early delays in the arc with an sdf_cond.
        arcs = [group for group in arcs if ("sdf_cond" in group[2]) == (delay == "min")]
        name = f"cell_{edge}"
    else:
        name = f"{edge}_constraint"
    if len(arcs) != 1:
        raise ValueError(f"the model has {len(arcs)} {kind} arcs for {delay} delays")
    groups = [group for group in arcs[0][3] if group[0] == name]
    if len(groups) != 1:
        raise ValueError(f"the {kind} arc has no {name} table")
    value = table(groups[0], inputs)
    if check == "clock-to-output":
        # Delay arcs are written without derates, because the top derates the
        # model as it does any cell. Check arcs already hold the block's own.
        value *= 1 + args.derate if delay == "max" else 1 - args.derate
    return value


# Read the layout figures
line_pattern = re.compile(
    r"^port_timing: (\S+) (setup|hold|clock-to-output) (rise|fall) (?:(max|min) )?(-?[\d.]+) ns "
    r"(?:at|from) (\S+), clk slew ([\d.]+), (?:data slew ([\d.]+)|load ([\d.]+) pF)$")
figures = []
reported = None
try:
    log = open(args.log).read().splitlines()
except OSError as error:
    fail(f"{args.log} can't be read: {error}")
for line in log:
    if not line.startswith("port_timing: "):
        continue
    match = line_pattern.match(line)
    if match:
        port, check, edge, delay, value, where, clock_slew, data_slew, load = match.groups()
        inputs = {"related_pin_transition": float(clock_slew), "input_net_transition": float(clock_slew)}
        if data_slew is not None:
            inputs["constrained_pin_transition"] = float(data_slew)
        else:
            inputs["total_output_net_capacitance"] = float(load)
        figures.append((port, check, edge, delay or ("max" if check == "setup" else "min"), float(value), where, inputs))
    elif re.match(r"^port_timing: \d+ inputs and \d+ outputs reported$", line):
        reported = [int(number) for number in re.findall(r"\d+", line)]
    elif re.match(r"^port_timing: (\w+ corner,|applying) ", line):
        continue
    else:
        fail(f"unread line in {args.log}: {line}")
if reported is None:
    fail(f"{args.log} has no closing count, so the session stopped early")

# Match the ports of the model and the layout
# The boundary is every in_ input and every out_ or in_ output.
boundary = set()
for name, pin in pins.items():
    direction = pin[2].get("direction")
    if (name.startswith("in_") and direction in ("input", "output")) or (name.startswith("out_") and direction == "output"):
        boundary.add(name)
layout_ports = {figure[0] for figure in figures}
for name in sorted(boundary - layout_ports):
    print(f"port_timing: {corner} {name} is in the model but has no layout figure, FAIL")
for name in sorted(layout_ports - boundary):
    print(f"port_timing: {corner} {name} has a layout figure but is not in the model, FAIL")
if boundary != layout_ports:
    fail("the model and the layout have different ports")
for name in sorted(layout_ports):
    count = sum(1 for figure in figures if figure[0] == name)
    if count != 4:
        fail(f"{name} has {count} layout figures, not 4")
print(f"port_timing: {corner} {reported[0]} inputs and {reported[1]} outputs in the model and the layout")

# Compare each figure
misses = 0
worst = {}
for port, check, edge, delay, layout, where, inputs in figures:
    try:
        model = model_figure(port, check, edge, delay, inputs)
    except (KeyError, ValueError, IndexError, TypeError) as error:
        print(f"port_timing: {corner} {port} {check} {edge} {delay}: {error}, FAIL")
        misses += 1
        continue
    difference = model - layout
    if check not in worst or abs(difference) > abs(worst[check][0]):
        worst[check] = (difference, port, edge, delay, model, layout)
    if abs(difference) > args.tolerance:
        misses += 1
        print(f"port_timing: {corner} {port} {check} {edge} {delay} model {model:.4f} ns, "
              f"layout {layout:.4f} ns ({where}), off by {difference:+.4f} ns, FAIL")

# Report the largest difference of each kind
for check in ("setup", "hold", "clock-to-output"):
    if check not in worst:
        fail(f"no {check} figure was compared")
    difference, port, edge, delay, model, layout = worst[check]
    count = sum(1 for figure in figures if figure[1] == check)
    print(f"port_timing: {corner} {check}, {count} figures, largest difference {difference:+.4f} ns "
          f"at {port} {edge} {delay} (model {model:.4f} ns, layout {layout:.4f} ns)")

verdict = "PASS" if misses == 0 else f"FAIL, {misses} {'miss' if misses == 1 else 'misses'}"
print(f"port_timing: {corner} {len(figures)} figures within {args.tolerance:.3f} ns: {verdict}")
sys.exit(0 if misses == 0 else 1)
