#!/usr/bin/env python3
# ----------------------------------------------------------------------
# view_corners.py      Corner order of a level's timing views
# ----------------------------------------------------------------------
"""Check that a level's timing views differ by corner as they should.

A view written with several corners loaded takes the slow corner's
clock-to-output at every corner, which hides hold misses in the level
above. Each view is read for the clock-to-output of its output arcs
(timing_type rising_edge or falling_edge, cell_rise and cell_fall) and
for its clock tree path (min_clock_tree_path and max_clock_tree_path, at
the first, least, clock slew of their tables).
Every figure must fall strictly from SS to TT to FF. A view that is
missing, has no output arc or no clock tree path, or holds a table that
can't be read fails the check.
"""

import argparse
import re
import sys

ARC_TYPES = ("rising_edge", "falling_edge")
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
TABLES = ("cell_rise", "cell_fall")


class ViewError(Exception):
    pass


def groups(text, keyword):
    """Yield the body of each 'keyword() { ... }' group in text."""
    for match in re.finditer(r"\b%s\s*\(\s*\)\s*\{" % keyword, text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ViewError("a %s group is not closed" % keyword)
        yield text[match.end():index - 1]


def table_values(body, table, path):
    match = re.search(r"\b%s\s*\([^)]*\)\s*\{(.*?)\}" % table, body, re.S)
    if not match:
        return None
    values = re.search(r"values\s*\((.*?)\)\s*;", match.group(1), re.S)
    if not values:
        raise ViewError("%s: a %s table has no values" % (path, table))
    numbers = []
    for item in re.findall(r'"([^"]*)"', values.group(1)):
        for field in item.split(","):
            try:
                numbers.append(float(field))
            except ValueError:
                raise ViewError("%s: value '%s' of a %s table can't be read"
                                % (path, field.strip(), table))
    if not numbers:
        raise ViewError("%s: a %s table is empty" % (path, table))
    return numbers


def read_view(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError("%s: %s" % (path, error.strerror))
    arcs = []
    tree = {}
    for body in groups(text, "timing"):
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", body)
        if not kind:
            continue
        kind = kind.group(1)
        if kind in ARC_TYPES:
            for table in TABLES:
                values = table_values(body, table, path)
                if values is not None:
                    arcs.append(values)
        elif kind in TREE_TYPES:
            values = table_values(body, "cell_rise", path)
            if values is None:
                raise ViewError("%s: %s has no cell_rise table" % (path, kind))
            tree[kind] = values[0]
    if not arcs:
        raise ViewError("%s: no clock-to-output arc" % path)
    for kind in TREE_TYPES:
        if kind not in tree:
            raise ViewError("%s: no %s" % (path, kind))
    return {
        "clock-to-output, least": min(min(values) for values in arcs),
        "clock-to-output, most": max(max(values) for values in arcs),
        "clock tree path, min": tree["min_clock_tree_path"],
        "clock tree path, max": tree["max_clock_tree_path"],
        "arcs": len(arcs),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="name shown in the report")
    parser.add_argument("--ss", required=True, help="view of the slow corner")
    parser.add_argument("--tt", required=True, help="view of the typical corner")
    parser.add_argument("--ff", required=True, help="view of the fast corner")
    args = parser.parse_args()

    corners = (("SS", args.ss), ("TT", args.tt), ("FF", args.ff))
    try:
        views = {corner: read_view(path) for corner, path in corners}
    except ViewError as error:
        print("FAIL %s: %s" % (args.level, error))
        return 1

    failed = False
    print("%s: %s" % (args.level, ", ".join("%s %s" % (corner, path) for corner, path in corners)))
    print("  %-24s %10s %10s %10s" % ("figure (ps)", "SS", "TT", "FF"))
    for figure in ("clock-to-output, least", "clock-to-output, most",
                   "clock tree path, min", "clock tree path, max"):
        ss, tt, ff = (views[corner][figure] for corner, _ in corners)
        good = ss > tt > ff
        failed |= not good
        print("  %-24s %10.2f %10.2f %10.2f  %s"
              % (figure, ss, tt, ff, "falls" if good else "FAIL: does not fall from SS to FF"))
    print("  %-24s %10d %10d %10d" % ("output arcs", *(views[corner]["arcs"] for corner, _ in corners)))
    print("%s %s" % ("FAIL" if failed else "PASS", args.level))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
