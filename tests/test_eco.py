"""The ECO patch on a small placed layout: a changed register's cone and a new register, an
equal function in other gates, and a new netlist that lost a register.

The ECO stage of release 1.1 is no longer part of the build, and this test is not part of
continuous integration; both run at commit d64dfaf."""

import json
import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"


def openroad(*args, env=None):
    return subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", *args], cwd=ROOT, env=env,
                          capture_output=True, text=True, timeout=600)


@pytest.fixture(scope="module")
def layout(tmp_path_factory):
    path = tmp_path_factory.mktemp("eco") / "base.odb"
    result = openroad(str(CASES / "eco_layout.tcl"), env={**os.environ, "ECO_CASE_OUT": str(path)})
    assert path.is_file(), result.stdout + result.stderr
    return path


def patch(layout, netlist, folder):
    edits = folder / f"{netlist}.tcl"
    report = folder / f"{netlist}.json"
    result = openroad("-python", "flow/dpe_top/eco_patch.py", "--odb", str(layout),
                      "--base-netlist", str(CASES / "eco_base.v"), "--netlist", str(CASES / f"eco_{netlist}.v"),
                      "--liberty", str(LIBERTY), "--tcl", str(edits), "--report", str(report))
    return result, edits, report


def test_changed_cone_and_new_register(layout, tmp_path):
    result, edits, report = patch(layout, "new", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    figures = json.loads(report.read_text())
    assert figures["changed_endpoints"] == ["r1/D", "r2/CLK", "r2/D"]
    assert figures["registers_added"] == ["r2"]
    assert figures["cells_removed"] == ["g1"]
    assert figures["register_clocks"]["r2"]["net"] == "clk"

    # the edits on the layout: every cell placed legally, r1 behind the new AND gate
    check = tmp_path / "check.tcl"
    check.write_text(f"read_db {layout}\nsource {edits}\ncheck_placement -verbose\n"
                     "set d [[[ord::get_db_block] findInst r1] findITerm D]\n"
                     "foreach t [[$d getNet] getITerms] { if {[$t isOutputSignal]} "
                     "{ puts \"driver [[[$t getInst] getMaster] getName]\" } }\n")
    result = openroad(str(check))
    assert "Error" not in result.stdout + result.stderr, result.stdout + result.stderr
    assert "driver AND2x2_ASAP7_75t_R" in result.stdout


def test_equal_function_in_other_gates_changes_nothing(layout, tmp_path):
    result, _, report = patch(layout, "renamed", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 endpoints differ in structure, 0 in function" in result.stdout
    assert json.loads(report.read_text())["cells_added_count"] == 0


def test_lost_register_fails(layout, tmp_path):
    result, edits, _ = patch(layout, "lost_register", tmp_path)
    assert result.returncode == 1
    assert "ECO_PATCH FAIL: the new netlist lacks endpoints of the base" in result.stdout
    assert not edits.exists()


def test_routing_violation_fails_the_splice(tmp_path):
    report = tmp_path / "drc.rpt"
    report.write_text("violation type: Short\n\tsrcs: net:a net:b\n")
    result = openroad("-python", "flow/dpe_top/eco_route.py", "splice", "--odb", "none.odb", "--scratch", "none.odb",
                      "--drc-report", str(report), "--out", str(tmp_path / "out.odb"))
    assert result.returncode == 1
    assert "ECO_ROUTE FAIL: 1 routing violations left" in result.stdout
