#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py   Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

UPRIGHT = {"N", "S", "FN", "FS"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Expected pin side of each slice interface, in the slice's own frame
SLICE_PIN_SIDES = [
    ("north", r"^(unp_lane_|pck_lane_|fill_|drain_)"),
    ("east", r"^(xbar_|trk_|job_|cfg_|clk_core$|rst_n$)"),
    ("south", r"^(scan_|bist_|slice_id|slice_error)"),
]


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_config(path):
    """Plain assignments of a make file, with $(NAME) references resolved."""
    raw = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(?:\\)?$", line)
        if match and not match.group(2).startswith("$(shell"):
            raw.setdefault(match.group(1), match.group(2))

    def resolve(value, depth=0):
        if depth > 8:
            return value
        return re.sub(r"\$\((\w+)\)",
                      lambda m: resolve(raw.get(m.group(1), ""), depth + 1), value)

    return {name: resolve(value) for name, value in raw.items()}


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(w for w in words[1:] if w != ";")
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                     text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, orient, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units,
                     float(x) / units + int(count) * float(step) / units))
    sections = def_sections(text)

    components = {}
    for entry in sections.get("COMPONENTS", "").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        components[words[1]] = {
            "master": words[2],
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    pins = {}
    for entry in sections.get("PINS", "").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
        }

    nets = {}
    for entry in sections.get("NETS", "").split(";"):
        header = re.match(r"\s*-\s+(\S+)", entry)
        if not header:
            continue
        nets[header.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)

    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", sections.get("SPECIALNETS", "")))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "special_layers": special_layers}


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    """PASS or FAIL for each item; a miss that the pending list names reads OPEN."""

    def __init__(self, listed=()):
        self.misses = 0
        self.open = 0
        self.listed = set(listed)

    def line(self, passed, name, detail):
        if passed:
            verdict = "PASS"
        elif name in self.listed:
            verdict = "OPEN"
            self.open += 1
        else:
            verdict = "FAIL"
            self.misses += 1
        print(f"{verdict:<4}  {name:<16} {detail}")


def read_pending(path, prefix):
    """Items of the pending list under one prefix, such as 'slice-own:'."""
    if not path:
        return []
    items = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0].startswith(prefix):
            items.append(words[0][len(prefix):])
    return items


def core_box(layout, config):
    margin_x = float(config.get("CORE_MARGIN_X", 0))
    margin_y = float(config.get("CORE_MARGIN_Y", 0))
    x0, y0, x1, y1 = layout["die"]
    return (x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y)


def bbox(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_utilization(report, layout, core, sizes, classes, target, tolerance):
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                    for c in layout["components"].values() if c["master"] in sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area / core_area
    low, high = target - tolerance[0], target + tolerance[1]
    report.line(low <= utilization <= high, "utilization",
                f"{utilization:.1f}% of {core_area:.0f} um2 core (target {target:.0f}%, "
                f"{low:.0f} to {high:.0f})")


def check_macros(report, layout, core, sizes, classes, halo, site, row):
    macros = {name: c for name, c in layout["components"].items()
              if classes.get(c["master"], "").startswith("BLOCK")}
    if not macros:
        report.line(False, "macros", "no macro in the layout")
        return macros

    tilted = [f"{name} {c['orient']}" for name, c in macros.items() if c["orient"] not in UPRIGHT]
    report.line(not tilted, "orientation",
                "all upright" if not tilted else "turned by 90 degrees: " + ", ".join(tilted))

    off_grid = []
    outside = []
    for name, c in macros.items():
        box = bbox(c, sizes)
        sites = (c["x"] - core[0]) / site
        rows = (c["y"] - core[1]) / row
        if abs(sites - round(sites)) > 1e-3 or abs(rows - round(rows)) > 1e-3:
            off_grid.append(name)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            outside.append(name)
    report.line(not off_grid and not outside, "macro grid",
                "on sites and rows inside the core" if not off_grid and not outside
                else f"off grid: {off_grid}, outside the core: {outside}")

    names = sorted(macros)
    crossing = [f"{a} {b}" for i, a in enumerate(names) for b in names[i + 1:]
                if overlap(bbox(macros[a], sizes), bbox(macros[b], sizes))]
    report.line(not crossing, "macro overlap", "none" if not crossing else ", ".join(crossing))

    intruders = []
    for name, c in macros.items():
        box = bbox(c, sizes)
        keep_out = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])
        for other, cell in layout["components"].items():
            if other in macros or cell["x"] is None or cell["master"] not in sizes:
                continue
            if overlap(keep_out, bbox(cell, sizes)):
                intruders.append(f"{other} at {name}")
    report.line(not intruders, "keep-out",
                f"no cell within {halo[0]:.2f} x {halo[1]:.2f} um of a macro" if not intruders
                else f"{len(intruders)} cells inside a halo, such as {intruders[0]}")
    return macros


def check_slice_macros(report, layout, macros, sizes, core, halo):
    units = {name.split("/")[0]: c for name, c in macros.items()}
    missing = [u for u in ("u_bank0", "u_bank1", "u_stage0", "u_stage1") if u not in units]
    if missing:
        report.line(False, "macro places", f"missing {missing}")
        return
    bank0, bank1 = bbox(units["u_bank0"], sizes), bbox(units["u_bank1"], sizes)
    stages = [bbox(units[u], sizes) for u in ("u_stage0", "u_stage1")]
    problems = []
    if bank0[0] - core[0] > halo[0] + 1e-6:
        problems.append(f"u_bank0 {bank0[0] - core[0]:.2f} um from the west core edge")
    if units["u_bank0"]["orient"] != "FN":
        problems.append(f"u_bank0 is {units['u_bank0']['orient']}, not MY (FN)")
    if units["u_bank1"]["orient"] != "N":
        problems.append(f"u_bank1 is {units['u_bank1']['orient']}, not R0 (N)")
    if not bank0[2] < bank1[0]:
        problems.append("u_bank1 is not east of u_bank0")
    if any(stage[0] < bank1[2] for stage in stages):
        problems.append("a staging macro is not east of the banks")
    column = bank1[0] - bank0[2]
    report.line(not problems, "macro places",
                f"banks at the west edge, column of {column:.2f} um between their pin edges, "
                "staging macros east of them" if not problems else "; ".join(problems))


def pin_side(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"],
                 "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(report, layout, expected_sides, pin_layers):
    misplaced, unplaced, wrong_layer, unknown = [], [], [], []
    for name, pin in layout["pins"].items():
        base = name.split("[")[0]
        if name in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        side = next((s for s, pattern in expected_sides if re.search(pattern, base)), None)
        if side is None:
            unknown.append(name)
            continue
        actual = pin_side(pin, layout["die"])
        if actual != side:
            misplaced.append(f"{name} on {actual}, not {side}")
        if pin["layer"] not in pin_layers:
            wrong_layer.append(f"{name} on {pin['layer']}")
    detail = "every interface on its edge"
    if misplaced or unplaced or unknown:
        detail = "; ".join(filter(None, [
            f"{len(misplaced)} on the wrong edge, such as {misplaced[0]}" if misplaced else "",
            f"{len(unplaced)} unplaced" if unplaced else "",
            f"{len(unknown)} of no interface, such as {unknown[0]}" if unknown else ""]))
    report.line(not (misplaced or unplaced or unknown), "pin sides", detail)
    report.line(not wrong_layer, "pin layers",
                f"all on {'/'.join(sorted(pin_layers))}" if not wrong_layer
                else f"{len(wrong_layer)} elsewhere, such as {wrong_layer[0]}")


def check_layers(report, layout, config, top_layer):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    flow_ok = high == top_layer
    rank = LAYER_ORDER.index(top_layer)
    above = sorted(layer for layer in layout["special_layers"] | {p["layer"] for p in layout["pins"].values() if p["layer"]}
                   if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > rank)
    report.line(flow_ok and not above, "routing layers",
                f"flow routes {low} to {high}, grid and pins on {top_layer} at most"
                if flow_ok and not above else f"flow routes {low} to {high} (limit {top_layer}), shapes above: {above}")


def check_chains(report, layout, count):
    """Trace each scan input through buffers and scan cells to a scan output."""
    by_pin = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net
    loads = {}
    for net, connections in layout["nets"].items():
        loads[net] = connections
    masters = {name: c["master"] for name, c in layout["components"].items()}

    def next_element(net, depth):
        """The scan cell, lockup latch or scan output behind a net, through repeaters."""
        repeaters = []
        for inst, pin in loads.get(net, []):
            master = masters.get(inst, "")
            if inst == "PIN" and pin.startswith("scan_out"):
                return ("port", pin, None)
            if pin == "SI" and master.startswith("SDF"):
                return ("flop", inst, by_pin.get((inst, "QN")))
            if pin == "D" and master.startswith("DLL"):
                return ("latch", inst, by_pin.get((inst, "Q")))
            if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                repeaters.append(by_pin.get((inst, "Y")))
        if depth < 6:
            for out in repeaters:
                found = next_element(out, depth + 1)
                if found:
                    return found
        return None

    def follow(net, visited):
        length = 0
        while net and net not in visited:
            visited.add(net)
            found = next_element(net, 0)
            if not found:
                return length, None
            kind, name, net = found
            if kind == "port":
                return length, name
            length += kind == "flop"
        return length, None

    chains = []
    for name in sorted(p for p in layout["pins"] if p.startswith("scan_in")):
        net = by_pin.get(("PIN", name))
        length, end = follow(net, set())
        chains.append((name, length, end))
    complete = [c for c in chains if c[2]]
    lengths = [c[1] for c in complete]
    passed = len(complete) == count and lengths and max(lengths) - min(lengths) <= 1
    detail = ", ".join(f"{c[0]}->{c[2] or 'open'} {c[1]}" for c in chains)
    report.line(passed, "scan chains", f"{len(complete)} of {count} complete: {detail}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a layout to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF files")
    parser.add_argument("--level", choices=["slice"], default="slice")
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place")
    parser.add_argument("--pending", help="the pending list; a miss that it names as "
                                          "'slice-own:ITEM' is reported OPEN and does not fail")
    args = parser.parse_args()

    config = read_config(args.config)
    layout = read_def(args.def_file)
    sizes, classes = read_lef_sizes(args.lef)
    core = core_box(layout, config)
    halo = (float(config.get("MACRO_ROWS_HALO_X", 0)), float(config.get("MACRO_ROWS_HALO_Y", 0)))
    report = Report(read_pending(args.pending, f"{args.level}-own:"))

    # Repair and the clock tree add cells after the floorplan's 52%.
    tolerance = (2.0, 2.0) if args.stage == "floorplan" else (2.0, 8.0)
    check_utilization(report, layout, core, sizes, classes, 52.0, tolerance)
    macros = check_macros(report, layout, core, sizes, classes, halo, site=0.054, row=0.27)
    if macros:
        check_slice_macros(report, layout, macros, sizes, core, halo)
    check_pins(report, layout, SLICE_PIN_SIDES, {"M4", "M5"})
    check_layers(report, layout, config, "M6")
    if args.stage == "place":
        check_chains(report, layout, 4)

    if report.misses:
        print(f"{report.misses} of the checks missed")
    elif report.open:
        print(f"{report.open} of the checks missed, each open on the pending list")
    else:
        print("all checks met")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
