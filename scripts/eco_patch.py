#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists onto a routed netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import cell_ports  # noqa: E402
from netlist import Flat, NetlistError, read_netlists  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|DFFASRHQN)")
FLOP = re.compile(r"^(DFFHQN|SDFH)x(\d)_ASAP7_75t_(R|L|SL)$")
FUNCTION = re.compile(r"x\d+(p\d+)?_ASAP7_75t_\w+$")
TIE = {"1'b0": ("TIELOx1_ASAP7_75t_R", "L"), "1'b1": ("TIEHIx1_ASAP7_75t_R", "H")}


def lef_directions(paths):
    """Pin directions of the macros, read from their LEF views."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction:
                    pins[pin.group(1).split("[")[0]] = direction.group(1).lower()
            cells[macro.group(1)] = pins
    return cells


class Design:
    """A flat netlist with the driver of each net and the structure of each cone."""

    def __init__(self, label, path, top, ports_of, macros, table):
        self.label = label
        modules = read_netlists([path])
        self.flat = Flat(modules, top, ports_of(modules))
        self.macros = macros
        self.table = table
        self.keys = {}
        self.driver = {}
        self.loads = {}
        self.cells = {}
        for leaf, (name, cell) in enumerate(self.flat.leaves):
            self.cells[name] = leaf
            for pin, bit in self.flat.pins.get(leaf, {}).items():
                net = self.flat.find(bit)
                if self.flat.direction(leaf, pin) == "output":
                    self.driver[net] = (leaf, pin)
                else:
                    self.loads.setdefault(net, []).append((leaf, pin))
        self.inputs = {}
        self.outputs = {}
        top_module = self.flat.top
        for port in top_module.ports:
            for bit in top_module.bits(port):
                if top_module.directions[port] == "input":
                    self.inputs[self.flat.find(bit)] = bit
                else:
                    self.outputs[bit] = self.flat.find(bit)

    def name(self, leaf):
        return self.flat.leaves[leaf][0]

    def cell(self, leaf):
        return self.flat.leaves[leaf][1]

    def is_leaf_cell(self, leaf):
        cell = self.cell(leaf)
        return bool(SEQUENTIAL.match(cell)) or cell in self.macros

    def net_of(self, leaf, pin):
        bit = self.flat.pins.get(leaf, {}).get(pin)
        return None if bit is None else self.flat.find(bit)

    def input_pins(self, leaf):
        return sorted(pin for pin in self.flat.pins.get(leaf, {}) if self.flat.direction(leaf, pin) != "output")

    def key(self, net):
        """Structural key of a net: equal keys compute the same function of the same leaves."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            if current is None:
                self.keys[current] = self.intern(("open",))
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.keys[current] = self.intern(("const", current))
                stack.pop()
                continue
            if current in self.inputs:
                self.keys[current] = self.intern(("port", self.inputs[current]))
                stack.pop()
                continue
            if current not in self.driver:
                self.keys[current] = self.intern(("undriven", self.label, current))
                stack.pop()
                continue
            leaf, pin = self.driver[current]
            if self.is_leaf_cell(leaf):
                self.keys[current] = self.intern(("leaf", self.name(leaf), pin))
                stack.pop()
                continue
            pending = [self.net_of(leaf, p) for p in self.input_pins(leaf)]
            pending = [n for n in pending if n not in self.keys]
            if pending:
                stack.extend(pending)
                continue
            inputs = tuple((p, self.keys[self.net_of(leaf, p)]) for p in self.input_pins(leaf))
            self.keys[current] = self.intern((FUNCTION.sub("", self.cell(leaf)), pin, inputs))
            stack.pop()
        return self.keys[net]

    def intern(self, item):
        return self.table.setdefault(item, len(self.table))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--entry", required=True, help="netlist of the read entries")
    parser.add_argument("--bind", required=True, help="description of the ECO (JSON)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True, help="edit list for the layout session")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    macro_pins = lef_directions(args.lef)

    def ports_of(modules):
        ports = cell_ports(args.platform, args.model, modules)
        for cell, pins in macro_pins.items():
            ports.setdefault(cell, pins)
        return ports

    macros = set(macro_pins)
    table = {}
    description = json.loads(Path(args.bind).read_text())
    entry_spec = description["entry"]
    print("eco_patch: reading the netlists", flush=True)
    old = Design("old", args.old, args.top, ports_of, macros, table)
    new = Design("new", args.new, args.top, ports_of, macros, table)
    layout = Design("layout", args.layout, args.top, ports_of, macros, table)
    entry = Design("entry", args.entry, entry_spec["top"], ports_of, macros, table)

    # Pair the registers and macros of the netlists
    new_cells = []
    for leaf, (name, cell) in enumerate(new.flat.leaves):
        if not new.is_leaf_cell(leaf) or name in old.cells:
            continue
        if not FLOP.match(cell):
            raise NetlistError(f"new cell {name} ({cell}) is not a flop; the ECO adds only flops and logic")
        new_cells.append(name)
    for name, leaf in old.cells.items():
        if old.is_leaf_cell(leaf) and name not in new.cells:
            raise NetlistError(f"register or macro {name} is gone from the patched netlist")
        if old.is_leaf_cell(leaf) and name not in layout.cells:
            raise NetlistError(f"register or macro {name} is not in the layout")
    print(f"eco_patch: {len(new_cells)} new registers", flush=True)

    # Index the frozen netlist's gates by function
    # A net of the patched netlist whose cone has the same gates (any size or
    # threshold) on the same registers and ports as a gate of the frozen netlist
    # is taken from that gate, where the layout still has it.
    old_by_key = {}
    for net, (leaf, pin) in old.driver.items():
        if not old.is_leaf_cell(leaf) and old.name(leaf) in layout.cells:
            old_by_key.setdefault(old.key(net), (old.name(leaf), pin))

    edits = []
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    # Copy the new registers' cones
    # The cones of the patched netlist are copied gate by gate down to registers,
    # macros and ports, which the layout has under the same names.
    made = {}

    def realize(net):
        """Reference in the layout to a net of the patched netlist."""
        if net in made:
            return made[net]
        if net is None:
            raise NetlistError("an input of a copied gate is open")
        if net.startswith("1'b"):
            name = fresh("tie")
            cell, pin = TIE[net]
            edits.append(("cell", name, cell, "logic"))
            made[net] = ("new", name, pin)
            return made[net]
        if net in new.inputs:
            made[net] = ("port", new.inputs[net])
            return made[net]
        if net not in new.driver:
            raise NetlistError(f"net {net} of the patched netlist has no driver")
        key = new.key(net)
        if key in old_by_key:
            made[net] = ("old",) + old_by_key[key]
            return made[net]
        leaf, pin = new.driver[net]
        name = new.name(leaf)
        if new.is_leaf_cell(leaf):
            made[net] = ("new" if name in new_cells else "old", name, pin)
            return made[net]
        gate = fresh("cell")
        made[net] = ("new", gate, pin)
        edits.append(("cell", gate, new.cell(leaf), "logic"))
        for input_pin in new.input_pins(leaf):
            edits.append(("connect", gate, input_pin, realize(new.net_of(leaf, input_pin))))
        return made[net]

    for name in new_cells:
        edits.append(("cell", name, new.cell(new.cells[name]), "flop"))
    for name in new_cells:
        leaf = new.cells[name]
        edits.append(("connect", name, "D", realize(new.net_of(leaf, "D"))))
    copied = sum(1 for edit in edits if edit[0] == "cell")

    # Add the read entries
    # Their netlist's ports are bound to nets of the layout by the description.
    bound = {}
    for port, (kind, name, pin) in entry_spec["inputs"].items():
        if kind != "net":
            raise NetlistError(f"binding of {port}: unknown kind {kind}")
        if name not in layout.cells and name not in new_cells:
            raise NetlistError(f"binding of {port}: no cell {name}")
        bound[entry.flat.find(port)] = ("old" if name in layout.cells else "new", name, pin, "net")
    entry_made = {}

    def entry_realize(net):
        if net in entry_made:
            return entry_made[net]
        if net in bound:
            entry_made[net] = bound[net]
            return bound[net]
        if net is None or net not in entry.driver:
            raise NetlistError(f"net {net} of the entry netlist is open or unbound")
        leaf, pin = entry.driver[net]
        gate = fresh("entry")
        entry_made[net] = ("new", gate, pin)
        edits.append(("cell", gate, entry.cell(leaf), "logic"))
        for input_pin in entry.input_pins(leaf):
            edits.append(("connect", gate, input_pin, entry_realize(entry.net_of(leaf, input_pin))))
        return entry_made[net]

    targets = []
    for port, (name, pin) in entry_spec["outputs"].items():
        if name not in layout.cells:
            raise NetlistError(f"output {port}: no cell {name} in the layout")
        reference = entry_realize(entry.flat.find(port))
        edits.append(("rewire", name, pin, reference))
        targets.append((name, pin))

    # Write the edit list
    def reference(ref):
        return "{" + " ".join(ref) + "}"

    lines = ["# ECO edits, written by scripts/eco_patch.py", ""]
    for edit in edits:
        if edit[0] == "cell":
            lines.append(f"eco_cell {{{edit[1]}}} {edit[2]} {edit[3]}")
        elif edit[0] == "connect":
            lines.append(f"eco_connect {{{edit[1]}}} {edit[2]} {reference(edit[3])}")
        else:
            lines.append(f"eco_rewire {{{edit[1]}}} {edit[2]} {reference(edit[3])}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    cells = [edit for edit in edits if edit[0] == "cell"]
    report = [
        f"new registers: {len(new_cells)}",
        *[f"  {name}" for name in new_cells],
        f"cells copied from the patched netlist: {copied} ({len(new_cells)} flops)",
        f"cells of the read entries: {len(cells) - copied}",
        f"rewired inputs: {len(targets)}",
        *[f"  {name} {pin}" for name, pin in targets],
        f"cells added: {len(cells)}",
    ]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"eco_patch: edits in {args.tcl}")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit(f"eco_patch: {error}")
