#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_report.py       Scan chain lengths, balance and lockup latches
# ----------------------------------------------------------------------

import argparse
import fnmatch
import json
import sys


def chain_length(chain):
    cells = sum(1 for cell in chain["cells"] if "inst" in cell)
    blocks = sum(cell["length"] for cell in chain["cells"] if "block" in cell)
    return cells + blocks


def chain_wire(chain):
    points = [(cell["x"], cell["y"]) for cell in chain["cells"] if "x" in cell]
    return sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))


def main():
    parser = argparse.ArgumentParser(description="Report and check a scan chain definition.")
    parser.add_argument("chain_file")
    parser.add_argument("--chains", type=int, required=True, help="expected chain count")
    parser.add_argument("--balance-pct", type=float, default=3.0, help="longest over shortest, in percent")
    parser.add_argument("--not-last", action="append", default=["*sync_stage1*"],
                        help="instances that may not end a chain (pattern)")
    parser.add_argument("--not-scanned", action="append", default=["*sync_stage*", "*u_rst_core*", "*u_rst_ring*"],
                        help="instances that may not be in a chain (pattern)")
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
    for index, chain in enumerate(chains):
        length = chain["length"]
        print(f"{index:>5}  {chain['scan_in']:<14} {chain['scan_out']:<14} {length:>7} "
              f"{chain['out_parity']:>6} {len(chain['lockups']):>7} {chain_wire(chain):>8.0f}")
        if chain_length(chain) != length:
            misses.append(f"{chain['scan_in']}: length {length}, but its cells add up to {chain_length(chain)}")
        if length == 0:
            misses.append(f"{chain['scan_in']}: empty chain")
        for cell in chain["cells"]:
            name = cell.get("inst", cell.get("block"))
            key = (name, cell.get("scan_in", ""))
            if key in seen:
                misses.append(f"{name} is in {seen[key]} and {chain['scan_in']}")
            seen[key] = chain["scan_in"]
            if "inst" in cell and any(fnmatch.fnmatchcase(name, p) for p in args.not_scanned):
                misses.append(f"{chain['scan_in']}: {name} may not be scanned")
        last = [cell for cell in chain["cells"] if "inst" in cell]
        if last and any(fnmatch.fnmatchcase(last[-1]["inst"], p) for p in args.not_last):
            misses.append(f"{chain['scan_in']}: ends on {last[-1]['inst']}")

        # A lockup latch must follow the cell ahead of each hardened block
        names = [cell.get("inst", cell.get("block")) for cell in chain["cells"]]
        after = {lockup["after"] for lockup in chain["lockups"]}
        for position, cell in enumerate(chain["cells"]):
            if "block" in cell and position > 0 and names[position - 1] not in after:
                misses.append(f"{chain['scan_in']}: no lockup latch ahead of {cell['block']}")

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
    print(f"Lockup latches: {sum(len(chain['lockups']) for chain in chains)}")
    for chain in chains:
        for lockup in chain["lockups"]:
            print(f"  {chain['scan_in']:<14} {lockup['inst']:<24} after {lockup['after']}, clock {lockup['clock_net']}")

    print()
    for miss in misses:
        print(f"MISS {miss}")
    print("SCAN CHAINS FAIL" if misses else "SCAN CHAINS PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
