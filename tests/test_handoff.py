"""The hand-off's read-back checks on small cases, each seen to pass and to fail on a bad copy.

The tiny case's sign-off figures (tests/cases/handoff_tiny_report.json) are
the good case's own read-back at SS with sta 3.1.0, so the timing tests show
that a changed input moves the result past the 1 ps tolerance, not that the
figures agree with sign-off. make handoff compares against sign-off's report.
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

# The tiny case's parasitics, written where the tests run, since the
# repository keeps no SPEF file.
TINY_SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "handoff_tiny"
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
*I flop:CLK I
*CAP
1 clk 0.0010
2 clk:1 0.0010
3 flop:CLK 0.0010
*RES
1 clk clk:1 40.0
2 clk:1 flop:CLK 40.0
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

*D_NET n1 0.0040
*CONN
*I in_buffer:Y O
*I flop:D I
*CAP
1 in_buffer:Y 0.0010
2 n1:1 0.0020
3 flop:D 0.0010
*RES
1 in_buffer:Y n1:1 60.0
2 n1:1 flop:D 60.0
*END

*D_NET q_n 0.0015
*CONN
*I flop:QN O
*I out_inverter:A I
*CAP
1 flop:QN 0.0008
2 out_inverter:A 0.0007
*RES
1 flop:QN out_inverter:A 30.0
*END

*D_NET q 0.0025
*CONN
*I out_inverter:Y O
*P q O
*CAP
1 out_inverter:Y 0.0010
2 q 0.0015
*RES
1 out_inverter:Y q 50.0
*END
"""
SPEF_DIR = pathlib.Path(os.environ.get("PYTEST_HANDOFF_WORK", "/tmp")) / f"handoff_tests_{os.getpid()}"
SPEF_DIR.mkdir(parents=True, exist_ok=True)
(SPEF_DIR / "handoff_tiny.spef").write_text(TINY_SPEF)
VERDICT = re.compile(r"^HANDOFF_(READBACK|LVS_NETLIST|ABSTRACT|MERGED) (PASS|FAIL)\b(.*)$", re.M)


def run(command):
    """Exit code, verdict and whole output of one check."""
    result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True, timeout=600)
    verdicts = VERDICT.findall(result.stdout)
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0][1], result.stdout


def bad_copy(folder, source, pattern, replacement, flags=0):
    text = pathlib.Path(source).read_text()
    changed, count = re.subn(pattern, replacement, text, flags=flags)
    assert count, f"{source} has nothing matching {pattern}"
    path = folder / f"bad_{pathlib.Path(source).name}"
    path.write_text(changed)
    return path


# netlist, SPEF and written constraints in sta

def read_back(work, netlist=CASES / "handoff_tiny.v", spef=SPEF_DIR / "handoff_tiny.spef",
              sdc=CASES / "handoff_tiny_func_slow.sdc"):
    return run(["python3", HANDOFF / "handoff.py", "read-back", "--out", work, "--top", "handoff_tiny",
                "--netlist", netlist, "--spef", spef, "--sdc", sdc, "--mode", "func", "--corner", "SS",
                "--report", CASES / "handoff_tiny_report.json", "--cells", "3"])


def test_read_back_passes(tmp_path):
    code, verdict, output = read_back(tmp_path)
    assert (code, verdict) == (0, "PASS"), output
    assert re.search(r"^handoff_tiny +69\.307 +69\.307 +23\.194 +23\.194 ", output, re.M), output


def test_truncated_spef_fails(tmp_path):
    text = (SPEF_DIR / "handoff_tiny.spef").read_text()
    truncated = tmp_path / "truncated.spef"
    truncated.write_text(text[:text.index("*D_NET q_n")])
    code, verdict, output = read_back(tmp_path, spef=truncated)
    assert (code, verdict) == (1, "FAIL"), output
    assert "loaded drivers without parasitics" in output


def test_spef_cut_within_a_net_fails(tmp_path):
    text = (SPEF_DIR / "handoff_tiny.spef").read_text()
    cut = tmp_path / "cut.spef"
    cut.write_text(text[:text.index("*RES", text.index("*D_NET n1")) + 10])
    code, verdict, output = read_back(tmp_path, spef=cut)
    assert (code, verdict) == (1, "FAIL"), output
    assert "syntax error" in output


def test_constraints_off_by_more_than_a_picosecond_fail(tmp_path):
    uncertain = bad_copy(tmp_path, CASES / "handoff_tiny_func_slow.sdc", r"-setup 30\.0+ ", "-setup 32.000000 ")
    code, verdict, output = read_back(tmp_path, sdc=uncertain)
    assert (code, verdict) == (1, "FAIL"), output
    assert "setup 67.307 ps, sign-off's setup_slack_func_SS_ns 69.307 ps" in output


def test_constraints_that_source_a_file_fail(tmp_path):
    sourcing = bad_copy(tmp_path, CASES / "handoff_tiny_func_slow.sdc", r"^create_clock",
                        "source constraints/grade2.tcl\ncreate_clock", re.M)
    code, verdict, output = read_back(tmp_path, sdc=sourcing)
    assert (code, verdict) == (1, "FAIL"), output
    assert "does not stand alone" in output


def test_netlist_with_an_unknown_cell_fails(tmp_path):
    unknown = bad_copy(tmp_path, CASES / "handoff_tiny.v", r"INVx2_ASAP7_75t_R", "INVx2_ASAP7_75t_Q")
    code, verdict, output = read_back(tmp_path, netlist=unknown)
    assert (code, verdict) == (1, "FAIL"), output
    assert "module INVx2_ASAP7_75t_Q not found" in output


def test_missing_sign_off_figure_fails(tmp_path):
    report = json.loads((CASES / "handoff_tiny_report.json").read_text())
    del report["figures"]["hold_slack_func_SS_ns"]
    (tmp_path / "report.json").write_text(json.dumps(report))
    result = subprocess.run(["python3", HANDOFF / "handoff.py", "read-back", "--out", tmp_path, "--top",
                             "handoff_tiny", "--netlist", CASES / "handoff_tiny.v", "--spef",
                             SPEF_DIR / "handoff_tiny.spef", "--sdc", CASES / "handoff_tiny_func_slow.sdc", "--mode",
                             "func", "--corner", "SS", "--report", tmp_path / "report.json"],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode == 1, result.stdout
    assert "the sign-off report has no hold_slack_func_SS_ns" in result.stdout


# LVS netlist in openroad

def read_lvs(work, netlist=CASES / "handoff_tiny_lvs.v", cells=CASES / "handoff_tiny_cells.json"):
    return run(["python3", HANDOFF / "handoff.py", "read-lvs", "--out", work, "--top", "handoff_tiny",
                "--netlist", netlist, "--cells", cells])


def test_lvs_netlist_passes(tmp_path):
    code, verdict, output = read_lvs(tmp_path)
    assert (code, verdict) == (0, "PASS"), output


def test_lvs_netlist_with_an_open_input_fails(tmp_path):
    open_input = bad_copy(tmp_path, CASES / "handoff_tiny_lvs.v", r"\.CLK\(clk\),\n\s*", "")
    code, verdict, output = read_lvs(tmp_path, netlist=open_input)
    assert (code, verdict) == (1, "FAIL"), output
    assert "unconnected pin flop/CLK" in output


def test_lvs_netlist_without_its_tap_fails(tmp_path):
    untapped = bad_copy(tmp_path, CASES / "handoff_tiny_lvs.v", r" TAPCELL_ASAP7_75t_R tap .*?;\n", "", re.S)
    code, verdict, output = read_lvs(tmp_path, netlist=untapped)
    assert (code, verdict) == (1, "FAIL"), output
    assert "0 instances of TAPCELL_ASAP7_75t_R read, the database has 1" in output


# abstract against the GDS

PINS = {"data_in[0]": ("M4", 40, [(10.176, 4.032, 10.368, 4.056)]),
        "data_out": ("M4", 40, [(10.176, 4.224, 10.368, 4.248)]),
        "VDD": ("M6", 60, [(1.08, 1.596, 9.288, 1.628), (1.08, 4.284, 9.288, 4.316)]),
        "VSS": ("M6", 60, [(1.08, 1.66, 9.288, 1.692), (1.08, 4.348, 9.288, 4.38)])}


def leaf_cell(layout, twice=False):
    """A library cell, with its one shape twice as some of the kit's cells hold theirs."""
    leaf = layout.cell("handoff_leaf") or layout.create_cell("handoff_leaf")
    if leaf.is_empty():
        for _ in range(2 if twice else 1):
            leaf.shapes(layout.layer(19, 0)).insert(kdb.DBox(0.0, 0.0, 0.216, 0.27).to_itype(layout.dbu))
    return leaf


def block(layout, name="handoff_block", labels=True, wire=True, leaf_twice=False):
    """The block as the flow streams it: outline, wiring, pin shapes and labels, and two placed leaf cells."""
    leaf = leaf_cell(layout, leaf_twice)
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(235, 0)).insert(kdb.DBox(0, 0, 10.368, 8.64).to_itype(layout.dbu))
    if wire:
        cell.shapes(layout.layer(40, 0)).insert(kdb.DBox(5.0, 4.032, 10.368, 4.056).to_itype(layout.dbu))
    for pin, (_, number, boxes) in PINS.items():
        for box in boxes:
            cell.shapes(layout.layer(number, 251)).insert(kdb.DBox(*box).to_itype(layout.dbu))
        if labels:
            x0, y0, x1, y1 = boxes[0]
            cell.shapes(layout.layer(number, 2)).insert(
                kdb.DText(pin, kdb.DTrans((x0 + x1) / 2, (y0 + y1) / 2)).to_itype(layout.dbu))
    for x in (2.16, 4.32):
        cell.insert(kdb.CellInstArray(leaf.cell_index(), kdb.DTrans(x, 1.08).to_itype(layout.dbu)))
    return cell


def gds(path, **options):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    block(layout, **options)
    layout.write(str(path))
    return path


def abstract(lef, gds_path, lib=CASES / "handoff_block.lib"):
    tech = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    return run(["openroad", "-no_init", "-no_splash", "-exit", "-python", HANDOFF / "check_layout.py", "abstract",
                "--tech-lef", tech / "asap7_tech_1x_201209.lef", "--lef", lef, "--gds", gds_path,
                "--cell", "handoff_block", "--lib", lib])


def test_abstract_matching_its_gds_passes(tmp_path):
    code, verdict, output = abstract(CASES / "handoff_block.lef", gds(tmp_path / "block.gds"))
    assert (code, verdict) == (0, "PASS"), output
    assert "4 pins, 6 pin shapes, outline 10.368 x 8.640 um" in output


def test_moved_pin_fails(tmp_path):
    moved = bad_copy(tmp_path, CASES / "handoff_block.lef", r"10\.176 4\.224 10\.368 4\.248",
                     "10.176 4.416 10.368 4.44")
    code, verdict, output = abstract(moved, gds(tmp_path / "block.gds"))
    assert (code, verdict) == (1, "FAIL"), output
    assert "pin data_out: LEF shape M4 (10176, 4416, 10368, 4440) has no pin shape in the GDS" in output


def test_other_outline_fails(tmp_path):
    wider = bad_copy(tmp_path, CASES / "handoff_block.lef", r"SIZE 10\.368 BY", "SIZE 10.56 BY")
    code, verdict, output = abstract(wider, gds(tmp_path / "block.gds"))
    assert (code, verdict) == (1, "FAIL"), output
    assert "outline: LEF origin (0, 0) and size 10560 x 8640 nm" in output


def test_unlabelled_gds_fails(tmp_path):
    code, verdict, output = abstract(CASES / "handoff_block.lef", gds(tmp_path / "block.gds", labels=False))
    assert (code, verdict) == (1, "FAIL"), output
    assert "no GDS label within its LEF shapes" in output


def test_liberty_view_without_a_pin_fails(tmp_path):
    short = bad_copy(tmp_path, CASES / "handoff_block.lib", r'    pin \("data_out"\) \{\n.*?\n    \}\n', "", re.S)
    code, verdict, output = abstract(CASES / "handoff_block.lef", gds(tmp_path / "block.gds"), lib=short)
    assert (code, verdict) == (1, "FAIL"), output
    assert "pins ['data_out'] of the LEF missing" in output


# partitions inside the top's GDS

def top_gds(path, **options):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    partition = block(layout, **options)
    top = layout.create_cell("handoff_top")
    top.shapes(layout.layer(235, 0)).insert(kdb.DBox(0, 0, 30.0, 10.0).to_itype(layout.dbu))
    for x in (0.0, 15.0):
        top.insert(kdb.CellInstArray(partition.cell_index(), kdb.DTrans(x, 0.0).to_itype(layout.dbu)))
    layout.write(str(path))
    return path


def library_gds(path, leaf_twice=False):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    leaf_cell(layout, leaf_twice)
    layout.write(str(path))
    return path


def merged(top_path, partition_path, copies=2, library=None):
    return run(["openroad", "-no_init", "-no_splash", "-exit", "-python", HANDOFF / "check_layout.py", "merged",
                "--top", "handoff_top", "--top-gds", top_path, "--cell", "handoff_block",
                "--partition-gds", partition_path, "--copies", str(copies),
                "--library-gds", library or library_gds(partition_path.parent / "library.gds")])


def test_merged_partition_passes(tmp_path):
    code, verdict, output = merged(top_gds(tmp_path / "top.gds"), gds(tmp_path / "block.gds"))
    assert (code, verdict) == (0, "PASS"), output
    assert "2 placements of handoff_block" in output
    assert "2 cells shape for shape against their sources (2 GDS files)" in output


def test_shape_twice_in_its_library_passes(tmp_path):
    code, verdict, output = merged(top_gds(tmp_path / "top.gds", leaf_twice=True),
                                   gds(tmp_path / "block.gds", leaf_twice=True),
                                   library=library_gds(tmp_path / "library.gds", leaf_twice=True))
    assert (code, verdict) == (0, "PASS"), output


def test_cells_streamed_twice_fail(tmp_path):
    layout = kdb.Layout()
    layout.read(str(top_gds(tmp_path / "top.gds")))
    leaf = layout.cell("handoff_leaf")
    leaf.shapes(layout.layer(19, 0)).insert(kdb.DBox(0.0, 0.0, 0.216, 0.27).to_itype(layout.dbu))
    layout.write(str(tmp_path / "top_twice.gds"))
    code, verdict, output = merged(tmp_path / "top_twice.gds", gds(tmp_path / "block.gds"))
    assert (code, verdict) == (1, "FAIL"), output
    assert ("doubled shapes in 1 of 3 cells, such as handoff_leaf "
            "(2 shapes against 1 in the partition's GDS, 1 held more often)") in output
    assert "handoff_leaf (2 shapes against 1 in library.gds, 1 held more often)" in output


def test_repeated_shape_in_a_cell_of_no_source_fails(tmp_path):
    layout = kdb.Layout()
    layout.read(str(top_gds(tmp_path / "top.gds")))
    via = layout.create_cell("handoff_via")
    for _ in range(2):
        via.shapes(layout.layer(21, 0)).insert(kdb.DBox(0.0, 0.0, 0.018, 0.018).to_itype(layout.dbu))
    layout.cell("handoff_top").insert(kdb.CellInstArray(via.cell_index(), kdb.DTrans(1.0, 9.0).to_itype(layout.dbu)))
    layout.write(str(tmp_path / "top_via.gds"))
    code, verdict, output = merged(tmp_path / "top_via.gds", gds(tmp_path / "block.gds"))
    assert (code, verdict) == (1, "FAIL"), output
    assert "doubled shapes in 1 of 4 cells, such as handoff_via (1 shapes repeated, in no source GDS)" in output


def test_partition_copy_without_its_wiring_fails(tmp_path):
    code, verdict, output = merged(top_gds(tmp_path / "top.gds", wire=False), gds(tmp_path / "block.gds"))
    assert (code, verdict) == (1, "FAIL"), output
    assert "handoff_block on 40/0: 1 shapes of the partition's GDS missing from the top's copy" in output


def test_missing_placement_fails(tmp_path):
    code, verdict, output = merged(top_gds(tmp_path / "top.gds"), gds(tmp_path / "block.gds"), copies=4)
    assert (code, verdict) == (1, "FAIL"), output
    assert "2 placements of handoff_block in handoff_top, 4 expected" in output
