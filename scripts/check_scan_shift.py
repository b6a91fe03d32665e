#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import re
from pathlib import Path

from simulation import fail, macro_models, simulate

CHECK = "scan_shift"
PORTS = {"spc_pixel": 4, "spc_top": 20}
LEAD = "00110101"

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=sorted(PORTS), required=True)
parser.add_argument("--netlist", nargs="+", required=True, help="stitched netlist files, the level's own first")
parser.add_argument("--chains", nargs="+", required=True,
                    help="chain lists; FILE:OFFSET adds OFFSET to the port index of a partition's list")
parser.add_argument("--random-bits", type=int, default=64)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=900, help="seconds")
parser.add_argument("--out", type=Path, required=True)
options = parser.parse_args()


# Read a chain list: a header line a chain, then its flops from scan_in to scan_out
def read_chains(argument):
    path, _, offset = argument.partition(":")
    if not Path(path).is_file():
        fail(CHECK, f"missing chain list {path}")
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if match := re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line):
            chain, port_in, port_out, length = (int(value) for value in match.groups())
            if port_in != port_out:
                fail(CHECK, f"{path}:{number}: chain {chain} enters on scan_in[{port_in}] and leaves on scan_out[{port_out}]")
            chains.append({"name": f"{path} chain {chain}", "port": port_in + int(offset or 0),
                           "listed": length, "flops": 0})
        elif match := re.fullmatch(r"  (\S+)", line):
            if not chains:
                fail(CHECK, f"{path}:{number}: a flop before the first chain")
            chains[-1]["flops"] += 1
        else:
            fail(CHECK, f"{path}:{number}: unparsed line: {line}")
    if not chains:
        fail(CHECK, f"{path} lists no chain")
    return chains


# Collect every chain and check each header against its own flops
chains = [chain for argument in options.chains for chain in read_chains(argument)]
for chain in chains:
    if chain["listed"] != chain["flops"]:
        fail(CHECK, f"{chain['name']}: the header says {chain['listed']} flops, the list holds {chain['flops']}")
ports = sorted(chain["port"] for chain in chains)
if ports != list(range(PORTS[options.level])):
    fail(CHECK, f"the chain lists use scan ports {ports}, not 0 to {PORTS[options.level] - 1}")
print(f"{CHECK}: {len(chains)} chains of {min(c['listed'] for c in chains)} to "
      f"{max(c['listed'] for c in chains)} flops, {sum(c['listed'] for c in chains)} in all", flush=True)

# Shift the lead pattern and random bits through every chain at once
pattern_bits = len(LEAD) + options.random_bits
cycles = max(chain["listed"] for chain in chains) + pattern_bits + 8
files = options.netlist + macro_models(options.level) + [f"tests/scan_shift/{options.level}_scan_tb.sv"]
lines = simulate(CHECK, options.out, files, f"{options.level}_scan_tb", seed=options.seed, plusargs=[f"+cycles={cycles}"],
                 timeout=options.timeout)

# Read the bits in and out of each cycle, port 0 rightmost
width = PORTS[options.level]
inputs = []
outputs = []
for line in lines:
    if not line.startswith("scan: "):
        continue
    if match := re.fullmatch(rf"scan: cycle (\d+) in ([01]{{{width}}}) out ([01xzXZ]{{{width}}})", line):
        if int(match.group(1)) != len(inputs):
            fail(CHECK, f"cycle {match.group(1)} out of order")
        inputs.append(match.group(2)[::-1])
        outputs.append(match.group(3)[::-1].lower())
    elif not re.fullmatch(r"scan: shifting \d+ cycles of 50 ns", line):
        fail(CHECK, f"unparsed line from the bench: {line}")
if len(inputs) != cycles:
    fail(CHECK, f"the bench reported {len(inputs)} of {cycles} cycles")
sent = ["".join(bits[port] for bits in inputs) for port in range(width)]
seen = ["".join(bits[port] for bits in outputs) for port in range(width)]
if any(not stream.startswith(LEAD) for stream in sent):
    fail(CHECK, "the bench did not lead with 0011 0101 on every chain")


# Find the shift delays at which the whole pattern reappears at a scan output
def delays(port):
    pattern = sent[port][:pattern_bits]
    return [delay for delay in range(cycles - pattern_bits + 1) if seen[port][delay:delay + pattern_bits] == pattern]


# Compare each chain with its list
wrong = []
for chain in sorted(chains, key=lambda entry: entry["port"]):
    found = delays(chain["port"])
    measured = found[0] if len(found) == 1 else None
    state = "ok" if measured == chain["listed"] else "WRONG"
    if measured is not None:
        shown = f"{measured} cycles"
    elif found:
        shown = f"pattern seen after {' and '.join(map(str, found))} cycles"
    else:
        shown = "pattern never seen"
    print(f"{CHECK}: scan_in[{chain['port']}] to scan_out[{chain['port']}]: {shown}, {chain['listed']} listed, {state}",
          flush=True)
    if state != "ok":
        wrong.append(f"scan_out[{chain['port']}]")

figure = f"{len(chains) - len(wrong)} of {len(chains)} chains shift {pattern_bits} bits in their listed length"
if wrong:
    fail(CHECK, f"{options.level}: {figure}, wrong at {' '.join(wrong)}")
print(f"{CHECK}: PASS {options.level}: {figure}", flush=True)
