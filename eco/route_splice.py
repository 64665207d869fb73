# ECO route: DEF splice and checks

import argparse
import re
import sys


class DefError(Exception):
    pass


SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
            "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS",
            "PROPERTYDEFINITIONS", "STYLES")
UNNAMED = ("BLOCKAGES", "FILLS", "STYLES")
SECTION_START = re.compile(r"^(%s)\s+(\d+)\s*;\s*$" % "|".join(SECTIONS))
ENTRY_START = re.compile(r"^\s*-\s+(\S+)(\s.*)?$")
CONTINUATION = re.compile(r"^\s+(\+|NEW\b|\(|;)")
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


class Def:
    """A DEF file as its lines, with the entries of each section"""

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.lines = file.read().split("\n")
        if self.lines and self.lines[-1] == "":
            self.lines.pop()
        self.sections = {}
        self.parse()

    def fail(self, number, message):
        raise DefError(f"{self.path}:{number + 1}: {message}: {self.lines[number].strip()[:120]}")

    def parse(self):
        number = 0
        ended = False
        while number < len(self.lines):
            line = self.lines[number]
            match = SECTION_START.match(line)
            if match:
                number = self.parse_section(number, match.group(1), int(match.group(2)))
                continue
            if line.startswith("END DESIGN"):
                ended = True
            elif ended and line.strip():
                self.fail(number, "text after END DESIGN")
            elif not line.strip().endswith(";") and line.strip():
                self.fail(number, "unparsed line")
            number += 1
        if not ended:
            raise DefError(f"{self.path}: no END DESIGN")

    def parse_section(self, first, name, count):
        if name in self.sections:
            self.fail(first, f"second {name} section")
        entries = {}
        order = []
        number = first + 1
        current = None
        while True:
            if number >= len(self.lines):
                self.fail(first, f"{name} section without END")
            line = self.lines[number]
            if line.strip() == f"END {name}":
                break
            match = ENTRY_START.match(line)
            if current is None:
                if not match:
                    self.fail(number, f"unparsed line in {name}")
                key = match.group(1)
                if name in UNNAMED:
                    key = f"{len(order) + 1} {key}"
                if key in entries:
                    self.fail(number, f"second {name} entry {key}")
                current = [number, number]
                entries[key] = current
                order.append(key)
            elif match or not CONTINUATION.match(line):
                self.fail(number, f"unparsed line in {name}")
            current[1] = number
            tokens = line.split()
            if ";" in tokens[:-1] or any(";" in token for token in tokens if token != ";"):
                self.fail(number, f"statement end inside a line in {name}")
            if tokens[-1] == ";":
                current = None
            number += 1
        if current is not None:
            self.fail(number, f"unterminated entry in {name}")
        if len(entries) != count:
            self.fail(first, f"{name} declares {count} entries and holds {len(entries)}")
        self.sections[name] = {"start": first, "end": number, "entries": entries, "order": order}
        return number + 1

    def entries(self, section):
        if section not in self.sections:
            raise DefError(f"{self.path}: no {section} section")
        return self.sections[section]["entries"]

    def text(self, section, key):
        first, last = self.entries(section)[key]
        return "\n".join(self.lines[first:last + 1])

    def section_text(self, section):
        if section not in self.sections:
            return None
        found = self.sections[section]
        return "\n".join(self.lines[found["start"]:found["end"] + 1])


def routed(text):
    return re.search(r"^\s*\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", text, re.M) is not None


def wiring(text):
    match = re.search(r"^\s*\+\s+(ROUTED|FIXED|COVER|SHIELD)\b", text, re.M)
    if not match:
        raise DefError(f"special net without wiring: {text[:80]}")
    return text[match.start():]


def connections(text):
    head = re.split(r"^\s*\+|\s\+\s", text, maxsplit=1, flags=re.M)[0]
    return sorted(CONNECTION.findall(head))


def read_names(path):
    with open(path) as file:
        names = [line.strip() for line in file if line.strip()]
    if not names:
        raise DefError(f"{path}: no net names")
    return names


def splice(arguments):
    full = Def(arguments.full)
    scratch = Def(arguments.routed)
    print(f"route_splice: {full.path}: {len(full.entries('NETS'))} nets; "
          f"{scratch.path}: {len(scratch.entries('NETS'))} nets")
    to_route = read_names(arguments.nets)
    wanted = set(to_route)

    # Check the routed nets
    full_nets = full.entries("NETS")
    scratch_nets = scratch.entries("NETS")
    problems = []
    for name in to_route:
        if name not in full_nets:
            problems.append(f"{name}: not in the full DEF")
        elif routed(full.text("NETS", name)):
            problems.append(f"{name}: already has wires in the full DEF")
        if name not in scratch_nets:
            problems.append(f"{name}: not among the routed DEF's nets")
        elif not routed(scratch.text("NETS", name)):
            problems.append(f"{name}: has no wires in the routed DEF")
    for name in scratch_nets:
        if name not in wanted and routed(scratch.text("NETS", name)):
            problems.append(f"{name}: routed although it was to be held")
        if name not in full_nets:
            problems.append(f"{name}: a net that the full DEF does not have")

    # Take new vias and cells of the routed DEF
    added_vias = added_cells(full, scratch, "VIAS", problems)
    new_cells = added_cells(full, scratch, "COMPONENTS", problems)
    for name in to_route:
        if name in full_nets and name in scratch_nets:
            before = connections(full.text("NETS", name))
            after = [pin for pin in connections(scratch.text("NETS", name)) if pin[0] not in new_cells]
            if before != after:
                problems.append(f"{name}: its pins differ between the DEFs")
    if problems:
        for problem in problems[:50]:
            print(f"route_splice: {problem}", file=sys.stderr)
        raise DefError(f"{len(problems)} problems, the DEFs are not spliced")

    # Replace the routed nets' entries
    replaced = {}
    for name in to_route:
        first, last = full_nets[name]
        replaced[first] = (last, scratch.text("NETS", name).split("\n"))
    inserts = {}
    for section, names in (("VIAS", added_vias), ("COMPONENTS", new_cells)):
        if names:
            found = full.sections[section]
            inserts[found["end"]] = [scratch.text(section, name) for name in names]
            replaced[found["start"]] = (found["start"], [
                f"{section} {len(found['entries']) + len(names)} ;"])
    output = []
    number = 0
    while number < len(full.lines):
        if number in inserts:
            output.extend(inserts[number])
        if number in replaced:
            last, text = replaced[number]
            output.extend(text)
            number = last + 1
            continue
        output.append(full.lines[number])
        number += 1
    with open(arguments.output, "w") as file:
        file.write("\n".join(output) + "\n")
    print(f"route_splice: {len(to_route)} nets spliced, {len(added_vias)} vias and "
          f"{len(new_cells)} cells added, written to {arguments.output}")


def added_cells(full, scratch, section, problems):
    before = full.entries(section)
    after = scratch.entries(section)
    added = []
    for name in scratch.sections[section]["order"]:
        if name not in before:
            added.append(name)
        elif scratch.text(section, name) != full.text(section, name):
            problems.append(f"{section} {name}: changed by the route")
    for name in before:
        if name not in after:
            problems.append(f"{section} {name}: lost by the route")
    return added


def read_census(path):
    census = {}
    with open(path) as file:
        for number, line in enumerate(file):
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit():
                raise DefError(f"{path}:{number + 1}: unparsed census line: {line.strip()}")
            census[fields[0]] = int(fields[1])
    return census


def route_log(path, strict=True):
    """Violations after each iteration of each detailed route in a log"""
    with open(path) as file:
        text = file.read()
    runs = []
    current = None
    iteration = None
    for line in text.split("\n"):
        if "DRT-0194] Start detail routing" in line:
            current = []
            runs.append(current)
            iteration = None
        match = re.search(r"DRT-0195\] Start (\d+)\w* (\w+ ?\w*) iteration", line)
        if match:
            iteration = f"{match.group(1)} ({match.group(2)})"
        match = re.search(r"DRT-0199\]\s+Number of violations = (\d+)", line)
        if match:
            if current is None or iteration is None:
                raise DefError(f"{path}: violation count outside a detailed route")
            current.append((iteration, int(match.group(1))))
        match = re.search(r"eco_route_nets: detailed route in (\d+) s, (\d+) violations", line)
        if match:
            if current is None:
                raise DefError(f"{path}: detailed route end without a start")
            current.append(("end", int(match.group(2)), int(match.group(1))))
    antenna = re.search(r"eco_route_nets: (\d+) nets with antenna violations after (\d+) repair rounds", text)
    layers = re.search(r"eco_route_nets: antenna rules on (\d+) layers", text)
    lines = []
    for index, run in enumerate(runs):
        lines.append(f"detailed route {index + 1}: violations per iteration")
        for entry in run:
            if entry[0] == "end":
                lines.append(f"  end: {entry[1]} violations, {entry[2]} s")
            else:
                lines.append(f"  iteration {entry[0]}: {entry[1]}")
    complete = bool(runs) and all(run and run[-1][0] == "end" for run in runs) and antenna and layers
    if not complete:
        if strict:
            raise DefError(f"{path}: the router's log has no complete detailed route and antenna result")
        lines.append("the router's log ends before its detailed route and antenna check are complete")
        return lines, None
    final = runs[-1][-1][1]
    lines.append(f"violations at the end: {final}")
    peaks = [float(peak) for peak in re.findall(r"peak = ([\d.]+) \(MB\)", text)]
    if peaks:
        lines.append(f"router's peak memory: {max(peaks) / 1024:.1f} GB")
    lines.append(f"antenna rules in the technology: on {layers.group(1)} layers"
                 + ("" if int(layers.group(1)) else " (check_antennas has nothing to check)"))
    lines.append(f"antenna repair rounds: {antenna.group(2)}, nets with antenna violations: {antenna.group(1)}")
    return lines, (final, int(antenna.group(1)))


def log_report(arguments):
    lines, result = route_log(arguments.log, strict=False)
    lines.append("result: FAIL (the router's step stopped)")
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"route_splice: {line}")


def check(arguments):
    full = Def(arguments.full)
    output = Def(arguments.output)
    scratch = Def(arguments.routed)
    to_route = set(read_names(arguments.nets))
    report = []
    failures = []

    # Compare every net's entry
    full_nets = full.entries("NETS")
    out_nets = output.entries("NETS")
    differing = []
    for name in full_nets:
        if name not in out_nets:
            differing.append(name)
        elif name in to_route:
            if output.text("NETS", name) != scratch.text("NETS", name):
                differing.append(name)
        elif output.text("NETS", name) != full.text("NETS", name):
            differing.append(name)
    extra = [name for name in out_nets if name not in full_nets]
    held = len(full_nets) - len(to_route)
    unrouted = [name for name in to_route if name not in out_nets or not routed(output.text("NETS", name))]
    report.append(f"nets routed: {len(to_route)}")
    report.append(f"nets kept: {held}, each compared by its whole DEF entry")
    report.append(f"nets whose entry differs from the input's (kept) or the router's (routed): {len(differing)}")
    report.extend(f"  {name}" for name in differing)
    report.append(f"nets not in the input: {len(extra)}")
    report.extend(f"  {name}" for name in extra)
    report.append(f"routed nets without wires: {len(unrouted)}")
    report.extend(f"  {name}" for name in unrouted)
    if differing or extra or unrouted:
        failures.append("net wiring")

    # Compare the supply nets' wiring
    # global_connect joins the fill to the supply nets, and their DEF entries
    # then list their pins as ( * VDD ), so only the wiring is compared.
    full_special = full.entries("SPECIALNETS")
    out_special = output.entries("SPECIALNETS")
    changed = [name for name in full_special
               if name not in out_special or wiring(full.text("SPECIALNETS", name)) != wiring(output.text("SPECIALNETS", name))]
    changed += [name for name in out_special if name not in full_special]
    report.append(f"special nets whose wiring differs: {len(changed)}")
    report.extend(f"  {name}" for name in changed)
    if changed:
        failures.append("special nets")

    # Compare the other sections
    for section in ("NONDEFAULTRULES", "PINS", "BLOCKAGES", "REGIONS", "GROUPS"):
        same = full.section_text(section) == output.section_text(section)
        report.append(f"section {section}: {'equal' if same else 'DIFFERS'}")
        if not same:
            failures.append(section)
    header = [line for line in full.lines if line.startswith(("ROW ", "TRACKS ", "GCELLGRID ", "DIEAREA ", "UNITS "))]
    same = header == [line for line in output.lines if line.startswith(("ROW ", "TRACKS ", "GCELLGRID ", "DIEAREA ", "UNITS "))]
    report.append(f"die, rows and tracks: {'equal' if same else 'DIFFER'}")
    if not same:
        failures.append("rows and tracks")
    for section in ("VIAS", "COMPONENTS"):
        missing = []
        for name in full.entries(section):
            if name not in output.entries(section) or output.text(section, name) != full.text(section, name):
                missing.append(name)
        added = [name for name in output.entries(section) if name not in full.entries(section)]
        report.append(f"section {section}: {len(missing)} entries lost or changed, {len(added)} added")
        report.extend(f"  {name}" for name in missing[:20])
        if missing:
            failures.append(section)
        if section == "COMPONENTS":
            strange = [name for name in added if name not in scratch.entries(section)
                       and not re.search(r"\sFILLER\S*_ASAP7_75t_\w+\s", output.text(section, name))]
            report.append(f"  added cells other than fill and the router's: {len(strange)}")
            if strange:
                failures.append("added cells")

    # Compare the census
    before = read_census(arguments.census_in)
    after = read_census(arguments.census_out)
    report.append("census: input, output")
    for key in before:
        if key not in after:
            raise DefError(f"{arguments.census_out}: no {key}")
        note = ""
        if before[key] != after[key] and key not in ("fill_cells", "block_vias"):
            note = "  DIFFERS"
            failures.append(f"census {key}")
        report.append(f"  {key}: {before[key]}, {after[key]}{note}")

    # Summarize the router's log
    lines, (final, antenna_nets) = route_log(arguments.log)
    report.extend(lines)
    if final > 0:
        failures.append("router violations")
    if antenna_nets > 0:
        failures.append("antennas")

    report.append(f"result: {'FAIL (' + ', '.join(failures) + ')' if failures else 'pass'}")
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")
    for line in report:
        if not line.startswith("  "):
            print(f"route_splice: {line}")
    if failures:
        raise DefError(f"check failed: {', '.join(failures)}; see {arguments.report}")


def main():
    parser = argparse.ArgumentParser(description="ECO route: DEF splice and checks")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--full", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("log")
    command.add_argument("--log", required=True)
    command.add_argument("--report", required=True)
    command = commands.add_parser("check")
    command.add_argument("--full", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--census-in", required=True)
    command.add_argument("--census-out", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        {"splice": splice, "log": log_report, "check": check}[arguments.command](arguments)
    except (DefError, OSError) as error:
        print(f"route_splice: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
