"""The view's reset pins become recovery checks, and the script refuses pins that are no such pins."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
VIEW = ROOT / "tests" / "cases" / "recovery_arcs" / "view.lib"


def run(tmp_path, *pins):
    out = tmp_path / "out.lib"
    args = [sys.executable, str(ROOT / "flow" / "recovery_arcs.py")]
    for pin in pins:
        args += ["--pin", pin]
    result = subprocess.run(args + [str(VIEW), "-o", str(out)], capture_output=True, text=True)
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
