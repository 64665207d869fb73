# Power breakdown on a small block and bad inputs

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "power"
SCRIPT = ROOT / "scripts" / "power_breakdown.py"


def run_breakdown(table, design="small_block.def", report="report.json", *options):
    print(f"running power_breakdown on {table} and {design}", flush=True)
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / table), str(CASES / design),
                             "--report", str(CASES / report), "--config", str(CASES / "config.toml"), *options],
                            capture_output=True, text=True, timeout=120, cwd=ROOT)
    print(result.stdout)
    return result


def rows(output, first):
    """First line of the output that starts with each label, split after the label."""
    found = {}
    for line in output.splitlines():
        for label in first:
            if line.startswith(label + " ") and label not in found:
                found[label] = line[len(label):].split()
    return found


def test_small_block_sums_by_kind_and_unit(tmp_path):
    report = tmp_path / "power_breakdown.txt"
    listing = tmp_path / "instances.tsv"
    result = run_breakdown("small_block.tsv", "small_block.def", "report.json",
                           "--output", str(report), "--instances", str(listing))
    assert result.returncode == 0
    assert "power_breakdown: done" in result.stdout

    # Check the kind table
    kinds = rows(result.stdout, ["flops", "clock gates", "clock tree buffers", "clock dummy loads", "clock delay cells",
                                 "repair buffers", "hold cells", "port buffers", "macros", "synthesis logic",
                                 "physical cells", "total", "clock network"])
    assert kinds["flops"] == ["2", "0.004", "0.4", "0.004", "0.001", "0.000", "0.000"]
    assert kinds["macros"] == ["1", "1.000", "98.3", "0.000", "0.000", "0.000", "1.000"]
    assert kinds["total"] == ["17", "1.018", "100.0", "0.012", "0.006", "0.000", "1.000"]
    assert kinds["clock network"][:2] == ["5", "0.010"]
    assert [kinds[kind][0] for kind in ["clock tree buffers", "clock dummy loads", "clock delay cells", "repair buffers",
                                        "hold cells", "port buffers", "synthesis logic", "physical cells"]] == \
        ["2", "1", "1", "2", "1", "2", "2", "2"]
    assert "Port buffers that are HB delay cells: 1 of 2" in result.stdout
    assert "Repair buffers: place 1 (0.000 mW), wire 1 (0.000 mW)" in result.stdout

    # Check the unit table and the units found through the loads
    units = rows(result.stdout, ["gather", "reduce", "top-level / unassigned", "physical cells"])
    assert units["gather"][:2] == ["7", "0.013"]
    assert units["reduce"][:2] == ["6", "1.004"]
    assert units["top-level / unassigned"][0] == "2"
    assigned = {line.split("\t")[0]: line.split("\t")[3:5] for line in listing.read_text().splitlines()[1:]}
    assert assigned["_101_"] == ["reduce", "loads 2"]
    assert assigned["input1"] == ["reduce", "loads 3"]
    assert assigned["clkload0"] == ["gather", "siblings 1"]
    assert assigned["clkbuf_0_core_clk"] == ["gather", "loads 2"]
    assert assigned["place5"] == ["top-level / unassigned", "unassigned"]

    # Check the reconciliation with the sign-off figures
    assert "match (table total plus specified macro power)" in result.stdout
    assert "MISMATCH" not in result.stdout
    assert "Unit                        Cells" in report.read_text()


def test_missing_column_fails():
    result = run_breakdown("missing_column.tsv")
    assert result.returncode == 1
    assert "power_breakdown: FAIL" in result.stdout
    assert "no column leakage_w in the header" in result.stdout


def test_unparsable_number_fails():
    result = run_breakdown("bad_number.tsv")
    assert result.returncode == 1
    assert "bad_number.tsv line 11: internal_w of _102_ is not a number: '1,0e-07'" in result.stdout


def test_unclassifiable_instance_fails():
    result = run_breakdown("stray.tsv", "stray.def")
    assert result.returncode == 1
    assert "power_breakdown: FAIL, 1 instance cannot be classified: spare9 (BUFx2_ASAP7_75t_L) fits no group" in result.stdout


def test_table_and_design_that_differ_fail():
    result = run_breakdown("stray.tsv", "small_block.def")
    assert result.returncode == 1
    assert "1 instance not in the design, such as spare9" in result.stdout


def test_sum_that_misses_the_report_fails():
    result = run_breakdown("small_block.tsv", "small_block.def", "report_off.json")
    assert result.returncode == 1
    assert "MISMATCH (table total plus specified macro power)" in result.stdout
    assert "power_breakdown: FAIL, power_mw is 1.5176 mW" in result.stdout


def test_missing_table_fails():
    result = run_breakdown("absent.tsv")
    assert result.returncode == 1
    assert "absent.tsv does not exist" in result.stdout


def renamed_copies(tmp_path, old, new):
    """The small block's table and DEF with one instance renamed."""
    for name in ["small_block.tsv", "small_block.def"]:
        text = (CASES / name).read_text()
        assert old in text
        (tmp_path / name).write_text(text.replace(old, new))
    return tmp_path / "small_block.tsv", tmp_path / "small_block.def"


def test_eco_cells_are_a_kind_of_their_own(tmp_path):
    table, design = renamed_copies(tmp_path, "_101_", "eco_101")
    result = run_breakdown(table, design)
    assert result.returncode == 0
    kinds = rows(result.stdout, ["ECO cells", "synthesis logic", "total"])
    assert kinds["ECO cells"][0] == "1"
    assert kinds["synthesis logic"][0] == "1"
    assert kinds["total"][:2] == ["17", "1.018"]


def test_eco_name_outside_the_pattern_fails(tmp_path):
    table, design = renamed_copies(tmp_path, "_101_", "eco_spare")
    result = run_breakdown(table, design)
    assert result.returncode == 1
    assert "1 instance cannot be classified: eco_spare" in result.stdout
