"""The top's own views read back on small cases, each seen to pass and to fail on a bad copy.

The timing cases write a view of tests/cases/top_views_tiny.v with
flow/dpe_top/top_views.tcl, as make top-own-views does, and compare it with
the netlist as make handoff does. Its output has a short and a long path, so
the latest clock-to-output alone is too late for hold there.
"""

import json
import os
import pathlib
import re
import subprocess

import klayout.db as kdb
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
HANDOFF = ROOT / "flow" / "handoff"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
VERDICT = re.compile(r"^HANDOFF_(VIEWS|ABSTRACT) (PASS|FAIL)\b(.*)$", re.M)

# The tiny case's parasitics, written where the tests run, since the
# repository keeps no SPEF file. The output's net has 400 ohms from its
# driver to the pin.
TINY_SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "top_views_tiny"
*DATE ""
*VENDOR "Lempa-DPE"
*PROGRAM "hand-written test case"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
d I
q O

*D_NET clk 0.0030
*CONN
*P clk I
*I fast_flop:CLK I
*I slow_flop:CLK I
*CAP
1 clk 0.0010
2 fast_flop:CLK 0.0010
3 slow_flop:CLK 0.0010
*RES
1 clk fast_flop:CLK 40.0
2 clk slow_flop:CLK 40.0
*END

*D_NET d 0.0012
*CONN
*P d I
*I in_buffer:A I
*CAP
1 d 0.0006
2 in_buffer:A 0.0006
*RES
1 d in_buffer:A 25.0
*END

*D_NET n_in 0.0030
*CONN
*I in_buffer:Y O
*I fast_flop:D I
*I slow_flop:D I
*CAP
1 in_buffer:Y 0.0010
2 fast_flop:D 0.0010
3 slow_flop:D 0.0010
*RES
1 in_buffer:Y fast_flop:D 60.0
2 in_buffer:Y slow_flop:D 60.0
*END

*D_NET fast_q 0.0010
*CONN
*I fast_flop:QN O
*I out_gate:A I
*CAP
1 fast_flop:QN 0.0005
2 out_gate:A 0.0005
*RES
1 fast_flop:QN out_gate:A 20.0
*END

*D_NET slow_q 0.0010
*CONN
*I slow_flop:QN O
*I slow_buffer_1:A I
*CAP
1 slow_flop:QN 0.0005
2 slow_buffer_1:A 0.0005
*RES
1 slow_flop:QN slow_buffer_1:A 20.0
*END

*D_NET slow_1 0.0010
*CONN
*I slow_buffer_1:Y O
*I slow_buffer_2:A I
*CAP
1 slow_buffer_1:Y 0.0005
2 slow_buffer_2:A 0.0005
*RES
1 slow_buffer_1:Y slow_buffer_2:A 20.0
*END

*D_NET slow_2 0.0010
*CONN
*I slow_buffer_2:Y O
*I out_gate:B I
*CAP
1 slow_buffer_2:Y 0.0005
2 out_gate:B 0.0005
*RES
1 slow_buffer_2:Y out_gate:B 20.0
*END

*D_NET q 0.0030
*CONN
*I out_gate:Y O
*P q O
*CAP
1 out_gate:Y 0.0010
2 q:1 0.0010
3 q 0.0010
*RES
1 out_gate:Y q:1 200.0
2 q:1 q 200.0
*END
"""


def run(command):
    """Exit code, verdict and whole output of one check."""
    result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True, timeout=600)
    found = VERDICT.findall(result.stdout)
    assert len(found) == 1, result.stdout + result.stderr
    return result.returncode, found[0][1], result.stdout


def bad_copy(folder, source, pattern, replacement, flags=0, count=1):
    text = pathlib.Path(source).read_text()
    changed, found = re.subn(pattern, replacement, text, count=count, flags=flags)
    assert found, f"{source} has nothing matching {pattern}"
    path = folder / f"bad_{pathlib.Path(source).name}"
    path.write_text(changed)
    return path


# timing views against the netlist

@pytest.fixture(scope="module")
def tiny(tmp_path_factory):
    """The tiny case's database, parasitics and views at the slow corner, written by the flow's own script."""
    folder = tmp_path_factory.mktemp("top_views")
    (folder / "top_views_tiny.spef").write_text(TINY_SPEF)
    script = folder / "database.tcl"
    script.write_text(f"""read_lef {PLATFORM}/lef/asap7_tech_1x_201209.lef
read_lef {PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog {CASES}/top_views_tiny.v
link_design top_views_tiny
write_db {folder}/top_views_tiny.odb
""")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], cwd=ROOT,
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "flow" / "dpe_top" /
                                                                                "top_views.tcl")],
                            cwd=ROOT, capture_output=True, text=True, timeout=300,
                            env={**os.environ, "TOP_VIEW": "slow", "TOP_VIEW_DIR": str(folder),
                                 "TOP_VIEW_ODB": str(folder / "top_views_tiny.odb"),
                                 "TOP_VIEW_SPEF": str(folder / "top_views_tiny.spef"),
                                 "TOP_VIEW_SDC": str(CASES / "top_views_tiny.sdc"), "TOP_VIEW_EXCEPTIONS": "",
                                 "TOP_VIEW_PARTITION": "", "PLATFORM_DIR": str(PLATFORM)})
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 clock-to-output tables at the earliest arrival" in result.stdout, result.stdout
    return folder


def read_view(tiny, work, view=None, early=None):
    return run(["python3", HANDOFF / "handoff.py", "read-view", "--out", work, "--top", "top_views_tiny",
                "--netlist", CASES / "top_views_tiny.v", "--spef", tiny / "top_views_tiny.spef",
                "--sdc", tiny / "top_views_tiny_views_slow.sdc", "--corner", "SS",
                "--view", view or tiny / "top_views_tiny_slow.lib",
                "--early", early or tiny / "top_views_tiny_slow_early.lib"])


def test_view_matching_its_netlist_passes(tiny, tmp_path):
    code, verdict, output = read_view(tiny, tmp_path)
    assert (code, verdict) == (0, "PASS"), output
    result = json.loads((tmp_path / "view.json").read_text())
    rows = {row["port"]: row for row in result["rows"]}
    assert sorted(rows) == ["d", "q"]
    assert rows["q"]["ohms"] == 400.0
    assert rows["q"]["tolerance_ps"] == pytest.approx(400 * 6e-3 + 0.01, abs=1e-3)
    # the short path sets the output's hold, well before the long one
    assert rows["q"]["setup"]["netlist_ps"] - rows["q"]["hold"]["netlist_ps"] > 10


def test_late_view_alone_fails_on_hold(tiny, tmp_path):
    late = bad_copy(tmp_path, tiny / "top_views_tiny_slow.lib", r"^library \((\S+)\)", r"library (\1_early)", re.M)
    code, verdict, output = read_view(tiny, tmp_path, early=late)
    assert (code, verdict) == (1, "FAIL"), output
    assert re.search(r"q hold: view [\d.]+ ps, netlist [\d.]+ ps, \+[\d.]+ ps against a tolerance of 2\.410 ps",
                     output), output


def test_check_arc_off_by_more_than_its_tolerance_fails(tiny, tmp_path):
    text = (tiny / "top_views_tiny_slow.lib").read_text()
    found = re.search(r'pin\("d"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*'
                      r'values\("([-\d.]+)"\)', text, re.S)
    assert found, text
    shifted = text[:found.start(1)] + f"{float(found.group(1)) + 0.05:.5f}" + text[found.end(1):]
    view = tmp_path / "shifted.lib"
    view.write_text(shifted)
    code, verdict, output = read_view(tiny, tmp_path, view=view)
    assert (code, verdict) == (1, "FAIL"), output
    assert re.search(r"d setup: view [\d.]+ ps, netlist [\d.]+ ps, -0\.0[45]\d ps against a tolerance of 0\.010 ps",
                     output), output


def test_output_table_off_by_more_than_its_tolerance_fails(tiny, tmp_path):
    text = (tiny / "top_views_tiny_slow.lib").read_text()
    start = text.index('pin("q")')
    table = re.compile(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)')
    later, count = table.subn(lambda found: found.group(1) + ",".join(f"{float(value) + 5.0:.5f}" for value in
                                                                      found.group(2).split(",")), text[start:])
    assert count == 2, text[start:]
    view = tmp_path / "later.lib"
    view.write_text(text[:start] + later)
    code, verdict, output = read_view(tiny, tmp_path, view=view)
    assert (code, verdict) == (1, "FAIL"), output
    assert re.search(r"q setup: view [\d.]+ ps, netlist [\d.]+ ps, \+3\.\d+ ps against a tolerance of 2\.410 ps",
                     output), output


def test_view_without_a_hold_arc_fails(tiny, tmp_path):
    hold_arc = r'(pin\("d"\) \{.*?)timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising;.*?\n      \}\n'
    cut = bad_copy(tmp_path, tiny / "top_views_tiny_slow.lib", hold_arc, r"\1", re.S)
    early = bad_copy(tmp_path, tiny / "top_views_tiny_slow_early.lib", hold_arc, r"\1", re.S)
    code, verdict, output = read_view(tiny, tmp_path, view=cut, early=early)
    assert (code, verdict) == (1, "FAIL"), output
    assert "d: hold only in the netlist" in output, output


# abstract with the supply on M9

SIGNALS = {"data_in": (10.176, 4.032, 10.368, 4.056), "data_out": (10.176, 4.224, 10.368, 4.248)}
STRAPS = {"VDD": [(1.1, 0.5, 2.9, 8.14), (7.1, 0.5, 8.9, 8.14)], "VSS": [(4.1, 0.5, 5.9, 8.14)]}


def block_gds(path, straps=STRAPS):
    """The block as the flow streams it: outline, signal pins on M4, supply pins and their labels on M9."""
    layout = kdb.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("top_views_block")
    cell.shapes(layout.layer(235, 0)).insert(kdb.DBox(0, 0, 10.368, 8.64).to_itype(layout.dbu))
    pins = [(name, 40, box) for name, box in SIGNALS.items()]
    pins += [(name, 90, box) for name, boxes in straps.items() for box in boxes]
    for name, number, box in pins:
        cell.shapes(layout.layer(number, 0)).insert(kdb.DBox(*box).to_itype(layout.dbu))
        cell.shapes(layout.layer(number, 251)).insert(kdb.DBox(*box).to_itype(layout.dbu))
        cell.shapes(layout.layer(number, 2)).insert(
            kdb.DText(name, kdb.DTrans((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)).to_itype(layout.dbu))
    layout.write(str(path))
    return path


def abstract(lef, gds_path):
    return run(["openroad", "-no_init", "-no_splash", "-exit", "-python", HANDOFF / "check_layout.py", "abstract",
                "--tech-lef", PLATFORM / "lef" / "asap7_tech_1x_201209.lef", "--lef", lef, "--gds", gds_path,
                "--cell", "top_views_block", "--supply-layer", "M9"]
               + [part for metal in range(1, 10) for part in ("--obstructed", f"M{metal}")])


def test_abstract_with_supply_on_m9_passes(tmp_path):
    code, verdict, output = abstract(CASES / "top_views_block.lef", block_gds(tmp_path / "block.gds"))
    assert (code, verdict) == (0, "PASS"), output
    assert "supply pins ['VDD', 'VSS'] in 3 shapes on M9 alone; M1 to M9 closed outside the pins" in output


def test_moved_supply_pin_fails(tmp_path):
    moved = bad_copy(tmp_path, CASES / "top_views_block.lef", r"RECT  4\.1 0\.5 5\.9 8\.14", "RECT  4.2 0.5 6 8.14")
    code, verdict, output = abstract(moved, block_gds(tmp_path / "block.gds"))
    assert (code, verdict) == (1, "FAIL"), output
    assert "pin VSS: LEF shape M9 (4200, 500, 6000, 8140) has no pin shape in the GDS" in output


def test_edge_supply_pin_fails(tmp_path):
    edge = bad_copy(tmp_path, CASES / "top_views_block.lef", r"  END VDD",
                    "    PORT\n      LAYER M1 ;\n        RECT  0 0.261 0.018 0.279 ;\n    END\n  END VDD")
    code, verdict, output = abstract(edge, block_gds(tmp_path / "block.gds"))
    assert (code, verdict) == (1, "FAIL"), output
    assert "supply pin VDD: shapes on ['M1'], not on M9 alone" in output


def test_open_layer_fails(tmp_path):
    opened = bad_copy(tmp_path, CASES / "top_views_block.lef", r"    LAYER M5 ;\n     RECT  0 0 10\.368 8\.64 ;\n",
                      "    LAYER M5 ;\n     RECT  0 0 10.368 8 ;\n")
    code, verdict, output = abstract(opened, block_gds(tmp_path / "block.gds"))
    assert (code, verdict) == (1, "FAIL"), output
    assert "M5: 6.636 um2 of the outline neither obstructed nor pin" in output
