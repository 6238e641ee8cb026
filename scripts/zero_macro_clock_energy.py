#!/usr/bin/env python3
# ----------------------------------------------------------------------
# zero_macro_clock_energy.py   Macro Liberty copies without clock energy
# ----------------------------------------------------------------------
"""Write a copy of each macro Liberty file with the internal power of
its clock pins set to zero.

The shipped fakeram and fakeregfile views carry a placeholder energy of
1.345 pJ an edge on every clock pin. The specified macro power is added
at sign-off instead, so the run-time copies must not count it twice.
"""

import argparse
import pathlib
import re
import sys

PIN_START = re.compile(r"^\s*pin\s*\(\s*([^)\s]+)\s*\)\s*\{")
VALUES = re.compile(r'(values\s*\(\s*)"([^"]*)"')


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"unbalanced braces from line {start + 1}")


def zero_values(match):
    count = len(match.group(2).split(","))
    return match.group(1) + '"' + ", ".join(["0.0"] * count) + '"'


def zero_clock_energy(text):
    lines = text.splitlines(keepends=True)
    changed = []
    index = 0
    while index < len(lines):
        match = PIN_START.match(lines[index])
        if not match:
            index += 1
            continue
        end = block_end(lines, index)
        block = lines[index:end + 1]
        if any(re.match(r"^\s*clock\s*:\s*true\s*;", line) for line in block):
            inside_power = 0
            for offset, line in enumerate(block):
                if "internal_power" in line:
                    inside_power = 1
                if inside_power and "values" in line:
                    block[offset] = VALUES.sub(zero_values, line)
            lines[index:end + 1] = block
            changed.append(match.group(1))
        index = end + 1
    return "".join(lines), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=pathlib.Path,
                        help="folder for the copies")
    parser.add_argument("libs", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for lib in args.libs:
        text, pins = zero_clock_energy(lib.read_text())
        if not pins:
            sys.exit(f"{lib}: no clock pin found")
        target = args.out / lib.name
        target.write_text(text)
        print(f"{target}: clock energy zeroed on {' '.join(pins)}")


if __name__ == "__main__":
    main()
