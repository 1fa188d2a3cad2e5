#!/usr/bin/env python3
"""Hand-off views of dpe_path and dpe_top from their routed databases, for make handoff."""

import argparse
import concurrent.futures
import datetime
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "checks"))
import kit  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
PARTITION = "dpe_path"
LEVELS = ("dpe_path", "dpe_top")
# sign-off's corners and the names of the views at each
CORNERS = {"SS": "slow", "FF": "fast", "TT": "typical"}
TOLERANCE_PS = 1.0
SESSION_SECONDS = 3600
KIT_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")

# The kit's Liberty warns of timing groups on output pins, in sta and in openroad.
KIT_WARNING = re.compile(r"^(Warning 1212:|\[WARNING STA-1212\]) \S+asap7sc7p5t_\S+ line \d+, "
                         r"timing group from output port\.$")
# A LEF read without Liberty has no timing view, which the LVS netlist doesn't need.
NO_LIBERTY_WARNING = re.compile(r"^\[WARNING ORD-2011\] LEF master \S+ has no liberty cell\.$")
WARNING = re.compile(r"^\[(WARNING|ERROR)|^(Warning|Error)\b")
NOT_STANDALONE = re.compile(r"^\s*(source|include)\b|at_mean_arrival|/opt/signoff", re.M)

# OpenSTA passes no clock edge through an ICG whose enable or test enable is
# held at 1 by case analysis (the arc's when condition), so shift mode would
# leave every gated register untimed. The sessions read copies of the kit's
# sequential libraries without that condition on the ICG's clock arcs, as
# sign-off times them.
ICG_CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


class HandoffError(Exception):
    """An input, a session or a figure that the hand-off can't do without."""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise HandoffError(f"no {what} at {path}")
    return path


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def tcl_dict(pairs):
    return " ".join("{" + str(key) + "} {" + str(value) + "}" for key, value in pairs.items())


def openroad():
    return ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"]


def sta():
    return ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1"]


def run_session(command, script, env, log):
    """One tool session's output lines and seconds, or HandoffError."""
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command + [str(script)], cwd=ROOT, env={**os.environ, **env}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            raise HandoffError(f"{command[0]} ran over {SESSION_SECONDS} s, see {log}")
    lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    if result.returncode != 0:
        errors = [line for line in lines if "rror" in line][:2]
        raise HandoffError(f"{command[0]} exited with {result.returncode} ({' '.join(errors)}), see {log}")
    if "SESSION DONE" not in lines:
        raise HandoffError(f"{log} did not reach its end ({' '.join(lines[-2:])})")
    return lines, time.time() - started


def parallel(jobs, work):
    """Runs each (label, function), at most jobs at once; every failure is listed, then raised."""
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(function): label for label, function in work}
        for future in concurrent.futures.as_completed(futures):
            label = futures[future]
            try:
                results[label] = future.result()
            except (HandoffError, kit.CheckError, OSError, ValueError) as error:
                failures.append(f"{label}: {error}")
    if failures:
        for failure in sorted(failures):
            print(f"fault: {failure}")
        raise HandoffError(f"{len(failures)} of {len(work)} sessions failed, first {sorted(failures)[0]}")
    return results


# libraries

def icg_copy(source, target):
    """The library without the when condition on the ICG cells' clock arcs; returns how many were dropped."""
    kept = []
    depth = 0
    timing_depth = None
    kind = ""
    dropped = 0
    for line in source.read_text().split("\n"):
        stripped = line.strip()
        if timing_depth is None and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            timing_depth = depth
            kind = ""
        if timing_depth is not None and stripped.startswith("timing_type"):
            kind = stripped
        if timing_depth is not None and "combinational" in kind and ICG_CONDITION.match(line):
            dropped += 1
        else:
            kept.append(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
    target.write_text("\n".join(kept))
    return dropped


def sequential_copies(folder):
    """The ICG copies of every sequential library, written once into folder."""
    folder.mkdir(parents=True, exist_ok=True)
    kit_folder = kit.platform_dir() / "lib" / "NLDM"
    for corner in CORNERS:
        for vt in kit.VTS:
            name = f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_{kit.FAMILIES['SEQ']}"
            if (folder / name).is_file():
                continue
            dropped = icg_copy(need(kit_folder / name, "kit Liberty"), folder / f"{name}.part")
            if dropped == 0:
                raise HandoffError(f"{name} has no ICG clock arc with the enable condition: the kit changed")
            (folder / f"{name}.part").rename(folder / name)


def corner_libraries(work, corner, extra=()):
    """Every Vt's standard cells at one corner (sequential ones as ICG copies), the SRAM's view, and extra."""
    kit_folder = kit.platform_dir() / "lib" / "NLDM"
    copies = pathlib.Path(work) / "liberty"
    sequential_copies(copies)
    found = []
    for family, release in kit.FAMILIES.items():
        for vt in kit.VTS:
            name = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{release}"
            found.append(need(copies / name if family == "SEQ" else kit_folder / name, "Liberty"))
    found.append(need(kit_folder / kit.MACRO_LIB, "SRAM Liberty"))
    return [str(path) for path in found] + [str(need(path, "Liberty")) for path in extra]


# levels

class Level:
    """One level's inputs, as the flow and sign-off leave them, and its hand-off folder."""

    def __init__(self, name, work, signoff, out):
        self.name = name
        self.work = pathlib.Path(work).resolve()
        self.results = self.work / "results" / "asap7" / name / "base"
        self.views = self.work / "views"
        self.signoff = pathlib.Path(signoff).resolve()
        self.out = out / name

    def odb(self):
        return need(self.results / "6_final.odb", f"{self.name} final database")

    def gds(self):
        return need(self.results / "6_final.gds", f"{self.name} final GDS")

    def spef(self, corner):
        """The flow's own extraction, else sign-off's of that corner."""
        own = self.results / "6_final.spef"
        if own.is_file():
            return own
        return need(self.signoff / "parasitics" / f"{corner}.spef", f"{self.name} parasitics at {corner}")

    def report(self):
        return need(self.signoff / "report.json", f"{self.name} sign-off report")

    def sdc(self, mode, corner):
        return self.out / f"{self.name}_{mode}_{CORNERS[corner]}.sdc"

    def libraries(self, work, corner):
        views = [work.parent / PARTITION / f"{PARTITION}_{CORNERS[corner]}.lib"] if self.name != PARTITION else []
        return corner_libraries(work, corner, views)


def levels(args):
    out = pathlib.Path(args.out).resolve()
    return out, {
        "dpe_path": Level("dpe_path", args.path_work, args.path_signoff, out),
        "dpe_top": Level("dpe_top", args.top_work, args.top_signoff, out),
    }


def modes(level):
    """[(name, source files, variables)] as the level's sign-off configuration names them."""
    path = need(ROOT / "signoff" / f"{level}.toml", f"sign-off configuration of {level}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = config.get("mode", [])
    if "include" in config:
        with open(need(ROOT / config["include"], "included sign-off configuration"), "rb") as handle:
            entries = tomllib.load(handle).get("mode", []) + entries
    found = []
    for mode in entries:
        if "name" not in mode or not mode.get("sdc"):
            raise HandoffError(f"{path}: a [[mode]] without name or sdc")
        for source in mode["sdc"]:
            need(ROOT / source, f"constraints of mode {mode['name']}")
        found.append((mode["name"], mode["sdc"], mode.get("vars", {})))
    if not found:
        raise HandoffError(f"{path} names no [[mode]]")
    return found


# stage

def copy(source, target, record):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    record[str(target)] = str(source)


def stage(args):
    out, level = levels(args)
    path, top = level["dpe_path"], level["dpe_top"]
    record = {}
    inputs = {}

    def note(role, file):
        inputs[role] = {"path": str(file), "sha256": sha256(file)}
        return file

    # partition: abstract, GDS, and the Liberty views as the top read them
    note("dpe_path odb", path.odb())
    copy(note("dpe_path gds", path.gds()), path.out / "dpe_path.gds", record)
    copy(note("dpe_path lef", need(path.views / "dpe_path.lef", "partition abstract")), path.out / "dpe_path.lef",
         record)
    for view in CORNERS.values():
        own = note(f"dpe_path {view} lib", need(path.views / f"dpe_path_{view}.lib", f"partition {view} view"))
        read = note(f"dpe_top {view} partition lib", need(top.views / f"dpe_path_{view}.lib",
                                                          f"top's copy of the partition {view} view"))
        if inputs[f"dpe_path {view} lib"]["sha256"] != inputs[f"dpe_top {view} partition lib"]["sha256"]:
            raise HandoffError(f"the top read {read}, which differs from the partition's {own}: "
                               f"the top was built from other views")
        copy(read, path.out / f"dpe_path_{view}.lib", record)

    # top: GDS with the partitions merged
    note("dpe_top odb", top.odb())
    copy(note("dpe_top gds", top.gds()), top.out / "dpe_top.gds", record)

    # Parasitics at each corner. The kit has one set of extraction rules, so
    # every corner gets the same extraction.
    for item in (path, top):
        for corner, view in CORNERS.items():
            copy(note(f"{item.name} {view} spef", item.spef(corner)), item.out / f"{item.name}_{view}.spef", record)
        note(f"{item.name} sign-off report", item.report())

    # source constraints and the grade script
    for source in sorted((ROOT / "constraints").iterdir()):
        if source.is_file():
            copy(source, out / "constraints" / source.name, record)

    sequential_copies(out / "work" / "liberty")
    (out / "work" / "inputs.json").write_text(json.dumps({"inputs": inputs, "copies": record}, indent=1) + "\n")
    print(f"HANDOFF_STAGE PASS: {len(record)} files copied into {out}, {len(inputs)} inputs recorded")


# write

def write_netlist(out, item):
    lines, seconds = run_session(openroad(), HERE / "write_netlist.tcl", {
        "HANDOFF_ODB": str(item.odb()),
        "HANDOFF_NETLIST": str(item.out / f"{item.name}.v"),
        "HANDOFF_LVS_NETLIST": str(item.out / f"{item.name}_lvs.v"),
    }, out / "work" / f"{item.name}_netlist.log")
    cells = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["MASTER"]:
            if len(words) != 4:
                raise HandoffError(f"unparsed line of the {item.name} netlist session: {line}")
            cells[words[1]] = {"count": int(words[2]), "physical": words[3] == "1"}
        elif WARNING.match(line):
            raise HandoffError(f"the {item.name} netlist session warned: {line}")
    if not cells:
        raise HandoffError(f"the {item.name} netlist session listed no cells")
    (out / "work" / f"{item.name}_cells.json").write_text(json.dumps(cells, indent=1) + "\n")
    return seconds


def write_sdc(out, item, mode, sources, variables, corner):
    sdc = item.sdc(mode, corner)
    log = out / "work" / f"{sdc.stem}.write.log"
    names = {"SIGNOFF_MODE": mode, "SIGNOFF_CORNER": corner, "SIGNOFF_ROLE": CORNERS[corner], **variables}
    lines, seconds = run_session(openroad(), HERE / "write_sdc.tcl", {
        "HANDOFF_LIBRARIES": tcl_list(item.libraries(out / "work", corner)),
        "HANDOFF_ODB": str(item.odb()),
        "HANDOFF_SPEF": str(item.out / f"{item.name}_{CORNERS[corner]}.spef"),
        "HANDOFF_VARIABLES": tcl_dict(names),
        "HANDOFF_ROOT": str(ROOT),
        "HANDOFF_SOURCE_SDC": tcl_list(sources),
        "HANDOFF_SDC": str(sdc),
        "HANDOFF_TITLE": f"{item.name} {mode} mode at {corner}",
    }, log)
    warned = [line for line in lines if WARNING.match(line) and not KIT_WARNING.match(line)]
    if warned:
        raise HandoffError(f"the session warned ({warned[0]}), see {log}")
    text = need(sdc, "written constraints").read_text()
    if NOT_STANDALONE.search(text):
        raise HandoffError(f"{sdc} does not stand alone: it sources a file or calls a sign-off helper")
    return seconds


def write(args):
    out, level = levels(args)
    work = []
    for item in level.values():
        work.append((f"{item.name} netlists", lambda item=item: write_netlist(out, item)))
        for mode, sources, variables in modes(item.name):
            for corner in CORNERS:
                work.append((f"{item.name} {mode} {corner} constraints",
                             lambda item=item, mode=mode, sources=sources, variables=variables, corner=corner:
                             write_sdc(out, item, mode, sources, variables, corner)))
    seconds = parallel(args.jobs, work)
    for label, _ in work:
        print(f"{label:<34} {seconds[label]:5.0f} s")
    print(f"HANDOFF_WRITE PASS: {len(work)} sessions")


# read-back in sta

def sign_off_figures(report, level=None, used=None):
    """The sign-off report's figures, and the inputs of its timing that differ from the hand-off's."""
    document = json.loads(need(report, "sign-off report").read_text())
    figures = document.get("figures")
    recorded = document.get("inputs")
    if not isinstance(figures, dict) or not isinstance(recorded, dict):
        raise HandoffError(f"{report} has no figures or inputs")
    differ = []
    for name, digest in sorted(recorded.items()):
        if not name.endswith((".odb", ".lib", ".sdc")):
            continue
        if name.startswith("constraints/"):
            local = ROOT / name
        elif level and name.split("/")[:2] in (["build", "dpe_path"], ["build", "dpe_top"]):
            local = level[name.split("/")[1]].work / name.split("/", 2)[2]
        else:
            continue
        ours = (used or {}).get(str(local)) or (sha256(local) if local.is_file() else None)
        if ours != digest:
            differ.append(f"{name} ({local})")
    return figures, differ


def read_back(work, label, libraries, netlist, top, sdc, spef, mode, corner, figures, differ=(), cells=None):
    """One sta session on the netlist, SPEF and written SDC, judged against sign-off's figures."""
    log = pathlib.Path(work) / f"{pathlib.Path(sdc).stem}.read.log"
    faults = []
    if NOT_STANDALONE.search(need(sdc, "written constraints").read_text()):
        faults.append(f"{sdc} does not stand alone: it sources a file or calls a sign-off helper")
    lines, seconds = run_session(sta(), HERE / "read_back.tcl", {
        "HANDOFF_LIBRARIES": tcl_list(libraries),
        "HANDOFF_NETLIST": str(need(netlist, "netlist")),
        "HANDOFF_TOP": top,
        "HANDOFF_SDC": str(sdc),
        "HANDOFF_SPEF": str(need(spef, "SPEF")),
    }, log)
    found = {}
    unannotated = []
    for line in lines:
        words = line.split()
        if KIT_WARNING.match(line):
            continue
        if WARNING.match(line):
            faults.append(f"the session warned: {line}")
        elif words[:1] == ["UNANNOTATED"] and len(words) == 2:
            unannotated.append(words[1])
        elif words[:1] in (["UNANNOTATED_DRIVERS"], ["INSTANCES"]) and len(words) == 2:
            found[words[0]] = int(words[1])
        elif words[:1] == ["WORST"] and len(words) == 3 and words[1] in ("max", "min"):
            found[words[1]] = float(words[2]) * 1e12
    missing = [key for key in ("UNANNOTATED_DRIVERS", "INSTANCES", "max", "min") if key not in found]
    if missing:
        raise HandoffError(f"{log} gives no {missing}")
    if found["UNANNOTATED_DRIVERS"]:
        faults.append(f"{found['UNANNOTATED_DRIVERS']} loaded drivers without parasitics, such as {unannotated[:3]}")
    if cells is not None and found["INSTANCES"] != cells:
        faults.append(f"{found['INSTANCES']} instances read, the database has {cells} besides physical-only cells")
    result = {"check": "read-back", "name": label, "mode": mode, "corner": corner, "setup_ps": found["max"],
              "hold_ps": found["min"], "instances": found["INSTANCES"], "seconds": round(seconds)}
    for side, word in (("max", "setup"), ("min", "hold")):
        figure = f"{word}_slack_{mode}_{corner}_ns"
        if figure not in figures:
            faults.append(f"the sign-off report has no {figure}")
            continue
        signed = float(figures[figure]) * 1000
        result[f"signoff_{word}_ps"] = signed
        if not abs(found[side] - signed) <= TOLERANCE_PS:
            faults.append(f"{word} {found[side]:.3f} ps, sign-off's {figure} {signed:.3f} ps")
    if differ:
        faults.append(f"sign-off timed other inputs than these: {', '.join(differ[:3])}")
    result["verdict"] = "FAIL" if faults else "PASS"
    result["faults"] = faults
    return result


def read_lvs(work, label, lefs, netlist, top, expected):
    """The LVS netlist linked in openroad against the LEFs, every cell counted as in the database."""
    log = pathlib.Path(work) / f"{pathlib.Path(netlist).stem}.read.log"
    lines, seconds = run_session(openroad(), HERE / "read_lvs_netlist.tcl", {
        "HANDOFF_LEFS": tcl_list(need(lef, "LEF") for lef in lefs),
        "HANDOFF_NETLIST": str(need(netlist, "LVS netlist")),
        "HANDOFF_TOP": top,
    }, log)
    faults = []
    counts = {}
    floating = None
    for line in lines:
        words = line.split()
        if NO_LIBERTY_WARNING.match(line):
            continue
        if WARNING.match(line):
            faults.append(f"the session warned: {line}")
        elif words[:1] == ["MASTER"] and len(words) == 3:
            counts[words[1]] = int(words[2])
        elif words[:1] == ["FLOATING"] and len(words) == 2:
            faults.append(f"unconnected pin {words[1]}")
        elif words[:1] == ["FLOATING_PINS"] and len(words) == 2:
            floating = int(words[1])
    if floating is None or not counts:
        raise HandoffError(f"{log} gives no cell counts or unconnected pins")
    if floating:
        faults.insert(0, f"{floating} unconnected input or supply pins")
    for master in sorted(set(counts) | set(expected)):
        if counts.get(master, 0) != expected.get(master, 0):
            faults.append(f"{counts.get(master, 0)} instances of {master} read, the database has "
                          f"{expected.get(master, 0)}")
    return {"check": "lvs-netlist", "name": label, "instances": sum(counts.values()), "seconds": round(seconds),
            "verdict": "FAIL" if faults else "PASS", "faults": faults}


def kit_lefs():
    return [kit.platform_dir() / "lef" / name for name in KIT_LEFS]


def show(result):
    if result["check"] == "read-back":
        print(f"{result['name']:<24} {result['setup_ps']:>10.3f} {result.get('signoff_setup_ps', float('nan')):>10.3f}"
              f" {result['hold_ps']:>9.3f} {result.get('signoff_hold_ps', float('nan')):>9.3f}"
              f" {result['seconds']:>5}  {result['verdict']}")
    else:
        print(f"{result['name']:<24} {result['instances']:>10} cells {'':>25} {result['seconds']:>5}  "
              f"{result['verdict']}")
    for fault in result["faults"][:3]:
        print(f"  fault: {fault}")


def check(args):
    out, level = levels(args)
    work_folder = out / "work"
    staged = json.loads((work_folder / "inputs.json").read_text())["inputs"]
    used = {entry["path"]: entry["sha256"] for entry in staged.values()}
    work = []
    for item in level.values():
        cells = json.loads((work_folder / f"{item.name}_cells.json").read_text())
        logical = sum(entry["count"] for entry in cells.values() if not entry["physical"])
        figures, differ = sign_off_figures(item.report(), level, used)
        lefs = kit_lefs() + ([out / PARTITION / f"{PARTITION}.lef"] if item.name != PARTITION else [])
        work.append((f"{item.name} LVS netlist", lambda item=item, cells=cells, lefs=lefs: read_lvs(
            work_folder, f"{item.name} LVS netlist", lefs, item.out / f"{item.name}_lvs.v", item.name,
            {name: entry["count"] for name, entry in cells.items()})))
        for mode, _, _ in modes(item.name):
            for corner in CORNERS:
                label = f"{item.name} {mode} {corner}"
                work.append((label, lambda item=item, mode=mode, corner=corner, label=label, logical=logical,
                             figures=figures, differ=differ: read_back(
                                 work_folder, label, item.libraries(work_folder, corner), item.out / f"{item.name}.v",
                                 item.name, item.sdc(mode, corner),
                                 item.out / f"{item.name}_{CORNERS[corner]}.spef", mode, corner, figures, differ,
                                 logical)))
    results = parallel(args.jobs, work)
    ordered = [results[label] for label, _ in work]
    (work_folder / "read_back.json").write_text(json.dumps(ordered, indent=1) + "\n")

    print(f"{'read-back':<24} {'setup ps':>10} {'sign-off':>10} {'hold ps':>9} {'sign-off':>9} {'s':>5}  verdict")
    for result in ordered:
        show(result)
    failed = [result["name"] for result in ordered if result["verdict"] != "PASS"]
    if failed:
        raise HandoffError(f"{len(failed)} of {len(ordered)} read-backs failed: {', '.join(failed)}")
    apart = max(abs(result[f"{word}_ps"] - result[f"signoff_{word}_ps"]) for result in ordered
                if result["check"] == "read-back" for word in ("setup", "hold"))
    print(f"HANDOFF_READBACK PASS: {len(ordered)} sessions; every loaded net annotated; worst setup and hold "
          f"at most {apart:.4f} ps from sign-off's")


def one_read_back(args):
    work = pathlib.Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    figures, _ = sign_off_figures(args.report)
    result = read_back(work, args.top, corner_libraries(work, args.corner, args.library), args.netlist, args.top,
                       args.sdc, args.spef, args.mode, args.corner, figures, cells=args.cells)
    show(result)
    print(f"HANDOFF_READBACK {result['verdict']} {args.top} {args.mode} {args.corner}"
          + (f": {result['faults'][0]}" if result["faults"] else ""))
    return result["verdict"] == "PASS"


def one_read_lvs(args):
    work = pathlib.Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    expected = json.loads(need(args.cells, "cell counts").read_text())
    result = read_lvs(work, args.top, kit_lefs() + args.lef, args.netlist, args.top,
                      {name: entry["count"] for name, entry in expected.items()})
    show(result)
    print(f"HANDOFF_LVS_NETLIST {result['verdict']} {args.top}" + (f": {result['faults'][0]}" if result["faults"]
                                                                   else ""))
    return result["verdict"] == "PASS"


# manifest

def git(*words):
    result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def verdict(path):
    """The last verdict line of a check's log."""
    lines = [line for line in need(path, "check log").read_text().splitlines()
             if re.match(r"^(HANDOFF_\w+|TRUNK) (PASS|FAIL)\b", line)]
    if not lines:
        raise HandoffError(f"{path} holds no verdict")
    return lines[-1]


def origin(relative, staged):
    """Where a hand-off file came from."""
    name = relative.name
    if name.endswith("_trunk.rpt"):
        return "scripts/checks/trunk_report.py on the final database"
    if name.endswith(".sdc") and relative.parts[0] != "constraints":
        return "flow/handoff/write_sdc.tcl on the final database"
    if name.endswith(".v"):
        return "flow/handoff/write_netlist.tcl on the final database"
    return staged


def manifest(args):
    out, level = levels(args)
    staged = json.loads((out / "work" / "inputs.json").read_text())
    read_backs = json.loads((out / "work" / "read_back.json").read_text())
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
    checks = {name: verdict(out / "work" / f"{name}.log") for name in ("abstract", "merged")}
    for name in LEVELS:
        checks[f"{name} trunk"] = verdict(out / name / f"{name}_trunk.rpt")
    signoff = {}
    for item in level.values():
        report = json.loads(item.report().read_text())
        signoff[item.name] = {"report": str(item.report()), "sha256": sha256(item.report()),
                              "verdict": report.get("verdict")}

    files = []
    for path in sorted(out.rglob("*")):
        relative = path.relative_to(out)
        if (not path.is_file() or relative.parts[0] == "work" or relative.name.startswith(".")
                or relative.name in ("manifest.json", "SHA256SUMS")):
            continue
        files.append({"path": str(relative), "bytes": path.stat().st_size, "sha256": sha256(path),
                      "from": origin(relative, staged["copies"].get(str(path)))})
    if any(entry["from"] is None for entry in files):
        raise HandoffError(f"files of unknown origin: {[entry['path'] for entry in files if entry['from'] is None]}")
    document = {
        "design": "dpe_top with four copies of dpe_path",
        "commit": git("rev-parse", "HEAD").strip(),
        "dirty": bool(changed),
        "changed": changed,
        "run": args.run or "unnamed",
        "built_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "inputs": staged["inputs"],
        "signoff": signoff,
        "checks": checks,
        "read_back": read_backs,
        "files": files,
    }
    (out / "manifest.json").write_text(json.dumps(document, indent=1) + "\n")
    (out / "SHA256SUMS").write_text("".join(f"{entry['sha256']}  {entry['path']}\n" for entry in files))
    for name, line in checks.items():
        print(f"{name:<16} {line}")
    print(f"HANDOFF_MANIFEST PASS: {len(files)} files of commit {document['commit'][:12]}"
          f"{' (tree dirty)' if changed else ''}, run {document['run']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("stage", "write", "check", "manifest", "read-back", "read-lvs"))
    parser.add_argument("--path-work", default=str(ROOT / "build" / "dpe_path"))
    parser.add_argument("--top-work", default=str(ROOT / "build" / "dpe_top"))
    parser.add_argument("--path-signoff", default=str(ROOT / "build" / "signoff" / "dpe_path"))
    parser.add_argument("--top-signoff", default=str(ROOT / "build" / "signoff" / "dpe_top"))
    parser.add_argument("--out", default=str(ROOT / "build" / "handoff"))
    parser.add_argument("--run", default="", help="the run whose databases are handed off")
    parser.add_argument("--jobs", type=int, default=4, help="tool sessions at once, one thread each")
    one = parser.add_argument_group("read-back and read-lvs of named files, into --out")
    one.add_argument("--top")
    one.add_argument("--netlist")
    one.add_argument("--spef")
    one.add_argument("--sdc")
    one.add_argument("--mode")
    one.add_argument("--corner", choices=sorted(CORNERS))
    one.add_argument("--report", help="sign-off's report.json")
    one.add_argument("--library", action="append", default=[], help="Liberty beside the kit's")
    one.add_argument("--lef", action="append", default=[], help="LEF beside the kit's")
    one.add_argument("--cells", help="read-back: instance count; read-lvs: cell counts (JSON)")
    args = parser.parse_args()
    steps = {"stage": stage, "write": write, "check": check, "manifest": manifest}
    try:
        if args.step == "read-back":
            args.cells = int(args.cells) if args.cells else None
            passed = one_read_back(args)
        elif args.step == "read-lvs":
            passed = one_read_lvs(args)
        else:
            steps[args.step](args)
            passed = True
    except (HandoffError, kit.CheckError, OSError, ValueError, KeyError) as error:
        name = {"read-back": "READBACK", "read-lvs": "LVS_NETLIST"}.get(args.step, args.step.upper())
        print(f"HANDOFF_{name} FAIL: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
