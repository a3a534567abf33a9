"""Compares the pins of the full-width and the narrowed top.

Run under OpenROAD's Python, on the floorplan, placed or final database of each revision:

    openroad -python -exit scripts/check_pins.py build/atu_top/3_place.odb build/narrow/atu_top/3_place.odb

Every failure is printed, and the exit status is 1 if any rule fails.
"""

import os
import sys

import odb

STRIP_SHARE = 0.05
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_blocks(paths):
    blocks = []
    for path in paths:
        if not os.path.exists(path):
            raise SystemExit(f"check_pins: no database {path}")
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        blocks.append(database.getChip().getBlock())
    return blocks


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def signal_pins(block):
    """Name to (edge, boxes) for every signal pin, each box as (layer, x0, y0, x1, y1) in database units."""
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = []
        edges = set()
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                edges.add(edge_of(box, die))
        edge = edges.pop() if len(edges) == 1 else "unplaced" if not edges else "several"
        pins[bterm.getName()] = (edge, sorted(boxes))
    return pins


def place(edge, boxes, units):
    if not boxes:
        return edge
    layer, x0, y0, _, _ = boxes[0]
    return f"{edge} {layer} ({x0 / units:.3f}, {y0 / units:.3f})"


def east_order(pins):
    east = [(boxes[0][2] + boxes[0][4], LAYER_ORDER.index(boxes[0][0]), name)
            for name, (edge, boxes) in pins.items() if edge == "east"]
    return [name for _, _, name in sorted(east)]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_pins.py FULL.odb NARROW.odb")
    full, narrow = read_blocks(sys.argv[1:])
    units = full.getDbUnitsPerMicron()
    failures = []

    # outline
    full_die = full.getDieArea()
    narrow_die = narrow.getDieArea()
    strip = full_die.xMax() - narrow_die.xMax()
    share = strip / full_die.dx()
    print(f"die {full_die.dx() / units:.3f} x {full_die.dy() / units:.3f} um full width, "
          f"{narrow_die.dx() / units:.3f} x {narrow_die.dy() / units:.3f} um narrowed, "
          f"strip {strip / units:.3f} um ({100 * share:.2f}%)")
    if share < STRIP_SHARE:
        failures.append(f"the strip given up is {100 * share:.2f}% of the width, less than {100 * STRIP_SHARE:.0f}%")
    if (full_die.xMin(), full_die.yMin(), full_die.yMax()) != (narrow_die.xMin(), narrow_die.yMin(), narrow_die.yMax()):
        failures.append("the narrowed die does not share the full-width die's west, south and north edges")

    full_pins = signal_pins(full)
    narrow_pins = signal_pins(narrow)
    for name in sorted(set(full_pins) ^ set(narrow_pins)):
        failures.append(f"{name} is a pin of one revision only")
    for label, pins in (("full width", full_pins), ("narrowed", narrow_pins)):
        stray = sorted(name for name, (edge, _) in pins.items() if edge in ("unplaced", "several", "inside"))
        if stray:
            failures.append(f"{len(stray)} pins of the {label} top are not on one edge: {', '.join(stray[:5])}")

    # west, north and south pins
    fixed = sorted(name for name, (edge, _) in full_pins.items() if edge in ("west", "north", "south"))
    moved = []
    in_strip = []
    for name in fixed:
        if name not in narrow_pins:
            continue
        edge, boxes = full_pins[name]
        narrow_edge, narrow_boxes = narrow_pins[name]
        if narrow_edge != edge or narrow_boxes != boxes:
            moved.append(f"{name} from {place(edge, boxes, units)} to {place(narrow_edge, narrow_boxes, units)}")
        if any(box[3] > narrow_die.xMax() for box in boxes + narrow_boxes):
            in_strip.append(name)
    moved.extend(f"{name} to the {edge} edge" for name, (edge, _) in narrow_pins.items()
                 if edge in ("west", "north", "south") and full_pins.get(name, ("none",))[0] != edge)
    counts = {edge: sum(1 for name in fixed if full_pins[name][0] == edge) for edge in ("west", "north", "south")}
    print(f"west, north and south pins: {counts['west']}, {counts['north']} and {counts['south']}, "
          f"{len(fixed) - len(moved)} of {len(fixed)} with the same name, layer and location")
    if moved:
        failures.append(f"{len(moved)} west, north or south pins do not keep their layer and location: {', '.join(moved[:3])}")
    if in_strip:
        failures.append(f"{len(in_strip)} west, north or south pins lie in the strip: {', '.join(in_strip[:5])}")

    # east pins
    full_east = east_order(full_pins)
    narrow_east = east_order(narrow_pins)
    same_place = sum(1 for name in full_east if name in narrow_pins
                     and [box[0:1] + box[2:3] + box[4:5] for box in full_pins[name][1]]
                     == [box[0:1] + box[2:3] + box[4:5] for box in narrow_pins[name][1]])
    print(f"east pins: {len(full_east)} full width, {len(narrow_east)} narrowed, "
          f"{same_place} keep their layer and height")
    if full_east != narrow_east:
        first = next((index for index, (a, b) in enumerate(zip(full_east, narrow_east)) if a != b),
                     min(len(full_east), len(narrow_east)))
        failures.append(f"east pins change their order from position {first} south to north: "
                        f"{' '.join(full_east[first:first + 2])} in the full-width top, "
                        f"{' '.join(narrow_east[first:first + 2])} in the narrowed one")

    for failure in failures:
        print(f"FAIL {failure}")
    print("pin comparison " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()
