"""The floorplan check passes a small good lane and fails the same lane with its faults."""
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "check_floorplan"
CELLS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"


def run_check(def_file):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", "tofd_lane",
         "--def", str(def_file), "--settings", "flow/tofd_lane.tcl", "--lef", str(CELLS)],
        cwd=ROOT, capture_output=True, text=True)


def test_good_lane_passes():
    result = run_check(CASES / "good_lane.def")
    assert result.returncode == 0, result.stdout + result.stderr


def test_bad_lane_fails_on_each_fault():
    result = run_check(CASES / "bad_lane.def")
    assert result.returncode == 1
    for fault in ("M6 supply wire at y 2.86-3.14 um inside a band",
                  "no M6 blockage across the die over the band 15.56-17.78 um",
                  "pin phy_data[0] on north M5, not south M5",
                  "pin ring_out_valid at x 1.0 um, not north-east",
                  "scan chain 2: 2 flops, not ending on scan_out[2]"):
        assert fault in result.stdout, result.stdout


def test_missing_input_fails():
    result = run_check(CASES / "no_such.def")
    assert result.returncode != 0
