#!/usr/bin/env python3
"""Functional ECO patch of the top: the changed registers' fan-in cones of a new netlist, as odb edits on the base layout.

Run in openroad -python. It reads the base database, the base layout's synthesis and the new
synthesis, and writes a Tcl file of odb edits for flow/dpe_top/eco.tcl and a short report.
"""

import argparse
import collections
import gzip
import hashlib
import json
import pathlib
import re
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts" / "checks"))
import verilog_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
CLOCK_PINS = {"CLK"}
# buffers that synthesis adds for fanout compare as wires
BUFFER = re.compile(r"^BUFx")
REMOVABLE_FILL = re.compile(r"^(FILLER|DECAP)")
PREFIX = "eco1_"


PATTERN_BITS = 4096
MASK = (1 << PATTERN_BITS) - 1


class PatchError(Exception):
    pass


def cell_functions(folder):
    """Output functions of the kit's cells, from the slow corner's Liberty, as Python expressions."""
    functions = {}
    for path in sorted(pathlib.Path(folder).glob("asap7sc7p5t_*_SS_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", "MASK", text))
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    if not functions:
        raise PatchError(f"no cell functions in {folder}")
    return functions


def pattern(key):
    return int.from_bytes(hashlib.shake_256(repr(key).encode()).digest(PATTERN_BITS // 8), "little")


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


class Netlist:
    def __init__(self, path, masters):
        text = pathlib.Path(path).read_text(errors="replace")
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        modules = {}
        parser = verilog_netlist.Parser(text, str(path))
        while parser.peek() is not None:
            module = parser.module()
            modules[module.name] = module
        if "dpe_top" not in modules:
            raise PatchError(f"{path}: no module dpe_top")
        module = modules["dpe_top"]
        self.path = path

        # aliases from assign statements
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            left_bits = verilog_netlist.expand(module, left)
            right_bits = verilog_netlist.expand(module, right)
            if len(left_bits) != len(right_bits):
                raise PatchError(f"{path}: assign of unequal widths")
            for a, b in zip(left_bits, right_bits):
                ra, rb = find(a), find(b)
                if ra == rb:
                    continue
                # constants and input ports stay the representative
                if rb.startswith("'") or module.directions.get(rb.split("[")[0]) == "input":
                    parent[ra] = rb
                else:
                    parent[rb] = ra
        self.canon = find

        self.inputs = {find(bit) for bit in module.port_bits("input")}
        self.outputs = [bit for bit in module.port_bits("output")]
        self.cells = {}
        self.driver = {}
        for cell, name, connections in module.instances:
            master = masters.get(cell)
            if master is None:
                raise PatchError(f"{path}: cell {cell} of {name} is not in the database's libraries")
            pins = {}
            for pin, parts in connections.items():
                bits = [find(bit) for bit in verilog_netlist.expand(module, parts)]
                if len(bits) == 1 and pin in master["pins"]:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            for pin in pins:
                if pin not in master["pins"]:
                    raise PatchError(f"{path}: {name} has no pin {pin} in {cell}")
            self.cells[name] = (cell, pins)
            for pin, bit in pins.items():
                if master["pins"][pin] == "OUTPUT":
                    if bit in self.driver:
                        raise PatchError(f"{path}: net {bit} has two drivers")
                    self.driver[bit] = (name, pin)
        self.masters = masters
        self.signatures = {}
        self.values = {}

    def sequential(self, name):
        cell = self.cells[name][0]
        return bool(SEQUENTIAL.match(cell)) or self.masters[cell]["block"]

    def inputs_of(self, name):
        cell, pins = self.cells[name]
        directions = self.masters[cell]["pins"]
        return sorted((pin, bit) for pin, bit in pins.items() if directions[pin] != "OUTPUT")

    def leaf(self, bit):
        """What a cone stops at: a constant, an input port, a register's or macro's output, or nothing."""
        if bit.startswith("'"):
            return ("constant", bit)
        if bit in self.driver:
            name, pin = self.driver[bit]
            if self.sequential(name):
                return ("register", name, pin)
            return None
        if bit in self.inputs:
            return ("input", bit)
        return ("undriven", bit)

    def signature(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.signatures[top] = hashlib.blake2b(repr(leaf).encode(), digest_size=16).hexdigest()
                stack.pop()
                continue
            name, pin = self.driver[top]
            pending = [b for _, b in self.inputs_of(name) if b not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            cell = self.cells[name][0]
            if BUFFER.match(cell):
                self.signatures[top] = self.signatures[self.inputs_of(name)[0][1]]
            else:
                parts = [cell, pin] + [f"{p}={self.signatures[b]}" for p, b in self.inputs_of(name)]
                self.signatures[top] = hashlib.blake2b("|".join(parts).encode(), digest_size=16).hexdigest()
            stack.pop()
        return self.signatures[bit]

    def value(self, bit, functions):
        """Bit-parallel value of a net under random patterns on the leaves (named alike in both netlists)."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                if leaf[0] == "constant":
                    self.values[top] = MASK if leaf[1] == "'1" else 0
                else:
                    self.values[top] = pattern(leaf)
                stack.pop()
                continue
            name, pin = self.driver[top]
            pending = [b for _, b in self.inputs_of(name) if b not in self.values]
            if pending:
                stack.extend(pending)
                continue
            cell = self.cells[name][0]
            if (cell, pin) not in functions:
                raise PatchError(f"no function for {cell}/{pin}")
            scope = {p: self.values[b] for p, b in self.inputs_of(name)}
            scope["MASK"] = MASK
            self.values[top] = eval(functions[(cell, pin)], {}, scope) & MASK
            stack.pop()
        return self.values[bit]

    def endpoints(self):
        found = {}
        for name in self.cells:
            if self.sequential(name):
                for pin, bit in self.inputs_of(name):
                    found[(name, pin)] = self.signature(bit)
        for bit in self.outputs:
            found[("output", bit)] = self.signature(self.canon(bit))
        return found

    def cone(self, bit, cells, leaves):
        stack = [bit]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            leaf = self.leaf(top)
            if leaf is not None:
                leaves[top] = leaf
                continue
            name, _ = self.driver[top]
            cells.add(name)
            stack.extend(b for _, b in self.inputs_of(name))


def masters_of(db):
    found = {}
    for library in db.getLibs():
        for master in library.getMasters():
            pins = {}
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pins[mterm.getName()] = mterm.getIoType()
            found[master.getName()] = {"pins": pins, "block": master.getType() == "BLOCK",
                                       "width": master.getWidth()}
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="base layout")
    parser.add_argument("--base-netlist", required=True, help="the base layout's synthesis")
    parser.add_argument("--netlist", required=True, help="the new RTL's synthesis")
    parser.add_argument("--liberty", required=True, help="the kit's Liberty folder")
    parser.add_argument("--tcl", required=True, help="odb edits, written")
    parser.add_argument("--report", required=True, help="summary, written (JSON)")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    masters = masters_of(db)

    base = Netlist(args.base_netlist, masters)
    new = Netlist(args.netlist, masters)
    base_endpoints = base.endpoints()
    new_endpoints = new.endpoints()
    differing = sorted(key for key, value in new_endpoints.items() if base_endpoints.get(key) != value)
    functions = cell_functions(args.liberty)

    def response(netlist, key):
        if key[0] == "output":
            return netlist.value(netlist.canon(key[1]), functions)
        return netlist.value(dict(netlist.inputs_of(key[0]))[key[1]], functions)

    changed = [key for key in differing if key not in base_endpoints or response(base, key) != response(new, key)]
    print(f"eco: {len(differing)} endpoints differ in structure, {len(changed)} in function "
          f"under {PATTERN_BITS} random patterns")
    dropped = sorted(key for key in base_endpoints if key not in new_endpoints)
    if dropped:
        raise PatchError(f"the new netlist lacks endpoints of the base: {dropped[:5]}")
    if any(key[0] == "output" for key in changed):
        raise PatchError(f"an output port's cone changed: {[k for k in changed if k[0] == 'output']}")
    added_registers = sorted({name for name, _ in changed if name not in base.cells})
    print(f"eco: {len(new_endpoints)} endpoints, {len(changed)} changed, {len(added_registers)} new registers")
    for key in changed:
        print(f"eco: changed {key[0]} {key[1]}")

    # cones of the changed data endpoints; a new register's clock joins its neighbours' leaf net
    cells = set()
    leaves = {}
    clock_pins = []
    for name, pin in changed:
        bit = dict(new.inputs_of(name))[pin]
        if pin in CLOCK_PINS:
            if name in base.cells:
                raise PatchError(f"the clock of {name} changed")
            clock_pins.append((name, pin, bit))
            continue
        new.cone(bit, cells, leaves)
    for name in cells:
        if new.sequential(name):
            raise PatchError(f"sequential cell {name} inside a cone")

    # database nets of the leaves
    lines = ["# generated by flow/dpe_top/eco_patch.py; odb edits of the functional ECO", "set block [ord::get_db_block]",
             "set db [ord::get_db]"]
    net_of = {}
    located = {}

    def instance(name):
        inst = block.findInst(db_name(name))
        if inst is None:
            raise PatchError(f"no instance {name} in the base layout")
        return inst

    created_registers = {}
    for name in added_registers:
        cell = new.cells[name][0]
        created_registers[name] = cell
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {tcl_word(db_name(name))}]")

    new_nets = {}
    for bit, leaf in sorted(leaves.items()):
        if leaf[0] == "register":
            _, name, pin = leaf
            if name in created_registers:
                new_nets[bit] = f"{PREFIX}net_{len(new_nets)}"
                net_of[bit] = new_nets[bit]
                continue
            iterm = instance(name).findITerm(pin)
            if iterm is None or iterm.getNet() is None:
                raise PatchError(f"{name}/{pin} has no net in the base layout")
            net_of[bit] = iterm.getNet().getName()
        elif leaf[0] == "input":
            bterm = block.findBTerm(bit)
            if bterm is None or bterm.getNet() is None:
                raise PatchError(f"no port {bit} in the base layout")
            net = bterm.getNet()
            loads = [t for t in net.getITerms() if t.isInputSignal()]
            # the flow's input buffer, where the port has one
            if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
                outputs = [t for t in loads[0].getInst().getITerms() if t.isOutputSignal()]
                net = outputs[0].getNet()
            net_of[bit] = net.getName()
        else:
            raise PatchError(f"cone leaf {leaf} is not supported")

    for name in sorted(cells):
        cell, pins = new.cells[name]
        for pin, bit in pins.items():
            if masters[cell]["pins"][pin] == "OUTPUT" and bit not in net_of:
                new_nets[bit] = f"{PREFIX}net_{len(new_nets)}"
                net_of[bit] = new_nets[bit]

    for bit, net in sorted(new_nets.items(), key=lambda item: item[1]):
        lines.append(f"odb::dbNet_create $block {net}")

    cell_names = {}
    for name in sorted(cells):
        cell, pins = new.cells[name]
        cell_names[name] = PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {cell_names[name]}]")
        for pin, bit in sorted(pins.items()):
            if bit in net_of:
                lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_word(net_of[bit])}]")
            elif masters[cell]["pins"][pin] == "OUTPUT":
                continue
            else:
                raise PatchError(f"input {name}/{pin} has no net")

    # endpoints onto their new cones; the old nets lose a load
    disconnected = collections.Counter()
    for name, pin in changed:
        bit = dict(new.inputs_of(name))[pin]
        if pin in CLOCK_PINS:
            continue
        target = db_name(name)
        if name not in created_registers:
            iterm = instance(name).findITerm(pin)
            if iterm.getNet() is not None:
                disconnected[iterm.getNet().getName()] += 1
            lines.append(f"[[$block findInst {tcl_word(target)}] findITerm {pin}] disconnect")
        lines.append(f"[[$block findInst {tcl_word(target)}] findITerm {pin}] connect [$block findNet {tcl_word(net_of[bit])}]")

    # outputs of new registers, and their clocks from a register of the same clock in the cones
    for name, cell in sorted(created_registers.items()):
        for pin, bit in new.cells[name][1].items():
            if masters[cell]["pins"][pin] == "OUTPUT" and bit in net_of:
                lines.append(f"[[$block findInst {tcl_word(db_name(name))}] findITerm {pin}] connect "
                             f"[$block findNet {tcl_word(net_of[bit])}]")
    clock_nets = {}
    for name, pin, bit in clock_pins:
        signature = new.signature(bit)
        peers = sorted(leaf[1] for leaf in leaves.values()
                       if leaf[0] == "register" and leaf[1] not in created_registers
                       and CLOCK_PINS & set(dict(new.inputs_of(leaf[1])))
                       and new.signature(dict(new.inputs_of(leaf[1]))["CLK"]) == signature)
        if not peers:
            raise PatchError(f"no register of the clock of {name} in its cones")
        peer = instance(peers[0])
        net = peer.findITerm("CLK").getNet().getName()
        clock_nets[name] = (peers[0], net)
        lines.append(f"[[$block findInst {tcl_word(db_name(name))}] findITerm {pin}] connect [$block findNet {tcl_word(net)}]")
        located[name] = peer.getLocation()

    # dead logic of the base: cells whose outputs no longer reach a load
    loads = collections.Counter()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        loads[net.getName()] = sum(1 for t in net.getITerms() if t.isInputSignal()) + len(net.getBTerms())
    for net, count in disconnected.items():
        loads[net] -= count
    removed = []
    work = [net for net, count in disconnected.items() if loads[net] == 0]
    while work:
        net = block.findNet(work.pop())
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        for driver in drivers:
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if SEQUENTIAL.match(master) or inst.getMaster().getType() != "CORE" or inst.isDoNotTouch():
                continue
            outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
            if inst.getName() in removed or any(t.getNet() is not None and loads[t.getNet().getName()] > 0
                                                for t in outputs):
                continue
            removed.append(inst.getName())
            for t in inst.getITerms():
                if t.isInputSignal() and t.getNet() is not None:
                    name = t.getNet().getName()
                    loads[name] -= 1
                    if loads[name] == 0:
                        work.append(name)
    removed_set = set(removed)
    dead_nets = set()
    for name in removed:
        inst = block.findInst(name)
        for t in inst.getITerms():
            if t.getNet() is not None and t.getNet().getSigType() not in ("POWER", "GROUND"):
                dead_nets.add(t.getNet().getName())
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_word(name)}]")
    emptied = sorted(net for net in dead_nets
                     if not block.findNet(net).getBTerms()
                     and all(t.getInst().getName() in removed_set for t in block.findNet(net).getITerms()))
    for net in emptied:
        lines.append(f"odb::dbNet_destroy [$block findNet {tcl_word(net)}]")

    # first places: next to the cells each new cell connects to
    attract = collections.defaultdict(list)
    for bit, net in net_of.items():
        if net in new_nets.values():
            continue
        points = [t.getInst().getLocation() for t in block.findNet(net).getITerms()
                  if t.getInst().getName() not in removed_set]
        attract[bit] += points[:8]
    for name, pin in changed:
        if pin in CLOCK_PINS or name in created_registers:
            continue
        attract[dict(new.inputs_of(name))[pin]].append(instance(name).getLocation())
    position = {name: None for name in cells}
    for name, (peer, _) in clock_nets.items():
        position[name] = tuple(located[name])
    for _ in range(20):
        for name in list(position):
            if name in clock_nets:
                continue
            points = []
            for bit in new.cells[name][1].values():
                points += attract.get(bit, [])
                for other in position:
                    if other != name and position[other] and bit in new.cells[other][1].values():
                        points.append(position[other])
            if points:
                position[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    # Each new cell takes the place of a run of abutting fill and decap cells near its first place,
    # on the rows' own sites; fill closes what is left of the run.
    rows = collections.defaultdict(list)
    for inst in block.getInsts():
        if REMOVABLE_FILL.match(inst.getMaster().getName()):
            box = inst.getBBox()
            rows[box.yMin()].append([box.xMin(), box.xMax(), inst.getName(), inst.getOrient()])
    runs = []
    for y, fills in rows.items():
        fills.sort()
        run = [fills[0]]
        for fill in fills[1:]:
            if fill[0] == run[-1][1]:
                run.append(fill)
            else:
                runs.append((y, run))
                run = [fill]
        runs.append((y, run))
    freed = set()
    placed = {}
    for name, point in sorted(position.items()):
        if point is None:
            raise PatchError(f"no place found for {name}")
        inst_name = cell_names.get(name, db_name(name))
        width = masters[new.cells[name][0]]["width"]
        choice = None
        for y, run in runs:
            if run and run[-1][1] - run[0][0] >= width:
                distance = abs(run[0][0] - point[0]) + 2 * abs(y - point[1])
                if choice is None or distance < choice[0]:
                    choice = (distance, y, run)
        if choice is None:
            raise PatchError(f"no room for {name}")
        _, y, run = choice
        x, orient = run[0][0], run[0][3]
        while run and run[0][0] < x + width:
            freed.add(run.pop(0)[2])
        placed[inst_name] = (x, y)
        lines.append(f"[$block findInst {tcl_word(inst_name)}] setOrient {orient}")
        lines.append(f"[$block findInst {tcl_word(inst_name)}] setLocation {x} {y}")
        lines.append(f"[$block findInst {tcl_word(inst_name)}] setPlacementStatus PLACED")
    for name in sorted(freed):
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_word(name)}]")

    touched = set(net_of[b] for b in net_of if net_of[b] not in new_nets.values())
    touched |= set(disconnected) | (dead_nets - set(emptied))
    touched |= {net for _, net in clock_nets.values()}
    touched = sorted(n for n in touched if block.findNet(n) is not None and n not in emptied)
    lines.append("set eco_touched_nets [list " + " ".join(tcl_word(n) for n in touched) + "]")
    lines.append("set eco_new_insts [list " + " ".join(tcl_word(n) for n in sorted(placed)) + "]")
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = {
        "changed_endpoints": [f"{name}/{pin}" for name, pin in changed],
        "registers_added": sorted(created_registers),
        "register_clocks": {name: {"peer": peer, "net": net} for name, (peer, net) in clock_nets.items()},
        "cells_added": sorted(cell_names.values()) + sorted(db_name(n) for n in created_registers),
        "cells_added_count": len(cell_names) + len(created_registers),
        "cells_removed": sorted(removed),
        "nets_added": sorted(new_nets.values()),
        "nets_removed": emptied,
        "nets_touched": touched,
        "fill_removed": len(freed),
        "fill_removed_names": sorted(freed),
    }
    pathlib.Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"eco: {report['cells_added_count']} cells added, {len(removed)} removed, {len(new_nets)} nets added, "
          f"{len(touched)} nets rerouted, {len(freed)} fill cells cleared")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, verilog_netlist.NetlistError) as error:
        print(f"ECO_PATCH FAIL: {error}")
        sys.exit(1)
