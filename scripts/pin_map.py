#!/usr/bin/env python3
# Pin map of the routed block

import argparse
import os
import re
import sys
from collections import defaultdict

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python",
               os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        print(f"pin_map: can't start openroad: {error}")
        sys.exit(2)

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DATABASE = os.path.join(PROJECT, "build/flow/results/asap7/azolla_pcu/base/6_final.odb")
EDGE_ORDER = ("west", "north", "east", "south")


def fail(message):
    print(f"pin_map: {message}")
    print("pin_map: FAIL")
    sys.exit(1)


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return None


def least_gap(positions):
    ordered = sorted(positions)
    gaps = [b - a for a, b in zip(ordered, ordered[1:])]
    return min(gaps) if gaps else None


def main():
    parser = argparse.ArgumentParser(description="Print the signal and supply pins by edge")
    parser.add_argument("database", nargs="?", default=DATABASE)
    args = parser.parse_args()

    # Read the database
    if not os.path.isfile(args.database):
        fail(f"{args.database} does not exist")
    print(f"pin_map: reading {args.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{args.database} holds no block")
    block = chip.getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    print(f"pin_map: die {die.xMax() / micron:.2f} x {die.yMax() / micron:.2f} um")

    # Collect every pin shape
    groups = {}
    edge_pins = defaultdict(list)
    supplies = defaultdict(list)
    for bterm in block.getBTerms():
        name = bterm.getName()
        kind = bterm.getSigType()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if kind in ("POWER", "GROUND"):
                    supplies[name].append((layer, box))
                    continue
                edge = edge_of(box, die)
                if edge is None:
                    fail(f"pin {name} at ({box.xMin() / micron:.3f}, {box.yMin() / micron:.3f}) um lies on no edge")
                along = (box.yMin() + box.yMax()) / 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) / 2
                along /= micron
                base = re.sub(r"\[\d+\]$", "", name)
                group = groups.setdefault(base, {"direction": bterm.getIoType(), "bits": set(), "edges": set(),
                                                  "layers": set(), "along": []})
                group["bits"].add(name)
                group["edges"].add(edge)
                group["layers"].add(layer)
                group["along"].append(along)
                across = box.xMax() - box.xMin() if edge in ("west", "east") else box.yMax() - box.yMin()
                width = box.yMax() - box.yMin() if edge in ("west", "east") else box.xMax() - box.xMin()
                edge_pins[edge].append((layer, along, f"{width / micron:.3f} x {across / micron:.3f}"))
    if not groups:
        fail("the block has no signal pins")

    # Print the signal pins by port
    print("pin_map: signal pins, positions along the edge in um (y on west and east, x on north and south)")
    print(f"pin_map: {'port':<16} {'dir':<6} {'bits':>4} {'edge':<6} {'layers':<8} {'from':>8} {'to':>8}")
    for edge in EDGE_ORDER:
        for base in sorted(name for name, group in groups.items() if edge in group["edges"]):
            group = groups[base]
            if len(group["edges"]) > 1:
                fail(f"port {base} has pins on more than one edge: {sorted(group['edges'])}")
            print(f"pin_map: {base:<16} {group['direction'].lower():<6} {len(group['bits']):>4} {edge:<6} "
                  f"{','.join(sorted(group['layers'])):<8} {min(group['along']):8.3f} {max(group['along']):8.3f}")

    # Print each edge with its least pitch on one layer
    print(f"pin_map: {'edge':<6} {'pins':>5} {'layer':<6} {'from':>8} {'to':>8} {'least pitch':>12}  shape (width x depth)")
    for edge in EDGE_ORDER:
        by_layer = defaultdict(list)
        shapes = defaultdict(set)
        for layer, along, shape in edge_pins[edge]:
            by_layer[layer].append(along)
            shapes[layer].add(shape)
        for layer in sorted(by_layer):
            positions = by_layer[layer]
            gap = least_gap(positions)
            print(f"pin_map: {edge:<6} {len(positions):>5} {layer:<6} {min(positions):8.3f} {max(positions):8.3f} "
                  f"{'' if gap is None else f'{gap:12.3f}'}  {', '.join(sorted(shapes[layer]))}")

    # Print the supply pins
    if not supplies:
        fail("the block has no supply pins")
    print(f"pin_map: {'net':<6} {'shapes':>6} {'layer':<6} {'width':>7} {'x from':>8} {'x to':>8} {'pitch':>7} {'y from':>8} {'y to':>8}")
    for net in sorted(supplies):
        for layer in sorted({layer for layer, _ in supplies[net]}):
            boxes = [box for shape_layer, box in supplies[net] if shape_layer == layer]
            widths = sorted({round((box.xMax() - box.xMin()) / micron, 3) for box in boxes})
            centres = [(box.xMin() + box.xMax()) / 2 / micron for box in boxes]
            pitch = least_gap(centres)
            print(f"pin_map: {net:<6} {len(boxes):>6} {layer:<6} {'/'.join(f'{w:.3f}' for w in widths):>7} "
                  f"{min(centres):8.3f} {max(centres):8.3f} {'' if pitch is None else f'{pitch:7.3f}'} "
                  f"{min(box.yMin() for box in boxes) / micron:8.3f} {max(box.yMax() for box in boxes) / micron:8.3f}")

    # Print the totals
    print(f"pin_map: {sum(len(group['bits']) for group in groups.values())} signal pins in {len(groups)} ports, "
          f"{sum(len(shapes) for shapes in supplies.values())} supply shapes")


if __name__ == "__main__":
    main()
