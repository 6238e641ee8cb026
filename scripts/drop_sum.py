# ----------------------------------------------------------------------
# drop_sum.py          Static drop of both levels added
# ----------------------------------------------------------------------
#
# Each level's drop at the workload's power comes from its sign-off report
# (figure ir_drop_pct). A slice register sees the top's drop at the slice's
# supply pins plus the slice's own, so the two are added and judged against
# the 2.4% that the plan allows at workload power. A missing report or
# figure fails.
#
# Usage: python3 drop_sum.py --top REPORT.json --slice REPORT.json [--limit PCT]

import argparse
import json
import sys


def drop_of(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"drop_sum: can't read {path}: {error}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        sys.exit(f"drop_sum: {path} has no ir_drop_pct figure")
    return float(value), report.get("name", path)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--slice", required=True)
parser.add_argument("--limit", type=float, default=2.4)
options = parser.parse_args()

top, top_name = drop_of(options.top)
inside, slice_name = drop_of(options.slice)
total = top + inside
verdict = "pass" if total <= options.limit else "fail"
print(f"drop {top_name} {top:.3f}% + {slice_name} {inside:.3f}% = {total:.3f}% "
      f"(limit {options.limit:g}%)  {verdict}")
if verdict == "fail":
    sys.exit(1)
