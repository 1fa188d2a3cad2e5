#!/usr/bin/env python3
"""Hand-off views of dpe_path and dpe_top from their routed databases, for make handoff."""

import argparse
import collections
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
TOP = "dpe_top"
LEVELS = ("dpe_path", "dpe_top")
# sign-off's corners and the names of the views at each
CORNERS = {"SS": "slow", "FF": "fast", "TT": "typical"}
TOLERANCE_PS = 1.0
# A view's scalar checks and the netlist's paths are sums of the same delays,
# so they agree to the precision written; see the hand-off document.
VIEW_ROUNDING_PS = 0.01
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

    def __init__(self, name, work, signoff, out, own_views=None):
        self.name = name
        self.work = pathlib.Path(work).resolve()
        self.results = self.work / "results" / "asap7" / name / "base"
        self.views = self.work / "views"
        self.own_views = pathlib.Path(own_views).resolve() if own_views else None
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
        "dpe_top": Level("dpe_top", args.top_work, args.top_signoff, out, args.top_views),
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
    (out / "work" / "views").mkdir(parents=True, exist_ok=True)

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

    # the top's own abstract and timing views, written from this database
    written = {}
    for line in need(top.own_views / "inputs.sha256", "digests of the top views' inputs").read_text().splitlines():
        digest, _, source = line.partition("  ")
        written[pathlib.Path(source).name] = digest
    read = {"6_final.odb": inputs["dpe_top odb"]["sha256"], "6_final.spef": sha256(top.spef("SS"))}
    for view in CORNERS.values():
        read[f"{PARTITION}_{view}.lib"] = inputs[f"dpe_top {view} partition lib"]["sha256"]
    for name, ours in read.items():
        if written.get(name) != ours:
            raise HandoffError(f"the top's own views in {top.own_views} were written from another {name} "
                               f"({written.get(name, 'none')[:12]}, the hand-off's {ours[:12]})")
    copy(note("dpe_top lef", need(top.own_views / "dpe_top.lef", "top abstract")), top.out / "dpe_top.lef", record)
    for view in CORNERS.values():
        for suffix in ("", "_early"):
            name = f"dpe_top_{view}{suffix}.lib"
            copy(note(f"dpe_top {view}{suffix} lib", need(top.own_views / name, f"top {view}{suffix} view")),
                 top.out / name, record)
        sdc = need(top.own_views / f"dpe_top_views_{view}.sdc", f"constraints of the top's {view} view")
        shutil.copyfile(note(f"dpe_top {view} view constraints", sdc), out / "work" / "views" / sdc.name)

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


# the top's own timing views against its netlist

def liberty_ports(path, cell):
    """[(name, direction, (from, to) or None)] of one cell's pins and buses, in the file's order."""
    text = need(path, "Liberty view").read_text()
    found = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not found:
        raise HandoffError(f"{path} has no cell {cell}")
    types = {match.group(1): (int(match.group(2)), int(match.group(3))) for match in re.finditer(
        r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;', text)}
    ports = []
    depth = 0
    body = text[found.end():]
    for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{|\{|\}', body):
        if match.group(1) and depth == 0:
            head = body[match.end():match.end() + 300]
            direction = re.search(r"direction\s*:\s*(\w+)", head)
            if not direction:
                raise HandoffError(f"{path}: pin {match.group(2)} has no direction")
            width = None
            if match.group(1) == "bus":
                bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', head)
                if not bus_type or bus_type.group(1) not in types:
                    raise HandoffError(f"{path}: bus {match.group(2)} has no type")
                width = types[bus_type.group(1)]
            ports.append((match.group(2), direction.group(1), width))
        if match.group(0).endswith("{"):
            depth += 1
        else:
            depth -= 1
            if depth < 0:
                break
    if not ports:
        raise HandoffError(f"{path} gives {cell} no pins")
    return ports


def view_wrapper(lib, cell, target):
    """A netlist whose ports are wired straight to one instance of the view, so the same constraints apply."""
    ports = liberty_ports(lib, cell)
    lines = [f"module {cell}_view ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    lines.append(f"  {cell} u_view (" + ", ".join(f".{name}({name})" for name, _, _ in ports) + ");")
    lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")
    return f"{cell}_view"


def output_resistances(spef):
    """{output port: ohms from its driver to the pin} along the net's resistor tree in the SPEF."""
    resistances = {}
    unit = None
    net = None
    with open(need(spef, "SPEF")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*R_UNIT":
                unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2]]
            elif words[0] == "*D_NET":
                net = {"ports": [], "drivers": [], "edges": collections.defaultdict(list), "section": None}
            elif net is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                net["section"] = words[0]
            elif words[0] == "*END":
                for port in net["ports"]:
                    if len(net["drivers"]) != 1:
                        raise HandoffError(f"{spef}: output {port} has {len(net['drivers'])} drivers")
                    resistances[port] = tree_path(net["edges"], net["drivers"][0], port, spef) * unit
                net = None
            elif net["section"] == "*CONN" and words[0] == "*P" and words[2] == "O":
                net["ports"].append(words[1])
            elif net["section"] == "*CONN" and words[0] == "*I" and words[2] == "O":
                net["drivers"].append(words[1])
            elif net["section"] == "*RES":
                net["edges"][words[1]].append((words[2], float(words[3])))
                net["edges"][words[2]].append((words[1], float(words[3])))
    if unit is None:
        raise HandoffError(f"{spef} has no *R_UNIT")
    return resistances


def tree_path(edges, start, end, spef):
    """Resistance along the one path between two nodes of a resistor tree."""
    reached = {start: 0.0}
    queue = [start]
    while queue:
        node = queue.pop()
        for other, ohms in edges[node]:
            if other not in reached:
                reached[other] = reached[node] + ohms
                queue.append(other)
    if end not in reached:
        raise HandoffError(f"{spef}: no resistor path from {start} to {end}")
    return reached[end]


def port_figures(lines, log):
    """{label: {port: (direction, setup, hold)}} and {output: load fF} from a session's PORT, SLACK and LOAD lines.

    An input's SLACK lines go in as the figures of labels ideal and driven."""
    figures = collections.defaultdict(dict)
    loads = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["SLACK"]:
            if len(words) != 5:
                raise HandoffError(f"unparsed line of {log}: {line}")
            figures[words[1]][words[2]] = ("input", *(None if "INF" in value.upper() else float(value)
                                                      for value in words[3:]))
        elif words[:1] == ["PORT"]:
            if len(words) != 6:
                raise HandoffError(f"unparsed line of {log}: {line}")
            figures[words[1]][words[2]] = (words[3], *(None if value == "none" else float(value)
                                                        for value in words[4:]))
        elif words[:1] == ["LOAD"]:
            loads[words[1]] = float(words[2])
    if not figures.get("underated"):
        raise HandoffError(f"{log} gives no port figures")
    return figures, loads


# For each figure, how much later (setup) or earlier (hold) a view lets the chip be than the netlist does.
OPTIMISM = {("input", 0): 1, ("input", 1): -1, ("output", 0): -1, ("output", 1): 1}


def budget_driver(level):
    """The driving cell of the level's port budgets."""
    for port in kit.level_limits(level).get("timing", {}).get("port", []):
        if port.get("name") == "*" and port.get("driver"):
            return port["driver"]
    raise HandoffError(f"the limits of {level} give no driver for every port")


def read_view(work, label, corner, netlist, spef, sdc, libraries, blocks, view, early, cell, driver):
    """The netlist and the view in sta under the same constraints, each port's setup and hold compared."""
    work = pathlib.Path(work)
    wrapper = work / f"{cell}_{CORNERS[corner]}_view.v"
    top = view_wrapper(view, cell, wrapper)
    sessions = {}
    for side, environment in (
            ("netlist", {"HANDOFF_LIBRARIES": tcl_list(libraries), "HANDOFF_NETLIST": str(need(netlist, "netlist")),
                         "HANDOFF_TOP": cell, "HANDOFF_SPEF": str(need(spef, "SPEF")), "HANDOFF_BLOCKS": blocks}),
            ("view", {"HANDOFF_LIBRARIES": tcl_list(libraries + [need(view, "view")]),
                      "HANDOFF_EARLY_LIBRARIES": tcl_list([need(early, "early view")]), "HANDOFF_NETLIST": str(wrapper),
                      "HANDOFF_TOP": top, "HANDOFF_SPEF": "", "HANDOFF_BLOCKS": ""})):
        log = work / f"{cell}_{CORNERS[corner]}_{side}.view.log"
        lines, seconds = run_session(sta(), HERE / "read_back.tcl", {
            **environment, "HANDOFF_SDC": str(need(sdc, "view constraints")), "HANDOFF_DRIVER": driver}, log)
        warned = [line for line in lines if WARNING.match(line) and not KIT_WARNING.match(line)]
        if warned:
            raise HandoffError(f"the {side} session warned ({warned[0]}), see {log}")
        sessions[side] = (*port_figures(lines, log), seconds)

    flat, loads, _ = sessions["netlist"]
    modelled, _, _ = sessions["view"]
    resistances = output_resistances(spef)
    faults = []
    rows = []
    for port in sorted(set(flat["underated"]) | set(modelled["underated"])):
        ours = flat["underated"].get(port)
        theirs = modelled["underated"].get(port)
        if ours is None or theirs is None:
            present = ours or theirs
            if present[1:] != (None, None):
                faults.append(f"{port}: {'in the netlist' if ours else 'in the view'} only, with figures")
            continue
        direction = ours[0]
        if direction != theirs[0]:
            faults.append(f"{port}: {direction} in the netlist, {theirs[0]} in the view")
            continue
        if direction == "clock":
            continue
        if direction == "output" and port not in resistances:
            faults.append(f"{port}: no driver-to-pin resistance in {spef}")
            continue
        ohms = resistances.get(port, 0.0) if direction == "output" else 0.0
        tolerance = ohms * loads.get(port, 0.0) * 1e-3 + VIEW_ROUNDING_PS
        row = {"port": port, "direction": direction, "ohms": round(ohms, 1), "tolerance_ps": round(tolerance, 3)}
        for index, word in enumerate(("setup", "hold")):
            if (ours[1 + index] is None) != (theirs[1 + index] is None):
                side = "netlist" if theirs[1 + index] is None else "view"
                faults.append(f"{port}: {word} only in the {side}")
                continue
            if ours[1 + index] is None:
                continue
            difference = theirs[1 + index] - ours[1 + index]
            row[word] = {"netlist_ps": ours[1 + index], "view_ps": theirs[1 + index], "difference_ps": difference}
            derated = (flat["derated"].get(port, (None, None, None))[1 + index],
                       modelled["derated"].get(port, (None, None, None))[1 + index])
            if None not in derated:
                row[word]["derated_optimism_ps"] = OPTIMISM[(direction, index)] * (derated[1] - derated[0])
            slacks = [session[label].get(port, (None, None, None))[1 + index] for session in (flat, modelled)
                      for label in ("ideal", "driven")]
            if direction == "input" and None not in slacks:
                row[word]["driver_optimism_ps"] = (slacks[3] - slacks[2]) - (slacks[1] - slacks[0])
            if not abs(difference) <= tolerance:
                faults.append(f"{port} {word}: view {theirs[1 + index]:.3f} ps, netlist {ours[1 + index]:.3f} ps, "
                              f"{difference:+.3f} ps against a tolerance of {tolerance:.3f} ps")
        rows.append(row)
    if not any("setup" in row or "hold" in row for row in rows):
        faults.append("no port with a figure on both sides")

    def worst(word, key="difference_ps", absolute=True):
        found = [(abs(row[word][key]) if absolute else row[word][key], row["port"]) for row in rows
                 if word in row and key in row[word]]
        return max(found) if found else (float("nan"), "-")

    # What a chip that times the view with the grade derates must add. The
    # budget's driver counts where it makes the view optimistic, since a
    # stronger one, which the budget allows, brings the edge back to ideal.
    margins = {}
    for row in rows:
        for word in ("setup", "hold"):
            if word in row and "derated_optimism_ps" in row[word]:
                total = row[word]["derated_optimism_ps"] + max(row[word].get("driver_optimism_ps") or 0.0, 0.0)
                key = f"{row['direction']} {word}"
                margins[key] = max(margins.get(key, (float("-inf"), "-")), (total, row["port"]))
    lacking = sorted({"input setup", "input hold", "output setup", "output hold"} - set(margins))
    if lacking:
        faults.append(f"no derated figures for {lacking}")

    return {"check": "view", "name": label, "corner": corner, "ports": len(rows),
            "worst_setup": worst("setup"), "worst_hold": worst("hold"),
            "derated_setup": worst("setup", "derated_optimism_ps", False),
            "derated_hold": worst("hold", "derated_optimism_ps", False),
            "driver_setup": worst("setup", "driver_optimism_ps", False),
            "driver_hold": worst("hold", "driver_optimism_ps", False),
            "margins": margins,
            "largest_tolerance_ps": max((row["tolerance_ps"] for row in rows), default=0.0),
            "seconds": round(sum(session[2] for session in sessions.values())),
            "verdict": "FAIL" if faults else "PASS", "faults": faults, "rows": rows}


def show_view(result):
    print(f"{result['name']:<22} {result['ports']:>5} {result['worst_setup'][0]:>9.3f} {result['worst_setup'][1]:<16}"
          f" {result['worst_hold'][0]:>9.3f} {result['worst_hold'][1]:<16} {result['largest_tolerance_ps']:>8.3f}"
          f" {result['seconds']:>5}  {result['verdict']}")
    for fault in result["faults"][:3]:
        print(f"  fault: {fault}")


def views(args):
    out, level = levels(args)
    top = level[TOP]
    work_folder = out / "work" / "views"
    driver = budget_driver(TOP)
    work = []
    for corner, view in CORNERS.items():
        label = f"{TOP} {view}"
        work.append((label, lambda corner=corner, view=view, label=label: read_view(
            work_folder, label, corner, top.out / f"{TOP}.v", top.out / f"{TOP}_{view}.spef",
            work_folder / f"{TOP}_views_{view}.sdc", top.libraries(out / "work", corner), PARTITION,
            top.out / f"{TOP}_{view}.lib", top.out / f"{TOP}_{view}_early.lib", TOP, driver)))
    results = parallel(args.jobs, work)
    ordered = [results[label] for label, _ in work]
    (out / "work" / "views.json").write_text(json.dumps(ordered, indent=1) + "\n")
    print(f"{'view read-back':<22} {'ports':>5} {'setup ps':>9} {'port':<16} {'hold ps':>9} {'port':<16}"
          f" {'tol. ps':>8} {'s':>5}  verdict")
    for result in ordered:
        show_view(result)
    print(f"\n{'margins ps':<22} {'derates, setup':>15} {'hold':>6} {'driver, setup':>14} {'hold':>6}"
          f" {'inputs, setup':>14} {'hold':>6} {'outputs, setup':>15} {'hold':>6}")
    for result in ordered:
        margins = result["margins"]
        print(f"{result['name']:<22} {result['derated_setup'][0]:>15.1f} {result['derated_hold'][0]:>6.1f}"
              f" {result['driver_setup'][0]:>14.1f} {result['driver_hold'][0]:>6.1f}"
              + "".join(f" {margins[key][0]:>{width}.1f}" for key, width in
                        (("input setup", 14), ("input hold", 6), ("output setup", 15), ("output hold", 6))))
    failed = [result["name"] for result in ordered if result["verdict"] != "PASS"]
    if failed:
        raise HandoffError(f"{len(failed)} of {len(ordered)} view read-backs failed: {', '.join(failed)}")
    print(f"HANDOFF_VIEWS PASS: {len(ordered)} corners; every port's setup and hold within its tolerance, at most "
          f"{max(result['worst_setup'][0] for result in ordered):.3f} ps for setup and "
          f"{max(result['worst_hold'][0] for result in ordered):.3f} ps for hold")


def one_read_view(args):
    work = pathlib.Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    result = read_view(work, args.top, args.corner, args.netlist, args.spef, args.sdc,
                       corner_libraries(work, args.corner, args.library), " ".join(args.block), args.view,
                       args.early, args.top, args.driver)
    (work / "view.json").write_text(json.dumps(result, indent=1) + "\n")
    show_view(result)
    print(f"HANDOFF_VIEWS {result['verdict']} {args.top} {args.corner}"
          + (f": {result['faults'][0]}" if result["faults"] else ""))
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
    view_read_backs = json.loads(need(out / "work" / "views.json", "view read-back").read_text())
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
    checks = {name: verdict(out / "work" / f"{name}.log") for name in ("abstract", "top_abstract", "merged", "views")}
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
        "view_read_back": view_read_backs,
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
    parser.add_argument("step", choices=("stage", "write", "check", "views", "manifest", "read-back", "read-lvs",
                                         "read-view"))
    parser.add_argument("--path-work", default=str(ROOT / "build" / "dpe_path"))
    parser.add_argument("--top-work", default=str(ROOT / "build" / "dpe_top"))
    parser.add_argument("--path-signoff", default=str(ROOT / "build" / "signoff" / "dpe_path"))
    parser.add_argument("--top-signoff", default=str(ROOT / "build" / "signoff" / "dpe_top"))
    parser.add_argument("--top-views", default=str(ROOT / "build" / "dpe_top" / "own_views"),
                        help="the top's own abstract and timing views")
    parser.add_argument("--out", default=str(ROOT / "build" / "handoff"))
    parser.add_argument("--run", default="", help="the run whose databases are handed off")
    parser.add_argument("--jobs", type=int, default=4, help="tool sessions at once, one thread each")
    one = parser.add_argument_group("read-back, read-lvs and read-view of named files, into --out")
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
    one.add_argument("--view", help="read-view: the timing view")
    one.add_argument("--early", help="read-view: its early companion")
    one.add_argument("--block", action="append", default=[],
                     help="read-view: a block cell whose clock pins' own uncertainty the view can't carry")
    one.add_argument("--driver", default="BUFx2_ASAP7_75t_R", help="read-view: the budget's driving cell")
    args = parser.parse_args()
    steps = {"stage": stage, "write": write, "check": check, "views": views, "manifest": manifest}
    try:
        if args.step == "read-back":
            args.cells = int(args.cells) if args.cells else None
            passed = one_read_back(args)
        elif args.step == "read-lvs":
            passed = one_read_lvs(args)
        elif args.step == "read-view":
            passed = one_read_view(args)
        else:
            steps[args.step](args)
            passed = True
    except (HandoffError, kit.CheckError, OSError, ValueError, KeyError) as error:
        name = {"read-back": "READBACK", "read-lvs": "LVS_NETLIST", "read-view": "VIEWS"}.get(args.step,
                                                                                             args.step.upper())
        print(f"HANDOFF_{name} FAIL: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
