# Hold buffer count on small cases

import os
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "hold"
SCRIPT = ROOT / "scripts" / "hold_buffers.tcl"


def run_count(design, sdc, **settings):
    print(f"running hold_buffers on {design.name} with {sdc.name} {settings}", flush=True)
    environment = dict(os.environ, TFU_DESIGN=str(design), TFU_SDC=str(sdc), **settings)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPT)], env=environment,
                            capture_output=True, text=True, timeout=600)
    print(result.stdout)
    return result


def class_row(output, label):
    match = re.search(rf"^  {re.escape(label)}\s+(\d+)\s+(\d+)\s", output, re.MULTILINE)
    assert match, f"no row for {label}"
    return int(match.group(1)), int(match.group(2))


def test_each_class_is_counted():
    result = run_count(CASES / "hold_case.def", CASES / "hold_case.sdc")
    assert result.returncode == 0
    expected = {
        "input port to register": (1, 2),
        "SRAM input pin": (1, 1),
        "scan-in pin (shift)": (1, 1),
        "register to register, one clock": (1, 1),
        "core_clk and axi_clk": (1, 1),
        "other": (1, 1),
        "total": (6, 7),
    }
    for label, counts in expected.items():
        assert class_row(result.stdout, label) == counts
    assert "  data_out, output port, from scan_flop/QN" in result.stdout


def test_missing_design_fails():
    result = run_count(CASES / "missing.odb", CASES / "hold_case.sdc")
    assert result.returncode == 1
    assert "hold_buffers: FAIL, " in result.stdout
    assert "does not exist" in result.stdout


def test_unreadable_design_fails():
    result = run_count(CASES / "truncated.def", CASES / "hold_case.sdc")
    assert result.returncode == 1
    assert "hold_buffers: FAIL, cannot read " in result.stdout


def test_missing_clock_fails():
    result = run_count(CASES / "hold_case.def", CASES / "no_axi_clock.sdc")
    assert result.returncode == 1
    assert "hold_buffers: FAIL, the constraints create no clock axi_clk" in result.stdout


def test_missing_parasitics_fail():
    result = run_count(CASES / "hold_case.def", CASES / "hold_case.sdc", TFU_SPEF=str(CASES / "missing.spef"))
    assert result.returncode == 1
    assert "hold_buffers: FAIL, " in result.stdout


def test_fewer_buffers_than_asked_fail():
    result = run_count(CASES / "hold_case.def", CASES / "hold_case.sdc", TFU_HOLD_MIN_BUFFERS="8")
    assert result.returncode == 1
    assert "hold_buffers: FAIL, 7 hold buffers, fewer than the 8 asked for" in result.stdout
