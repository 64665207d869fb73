# Spacing of the clock nets' non-default rule against other nets' wires
#
# Reads a routed database, collects the routed wire shapes of every signal
# net (vias' metal included, cells' own pins left out), and counts the places
# where a wire of another net runs beside a wire of a net that has a
# non-default rule closer than that rule's spacing on the layer. With
# --changed, it also says how many of those places involve a net listed in
# that file (the nets that the ECO routed). It judges nothing by itself:
# it fails only when it cannot read the design or finds no non-default
# rule, and prints a table for the run record.
#
# Run: openroad -python -no_init -no_splash -exit eco/ndr_spacing.py DB [--changed FILE]

import argparse
import collections
import sys

import odb
from openroad import Design, Tech

BUCKET = 2000  # database units (0.5 um at 4000 per um)


def fail(message):
    print(f"ndr_spacing: FAIL, {message}", flush=True)
    sys.exit(1)


def shapes_of(net):
    """Metal rectangles of a net's routed wire, as (layer name, box)."""
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                layer = shape.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    found.append((layer.getName(), shape.getBox()))
                continue
            # A via's metal: its definition's boxes about the path's point
            via = shape.getTechVia() or shape.getVia()
            x, y = path_shape.point.getX(), path_shape.point.getY()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    found.append((layer.getName(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return found


def gap(a, b):
    """Edge-to-edge gap of two boxes beside each other (projections overlap on one axis), else None."""
    dx = max(a.xMin() - b.xMax(), b.xMin() - a.xMax(), 0)
    dy = max(a.yMin() - b.yMax(), b.yMin() - a.yMax(), 0)
    if dx > 0 and dy > 0:
        return None
    return max(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--changed", help="file with one net name a line")
    parser.add_argument("--details", type=int, default=0, help="list this many places")
    arguments = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(arguments.design)
    except Exception as error:
        fail(f"cannot read {arguments.design}: {error}")
    block = design.getBlock()
    if block is None:
        fail(f"{arguments.design} holds no block")
    changed = set()
    if arguments.changed:
        with open(arguments.changed) as listing:
            changed = {line.strip() for line in listing if line.strip()}
        if not changed:
            fail(f"{arguments.changed} lists no net")

    # Index every signal net's shapes by layer and bucket
    index = collections.defaultdict(list)
    ndr_nets = []
    signal_nets = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        signal_nets += 1
        name = net.getName()
        if name in changed:
            changed.discard(name)
            changed.add(("seen", name))
        for layer, box in shapes_of(net):
            for bx in range(box.xMin() // BUCKET, box.xMax() // BUCKET + 1):
                for by in range(box.yMin() // BUCKET, box.yMax() // BUCKET + 1):
                    index[(layer, bx, by)].append((name, box))
        if net.getNonDefaultRule() is not None:
            ndr_nets.append(net)
    missing = sorted(name for name in changed if isinstance(name, str))
    if missing:
        fail(f"{len(missing)} listed nets are not in the design, such as {', '.join(missing[:3])}")
    changed = {name for _, name in changed}
    if not ndr_nets:
        fail("no net has a non-default rule")

    # Compare each rule's spacing with the other nets' wires beside its nets
    tech_layers = {layer.getName(): layer for layer in block.getDb().getTech().getLayers()}
    places = collections.Counter()
    below_default = collections.Counter()
    nets_touched = collections.defaultdict(set)
    involving_changed = collections.Counter()
    details = []
    for net in ndr_nets:
        rule = net.getNonDefaultRule()
        name = net.getName()
        seen = set()
        for layer, box in shapes_of(net):
            layer_rule = rule.getLayerRule(tech_layers[layer])
            if layer_rule is None:
                continue
            spacing = layer_rule.getSpacing()
            default = tech_layers[layer].getSpacing()
            if spacing <= default:
                continue
            reach = spacing // BUCKET + 1
            for bx in range(box.xMin() // BUCKET - reach, box.xMax() // BUCKET + reach + 1):
                for by in range(box.yMin() // BUCKET - reach, box.yMax() // BUCKET + reach + 1):
                    for other, other_box in index.get((layer, bx, by), []):
                        if other == name:
                            continue
                        key = (layer, other, other_box.xMin(), other_box.yMin(), other_box.xMax(), other_box.yMax(),
                               box.xMin(), box.yMin())
                        if key in seen:
                            continue
                        seen.add(key)
                        distance = gap(box, other_box)
                        if distance is None or distance >= spacing:
                            continue
                        places[layer] += 1
                        if len(details) < arguments.details:
                            details.append(f"{layer} {name} and {other}: {distance} dbu (rule {spacing}) at "
                                           f"({other_box.xMin()}, {other_box.yMin()})")
                        nets_touched[name].add(other)
                        if distance < default:
                            below_default[layer] += 1
                        if name in changed or other in changed:
                            involving_changed[layer] += 1

    print(f"ndr_spacing: {arguments.design}: {signal_nets} signal nets, {len(ndr_nets)} with a non-default rule",
          flush=True)
    print(f"{'layer':<6} {'closer than the rule':>21} {'closer than the LEF':>20} {'with a listed net':>18}")
    for layer in sorted(set(places) | set(below_default), key=lambda name: list(tech_layers).index(name)):
        print(f"{layer:<6} {places[layer]:>21} {below_default[layer]:>20} {involving_changed[layer]:>18}")
    print(f"{'total':<6} {sum(places.values()):>21} {sum(below_default.values()):>20} {sum(involving_changed.values()):>18}")
    print(f"ndr_spacing: {sum(1 for name in nets_touched if nets_touched[name])} rule nets have another net's wire "
          f"closer than the rule; {len(set().union(*nets_touched.values())) if nets_touched else 0} other nets")
    for line in details:
        print(f"  {line}")
    print("ndr_spacing: done", flush=True)


if __name__ == "__main__":
    main()
