#!/usr/bin/env python3
"""Liberty timing view against flat timing of the final netlist.

usage: check_views.py LIBERTY FIGURES [--tolerance-ps PS] [--load-pf PF]
"""
import argparse
import re
import sys
from pathlib import Path

TABLES = {"setup": ("setup_rising", "constraint"), "hold": ("hold_rising", "constraint"),
          "late": ("rising_edge", "cell"), "early": ("rising_edge", "cell"),
          "latency_min": ("min_clock_tree_path", "cell"), "latency_max": ("max_clock_tree_path", "cell")}

# the bound that the chip would read from each kind of arc
WORST = {"setup": max, "hold": max, "late": max, "early": min, "latency_min": min, "latency_max": max}


def fail(message):
    print(f"CHECK VIEWS FAIL: {message}")
    sys.exit(1)


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    fail("a Liberty group is not closed")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*{([^}]*)}", text):
        body = match[2]
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indices = [numbers(index) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
        templates[match[1]] = (variables, indices)

    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*{', text):
        body = text[match.end():group_end(text, match.start())]
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*{", body):
            group = body[timing.end():group_end(body, timing.start())]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
            arc = {"type": kind[1] if kind else "combinational", "early": "sdf_cond" in group,
                   "clock": related[1] if related else None, "tables": {}}
            for table in re.finditer(r"\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*{", group):
                inner = group[table.end():group_end(group, table.start())]
                variables, indices = templates.get(table[2], ([], []))
                own = [numbers(index) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', inner)]
                values = numbers(" ".join(re.findall(r'"([^"]*)"', inner.split("values", 1)[-1])))
                arc["tables"][table[1]] = (variables, own or indices, values)
            arcs.append(arc)
        own = re.search(r"(?<![_\w])capacitance\s*:\s*([-+0-9.eE]+)", re.sub(r"\btiming\s*\(\s*\)\s*{.*", "", body, flags=re.S))
        pins[match[1]] = {"capacitance": float(own[1]) if own else 0.0, "arcs": arcs}
    if not pins:
        fail(f"no pin in {path}")
    return pins


def interpolate(axis, value):
    if len(axis) == 1:
        return [(0, 1.0)]
    upper = next((number for number, point in enumerate(axis) if point >= value), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    lower = upper - 1
    share = (value - axis[lower]) / (axis[upper] - axis[lower])
    return [(lower, 1 - share), (upper, share)]


def lookup(table, conditions):
    variables, indices, values = table
    if variables == [] and len(values) == 1:
        return values[0]
    if len(variables) != len(indices) or not 1 <= len(variables) <= 2:
        fail(f"a table has {len(variables)} variables and {len(indices)} indices")
    weights = [interpolate(axis, conditions[variable]) for variable, axis in zip(variables, indices)]
    if len(values) != (len(indices[0]) * (len(indices[1]) if len(indices) == 2 else 1)):
        fail("a table's values do not fill its indices")
    total = 0.0
    if len(indices) == 1:
        for place, weight in weights[0]:
            total += weight * values[place]
    else:
        for row, row_weight in weights[0]:
            for column, column_weight in weights[1]:
                total += row_weight * column_weight * values[row * len(indices[1]) + column]
    return total


def liberty_value(pins, port, figure, edge, slew, load, clock=None):
    kind, family = TABLES[figure]
    name = f"{edge}_{family}" if family == "constraint" else f"cell_{edge}"
    # An output's own capacitance is the wire inside the block, which the
    # chip's timer adds to the outside load, as the flat run does.
    conditions = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                  "input_net_transition": slew, "total_output_net_capacitance": pins[port]["capacitance"] + load}
    found = []
    for arc in pins[port]["arcs"]:
        if arc["type"] != kind or name not in arc["tables"]:
            continue
        if clock is not None and arc["clock"] != clock:
            continue
        if kind == "rising_edge" and arc["early"] != (figure == "early"):
            continue
        found.append(lookup(arc["tables"][name], conditions))
    return WORST[figure](found) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty", type=Path)
    parser.add_argument("figures", type=Path)
    parser.add_argument("--tolerance-ps", type=float, default=20.0)
    parser.add_argument("--load-pf", type=float, default=0.010)
    arguments = parser.parse_args()
    for path in (arguments.liberty, arguments.figures):
        if not path.is_file():
            fail(f"{path} is missing")

    lines = arguments.figures.read_text().split("\n")
    head = re.fullmatch(r"corner (\w+) slew ([0-9.]+)", lines[0].strip())
    if not head:
        fail(f"{arguments.figures} does not start with its corner and slew")
    slew = float(head[2])
    pins = read_liberty(arguments.liberty)

    compared, failed, worst = 0, 0, 0.0
    ports = set()
    print(f"{arguments.liberty} against flat timing at the {head[1]} corner, "
          f"slew {slew} ns, load {arguments.load_pf} pF, tolerance {arguments.tolerance_ps:g} ps")
    print(f"{'port':<20} {'figure':<12} {'edge':<5} {'liberty':>9} {'flat':>9} {'diff ps':>8}")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) not in (4, 5) or fields[1] not in TABLES or fields[2] not in ("rise", "fall"):
            fail(f"unread line in {arguments.figures}: {line}")
        port, figure, edge, flat = fields[:4]
        clock = fields[4] if len(fields) == 5 else None
        if port not in pins:
            fail(f"{port} is not a pin of {arguments.liberty}")
        ports.add(port)
        flat = None if flat == "none" else float(flat)
        view = liberty_value(pins, port, figure, edge, slew, arguments.load_pf, clock)
        compared += 1
        if view is None and flat is None:
            verdict, shown = "ok", ("-", "-", "-")
        elif view is None or flat is None:
            verdict = "FAIL"
            shown = ("-" if view is None else f"{view:.4f}", "-" if flat is None else f"{flat:.4f}", "arc")
        else:
            difference = (view - flat) * 1000
            worst = max(worst, abs(difference))
            verdict = "ok" if abs(difference) <= arguments.tolerance_ps else "FAIL"
            shown = (f"{view:.4f}", f"{flat:.4f}", f"{difference:+.1f}")
        failed += verdict == "FAIL"
        print(f"{port:<20} {figure:<12} {edge:<5} {shown[0]:>9} {shown[1]:>9} {shown[2]:>8}  {verdict}")

    if compared == 0:
        fail(f"{arguments.figures} holds no figure")
    summary = f"{compared} figures of {len(ports)} ports, {failed} failed, largest difference {worst:.1f} ps"
    if failed:
        fail(summary)
    print(f"CHECK VIEWS PASS: {summary}")


if __name__ == "__main__":
    main()
