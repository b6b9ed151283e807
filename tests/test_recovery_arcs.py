"""The view's reset pins become recovery checks, the shift view's checks on them are joined, and the
script refuses pins that are no such pins."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
VIEW = ROOT / "tests" / "cases" / "recovery_arcs" / "view.lib"
SHIFT = ROOT / "tests" / "cases" / "recovery_arcs" / "shift_view.lib"


def run(tmp_path, *pins, join=None, clock="scan_clk", view=VIEW):
    out = tmp_path / "out.lib"
    args = [sys.executable, str(ROOT / "flow" / "recovery_arcs.py")]
    for pin in pins:
        args += ["--pin", pin]
    if join:
        args += ["--join", str(join), "--join-clock", clock]
    result = subprocess.run(args + [str(view), "-o", str(out)], capture_output=True, text=True)
    return result, out


def test_reset_pin_becomes_recovery(tmp_path):
    result, out = run(tmp_path, "rst_n")
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    reset = text[text.index('pin("rst_n")'):text.index('pin("data")')]
    assert "timing_type : recovery_rising;" in reset
    assert "timing_type : removal_rising;" in reset
    assert "setup_rising" not in reset and "hold_rising" not in reset
    # Everything else stands as it was
    assert text.replace("recovery_rising", "setup_rising").replace("removal_rising", "hold_rising") == VIEW.read_text()


def test_output_pin_fails(tmp_path):
    result, _ = run(tmp_path, "out")
    assert result.returncode != 0
    assert "rising_edge" in result.stderr


def test_pin_without_check_fails(tmp_path):
    result, _ = run(tmp_path, "bare")
    assert result.returncode != 0
    assert "has no check" in result.stderr


def test_missing_pin_fails(tmp_path):
    result, _ = run(tmp_path, "rst_n", "no_such")
    assert result.returncode != 0
    assert "no pin no_such" in result.stderr


def test_missing_view_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "recovery_arcs.py"), "--pin", "rst_n",
                             str(tmp_path / "none.lib"), "-o", str(tmp_path / "out.lib")],
                            capture_output=True, text=True)
    assert result.returncode != 0


def pin_text(text, name):
    start = text.index(f'pin("{name}")')
    return text[start:text.index("    pin(", start + 1)]


def test_join_adds_shift_checks(tmp_path):
    result, out = run(tmp_path, "rst_n", join=SHIFT)
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    reset = pin_text(text, "rst_n")
    # Both functional checks and the joined one, all recovery or removal
    assert reset.count("timing()") == 3
    assert reset.count('related_pin : "clk";') == 2
    assert reset.count('related_pin : "scan_clk";') == 1
    assert reset.count("timing_type : recovery_rising;") == 2
    assert "setup_" not in reset and "hold_" not in reset
    # The joined check keeps its table, under a renamed template that the
    # view now defines as the shift view did
    assert "rise_constraint(joined_template_2)" in reset
    assert '"-24,-22"' in reset
    assert "lu_table_template(joined_template_2) {" in text
    assert "lu_table_template(joined_template_1)" not in text
    joined = text[text.index("lu_table_template(joined_template_2)"):]
    assert 'index_2("0,40");' in joined[:joined.index("}")]
    # scan_clk is a clock pin now; the data pin is untouched
    assert "clock : true;" in pin_text(text, "scan_clk")
    assert pin_text(text, "data") == pin_text(VIEW.read_text(), "data")
    assert text.count("library (case_view)") == 1


def test_join_without_shift_check_fails(tmp_path):
    result, _ = run(tmp_path, "rst_n", "bare", join=SHIFT)
    assert result.returncode != 0
    assert "pin bare has no check" in result.stderr


def test_join_missing_clock_fails(tmp_path):
    result, _ = run(tmp_path, "rst_n", join=SHIFT, clock="no_clk")
    assert result.returncode != 0
    assert "no pin no_clk" in result.stderr


def test_join_non_clock_pin_fails(tmp_path):
    result, _ = run(tmp_path, "rst_n", join=SHIFT, clock="clk")
    assert result.returncode != 0
    assert "clk is no clock pin" in result.stderr


def test_join_twice_fails(tmp_path):
    result, out = run(tmp_path, "rst_n", join=SHIFT)
    assert result.returncode == 0, result.stdout + result.stderr
    again = tmp_path / "again"
    again.mkdir()
    result, _ = run(again, "rst_n", join=SHIFT, view=out)
    assert result.returncode != 0
    assert "has checks of type recovery_rising" in result.stderr
