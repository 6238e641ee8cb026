# ----------------------------------------------------------------------
# clock_levels.py      Clock insertion and skew across both levels
# ----------------------------------------------------------------------
#
# A slice register's arrival is the top's arrival at that slice's clock pin
# plus the register's arrival inside the slice, counted from the slice's own
# clock pin. The top's own registers keep theirs. The report fails on a
# missing or unreadable input, on a slice pin that the top's report lacks,
# and on insertion or skew over its limit, without or with the derate.
#
# With the derate every late arrival is scaled up and every early one down
# by that share. Two sinks are credited with the clock path that they share,
# up to the last cell output that both hang from, as the timer's common
# path pessimism removal does. Sinks given without that cell share nothing.
#
# Usage: python3 clock_levels.py --top TOP.tsv --slice SLICE.tsv
#          --insertion-max PS --skew-max PS --label TEXT [--derate SHARE]
#          [--report FILE]

import argparse
import re
import sys


def fail(message):
    sys.exit(f"clock_levels: {message}")


# Lines of arrival, pin and, where known, the cell output that drives it
def read_arrivals(path):
    arrivals = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) not in (2, 3):
            fail(f"{path}:{number}: unparsed line '{line}'")
        try:
            arrival = float(fields[0])
        except ValueError:
            fail(f"{path}:{number}: unparsed arrival '{fields[0]}'")
        arrivals.append((arrival, fields[1], fields[2] if len(fields) == 3 else ""))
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
parser.add_argument("--derate", type=float, default=0.05)
parser.add_argument("--report")
options = parser.parse_args()

top = read_arrivals(options.top)
inside = read_arrivals(options.slice)

# Clock tree of both levels: node name -> (arrival, parent)
nodes = {}
for arrival, pin, parent in top:
    nodes[pin] = (arrival, parent)
pin_arrival = {}
for pin, (arrival, _) in nodes.items():
    match = re.fullmatch(r"u_slice_(\d+)/clk_core", pin)
    if match:
        pin_arrival[int(match.group(1))] = arrival
missing = [index for index in range(options.slices) if index not in pin_arrival]
if missing:
    fail(f"no arrival at the clock pin of slice {', '.join(map(str, missing))}")

# A slice's own port is its clock pin in the top; a node of its own tree
# that names no driver hangs from that pin.
for index in range(options.slices):
    prefix = f"u_slice_{index}/"
    for arrival, pin, parent in inside:
        if pin == "clk_core":
            continue
        above = prefix + ("clk_core" if parent in ("", "clk_core") else parent)
        nodes[prefix + pin] = (pin_arrival[index] + arrival, above)

children = {}
for name, (_, parent) in nodes.items():
    if parent:
        if parent not in nodes:
            nodes[parent] = (0.0, "")
        children.setdefault(parent, []).append(name)
sinks = sorted((arrival, name) for name, (arrival, _) in nodes.items() if name not in children)

earliest, latest = sinks[0], sinks[-1]
mean = sum(arrival for arrival, _ in sinks) / len(sinks)
skew = latest[0] - earliest[0]
trunk = [pin_arrival[index] for index in range(options.slices)]

# Derated skew: at each node, the latest late arrival below one child
# against the earliest early arrival below another, less the credit for
# the path down to that node
late_share, early_share = 1 + options.derate, 1 - options.derate
span = {}
order = []
stack = [name for name, (_, parent) in nodes.items() if not parent]
while stack:
    name = stack.pop()
    order.append(name)
    stack.extend(children.get(name, []))
derated_skew = 0.0
for name in reversed(order):
    arrival = nodes[name][0]
    below = [span[child] for child in children.get(name, [])]
    if not below:
        span[name] = (arrival, arrival)
        continue
    span[name] = (max(high for high, _ in below), min(low for _, low in below))
    if len(below) < 2:
        continue
    credit = 2 * options.derate * arrival
    highs = sorted(((high, i) for i, (high, _) in enumerate(below)), reverse=True)[:2]
    lows = sorted((low, i) for i, (_, low) in enumerate(below))[:2]
    for high, i in highs:
        for low, j in lows:
            if i != j:
                derated_skew = max(derated_skew, late_share * high - early_share * low - credit)
roots = [name for name, (_, parent) in nodes.items() if not parent]
if len(roots) > 1:
    high = max(span[name][0] for name in roots)
    low = min(span[name][1] for name in roots)
    derated_skew = max(derated_skew, late_share * high - early_share * low)
late = latest[0] * late_share


def verdict(insertion, spread):
    over = insertion > options.insertion_max or spread > options.skew_max
    return "fail" if over else "pass"


plain = verdict(latest[0], skew)
derated = verdict(late, derated_skew)
lines = [
    f"{options.label:12s} sinks {len(sinks):7d}  insertion min {earliest[0]:6.1f}  max {latest[0]:6.1f}"
    f"  mean {mean:6.1f} ps  skew {skew:5.1f} ps  (limits {options.insertion_max:g}, {options.skew_max:g})"
    f"  {plain}",
    f"{'':12s} derated {options.derate:.0%}   insertion max {late:6.1f} ps  skew {derated_skew:5.1f} ps"
    f"  {derated}",
    f"  slice pins {min(trunk):6.1f} to {max(trunk):6.1f} ps",
    f"  earliest {earliest[1]}",
    f"  latest   {latest[1]}",
]
print("\n".join(lines))
if options.report:
    with open(options.report, "a") as report:
        report.write("\n".join(lines) + "\n")
if "fail" in (plain, derated):
    sys.exit(1)
