#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tie_register_input.py  Netlist copy with one register's D tied low
# ----------------------------------------------------------------------
"""Write a copy of a gate netlist in which the D input of one named
register is tied to 0, so that a check of the netlist's function must fail.
"""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("--register", required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
args = parser.parse_args()

text = args.netlist.read_text()
pattern = re.compile(r"(\\" + re.escape(args.register) + r"\s+\(.*?\.D\()([^)]*)(\))", re.S)
changed, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit(f"tie_register_input: no register {args.register} with a D input")
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(changed)
print(f"tie_register_input: {args.register}/D tied to 0 in {args.out}")
