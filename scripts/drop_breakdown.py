#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_breakdown.py    Inputs and table of the layer drop breakdown
# ----------------------------------------------------------------------
"""Write the feed points and instance powers of a drop solve, or read its
voltage files back into a table of the drop that each layer adds."""

import argparse
import csv
import json
import math
import sys
import tomllib

SUPPLY_VOLTS = 0.7
FEED_SIZE_UM = 2.0


def fail(message):
    sys.exit(f"drop_breakdown: {message}")


def write_inputs(options):
    try:
        with open(options.config, "rb") as file:
            config = tomllib.load(file)
        sources = config["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"no [power] sources in {options.config}: {error}")

    # Feed points
    # Each point is a square of the M9 strap's width under a bump pad.
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            fail(f"{options.config} has no sources for {net}")
        volts = SUPPLY_VOLTS if net == "VDD" else 0.0
        with open(f"{options.out}/{net}.vsrc", "w") as file:
            for layer, x, y in points:
                if layer != "M9":
                    fail(f"feed point on {layer}, where the grid's top layer is M9")
                file.write(f"{x}, {y}, {FEED_SIZE_UM}, {volts}\n")

    # Instance powers
    # A hardened slice draws its own run's power, which the top's power
    # report leaves at zero.
    try:
        slice_watts = json.load(open(options.slice_report))["figures"]["power_mw"] / 1e3
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no power_mw figure in {options.slice_report}: {error}")
    total = 0.0
    count = 0
    try:
        with open(options.power) as file, open(f"{options.out}/powers.tsv", "w") as out:
            for row in csv.DictReader(file, delimiter="\t"):
                watts = slice_watts if row["cell"] == "dmu_slice" else float(row["total_w"])
                if watts > 0:
                    out.write(f"{row['instance']}\t{watts!r}\n")
                    total += watts
                    count += 1
    except (OSError, KeyError, ValueError) as error:
        fail(f"can't read instance powers from {options.power}: {error}")
    if count == 0:
        fail(f"{options.power} gives no instance any power")
    print(f"drop_breakdown: {count} instances, {total * 1e3:.2f} mW")


def read_voltages(path):
    voltages = {}
    try:
        with open(path) as file:
            rows = csv.reader(file)
            header = next(rows, None)
            if header is None or header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
                fail(f"{path} is not a voltage file")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(header):
                    fail(f"{path}:{number}: {len(row)} fields, not {len(header)}")
                try:
                    volts = float(row[5])
                except ValueError:
                    volts = math.nan
                if not math.isfinite(volts):
                    fail(f"{path}:{number}: voltage '{row[5]}' is not a number")
                voltages[(row[0], row[3], row[4])] = volts
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if not voltages:
        fail(f"{path} holds no pin")
    return voltages


def drop_of(volts, net):
    return SUPPLY_VOLTS - volts if net == "VDD" else volts


def write_table(options):
    steps = ["full"] + options.steps.split()
    solves = [read_voltages(f"{options.dir}/{options.net}.{step}.csv") for step in steps]

    # Worst pin of the full solve
    worst = max(solves[0], key=lambda pin: drop_of(solves[0][pin], options.net))
    drops = []
    for step, solve in zip(steps, solves):
        if worst not in solve:
            fail(f"the solve with {step} ideal has no pin {worst[0]} at {worst[1]}, {worst[2]}")
        drops.append(drop_of(solve[worst], options.net) * 1e3)

    total = drops[0]
    if total <= 0:
        fail(f"no drop on {options.net}")
    print(f"{options.net}: worst pin {worst[0]} at {worst[1]}, {worst[2]} um, "
          f"{total:.3f} mV ({total / SUPPLY_VOLTS / 10:.4f}% of {SUPPLY_VOLTS} V)")
    if options.reference:
        reference = read_voltages(options.reference)
        drop = max(drop_of(volts, options.net) for volts in reference.values()) * 1e3
        print(f"{options.net}: reference {drop:.3f} mV ({drop / SUPPLY_VOLTS / 10:.4f}%), "
              f"this solve {total / drop:.4f} of it")

    # Drop that each layer adds
    print(f"{'Layer':8s} {'mV':>8s} {'share':>7s}")
    for index, step in enumerate(steps[1:], start=1):
        part = drops[index - 1] - drops[index]
        print(f"{step:8s} {part:8.3f} {part / total:7.1%}")
    rest = drops[-1]
    print(f"{'rest':8s} {rest:8.3f} {rest / total:7.1%}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
inputs = commands.add_parser("inputs")
inputs.add_argument("--config", required=True)
inputs.add_argument("--power", required=True)
inputs.add_argument("--slice-report", required=True)
inputs.add_argument("--out", required=True)
table = commands.add_parser("table")
table.add_argument("--dir", required=True)
table.add_argument("--net", required=True, choices=("VDD", "VSS"))
table.add_argument("--steps", default="")
table.add_argument("--reference")
options = parser.parse_args()

if options.command == "inputs":
    write_inputs(options)
else:
    write_table(options)
