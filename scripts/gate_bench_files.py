# ----------------------------------------------------------------------
# gate_bench_files.py  File list of the bench on the top's final netlist
# ----------------------------------------------------------------------
#
# The bench runs on the top's routed netlist, with the slices and the
# macros from the RTL and the macro models, in the four-state simulator.
# Kit cells come from the kit's models of the regular flavour; the other
# flavours get wrappers. A master without a model fails.
#
# Usage: python3 gate_bench_files.py --netlist TOP.v --cell-models DIR
#          --design design.json --out DIR

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bist_sim_bench import flavour_wrappers
from scan_sim_bench import defined_modules, model_ports, used_masters

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cell-models", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    netlist = open(args.netlist).read()
    design = json.load(open(args.design))
except (OSError, ValueError) as error:
    sys.exit(f"gate bench: {error}")
os.makedirs(args.out, exist_ok=True)

# The design's RTL but its top, which the netlist replaces
top = design["top"]
rtl = [path for path in design["files"]
       if not re.search(r"\bmodule\s+" + re.escape(top) + r"\b", open(path).read())]
rtl_texts = [open(path).read() for path in rtl]
models = design["bench"].get("models", []) or sorted(glob.glob("tb/models/*.sv"))

cell_files = sorted(glob.glob(os.path.join(args.cell_models, "asap7sc7p5t_*_RVT_*.v")))
cell_files.append(os.path.join(args.cell_models, "empty.v"))
cell_texts = [open(path).read() for path in cell_files]

defined = defined_modules([netlist] + cell_texts)
for text in rtl_texts + [open(path).read() for path in models]:
    defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
missing = sorted(used_masters(netlist) - defined - {"module"})
flavours = [master for master in missing if re.search(r"_ASAP7_75t_(L|SL|SRAM)$", master)]
unknown = [master for master in missing if master not in flavours]
if unknown:
    sys.exit(f"gate bench: no model for {', '.join(unknown)}")

wrappers = os.path.join(args.out, "flavours.v")
with open(wrappers, "w") as handle:
    handle.write("\n".join(["`timescale 1ns/1ps", ""] + flavour_wrappers(flavours, model_ports(cell_texts))))

with open(os.path.join(args.out, "files.f"), "w") as handle:
    handle.write("--timescale 1ns/1ps\n")
    for folder in design["bench"].get("inc", []):
        handle.write(f"+incdir+{folder}\n")
    for path in cell_files + [wrappers, args.netlist] + rtl + models + design["bench"]["files"]:
        handle.write(path + "\n")
print(f"gate bench: {len(rtl)} RTL files, {len(flavours)} flavour wrappers, {args.out}/files.f")
