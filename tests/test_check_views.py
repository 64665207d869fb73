# View check on bad cases

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "views"
SCRIPT = ROOT / "scripts" / "check_views.py"


def run_check(views):
    print(f"running check_views on {views.name}", flush=True)
    command = [sys.executable, str(SCRIPT), "--views", str(views), "--pins", str(CASES / "tfu.pins"),
               "--rtl", str(CASES / "tfu_top.v")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result


def views_with(tmp_path, case, view):
    """The good views with one file replaced by a bad case."""
    views = tmp_path / case.split(".")[0]
    shutil.copytree(CASES / "good", views)
    shutil.copy(CASES / case, views / view)
    return views


def test_good_views_pass():
    result = run_check(CASES / "good")
    assert result.returncode == 0
    assert "check_views: PASS" in result.stdout


def test_swapped_north_pins_fail(tmp_path):
    result = run_check(views_with(tmp_path, "swapped_pins.lef", "tfu.lef"))
    assert result.returncode == 1
    assert "FAIL  lef north order: position 2 holds req_data[1], the pin file has req_data[0]" in result.stdout


def test_wrong_size_fails(tmp_path):
    result = run_check(views_with(tmp_path, "wrong_size.lef", "tfu.lef"))
    assert result.returncode == 1
    assert "FAIL  lef size: SIZE 203.094 x 100.440 um" in result.stdout


def test_open_mesh_fails(tmp_path):
    result = run_check(views_with(tmp_path, "open_mesh.lef", "tfu.lef"))
    assert result.returncode == 1
    assert "FAIL  lef obstructions: not obstructed over the die: M8, M9" in result.stdout


def test_missing_liberty_port_fails(tmp_path):
    result = run_check(views_with(tmp_path, "missing_port_ss.lib", "tfu_ss.lib"))
    assert result.returncode == 1
    assert "FAIL  liberty ss ports: missing scan_in[0]" in result.stdout


def test_truncated_liberty_fails(tmp_path):
    result = run_check(views_with(tmp_path, "truncated_tt.lib", "tfu_tt.lib"))
    assert result.returncode == 1
    assert "FAIL  liberty tt read:" in result.stdout
    assert "is not closed" in result.stdout


def test_missing_view_fails(tmp_path):
    views = tmp_path / "missing"
    shutil.copytree(CASES / "good", views)
    (views / "tfu_ff.lib").unlink()
    result = run_check(views)
    assert result.returncode == 1
    assert "FAIL  liberty ff read:" in result.stdout
    assert "tfu_ff.lib does not exist" in result.stdout
