#!/usr/bin/env python3
# The equivalence checker finds no relation for the registers on a clock
# gate copy of the tree stage (flow/cts.tcl), so each copy is folded back
# into its gate before the proof. A copy must have its gate's cell, and its
# clock, enable and test enable must come from the gate's own nets through
# buffers, delay cells and inverters, with the same polarity; otherwise
# nothing is folded and the script fails.

import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
CHANNELS = ("S", "T", "P")
INPUT_PINS = ("CLK", "GATE", "SCE")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyb)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\w+$")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def name_of(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def main(path):
    with open(path) as netlist:
        text = netlist.read()
    module_start = text.index(");", text.index("module ")) + 2
    module_end = text.rindex("endmodule")
    body = text[module_start:module_end]
    statements = body.split(";")

    instances = {}
    driver = {}
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        cell, instance, connections = match.groups()
        pins = {pin: name_of(net) for pin, net in CONNECTION.findall(connections)}
        instances[name_of(instance)] = (cell, pins, index)
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = (cell, pins)

    def source(net):
        polarity = 0
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            cell, pins = driver[net]
            if BUFFER.match(cell):
                net = pins["A"]
            elif INVERTER.match(cell):
                net = pins["A"]
                polarity ^= 1
            else:
                break
        return net, polarity

    folded = []
    problems = []
    for name, (cell, pins, index) in instances.items():
        if cell != GATE_CELL or name[-2:-1] != "_" or name[-1] not in CHANNELS:
            continue
        original = instances.get(name[:-2])
        if original is None or original[0] != GATE_CELL:
            problems.append(f"{name}: no gate {name[:-2]} of cell {GATE_CELL}")
            continue
        for pin in INPUT_PINS:
            if source(pins[pin]) != source(original[1][pin]):
                problems.append(f"{name}: {pin} comes from {source(pins[pin])}, "
                                f"the gate's from {source(original[1][pin])}")
        folded.append((name, pins["GCLK"], original[1]["GCLK"], index))
    if problems:
        for problem in problems:
            print(f"fold_gate_copies: {problem}")
        print(f"fold_gate_copies: failed, {len(problems)} copies differ from their gates")
        return 1

    renamed = {copy_net: gate_net for _, copy_net, gate_net, _ in folded}
    dropped = {index for _, _, _, index in folded}

    def rename(match):
        net = name_of(match.group(2))
        if net not in renamed:
            return match.group(0)
        target = renamed[net]
        written = f"\\{target} " if re.search(r"[^\w$]", target) else target
        return f".{match.group(1)}({written})"

    out = []
    for index, statement in enumerate(statements):
        if index in dropped:
            continue
        out.append(CONNECTION.sub(rename, statement) if renamed else statement)
    with open(path, "w") as netlist:
        netlist.write(text[:module_start] + ";".join(out) + text[module_end:])
    print(f"fold_gate_copies: {len(folded)} clock gate copies folded into their gates")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: fold_gate_copies.py NETLIST")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
