"""The cell-class count on a small layout written here, seen to pass and to fail on bad copies."""

import json
import os
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "cell_classes.py"
LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
KIT_LEFS = [LEF / "asap7_tech_1x_201209.lef", LEF / "asap7sc7p5t_28_R_1x_220121a.lef", LEF / "fakeram_256x64.lef"]
VERDICT = re.compile(r"^CELL_CLASSES (PASS|FAIL)\b", re.M)

# name, master and the class expected of it
CELLS = [
    ("_1_", "INVx1_ASAP7_75t_R", "synthesized logic"),
    ("_2_", "AND2x2_ASAP7_75t_R", "synthesized logic"),
    ("u_core.count\\[0\\]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", "synthesized logic"),
    ("u_core.u_gate.u_icg", "ICGx2_ASAP7_75t_R", "synthesized logic"),
    ("u_core.u_ram.u_macro_3", "TIELOx1_ASAP7_75t_R", "tie cells"),
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", "clock tree"),
    ("clkload0", "BUFx4_ASAP7_75t_R", "clock tree"),
    ("clock_root", "BUFx12f_ASAP7_75t_R", "clock tree"),
    ("wire8", "BUFx4_ASAP7_75t_R", "clock tree"),
    ("hold12", "BUFx2_ASAP7_75t_R", "hold buffers"),
    ("u_core/place40", "BUFx3_ASAP7_75t_R", "repeaters"),
    ("wire9", "BUFx2_ASAP7_75t_R", "repeaters"),
    ("load_slew3", "BUFx2_ASAP7_75t_R", "repeaters"),
    ("scan_out_0_repeater_1", "BUFx4_ASAP7_75t_R", "repeaters"),
    ("input1", "BUFx2_ASAP7_75t_R", "port buffers"),
    ("output2", "BUFx2_ASAP7_75t_R", "port buffers"),
    ("clone5", "AND2x2_ASAP7_75t_R", "gate clones"),
    ("scan_lockup_0", "DLLx1_ASAP7_75t_R", "scan lockup latches"),
    ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_R", "tap cells"),
    ("FILLER_0_7", "FILLERxp5_ASAP7_75t_R", "fill and decap"),
    ("FILLER_0_8", "DECAPx1_ASAP7_75t_R", "fill and decap"),
    ("u_core.u_ram.u_macro", "fakeram_256x64", "macros"),
]
PLACED = 18

# wire8 drives a clock net, so the tree step's clock-net repair put it there
NETS = """\
- clock_leaf ( clkbuf_0_clk Y ) ( wire8 A ) + USE CLOCK ;
- clock_far ( wire8 Y ) ( u_core.count\\[0\\]$_DFF_P_ CLK ) + USE CLOCK ;
- data ( wire9 Y ) ( _2_ A ) ;
"""


def write_def(path, cells, status="PLACED"):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 200000 ) ;",
             f"COMPONENTS {len(cells)} ;"]
    for index, (name, master, _) in enumerate(cells):
        lines.append(f"- {name} {master} + {status} ( {1080 + 1080 * index} 2160 ) N ;")
    lines += ["END COMPONENTS", f"NETS {NETS.count(' ;')} ;", NETS.rstrip(), "END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def run(def_path, *extra):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", str(SCRIPT), "--def", str(def_path)]
    for lef in KIT_LEFS:
        command += ["--lef", str(lef)]
    result = subprocess.run(command + [str(item) for item in extra], cwd=ROOT, capture_output=True, text=True,
                            timeout=300)
    verdicts = VERDICT.findall(result.stdout)
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0], result.stdout


def test_every_class_counted(tmp_path):
    summary = tmp_path / "classes.json"
    code, verdict, output = run(write_def(tmp_path / "good.def", CELLS), "--json", summary)
    assert (code, verdict) == (0, "PASS"), output
    counts = json.loads(summary.read_text())
    expected = {}
    for _, _, name in CELLS:
        expected[name] = expected.get(name, 0) + 1
    assert {name: count for name, count in counts["classes"].items() if count} == expected
    assert counts["placed_cells"] == PLACED
    assert counts["instances"] == len(CELLS)
    assert counts["unclassified"] == []


def test_unknown_name_is_listed_and_fails(tmp_path):
    summary = tmp_path / "classes.json"
    cells = CELLS + [("mystery_4", "BUFx2_ASAP7_75t_R", None)]
    code, verdict, output = run(write_def(tmp_path / "unknown.def", cells), "--json", summary)
    assert (code, verdict) == (1, "FAIL"), output
    assert "UNCLASSIFIED mystery_4 (BUFx2_ASAP7_75t_R)" in output
    assert "1 cells unclassified" in output
    counts = json.loads(summary.read_text())
    assert counts["unclassified"] == [{"name": "mystery_4", "master": "BUFx2_ASAP7_75t_R"}]
    assert counts["placed_cells"] == PLACED
    assert counts["instances"] == len(cells)


def test_known_name_on_a_logic_master_fails(tmp_path):
    cells = CELLS + [("hold13", "AND2x2_ASAP7_75t_R", None)]
    code, verdict, output = run(write_def(tmp_path / "master.def", cells))
    assert (code, verdict) == (1, "FAIL"), output
    assert "UNCLASSIFIED hold13 (AND2x2_ASAP7_75t_R)" in output


def test_unplaced_cells_fail(tmp_path):
    code, verdict, output = run(write_def(tmp_path / "unplaced.def", CELLS, status="UNPLACED"))
    assert (code, verdict) == (1, "FAIL"), output
    assert f"{len(CELLS)} instances unplaced" in output


def test_placed_cells_held_to_the_signoff_figure(tmp_path):
    layout = write_def(tmp_path / "good.def", CELLS)
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"figures": {"placed_cells": PLACED}}))
    code, verdict, output = run(layout, "--signoff-report", report)
    assert (code, verdict) == (0, "PASS"), output
    report.write_text(json.dumps({"figures": {"placed_cells": PLACED + 1}}))
    code, verdict, output = run(layout, "--signoff-report", report)
    assert (code, verdict) == (1, "FAIL"), output
    assert f"placed cells {PLACED} against {PLACED + 1}" in output
    report.write_text(json.dumps({"figures": {}}))
    code, verdict, output = run(layout, "--signoff-report", report)
    assert (code, verdict) == (1, "FAIL"), output


def test_counts_held_to_the_flow_report(tmp_path):
    layout = write_def(tmp_path / "good.def", CELLS)
    figures = {"finish__design__instance__count": len(CELLS),
               "finish__design__instance__count__class:tap_cell": 1,
               "finish__design__instance__count__class:fill_cell": 2,
               "finish__design__instance__count__class:tie_cell": 1,
               "finish__design__instance__count__class:macro": 1}
    report = tmp_path / "6_report.json"
    report.write_text(json.dumps(figures))
    code, verdict, output = run(layout, "--flow-report", report)
    assert (code, verdict) == (0, "PASS"), output
    figures["finish__design__instance__count__class:tap_cell"] = 2
    report.write_text(json.dumps(figures))
    code, verdict, output = run(layout, "--flow-report", report)
    assert (code, verdict) == (1, "FAIL"), output
    assert "tap cells 1 against 2" in output
    del figures["finish__design__instance__count"]
    report.write_text(json.dumps(figures))
    code, verdict, output = run(layout, "--flow-report", report)
    assert (code, verdict) == (1, "FAIL"), output


def test_missing_database_fails(tmp_path):
    code, verdict, output = run(tmp_path / "absent.def")
    assert (code, verdict) == (1, "FAIL"), output
