#!/usr/bin/env python3
"""Edit list of the counter patch"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_patch import (Evaluator, Netlist, base_name, compile_function, endpoints,  # noqa: E402
                           is_sequential, prove, read_liberty)


# Registers by their RTL name
class Registers:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.by_name = {}
        for name in netlist.instances:
            if is_sequential(netlist, cells, name):
                self.by_name.setdefault(base_name(name), name)

    def __getitem__(self, name):
        if name not in self.by_name:
            raise SystemExit(f"delta_patch: no register or clock gate {name} in the old netlist")
        return self.by_name[name]


# Old-design signal of each input of the delta module
def input_references(registers, old):
    references = {}

    def output_of(register, pin="QN"):
        return ("pin", registers[register], pin)

    # Take the request from its register, ahead of release 1.1's hold delay
    # cell and inverter, which leave the load decode too little of the
    # axi_clk to core_clk period
    references["clear_request_n"] = output_of("axi_regs.clear_request")
    references["clear_seen_n"] = output_of("counters.clear_seen")
    references["core_reset_n"] = output_of("core_reset")
    references["axi_reset_n"] = output_of("axi_reset")
    references["address_held_n"] = output_of("axi_regs.address_held")
    references["data_held_n"] = output_of("axi_regs.data_held")
    references["awready_n"] = output_of("axi_regs.axi_awready")
    references["wready_n"] = output_of("axi_regs.axi_wready")
    for bit in range(10):
        references[f"held_address_n[{bit}]"] = output_of(f"axi_regs.held_address[{bit}]")
        references[f"axi_awaddr_word[{bit}]"] = ("port", f"axi_awaddr[{bit + 2}]")
        references[f"axi_araddr_word[{bit}]"] = ("port", f"axi_araddr[{bit + 2}]")
    for bit in range(32):
        references[f"held_data_n[{bit}]"] = output_of(f"axi_regs.held_data[{bit}]")
        references[f"rdata_next[{bit}]"] = ("pinnet", registers[f"axi_regs.axi_rdata[{bit}]"], "D")
    for bit in range(4):
        references[f"held_strobe_n[{bit}]"] = output_of(f"axi_regs.held_strobe[{bit}]")
        references[f"axi_wstrb[{bit}]"] = ("port", f"axi_wstrb[{bit}]")
    for port in ("axi_aresetn", "axi_awvalid", "axi_wvalid"):
        references[port] = ("port", port)
    # Synthesis merged the three result-transfer events into one register
    for counter, register in enumerate((0, 3, 3, 3, 4, 5)):
        references[f"event_pending_n[{counter}]"] = output_of(f"counters.event_pending[{register}]")
    for bit in range(3):
        references[f"border_pending_n[{bit}]"] = output_of(f"counters.border_pending[{bit}]")
        references[f"flag_pending_n[{bit}]"] = output_of(f"counters.flag_pending[{bit}]")
    for counter in range(6):
        for bit in range(32):
            name = (f"counters.counter[{counter}].low[{bit}]" if bit < 8
                    else f"counters.counter[{counter}].high[{bit - 8}]")
            references[f"count_n[{32 * counter + bit}]"] = output_of(name)
            references[f"count_next[{32 * counter + bit}]"] = ("pinnet", registers[name], "D")
        for half, gate in enumerate(("low_gate", "high_gate")):
            references[f"gate_enable[{2 * counter + half}]"] = \
                ("pinnet", registers[f"counters.counter[{counter}].{gate}.gate"], "ENA")
    references["bresp_next"] = ("pinnet", registers["axi_regs.axi_bresp[1]"], "D")
    references["request_next"] = ("pinnet", registers["axi_regs.clear_request"], "D")
    return references


# What each output of the delta module replaces
def output_actions(registers, old):
    actions = {}
    name, pin = old.driver["axi_regs.clear_request"]
    actions["clear_only"] = ("move", name, pin, [(registers["counters.clear_seen"], "D")])
    for counter in range(6):
        for bit in range(32):
            register = (f"counters.counter[{counter}].low[{bit}]" if bit < 8
                        else f"counters.counter[{counter}].high[{bit - 8}]")
            actions[f"count_next_eco[{32 * counter + bit}]"] = ("endpoint", registers[register], "D")
        for half, gate in enumerate(("low_gate", "high_gate")):
            actions[f"gate_enable_eco[{2 * counter + half}]"] = \
                ("endpoint", registers[f"counters.counter[{counter}].{gate}.gate"], "ENA")
    for bit in range(32):
        actions[f"rdata_next_eco[{bit}]"] = ("endpoint", registers[f"axi_regs.axi_rdata[{bit}]"], "D")
    actions["bresp_next_eco"] = ("endpoint", registers["axi_regs.axi_bresp[1]"], "D")
    actions["request_next_eco"] = ("endpoint", registers["axi_regs.clear_request"], "D")
    return actions


def synthesize(source, liberty, dont_use, folder):
    netlist = folder / "delta_netlist.v"
    log = folder / "delta_yosys.log"
    libraries = " ".join(f"-liberty {path}" for path in liberty)
    excluded = " ".join(f"-dont_use {pattern}" for pattern in dont_use)
    cell_views = "; ".join(f"read_liberty -lib {path}" for path in liberty)
    script = (f"{cell_views}; read_verilog -sv {source}; synth -flatten -top tfu_eco_delta; "
              f"abc {libraries} {excluded} -D 889; opt_clean -purge; "
              f"insbuf -buf BUFx2_ASAP7_75t_L A Y; opt_clean -purge; "
              f"check -assert; stat; write_verilog -noattr -noexpr -nohex -nodec {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"delta_patch: Yosys failed on {source}, see {log}\n{result.stderr[-2000:]}")
    print(f"delta_patch: synthesized {source} to {netlist}")
    return netlist


# Connections of the old netlist with the delta applied
def index(netlist, cells):
    netlist.driver = {}
    netlist.loads = {}
    for name, (master, pins) in netlist.instances.items():
        outputs = cells[master]["outputs"] if master in cells else None
        for pin, nets in pins.items():
            is_output = (pin in outputs) if outputs is not None else pin.endswith("_out")
            for net in nets:
                if net is None:
                    continue
                if is_output:
                    if net in netlist.driver:
                        raise SystemExit(f"delta_patch: net {net} has two drivers after the patch")
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads.setdefault(net, []).append((name, pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist that the database was built from")
    parser.add_argument("new", help="netlist of the patched RTL")
    parser.add_argument("--delta", required=True, help="RTL of the patch logic")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell functions for the comparison")
    parser.add_argument("--map-liberty", nargs="+", required=True, help="cells for mapping the patch logic")
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--scope", nargs="+", required=True, help="instance prefixes of the patched modules")
    parser.add_argument("--patch", required=True, help="edit list for the database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    folder = Path(args.patch).parent
    folder.mkdir(parents=True, exist_ok=True)

    # Read the netlists
    cells = read_liberty(args.liberty)
    functions = {}
    sources = {}
    for master, cell in cells.items():
        for pin, text in cell["outputs"].items():
            if text is not None and not cell["sequential"]:
                functions[(master, pin)], sources[(master, pin)] = compile_function(text)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    delta = Netlist(synthesize(args.delta, args.map_liberty, args.dont_use, folder), cells)
    for name, (master, _) in delta.instances.items():
        if master not in cells or cells[master]["sequential"]:
            raise SystemExit(f"delta_patch: patch cell {name} ({master}) is not combinational")
    print(f"delta_patch: {len(old.instances)} old and {len(new.instances)} new instances, "
          f"{len(delta.instances)} patch cells")

    registers = Registers(old, cells)
    references = input_references(registers, old)
    actions = output_actions(registers, old)
    missing = sorted(set(delta.inputs) ^ set(references))
    if missing:
        raise SystemExit(f"delta_patch: patch inputs and references differ: {missing[:10]}")
    missing = sorted(set(delta.outputs) ^ set(actions))
    if missing:
        raise SystemExit(f"delta_patch: patch outputs and actions differ: {missing[:10]}")

    # Old-netlist net of each patch input
    def old_net(reference):
        kind, name = reference[0], reference[1]
        if kind == "port":
            if name not in old.inputs:
                raise SystemExit(f"delta_patch: no input port {name}")
            return name
        pins = old.instances[name][1]
        if reference[2] not in pins or pins[reference[2]][0] is None:
            raise SystemExit(f"delta_patch: {name}/{reference[2]} is unconnected")
        return pins[reference[2]][0]

    input_nets = {port: old_net(reference) for port, reference in references.items()}

    # Edit list: moves, then cells, then rewired pins
    # A net that a patch input names keeps its own connections until every
    # cell is in, so the cells read the old next values.
    new_net = {}
    for net in delta.driver:
        if net not in delta.inputs:
            new_net[net] = f"eco_delta_{len(new_net)}"
    edits = []
    for port, action in actions.items():
        if action[0] == "move":
            _, name, pin, kept = action
            if port not in new_net:
                raise SystemExit(f"delta_patch: patch output {port} has no driving cell")
            edits.append(f"move {name} {pin} {new_net[port]} " + " ".join(f"{n} {p}" for n, p in kept))

    def signal(net):
        if net in references:
            reference = references[net]
            return " ".join(reference)
        return f"new {new_net[net]}"

    cell_names = {}
    for name, (master, pins) in sorted(delta.instances.items()):
        cell_names[name] = f"eco_{len(cell_names) + 1}"
        edits.append(f"cell {cell_names[name]} {master}")
        for pin in cells[master]["outputs"]:
            if pin in pins:
                edits.append(f"output {cell_names[name]} {pin} {new_net[pins[pin][0]]}")
        for pin in cells[master]["inputs"]:
            net = pins[pin][0]
            if net is None or (net not in references and net not in new_net):
                raise SystemExit(f"delta_patch: patch cell {name} pin {pin} reads a constant or nothing")
            edits.append(f"input {cell_names[name]} {pin} {signal(net)}")
    for port, action in actions.items():
        if action[0] == "endpoint":
            edits.append(f"endpoint {action[1]} {action[2]} new {new_net[port]}")
    Path(args.patch).write_text("".join(line + "\n" for line in edits))
    print(f"delta_patch: {len(cell_names)} cells, "
          f"{sum(1 for a in actions.values() if a[0] == 'endpoint')} rewired pins, "
          f"{sum(1 for a in actions.values() if a[0] == 'move')} moved fanouts, edit list {args.patch}")

    # Apply the same edits to the old netlist
    patched = Netlist.__new__(Netlist)
    patched.inputs = list(old.inputs)
    patched.outputs = list(old.outputs)
    patched.instances = {name: (master, {pin: list(nets) for pin, nets in pins.items()})
                         for name, (master, pins) in old.instances.items()}

    def patched_net(net):
        return input_nets[net] if net in input_nets else "eco:" + new_net[net]

    for port, action in actions.items():
        if action[0] == "move":
            _, name, pin, kept = action
            source = old.instances[name][1][pin][0]
            for load, load_pin in old.loads.get(source, []):
                if (load, load_pin) not in kept:
                    patched.instances[load][1][load_pin] = [patched_net(port)]
    for name, (master, pins) in delta.instances.items():
        patched.instances["eco:" + name] = (master, {pin: [patched_net(nets[0])] for pin, nets in pins.items()})
    for port, action in actions.items():
        if action[0] == "endpoint":
            patched.instances[action[1]][1][action[2]] = [patched_net(port)]
    index(patched, cells)

    # Compare the patched netlist with the patched RTL's synthesis
    patched_points = endpoints(patched, cells)
    new_points = endpoints(new, cells)
    if set(patched_points) != set(new_points):
        raise SystemExit("delta_patch: endpoint pins differ: "
                         + " ".join(sorted(set(patched_points) ^ set(new_points))[:10]))
    patched_eval = Evaluator(patched, cells, functions)
    new_eval = Evaluator(new, cells, functions)
    differ = []
    for key in sorted(new_points):
        if patched_eval.evaluate(patched_points[key][3]) != new_eval.evaluate(new_points[key][3]):
            differ.append(key)
    print(f"delta_patch: {len(new_points)} endpoints, {len(differ)} differ in random simulation")
    if differ:
        raise SystemExit(f"delta_patch: the patched netlist differs from the patched RTL at {differ[:10]}")
    suspects = [key for key in sorted(new_points)
                if patched_eval.shape[patched_points[key][3]] != new_eval.shape[new_points[key][3]]
                and (key.startswith(tuple(args.scope)) or "." not in key.split("/")[0])]
    refuted = prove(suspects, patched, new, patched_eval, new_eval, patched_points, new_points,
                    cells, sources, folder)
    print(f"delta_patch: {len(suspects)} endpoints of the patched modules proved, {len(refuted)} refuted")
    if refuted:
        raise SystemExit(f"delta_patch: the prover finds the patched netlist different at {refuted[:10]}")

    # Report
    masters = {}
    for master, _ in delta.instances.values():
        masters[master] = masters.get(master, 0) + 1
    groups = {}
    for action in actions.values():
        if action[0] == "endpoint":
            group = re.sub(r"\[\d+\]", "[*]", base_name(action[1])) + "/" + action[2]
            groups[group] = groups.get(group, 0) + 1
    with open(args.report, "w") as report:
        report.write(f"old netlist: {args.old}\nnew netlist: {args.new}\npatch logic: {args.delta}\n")
        report.write(f"patch cells: {len(delta.instances)}\n")
        report.write(f"endpoints compared by random simulation: {len(new_points)}, differing: 0\n")
        report.write(f"endpoints of the patched modules proved equal: {len(suspects)}, refuted: 0\n")
        report.write("fanouts moved:\n")
        for port, action in actions.items():
            if action[0] == "move":
                report.write(f"  {action[1]}/{action[2]} to {port}, except "
                             + ", ".join(f"{n}/{p}" for n, p in action[3]) + "\n")
        report.write("rewired pins by group:\n")
        for group, count in sorted(groups.items()):
            report.write(f"  {count:4d}  {group}\n")
        report.write("patch cells by master:\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {count:4d}  {master}\n")
    print(f"delta_patch: report {args.report}")


if __name__ == "__main__":
    main()
