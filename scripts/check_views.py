#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import re
import sys

# Outline and layers
DIE_UM = (203.094, 103.680)
TOLERANCE_UM = 0.001
EDGE_LAYERS = {"north": {"M5", "M7"}, "west": {"M4"}}
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Corners by nominal voltage and temperature
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}

TOP = "tfu"

failures = []


class ParseError(Exception):
    pass


def report(name, ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}", flush=True)
    if not ok:
        failures.append(name)


def some(items, count=4):
    items = list(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def read_text(path):
    if not os.path.isfile(path):
        raise ParseError(f"{path} does not exist")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def balanced(text, start):
    """Index just past the parenthesised group that opens at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ParseError("unbalanced parentheses")


def verilog_ports(path, module=TOP):
    """Port bits and directions of a module, in ANSI or netlist style."""
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = re.search(rf"\bmodule\s+{module}\b", text)
    if not found:
        raise ParseError(f"{path} has no module {module}")
    position = found.end()
    while text[position].isspace():
        position += 1
    if text[position] == "#":
        position = balanced(text, text.index("(", position))
        while text[position].isspace():
            position += 1
    if text[position] != "(":
        raise ParseError(f"{path}: no port list after module {module}")
    end = balanced(text, position)
    items = text[position + 1:end - 1].split(",")
    body = text[end:text.index("endmodule", end)] if "endmodule" in text[end:] else text[end:]

    # Read ANSI declarations, or names declared in the body
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:(?:wire|reg|logic)\s+)?(?:signed\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)\s*$")
    plain = re.compile(r"^\s*([A-Za-z_]\w*)\s*$")
    ports = {}
    direction = None
    bounds = None
    names = []
    for item in items:
        matched = declaration.match(item)
        if matched:
            direction = matched.group(1)
            bounds = (int(matched.group(2)), int(matched.group(3))) if matched.group(2) else None
            name = matched.group(4)
        elif plain.match(item) and direction is not None:
            name = plain.match(item).group(1)
        elif plain.match(item):
            names.append(plain.match(item).group(1))
            continue
        else:
            raise ParseError(f"{path}: cannot read the port declaration '{item.strip()}'")
        for bit in (bits(name, *bounds) if bounds else [name]):
            ports[bit] = direction
    if names:
        body_declaration = re.compile(r"^\s*(input|output|inout)\s+(?:(?:wire|reg)\s+)?"
                                      r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)\s*$")
        declared = {}
        for statement in body.split(";"):
            matched = body_declaration.match(statement)
            if matched:
                bounds = (int(matched.group(2)), int(matched.group(3))) if matched.group(2) else None
                declared[matched.group(4)] = (matched.group(1), bounds)
            elif re.match(r"^\s*(input|output|inout)\b", statement):
                raise ParseError(f"{path}: cannot read the declaration '{statement.strip()}'")
        for name in names:
            if name not in declared:
                raise ParseError(f"{path}: port {name} has no direction")
            direction, bounds = declared[name]
            for bit in (bits(name, *bounds) if bounds else [name]):
                ports[bit] = direction
    if not ports:
        raise ParseError(f"{path}: module {module} has no ports")
    return ports


def pin_order(path):
    """Pin names by edge, in the pin file's order."""
    edges = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) == 2 and words[0] in EDGE_LAYERS:
            names = [words[1]]
        elif len(words) == 4 and words[0] in EDGE_LAYERS and words[2].isdigit() and words[3].isdigit():
            names = bits(words[1], int(words[2]), int(words[3]))
        else:
            raise ParseError(f"{path} line {number}: cannot read '{line}'")
        edges.setdefault(words[0], []).extend(names)
    if not edges:
        raise ParseError(f"{path} lists no pins")
    return edges


def read_lef(path):
    """SIZE, pins and obstructions of the macro."""
    tokens = re.findall(r";|[^\s;]+", re.sub(r"#[^\n]*", "", read_text(path)))
    macro = {"size": None, "pins": {}, "obs": {}}
    inside = False
    index = 0

    def statement():
        nonlocal index
        words = []
        while index < len(tokens) and tokens[index] != ";":
            words.append(tokens[index])
            index += 1
        index += 1
        return words

    def shapes(stop):
        """Rectangles by layer up to the END of a PORT or OBS."""
        nonlocal index
        found = {}
        layer = None
        while index < len(tokens) and tokens[index] != stop:
            word = tokens[index]
            if word == "LAYER":
                index += 1
                layer = statement()[0]
            elif word == "RECT":
                index += 1
                values = statement()
                if layer is None or len(values) != 4:
                    raise ParseError(f"{path}: cannot read RECT {' '.join(values)}")
                found.setdefault(layer, []).append(tuple(float(value) for value in values))
            else:
                statement()
        if index >= len(tokens):
            raise ParseError(f"{path}: {stop} missing")
        index += 1
        return found

    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            inside = tokens[index + 1] == TOP
            index += 2
        elif inside and word == "SIZE":
            index += 1
            values = statement()
            if len(values) != 3 or values[1] != "BY":
                raise ParseError(f"{path}: cannot read SIZE {' '.join(values)}")
            macro["size"] = (float(values[0]), float(values[2]))
        elif inside and word == "PIN":
            name = tokens[index + 1]
            index += 2
            pin = {"direction": None, "use": None, "shapes": {}}
            while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == "PORT":
                    index += 1
                    for layer, rectangles in shapes("END").items():
                        pin["shapes"].setdefault(layer, []).extend(rectangles)
                else:
                    words = statement()
                    if words and words[0] == "DIRECTION":
                        pin["direction"] = words[1]
                    elif words and words[0] == "USE":
                        pin["use"] = words[1]
            if index >= len(tokens):
                raise ParseError(f"{path}: PIN {name} has no END")
            index += 2
            macro["pins"][name] = pin
        elif inside and word == "OBS":
            index += 1
            macro["obs"] = shapes("END")
        elif inside and word == "END" and index + 1 < len(tokens) and tokens[index + 1] == TOP:
            inside = False
            index += 2
        else:
            index += 1
    if macro["size"] is None:
        raise ParseError(f"{path}: no MACRO {TOP} with a SIZE")
    return macro


def read_liberty(path):
    """Signal pins with directions, supply pins and the corner of the one cell."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    library = {"voltage": None, "temperature": None, "cells": [], "pins": {}, "pg_pins": set(), "arcs": 0}
    stack = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        group = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "cell":
                library["cells"].append(name)
            elif kind == "pg_pin" and len(stack) == 3:
                library["pg_pins"].add(name)
            elif kind == "pin" and len(stack) >= 3:
                library["pins"][name] = stack[-2][2] if len(stack[-2]) > 2 else None
            elif kind == "timing":
                library["arcs"] += 1
            continue
        if "{" in line:
            raise ParseError(f"{path} line {number}: cannot read the group '{line}'")
        if line.startswith("}"):
            if not stack:
                raise ParseError(f"{path} line {number}: unmatched closing brace")
            stack.pop()
            continue
        attribute = re.match(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute and stack:
            key, value = attribute.groups()
            if key == "direction" and stack[-1][0] in ("pin", "bus"):
                stack[-1] = stack[-1][:2] + (value.strip(),)
                if stack[-1][0] == "pin":
                    library["pins"][stack[-1][1]] = value.strip()
            elif key == "nom_voltage" and len(stack) == 1:
                library["voltage"] = float(value)
            elif key == "nom_temperature" and len(stack) == 1:
                library["temperature"] = float(value)
    if stack:
        raise ParseError(f"{path}: group {stack[-1][0]} ({stack[-1][1]}) is not closed")
    if library["cells"] != [TOP]:
        raise ParseError(f"{path}: expected the one cell {TOP}, found {library['cells'] or 'none'}")
    if library["voltage"] is None or library["temperature"] is None:
        raise ParseError(f"{path}: no nominal voltage or temperature")
    return library


def compare_ports(name, expected, found, reference="as in the RTL"):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(port for port in set(expected) & set(found) if expected[port] != found[port])
    problems = []
    if missing:
        problems.append(f"missing {some(missing)}")
    if extra:
        problems.append(f"extra {some(extra)}")
    if turned:
        problems.append(f"direction differs on {some(turned)}")
    report(name, not problems, "; ".join(problems) if problems else f"{len(found)} port bits {reference}")


def edge_of(rectangle, size):
    x_min, y_min, x_max, y_max = rectangle
    if abs(y_max - size[1]) <= TOLERANCE_UM:
        return "north"
    if abs(x_min) <= TOLERANCE_UM:
        return "west"
    if abs(y_min) <= TOLERANCE_UM:
        return "south"
    if abs(x_max - size[0]) <= TOLERANCE_UM:
        return "east"
    return "inside"


def check_lef(macro, rtl, order):
    width, height = macro["size"]
    ok = abs(width - DIE_UM[0]) <= TOLERANCE_UM and abs(height - DIE_UM[1]) <= TOLERANCE_UM
    report("lef size", ok, f"SIZE {width:.3f} x {height:.3f} um, die {DIE_UM[0]:.3f} x {DIE_UM[1]:.3f} um")

    # Supply pins
    for supply, use in SUPPLIES.items():
        pin = macro["pins"].get(supply)
        straps = len(pin["shapes"].get(SUPPLY_LAYER, [])) if pin else 0
        ok = pin is not None and pin["use"] == use and straps > 0
        text = f"USE {pin['use']}, {straps} shapes on {SUPPLY_LAYER}" if pin else "no such pin"
        report(f"lef supply {supply}", ok, text)

    # Signal pins against the RTL
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    directions = {name: (pin["direction"] or "").lower() for name, pin in signals.items()}
    compare_ports("lef ports", rtl, directions)

    # Edge, layer and order of each pin
    placed = {}
    misplaced = []
    for name, pin in signals.items():
        layers = [layer for layer, rectangles in pin["shapes"].items() for _ in rectangles]
        rectangles = [rectangle for rectangles in pin["shapes"].values() for rectangle in rectangles]
        if not rectangles:
            misplaced.append(f"{name} has no shape")
            continue
        edge = edge_of(rectangles[0], macro["size"])
        x_center = (rectangles[0][0] + rectangles[0][2]) / 2
        y_center = (rectangles[0][1] + rectangles[0][3]) / 2
        placed.setdefault(edge, []).append((x_center, y_center, name, set(layers)))
    for edge, expected in order.items():
        found = placed.get(edge, [])
        if edge == "north":
            found.sort(key=lambda pin: pin[0])
        else:
            found.sort(key=lambda pin: -pin[1])
        names = [pin[2] for pin in found]
        wrong_layer = [pin[2] for pin in found if not pin[3] <= EDGE_LAYERS[edge]]
        report(f"lef {edge} layers", not wrong_layer,
               f"off {'/'.join(sorted(EDGE_LAYERS[edge]))}: {some(wrong_layer)}" if wrong_layer
               else f"{len(found)} pins on {'/'.join(sorted(EDGE_LAYERS[edge]))}")
        if names == expected:
            report(f"lef {edge} order", True, f"{len(names)} pins in the pin file's order")
            continue
        if sorted(names) != sorted(expected):
            text = (f"{len(names)} pins, pin file {len(expected)}; not on this edge: "
                    f"{some(sorted(set(expected) - set(names)))}; not in the pin file: {some(sorted(set(names) - set(expected)))}")
        else:
            first = next(index for index, (left, right) in enumerate(zip(names, expected)) if left != right)
            text = f"position {first} holds {names[first]}, the pin file has {expected[first]}"
        report(f"lef {edge} order", False, text)
    others = [pin[2] for edge, pins in placed.items() if edge not in order for pin in pins]
    report("lef other edges", not others and not misplaced,
           some(misplaced + others) if others or misplaced else "no signal pin off the pin file's edges")

    # Obstructions over the whole die on every metal layer
    short = []
    for layer in OBSTRUCTED:
        covered = any(x_min <= TOLERANCE_UM and y_min <= TOLERANCE_UM and x_max >= width - TOLERANCE_UM
                      and y_max >= height - TOLERANCE_UM for x_min, y_min, x_max, y_max in macro["obs"].get(layer, []))
        if not covered:
            short.append(layer)
    report("lef obstructions", not short,
           f"not obstructed over the die: {', '.join(short)}" if short else f"{OBSTRUCTED[0]} to {OBSTRUCTED[-1]} over the die")


def check_liberty(corner, library, rtl):
    voltage, temperature = CORNERS[corner]
    ok = abs(library["voltage"] - voltage) < 1e-3 and abs(library["temperature"] - temperature) < 1e-3
    report(f"liberty {corner} corner", ok, f"{library['voltage']:g} V, {library['temperature']:g} C, "
           f"expected {voltage:g} V, {temperature:g} C")
    compare_ports(f"liberty {corner} ports", rtl, library["pins"])
    missing = sorted(set(SUPPLIES) - library["pg_pins"])
    report(f"liberty {corner} supplies", not missing,
           f"no pg_pin {', '.join(missing)}" if missing else f"pg_pin {', '.join(sorted(library['pg_pins']))}")
    report(f"liberty {corner} arcs", library["arcs"] > 0, f"{library['arcs']} timing groups")


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with each other, the pin file and the RTL.")
    parser.add_argument("--views", required=True, help="folder with tfu.lef, tfu.v, tfu_pg.v and tfu_CORNER.lib")
    parser.add_argument("--pins", required=True, help="pin file")
    parser.add_argument("--rtl", required=True, help="RTL of the top module")
    arguments = parser.parse_args()

    # Read the references
    print(f"check_views: views {arguments.views}", flush=True)
    try:
        rtl = verilog_ports(arguments.rtl)
        order = pin_order(arguments.pins)
    except ParseError as error:
        print(f"check_views: FAIL, {error}", flush=True)
        return 1
    print(f"check_views: RTL {len(rtl)} port bits, pin file "
          + ", ".join(f"{len(names)} {edge}" for edge, names in order.items()), flush=True)
    listed = [name for names in order.values() for name in names]
    report("pin file", sorted(listed) == sorted(rtl),
           f"{len(listed)} pins for {len(rtl)} RTL port bits" if sorted(listed) == sorted(rtl)
           else f"differs from the RTL: {some(sorted(set(listed) ^ set(rtl)))}")

    # Check each view
    views = {"lef": "tfu.lef", "netlist": "tfu.v", "netlist_pg": "tfu_pg.v"}
    views.update({f"liberty {corner}": f"tfu_{corner}.lib" for corner in CORNERS})
    for view, file_name in views.items():
        path = os.path.join(arguments.views, file_name)
        try:
            if view == "lef":
                check_lef(read_lef(path), rtl, order)
            elif view == "netlist":
                compare_ports("netlist ports", rtl, verilog_ports(path))
            elif view == "netlist_pg":
                expected = dict(rtl, **{supply: "inout" for supply in SUPPLIES})
                compare_ports("netlist_pg ports", expected, verilog_ports(path), "as in the RTL, with VDD and VSS")
            else:
                check_liberty(view.split()[1], read_liberty(path), rtl)
        except (ParseError, ValueError, IndexError) as error:
            report(f"{view} read", False, str(error))

    # Give the verdict
    if failures:
        print(f"check_views: FAIL, {len(failures)} failed: {', '.join(failures)}", flush=True)
        return 1
    print("check_views: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
