"""Holds each level to the specification's targets that the sign-off command does not measure.

Run under OpenROAD's Python:

    openroad -python -exit scripts/check_targets.py bank START.odb FINAL.odb [--narrowed]
    openroad -python -exit scripts/check_targets.py top FINAL.odb
    openroad -python -exit scripts/check_targets.py latency BENCH.log

Each target prints its figure and PASS or FAIL, and the exit status is 1 if any failed or could not be
measured.
"""

import argparse
import collections
import os
import re
import sys

import odb

UTILIZATION_LIMIT = 50.0
NARROWED_UTILIZATION_LIMIT = 56.0
SLVT_LIMIT = 28.0
CHANNEL_LIMIT = 12.0
HIT_LATENCY_LIMIT = 9
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
CHANNEL_END_CLEARANCE = 0.6

# edge and layers of every top pin, first match wins
PIN_RULES = [
    (r"(req|rsp)_", "west", {"M4", "M6"}),
    (r"(core_clk|core_rst_n|scan_en|scan_in|scan_out|test_mode)\b", "west", {"M4", "M6"}),
    (r"(m_axi|cfg)_", "east", {"M4", "M6"}),
    (r"(bus_in_|bus_clk|bus_rst_n)", "south", {"M5"}),
    (r"bus_out_", "north", {"M5"}),
]

# west mouths, south to north: streams 0 and 1, the clock and test pins, streams 2 and 3
STREAM_MOUTHS = {0: 0, 1: 1, 2: 3, 3: 4}
CORE_MOUTH = 2


class Report:
    def __init__(self):
        self.failed = 0

    def figure(self, name, value, limit, passed):
        self.failed += not passed
        print(f"{name}: {value} (limit {limit}) {'PASS' if passed else 'FAIL'}")

    def fail(self, name, reason):
        self.failed += 1
        print(f"{name}: {reason} FAIL")


def read_block(path):
    if not os.path.exists(path):
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    return chip.getBlock() if chip else None


def utilization(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        area += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    return 100.0 * area / (core.dx() * core.dy())


def slvt_share(report, name, block):
    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        counts[match.group(1) if match else "other"] += 1
    total = sum(counts.values())
    if total == 0:
        report.fail(name, "no standard cells")
        return
    share = 100.0 * counts["SL"] / total
    report.figure(name, f"{share:.1f}% ({counts['SL']} of {total} cells)", f"{SLVT_LIMIT:.0f}%", share <= SLVT_LIMIT)


def check_bank(report, arguments):
    limit = NARROWED_UTILIZATION_LIMIT if arguments.narrowed else UTILIZATION_LIMIT
    start = read_block(arguments.start)
    if start is None:
        report.fail("bank utilization at the start of placement", f"no database {arguments.start}")
    else:
        # A placed database carries placement's buffers as well. Its figure bounds the one at the start.
        stage = "at the start of placement" if "floorplan" in os.path.basename(arguments.start) else "after placement"
        figure = utilization(start)
        report.figure(f"bank utilization {stage}, {os.path.basename(arguments.start)}", f"{figure:.2f}%",
                      f"{limit:.0f}%", figure <= limit)

    final = read_block(arguments.final)
    if final is None:
        report.fail("bank SLVT share", f"no database {arguments.final}")
    else:
        slvt_share(report, f"bank SLVT share, {os.path.basename(arguments.final)}", final)


def pin_boxes(bterm):
    boxes = []
    for pin in bterm.getBPins():
        boxes.extend(pin.getBoxes())
    return boxes


def touched_edge(box, die):
    edges = []
    if box.xMin() == die.xMin():
        edges.append("west")
    if box.xMax() == die.xMax():
        edges.append("east")
    if box.yMin() == die.yMin():
        edges.append("south")
    if box.yMax() == die.yMax():
        edges.append("north")
    return edges


def stream_of(name):
    match = re.match(r"(req|rsp)_(valid|ready|hdr)\[(\d+)\]$", name)
    if not match:
        return None
    bit = int(match.group(3))
    width = {"valid": 1, "ready": 1, "hdr": 96 if match.group(1) == "req" else 64}[match.group(2)]
    return bit // width


def check_top(report, arguments):
    block = read_block(arguments.database)
    if block is None:
        report.fail("top", f"no database {arguments.database}")
        return
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "atu_bank"]
    if len(banks) != 8:
        report.fail("top bank instances", f"{len(banks)} placed, 8 expected")
        return

    # columns and channels between rows
    centre = (die.xMin() + die.xMax()) / 2
    columns = {"west": [], "east": []}
    for bank in banks:
        box = bank.getBBox()
        columns["west" if (box.xMin() + box.xMax()) / 2 < centre else "east"].append(box)
    mouths = {}
    for side, boxes in columns.items():
        boxes.sort(key=lambda box: box.yMin())
        if len(boxes) != 4:
            report.fail(f"top {side} column", f"{len(boxes)} banks, 4 expected")
            return
        widths = [(boxes[row + 1].yMin() - boxes[row].yMax()) / units for row in range(3)]
        for row, width in enumerate(widths):
            report.figure(f"top {side} channel between rows {row} and {row + 1}", f"{width:.3f} um",
                          f"{CHANNEL_LIMIT:.0f} um", 0 <= width <= CHANNEL_LIMIT)
        edges = [die.yMin()] + [value for box in boxes for value in (box.yMin(), box.yMax())] + [die.yMax()]
        mouths[side] = [(edges[2 * index] / units, edges[2 * index + 1] / units) for index in range(5)]

    # own cells
    slvt_share(report, "top SLVT share of its own cells", block)

    # pins
    tech = block.getDataBase().getTech()
    unruled, unplaced, wrong_edge, wrong_layer, outside, wrong_mouth = [], [], [], [], [], []
    by_track = collections.defaultdict(list)
    bus_x = {}
    signal_pins = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        name = bterm.getName()
        rule = next((rule for rule in PIN_RULES if re.match(rule[0], name)), None)
        if rule is None:
            unruled.append(name)
            continue
        _, edge, layers = rule
        boxes = pin_boxes(bterm)
        if not boxes:
            unplaced.append(name)
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            if edge not in touched_edge(box, die):
                wrong_edge.append(f"{name} ({'/'.join(touched_edge(box, die)) or 'inside'})")
            if layer not in layers:
                wrong_layer.append(f"{name} ({layer})")
            if edge in ("west", "east"):
                y = (box.yMin() + box.yMax()) / 2 / units
                mouth = next((index for index, (low, high) in enumerate(mouths[edge])
                              if low + CHANNEL_END_CLEARANCE - 1e-3 <= y <= high - CHANNEL_END_CLEARANCE + 1e-3), None)
                if mouth is None:
                    outside.append(f"{name} (y {y:.3f})")
                elif edge == "west":
                    stream = stream_of(name)
                    expected = CORE_MOUTH if stream is None else STREAM_MOUTHS.get(stream)
                    if mouth != expected:
                        wrong_mouth.append(f"{name} (mouth {mouth}, not {expected})")
                by_track[(edge, layer)].append(y)
            else:
                x = (box.xMin() + box.xMax()) / 2 / units
                by_track[(edge, layer)].append(x)
                bus_x[name] = x
    print(f"top pins: {signal_pins} signal pins")
    report.figure("top pins without a rule", len(unruled), 0, not unruled and signal_pins > 0)
    for label, names in (("top pins not placed", unplaced), ("top pins off their edge", wrong_edge),
                         ("top pins off their layers", wrong_layer),
                         ("top west and east pins outside a channel mouth", outside),
                         ("top west pins in another stream's mouth", wrong_mouth)):
        report.figure(label, f"{len(names)}{' ' + str(names[:4]) if names else ''}", 0, not names)

    # every second track, and the north bus straight above the south
    crowded = []
    for (edge, layer), positions in sorted(by_track.items()):
        pitch = tech.findLayer(layer).getPitch() / units
        positions.sort()
        gaps = [second - first for first, second in zip(positions, positions[1:])]
        if gaps and min(gaps) < 2 * pitch - 1e-3:
            crowded.append(f"{edge} {layer} {min(gaps):.3f} um")
    report.figure("top pin rows closer than every second track", f"{len(crowded)}{' ' + str(crowded) if crowded else ''}",
                  0, not crowded)
    south = {name.replace("bus_in_", ""): x for name, x in bus_x.items() if name.startswith("bus_in_")}
    north = {name.replace("bus_out_", ""): x for name, x in bus_x.items() if name.startswith("bus_out_")}
    moved = [name for name in north if name not in south or abs(north[name] - south[name]) > 1e-3]
    report.figure("top bus_out pins not straight above their bus_in pin", len(moved), 0,
                  not moved and len(north) == 513)


def check_latency(report, arguments):
    name = "hit latency, west pins to west pins"
    if not os.path.exists(arguments.log):
        report.fail(name, f"no bench log {arguments.log}")
        return
    with open(arguments.log, errors="replace") as file:
        figures = re.findall(r"^FIGURE hit_latency_cycles (\d+)\s*$", file.read(), flags=re.M)
    if len(figures) != 1:
        report.fail(name, f"{len(figures)} FIGURE hit_latency_cycles lines in {arguments.log}, 1 expected")
        return
    cycles = int(figures[0])
    report.figure(name, f"{cycles} core cycles", HIT_LATENCY_LIMIT, cycles <= HIT_LATENCY_LIMIT)


def main():
    parser = argparse.ArgumentParser(prog="check_targets.py")
    levels = parser.add_subparsers(dest="level", required=True)
    bank = levels.add_parser("bank")
    bank.add_argument("start", help="floorplan database (2_floorplan.odb), or the placed one")
    bank.add_argument("final", help="final database (6_final.odb)")
    bank.add_argument("--narrowed", action="store_true", help="the narrowed revision's utilization limit")
    top = levels.add_parser("top")
    top.add_argument("database", help="final database of the top (6_final.odb)")
    latency = levels.add_parser("latency")
    latency.add_argument("log", help="log of the bench's latency test")
    arguments = parser.parse_args(sys.argv[1:])

    report = Report()
    {"bank": check_bank, "top": check_top, "latency": check_latency}[arguments.level](report, arguments)
    print(f"TARGETS {arguments.level} {'FAIL' if report.failed else 'PASS'}")
    sys.exit(1 if report.failed else 0)


main()
