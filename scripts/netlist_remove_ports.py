#!/usr/bin/env python3
# ----------------------------------------------------------------------
# netlist_remove_ports.py   Netlist copy without some top ports
# ----------------------------------------------------------------------
"""Copy a gate netlist with some ports of its top module turned into
inner wires.

The scan outputs are tied low in the RTL and driven by the stitched
chains in the layout, so an equivalence check in functional mode
compares the designs without them.
"""

import argparse
import pathlib
import re
import sys

DIRECTIONS = ("input", "output", "inout")


def port_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token.split()[0] + " "
    return token


def split_top(text, top):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if header is None:
        raise ValueError(f"no module {top}")
    close = text.index(");", header.end())
    end = text.index("endmodule", close)
    return header.end(), close, end


def remove_from_header(ports_text, names):
    if any(re.search(r"\b" + word + r"\b", ports_text) for word in DIRECTIONS):
        raise ValueError("ports declared in the header are not handled")
    ports = [port for port in ports_text.split(",") if port.strip()]
    kept = [port for port in ports if port_name(port).strip() not in names]
    found = {port_name(port).strip() for port in ports} & names
    return ",".join(kept), found


def declared_names(declaration):
    body = re.sub(r"\[[^\]]*\]", " ", declaration)
    return [port_name(name).strip() for name in body.split(",") if name.strip()]


def rewrite_body(body, names):
    wires = set()
    for match in re.finditer(r"^[ \t]*wire\b([^;]*);", body, flags=re.MULTILINE):
        wires.update(declared_names(match.group(1)))

    def replace(match):
        direction, rest = match.group(1), match.group(2)
        range_match = re.match(r"\s*(\[[^\]]*\])?", rest)
        vector = range_match.group(1) or ""
        listed = declared_names(rest[range_match.end():])
        removed = [name for name in listed if name in names]
        if not removed:
            return match.group(0)
        kept = [name for name in listed if name not in names]
        lines = []
        if kept:
            lines.append(f"{direction} {vector} {', '.join(kept)};")
        new_wires = [name for name in removed if name not in wires]
        if new_wires:
            lines.append(f"wire {vector} {', '.join(new_wires)};")
        return " ".join(lines)

    pattern = r"^[ \t]*(" + "|".join(DIRECTIONS) + r")\b([^;]*);"
    return re.sub(pattern, replace, body, flags=re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True,
                        help="port to remove; repeat for more")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    names = set(args.port)
    start, close, end = split_top(text, args.top)
    ports_text, found = remove_from_header(text[start:close], names)
    missing = names - found
    if missing:
        sys.exit(f"netlist_remove_ports: {args.top} has no port {', '.join(sorted(missing))}")

    body = rewrite_body(text[close:end], names)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:start] + ports_text + body + text[end:])
    print(f"netlist_remove_ports: {', '.join(sorted(names))} removed from {args.top}")


if __name__ == "__main__":
    main()
