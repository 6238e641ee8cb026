#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_picture.py    Slices, macros and top cells of a layout
# ----------------------------------------------------------------------

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    sizes[macro] = {"size": None, "class": ""}
                elif macro and words[0] == "SIZE":
                    sizes[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    sizes[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


# Components are read statement by statement up to END COMPONENTS, which
# skips the DEF's wires, so most of a routed DEF is never read.
def read_def(path):
    design = {"name": None, "units": None, "die": None, "components": []}
    statement = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(points) != 4:
                        fail(f"{path}: die area is not a rectangle")
                    design["die"] = db.Box(*points)
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            if "PLACED" not in statement and "FIXED" not in statement:
                fail(f"{path}: {statement[1]} is not placed")
            at = statement.index("PLACED" if "PLACED" in statement else "FIXED")
            x, y = int(statement[at + 2]), int(statement[at + 3])
            design["components"].append((statement[1], statement[2], x, y, statement[at + 5]))
            statement = []
        else:
            fail(f"{path}: no END COMPONENTS")
    for key in ("name", "units", "die"):
        if design[key] is None:
            fail(f"{path}: no {key}")
    if not design["components"]:
        fail(f"{path}: no placed component")
    return design


def footprint(master, x, y, orient, sizes, units):
    if master not in sizes or sizes[master]["size"] is None:
        fail(f"no LEF size of {master}")
    width, height = (round(value * units) for value in sizes[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# ----------------------------------------------------------------------
# Arguments and inputs
# ----------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--top-def", required=True)
parser.add_argument("--slice-def", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--out", required=True)
args = parser.parse_args()

sizes = read_lef_sizes(args.lef)
top = read_def(args.top_def)
part = read_def(args.slice_def)
if part["units"] != top["units"]:
    fail("the two DEFs have different units")
units = top["units"]

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------

# The macros' GDS cells are empty, so macros are drawn from their placed
# outlines. Every other cell of the slice, fill included, makes up its
# standard-cell area.
layout = db.Layout()
layout.dbu = 1.0 / units
slice_area_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
slice_edge_layer = layout.layer(3, 0)
top_cell_layer = layout.layer(4, 0)
die_layer = layout.layer(5, 0)

slice_cell = layout.create_cell(part["name"])
slice_area = db.Region()
macro_count = 0
for name, master, x, y, orient in part["components"]:
    box = footprint(master, x, y, orient, sizes, units)
    if sizes[master]["class"].startswith("BLOCK"):
        slice_cell.shapes(macro_layer).insert(box)
        macro_count += 1
    else:
        slice_area.insert(box)
if macro_count == 0:
    fail(f"{args.slice_def}: no macro")
slice_area.merge()
slice_cell.shapes(slice_area_layer).insert(slice_area)
slice_cell.shapes(slice_edge_layer).insert(part["die"])

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

# A DEF location is the lower left corner of the oriented outline
orientations = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0}
top_cell = layout.create_cell(top["name"])
slice_count = 0
top_cell_count = 0
for name, master, x, y, orient in top["components"]:
    if master == part["name"]:
        if orient not in orientations:
            fail(f"{name}: orientation {orient} not drawn")
        outline = part["die"].transformed(orientations[orient])
        shift = db.Trans(db.Vector(x - outline.left, y - outline.bottom))
        placement = shift * orientations[orient]
        top_cell.insert(db.CellInstArray(slice_cell.cell_index(), placement))
        slice_count += 1
    elif sizes.get(master, {}).get("class") != "CORE SPACER":
        top_cell.shapes(top_cell_layer).insert(footprint(master, x, y, orient, sizes, units))
        top_cell_count += 1
if slice_count == 0:
    fail(f"{args.top_def}: no instance of {part['name']}")
top_cell.shapes(die_layer).insert(top["die"])

print(f"layout_picture: {slice_count} slices, {macro_count} macros a slice, "
      f"{top_cell_count} top cells without fill")

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "2")
view.show_layout(layout, False)
view.active_cellview().cell = top_cell
view.clear_layers()

# Layer, fill, frame, frame width and dither (0 solid, 1 hollow). Widths
# count the threefold oversampled pixels. The top's cells get no frame,
# because a frame on cells smaller than a pixel draws the channels about
# two thirds full instead of under half.
styles = [(slice_area_layer, 0xb8c7d9, 0xb8c7d9, 1, 0),
          (top_cell_layer,   0x2e8b57, 0x2e8b57, 0, 0),
          (macro_layer,      0xe8a33d, 0x6b4410, 3, 0),
          (slice_edge_layer, 0x34495e, 0x34495e, 3, 1),
          (die_layer,        0x000000, 0x000000, 3, 1)]
for layer, fill, frame, frame_width, dither in styles:
    properties = lay.LayerProperties()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = frame_width
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
die = top["die"].to_dtype(layout.dbu)
height = round(args.width * die.height() / die.width())
view.save_image_with_options(args.out, args.width, height, 1, 3, 0, die, False)
print(f"layout_picture: {args.out} {args.width} x {height} px")
