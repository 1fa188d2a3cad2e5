#!/usr/bin/env python3
"""Flat setup and hold of the top with its partition netlists and parasitics in sta, one corner a session.

Port budgets stand against the register that the top's own analysis takes as
its mean clock arrival (at_mean_arrival), where each partition copy is a block
of its timing view. Flat, the partitions' registers would join that mean and
move every port budget, so a first session with the views finds the top's
reference registers and the flat session takes the same ones.
"""

import argparse
import concurrent.futures
import pathlib
import re
import sys

import kit
import verilog_netlist

SESSION_SECONDS = 3600

# The top's layout in openroad with each partition copy as its timing view, as
# the top's sign-off reads it (the helpers then leave the blocks' and macros'
# clock pins out of the mean): which register each at_mean_arrival takes.
REFERENCE_SESSION = """\
foreach library [list {libraries}] {{
  read_liberty $library
}}
read_liberty {{{block_lib}}}
read_db {{{odb}}}
read_spef {{{spef}}}
set ::clock_tree_built 1
read_sdc {{{sdc}}}
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {{
  regexp {{^([^,]+),(.*)$}} $key -> clock label
  puts "REFERENCE $clock $label"
}}
puts "SESSION DONE"
"""

# Put after each line that sources signoff's SDC helpers, so that the
# constraints' at_mean_arrival returns the top's reference register.
REFERENCE_OVERRIDE = """\
proc at_mean_arrival {clock} {
  if {![info exists ::flat_reference($clock)]} {
    error "flat_timing: the top's analysis chose no reference register for $clock"
  }
  set pins [get_pins -quiet $::flat_reference($clock)]
  if {[llength $pins] != 1} {
    error "flat_timing: the reference register pin $::flat_reference($clock) of $clock is not one pin here"
  }
  return [list -clock $clock -reference_pin $pins]
}
"""
HELPERS = re.compile(r"^\s*source\s+\S*signoff/sdc\.tcl\s*$", re.M)

SESSION = """\
foreach library [list {libraries}] {{
  read_liberty $library
}}
read_verilog {{{block_netlist}}}
read_verilog {{{netlist}}}
link_design {top}
{references}

set partitions [get_cells -filter "ref_name == {block}" *]
puts "PARTITIONS [llength $partitions]"
read_spef {{{spef}}}
foreach partition $partitions {{
  read_spef -path [get_full_name $partition] {{{block_spef}}}
}}

{annotation}
set ::clock_tree_built 1
read_sdc {{{sdc}}}
set_propagated_clock [all_clocks]

puts "UNIT [sta::unit_scale time]"
foreach side {{max min}} {{
  puts "WORST $side [sta::format_time [sta::worst_slack_cmd $side] 3]"
  puts "TNS $side [sta::format_time [sta::total_negative_slack_cmd $side] 3]"
}}
report_checks -path_delay max -group_path_count 3 -fields {{slew cap}} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {{slew cap}} -digits 1
puts "SESSION DONE"
"""


def references(args, work, corner, mode, sdc, block_libs):
    """The flat session's constraints and the Tcl that names the top's reference registers."""
    text = pathlib.Path(kit.need_file(sdc, f"{mode} constraints")).read_text()
    if "at_mean_arrival" not in text:
        return sdc, "", {}
    if corner not in block_libs:
        raise kit.CheckError(f"{sdc} takes its port budgets at_mean_arrival, and the top's reference registers "
                             f"need the partition's timing view at {corner}: give --block-lib {corner}=FILE")
    if not args.odb:
        raise kit.CheckError(f"{sdc} takes its port budgets at_mean_arrival, and the top's reference registers "
                             f"need the top's layout: give --odb")
    if not HELPERS.search(text):
        raise kit.CheckError(f"{sdc} calls at_mean_arrival without sourcing signoff/sdc.tcl on a line of its own")
    script = work / f"{mode}_{corner}_reference.tcl"
    script.write_text(REFERENCE_SESSION.format(
        libraries=kit.tcl_list(kit.corner_libraries(corner)),
        block_lib=kit.need_file(block_libs[corner], f"partition view at {corner}"),
        odb=kit.need_file(args.odb, "top layout"),
        spef=kit.need_file(args.spef, "top SPEF"), sdc=kit.need_file(sdc, f"{mode} constraints")))
    log = work / f"{mode}_{corner}_reference.log"
    lines = kit.run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads)], str(script),
                         str(log), SESSION_SECONDS)
    chosen = {}
    done = False
    for line in lines:
        words = line.split()
        if words[:1] == ["REFERENCE"]:
            if len(words) != 3:
                raise kit.CheckError(f"unparsed line in {log}: {line}")
            chosen[words[1]] = words[2]
        elif words == ["SESSION", "DONE"]:
            done = True
    if not done:
        raise kit.CheckError(f"{log} did not reach its end")
    if not chosen:
        raise kit.CheckError(f"{log} names no reference register, though {sdc} calls at_mean_arrival")
    copy = work / f"{mode}_{corner}.sdc"
    copy.write_text(f"# {sdc} with at_mean_arrival held to the top's reference registers; "
                    f"written by flat_timing.py\n" + HELPERS.sub(lambda match: match.group(0) + "\n"
                                                                 + REFERENCE_OVERRIDE.rstrip("\n"), text))
    tcl = "\n".join(f"set ::flat_reference({clock}) {{{pin}}}" for clock, pin in sorted(chosen.items()))
    return str(copy), tcl, chosen


def session(args, work, corner, mode, sdc, block, block_libs):
    sdc, reference_tcl, chosen = references(args, work, corner, mode, sdc, block_libs)
    script = work / f"{mode}_{corner}.tcl"
    script.write_text(SESSION.format(
        libraries=kit.tcl_list(kit.corner_libraries(corner)),
        block_netlist=kit.need_file(args.block_netlist, "partition netlist"),
        netlist=kit.need_file(args.netlist, "top netlist"), top=args.top, block=block,
        spef=kit.need_file(args.spef, "top SPEF"), block_spef=kit.need_file(args.block_spef, "partition SPEF"),
        sdc=kit.need_file(sdc, f"{mode} constraints"), annotation=kit.ANNOTATION_TCL, references=reference_tcl))
    log = work / f"{mode}_{corner}.log"
    lines = kit.run_tool(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads)], str(script),
                         str(log), SESSION_SECONDS)
    found = {}
    unannotated = None
    examples = []
    for line in lines:
        words = line.split()
        if not words or words[0] not in ("PARTITIONS", "UNIT", "WORST", "TNS", "SESSION", "UNANNOTATED",
                                         "UNANNOTATED_DRIVERS"):
            continue
        try:
            if words[0] == "UNANNOTATED" and len(words) == 2:
                examples.append(words[1])
            elif words[0] == "UNANNOTATED_DRIVERS" and len(words) == 2:
                unannotated = int(words[1])
            elif words[0] in ("WORST", "TNS") and len(words) == 3 and words[1] in ("max", "min"):
                found[(words[0], words[1])] = float(words[2])
            elif words[0] in ("PARTITIONS", "UNIT") and len(words) == 2:
                found[words[0]] = float(words[1])
            elif words == ["SESSION", "DONE"]:
                found["DONE"] = True
            else:
                raise ValueError
        except ValueError:
            raise kit.CheckError(f"unparsed line in {log}: {line}")
    wanted = ["PARTITIONS", "UNIT", "DONE"] + [(kind, side) for kind in ("WORST", "TNS") for side in ("max", "min")]
    missing = [str(key) for key in wanted if key not in found]
    if missing:
        raise kit.CheckError(f"{log} lacks {missing}")
    if unannotated is None:
        raise kit.CheckError(f"no parasitic annotation summary in {log}")
    if found["PARTITIONS"] == 0:
        raise kit.CheckError(f"no instance of {block} in {args.top}")
    scale = found["UNIT"] / 1e-12
    return {
        "partitions": int(found["PARTITIONS"]),
        "unannotated": unannotated,
        "examples": examples[:3],
        "setup": found[("WORST", "max")] * scale,
        "setup_tns": found[("TNS", "max")] * scale,
        "hold": found[("WORST", "min")] * scale,
        "hold_tns": found[("TNS", "min")] * scale,
        "log": log,
        "references": chosen,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="dpe_top")
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--block-netlist", required=True, help="the partition's final netlist")
    parser.add_argument("--spef", required=True, help="the top's parasitics")
    parser.add_argument("--block-spef", required=True, help="the partition's parasitics, read for every copy")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="the top's constraints of a mode; default constraints/TOP_func.sdc and _shift.sdc")
    parser.add_argument("--odb", help="the top's final layout, to find its reference registers")
    parser.add_argument("--block-lib", action="append", default=[], metavar="CORNER=FILE",
                        help="the partition's timing view at a corner, to find the top's reference registers")
    parser.add_argument("--work", default=str(kit.ROOT / "build" / "owncheck"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    try:
        block_libs = kit.pairs(args.block_lib, "--block-lib")
        modes = kit.pairs(args.sdc, "--sdc") if args.sdc else {
            mode: str(kit.ROOT / "constraints" / f"{args.top}_{mode}.sdc") for mode in ("func", "shift")}
        block_modules = verilog_netlist.read(kit.need_file(args.block_netlist, "partition netlist"))
        used = {cell for module in block_modules.values() for cell, _, _ in module.instances}
        tops = [name for name in block_modules if name not in used]
        if len(tops) != 1:
            raise kit.CheckError(f"{args.block_netlist} has {len(tops)} top modules, one expected: {tops}")
        block = tops[0]
        work = pathlib.Path(args.work).resolve() / args.top / "flat_timing"
        work.mkdir(parents=True, exist_ok=True)
        print(f"flat_timing {args.top} with {block}: {args.netlist}, {args.block_netlist}; parasitics {args.spef}, "
              f"{args.block_spef}")
        runs = [(corner, mode) for mode in modes for corner in kit.CORNERS]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {run: pool.submit(session, args, work, run[0], run[1], modes[run[1]], block,
                                              block_libs) for run in runs}
            results = {run: future.result() for run, future in futures.items()}
    except (kit.CheckError, verilog_netlist.NetlistError, OSError, ValueError) as error:
        print(f"FLAT_TIMING FAIL {args.top}: {error}")
        sys.exit(1)

    faults = []
    for (corner, mode), result in results.items():
        for clock, pin in sorted(result["references"].items()):
            print(f"{mode} {corner}: port budgets of {clock} against {pin}, the top's reference register")
    print(f"{'mode':<6} {'corner':<6} {'setup ps':>9} {'TNS ps':>10} {'hold ps':>9} {'TNS ps':>10}  unannotated")
    for (corner, mode), result in results.items():
        print(f"{mode:<6} {corner:<6} {result['setup']:>9.1f} {result['setup_tns']:>10.1f} "
              f"{result['hold']:>9.1f} {result['hold_tns']:>10.1f}  {result['unannotated']}")
        if result["unannotated"]:
            faults.append(f"{mode} {corner}: {result['unannotated']} loaded drivers without parasitics, "
                          f"such as {result['examples']}")
        if result["setup"] < 0:
            faults.append(f"{mode} {corner}: setup {result['setup']:.1f} ps")
        if result["hold"] < 0:
            faults.append(f"{mode} {corner}: hold {result['hold']:.1f} ps")
    setup = min(results.items(), key=lambda item: item[1]["setup"])
    hold = min(results.items(), key=lambda item: item[1]["hold"])
    partitions = next(iter(results.values()))["partitions"]
    figures = (f"{partitions} copies of {block}; worst setup {setup[1]['setup']:.1f} ps ({setup[0][1]} {setup[0][0]}), "
               f"worst hold {hold[1]['hold']:.1f} ps ({hold[0][1]} {hold[0][0]})")
    if faults:
        for fault in faults[1:]:
            print(f"fault: {fault}")
        print(f"FLAT_TIMING FAIL {args.top}: {faults[0]}; {figures}")
        sys.exit(1)
    print(f"FLAT_TIMING PASS {args.top}: {figures}")


if __name__ == "__main__":
    main()
