#!/usr/bin/env python3
"""Derives a functional ECO from the routed netlist and the new synthesized netlist.

Registers are paired by name. Every register input, clock gate enable, macro input and output port
of the new netlist is simulated against the routed one on random register states and inputs; those
that differ, and those that are new, get their fan-in cones copied from the new netlist. The cones
stop at register outputs, ports, macro outputs and constants, and at any net of the routed netlist
that gives the same values. The result is a plain list of cells and connections, which the layout
stage reads.
"""
import argparse
import gzip
import random
import re
import sys

PATTERNS = 1024


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            pins = {}
            dirs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"(.*?)\"", pin.group(2))
                if direction:
                    dirs[pin.group(1)] = direction.group(1)
                if function:
                    pins[pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{.*?direction\s*:\s*(\w+)", body, re.S):
                dirs[bus.group(1)] = bus.group(2)
            functions[name] = pins
            directions[name] = dirs
    return functions, directions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(\w+)\s*'", r"~\1", expression)
    return expression


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"module\s+osb\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(2)
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        width = declaration.group(2)
        for name in declaration.group(3).split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = declaration.group(1)
            else:
                ports[name] = declaration.group(1)
    cells = {}
    for instance in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = instance.groups()
        if master in ("input", "output", "wire", "assign", "inout") or not connections.strip():
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections.strip(), re.S):
            net = pin.group(2).strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit[1:] if bit.startswith("\\") else bit
            else:
                pins[pin.group(1)] = net[1:] if net.startswith("\\") else net
        cells[name[1:] if name.startswith("\\") else name] = (master, pins)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("eco_patch: assign statements are not handled")
    return ports, cells


def kind(master):
    if re.match(r"(S?DFF|DHL|DLL|SDF)", master):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fakeregfile"):
        return "macro"
    if master.startswith("TIEHI"):
        return "one"
    if master.startswith("TIELO"):
        return "zero"
    return "logic"


class Design:
    def __init__(self, path, functions, directions):
        self.ports, self.cells = read_netlist(path)
        self.functions = functions
        self.directions = directions
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)

    def is_output(self, master, pin):
        if master not in self.directions:
            sys.exit(f"eco_patch: no Liberty for {master}")
        return self.directions[master].get(pin.split("[")[0]) == "output"

    # A boundary value has a key that both netlists share: a port, or a named cell's output pin.
    def boundary_key(self, net):
        if net in ("1'h0", "1'b0"):
            return ("const", 0)
        if net in ("1'h1", "1'b1"):
            return ("const", 1)
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if kind(master) in ("register", "macro", "gate"):
            return ("cell", name, pin)
        if kind(master) in ("one", "zero"):
            return ("const", 1 if kind(master) == "one" else 0)
        return None

    def evaluate(self, values, net, mask, stack_guard=0):
        if net in values:
            return values[net]
        key = self.boundary_key(net)
        if key is not None:
            if key[0] == "const":
                value = mask if key[1] else 0
            else:
                value = boundary_value(key, mask)
            values[net] = value
            return value
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        function = self.functions[master][pin]
        local = {}
        for input_pin in re.findall(r"[A-Za-z_]\w*", function):
            if input_pin not in local:
                local[input_pin] = self.evaluate(values, pins[input_pin], mask)
        value = eval(python_expression(function), {}, local) & mask
        values[net] = value
        return value

    # Points compared: register and macro inputs, clock gate enables, output ports.
    def points(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            if kind(master) in ("register", "macro", "gate"):
                for pin, net in pins.items():
                    if not self.is_output(master, pin) and pin not in ("CLK", "clk"):
                        result[("cell", name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                result[("port", port)] = port
        return result

    def cone(self, net, cells, reused=None, values=None, old_nets=None, root=True):
        stack = [(net, root)]
        while stack:
            net, is_root = stack.pop()
            if self.boundary_key(net) is not None:
                continue
            if reused is not None and not is_root and values[net] in old_nets:
                reused[net] = old_nets[values[net]]
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.cells[name]
            for pin, input_net in pins.items():
                if not self.is_output(master, pin):
                    stack.append((input_net, False))
        return cells


boundary_seed = {}


def boundary_value(key, mask):
    if key not in boundary_seed:
        boundary_seed[key] = random.getrandbits(PATTERNS)
    return boundary_seed[key] & mask


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--take", action="append", default=[],
                        help="a register, by the start of its name, whose cone is taken from the new netlist although it computes the same")
    parser.add_argument("--inserted", action="append", default=[],
                        help="an output port that the layout drives and the RTL ties, such as scan_out")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    random.seed(1)

    functions, directions = read_functions(arguments.lib)
    old = Design(arguments.routed, functions, directions)
    new = Design(arguments.new, functions, directions)
    mask = (1 << PATTERNS) - 1

    # REGISTERS
    old_registers = {name for name, (master, _) in old.cells.items() if kind(master) in ("register", "gate")}
    new_registers = {name for name, (master, _) in new.cells.items() if kind(master) in ("register", "gate")}
    removed = [name for name in old_registers - new_registers if not name.startswith("scan_lockup_")]
    if removed:
        sys.exit("eco_patch: registers removed: " + " ".join(sorted(removed)))
    added = sorted(new_registers - old_registers)

    # CHANGED POINTS
    # A new register's output is random like any other, so a point that reads it differs.
    old_points = old.points()
    new_points = new.points()
    old_values = {}
    new_values = {}
    changed = []
    for key, net in sorted(new_points.items()):
        if key[0] == "port" and any(key[1].startswith(port + "[") or key[1] == port for port in arguments.inserted):
            continue
        if key[0] == "cell" and key[1] in added:
            changed.append(key)
            continue
        if key not in old_points:
            sys.exit(f"eco_patch: {key} has no counterpart in the old netlist")
        if new.evaluate(new_values, net, mask) != old.evaluate(old_values, old_points[key], mask):
            changed.append(key)
        elif key[0] == "cell" and any(key[1].startswith(prefix) for prefix in arguments.take):
            changed.append(key)

    # NETS TO REUSE
    # A net of the routed netlist that computes the same values as a net of a new cone is read in
    # place of that cone. Nets that are almost constant over the patterns are not matched, since
    # they tell little apart.
    old_nets = {}
    for name, (master, pins) in sorted(old.cells.items()):
        if kind(master) != "logic":
            continue
        for pin, net in pins.items():
            if not old.is_output(master, pin):
                continue
            value = old.evaluate(old_values, net, mask)
            if PATTERNS // 64 <= bin(value).count("1") <= PATTERNS - PATTERNS // 64:
                old_nets.setdefault(value, net)

    # CONES
    cells = set()
    reused = {}
    for key in changed:
        new.evaluate(new_values, new_points[key], mask)
    for name, (master, pins) in new.cells.items():
        for pin, net in pins.items():
            if new.is_output(master, pin) and kind(master) == "logic":
                new.evaluate(new_values, net, mask)
    for key in changed:
        new.cone(new_points[key], cells, reused, new_values, old_nets)

    # The old cones of the changed points bound what the change can remove.
    old_cone = set()
    for key in changed:
        if key in old_points:
            old.cone(old_points[key], old_cone)

    with open(arguments.out, "w") as out:
        out.write("# generated by scripts/eco_patch.py from the routed and the new synthesized netlist\n")
        for name in added:
            out.write(f"register\t{name}\t{new.cells[name][0]}\n")
        for key in changed:
            if key[0] == "cell" and key[1] not in added:
                out.write(f"changed\t{key[1]}\t{key[2]}\n")
            elif key[0] == "port":
                out.write(f"changed_port\t{key[1]}\n")
        for name in sorted(cells):
            out.write(f"logic\t{name}\t{new.cells[name][0]}\n")
        for name in sorted(cells) + added:
            master, pins = new.cells[name]
            for pin, net in sorted(pins.items()):
                key = new.boundary_key(net)
                direction = "out" if new.is_output(master, pin) else "in"
                if direction == "in" and net in reused:
                    source = f"reuse\t{reused[net]}"
                elif direction == "out" or key is None:
                    source = f"net\t{net}"
                elif key[0] == "const":
                    source = f"const\t{key[1]}"
                elif key[0] == "port":
                    source = f"port\t{key[1]}"
                elif key[0] == "cell":
                    source = f"pin\t{key[1]}\t{key[2]}"
                else:
                    sys.exit(f"eco_patch: {name}/{pin} reads an undriven net {net}")
                out.write(f"connect\t{name}\t{pin}\t{direction}\t{source}\n")
        # Each changed point is driven by the new netlist's net.
        for key in changed:
            if key[0] == "cell" and key[1] not in added:
                net = new_points[key]
                source = new.boundary_key(net)
                out.write(f"redrive\t{key[1]}\t{key[2]}\t{net}\t{source if source else ''}\n")
    print(f"eco_patch: {len(added)} registers added, {len(changed)} points changed, {len(cells)} cells "
          f"in their cones, {len(set(reused.values()))} nets of the routed netlist read, "
          f"{len(old_cone)} cells in the old cones")


if __name__ == "__main__":
    main()
