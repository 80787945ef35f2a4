#!/usr/bin/env python3
"""Copy a netlist with one chain cut before a position, or with that stage and the next swapped."""
import csv
import re
import sys

mode, netlist, table, output, chain, position = sys.argv[1:6] + [int(sys.argv[6])]
text = open(netlist).read()
order = [row["instance"] for row in csv.DictReader(open(table), delimiter="\t") if row["chain"] == chain]
first, second, third = order[position:position + 3]


def instance(name):
    match = re.search(r"\n\s*SDFH\w+\s+\\" + re.escape(name) + r" \s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"{name} not found in {netlist}")
    return match


def pin(name, port):
    return re.search(r"\." + port + r"\((.*?)\)\s*[,)]", instance(name).group(1) + ")").group(1)


def reconnect(name, net):
    global text
    match = instance(name)
    body = re.sub(r"\.SI\((.*?)\)", lambda _: f".SI({net})", match.group(1))
    text = text[:match.start(1)] + body + text[match.end(1):]


chain_in, first_out, second_out = pin(first, "SI"), pin(first, "QN"), pin(second, "QN")
if pin(second, "SI") != first_out or pin(third, "SI") != second_out:
    sys.exit(f"positions {position} to {position + 2} of chain {chain} are not linked as the table says")
if mode == "cut":
    reconnect(first, "1'b0")
    print(f"chain {chain}: scan input of {first} tied low in {output}")
else:
    reconnect(second, chain_in)
    reconnect(first, second_out)
    reconnect(third, first_out)
    print(f"chain {chain}: {first} and {second} swapped in {output}")
open(output, "w").write(text)
