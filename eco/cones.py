#!/usr/bin/env python3
# ==============================================================================
# cones.py : register fan-in cones that differ between two netlists
# ==============================================================================

import argparse
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
CLOCK_GATE = re.compile(r"^ICG")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)\s*;")


class CannotRun(Exception):
    pass


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


# ------------------------------------------------------------------------------
# Cell pins
# ------------------------------------------------------------------------------

def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    if not directions:
        raise CannotRun("no cell pins in the LEF files")
    return directions


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
        if not body:
            raise CannotRun(f"{path}: no module")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement + ";")
            if declaration:
                kind, _, high, low, name = declaration.groups()
                name = clean(name)
                if high is None:
                    self.ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                continue
            if statement.startswith(("wire", "assign", "reg")):
                if statement.startswith("assign"):
                    raise CannotRun(f"{path}: assign statements are not read: {statement[:60]}")
                continue
            match = INSTANCE.match(statement + ";")
            if not match:
                raise CannotRun(f"{path}: unparsed statement: {statement[:80]}")
            master, name, pins = match.groups()
            name = clean(name)
            if master not in directions:
                raise CannotRun(f"{path}: cell {master} of {name} has no LEF pins")
            connections = {}
            for bus, net in PIN.findall(pins):
                if net is None or net.strip() == "":
                    continue
                if net.startswith("{"):
                    # A bus is listed from its highest bit down.
                    members = [clean(member) for member in net[1:-1].split(",")]
                    width = len(members)
                    pairs = [(f"{bus}[{width - 1 - index}]", member) for index, member in enumerate(members)]
                else:
                    pairs = [(bus, clean(net))]
                for pin, net in pairs:
                    self.connect(path, master, name, pin, net, connections, directions)
            self.cells[name] = (master, connections)

    def connect(self, path, master, name, pin, net, connections, directions):
        if net.startswith(("1'b", "1'h")):
            raise CannotRun(f"{path}: constant on {name}/{pin}")
        connections[pin] = net
        direction = directions[master].get(pin)
        if direction is None:
            raise CannotRun(f"{path}: {master} has no pin {pin}")
        if direction == "output":
            self.driver[net] = (name, pin)
        else:
            self.loads.setdefault(net, []).append((name, pin))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def registers(self):
        return sorted(name for name, (master, _) in self.cells.items()
                      if SEQUENTIAL.match(master) and not CLOCK_GATE.match(master)
                      and not master.startswith("fakeram") and "lockup" not in name)

    # Walk back from a register's D pin through combinational cells. Returns
    # the cone's cells and its boundary: the register, clock gate, macro and
    # port pins where it starts.
    def cone(self, register, pin="D"):
        cells = set()
        boundary = set()
        master, connections = self.cells[register]
        if pin not in connections:
            raise CannotRun(f"{register} has no {pin}")
        pending = [connections[pin]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.driver:
                cell, out_pin = self.driver[net]
                if self.sequential(cell):
                    boundary.add(("pin", cell, out_pin))
                    continue
                cells.add(cell)
                cell_master, cell_pins = self.cells[cell]
                for in_pin, in_net in cell_pins.items():
                    if in_pin != out_pin:
                        pending.append(in_net)
            elif self.ports.get(net) == "input":
                boundary.add(("port", net, ""))
            else:
                raise CannotRun(f"net {net} in the cone of {register} has no driver")
        return cells, boundary


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def support(netlist, register):
    _, boundary = netlist.cone(register)
    return frozenset((kind, cell) for kind, cell, _ in boundary)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = pin_directions(arguments.lef)
    patched = Netlist(arguments.patched, directions)
    base = Netlist(arguments.base, directions)

    patterns = {"new": [], "changed": []}
    with open(arguments.registers) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words:
                if words[0] not in patterns:
                    raise CannotRun(f"{arguments.registers}: unknown kind {words[0]}")
                patterns[words[0]] += words[1:]

    # A pattern's only wildcard is *, so that brackets stay literal.
    def named(register, kind):
        return any(re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), register)
                   for pattern in patterns[kind])

    # The ECO takes the registers that its list names. Every other register
    # must exist in both netlists, and the new ones must be exactly those
    # listed. A register outside the list whose fan-in differs in structure
    # is reported, and the equivalence of the final netlist with the patched
    # one decides it.
    base_registers = set(base.registers())
    patched_registers = patched.registers()
    new = [register for register in patched_registers if register not in base_registers]
    unlisted = [register for register in new if not named(register, "new")]
    if unlisted:
        raise CannotRun(f"{len(unlisted)} new registers are not listed, such as {unlisted[0]}")
    missing = sorted(base_registers - set(patched_registers))
    if missing:
        raise CannotRun(f"{len(missing)} registers of the base are not in the patched netlist, "
                        f"such as {missing[0]}")
    changed = [register for register in patched_registers
               if register in base_registers and named(register, "changed")]
    for register in changed:
        if support(patched, register) == support(base, register):
            raise CannotRun(f"listed register {register} has the same fan-in as in the base")
    structure_only = [register for register in patched_registers
                      if register in base_registers and register not in changed
                      and support(patched, register) != support(base, register)]
    if not new or not changed:
        raise CannotRun("the list names no new or no changed register")

    # Cells of every cone, once, with their connections. A net inside a cone
    # is new; a net at its boundary is the base's net at the same cell pin.
    cone_cells = set()
    boundaries = set()
    for register in new + changed:
        cells, boundary = patched.cone(register)
        cone_cells |= cells
        boundaries |= boundary
    for kind, cell, pin in boundaries:
        if kind == "pin" and cell not in base.cells and cell not in new:
            raise CannotRun(f"cone boundary {cell}/{pin} is not in the base")

    def net_key(net):
        if net in patched.driver:
            cell, pin = patched.driver[net]
            if cell in cone_cells:
                return f"new {net}"
            if cell in new:
                return f"new {net}"
            return f"base {cell} {pin}"
        if patched.ports.get(net) == "input":
            return f"port {net}"
        raise CannotRun(f"net {net} has no driver")

    with open(arguments.out, "w") as out:
        out.write("# Generated by eco/cones.py from the patched and base netlists\n")
        for register in new:
            out.write(f"register new {register} {patched.cells[register][0]}\n")
        for register in changed:
            out.write(f"register changed {register} {patched.cells[register][0]}\n")
        for cell in sorted(cone_cells):
            out.write(f"cell {cell} {patched.cells[cell][0]}\n")
        for cell in sorted(cone_cells) + new:
            master, connections = patched.cells[cell]
            for pin, net in sorted(connections.items()):
                if directions[master].get(pin) == "output":
                    out.write(f"connect {cell} {pin} new {net}\n")
                else:
                    out.write(f"connect {cell} {pin} {net_key(net)}\n")
        for register in changed:
            net = patched.cells[register][1]["D"]
            out.write(f"connect {register} D {net_key(net)}\n")

    print(f"cones: {len(new)} new registers, {len(changed)} changed registers, "
          f"{len(cone_cells)} cone cells, {len(boundaries)} boundary pins")
    for register in new:
        print(f"cones: new {register}")
    for register in changed:
        print(f"cones: changed {register}")
    print(f"cones: {len(structure_only)} other registers differ in the structure of their fan-in only")
    for register in structure_only:
        print(f"cones: structure only {register}")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"cones: FAIL cannot run: {error}")
        sys.exit(2)
