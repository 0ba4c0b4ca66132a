#!/usr/bin/env python3
import argparse
import csv
import heapq
import re
import sys
from collections import defaultdict

NODE = re.compile(r"^(ITerm|BPin)?Node_(M\d+)_(-?\d+)_(-?\d+)$")


def node_key(layer, x_um, y_um):
    return (layer, round(float(x_um) * 1000), round(float(y_um) * 1000))


def read_netlist(path):
    conductance = defaultdict(float)
    terminal_links = defaultdict(set)
    pin_nodes = set()
    with open(path) as netlist:
        for line in netlist:
            if not line.startswith("R"):
                continue
            name, first, second, value = line.split()
            ohms = float(value.split("=")[1])
            match_a, match_b = NODE.match(first), NODE.match(second)
            if not match_a or not match_b:
                sys.exit(f"unparsed resistor: {line.strip()}")
            a = (match_a[2], int(match_a[3]), int(match_a[4]))
            b = (match_b[2], int(match_b[3]), int(match_b[4]))
            if match_a[1] == "ITerm" or match_b[1] == "ITerm":
                terminal, grid = (a, b) if match_a[1] == "ITerm" else (b, a)
                terminal_links[terminal].add(grid)
                continue
            if match_a[1] == "BPin" or match_b[1] == "BPin":
                pin_nodes.add(b if match_b[1] == "BPin" else a)
                continue
            conductance[frozenset((a, b))] += 1.0 / ohms
    return conductance, terminal_links, pin_nodes


def read_currents(path):
    currents = {}
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows)
        if header[:1] != ["Node0 Layer"] or len(header) != 7:
            sys.exit(f"unexpected header in {path}: {header}")
        for row in rows:
            a = node_key(row[0], row[1], row[2])
            b = node_key(row[3], row[4], row[5])
            currents[frozenset((a, b))] = float(row[6])
    return currents


def level(a, b):
    if a[0] == b[0]:
        return a[0]
    low = min(int(a[0][1:]), int(b[0][1:]))
    return f"V{low}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--currents", required=True)
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--terminal", action="append", default=[],
                        help="instance name pattern; the worst terminal that matches is traced")
    parser.add_argument("--others", action="store_true",
                        help="also trace the worst terminal that matches no pattern")
    parser.add_argument("--skip", default=r"^(FILLER|TAP|PHY_)",
                        help="instances that draw no current, left out of the other cells")
    args = parser.parse_args()

    conductance, terminal_links, pin_nodes = read_netlist(args.netlist)
    currents = read_currents(args.currents)
    missing = [pair for pair in conductance if pair not in currents]
    if len(missing) > len(conductance) // 100:
        sys.exit(f"{len(missing)} of {len(conductance)} resistors have no current")

    # DROP PER BRANCH
    neighbours = defaultdict(list)
    for pair, siemens in conductance.items():
        a, b = tuple(pair)
        drop = currents.get(pair, 0.0) / siemens
        neighbours[a].append((b, drop))
        neighbours[b].append((a, drop))

    # LEAST DROP FROM THE SUPPLY PINS
    # Currents carry no sign, so a node's drop is taken as the least sum of branch drops from a
    # supply pin. Along a path that follows the current the sum is the node's true drop, and no
    # other path sums to less, so the path found is one that feeds the node. The sum is checked
    # against the terminal voltage that sign-off reported.
    drop_at = {}
    parent = {}
    heap = [(0.0, node) for node in pin_nodes]
    if not heap:
        sys.exit("no supply pin node in the netlist")
    heapq.heapify(heap)
    while heap:
        drop, node = heapq.heappop(heap)
        if node in drop_at:
            continue
        drop_at[node] = drop
        for other, step in neighbours[node]:
            if other not in drop_at:
                new = drop + step
                heapq.heappush(heap, (new, other))
                if new < parent.get(other, (float("inf"), None))[0]:
                    parent[other] = (new, node)

    # TERMINALS
    terminals = []
    with open(args.voltages) as table:
        for row in csv.DictReader(table):
            if row["Terminal"] != args.net:
                continue
            terminals.append((row["Instance"].replace("\\", ""), node_key(row["Layer"], row["X location"], row["Y location"]),
                              float(row["Voltage"])))
    if not terminals:
        sys.exit(f"no {args.net} terminal in {args.voltages}")

    groups = [(pattern, [t for t in terminals if re.search(pattern, t[0])]) for pattern in args.terminal]
    if args.others:
        groups.append(("other cells", [t for t in terminals if not re.search(args.skip, t[0])
                                       and not any(re.search(p, t[0]) for p in args.terminal)]))

    rail_drop = (lambda v: args.supply - v) if args.net != "VSS" else (lambda v: v)
    failed = False
    for pattern, members in groups:
        if not members:
            sys.exit(f"no terminal matches {pattern}")
        name, key, volts = max(members, key=lambda t: rail_drop(t[2]))
        reported = rail_drop(volts) * 1000
        grid_nodes = terminal_links.get(key)
        if not grid_nodes:
            sys.exit(f"terminal of {name} at {key} is not in the netlist")
        start = min(grid_nodes, key=lambda n: drop_at.get(n, float("inf")))
        total = drop_at[start] * 1000
        shares = defaultdict(float)
        node = start
        while node in parent and drop_at[node] > 0:
            upstream = parent[node][1]
            shares[level(node, upstream)] += (drop_at[node] - drop_at[upstream]) * 1000
            node = upstream
        print(f"{args.net} {name} ({pattern}): sign-off {reported:.2f} mV, traced {total:.2f} mV")
        for layer in sorted(shares, key=lambda l: (int(l[1:]), l[0]), reverse=True):
            print(f"  {layer:3s} {shares[layer]:7.2f} mV  {100 * shares[layer] / total:5.1f}%")
        if abs(total - reported) > 0.2:
            print(f"  traced drop differs from sign-off's by {total - reported:+.2f} mV")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
