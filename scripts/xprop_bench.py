#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xprop_bench.py       Port include and file list of the reset bench
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bist_sim_bench import flavour_wrappers
from scan_sim_bench import defined_modules, model_ports, module_ports, used_masters

# Clocks, resets and TMS are driven by the bench itself
BENCH_DRIVEN = ["clk_core", "clk_ring", "tck", "rst_core_n", "rst_ring_n", "trst_n", "tms"]

# Domain of an output by its group prefix
DOMAINS = [("ring_", "RING"), ("tdo", "TAP"), ("unp_", "CORE"), ("pck_", "CORE"), ("noc_", "CORE"), ("scan_", "CORE")]
CONTROL = re.compile(r"(_valid|_ready|_credit|_active)$")


# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

def rtl_ports(text, module):
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b.*?\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"xprop bench: no module {module} in the RTL")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", match.group(1), re.M):
        ports.append((direction, width.replace(" ", ""), name))
    return ports


def bit_count(width):
    if not width:
        return 1
    high, low = (int(value) for value in width.strip("[]").split(":"))
    return abs(high - low) + 1


def domain(name):
    for prefix, label in DOMAINS:
        if name.startswith(prefix):
            return label
    sys.exit(f"xprop bench: output {name} belongs to no known clock domain")


# ----------------------------------------------------------------------
# Include file
# ----------------------------------------------------------------------

def write_include(path, top, ports):
    controls = [name for direction, width, name in ports
                if direction == "output" and not width and (CONTROL.search(name) or domain(name) == "TAP")]
    others = [(name, width) for direction, width, name in ports if direction == "output" and name not in controls]
    name_width = max(len(name) for _, _, name in ports)

    out = ["// ----------------------------------------------------------------------",
           f"// {os.path.basename(path):<20} Ports of {top} for the reset bench, generated",
           "// ----------------------------------------------------------------------",
           "",
           "// Inputs held quiet"]
    for direction, width, name in ports:
        if direction == "input" and name not in BENCH_DRIVEN:
            out.append(f"logic {width:<10} {name:<{name_width}} = '0;")
    out += ["", "// Outputs"]
    for direction, width, name in ports:
        if direction == "output":
            out.append(f"wire  {width:<10} {name};")
    connections = ",\n".join(f"  .{name:<{name_width}} ({name})" for _, _, name in ports)
    out += ["", f"{top} dut (\n{connections}\n);", ""]

    out += ["// Control outputs and their domains",
            f"localparam int    CONTROLS = {len(controls)};",
            "localparam string CONTROL_NAME [CONTROLS] = '{" + ", ".join(f'"{name}"' for name in controls) + "};",
            "localparam int    CONTROL_DOMAIN [CONTROLS] = '{" + ", ".join(domain(name) for name in controls) + "};",
            f"wire [CONTROLS-1:0] control = {{{', '.join(reversed(controls))}}};",
            ""]

    out += ["// Unknown bits of the other outputs, reported only",
            "task automatic report_other_outputs();",
            "  int unknown;"]
    for name, width in others:
        if width:
            out += ["  unknown = 0;",
                    f"  for (int b = 0; b < {bit_count(width)}; b++)",
                    f"    unknown += $isunknown({name}[b]);"]
        else:
            out.append(f"  unknown = $isunknown({name});")
        out.append(f"  $display(\"{name:<16} {domain(name).lower():<5} %5d of {bit_count(width):4d} bits unknown\", unknown);")
    out.append("endtask")

    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return controls


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the port include and file list of the reset bench.")
    parser.add_argument("--rtl", required=True, help="RTL file of the top, whose ports are taken")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, action="append", help="netlist files, the top's first")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[], help="simulation models of the macros")
    parser.add_argument("--bench", required=True, help="the bench's own source")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    for path in [args.rtl, args.bench] + args.netlist + args.macro_model:
        if not os.path.isfile(path):
            sys.exit(f"xprop bench: no file {path}")
    os.makedirs(args.out, exist_ok=True)

    # The RTL's ports, which the netlist must have as well
    ports = rtl_ports(open(args.rtl).read(), args.top)
    texts = [open(path).read() for path in args.netlist]
    netlist_ports = {(direction, width.replace(" ", ""), name) for direction, width, name in module_ports(texts[0], args.top)}
    if set(ports) != netlist_ports:
        difference = sorted(set(ports) ^ netlist_ports, key=lambda port: port[2])
        sys.exit(f"xprop bench: the netlist's ports differ from the RTL's: {difference}")
    missing = [name for name in BENCH_DRIVEN if ("input", "", name) not in ports]
    if missing:
        sys.exit(f"xprop bench: the bench drives {', '.join(missing)}, which the top lacks")

    # Every master needs a model
    cell_files = sorted(glob.glob(os.path.join(args.cell_models, "asap7sc7p5t_*_RVT_*.v")))
    cell_files.append(os.path.join(args.cell_models, "empty.v"))
    cell_texts = [open(path).read() for path in cell_files]
    macro_texts = [open(path).read() for path in args.macro_model]
    used = set()
    for text in texts:
        used |= used_masters(text)
    missing = sorted(used - defined_modules(texts + cell_texts + macro_texts) - {"module"})
    flavours = [master for master in missing if re.search(r"_ASAP7_75t_(L|SL|SRAM)$", master)]
    unknown = [master for master in missing if master not in flavours]
    if unknown:
        sys.exit(f"xprop bench: no model for {', '.join(unknown)}")
    support = os.path.join(args.out, "flavours.v")
    with open(support, "w") as handle:
        handle.write("\n".join(["`timescale 1ns/1ps", ""] + flavour_wrappers(flavours, model_ports(cell_texts))))

    controls = write_include(os.path.join(args.out, "dmu_xprop_ports.svh"), args.top, ports)

    sources = cell_files + [support] + args.macro_model + args.netlist + [args.bench]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(args.out)}\n")
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    print(f"xprop bench: {len(texts)} netlists, {len(flavours)} flavour wrappers, "
          f"control outputs {' '.join(controls)}")


if __name__ == "__main__":
    main()
