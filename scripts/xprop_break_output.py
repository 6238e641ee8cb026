#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xprop_break_output.py  Netlist copy with one output register unreset
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+|\{[^}]*\})\s*\)")
DRIVING_PINS = {"Y", "QN", "Q"}
FOLLOWED = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(SDFH|DFFHQN)\w*_ASAP7_75t_\w+$")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist in which the register that drives "
                                                 "one output port loads its own output, so that it never resets.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--case", type=pathlib.Path, required=True, help="file naming the output port")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    names = [line.strip() for line in args.case.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if len(names) != 1:
        sys.exit(f"xprop break: {args.case} must name exactly one output port")
    port = names[0]
    text = args.netlist.read_text()

    # Drivers of every net
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, instance, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin in DRIVING_PINS & pins.keys():
            drivers[pins[pin]] = (master, instance.strip(), pins, match)

    # Back through buffers and inverters to the register
    net = port
    path = []
    while True:
        if net not in drivers:
            sys.exit(f"xprop break: no cell drives {net} (from port {port})")
        master, instance, pins, match = drivers[net]
        path.append(f"{instance} ({master})")
        if REGISTER.match(master):
            break
        if not FOLLOWED.match(master) or "A" not in pins:
            sys.exit(f"xprop break: {instance} ({master}) drives {net}, and is neither a buffer nor a plain register")
        net = pins["A"]
    if "D" not in pins or "QN" not in pins:
        sys.exit(f"xprop break: register {instance} has no D and QN pins")

    # The register loads its own inverted output, so an unknown start stays unknown
    start, end = match.span(3)
    body = re.sub(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".D({pins['QN']})", match.group(3), count=1)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:start] + body + text[end:])
    print(f"xprop break: {port} driven through {' <- '.join(path)}")
    print(f"xprop break: {instance}/D moved from {pins['D']} to its own QN {pins['QN']}, written to {args.out}")


if __name__ == "__main__":
    main()
