#!/usr/bin/env python3
"""Hold buffers of a database by the endpoint class they serve and the cell that launches them (openroad -python)."""

import argparse
import collections
import re
import sys

import odb


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def input_net(inst):
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    return inputs[0] if inputs else None


def driver(net):
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if drivers else None


def endpoint_class(iterm, partition):
    master = iterm.getInst().getMaster()
    pin = iterm.getMTerm().getName()
    if master.getName() == partition:
        return "partition input"
    if master.isBlock():
        return "macro input"
    if master.getName().startswith("SDFH") and pin == "SI":
        return "scan input (SI)"
    if master.getName().startswith(("SDFH", "DFF", "DLL", "DHL", "ICG")):
        return f"register {pin}"
    return "logic"


def source_class(inst, partition, pattern):
    if inst is None:
        return "input port"
    master = inst.getMaster()
    if master.getName() == partition:
        return "partition output"
    if master.isBlock():
        return "macro output"
    if master.getName().startswith(("SDFH", "DFF", "DLL", "DHL")):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--partition", default="dpe_path")
    parser.add_argument("--prefix", default="hold", help="name prefix of the repair's hold buffers")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None:
        print(f"HOLD_BUFFERS FAIL: no design in {args.odb}")
        sys.exit(1)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    pattern = re.compile(rf"^{re.escape(args.prefix)}\d+$")
    buffers = [inst for inst in block.getInsts() if pattern.match(inst.getName())]
    names = {inst.getName() for inst in buffers}
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in buffers) / dbu / dbu

    # chains: from each buffer whose input comes from outside the repair's
    # buffers, down through buffers to the endpoints they serve
    endpoints = collections.Counter()
    sources = collections.Counter()
    chains = 0
    for inst in buffers:
        net = input_net(inst)
        source = driver(net) if net else None
        if source is not None and source.getName() in names:
            continue
        chains += 1
        sources[source_class(source, args.partition, pattern)] += 1
        pending, seen = [inst], set()
        while pending:
            current = pending.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            for out in output_nets(current):
                for iterm in out.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    if iterm.getInst().getName() in names:
                        pending.append(iterm.getInst())
                    else:
                        endpoints[endpoint_class(iterm, args.partition)] += 1
                for _ in out.getBTerms():
                    endpoints["output port"] += 1

    print(f"hold buffers: {len(buffers)} cells, {area:.1f} um2, {chains} chains, {args.odb}")
    print("loads served, by class:")
    for name, count in endpoints.most_common():
        print(f"  {count:6d}  {name}")
    print("chains, by the cell that drives them:")
    for name, count in sources.most_common():
        print(f"  {count:6d}  {name}")


if __name__ == "__main__":
    main()
