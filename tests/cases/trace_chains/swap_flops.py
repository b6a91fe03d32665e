#!/usr/bin/env python3
# Netlist copy with two neighbouring scan flops swapped in their chain

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain list of the netlist")
parser.add_argument("--flops", required=True, help="file that names the chain and the first of the two positions")
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Read which flops to take
entry = [line for line in Path(options.flops).read_text().splitlines() if line.strip() and not line.startswith("#")]
match = re.fullmatch(r"chain (\d+) position (\d+)", entry[0]) if len(entry) == 1 else None
if not match:
    sys.exit(f"swap_flops: unread {options.flops}")
chain, position = (int(value) for value in match.groups())

# Find the two flops and the one after them
flops = {}
current = None
for line in Path(options.chains).read_text().splitlines():
    if header := re.fullmatch(r"chain (\d+) .*", line):
        current = int(header.group(1))
        flops[current] = []
    elif line.startswith("  ") and current is not None:
        flops[current].append(line.strip().replace("\\", ""))
if chain not in flops or not 1 <= position <= len(flops[chain]) - 2:
    sys.exit(f"swap_flops: chain {chain} has no flops at positions {position} to {position + 2}")
first, second, after = flops[chain][position - 1:position + 2]

# Read the scan data and output nets of one flop
netlist = Path(options.netlist).read_text()


def statement(name):
    found = re.search(r"(?<=\s)\\?" + re.escape(name) + r"\s+\([^;]*;", netlist)
    if not found:
        sys.exit(f"swap_flops: no instance {name}")
    return found


def pin(name, label):
    found = re.search(r"\." + label + r"\(([^()]*)\)", statement(name).group(0))
    if not found:
        sys.exit(f"swap_flops: no pin {label} on {name}")
    return found.group(1)


# Rewire first and second in swapped order, and the next flop from first
first_data, first_output, second_output = pin(first, "SCD"), pin(first, "Q"), pin(second, "Q")
for name, net in ((second, first_data), (first, second_output), (after, first_output)):
    found = statement(name)
    text = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({net})", found.group(0))
    netlist = netlist[:found.start()] + text + netlist[found.end():]
Path(options.out).write_text(netlist)
print(f"swap_flops: {second} now comes before {first} in chain {chain}, in {options.out}")
