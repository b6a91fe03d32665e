#!/usr/bin/env python3
# Netlist copy with two scan links swapped

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--links", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Read which flops to take
entry = [line for line in Path(options.links).read_text().splitlines() if line.strip() and not line.startswith("#")]
match = re.fullmatch(r"chain (\d+) positions (\d+) (\d+)", entry[0]) if len(entry) == 1 else None
if not match:
    sys.exit(f"swap_links: unread {options.links}")
chain, first, second = (int(value) for value in match.groups())

# Find their names in the chain list
flops = {}
current = None
for line in Path(options.chains).read_text().splitlines():
    if header := re.fullmatch(r"chain (\d+) .*", line):
        current = int(header.group(1))
        flops[current] = []
    elif line.startswith("  ") and current is not None:
        flops[current].append(line.strip().replace("\\", ""))
names = [flops[chain][first - 1], flops[chain][second - 1]]

# Swap the nets on their scan data pins
netlist = Path(options.netlist).read_text()
nets = []
for name in names:
    found = re.search(r"\\" + re.escape(name) + r" +\([^;]*?\.SCD\(([^)]*)\)", netlist)
    if not found:
        sys.exit(f"swap_links: no scan data pin on {name}")
    nets.append((found.start(1), found.end(1), found.group(1)))
for (start, end, _), (_, _, net) in sorted(zip(nets, reversed(nets)), reverse=True):
    netlist = netlist[:start] + net + netlist[end:]
Path(options.out).write_text(netlist)
print(f"swap_links: {names[0]} and {names[1]} of chain {chain} now take each other's scan data, in {options.out}")
