#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$", re.S)
STITCH_LOG = re.compile(r"^scan: (\S+) chains (\d+) to (\d+) hold ([\d ]+) flops$", re.M)


class ChainError(Exception):
    pass


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        raise ChainError(f"{path} has no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    cells = {}
    loads = defaultdict(list)
    for statement in body.split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            target, source = assign.groups()
            cells[f"assign {target}"] = ("assign", {"A": source, "X": target})
            loads[source].append((f"assign {target}", "A"))
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
            if re.search(r"\.\w+\(", statement):
                shown = " ".join(statement.split())[:80]
                raise ChainError(f"{path}: cannot read the statement {shown}")
            continue
        master, name, pins = instance.groups()
        connections = dict(CONNECTION.findall(pins))
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if net:
                loads[net].append((name, pin))
    return cells, loads


def next_stops(net, cells, loads):
    """The scan inputs and scan_out ports that net reaches through buffers and inverters."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            stops.append(("port", int(port.group(1)), inverted))
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                stops.append(("flop", name, inverted))
            elif (BUFFER.match(master) or master == "assign") and pin == "A":
                pending.append((connections.get("X", ""), inverted))
            elif INVERTER.match(master) and pin == "A":
                pending.append((connections.get("Y", ""), 1 - inverted))
    return stops


def trace(chain, cells, loads):
    net = f"scan_in[{chain}]"
    flops = []
    inverted = 0
    visited = set()
    while True:
        stops = next_stops(net, cells, loads)
        where = f"after {flops[-1]}" if flops else "at scan_in"
        if not stops:
            raise ChainError(f"chain {chain} is cut {where}")
        if len(stops) > 1:
            names = ", ".join(str(stop[1]) for stop in stops[:4])
            raise ChainError(f"chain {chain} forks {where} into {names}")
        kind, name, parity = stops[0]
        inverted ^= parity
        if kind == "port":
            if name != chain:
                raise ChainError(f"chain {chain} ends at scan_out[{name}]")
            return flops, inverted
        if name in visited:
            raise ChainError(f"chain {chain} loops at {name}")
        visited.add(name)
        flops.append(name)
        master, connections = cells[name]
        if connections.get("Q"):
            net = connections["Q"]
        elif connections.get("Q_N"):
            net = connections["Q_N"]
            inverted ^= 1
        else:
            raise ChainError(f"chain {chain} is cut at {name}, whose output is open")


def stitched_lengths(path):
    found = {}
    for clock, first, last, counts in STITCH_LOG.findall(open(path).read()):
        counts = [int(count) for count in counts.split()]
        if len(counts) != int(last) - int(first) + 1:
            raise ChainError(f"{path}: the line for {clock} does not give one length per chain")
        for offset, count in enumerate(counts):
            found[int(first) + offset] = count
    if not found:
        raise ChainError(f"{path} has no chain lengths of the stitch step")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rcp")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        cells, loads = read_netlist(args.netlist, args.top)
        expected = stitched_lengths(args.stitch_log)
        chains = [trace(chain, cells, loads) for chain in range(args.chains)]
    except ChainError as error:
        print(f"scan chains: {error}")
        return 1

    errors = []
    scan_flops = sum(1 for master, _ in cells.values() if SCAN_FLOP.match(master))
    chained = sum(len(flops) for flops, _ in chains)
    if chained != scan_flops:
        errors.append(f"{scan_flops - chained} of {scan_flops} scan flops are in no chain")
    if sorted(expected) != list(range(args.chains)):
        errors.append(f"the stitch step logged chains {sorted(expected)}")
    with open(args.output, "w") as output:
        for chain, (flops, inverted) in enumerate(chains):
            print(f"chain {chain:2d}: {len(flops):5d} flops{', inverted' if inverted else ''}")
            ends = f"{flops[0]} {flops[-1]}" if flops else "- -"
            output.write(f"{chain} {len(flops)} {inverted} {ends}\n")
            if expected.get(chain) != len(flops):
                errors.append(f"chain {chain} holds {len(flops)} flops, the stitch step {expected.get(chain)}")
    print(f"{chained} scan flops in {args.chains} chains")
    for error in errors:
        print(f"scan chains: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
