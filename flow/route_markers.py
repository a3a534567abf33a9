"""Bins a detailed router's marker report by layer, type and 20 um tile, and prints the densest tiles."""
import collections
import re
import sys

TILE = 20.0

by_type = collections.Counter()
by_tile = collections.Counter()
markers = 0
violation = None
with open(sys.argv[1]) as report:
    for line in report:
        if line.startswith("violation type:"):
            violation = line.split(":", 1)[1].strip()
        elif line.strip().startswith("bbox"):
            match = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
            if match is None or violation is None:
                sys.exit(f"unread marker line: {line.strip()}")
            x = (float(match[1]) + float(match[3])) / 2
            y = (float(match[2]) + float(match[4])) / 2
            by_type[(match[5], violation)] += 1
            by_tile[(int(x // TILE), int(y // TILE))] += 1
            markers += 1
            violation = None
if markers == 0:
    sys.exit("no markers read")
print(f"{markers} markers")
for (layer, violation), count in by_type.most_common(12):
    print(f"{layer:4} {violation:30} {count}")
print(f"densest {TILE:.0f} um tiles (x, y of the lower left corner)")
for (column, row), count in by_tile.most_common(25):
    print(f"{column * TILE:6.0f} {row * TILE:6.0f} {count}")
