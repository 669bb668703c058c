#!/usr/bin/env python3
"""Fan-in cones of the registers that the functional ECO changes, as Tcl edits.

Usage: patch_cones.py BASE.json NEW.json REGISTERS OUTPUT.tcl

BASE.json and NEW.json are the base and the new synthesized netlists
(flow/patch_json.tcl). REGISTERS lists, one regular expression a line, the registers whose
next state the RTL change alters; registers that only the new netlist has are
added to them. Each such register's D cone, and the enable cone of a clock
gate that only new registers sit behind, is written out cell by cell for
flow/patch.tcl, down to registers, ports and macros.
"""

import json
import re
import sys

TOP = "kolwezi_dpd"
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
FLOP = re.compile(r"^DFFHQN")
GATE = re.compile(r"^ICG")
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def load(path):
    with open(path) as handle:
        return json.load(handle)["modules"][TOP]


def database_name(name):
    """The name that OpenDB gives a netlist instance: brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise ValueError(f"name cannot be written as a Tcl word: {text}")
    return "{" + text + "}"


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.loads = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                    self.driver[bit] = ("port", label, None)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                if direction is None:
                    raise ValueError(f"{name}: no direction for pin {pin} of {cell['type']}")
                for bit in bits:
                    if isinstance(bit, str):
                        raise ValueError(f"{name}/{pin}: constant {bit} (expected tie cells)")
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"][pin]
        if len(bits) != 1:
            raise ValueError(f"{cell}/{pin} is {len(bits)} bits wide")
        return bits[0]

    def kind(self, cell):
        return self.cells[cell]["type"]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base = Netlist(load(sys.argv[1]))
    new = Netlist(load(sys.argv[2]))
    with open(sys.argv[3]) as handle:
        patterns = [line.split("#")[0].strip() for line in handle]
    patterns = [pattern for pattern in patterns if pattern]

    def sequential(netlist):
        return {name for name, cell in netlist.cells.items() if SEQUENTIAL.match(cell["type"])}

    base_sequential = sequential(base)
    new_flops = {name for name in new.cells if FLOP.match(new.kind(name)) and name not in base_sequential}
    changed = set()
    for pattern in patterns:
        found = {name for name in new.cells
                 if FLOP.match(new.kind(name)) and name in base_sequential and re.fullmatch(pattern, name)}
        if not found:
            sys.exit(f"patch_cones: register pattern {pattern} matches no register of both netlists")
        changed |= found
    gone = {name for name in base_sequential if name not in new.cells and FLOP.match(base.kind(name))}
    if gone:
        sys.exit(f"patch_cones: registers removed by the change are not handled: {sorted(gone)[:5]}")

    # clock of each new register: a new gate, or the net of registers that
    # the base has too, which gives the database's leaf net
    flops_on = {}
    for name in new.cells:
        if FLOP.match(new.kind(name)) or GATE.match(new.kind(name)):
            flops_on.setdefault(new.pin_bit(name, "CLK"), []).append(name)

    def clock_of(cell):
        bit = new.pin_bit(cell, "CLK")
        source = new.driver.get(bit)
        if source and source[0] == "cell" and GATE.match(new.kind(source[1])):
            gate = source[1]
            behind = [flop for flop in flops_on.get(bit, []) if flop not in new_flops]
            if not behind:
                return ("gate", gate, [])
        references = sorted(flop for flop in flops_on.get(bit, [])
                            if flop in base_sequential and FLOP.match(new.kind(flop)))
        unit = [flop for flop in references if flop.split(".")[0] == cell.split(".")[0]]
        references = unit or references
        if not references:
            raise ValueError(f"{cell}: no register of the base shares its clock")
        return ("net", None, references)

    new_gates = {}
    clocks = {}
    for flop in sorted(new_flops):
        kind, gate, references = clock_of(flop)
        if kind == "gate":
            new_gates[gate] = None
        clocks[flop] = (kind, gate, references)
    # A new gate drives its registers with no tree below it, so it takes a
    # leaf of the free registers: the base's gates sit ahead of the leaves, by
    # the depth of the tree below them.
    for gate in sorted(new_gates):
        kind, upper, references = clock_of(gate)
        if kind == "gate":
            sys.exit(f"patch_cones: new clock gate {gate} behind another new gate")
        new_gates[gate] = references

    # cones
    copied = {}
    keys = {}

    def key(bit):
        if bit in keys:
            return keys[bit]
        source = new.driver.get(bit)
        if source is None:
            raise ValueError(f"bit {bit} has no driver")
        kind, name, pin = source
        if kind == "port":
            keys[bit] = f"p:{name}"
        elif name in new_flops or name in new_gates:
            keys[bit] = f"n:{bit}"
        elif SEQUENTIAL.match(new.kind(name)):
            keys[bit] = f"q:{database_name(name)}:{pin}"
        else:
            keys[bit] = f"n:{bit}"
            copied[name] = None
            for input_pin, direction in new.cells[name]["port_directions"].items():
                if direction == "input":
                    key(new.pin_bit(name, input_pin))
        return keys[bit]

    sys.setrecursionlimit(100000)
    roots = []
    for flop in sorted(changed | new_flops):
        roots.append((flop, "D", key(new.pin_bit(flop, "D"))))
    for gate in sorted(new_gates):
        roots.append((gate, "ENA", key(new.pin_bit(gate, "ENA"))))

    # Tcl edits
    lines = [
        "# Generated by flow/patch_cones.py from the base and new synthesized netlists; do not edit.",
        f"# registers changed {len(changed)}, registers added {len(new_flops)}, "
        f"clock gates added {len(new_gates)}, cone cells {len(copied)}",
    ]
    for number, cell in enumerate(sorted(copied)):
        pins = []
        for pin, direction in sorted(new.cells[cell]["port_directions"].items()):
            pins += [pin, tcl_word(key(new.pin_bit(cell, pin)))]
        lines.append(f"patch_cell patch_cell_{number} {new.kind(cell)} {{{' '.join(pins)}}}")
    for gate in sorted(new_gates):
        gclk = f"n:{new.pin_bit(gate, 'GCLK')}"
        references = " ".join(tcl_word(database_name(name)) for name in new_gates[gate])
        lines.append(f"patch_gate {tcl_word(database_name(gate))} {new.kind(gate)} {tcl_word(gclk)} {{{references}}}")
    for flop in sorted(new_flops):
        kind, gate, references = clocks[flop]
        size, flavour = re.match(r"^(DFFHQNx\d)(_ASAP7_75t_\w+)$", new.kind(flop)).groups()
        master = SCAN_TWIN[size] + flavour
        clock = f"n:{new.pin_bit(gate, 'GCLK')}" if kind == "gate" else ""
        qn = f"n:{new.pin_bit(flop, 'QN')}"
        references = " ".join(tcl_word(database_name(name)) for name in references)
        lines.append(f"patch_flop {tcl_word(database_name(flop))} {master} {tcl_word(qn)} "
                     f"{{{clock}}} {{{references}}}")
    for cell, pin, source in roots:
        lines.append(f"patch_root {tcl_word(database_name(cell))} {pin} {tcl_word(source)}")
    with open(sys.argv[4], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"patch_cones: {len(changed)} registers changed, {len(new_flops)} added, "
          f"{len(new_gates)} clock gates added, {len(copied)} cone cells")


if __name__ == "__main__":
    main()
