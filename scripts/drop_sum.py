# ----------------------------------------------------------------------
# drop_sum.py          Static drop of both levels added
# ----------------------------------------------------------------------
#
# A slice register sees the top's drop at the slice's supply pins plus the
# slice's own, so each level's worst rail is added and judged against the
# 2.4% that the specification allows at workload power.
#
# Each level is given as a sign-off output folder or its report.json. The
# report's ir_drop_pct figure is taken where the report has one. A run whose
# final report was not written still leaves its ir folder, and there the
# worst pin of each rail's voltage file is taken against the supply in the
# power rail's log. A missing file, figure or rail, or a line that can't be read,
# fails.
#
# Usage: python3 drop_sum.py --top OUT_DIR|REPORT.json --slice OUT_DIR|REPORT.json [--limit PCT]

import argparse
import csv
import glob
import json
import math
import os
import re
import sys


def fail(message):
    sys.exit(f"drop_sum: {message}")


def drop_from_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        return None
    return float(value), report.get("name", path), "report"


def supply_of(log):
    try:
        text = open(log).read()
    except OSError as error:
        fail(f"can't read {log}: {error}")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V$", text, re.MULTILINE)
    if not match:
        fail(f"{log} gives no supply voltage")
    return float(match.group(1))


def worst_pin(path, ground):
    worst = None
    try:
        file = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with file:
        rows = csv.reader(file)
        header = next(rows, None)
        if header is None or header[-1] != "Voltage":
            fail(f"{path} is not a voltage file")
        for number, row in enumerate(rows, start=2):
            try:
                volts = float(row[-1])
            except (ValueError, IndexError):
                volts = math.nan
            if not math.isfinite(volts):
                fail(f"{path}:{number}: can't read '{','.join(row)}'")
            worst = volts if worst is None else (max if ground else min)(worst, volts)
    if worst is None:
        fail(f"{path} holds no pin")
    return worst


def drop_from_ir(folder):
    rails = sorted(glob.glob(os.path.join(folder, "ir", "*.voltage.csv")))
    if not rails:
        fail(f"{folder} has neither an ir_drop_pct figure nor ir voltage files")
    names = [os.path.basename(rail).split(".")[0] for rail in rails]
    for rail in ("VDD", "VSS"):
        if rail not in names:
            fail(f"{folder}/ir has no voltage file of {rail}")
    # The ground rail's log gives 0 V, so both take the power rail's supply
    supply = supply_of(os.path.join(folder, "ir", "VDD.log"))
    if supply <= 0:
        fail(f"{folder}/ir/VDD.log gives a supply of {supply} V")
    drops = {}
    for name, rail in zip(names, rails):
        volts = worst_pin(rail, ground=(name == "VSS"))
        drops[name] = (volts if name == "VSS" else supply - volts) / supply * 100.0
    worst = max(drops, key=drops.get)
    return drops[worst], f"{os.path.basename(os.path.normpath(folder))} {worst}", "ir files"


def drop_of(path):
    if os.path.isdir(path):
        report = os.path.join(path, "report.json")
        found = drop_from_report(report) if os.path.exists(report) else None
        return found or drop_from_ir(path)
    found = drop_from_report(path)
    if found is None:
        fail(f"{path} has no ir_drop_pct figure")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--slice", required=True)
parser.add_argument("--limit", type=float, default=2.4)
options = parser.parse_args()

top, top_name, top_source = drop_of(options.top)
inside, slice_name, slice_source = drop_of(options.slice)
total = top + inside
verdict = "pass" if total <= options.limit else "fail"
print(f"drop {top_name} {top:.3f}% ({top_source}) + {slice_name} {inside:.3f}% ({slice_source}) "
      f"= {total:.3f}% (limit {options.limit:g}%)  {verdict}")
if verdict == "fail":
    sys.exit(1)
