#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_sim_bench.py    Scan shift bench generator for a netlist
# ----------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys

SHIFT_PERIOD_NS = 10
TCK_PERIOD_NS = 40
MARGIN_CYCLES = 16


# ----------------------------------------------------------------------
# Netlist and library reading
# ----------------------------------------------------------------------

def module_ports(text, module):
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        sys.exit(f"scan bench: no module {module} in the netlist")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\b\s*(\[[^\]]+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if name:
                ports.append((direction, width or "", name))
    return ports


def defined_modules(texts):
    names = set()
    for text in texts:
        names.update(re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", text, re.M))
    return names


def used_masters(text):
    return set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M))


def lef_macros(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                direction = direction.group(1).lower() if direction else "input"
                base, index = re.match(r"([^\[]+)(?:\[(\d+)\])?$", pin).groups()
                entry = pins.setdefault(base, [direction, None])
                if index is not None:
                    entry[1] = max(entry[1] or 0, int(index))
            macros[name] = pins
    return macros


def model_ports(texts):
    models = {}
    for text in texts:
        for name, ports, body in re.findall(r"^\s*module\s+(\S+)\s*\(([^)]*)\);(.*?)endmodule", text, re.S | re.M):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            models[name] = [(port.strip(), directions.get(port.strip(), "input")) for port in ports.split(",") if port.strip()]
    return models


# ----------------------------------------------------------------------
# Generated support modules
# ----------------------------------------------------------------------

def macro_stubs(masters, macros):
    lines = []
    for master in sorted(masters):
        pins = macros[master]
        lines.append(f"module {master} ({', '.join(pins)});")
        for pin, (direction, top) in pins.items():
            width = f"[{top}:0] " if top is not None else ""
            lines.append(f"  {direction} {width}{pin};")
        lines.append("endmodule")
        lines.append("")
    return lines


def flavour_wrappers(masters, models, portless=()):
    lines = []
    for master in sorted(masters):
        regular = re.sub(r"_ASAP7_75t_(L|SL|SRAM)$", "_ASAP7_75t_R", master)
        if regular in portless and regular not in models:
            # Decap, filler and tap cells of a final netlist have no ports
            lines += [f"module {master};", "endmodule", ""]
            continue
        if regular not in models:
            sys.exit(f"scan bench: no cell model for {master}")
        ports = models[regular]
        lines.append(f"module {master} ({', '.join(p for p, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{p}({p})" for p, _ in ports)
        lines.append(f"  {regular} u_regular ({connections});")
        lines.append("endmodule")
        lines.append("")
    return lines


# ----------------------------------------------------------------------
# Chain definitions
# ----------------------------------------------------------------------

def read_table(path):
    """Chains of a chain definition table, as written by scan_chains.tcl."""
    chains = []
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] == "chain":
                if len(fields) != 10 or fields[4:10:2] != ["length", "inverted", "lockups"]:
                    sys.exit(f"scan bench: {path}:{number}: unreadable chain line")
                chain = {"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[5]),
                         "out_parity": int(fields[7]), "lockup_count": int(fields[9]), "elements": []}
            elif fields[0] == "end" and chain is not None:
                chains.append(chain)
                chain = None
            elif chain is not None:
                if len(fields) != 8 or not fields[1].isdigit():
                    sys.exit(f"scan bench: {path}:{number}: unreadable element line")
                kind, bits, tree, domain, pin_in, pin_out, name, crossing = fields
                chain["elements"].append({"kind": kind, "bits": int(bits), "tree": tree, "domain": domain,
                                          "in": pin_in, "out": pin_out, "name": name, "crossing": crossing})
            elif fields[0] not in ("design", "scan_enable", "shift_clock", "chains", "length"):
                sys.exit(f"scan bench: {path}:{number}: unreadable line")
    if chain is not None:
        sys.exit(f"scan bench: {path}: chain {chain['scan_in']} has no end")
    if not chains:
        sys.exit(f"scan bench: {path}: no chain")
    for chain in chains:
        chain["cells"] = [{"inst": e["name"], "kind": e["kind"]} for e in chain["elements"] if e["kind"] != "slice"]
    return chains


def read_json(path):
    """Chains of a flat block's JSON chain definition, in the table's terms."""
    with open(path) as handle:
        chains = json.load(handle)["chains"]
    for chain in chains:
        after = {}
        for lockup in chain["lockups"]:
            after.setdefault(lockup["after"], []).append(lockup)
        elements = []
        for cell in chain["cells"]:
            name = cell.get("inst", cell.get("block"))
            clock = cell.get("clock", "")
            tree = name if "block" in cell else "top"
            elements.append({"kind": cell.get("kind", "slice"), "bits": cell.get("length", 1), "tree": tree,
                             "domain": clock.split(":", 1)[-1], "name": name, "crossing": "-"})
            for lockup in after.get(name, []):
                elements.append({"kind": "lockup", "bits": 0, "tree": "top",
                                 "domain": lockup["clock"].split(":", 1)[-1], "name": lockup["inst"], "crossing": "-"})
        chain["elements"] = elements
        chain["lockup_count"] = len(chain["lockups"])
    return chains


def read_chains(path):
    with open(path) as handle:
        text = handle.read()
    return read_json(path) if text.lstrip().startswith("{") else read_table(path)


def chain_crossings(chain):
    """Crossings between the clock trees or domains of consecutive cells,
    each with the lockup latches between them."""
    crossings = []
    previous = None
    latches = []
    for element in chain["elements"]:
        if element["kind"] == "lockup":
            latches.append(element)
            continue
        place = (element["tree"], element["domain"])
        if previous is not None and place != previous[1]:
            crossings.append((previous[0], element, latches))
        previous = (element, place)
        latches = []
    return crossings


def check_chains(chains, expected, balance_pct):
    """Report lengths, balance and lockup latches; return the misses."""
    misses = []
    lines = []
    lengths = [chain["length"] for chain in chains]
    lines.append(f"{'chain':>5}  {'scan in':<14} {'scan out':<14} {'length':>7} {'inverted':>8} {'lockups':>7}")
    for index, chain in enumerate(chains):
        bits = sum(element["bits"] for element in chain["elements"])
        latches = sum(1 for element in chain["elements"] if element["kind"] == "lockup")
        lines.append(f"{index:>5}  {chain['scan_in']:<14} {chain['scan_out']:<14} {chain['length']:>7} "
                     f"{chain['out_parity']:>8} {latches:>7}")
        if bits != chain["length"]:
            misses.append(f"{chain['scan_in']}: length {chain['length']}, but its elements add up to {bits}")
        if latches != chain["lockup_count"]:
            misses.append(f"{chain['scan_in']}: {chain['lockup_count']} lockups stated, {latches} listed")
    if expected is not None and len(chains) != expected:
        misses.append(f"{len(chains)} chains, {expected} expected")
    spread = 100.0 * (max(lengths) - min(lengths)) / max(1, min(lengths))
    lines.append("")
    lines.append(f"Balance: longest {max(lengths)}, shortest {min(lengths)}, {spread:.2f}% against {balance_pct:.1f}%")
    if spread > balance_pct:
        misses.append(f"balance {spread:.2f}% over {balance_pct:.1f}%")

    lines.append("")
    lines.append("Lockup latches by crossing")
    lines.append("")
    lines.append(f"  {'chain':<14} {'from':<36} {'to':<36} latch")
    crossing_count = 0
    latch_count = 0
    for chain in chains:
        crossings = chain_crossings(chain)
        placed = {latch["name"] for _, _, latches in crossings for latch in latches}
        for launch, capture, latches in crossings:
            crossing_count += 1
            source = f"{launch['tree']}/{launch['domain']}"
            target = f"{capture['tree']}/{capture['domain']}"
            if not latches:
                lines.append(f"  {chain['scan_in']:<14} {source:<36} {target:<36} none")
                misses.append(f"{chain['scan_in']}: no lockup latch between {launch['name']} ({source}) "
                              f"and {capture['name']} ({target})")
            for latch in latches:
                latch_count += 1
                lines.append(f"  {chain['scan_in']:<14} {source:<36} {target:<36} {latch['name']}")
        for position, element in enumerate(chain["elements"]):
            if element["kind"] == "lockup" and element["name"] not in placed:
                latch_count += 1
                where = "(ahead of scan output)" if position == len(chain["elements"]) - 1 else "(no crossing)"
                lines.append(f"  {chain['scan_in']:<14} {where:<36} {'':<36} {element['name']}")
    lines.append("")
    lines.append(f"{crossing_count} crossings, {latch_count} lockup latches")
    lines.append("")
    lines += [f"MISS {miss}" for miss in misses]
    lines.append("SCAN CHAINS FAIL" if misses else "SCAN CHAINS PASS")
    return lines, misses


# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------

def port_bit(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_reference(name):
    base, index = port_bit(name)
    return base if index is None else f"{base}[{index}]"


def tap_steps(instruction):
    steps = [(1, 0)] * 5 + [(0, 0), (1, 0), (1, 0), (0, 0), (0, 0)]
    bits = [(instruction >> i) & 1 for i in range(4)]
    steps += [(0, bit) for bit in bits[:-1]] + [(1, bits[-1])]
    steps += [(1, 0), (0, 0), (1, 0), (0, 0), (0, 0), (1, 1), (1, 0), (0, 0)]
    return steps


def chain_lockups(chain):
    return sum(1 for element in chain["elements"] if element["kind"] == "lockup")


def write_bench(path, top, ports, chains, args, scan_mode_ir):
    port_names = {name for _, _, name in ports}
    cycles = 2 * max(chain["length"] for chain in chains) + MARGIN_CYCLES
    held_high = set(args.high)

    out = []
    out.append("// ----------------------------------------------------------------------")
    out.append(f"// {os.path.basename(path):<20} Scan shift bench for {top}, generated")
    out.append("// ----------------------------------------------------------------------")
    out.append("")
    out.append("`timescale 1ns/1ps")
    out.append("")
    out.append("module scan_shift_tb;")
    out.append("")
    out.append(f"  localparam int CHAINS = {len(chains)};")
    out.append(f"  localparam int CYCLES = {cycles};")
    out.append("")

    # Ports
    for direction, width, name in ports:
        if direction == "input":
            value = "1'b1" if name in held_high else "'0"
            out.append(f"  logic {width} {name} = {value};")
        else:
            out.append(f"  wire  {width} {name};")
    out.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    out.append(f"  {top} dut (\n{connections}\n  );")
    out.append("")
    for clock in args.clock:
        out.append(f"  always #{SHIFT_PERIOD_NS // 2} {clock} = ~{clock};")
    out.append("")

    # Chain table
    out.append("  int unsigned length [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};")
    out.append("  bit          parity [CHAINS] = '{" + ", ".join(str(c["out_parity"]) for c in chains) + "};")
    out.append("  int unsigned lockups [CHAINS] = '{" + ", ".join(str(chain_lockups(c)) for c in chains) + "};")
    out.append("  bit          sent   [CHAINS][CYCLES];")
    out.append("  int unsigned checked [CHAINS];")
    out.append("  int unsigned missed  [CHAINS];")
    out.append("  int unsigned failed;")
    out.append("  logic [CHAINS-1:0] column;")
    out.append("  logic [CHAINS-1:0] shift_out;")
    out.append("  logic [31:0] lfsr = 32'h1d3a_0001;")
    out.append("")
    for index, chain in enumerate(chains):
        out.append(f"  assign shift_out[{index}] = {bit_reference(chain['scan_out'])};")
    out.append("")

    # Scan inputs
    out.append("  task automatic drive(input logic [CHAINS-1:0] bits);")
    for index, chain in enumerate(chains):
        out.append(f"    {bit_reference(chain['scan_in'])} = bits[{index}];")
    out.append("  endtask")
    out.append("")

    # TAP
    if scan_mode_ir is not None:
        out.append("  task automatic tap_step(input bit mode_select, input bit data);")
        out.append("    tms = mode_select;")
        out.append("    tdi = data;")
        out.append(f"    #{TCK_PERIOD_NS // 2} tck = 1'b1;")
        out.append(f"    #{TCK_PERIOD_NS // 2} tck = 1'b0;")
        out.append("  endtask")
        out.append("")

    out.append("  initial begin")
    if scan_mode_ir is not None:
        out.append("")
        out.append("    // SCAN_MODE through the TAP: reset, IR, then a 1 into its register")
        out.append("    trst_n = 1'b1;")
        out.append("    #1 trst_n = 1'b0;")
        out.append(f"    #{TCK_PERIOD_NS} trst_n = 1'b1;")
        for mode_select, data in tap_steps(scan_mode_ir):
            out.append(f"    tap_step(1'b{mode_select}, 1'b{data});")
    elif "scan_mode" in port_names:
        out.append("    scan_mode = 1'b1;")
    if scan_mode_ir is not None:
        out.append(f"    $display(\"scan_mode loaded through the TAP, instruction SCAN_MODE ({scan_mode_ir:04b})\");")
    out.append(f"    {args.enable} = 1'b1;")
    out.append(f"    @(negedge {args.clock[0]});")
    out.append("")
    out.append("    // Shift: bit c of a chain is due at its output in cycle c + length")
    out.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    out.append("      #1;")
    out.append("      for (int k = 0; k < CHAINS; k++) begin")
    out.append("        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};")
    out.append("        sent[k][cycle] = lfsr[0];")
    out.append("        column[k] = lfsr[0];")
    out.append("      end")
    out.append("      drive(column);")
    out.append("      #3;")
    out.append("      for (int k = 0; k < CHAINS; k++) begin")
    out.append("        if (cycle >= length[k]) begin")
    out.append("          checked[k]++;")
    out.append("          if (shift_out[k] !== (sent[k][cycle - length[k]] ^ parity[k])) begin")
    out.append("            if (missed[k] < 4)")
    out.append("              $display(\"chain %0d: cycle %0d out %b, expected %b\", k, cycle, shift_out[k],")
    out.append("                       sent[k][cycle - length[k]] ^ parity[k]);")
    out.append("            missed[k]++;")
    out.append("          end")
    out.append("        end")
    out.append("      end")
    out.append(f"      @(negedge {args.clock[0]});")
    out.append("    end")
    out.append("")
    out.append("    // Result")
    out.append("    for (int k = 0; k < CHAINS; k++) begin")
    out.append("      $display(\"chain %0d: length %0d, %0d lockups, %0d bits checked, %0d missed\", k, length[k], lockups[k],")
    out.append("               checked[k], missed[k]);")
    out.append("      if (missed[k] != 0 || checked[k] == 0)")
    out.append("        failed++;")
    out.append("    end")
    lengths = [chain["length"] for chain in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    out.append(f"    $display(\"balance: longest {max(lengths)}, shortest {min(lengths)}, {spread:.2f}%%\");")
    out.append(f"    $display(\"lockup latches: {sum(chain_lockups(c) for c in chains)}\");")
    out.append("    if (failed != 0)")
    out.append("      $fatal(1, \"SCAN SHIFT FAIL: %0d of %0d chains\", failed, CHAINS);")
    out.append("    $display(\"SCAN SHIFT PASS: %0d chains\", CHAINS);")
    out.append("    $finish;")
    out.append("  end")
    out.append("")
    out.append("endmodule")

    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


# ----------------------------------------------------------------------
# Broken copy of a netlist
# ----------------------------------------------------------------------

def verilog_name(odb_name):
    plain = odb_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def bypass_cell(text, chains, chain_index):
    """Feed one scan cell's SI to the next cell, so that the chain is one shorter."""
    cells = [cell for cell in chains[chain_index]["cells"] if cell.get("kind") == "flop"]
    if len(cells) < 3:
        sys.exit("scan bench: chain too short to break")
    middle = len(cells) // 2

    def instance(name):
        pattern = re.escape(verilog_name(name).rstrip()) + r"\s*\((.*?)\);"
        match = re.search(pattern, text, re.S)
        if not match:
            sys.exit(f"scan bench: no instance {name} in the netlist")
        return match

    first = instance(cells[middle]["inst"])
    si_net = re.search(r"\.SI\(([^()]*)\)", first.group(1)).group(1)
    second = instance(cells[middle + 1]["inst"])
    body = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({si_net})", second.group(1), count=1)
    print(f"scan bench: {cells[middle + 1]['inst']} now shifts from {si_net}, bypassing {cells[middle]['inst']}")
    return text[:second.start(1)] + body + text[second.end(1):]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write a scan shift bench for a scanned netlist.")
    parser.add_argument("--chains", required=True, help="chain definition: a table, or a flat block's JSON")
    parser.add_argument("--expect-chains", type=int, help="chain count")
    parser.add_argument("--balance-pct", type=float, default=3.0, help="longest over shortest, in percent")
    parser.add_argument("--report-only", action="store_true", help="check and report the chains, write no bench")
    parser.add_argument("--netlist", action="append", default=[], help="netlist files, the design's own first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--cell-models", help="folder of the kit's cell models")
    parser.add_argument("--package", help="package with IR_SCAN_MODE, where a TAP sets scan mode")
    parser.add_argument("--clock", action="append", help="clocks that shift, the first timing the bench")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--high", action="append", default=[], help="inputs held at 1")
    parser.add_argument("--break-chain", type=int, help="bypass a cell of this chain in a netlist copy")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()
    args.clock = args.clock or ["clk_core"]

    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    lines, misses = check_chains(chains, args.expect_chains, args.balance_pct)
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        handle.write(f"Scan chains of {args.top} ({args.chains})\n\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        return 1
    if args.report_only:
        return 0
    if not args.netlist or not args.cell_models:
        sys.exit("scan bench: a bench needs --netlist and --cell-models")
    texts = []
    for path in args.netlist:
        with open(path) as handle:
            texts.append(handle.read())

    netlists = [os.path.abspath(path) for path in args.netlist]
    if args.break_chain is not None:
        texts[0] = bypass_cell(texts[0], chains, args.break_chain)
        netlists[0] = os.path.join(os.path.abspath(args.out), "broken_netlist.v")
        with open(netlists[0], "w") as handle:
            handle.write(texts[0])

    # Models: the kit's regular-flavour cells, wrappers for other flavours,
    # and empty macros, which shift never reads
    cell_files = sorted(glob.glob(os.path.join(args.cell_models, "asap7sc7p5t_*_RVT_*.v")))
    cell_files.append(os.path.join(args.cell_models, "empty.v"))
    cell_texts = [open(path).read() for path in cell_files]
    models = model_ports(cell_texts)
    defined = defined_modules(texts + cell_texts)
    used = set()
    for text in texts:
        used |= used_masters(text)
    missing = sorted(master for master in used - defined if master not in ("module",))
    macros = lef_macros(args.lef)
    stubs = [master for master in missing if master in macros]
    flavours = [master for master in missing if re.search(r"_ASAP7_75t_(L|SL|SRAM)$", master)]
    unknown = [master for master in missing if master not in stubs and master not in flavours]
    if unknown:
        sys.exit(f"scan bench: no model for {', '.join(unknown)}")

    support = os.path.join(args.out, "scan_models.v")
    with open(support, "w") as handle:
        handle.write("\n".join(["`timescale 1ns/1ps", ""] + flavour_wrappers(flavours, models, defined_modules(cell_texts)) + macro_stubs(stubs, macros)))

    scan_mode_ir = None
    if args.package:
        with open(args.package) as handle:
            match = re.search(r"IR_SCAN_MODE\s*=\s*4'b([01]{4})", handle.read())
        scan_mode_ir = int(match.group(1), 2)

    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, args.top, module_ports(texts[0], args.top), chains, args, scan_mode_ir)

    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(cell_files + [os.path.abspath(support)] + netlists + [os.path.abspath(bench)]) + "\n")
    print(f"scan bench: {len(chains)} chains, {len(stubs)} macro stubs, {len(flavours)} flavour wrappers, "
          f"bench {bench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
