"""The project's own layout checks on small generated cases.

Each is seen to pass and to fail on a bad copy.
"""

import os
import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECKS = ROOT / "scripts" / "checks"
WORK = ROOT / "build" / "owncheck" / "tests"
LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
KIT_LEFS = [LEF / "asap7_tech_1x_201209.lef"] + [LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
VERDICT = re.compile(r"^(TRUNK|CLOCK_SLEW|FLOORPLAN|SCAN_SHIFT|FLAT_TIMING) (PASS|FAIL)\b(.*)$", re.M)


@pytest.fixture(scope="module")
def cases():
    folder = WORK / "cases"
    shutil.rmtree(folder, ignore_errors=True)
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python",
                    str(ROOT / "tests" / "cases" / "owncheck_make_cases.py"), str(folder)],
                   cwd=ROOT, check=True, capture_output=True, timeout=300)
    return folder


def bad_copy(source, name, pattern, replacement, flags=0):
    text = pathlib.Path(source).read_text()
    changed, count = re.subn(pattern, replacement, text, flags=flags)
    assert count, f"{source} has nothing matching {pattern}"
    path = WORK / "bad" / name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(changed)
    return path


def run(command):
    """Exit code, verdict and whole output of one check."""
    result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True, timeout=900)
    verdicts = VERDICT.findall(result.stdout)
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0][1], result.stdout


def openroad_python(script, *arguments):
    return ["openroad", "-no_init", "-no_splash", "-exit", "-python", CHECKS / script, *arguments]


def lef_arguments(extra=()):
    return [item for lef in KIT_LEFS + list(extra) for item in ("--lef", lef)]


# trunk report

def trunk(def_path):
    return run(openroad_python("trunk_report.py", "--level", "dpe_path", "--def", def_path, *lef_arguments()))


def test_trunk_on_its_layers_passes(cases):
    code, verdict, output = trunk(cases / "owncheck_trunk_good.def")
    assert (code, verdict) == (0, "PASS"), output
    assert re.search(r"^M4 +0\.00 +0\.60$", output, re.M), output


def test_trunk_below_its_layers_fails(cases):
    code, verdict, output = trunk(cases / "owncheck_trunk_low.def")
    assert (code, verdict) == (1, "FAIL"), output
    assert "5 trunk segments below M5" in output


def test_long_jog_into_a_gate_is_no_pin_access(cases):
    code, verdict, output = trunk(cases / "owncheck_trunk_jog.def")
    assert (code, verdict) == (1, "FAIL"), output
    assert "below clk_trunk M4 1.50 um" in output


def test_unrouted_trunk_fails(cases):
    placed = bad_copy(cases / "owncheck_trunk_good.def", "trunk_placed.def", r"\n\s+\+ ROUTED .*?;", " ;", re.S)
    code, verdict, output = trunk(placed)
    assert (code, verdict) == (1, "FAIL"), output
    assert "no routed wire on 3 of 3 trunk nets" in output


# clock slew

def clock_slew(cases, sdc):
    return run(["python3", CHECKS / "clock_slew.py", "--level", "dpe_path", "--def", cases / "owncheck_trunk_good.def",
                *lef_arguments()[:4], "--sdc", f"func={sdc}", "--work", WORK])


def test_clock_slew_within_limit_passes(cases):
    code, verdict, output = clock_slew(cases, cases / "owncheck_trunk.sdc")
    assert (code, verdict) == (0, "PASS"), output
    assert "extracted here by OpenRCX" in output
    assert "func   SS: 11 clock-tree pins" in output


def test_slow_clock_edge_fails(cases):
    slow = bad_copy(cases / "owncheck_trunk.sdc", "slow_edge.sdc", r"set_driving_cell .*\n",
                    "set_input_transition 150 [get_ports clk]\n")
    code, verdict, output = clock_slew(cases, slow)
    assert (code, verdict) == (1, "FAIL"), output
    assert re.search(r"^ +150\.\d ps +func +(SS|FF) +root_buffer/A ", output, re.M), output


# floorplan figures

def floorplan(level, def_path, *extra):
    return run(openroad_python("floorplan_figures.py", "--level", level, "--def", def_path,
                               *lef_arguments([WORK / "cases" / "owncheck_floor.lef"]), *extra))


def ir_reports(cases):
    return ["--ir-report", f"dpe_path={cases / 'owncheck_ir_dpe_path.json'}",
            "--ir-report", f"dpe_top={cases / 'owncheck_ir_dpe_top.json'}"]


def test_floorplan_figures_of_both_levels_pass(cases):
    code, verdict, output = floorplan("dpe_top", cases / "owncheck_floor_top.def", "--partition", "owncheck_partition",
                                      *ir_reports(cases))
    assert (code, verdict) == (0, "PASS"), output
    assert "widest plain 6.000 um" in output and "2 plain channels" in output
    code, verdict, output = floorplan("dpe_path", cases / "owncheck_floor_path.def", *ir_reports(cases))
    assert (code, verdict) == (0, "PASS"), output


def test_wide_channel_fails(cases):
    # the north-west partition moved 8 um north
    wide = bad_copy(cases / "owncheck_floor_top.def", "wide_channel.def",
                    r"(- u_part_nw owncheck_partition \+ \w+ \( 0 )36000", r"\g<1>44000")
    code, verdict, output = floorplan("dpe_top", wide, "--partition", "owncheck_partition", *ir_reports(cases))
    assert (code, verdict) == (1, "FAIL"), output
    assert "MISS channels: widest plain 14.000 um" in output


def test_wide_top_outline_fails(cases):
    # the die 10 um wider than the case's 1.3:1
    wide = bad_copy(cases / "owncheck_floor_top.def", "wide_outline.def",
                    r"DIEAREA \( 0 0 \) \( (\d+) ", lambda match: f"DIEAREA ( 0 0 ) ( {int(match[1]) + 10000} ")
    code, verdict, output = floorplan("dpe_top", wide, "--partition", "owncheck_partition", *ir_reports(cases))
    assert (code, verdict) == (1, "FAIL"), output
    assert "MISS aspect: 1.452:1 (1.25:1 to 1.35:1)" in output


def test_unmeasured_ir_drop_fails(cases):
    code, verdict, output = floorplan("dpe_path", cases / "owncheck_floor_path.def",
                                      "--ir-report", f"dpe_path={cases / 'owncheck_ir_dpe_path.json'}")
    assert (code, verdict) == (1, "FAIL"), output
    assert "IR split: not measured" in output


# scan shift

def scan_shift(cases, top_netlist):
    return run(["python3", CHECKS / "scan_shift.py", "--level", "owncheck_top", "--netlist", top_netlist,
                "--chains", cases / "owncheck_scan_top_chains.txt", "--block-netlist", cases / "owncheck_scan_part.v",
                "--block-chains", cases / "owncheck_scan_part_chains.txt", "--work", WORK])


def test_scan_chains_through_partitions_pass(cases):
    code, verdict, output = scan_shift(cases, cases / "owncheck_scan_top.v")
    assert (code, verdict) == (0, "PASS"), output
    assert "owncheck_top: the 5 chain inputs reach" in output
    assert output.count("the proof for the functional mode holds") == 2, output
    assert "lengths 5 5 4 6 2" in output


def test_inverter_on_a_chain_fails(cases):
    inverted = bad_copy(cases / "owncheck_scan_top.v", "inverted_top.v", r"BUFx2_ASAP7_75t_R scan_out_0 ",
                        "INVx2_ASAP7_75t_R scan_out_0 ")
    code, verdict, output = scan_shift(cases, inverted)
    assert (code, verdict) == (1, "FAIL"), output
    assert "chain 0: arrives upright, inverted expected" in output


def test_chain_input_on_a_data_pin_fails_the_proof(cases):
    leaked = bad_copy(cases / "owncheck_scan_top.v", "leaked_top.v", r"\.D\(back\),", ".D(scan_in[0]),")
    code, verdict, output = scan_shift(cases, leaked)
    assert (code, verdict) == (1, "FAIL"), output
    assert "owncheck_top scan_in[0] reaches t_0/D (SDFHx1_ASAP7_75t_R), which is no scan input" in output
    assert "the proof for the functional mode fails" in output


def test_scan_enable_from_another_net_fails_the_proof(cases):
    rewired = bad_copy(cases / "owncheck_scan_top.v", "rewired_top.v",
                       r"(SDFHx1_ASAP7_75t_R t_1 \(\.CLK\(clk\),\s*\.D\(t0\),\s*\.QN\(t1\),\s*)\.SE\(scan_en\)",
                       r"\1.SE(test_mode)")
    code, verdict, output = scan_shift(cases, rewired)
    assert (code, verdict) == (1, "FAIL"), output
    assert "owncheck_top t_1/SE does not follow scan_en" in output


def test_open_lockup_latch_drops_the_chain(cases):
    dropped = bad_copy(cases / "owncheck_scan_top.v", "dropped_top.v", r"\.Q\(l0\)\);", ".Q(l0_open));")
    code, verdict, output = scan_shift(cases, dropped)
    assert (code, verdict) == (1, "FAIL"), output
    assert "chain 0: 5 cycles inverted expected at scan_out[0], nothing arrives" in output


# flat timing

def flat_timing(cases, sdc):
    return run(["python3", CHECKS / "flat_timing.py", "--top", "owncheck_top",
                "--netlist", cases / "owncheck_scan_top.v", "--block-netlist", cases / "owncheck_scan_part.v",
                "--spef", cases / "owncheck_flat_top.spef", "--block-spef", cases / "owncheck_flat_part.spef",
                "--sdc", f"func={sdc}", "--work", WORK])


def test_flat_timing_with_slack_passes(cases):
    code, verdict, output = flat_timing(cases, cases / "owncheck_flat.sdc")
    assert (code, verdict) == (0, "PASS"), output
    assert "2 copies of owncheck_part" in output


def test_short_period_fails_flat_setup(cases):
    fast = bad_copy(cases / "owncheck_flat.sdc", "fast_clock.sdc", r"-period 1000", "-period 400")
    code, verdict, output = flat_timing(cases, fast)
    assert (code, verdict) == (1, "FAIL"), output
    assert re.search(r"func SS: setup -\d", output), output


def test_mean_arrival_budgets_without_the_views_fail(cases):
    budgets = bad_copy(cases / "owncheck_flat.sdc", "mean_arrival.sdc", r"set_input_delay -clock clk 300",
                       "source /opt/signoff/sdc.tcl\nset_input_delay {*}[at_mean_arrival clk] 300")
    code, verdict, output = flat_timing(cases, budgets)
    assert (code, verdict) == (1, "FAIL"), output
    assert "need the partition's timing view at SS: give --block-lib SS=FILE" in output
