#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_report.py       Scan chain lengths, balance and lockup latches
# ----------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys

REPEATER = re.compile(r"^(BUF|INV|HB|CKINVDC)[0-9x]")
LOCKUP = re.compile(r"^DLL")
SCAN_FLOP = re.compile(r"^SDF[HL]x[0-9]")


def chain_length(chain):
    cells = sum(1 for cell in chain["cells"] if "inst" in cell)
    blocks = sum(cell["length"] for cell in chain["cells"] if "block" in cell)
    return cells + blocks


def chain_wire(chain):
    points = [(cell["x"], cell["y"]) for cell in chain["cells"] if "x" in cell]
    return sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))


def cell_name(cell):
    return cell.get("inst", cell.get("block"))


# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

def crossing_misses(chain):
    """Every change of clock tree along a chain needs a lockup latch after
    the launching cell, or a block chain that ends on its own lockup."""
    cells = chain["cells"]
    if any("clock" not in cell for cell in cells):
        return [f"{chain['scan_in']}: no clock tree recorded for its cells, crossings unchecked"], 0
    after = {lockup["after"] for lockup in chain["lockups"]}
    misses = []
    crossings = 0
    for launch, capture in zip(cells, cells[1:]):
        if launch["clock"] == capture["clock"]:
            continue
        crossings += 1
        if cell_name(launch) in after or launch.get("end_lockup"):
            continue
        misses.append(f"{chain['scan_in']}: no lockup latch from {cell_name(launch)} ({launch['clock']}) "
                      f"to {cell_name(capture)} ({capture['clock']})")
    return misses, crossings


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def split_top_level(text):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path, module):
    """Instances of one module: {name: (master, {pin: net})}, bus pins
    split into bits, and the module's port names."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*module\s+" + re.escape(module) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"scan report: no module {module} in {path}")
    body = match.group(1)
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\b\s*(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.add(plain(name))
            if width:
                high, low = sorted(int(bound) for bound in re.findall(r"\d+", width))[::-1]
                ports.update(f"{plain(name)}[{bit}]" for bit in range(low, high + 1))
    instances = {}
    assigned = set()
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if statement.startswith("assign"):
            assigned.update(plain(side) for side in re.split(r"=", statement[len("assign"):]))
            continue
        head = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not head or head.group(1) in ("module", "input", "output", "inout", "wire", "reg"):
            continue
        master, name, connections = head.group(1), plain(head.group(2)), head.group(3)
        pins = {}
        for connection in split_top_level(connections):
            pin_match = re.match(r"\.(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", connection, re.S)
            if not pin_match:
                continue
            pin, expression = plain(pin_match.group(1)), pin_match.group(2).strip()
            if expression.startswith("{"):
                bits = split_top_level(expression[1:-1])
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = plain(bit)
            elif expression:
                pins[pin] = plain(expression)
        instances[name] = (master, pins)
    return instances, ports, assigned


def tail_registers(instances, ports):
    """Scan flops that drive a scan output port through repeaters."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in ("Y", "Q", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (name, master)
    tails = set()
    for port in ports:
        if not port.startswith("scan_out["):
            continue
        net = port
        for _ in range(16):
            if net not in drivers:
                break
            name, master = drivers[net]
            if SCAN_FLOP.match(master):
                tails.add(name)
                break
            if not REPEATER.match(master):
                break
            net = instances[name][1].get("A")
    return tails


def scan_output_misses(definition, netlist, module):
    """Prove from the stitched netlist that every scan output of a
    hardened block reaches only lockup latch D pins, scan flop SI pins and
    the data input of the tail register, a scan flop, that the RTL gives
    it."""
    masters = {cell["master"] for chain in definition["chains"] for cell in chain["cells"] if "block" in cell}
    outputs = {cell["scan_out"].split("[")[0] for chain in definition["chains"] for cell in chain["cells"] if "block" in cell}
    if not masters:
        return [f"no hardened block in {definition['design']}'s chains, so no scan output to prove"], []
    instances, ports, assigned = read_netlist(netlist, module)

    tails = tail_registers(instances, ports)
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, master, pin))

    misses = []
    rows = []
    for name, (master, pins) in sorted(instances.items()):
        if master not in masters:
            continue
        for pin in sorted(p for p in pins if p.split("[")[0] in outputs):
            start = pins[pin]
            reached = {"lockup D": 0, "scan SI": 0, "tail D": 0}
            bad = []
            front, seen = [(start, (name, pin))], {start}
            while front:
                net, driver = front.pop()
                if net in ports or net in assigned:
                    bad.append(f"port or assignment {net}")
                for sink, sink_master, sink_pin in loads.get(net, []):
                    if (sink, sink_pin) == driver:
                        continue
                    if REPEATER.match(sink_master) and sink_pin == "A":
                        output = instances[sink][1].get("Y")
                        if output and output not in seen:
                            seen.add(output)
                            front.append((output, (sink, "Y")))
                    elif LOCKUP.match(sink_master) and sink_pin == "D":
                        reached["lockup D"] += 1
                    elif SCAN_FLOP.match(sink_master) and sink_pin == "SI":
                        reached["scan SI"] += 1
                    elif sink in tails and sink_pin == "D":
                        reached["tail D"] += 1
                    else:
                        bad.append(f"{sink}/{sink_pin} ({sink_master})")
            if not reached["lockup D"] and not reached["scan SI"] and not bad:
                bad.append("nothing")
            rows.append((f"{name}/{pin}", reached, len(seen) - 1, bad))
            for item in bad:
                misses.append(f"{name}/{pin} reaches {item}")
    return misses, rows


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Report and check a scan chain definition.")
    parser.add_argument("chain_file")
    parser.add_argument("--chains", type=int, required=True, help="expected chain count")
    parser.add_argument("--balance-pct", type=float, default=3.0, help="longest over shortest, in percent")
    parser.add_argument("--not-last", action="append", default=["*sync_stage1*"],
                        help="instances that may not end a chain (pattern)")
    parser.add_argument("--not-scanned", action="append", default=["*sync_stage*", "*u_rst_core*", "*u_rst_ring*"],
                        help="instances that may not be in a chain (pattern)")
    parser.add_argument("--end-lockup", action="store_true",
                        help="each chain must leave through a lockup latch, as a hardened block's do")
    parser.add_argument("--netlist", help="stitched netlist, to prove where the blocks' scan outputs go")
    args = parser.parse_args()

    with open(args.chain_file) as handle:
        definition = json.load(handle)
    chains = definition["chains"]
    misses = []

    # Chains
    print(f"Scan chains of {definition['design']} ({args.chain_file})")
    print()
    print(f"{'chain':>5}  {'scan in':<14} {'scan out':<14} {'length':>7} {'parity':>6} {'lockups':>7} {'wire um':>8}")
    seen = {}
    crossing_total = 0
    for index, chain in enumerate(chains):
        length = chain["length"]
        print(f"{index:>5}  {chain['scan_in']:<14} {chain['scan_out']:<14} {length:>7} "
              f"{chain['out_parity']:>6} {len(chain['lockups']):>7} {chain_wire(chain):>8.0f}")
        if chain_length(chain) != length:
            misses.append(f"{chain['scan_in']}: length {length}, but its cells add up to {chain_length(chain)}")
        if length == 0:
            misses.append(f"{chain['scan_in']}: empty chain")
        for cell in chain["cells"]:
            name = cell_name(cell)
            key = (name, cell.get("scan_in", ""))
            if key in seen:
                misses.append(f"{name} is in {seen[key]} and {chain['scan_in']}")
            seen[key] = chain["scan_in"]
            if "inst" in cell and any(fnmatch.fnmatchcase(name, p) for p in args.not_scanned):
                misses.append(f"{chain['scan_in']}: {name} may not be scanned")
        last = [cell for cell in chain["cells"] if "inst" in cell]
        if last and any(fnmatch.fnmatchcase(last[-1]["inst"], p) for p in args.not_last):
            misses.append(f"{chain['scan_in']}: ends on {last[-1]['inst']}")
        if args.end_lockup and not chain.get("end_lockup"):
            misses.append(f"{chain['scan_in']}: no lockup latch ahead of {chain['scan_out']}")

        # A lockup latch must follow the cell ahead of each hardened block
        names = [cell_name(cell) for cell in chain["cells"]]
        after = {lockup["after"] for lockup in chain["lockups"]}
        for position, cell in enumerate(chain["cells"]):
            if "block" in cell and position > 0 and names[position - 1] not in after:
                misses.append(f"{chain['scan_in']}: no lockup latch ahead of {cell['block']}")

        chain_misses, crossings = crossing_misses(chain)
        misses += chain_misses
        crossing_total += crossings

    # Balance
    print()
    if len(chains) != args.chains:
        misses.append(f"{len(chains)} chains, {args.chains} expected")
    lengths = [chain["length"] for chain in chains]
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        print(f"Balance: longest {max(lengths)}, shortest {min(lengths)}, "
              f"{spread:.2f}% against {args.balance_pct:.1f}%")
        if spread > args.balance_pct:
            misses.append(f"balance {spread:.2f}% over {args.balance_pct:.1f}%")
    print(f"Scan cells: {sum(lengths)} in {len(chains)} chains")

    # Lockup latches
    print()
    print(f"Lockup latches: {sum(len(chain['lockups']) for chain in chains)}, "
          f"clock tree changes inside the chains: {crossing_total}")
    for chain in chains:
        for lockup in chain["lockups"]:
            print(f"  {chain['scan_in']:<14} {lockup['inst']:<24} after {lockup['after']}, clock {lockup['clock_net']}")

    # Scan outputs of the hardened blocks
    if args.netlist:
        output_misses, rows = scan_output_misses(definition, args.netlist, definition["design"])
        misses += output_misses
        print()
        print(f"Block scan outputs in {args.netlist}")
        print()
        print(f"  {'pin':<28} {'scan SI':>7} {'lockup D':>8} {'tail D':>6} {'repeaters':>9}  other loads")
        for pin, reached, repeaters, bad in rows:
            print(f"  {pin:<28} {reached['scan SI']:>7} {reached['lockup D']:>8} {reached['tail D']:>6} {repeaters:>9}  "
                  f"{', '.join(bad) if bad else 'none'}")
        clean = sum(1 for row in rows if not row[3])
        print()
        print(f"{clean} of {len(rows)} scan outputs reach only lockup latch D, scan flop SI and tail register D pins")

    print()
    for miss in misses:
        print(f"MISS {miss}")
    print("SCAN CHAINS FAIL" if misses else "SCAN CHAINS PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
