# Clock tree check on bad cases

import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "clock"
SCRIPT = ROOT / "scripts" / "check_clock_tree.tcl"


def run_check(design, sdc, limit=None):
    print(f"running check_clock_tree on {design.name} with {sdc.name}" + (f", limit {limit} ps" if limit else ""), flush=True)
    environment = dict(os.environ, TFU_DESIGN=str(design), TFU_SDC=str(sdc))
    if limit is not None:
        environment["TFU_TREE_MATCH_PS"] = str(limit)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPT)], env=environment,
                            capture_output=True, text=True, timeout=600)
    print(result.stdout)
    return result


def test_unmatched_trees_fail():
    result = run_check(CASES / "unmatched_trees.def", CASES / "unmatched_trees.sdc")
    assert result.returncode == 1
    assert "FAIL  slow corner: axi_clk mean less core_clk mean" in result.stdout
    assert "check_clock_tree: FAIL, the trees' mean insertion delays differ by more than 30.0 ps" in result.stdout


def tree_rows(output):
    lines = output.splitlines()
    start = lines.index("insertion delay and skew, register clock arrival midway between early and late, in ps") + 2
    rows = {}
    for line in lines[start:start + 4]:
        clock, corner, pins, lowest, mean, highest, skew = line.split()
        rows[clock, corner] = (int(pins), float(lowest), float(mean), float(highest), float(skew))
    return rows


def test_unmatched_trees_pass_a_wider_limit():
    result = run_check(CASES / "unmatched_trees.def", CASES / "unmatched_trees.sdc", limit=100)
    assert result.returncode == 0
    assert "check_clock_tree: PASS" in result.stdout

    # Check the insertion delay and skew table
    rows = tree_rows(result.stdout)
    assert set(rows) == {(clock, corner) for clock in ("core_clk", "axi_clk") for corner in ("slow", "fast")}
    for (clock, corner), (pins, lowest, mean, highest, skew) in rows.items():
        assert pins == (3 if clock == "core_clk" else 2)
        assert lowest <= mean <= highest
        assert abs(skew - (highest - lowest)) <= 0.11
    assert rows["axi_clk", "slow"][2] > rows["core_clk", "slow"][2]


def test_missing_design_fails():
    result = run_check(CASES / "missing.odb", CASES / "unmatched_trees.sdc")
    assert result.returncode == 1
    assert "check_clock_tree: FAIL, " in result.stdout


def test_missing_constraints_fail():
    result = run_check(CASES / "unmatched_trees.def", CASES / "missing.sdc")
    assert result.returncode == 1
    assert "check_clock_tree: FAIL, cannot read" in result.stdout
