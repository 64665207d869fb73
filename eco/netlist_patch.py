#!/usr/bin/env python3
"""Functional netlist patch between two syntheses"""

import argparse
import concurrent.futures
import gzip
import hashlib
import random
import re
import subprocess
import sys
from pathlib import Path

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# Liberty functions of the combinational cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cell["sequential"] = True
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(M ^ {primary()})"
        elif token == "(":
            value = f"({expression()})"
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    source = expression()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {text}")
    return eval(f"lambda v, M: {source}"), source


# Structural Verilog from Yosys
class Netlist:
    def __init__(self, path, cells):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = {}
        text = Path(path).read_text()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if match:
                names = self.expand(match.group(4), match.group(2), match.group(3))
                (self.inputs if match.group(1) == "input" else self.outputs).extend(names)
                continue
            if statement.startswith("wire ") or statement.startswith("assign "):
                if statement.startswith("assign "):
                    raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: cannot read statement: {statement[:120]}")
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", connections, re.S):
                pins[pin] = self.bits(expression)
            self.instances[name] = (master, pins)
            cell = cells.get(master)
            outputs = cell["outputs"] if cell else None
            for pin, nets in pins.items():
                is_output = (pin in outputs) if outputs is not None else pin.endswith("_out")
                for net in nets:
                    if net is None:
                        continue
                    if is_output:
                        if net in self.driver:
                            raise ValueError(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def expand(name, high, low):
        name = name.lstrip("\\")
        if high is None:
            return [name]
        step = -1 if int(high) >= int(low) else 1
        return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]

    @staticmethod
    def bits(expression):
        expression = expression.strip()
        if not expression:
            return [None]
        if expression.startswith("{"):
            parts = [part.strip() for part in expression.strip("{} \n").split(",")]
        else:
            parts = [expression]
        result = []
        for part in parts:
            match = re.match(r"\\(\S+)\s*(\[\d+\])?$", part)
            if match:
                result.append(match.group(1) + (match.group(2) or ""))
            elif re.match(r"[\w$]+(\[\d+\])?$", part):
                result.append(part)
            else:
                raise ValueError(f"cannot read connection {part}")
        return result


def base_name(name):
    return name.split("$_")[0]


def is_sequential(netlist, cells, name):
    master = netlist.instances[name][0]
    return master not in cells or cells[master]["sequential"]


# Leaf values, the same in both designs for the same register or port
def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


class Evaluator:
    def __init__(self, netlist, cells, functions):
        self.netlist = netlist
        self.cells = cells
        self.functions = functions
        self.value = {}
        self.shape = {}
        for port in netlist.inputs:
            self.value[port] = leaf_value("port:" + port)
            self.shape[port] = "port:" + port

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if is_sequential(self.netlist, self.cells, name):
            return f"{base_name(name)}/{pin}"
        return None

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise ValueError(f"net {current} has no driver")
            name, pin = driver
            leaf = self.leaf_key(current)
            if leaf:
                self.value[current] = leaf_value(leaf)
                self.shape[current] = leaf
                stack.pop()
                continue
            master, pins = self.netlist.instances[name]
            inputs = self.cells[master]["inputs"]
            missing = [pins[i][0] for i in inputs if pins[i][0] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            values = {i: self.value[pins[i][0]] for i in inputs}
            function = self.functions[(master, pin)]
            self.value[current] = function(values, MASK) & MASK
            shape = master + "(" + ",".join(f"{i}={self.shape[pins[i][0]]}" for i in inputs) + ")"
            self.shape[current] = hashlib.sha1(shape.encode()).hexdigest()
            stack.pop()
        return self.value[net]


def endpoints(netlist, cells):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if not is_sequential(netlist, cells, name):
            continue
        inputs = cells[master]["inputs"] if master in cells else [p for p in pins if not p.endswith("_out")]
        for pin in inputs:
            for index, net in enumerate(pins.get(pin, [])):
                if net is not None:
                    points[f"{base_name(name)}/{pin}/{index}"] = (name, pin, index, net)
    for port in netlist.outputs:
        points[f"port:{port}"] = (None, port, 0, port)
    return points


def identifier(key):
    return "\\" + key + " "


def cone_verilog(module, keys, netlist, evaluator, points, cells, sources):
    def identifier(key):
        if key.startswith("n:"):
            key = module + key[1:]
        return "\\" + key + " "

    leaves = set()
    lines = []
    done = set()
    stack = [points[key][3] for key in keys]
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        if net in netlist.inputs:
            leaves.add("port:" + net)
            lines.append(f"  assign {identifier('n:' + net)} = {identifier('port:' + net)};")
            continue
        leaf = evaluator.leaf_key(net)
        if leaf:
            leaves.add(leaf)
            lines.append(f"  assign {identifier('n:' + net)} = {identifier(leaf)};")
            continue
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        source = sources[(master, pin)]
        for input_pin in cells[master]["inputs"]:
            source = source.replace(f"v['{input_pin}']", identifier("n:" + pins[input_pin][0]))
            stack.append(pins[input_pin][0])
        source = source.replace("M ^ ", "~").replace("(M)", "(1'b1)").replace(" M ", " 1'b1 ")
        if source == "M":
            source = "1'b1"
        lines.append(f"  assign {identifier('n:' + net)} = {source};")
    for key in keys:
        lines.append(f"  assign {identifier('out:' + key)} = {identifier('n:' + points[key][3])};")
    return leaves, lines


def prove_point(job):
    folder, index = job
    log = folder / f"point_{index}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p",
                             f"read_verilog {folder}/point_{index}.v; "
                             f"miter -equiv -flatten -make_outputs gold gate miter; "
                             f"sat -prove trigger 0 miter"], capture_output=True, text=True)
    text = log.read_text() if log.exists() else ""
    if result.returncode != 0 or "SAT proof finished" not in text:
        return index, None
    return index, "SUCCESS" in text


def prove(keys, old, new, old_eval, new_eval, old_points, new_points, cells, sources, folder):
    folder = folder / "prove"
    folder.mkdir(exist_ok=True)
    for stale in folder.glob("point_*"):
        stale.unlink()
    for index, key in enumerate(keys):
        old_leaves, old_lines = cone_verilog("gold", [key], old, old_eval, old_points, cells, sources)
        new_leaves, new_lines = cone_verilog("gate", [key], new, new_eval, new_points, cells, sources)
        leaves = sorted(old_leaves | new_leaves)
        with open(folder / f"point_{index}.v", "w") as out:
            for module, lines in (("gold", old_lines), ("gate", new_lines)):
                ports = [identifier(leaf) for leaf in leaves] + [identifier("out:" + key)]
                out.write(f"module {module} ({', '.join(ports)});\n")
                for leaf in leaves:
                    out.write(f"  input {identifier(leaf)};\n")
                out.write(f"  output {identifier('out:' + key)};\n")
                nets = sorted({line.split()[1] for line in lines if line.split()[1].startswith("\\" + module + ":")})
                for net in nets:
                    out.write(f"  wire {net} ;\n")
                out.write("\n".join(lines) + "\nendmodule\n\n")
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        verdicts = dict(pool.map(prove_point, [(folder, index) for index in range(len(keys))]))
    undecided = [keys[index] for index, verdict in verdicts.items() if verdict is None]
    if undecided:
        raise SystemExit(f"netlist_patch: no verdict for {len(undecided)} points, such as {undecided[0]}, "
                         f"see {folder}")
    return sorted(key for index, key in enumerate(keys) if not verdicts[index])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist that the database was built from")
    parser.add_argument("new", help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="edit list for the database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--scope", nargs="+", required=True, help="instance prefixes of the patched modules")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    # Read both syntheses
    cells = read_liberty(args.liberty)
    functions = {}
    sources = {}
    for master, cell in cells.items():
        for pin, text in cell["outputs"].items():
            if text is not None and not cell["sequential"]:
                functions[(master, pin)], sources[(master, pin)] = compile_function(text)
    print(f"netlist_patch: {len(functions)} cell functions from {len(args.liberty)} Liberty files")
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    print(f"netlist_patch: {len(old.instances)} and {len(new.instances)} instances")

    # Registers, clock gates and macros must be the same
    old_state = {base_name(n) for n in old.instances if is_sequential(old, cells, n)}
    new_state = {base_name(n) for n in new.instances if is_sequential(new, cells, n)}
    if old_state != new_state:
        added = sorted(new_state - old_state)
        removed = sorted(old_state - new_state)
        raise SystemExit(f"netlist_patch: state elements differ, added {added[:10]}, removed {removed[:10]}")
    print(f"netlist_patch: {len(new_state)} registers, clock gates and macros in both")

    # Compare every endpoint by random simulation
    old_points = endpoints(old, cells)
    new_points = endpoints(new, cells)
    if set(old_points) != set(new_points):
        raise SystemExit("netlist_patch: endpoint pins differ: "
                         + " ".join(sorted(set(old_points) ^ set(new_points))[:10]))
    old_eval = Evaluator(old, cells, functions)
    new_eval = Evaluator(new, cells, functions)
    changed = []
    restructured = 0
    for key in sorted(new_points):
        old_net = old_points[key][3]
        new_net = new_points[key][3]
        old_value = old_eval.evaluate(old_net)
        new_value = new_eval.evaluate(new_net)
        if old_value != new_value:
            changed.append(key)
        elif old_eval.shape[old_net] != new_eval.shape[new_net]:
            restructured += 1
    print(f"netlist_patch: {len(new_points)} endpoints, {len(changed)} differ in random simulation, "
          f"{restructured} of the others are mapped differently")

    # Prove or refute every endpoint that is mapped differently
    # Random simulation misses a change that shows only under many conditions
    # at once, such as a read of one counter on the edge after its load, so
    # every endpoint whose cone is not the same cells in the same order goes
    # through Yosys's equivalence prover.
    # Only registers of the patched modules can change their next state, so
    # the others are left to the sign-off's equivalence check.
    suspects = [key for key in sorted(new_points)
                if old_eval.shape[old_points[key][3]] != new_eval.shape[new_points[key][3]]
                and (key.startswith(tuple(args.scope)) or "." not in key.split("/")[0])]
    for key in changed:
        if key not in suspects:
            raise SystemExit(f"netlist_patch: {key} changed outside the patched modules")
    proven_changed = prove(suspects, old, new, old_eval, new_eval, old_points, new_points,
                           cells, sources, Path(args.patch).parent)
    missed = sorted(set(changed) - set(proven_changed))
    if missed:
        raise SystemExit(f"netlist_patch: the prover calls {missed[:5]} equal, which simulation refuted")
    print(f"netlist_patch: {len(suspects)} endpoints of the patched modules proved or refuted, "
          f"{len(proven_changed)} changed in function")
    changed = proven_changed

    # Index the old design's nets by their structure
    old_by_shape = {}
    for net in old_eval.shape:
        driver = old.driver.get(net)
        if driver is None:
            continue
        old_by_shape.setdefault(old_eval.shape[net], net)

    # Copy each changed endpoint's cone, down to nets that the old design has
    edits = []
    created = {}
    reused = {}
    counter = [0]

    def reference(net):
        if net in new.inputs:
            return f"port {net}"
        shape = new_eval.shape[net]
        if shape in old_by_shape:
            old_net = old_by_shape[shape]
            name, pin = old.driver[old_net]

            # Take a buffer's input, since the flow removes synthesis buffers
            while old.instances[name][0].startswith("BUF"):
                old_net = old.instances[name][1]["A"][0]
                if old_net in old.inputs:
                    return f"port {old_net}"
                name, pin = old.driver[old_net]
            reused[old_net] = (name, pin)
            return f"pin {name} {pin}"
        if net in created:
            return f"new {created[net]}"
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        if master.startswith("TIE"):
            raise SystemExit(f"netlist_patch: constant {net} is not in the old design")
        counter[0] += 1
        cell_name = f"eco_{counter[0]}"
        created[net] = cell_name + "_" + pin
        edits.append(f"cell {cell_name} {master}")
        edits.append(f"output {cell_name} {pin} {created[net]}")
        for input_pin in cells[master]["inputs"]:
            edits.append(f"input {cell_name} {input_pin} {reference(pins[input_pin][0])}")
        return f"new {created[net]}"

    for key in changed:
        name, pin, index, net = new_points[key]
        if name is None:
            raise SystemExit(f"netlist_patch: output port {pin} changed, which the edit list cannot express")
        old_name = old_points[key][0]
        edits.append(f"endpoint {old_name} {pin} {reference(net)}")

    Path(args.patch).write_text("".join(line + "\n" for line in edits))
    cells_added = sum(1 for line in edits if line.startswith("cell "))

    # Old gates that the rewiring leaves without loads, as the database's
    # sweep removes them; the database can differ by its repair buffers
    loads = {net: len(pins) for net, pins in old.loads.items()}
    for port in old.outputs:
        loads[port] = loads.get(port, 0) + 1
    for net in reused:
        loads[net] = loads.get(net, 0) + 1
    queue = []
    for key in changed:
        net = old_points[key][3]
        loads[net] -= 1
        queue.append(net)
    retired = set()
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net not in old.driver:
            continue
        name = old.driver[net][0]
        if name in retired or is_sequential(old, cells, name):
            continue
        master, pins = old.instances[name]
        if any(loads.get(other, 0) > 0 for pin in cells[master]["outputs"] for other in pins.get(pin, []) if other):
            continue
        retired.add(name)
        for pin in cells[master]["inputs"]:
            for other in pins.get(pin, []):
                if other:
                    loads[other] -= 1
                    queue.append(other)
    with open(args.report, "w") as report:
        report.write(f"old netlist: {args.old}\nnew netlist: {args.new}\n")
        report.write(f"random patterns: {PATTERNS}\n")
        report.write(f"endpoints: {len(new_points)}\n")
        report.write(f"endpoints changed in function: {len(changed)}\n")
        report.write(f"endpoints mapped differently with the same function: {restructured}\n")
        report.write(f"cells copied from the new netlist: {cells_added}\n")
        report.write(f"old nets reused: {len(reused)}\n")
        report.write(f"old cells retired in the synthesized netlist: {len(retired)}\n\n")
        groups = {}
        for key in changed:
            group = re.sub(r"\[\d+\]", "[*]", key.rsplit("/", 1)[0])
            groups[group] = groups.get(group, 0) + 1
        report.write("changed endpoints by group:\n")
        for group, count in sorted(groups.items()):
            report.write(f"  {count:4d}  {group}\n")
    print(f"netlist_patch: {len(changed)} endpoints rewired, {cells_added} cells copied, "
          f"{len(reused)} old nets reused, {len(retired)} old cells retired, edit list {args.patch}")


if __name__ == "__main__":
    main()
