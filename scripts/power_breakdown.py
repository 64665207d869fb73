#!/usr/bin/env python3
# Power by cell kind and design unit

import argparse
import collections
import json
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

try:
    import odb
except ImportError:
    odb = None

ROOT = pathlib.Path(__file__).resolve().parents[1]
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage"]
OTHER_FIGURES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "pad_power_mw"]
UNASSIGNED = "top-level / unassigned"
PHYSICAL_UNIT = "physical cells"

# Kinds by master
MASTER_KINDS = [
    ("physical cells", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
    ("macros", re.compile(r"^fakeregfile")),
    ("clock gates", re.compile(r"^ICG")),
    ("flops", re.compile(r"^(SDF|DFF)")),
]

# Kinds by the names that the flow and the ECO stage (eco_N, eco_input_N) give their cells
NAME_KINDS = [
    ("clock tree buffers", re.compile(r"^clkbuf_")),
    ("clock dummy loads", re.compile(r"^clkload\d+$")),
    ("clock delay cells", re.compile(r"^(delaybuf_|sram_clock_buffer_|sram_row_buffer_|sram_clock_delay_|late_gate_"
                                     r"|early_leaf_delay|gate_clock_delay|axi_clock_delay_)")),
    ("repair buffers", re.compile(r"^(place|wire|load_slew|rebuffer|split|clone)\d+$")),
    ("hold cells", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^((input|output)\d+|scan_(in|out)_buffer_\d+)$")),
    ("ECO cells", re.compile(r"^eco_(input_)?\d+$")),
]

# Synthesis names (_123_) and names from the RTL hierarchy or its registers
LOGIC_NAME = re.compile(r"^_|\.|\$")
SEQUENTIAL_MASTER = re.compile(r"^(DHL|DLL|SDF|DFF|ICG)")

KINDS = ["flops", "clock gates", "clock tree buffers", "clock dummy loads", "clock delay cells", "repair buffers",
         "hold cells", "port buffers", "ECO cells", "macros", "synthesis logic", "physical cells"]
CLOCK_KINDS = ["clock tree buffers", "clock dummy loads", "clock delay cells", "clock gates"]
NAMED_KINDS = {"flops", "clock gates", "macros", "synthesis logic"}
MATRIX_KINDS = [("flops", "flops"), ("clock gates", "gates"), ("clock network", "clock"), ("synthesis logic", "logic"),
                ("repair buffers", "repair"), ("hold cells", "hold"), ("port buffers", "ports"), ("ECO cells", "eco"),
                ("macros", "macros")]


class Fail(Exception):
    pass


def kinds_of(name, master):
    found = [kind for kind, pattern in MASTER_KINDS if pattern.match(master)]
    found += [kind for kind, pattern in NAME_KINDS if pattern.match(name)]
    if not found and LOGIC_NAME.search(name) and not SEQUENTIAL_MASTER.match(master):
        found.append("synthesis logic")
    return found


def read_table(path):
    """Rows of the power table as (name, cell, {part: watts}), columns found by their header."""
    if not path.is_file():
        raise Fail(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines:
        raise Fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Fail(f"{path}: no column {', '.join(missing)} in the header ({', '.join(header)})")
    index = {column: header.index(column) for column in COLUMNS}
    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Fail(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
        name, cell = fields[index["instance"]], fields[index["cell"]]
        if not name or not cell:
            raise Fail(f"{path} line {number}: no instance or cell name")
        if name in seen:
            raise Fail(f"{path} line {number}: {name} is listed twice")
        seen.add(name)
        watts = {}
        for part in PARTS + ["total"]:
            text = fields[index[f"{part}_w"]]
            try:
                value = float(text)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                raise Fail(f"{path} line {number}: {part}_w of {name} is not a number: {text!r}")
            watts[part] = value
        rows.append((name, cell, watts))
    if not rows:
        raise Fail(f"{path} lists no instances")
    return rows


def read_figures(path):
    if not path.is_file():
        raise Fail(f"{path} does not exist")
    try:
        figures = json.loads(path.read_text()).get("figures")
    except (json.JSONDecodeError, AttributeError) as error:
        raise Fail(f"{path} is not a sign-off report: {error}")
    if not isinstance(figures, dict):
        raise Fail(f"{path} has no figures")
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise Fail(f"{path} has no power_mw figure")
    return figures


def macro_power(config):
    """Specified mW of each macro master, from the configuration and the files it includes."""
    found = {}
    pending = [config]
    while pending:
        path = pending.pop()
        if not path.is_file():
            raise Fail(f"{path} does not exist")
        try:
            settings = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            raise Fail(f"{path} is not TOML: {error}")
        found |= settings.get("power", {}).get("macro_mw", {})
        includes = settings.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            # Sign-off paths are relative to the project root, which is usually the working directory
            candidates = [pathlib.Path(include), ROOT / include, path.parent / include]
            pending.append(next((candidate for candidate in candidates if candidate.is_file()), candidates[0]))
    for master, milliwatts in found.items():
        if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            raise Fail(f"{config}: macro_mw of {master} is not a power above zero")
    return found


def read_design(path):
    """The block of an .odb, or of a DEF read over the kit's LEFs."""
    if not os.path.isfile(path):
        raise Fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        db = odb.read_db(db, path)
    elif path.endswith(".def"):
        for name in LEFS:
            odb.read_lef(db, os.path.join(LEF_DIR, name))
        odb.read_def(db.getTech(), path)
    else:
        raise Fail(f"{path} is neither an .odb nor a .def")
    chip = db.getChip() if db else None
    if chip is None or chip.getBlock() is None:
        raise Fail(f"{path} holds no design")
    return chip.getBlock()


def connectivity(block):
    """Masters, the loads of each instance's outputs, the nets on its inputs and the drivers of clock nets."""
    masters = {}
    driven = collections.defaultdict(set)
    input_nets = collections.defaultdict(list)
    net_loads = []
    clock_drivers = set()
    for inst in block.getInsts():
        masters[inst.getName().replace("\\", "")] = inst.getMaster().getName()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers, loads = [], set()
        for iterm in net.getITerms():
            name = iterm.getInst().getName().replace("\\", "")
            if iterm.isOutputSignal():
                drivers.append(name)
            elif iterm.isInputSignal():
                loads.add(name)
                input_nets[name].append(len(net_loads))
        ports = any(bterm.getIoType() in ("OUTPUT", "INOUT") for bterm in net.getBTerms())
        net_loads.append((loads, ports))
        for name in drivers:
            driven[name] |= loads
            if ports:
                driven[name].add(None)
            if net.getSigType() == "CLOCK":
                clock_drivers.add(name)
    return masters, driven, input_nets, net_loads, clock_drivers


def unit_by_loads(name, units, driven, input_nets, net_loads, depth):
    """Majority unit of the named loads at the first level that has any, and that level."""
    frontier = {load for load in driven.get(name, ()) if load is not None}
    via = "loads"
    if not frontier and None not in driven.get(name, ()):
        # Take the other loads of its input nets, since a dummy load drives nothing
        frontier = {load for net in input_nets.get(name, ()) for load in net_loads[net][0]} - {name}
        via = "siblings"
    seen = {name}
    for level in range(1, depth + 1):
        votes = collections.Counter(units[load] for load in frontier if load in units)
        if votes:
            best = max(votes.values())
            return min(unit for unit, count in votes.items() if count == best), (via, level)
        seen |= frontier
        frontier = {load for member in frontier for load in driven.get(member, ()) if load is not None} - seen
        if not frontier:
            break
    return UNASSIGNED, ("unassigned", 0)


def table(headings, rows, widths):
    lines = []
    for row in [headings, *rows]:
        cells = [f"{row[0]:<{widths[0]}}"] + [f"{cell:>{width}}" for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return lines


def count(items, noun):
    return f"{len(items)} {noun}{'' if len(items) == 1 else 's'}"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}" if total else "-"


def build_report(arguments):
    table_path = pathlib.Path(arguments.table)
    report_path = pathlib.Path(arguments.report) if arguments.report else table_path.parent.parent / "report.json"
    config_path = pathlib.Path(arguments.config)

    # Read the power table, the sign-off figures and the specified macro power
    rows = read_table(table_path)
    print(f"power_breakdown: {len(rows)} instances in {table_path}", flush=True)
    figures = read_figures(report_path)
    specified = macro_power(config_path)

    # Read the design and match its instances to the table
    print(f"power_breakdown: reading {arguments.design}", flush=True)
    try:
        block = read_design(arguments.design)
    except (OSError, RuntimeError) as error:
        raise Fail(f"cannot read {arguments.design}: {error}")
    masters, driven, input_nets, net_loads, clock_drivers = connectivity(block)
    listed = {name: cell for name, cell, _ in rows}
    absent = sorted(set(listed) - set(masters))
    unlisted = sorted(set(masters) - set(listed))
    if absent or unlisted:
        differences = [f"{count(names, 'instance')} {where}, such as {', '.join(names[:3])}"
                       for names, where in [(absent, "not in the design"), (unlisted, "not in the table")] if names]
        raise Fail(f"the table and {arguments.design} differ: {'; '.join(differences)}")
    changed = sorted(name for name, cell in listed.items() if masters[name] != cell)
    if changed:
        raise Fail(f"{count(changed, 'instance')} with another master in {arguments.design} than in the table, "
                   f"such as {changed[0]} ({masters[changed[0]]}, not {listed[changed[0]]})")

    # Classify each instance by kind
    kind_of = {}
    problems = []
    for name, cell, _ in rows:
        found = kinds_of(name, cell)
        if len(found) == 1:
            kind_of[name] = found[0]
        else:
            problems.append(f"{name} ({cell}) " + (f"fits {' and '.join(found)}" if found else "fits no group"))
    if problems:
        raise Fail(f"{count(problems, 'instance')} cannot be classified: {'; '.join(problems[:5])}")
    outside = sorted(name for name in clock_drivers if kind_of[name] not in CLOCK_KINDS)
    if outside:
        raise Fail(f"{count(outside, 'clock-net driver')} outside the clock network groups, such as "
                   f"{', '.join(f'{name} ({kind_of[name]})' for name in outside[:3])}")

    # Assign units by name, then by loads
    units = {}
    for name, kind in kind_of.items():
        if kind in NAMED_KINDS and "." in name:
            units[name] = name.split(".", 1)[0]
    unit_of = dict(units)
    assigned_by = {name: ("name", 0) for name in units}
    for name, kind in kind_of.items():
        if name in unit_of:
            continue
        if kind == "physical cells":
            unit_of[name], assigned_by[name] = PHYSICAL_UNIT, ("physical", 0)
            continue
        unit_of[name], assigned_by[name] = unit_by_loads(name, units, driven, input_nets, net_loads, arguments.depth)
    how = collections.Counter(assigned_by.values())

    # Add the specified macro power
    macro_masters = sorted({cell for name, cell, _ in rows if kind_of[name] == "macros"})
    for master in specified:
        if master not in macro_masters:
            raise Fail(f"{config_path} gives power for {master}, which is no macro of the design")
    power = {}
    for name, cell, watts in rows:
        power[name] = dict(watts, specified=specified.get(cell, 0.0) / 1e3 if kind_of[name] == "macros" else 0.0)
        power[name]["all"] = power[name]["total"] + power[name]["specified"]
    total = sum(entry["all"] for entry in power.values())

    # Reconcile with the sign-off figures
    checks = [("power_mw", total, "table total plus specified macro power")]
    for part in PARTS:
        checks.append((f"{part}_power_mw", sum(entry[part] for entry in power.values()), f"table {part}"))
    checks.append(("macro_power_mw", sum(power[name]["all"] for name in power if kind_of[name] == "macros"),
                   "macro rows plus specified macro power"))
    reconciled = []
    mismatches = []
    for figure, watts, source in checks:
        if figure not in figures:
            if figure == "power_mw":
                raise Fail(f"{report_path} has no {figure}")
            reconciled.append(f"{figure:<22} {'-':>10}  {milliwatts(watts):>10}  not in the report")
            continue
        expected = figures[figure]
        if not isinstance(expected, (int, float)):
            raise Fail(f"{figure} in {report_path} is not a number: {expected!r}")
        difference = watts * 1e3 - expected
        tolerance = max(1e-6, 1e-5 * abs(expected))
        verdict = "match" if abs(difference) <= tolerance else "MISMATCH"
        reconciled.append(f"{figure:<22} {expected:>10.3f}  {milliwatts(watts):>10}  {difference:+.4f} mW, {verdict} ({source})")
        if verdict != "match":
            mismatches.append(f"{figure} is {expected:.4f} mW in {report_path}, {watts * 1e3:.4f} mW here")

    # Sum by kind
    by_kind = collections.defaultdict(lambda: collections.Counter())
    count_kind = collections.Counter()
    for name, kind in kind_of.items():
        by_kind[kind].update(power[name])
        count_kind[kind] += 1
    lines = [f"Power of {block.getName()} by cell kind and design unit",
             f"Table {table_path.resolve()}", f"Figures {report_path.resolve()}", f"Design {os.path.abspath(arguments.design)}",
             f"Macro power {', '.join(f'{master} {mw} mW' for master, mw in sorted(specified.items())) or 'none'} "
             f"from {config_path}, added to each instance", ""]
    headings = ["Kind", "Cells", "mW", "Share %", "Internal", "Switching", "Leakage", "Specified"]
    widths = [20, 7, 9, 7, 9, 9, 9, 9]
    kind_rows = []
    for kind in KINDS:
        if not count_kind[kind]:
            continue
        parts = by_kind[kind]
        kind_rows.append([kind, count_kind[kind], milliwatts(parts["all"]), share(parts["all"], total),
                          *(milliwatts(parts[part]) for part in PARTS), milliwatts(parts["specified"])])
    total_parts = sum(by_kind.values(), collections.Counter())
    kind_rows.append(["total", len(kind_of), milliwatts(total), "100.0", *(milliwatts(total_parts[part]) for part in PARTS),
                      milliwatts(total_parts["specified"])])
    clock_parts = sum((by_kind[kind] for kind in CLOCK_KINDS), collections.Counter())
    clock_count = sum(count_kind[kind] for kind in CLOCK_KINDS)
    kind_rows.append(["clock network", clock_count, milliwatts(clock_parts["all"]), share(clock_parts["all"], total),
                      *(milliwatts(clock_parts[part]) for part in PARTS), milliwatts(clock_parts["specified"])])
    lines += table(headings, kind_rows, widths)
    flops = by_kind["flops"]
    lines += ["Clock network is the clock tree buffers, dummy loads, delay cells and clock gates. Specified is the",
              "macro power from the configuration, included in mW and not in the internal, switching or leakage columns.",
              f"Flops draw {milliwatts(flops['all'])} mW, of which {milliwatts(flops['internal'])} mW "
              f"({share(flops['internal'], flops['all'])}%) is internal power.", ""]

    # Count the generated cells by name
    def prefix(name):
        return re.sub(r"(_?\d+)$", "", re.match(r"[A-Za-z_]+", name)[0]).rstrip("_")
    for kind in ["clock delay cells", "repair buffers", "port buffers"]:
        groups = collections.defaultdict(list)
        for name, found in kind_of.items():
            if found == kind:
                groups[prefix(name)].append(name)
        if groups:
            counts = ", ".join(f"{group} {len(names)} ({milliwatts(sum(power[name]['all'] for name in names))} mW)"
                               for group, names in sorted(groups.items()))
            lines.append(f"{kind[0].upper() + kind[1:]}: {counts}")
    ports = [name for name, kind in kind_of.items() if kind == "port buffers"]
    port_delay = [name for name in ports if listed[name].startswith("HB")]
    lines.append(f"Port buffers that are HB delay cells: {len(port_delay)} of {len(ports)}")
    lines.append("")

    # Count the delay cells that hold a path
    delay_rows = collections.Counter()
    for name, kind in kind_of.items():
        if kind == "hold cells" or listed[name].startswith("HB"):
            delay_rows[(kind, listed[name])] += 1
    delay_total = sum(delay_rows.values())
    delay_lines = table(["Delay cells", "Master", "Cells"],
                        [[kind, master, cells] for (kind, master), cells in sorted(delay_rows.items())], [20, 24, 7])
    lines += delay_lines + [f"{'total':<20}  {'':>24}  {delay_total:>7}", ""]

    # Sum by unit
    unit_names = sorted({unit for unit in unit_of.values() if unit not in (UNASSIGNED, PHYSICAL_UNIT)})
    unit_names += [unit for unit in (UNASSIGNED, PHYSICAL_UNIT) if unit in unit_of.values()]
    by_unit = collections.defaultdict(lambda: collections.Counter())
    count_unit = collections.Counter()
    matrix = collections.defaultdict(lambda: collections.Counter())
    for name, unit in unit_of.items():
        by_unit[unit].update(power[name])
        count_unit[unit] += 1
        kind = kind_of[name]
        matrix[unit]["clock network" if kind in CLOCK_KINDS and kind != "clock gates" else kind] += power[name]["all"]
    unit_rows = [[unit, count_unit[unit], milliwatts(by_unit[unit]["all"]), share(by_unit[unit]["all"], total),
                  *(milliwatts(matrix[unit][kind]) for kind, _ in MATRIX_KINDS)] for unit in unit_names]
    unit_rows.append(["total", len(unit_of), milliwatts(total), "100.0",
                      *(milliwatts(sum(matrix[unit][kind] for unit in unit_names)) for kind, _ in MATRIX_KINDS)])
    lines += table(["Unit", "Cells", "mW", "Share %", *(heading for _, heading in MATRIX_KINDS)], unit_rows,
                   [24, 7, 9, 7] + [8] * len(MATRIX_KINDS))
    lines.append("The kind columns are in mW, and clock is the clock network without its gates.")
    assigned = ", ".join(f"{'by ' if way == 'name' else ''}{way}{f' at depth {level}' if level else ''} {cells}"
                         for (way, level), cells in sorted(how.items(), key=lambda item: (item[0][0] != "name", item[0])))
    lines += [f"Units by name are the first part of an RTL instance name. A cell without one takes the unit of most of",
              f"its named loads at the first of {arguments.depth} levels that has any, or of its input nets' other loads if it",
              f"drives nothing. Cells by way: {assigned}.", ""]

    # List every instance
    if arguments.instances:
        with open(arguments.instances, "w") as listing:
            listing.write("instance\tcell\tkind\tunit\tassigned_by\ttotal_mw\n")
            for name, cell, _ in rows:
                way, level = assigned_by[name]
                listing.write(f"{name}\t{cell}\t{kind_of[name]}\t{unit_of[name]}\t{way}{f' {level}' if level else ''}\t"
                              f"{power[name]['all'] * 1e3:.6g}\n")
        print(f"power_breakdown: wrote {arguments.instances}", flush=True)

    # Reconcile with the sign-off figures
    lines += [f"{'Sign-off figure':<22} {'Report':>10}  {'Here':>10}", *reconciled]
    others = [f"{figure} {figures[figure]:.3f}" for figure in OTHER_FIGURES if isinstance(figures.get(figure), (int, float))]
    if others:
        lines.append(f"Sign-off groups, not compared: {', '.join(others)} mW")
    return lines, mismatches


def main():
    parser = argparse.ArgumentParser(description="Sum the sign-off power of every instance by cell kind and design unit.")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("design", help="the final .odb, or a DEF")
    parser.add_argument("--report", help="report.json of the same run (default: beside the power folder)")
    parser.add_argument("--config", default=str(ROOT / "signoff" / "tfu.toml"), help="sign-off configuration with the macro power")
    parser.add_argument("--depth", type=int, default=8, help="levels of loads searched for a unit")
    parser.add_argument("--output", help="also write the report to this file")
    parser.add_argument("--instances", help="write the kind and unit of every instance to this file")
    parser.add_argument("--inner", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    # Read the design in a child, since a database that the reader rejects aborts the process
    if not arguments.inner:
        if shutil.which("openroad"):
            command = [shutil.which("openroad"), "-python", "-no_init", "-no_splash", "-exit"]
        elif odb is not None:
            command = [sys.executable]
        else:
            print("power_breakdown: FAIL, neither the odb module nor openroad is available", flush=True)
            return 1
        code = subprocess.run(command + [os.path.abspath(__file__), "--inner", *sys.argv[1:]]).returncode
        if code not in (0, 1):
            print(f"power_breakdown: FAIL, the reader stopped with exit code {code}", flush=True)
            return 1
        return code

    try:
        lines, mismatches = build_report(arguments)
    except Fail as error:
        print(f"power_breakdown: FAIL, {error}", flush=True)
        return 1
    except Exception as error:
        print(f"power_breakdown: FAIL, cannot report: {type(error).__name__}: {error}", flush=True)
        return 1

    for line in lines:
        print(line, flush=True)
    if arguments.output:
        with open(arguments.output, "w") as report:
            report.write("\n".join(lines) + "\n")
        print(f"power_breakdown: wrote {arguments.output}", flush=True)
    if mismatches:
        print(f"power_breakdown: FAIL, {'; '.join(mismatches)}", flush=True)
        return 1
    print("power_breakdown: done", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
