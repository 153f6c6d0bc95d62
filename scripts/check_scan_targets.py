#!/usr/bin/env python3
"""Scan targets of the final netlist: flops per shift edge, chain count and chain lengths."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(__file__))
from scan_netlist import Netlist, NetlistError, ScanStructure  # noqa: E402

GROUP_LIMIT = 0.30
CHAIN_COUNT = 8
LENGTH_SPREAD = 0.02


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final flat Verilog netlist")
    args = parser.parse_args()

    try:
        scan = ScanStructure(Netlist(args.netlist))
        chains, problems = scan.chains()
    except (NetlistError, OSError) as error:
        print(f"FAIL netlist                {error}")
        return 1
    failures = []

    def result(item, good, text):
        print(f"{'PASS' if good else 'FAIL'} {item:<22} {text}")
        if not good:
            failures.append(item)

    # Flops below each group's gate, as a share of all scan flops. In shift
    # each group has a test-clock edge of its own.
    scan_flops = [flop for flop in scan.flops if scan.netlist.cells[flop].startswith("sg13g2_sdf")]
    groups = Counter(scan.clocks[flop][0] for flop in scan_flops)
    total = len(scan_flops)
    gates = {group: gate for gate, group in scan.gates.items()}
    for group in range(4):
        share = groups[group] / total if total else 1.0
        result(f"group_{group}_share", total > 0 and share <= GROUP_LIMIT,
               f"{groups[group]} of {total} scan flops below {gates[group]},"
               f" {100 * share:.1f}% (limit {100 * GROUP_LIMIT:.0f}%)")
    outside = total - sum(groups[group] for group in range(4))
    result("group_clocks", total > 0 and outside == 0,
           f"{outside} scan flops below no group gate" + (f" (groups {dict(groups)})" if outside else ""))

    # Chains as the scan scripts trace them
    for problem in problems:
        print(f"     {problem}")
    result("chain_count", len(chains) == CHAIN_COUNT and not problems,
           f"{len(chains)} chains (must be {CHAIN_COUNT}), {len(problems)} broken or forked scan paths")
    lengths = [chain["length"] for chain in sorted(chains, key=lambda chain: chain["index"])]
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        result("chain_lengths", spread <= LENGTH_SPREAD,
               f"{min(lengths)} to {max(lengths)} flops ({', '.join(map(str, lengths))}),"
               f" spread {100 * spread:.2f}% (limit {100 * LENGTH_SPREAD:.0f}%)")
    else:
        result("chain_lengths", False, f"no chain of any length ({lengths})")

    print(f"{'FAIL' if failures else 'PASS'} scan targets: {len(failures)} failing items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
