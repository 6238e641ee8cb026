#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_netlist.py     Netlist copy with one gate changed
# ----------------------------------------------------------------------
"""Write a copy of a gate netlist in which one instance of a cell is
replaced by another cell with the same pins.

The equivalence check must refuse the copy. The first instance of the
cell whose name sorts first is changed, so the same netlist always gives
the same fault.
"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--into", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    instance = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+)(\\\S+\s|\S+)", re.MULTILINE)
    matches = sorted(instance.finditer(text), key=lambda match: match.group(3))
    if not matches:
        sys.exit(f"break_netlist: no instance of {args.cell}")

    chosen = matches[0]
    start, end = chosen.span()
    changed = chosen.group(1) + args.into + chosen.group(2) + chosen.group(3)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:start] + changed + text[end:])
    print(f"break_netlist: {chosen.group(3).strip()} changed from {args.cell} to {args.into}")


if __name__ == "__main__":
    main()
