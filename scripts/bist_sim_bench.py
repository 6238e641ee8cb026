#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bist_sim_bench.py    Memory BIST bench generator for the final netlists
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_sim_bench import defined_modules, model_ports, module_ports, used_masters

CORE_PERIOD_NS = 10
RING_PERIOD_NS = 50
TCK_PERIOD_NS  = 40
RESET_NS       = 1000
POLL_LIMIT     = 40
SLICES         = 8
MACROS         = ["u_bank0", "u_bank1", "u_stage0", "u_stage1"]


# ----------------------------------------------------------------------
# Stuck bits
# ----------------------------------------------------------------------

def planted_faults(stuck_at):
    """Entries of a +stuck_at list, each with its macro number 4s+k."""
    faults = []
    for entry in filter(None, stuck_at.split(",")):
        match = re.fullmatch(r"u_slice_(\d+)\.(u_bank[01]|u_stage[01]):(\d+):([01])", entry)
        if not match or int(match.group(1)) >= SLICES:
            sys.exit(f"bist bench: cannot read stuck bit {entry}")
        slice_index = int(match.group(1))
        faults.append({"name": f"u_slice_{slice_index}.{match.group(2)}",
                       "macro": 4 * slice_index + MACROS.index(match.group(2)),
                       "bit": int(match.group(3)),
                       "value": int(match.group(4))})
    numbers = [fault["macro"] for fault in faults]
    if len(set(numbers)) != len(numbers):
        sys.exit("bist bench: two stuck bits in one macro")
    return faults


# The bench reads back the stuck bits that each macro model took, through
# the slice instances of the top netlist and the model instances of the
# slice netlist.
def model_paths(top_text, slice_text):
    def reference(name):
        name = name.strip()
        return name + " " if name.startswith("\\") else name

    slices = {}
    for name in re.findall(r"^\s*dmu_slice\s+(\\\S+\s|\S+)\s*\(", top_text, re.M):
        slices[int(re.search(r"u_slice_(\d+)", name).group(1))] = reference(name)
    macros = {}
    for name in re.findall(r"^\s*(?:fakeram_256x128|fakeregfile_64x64)\s+(\\\S+\s|\S+)\s*\(", slice_text, re.M):
        wrapper = re.match(r"\\?(u_bank[01]|u_stage[01])(?![0-9])", name)
        if wrapper:
            macros[wrapper.group(1)] = reference(name)
    if sorted(slices) != list(range(SLICES)) or sorted(macros) != sorted(MACROS):
        sys.exit(f"bist bench: found slices {sorted(slices)} and macros {sorted(macros)} in the netlists")
    return [f"dut.{slices[index]}.{macros[kind]}.stuck_mask" for index in range(SLICES) for kind in MACROS]


def package_value(text, name, width):
    match = re.search(rf"\b{name}\s*=\s*{width}'([bh])([0-9A-Fa-f_]+)", text)
    if not match:
        sys.exit(f"bist bench: no {name} in the package")
    return int(match.group(2).replace("_", ""), 2 if match.group(1) == "b" else 16)


# ----------------------------------------------------------------------
# Cells of other flavours
# ----------------------------------------------------------------------

# The kit models the regular flavour only, and the others share its function.
# The wrapped instance is not named cell, which is a keyword of Verilog's
# configurations.
def flavour_wrappers(masters, models):
    lines = []
    for master in sorted(masters):
        regular = re.sub(r"_ASAP7_75t_(L|SL|SRAM)$", "_ASAP7_75t_R", master)
        if regular not in models:
            sys.exit(f"bist bench: no cell model for {master}")
        ports = models[regular]
        lines.append(f"module {master} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines += [f"  {regular} regular ({connections});", "endmodule", ""]
    return lines


# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------

def write_bench(path, top, ports, codes, expected_fail, faults, stuck_paths):
    clocks = {"clk_core": CORE_PERIOD_NS, "clk_ring": RING_PERIOD_NS, "tck": TCK_PERIOD_NS}
    offsets = {"clk_core": 0, "clk_ring": 2, "tck": 1}

    out = []
    out += ["// ----------------------------------------------------------------------",
            f"// {os.path.basename(path):<20} BIST bench for {top}, generated",
            "// ----------------------------------------------------------------------",
            "",
            "`timescale 1ns/1ps",
            "",
            "module bist_tb;",
            "",
            f"  localparam logic [3:0]  IR_IDCODE      = 4'b{codes['IR_IDCODE']:04b};",
            f"  localparam logic [3:0]  IR_BIST_START  = 4'b{codes['IR_BIST_START']:04b};",
            f"  localparam logic [3:0]  IR_BIST_STATUS = 4'b{codes['IR_BIST_STATUS']:04b};",
            f"  localparam logic [31:0] IDCODE_VALUE   = 32'h{codes['IDCODE_VALUE']:08x};",
            f"  localparam logic [31:0] EXPECTED_FAIL  = 32'h{expected_fail:08x};",
            f"  localparam logic [31:0] PLANTED_MACROS = 32'h{sum(1 << fault['macro'] for fault in faults):08x};",
            f"  localparam int          PLANTED_BITS   = {len(faults)};",
            f"  localparam int          POLL_LIMIT     = {POLL_LIMIT};",
            ""]

    # Ports
    for direction, width, name in ports:
        if direction == "input":
            value = "1'b1" if name == "tms" else "'0"
            out.append(f"  logic {width} {name} = {value};")
        else:
            out.append(f"  wire  {width} {name};")
    out.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    out += [f"  {top} dut (\n{connections}\n  );", ""]

    # Stuck bits as the macro models took them
    out += ["  // Stuck bits in the macro models",
            "  wire [127:0] model_stuck [32];"]
    out += [f"  assign model_stuck[{number:2d}] = 128'({reference});" for number, reference in enumerate(stuck_paths)]
    out.append("")

    # Clocks, started apart so that no two edges meet
    out.append("  // Clocks")
    for clock, period in clocks.items():
        out.append("  initial begin")
        if offsets[clock]:
            out.append(f"    #{offsets[clock]};")
        out += [f"    forever #{period / 2:g} {clock} = ~{clock};",
                "  end"]
    out += ["",
            "  longint unsigned core_cycles;",
            "  always @(posedge clk_core)",
            "    core_cycles++;",
            ""]

    # TAP driver: TMS and TDI change on the falling edge, TDO is taken on the rising edge
    out += ["  // TAP driver",
            "  task automatic tap_step(input logic mode, input logic data, output logic sampled);",
            "    @(negedge tck);",
            "    tms = mode;",
            "    tdi = data;",
            "    @(posedge tck);",
            "    sampled = tdo;",
            "  endtask",
            "",
            "  // The register captures at the rising edge that leaves Capture-xR",
            "  longint unsigned captured_at;",
            "  task automatic tap_shift(input logic select_ir, input int length, input logic [63:0] data_in,",
            "                           output logic [63:0] data_out);",
            "    logic ignored;",
            "    data_out = '0;",
            "    tap_step(1'b1, 1'b0, ignored);",
            "    if (select_ir)",
            "      tap_step(1'b1, 1'b0, ignored);",
            "    tap_step(1'b0, 1'b0, ignored);",
            "    tap_step(1'b0, 1'b0, ignored);",
            "    captured_at = core_cycles;",
            "    for (int i = 0; i < length; i++)",
            "      tap_step(i == length - 1, data_in[i], data_out[i]);",
            "    tap_step(1'b1, 1'b0, ignored);",
            "    tap_step(1'b0, 1'b0, ignored);",
            "  endtask",
            "",
            "  task automatic tap_instruction(input logic [3:0] code);",
            "    logic [63:0] data_out;",
            "    tap_shift(1'b1, 4, 64'(code), data_out);",
            "    if (data_out[3:0] !== 4'b0001)",
            "      $fatal(1, \"BIST FAIL: Capture-IR loaded %b, not 0001\", data_out[3:0]);",
            "  endtask",
            "",
            "  task automatic tap_write_bit(input logic [3:0] code, input logic value, output logic captured);",
            "    logic [63:0] data_out;",
            "    tap_instruction(code);",
            "    tap_shift(1'b0, 1, 64'(value), data_out);",
            "    captured = data_out[0];",
            "  endtask",
            ""]

    # Sequence
    out += ["  logic [63:0]     data_out;",
            "  logic [31:0]     done;",
            "  logic [31:0]     failed;",
            "  logic            captured;",
            "  longint unsigned started;",
            "  longint unsigned last_busy;",
            "  string           kinds [4] = '{\"bank0 \", \"bank1 \", \"stage0\", \"stage1\"};",
            "  int              polls;",
            "  int              errors;",
            "  int              taken;",
            "",
            "  initial begin",
            "",
            "    // Resets low with the clocks running, then released apart from any edge",
            f"    #{RESET_NS + 3};",
            "    rst_ring_n = 1'b1;",
            "    rst_core_n = 1'b1;",
            "    trst_n     = 1'b1;",
            f"    #{RESET_NS};",
            "",
            "    // TAP reset and IDCODE",
            "    repeat (5)",
            "      tap_step(1'b1, 1'b0, captured);",
            "    tap_step(1'b0, 1'b0, captured);",
            "    tap_instruction(IR_IDCODE);",
            "    tap_shift(1'b0, 32, '0, data_out);",
            "    $display(\"IDCODE 0x%08h\", data_out[31:0]);",
            "    if (data_out[31:0] !== IDCODE_VALUE)",
            "      $fatal(1, \"BIST FAIL: IDCODE 0x%08h, expected 0x%08h\", data_out[31:0], IDCODE_VALUE);",
            "",
            "    // Start, then read the status until every macro is done",
            "    tap_write_bit(IR_BIST_START, 1'b1, captured);",
            "    started = core_cycles;",
            "    $display(\"BIST started at %0t, core cycle %0d\", $time, started);",
            "    polls = 0;",
            "    do begin",
            "      tap_instruction(IR_BIST_STATUS);",
            "      tap_shift(1'b0, 64, '0, data_out);",
            "      done   = data_out[31:0];",
            "      failed = data_out[63:32];",
            "      polls++;",
            "      $display(\"poll %0d at core cycle %0d: done 0x%08h fail 0x%08h\", polls, captured_at - started,",
            "               done, failed);",
            "      if (done !== 32'hffff_ffff)",
            "        last_busy = captured_at - started;",
            "    end while (done !== 32'hffff_ffff && polls < POLL_LIMIT);",
            "",
            "    // Per macro",
            f"    for (int m = 0; m < 32; m++)",
            "      $display(\"macro %2d  slice %0d %s  done %b  fail %b\", m, m / 4, kinds[m % 4], done[m], failed[m]);",
            "    $display(\"done between core cycles %0d and %0d of BIST, at a core period of %0d ns\", last_busy,",
            f"             captured_at - started, {CORE_PERIOD_NS});",
            "    $display(\"FIGURE bist_cycles %0d\", captured_at - started);",
            "",
            "    // BIST_START must still read 1, and 0 returns the macros",
            "    tap_write_bit(IR_BIST_START, 1'b0, captured);",
            "    if (captured !== 1'b1) begin",
            "      $display(\"bist_en read %b while BIST ran\", captured);",
            "      errors++;",
            "    end",
            "",
            "    // Planted faults, each on its own fail bit",
            "    taken = 0;",
            "    for (int m = 0; m < 32; m++)",
            "      taken += $countones(model_stuck[m]);",
            "    $display(\"stuck bits planted %0d, taken by the macro models %0d\", PLANTED_BITS, taken);",
            "    if (taken != PLANTED_BITS)",
            "      errors++;",
            "    if (PLANTED_BITS != 0)",
            "      $display(\"planted fault        macro  data bit  stuck at  in model  fail bit  read\");"]
    for fault in faults:
        number = fault["macro"]
        columns = f"{fault['name']:<19}  {number:5d}  {fault['bit']:8d}  {fault['value']:8d}"
        out += [f"    $display(\"{columns}  %s  {number:15d}     %b\",",
                f"             model_stuck[{number}][{fault['bit']}] === 1'b1 ? \"yes\" : \"no \", failed[{number}]);",
                f"    if (model_stuck[{number}][{fault['bit']}] !== 1'b1)",
                "      errors++;"]
    out += ["    if ((failed & ~PLANTED_MACROS) === 32'h0)",
            "      $display(\"fail bits of the other macros: none\");",
            "    else",
            "      $display(\"fail bits of the other macros: 0x%08h\", failed & ~PLANTED_MACROS);",
            "",
            "    // Result",
            "    if (done !== 32'hffff_ffff) begin",
            "      $display(\"done bits 0x%08h after %0d core cycles\", done, captured_at - started);",
            "      errors++;",
            "    end",
            "    if (failed !== EXPECTED_FAIL) begin",
            "      $display(\"fail bits 0x%08h, expected exactly 0x%08h\", failed, EXPECTED_FAIL);",
            "      errors++;",
            "    end",
            "    if (errors != 0)",
            "      $fatal(1, \"BIST FAIL: done 0x%08h fail 0x%08h\", done, failed);",
            "    $display(\"BIST PASS: done 0x%08h fail 0x%08h\", done, failed);",
            "    $finish;",
            "  end",
            "",
            "endmodule"]

    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write a TAP-driven memory BIST bench for the final netlists.")
    parser.add_argument("--netlist", required=True, action="append", help="netlist files, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[], help="simulation models of the macros")
    parser.add_argument("--package", required=True, help="package with the TAP instruction codes")
    parser.add_argument("--stuck-at", default="", help="stuck bits, SLICE.MACRO:BIT:VALUE[,...]")
    parser.add_argument("--expect-pass", action="store_true", help="expect no failing macro despite the stuck bits")
    parser.add_argument("--every-type", action="store_true", help="require a stuck bit in a bank and in a staging macro")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    for path in args.netlist + args.macro_model + [args.package]:
        if not os.path.isfile(path):
            sys.exit(f"bist bench: no file {path}")
    os.makedirs(args.out, exist_ok=True)

    texts = [open(path).read() for path in args.netlist]
    macro_texts = [open(path).read() for path in args.macro_model]
    cell_files = sorted(glob.glob(os.path.join(args.cell_models, "asap7sc7p5t_*_RVT_*.v")))
    cell_files.append(os.path.join(args.cell_models, "empty.v"))
    cell_texts = [open(path).read() for path in cell_files]

    # Every master needs a model: the kit's regular cells, wrappers for the
    # other flavours, and the project's macro models
    defined = defined_modules(texts + cell_texts + macro_texts)
    used = set()
    for text in texts:
        used |= used_masters(text)
    missing = sorted(used - defined - {"module"})
    flavours = [master for master in missing if re.search(r"_ASAP7_75t_(L|SL|SRAM)$", master)]
    unknown = [master for master in missing if master not in flavours]
    if unknown:
        sys.exit(f"bist bench: no model for {', '.join(unknown)}")
    for macro in ("fakeram_256x128", "fakeregfile_64x64"):
        if macro not in defined_modules(macro_texts):
            sys.exit(f"bist bench: no simulation model of {macro}")

    support = os.path.join(args.out, "bist_models.v")
    with open(support, "w") as handle:
        handle.write("\n".join(["`timescale 1ns/1ps", ""] + flavour_wrappers(flavours, model_ports(cell_texts))))

    package = open(args.package).read()
    codes = {name: package_value(package, name, 4) for name in ("IR_IDCODE", "IR_BIST_START", "IR_BIST_STATUS")}
    codes["IDCODE_VALUE"] = package_value(package, "IDCODE_VALUE", 32)
    faults = planted_faults(args.stuck_at)
    for kind in ("u_bank", "u_stage"):
        if args.every_type and not any(f".{kind}" in fault["name"] for fault in faults):
            sys.exit(f"bist bench: no stuck bit in a {kind} macro")
    expected_fail = 0 if args.expect_pass else sum(1 << fault["macro"] for fault in faults)
    stuck_paths = model_paths(texts[0], texts[1] if len(texts) > 1 else texts[0])

    bench = os.path.join(args.out, "bist_tb.sv")
    write_bench(bench, args.top, module_ports(texts[0], args.top), codes, expected_fail, faults, stuck_paths)

    sources = cell_files + [support] + args.macro_model + args.netlist + [bench]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
        if args.stuck_at:
            handle.write(f"+stuck_at={args.stuck_at}\n")
    print(f"bist bench: {len(texts)} netlists, {len(flavours)} flavour wrappers, "
          f"expected fail bits 0x{expected_fail:08x}, bench {bench}")


if __name__ == "__main__":
    main()
