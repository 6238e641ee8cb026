# ----------------------------------------------------------------------
# slice_open_m6.py     Open the slice abstract's M6 to the top
# ----------------------------------------------------------------------
#
# The abstract closes every layer that the slice uses. Its M6 holds little
# but the supply straps, so the routed slice's own M6 shapes replace the
# closed M6 rectangle, and the top routes across the slice between them.
# Shapes of the supply pins stay pins and are left out of the obstruction.
#
# Usage: python3 slice_open_m6.py LEF_IN GDS_IN LEF_OUT

import re
import sys

import klayout.db as db

lef_in, gds_in, lef_out = sys.argv[1:4]

M6_DRAWING = (60, 0)

# Routed M6 of the slice
layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu
layer = layout.find_layer(*M6_DRAWING)
if layer is None:
    sys.exit(f"slice_open_m6: no M6 shapes in {gds_in}")
metal = db.Region(top.begin_shapes_rec(layer)).merged()

# Pin shapes on M6
text = open(lef_in).read()
pins = db.Region()
for port in re.finditer(r"\n\s*PORT\b(.*?)\n\s*END\b", text, re.S):
    current = None
    for line in port.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT" and current == "M6":
            x1, y1, x2, y2 = (round(float(v) / dbu) for v in words[1:5])
            pins.insert(db.Box(x1, y1, x2, y2))

# Obstruction as rectangles
blocked = metal - pins
rects = []
for polygon in blocked.each():
    for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
        box = part.bbox()
        if part.area() != box.area():
            sys.exit("slice_open_m6: a non-rectangular M6 shape")
        rects.append(box)

# Replace the closed M6 of the obstruction
closed = re.compile(r"(\n\s*LAYER M6 ;\n\s*RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;)")
obs_start = text.index("\n  OBS")
found = closed.findall(text, obs_start)
if len(found) != 1:
    sys.exit(f"slice_open_m6: {len(found)} closed M6 rectangles in the obstruction, one expected")

lines = ["\n    LAYER M6 ;"]
for box in rects:
    lines.append(f"\n      RECT {box.left * dbu:.4f} {box.bottom * dbu:.4f} "
                 f"{box.right * dbu:.4f} {box.top * dbu:.4f} ;")
head, tail = text[:obs_start], text[obs_start:]
tail = tail.replace(found[0], "".join(lines), 1)
open(lef_out, "w").write(head + tail)

print(f"slice_open_m6: {len(rects)} M6 rectangles, {blocked.area() * dbu * dbu:.1f} um2 "
      f"of {top.dbbox().area():.1f} um2 closed")
