# ----------------------------------------------------------------------
# vt_share.py          SLVT share of a placed or routed design
# ----------------------------------------------------------------------
#
# Counts the standard-cell instances of a DEF by threshold flavour and
# fails if SLVT cells exceed the limit's share. Taps, fillers and decaps
# are physical only and left out, and so are blocks and macros (cells
# without a flavour suffix). A DEF without components fails.
#
# Usage: python3 vt_share.py --def DESIGN.def [--limit PCT]

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--limit", type=float, default=32.0)
options = parser.parse_args()

counts = collections.Counter()
inside = False
try:
    handle = open(options.def_file)
except OSError as error:
    sys.exit(f"vt_share: can't read {options.def_file}: {error}")
with handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                master = match.group(1)
                flavour = FLAVOUR.search(master)
                if PHYSICAL.match(master) or not flavour:
                    continue
                counts[flavour.group(1)] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"vt_share: no standard-cell component in {options.def_file}")
share = 100.0 * counts["SL"] / total
verdict = "pass" if share < options.limit else "fail"
flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
print(f"{options.def_file}: {total} instances ({flavours}), SLVT {share:.2f}% (limit {options.limit:g}%)  {verdict}")
if verdict == "fail":
    sys.exit(1)
