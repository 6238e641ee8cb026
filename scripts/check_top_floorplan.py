# ----------------------------------------------------------------------
# check_top_floorplan.py  Top die shape, slice placement and channels
# ----------------------------------------------------------------------
#
# Reads the top's DEF and the slice's size, and holds them to the plan:
# a 1.6:1 die, slices in two rows of four, the north row R0 and the south
# row mirrored top to bottom, columns 2 and 3 also mirrored left to right,
# and every channel between and around the slices 12 um wide at most. A
# missing slice or an unparsed DEF fails.
#
# Usage: python3 check_top_floorplan.py --def TOP.def --slice-size W H

import argparse
import re
import sys

CHANNEL_MAX = 12.0
RATIO = 1.6
RATIO_TOLERANCE = 0.02

# Orientations as DEF writes them: N is R0, FS is MX, S is R180 (MX and MY)
ORIENTATION = {0: "N", 1: "N", 2: "FN", 3: "FN", 4: "FS", 5: "FS", 6: "S", 7: "S"}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--slice-size", nargs=2, type=float, required=True)
options = parser.parse_args()
width, height = options.slice_size

try:
    text = open(options.def_file).read()
except OSError as error:
    sys.exit(f"check_top_floorplan: can't read {options.def_file}: {error}")
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    sys.exit("check_top_floorplan: no units or die area in the DEF")
scale = float(units.group(1))
die_x0, die_y0, die_x1, die_y1 = (int(value) / scale for value in die.groups())

slices = {}
for match in re.finditer(r"-\s+u_slice_(\d+)\s+dmu_slice\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
    index = int(match.group(1))
    slices[index] = (int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4))
failures = []
missing = sorted(set(range(8)) - set(slices))
if missing:
    sys.exit(f"check_top_floorplan: slices {missing} are not placed in the DEF")

# Die shape
ratio = (die_x1 - die_x0) / (die_y1 - die_y0)
if abs(ratio - RATIO) > RATIO_TOLERANCE:
    failures.append(f"die ratio {ratio:.3f}, {RATIO} wanted")

# Rows, columns and orientation
for index, (x, y, orientation) in sorted(slices.items()):
    if orientation != ORIENTATION[index]:
        failures.append(f"u_slice_{index} is {orientation}, {ORIENTATION[index]} wanted")
columns = [sorted(slices[c][0] for c in (column, column + 4)) for column in range(4)]
for column, xs in enumerate(columns):
    if abs(xs[0] - xs[1]) > 1e-3:
        failures.append(f"column {column}: slices at x {xs[0]} and {xs[1]}")
north = {slices[index][1] for index in range(4)}
south = {slices[index][1] for index in range(4, 8)}
if len(north) != 1 or len(south) != 1 or min(north) <= max(south):
    failures.append("the north row (slices 0 to 3) is not one row above the south row")

# Channels
xs = sorted(columns[column][0] for column in range(4))
south_y, north_y = max(south), min(north)
channels = {
    "west": xs[0] - die_x0,
    "column 0-1": xs[1] - (xs[0] + width),
    "centre": xs[2] - (xs[1] + width),
    "column 2-3": xs[3] - (xs[2] + width),
    "east": die_x1 - (xs[3] + width),
    "south": south_y - die_y0,
    "mid": north_y - (south_y + height),
    "north": die_y1 - (north_y + height),
}
for name, gap in channels.items():
    if gap < 0 or gap > CHANNEL_MAX + 1e-6:
        failures.append(f"{name} channel {gap:.3f} um, 0 to {CHANNEL_MAX} um wanted")

print(f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um ({ratio:.3f}:1); channels "
      + ", ".join(f"{name} {gap:.3f}" for name, gap in channels.items()) + " um")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("top floorplan: pass")
