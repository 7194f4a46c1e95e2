#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones of a resynthesised netlist
# ============================================================================
"""Compares two synthesised netlists of one top, register by register, and
writes the cones that a functional ECO must bring into the routed database.

A cone is the combinational logic behind an endpoint (a register, macro or
partition input pin, or an output port), back to register, macro and
partition outputs, input ports and tie cells. Synthesis restructures logic
far from the change, so cones are compared by function: both netlists are
simulated on the same 65,536 random values of every cone input, and an
endpoint has changed when its value differs in any of them. A change that
this misses, or a cone kept that differs, fails the sign-off's equivalence
check of the final netlist against the new one. The cones of the changed
endpoints and of the new registers are written as a Tcl file for the ECO
stage, with the cells renamed eco1_cell_N and the inner nets eco1_net_N.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    """Returns (ports, instances): ports maps a bit name to its direction,
    instances maps a name to (cell, {pin bit: net})."""
    ports = {}
    instances = {}
    statement = []
    in_header = False
    for line in open(path):
        if line.lstrip().startswith("/*") or line.lstrip().startswith("//"):
            continue
        if line.lstrip().startswith("module"):
            in_header = True
        if in_header:
            in_header = not line.rstrip().endswith(";")
            continue
        declaration = PORT_DECLARATION.match(line)
        if declaration:
            direction, _, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        stripped = line.strip()
        if not statement and (stripped.startswith("module") or stripped.startswith("wire")
                              or stripped.startswith("endmodule") or not stripped):
            continue
        statement.append(line)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        match = INSTANCE.match(text)
        if not match:
            if text.strip().startswith(("input", "output", "wire", "module")):
                continue
            sys.exit(f"eco_cones: unread statement in {path}: {text[:120]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, value in CONNECTION.findall(body):
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value[1:-1].split(",")]
                width = len(bits)
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - position}]"] = bit
            elif value:
                pins[pin] = net_name(value)
        instances[net_name(name)] = (cell, pins)
    return ports, instances


def read_directions(lef_paths):
    """Pin directions of every macro in the LEF files: {cell: {pin: dir}}."""
    directions = {}
    cell = pin = None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                directions[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                directions[cell][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = None
    return directions


def read_functions(lib_paths):
    """Output functions of every cell in the Liberty files, as Python
    expressions over the input pin names: {cell: {pin: expression}}."""
    functions = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        for line in opener(path, "rt"):
            words = line.split()
            if not words:
                continue
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
            if match and cell and pin:
                expression = match.group(1)
                expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions[cell][pin] = compile(expression.strip(), f"{cell}/{pin}", "eval")
    return functions


def pin_direction(directions, cell, pin):
    table = directions.get(cell)
    if table is None:
        sys.exit(f"eco_cones: cell {cell} is in no LEF")
    base = pin.split("[")[0]
    for name in (pin, base):
        if name in table:
            return table[name]
    sys.exit(f"eco_cones: pin {pin} of {cell} is in no LEF")


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def is_boundary(cell):
    """Cells whose outputs start a cone: registers, clock gates, ties,
    macros and partitions."""
    return not cell.endswith("_ASAP7_75t_L") and not cell.endswith("_ASAP7_75t_SL") \
        or re.match(r"(DFF|SDF|ICG|TIE|DHL|DLL)", cell) is not None


VECTORS = 1 << 16
MASK = (1 << VECTORS) - 1


def boundary_value(boundary):
    """The same random word for a boundary in both netlists."""
    if boundary[0] == "const":
        return MASK if boundary[1] == "1" else 0
    seed = hashlib.sha1(repr(boundary).encode()).digest()
    return random.Random(seed).getrandbits(VECTORS)


class Design:
    def __init__(self, path, directions, functions):
        self.functions = functions
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin_direction(directions, cell, pin) == "output":
                    self.driver[net] = ("cell", name, pin)
        self.values = {}

    def source(self, net):
        """The boundary that drives a net, or None for a gate's output."""
        kind, name, pin = self.driver.get(net, ("none", net, None))
        if kind == "port":
            return ("port", name)
        if kind == "none":
            sys.exit(f"eco_cones: net {net} has no driver")
        cell = self.instances[name][0]
        if cell.startswith("TIEHI"):
            return ("const", "1")
        if cell.startswith("TIELO"):
            return ("const", "0")
        if is_boundary(cell):
            return ("pin", name, pin)
        return None

    def value(self, net):
        """The net's value on every random start, one bit each."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            boundary = self.source(current)
            if boundary is not None:
                self.values[current] = boundary_value(boundary)
                stack.pop()
                continue
            _, name, out_pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = {pin: value for pin, value in pins.items()
                      if pin_direction(self.directions, cell, pin) == "input"}
            missing = [value for value in inputs.values() if value not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(cell, {}).get(out_pin)
            if function is None:
                sys.exit(f"eco_cones: no Liberty function for {cell}/{out_pin}")
            arguments = {pin: self.values[value] for pin, value in inputs.items()}
            self.values[current] = eval(function, {}, arguments) & MASK
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Every input pin of a boundary cell and every output port, with its net."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            if not is_boundary(cell) or cell.startswith("TIE"):
                continue
            for pin, net in pins.items():
                if pin_direction(self.directions, cell, pin) == "input":
                    found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist synthesised from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesised from the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the kit's cells")
    parser.add_argument("--out", required=True, help="Tcl file for the ECO stage")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directions = read_directions(options.lef)
    functions = read_functions(options.lib)
    old = Design(options.old, directions, functions)
    new = Design(options.new, directions, functions)

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    removed = sorted(set(old_endpoints) - set(new_endpoints))
    if removed:
        sys.exit(f"eco_cones: endpoints removed by the change: {removed[:10]}")

    old_registers = {name for name, (cell, _) in old.instances.items() if is_boundary(cell)}
    added_registers = sorted(name for name, (cell, _) in new.instances.items()
                             if is_boundary(cell) and not cell.startswith("TIE")
                             and name not in old_registers)

    changed = []
    for endpoint, net in sorted(new_endpoints.items()):
        if endpoint[0] in added_registers:
            continue
        if new.value(net) != old.value(old_endpoints[endpoint]):
            if endpoint[0] != "port" and endpoint[1] == "CLK":
                sys.exit(f"eco_cones: the clock of {endpoint[0]} changed")
            changed.append(endpoint)
    if any(endpoint[0] == "port" for endpoint in changed):
        sys.exit("eco_cones: an output port's cone changed; the stage does not handle it")

    # Cone cells behind the changed endpoints and the new registers' inputs
    roots = [new_endpoints[endpoint] for endpoint in changed]
    for name in added_registers:
        cell, pins = new.instances[name]
        roots += [net for pin, net in pins.items()
                  if pin_direction(directions, cell, pin) == "input" and pin != "CLK"]

    cone_cells = []
    seen_nets = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if new.source(net) is not None:
            continue
        _, name, _ = new.driver[net]
        if name in cone_cells:
            continue
        cone_cells.append(name)
        cell, pins = new.instances[name]
        stack += [value for pin, value in pins.items()
                  if pin_direction(directions, cell, pin) == "input"]
    cone_cells.sort()

    # Each net is either one of the patch's own or an existing signal
    net_names = {}

    def reference(net):
        boundary = new.source(net)
        if boundary is None or (boundary[0] == "pin" and boundary[1] in added_registers):
            if net not in net_names:
                net_names[net] = f"eco1_net_{len(net_names)}"
            return tcl_word("net " + net_names[net])
        return tcl_word(" ".join(boundary))

    lines = ["# Generated by scripts/eco_cones.py: cones of the changed and new registers.",
             f"# old netlist {options.old}", f"# new netlist {options.new}", ""]
    lines.append("set eco_registers {")
    for name in added_registers:
        cell, pins = new.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                boundary = new.source(net)
                if boundary != ("port", "clk"):
                    sys.exit(f"eco_cones: new register {name} is not clocked by clk")
                connections.append(f"{pin} {{clock clk}}")
            else:
                connections.append(f"{pin} {reference(net)}")
        lines.append(f"    {{{tcl_word(name)} {cell} {{{' '.join(connections)}}}}}")
    lines.append("}")

    lines.append("set eco_cells {")
    for number, name in enumerate(cone_cells):
        cell, pins = new.instances[name]
        connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"    {{eco1_cell_{number} {cell} {{{connections}}}}}")
    lines.append("}")

    lines.append("set eco_endpoints {")
    for name, pin in changed:
        lines.append(f"    {{{tcl_word(name)} {pin} {reference(new_endpoints[(name, pin)])}}}")
    lines.append("}")
    open(options.out, "w").write("\n".join(lines) + "\n")

    report = [f"changed endpoints {len(changed)}", f"new registers {len(added_registers)}",
              f"cone cells {len(cone_cells)}", f"new nets {len(net_names)}", ""]
    report += [f"changed {name}/{pin}" for name, pin in changed]
    report += [f"new register {name}" for name in added_registers]
    open(options.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:4]))


if __name__ == "__main__":
    main()
