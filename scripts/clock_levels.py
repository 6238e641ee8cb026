# ----------------------------------------------------------------------
# clock_levels.py      Clock insertion and skew across both levels
# ----------------------------------------------------------------------
#
# A slice register's arrival is the top's arrival at that slice's clock pin
# plus the register's arrival inside the slice, counted from the slice's own
# clock pin. The top's own registers keep theirs. The report fails on a
# missing or unreadable input, on a slice pin that the top's report lacks,
# and on insertion or skew over its limit.
#
# Usage: python3 clock_levels.py --top TOP.tsv --slice SLICE.tsv
#          --insertion-max PS --skew-max PS --label TEXT [--report FILE]

import argparse
import re
import sys


def fail(message):
    sys.exit(f"clock_levels: {message}")


def read_arrivals(path):
    arrivals = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number}: unparsed line '{line}'")
        try:
            arrivals.append((float(fields[0]), fields[1]))
        except ValueError:
            fail(f"{path}:{number}: unparsed arrival '{fields[0]}'")
    if not arrivals:
        fail(f"{path} holds no arrival")
    return arrivals


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--slice", required=True)
parser.add_argument("--slices", type=int, default=8)
parser.add_argument("--insertion-max", type=float, required=True)
parser.add_argument("--skew-max", type=float, required=True)
parser.add_argument("--label", required=True)
parser.add_argument("--report")
options = parser.parse_args()

top = read_arrivals(options.top)
inside = read_arrivals(options.slice)

# Slice clock pins in the top, and the top's own sinks
pin_arrival = {}
sinks = []
for arrival, pin in top:
    match = re.fullmatch(r"u_slice_(\d+)/clk_core", pin)
    if match:
        pin_arrival[int(match.group(1))] = arrival
    else:
        sinks.append((arrival, pin))
missing = [index for index in range(options.slices) if index not in pin_arrival]
if missing:
    fail(f"no arrival at the clock pin of slice {', '.join(map(str, missing))}")

for index in range(options.slices):
    for arrival, pin in inside:
        sinks.append((pin_arrival[index] + arrival, f"u_slice_{index}/{pin}"))

sinks.sort()
earliest, latest = sinks[0], sinks[-1]
mean = sum(arrival for arrival, _ in sinks) / len(sinks)
skew = latest[0] - earliest[0]
trunk = [pin_arrival[index] for index in range(options.slices)]
verdict = "pass"
if latest[0] > options.insertion_max or skew > options.skew_max:
    verdict = "fail"

lines = [
    f"{options.label:12s} sinks {len(sinks):7d}  insertion min {earliest[0]:6.1f}  max {latest[0]:6.1f}"
    f"  mean {mean:6.1f} ps  skew {skew:5.1f} ps  (limits {options.insertion_max:g}, {options.skew_max:g})"
    f"  {verdict}",
    f"  slice pins {min(trunk):6.1f} to {max(trunk):6.1f} ps",
    f"  earliest {earliest[1]}",
    f"  latest   {latest[1]}",
]
print("\n".join(lines))
if options.report:
    with open(options.report, "a") as report:
        report.write("\n".join(lines) + "\n")
if verdict == "fail":
    sys.exit(1)
