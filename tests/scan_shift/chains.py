#!/usr/bin/env python3
"""Write the chain lengths and per-flop checks of a scan chain table as testbench code."""
import csv
import sys
from collections import defaultdict

rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
chains = defaultdict(list)
for row in rows:
    chains[int(row["chain"])].append(row)

if sorted(chains) != list(range(17)):
    sys.exit(f"expected chains 0 to 16, found {sorted(chains)}")
for chain, flops in chains.items():
    if [int(row["position"]) for row in flops] != list(range(len(flops))):
        sys.exit(f"chain {chain}: positions are not 0 to {len(flops) - 1} in order")

with open(sys.argv[2], "w") as stream:
    stream.write("function automatic int chain_length(int chain);\n  case (chain)\n")
    for chain in range(17):
        stream.write(f"    {chain}: return {len(chains[chain])};\n")
    stream.write("    default: return 0;\n  endcase\nendfunction\n\n")
    stream.write(f"localparam int LONGEST = {max(len(flops) for flops in chains.values())};\n\n")
    stream.write("task automatic check_flops(int step);\n")
    for chain in range(17):
        for row in chains[chain]:
            stream.write(f"  check_flop({chain}, {row['position']}, step, dut.\\{row['instance']} .QN, \"{row['instance']}\");\n")
    stream.write("endtask\n")

print(f"{len(rows)} flops in {len(chains)} chains")
