#!/usr/bin/env python3
# Scan chains traced through a netlist

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHECK = "trace_chains"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def fail(message):
    print(f"{CHECK}: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"{CHECK}: {message}", flush=True)


# Read pin directions, output functions and register kinds from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing Liberty file {path}")
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in open(path, errors="replace"):
            text = line.split("/*")[0].strip()
            if match := re.match(r"cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{", text):
                cell = {"inputs": set(), "outputs": {}, "register": False, "latch": False, "gate": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None and (match := re.match(r"pin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{", text)):
                pin = match.group(1)
                pin_depth = depth
            elif cell is not None and pin and (match := re.match(r"direction\s*:\s*\"?(\w+)", text)):
                if match.group(1) == "input":
                    cell["inputs"].add(pin)
                elif match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
            elif cell is not None and pin and (match := re.match(r"function\s*:\s*\"([^\"]*)\"", text)):
                function = match.group(1).replace(" ", "")
                while re.fullmatch(r"\(([^()]*)\)", function):
                    function = function[1:-1]
                cell["outputs"][pin] = function
            elif cell is not None and re.match(r"ff\s*\(", text):
                cell["register"] = True
            elif cell is not None and re.match(r"latch\s*\(", text):
                cell["latch"] = True
            elif cell is not None and re.match(r"clock_gating_integrated_cell\s*:", text):
                cell["gate"] = True
            depth += text.count("{") - text.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        fail(f"no cells in {' '.join(paths)}")
    return cells


# Name a net as the chain lists do, with brackets of escaped names escaped
def plain(token):
    return token[1:] if token.startswith("\\") else token


def listed(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Read one flat module: ports, instances with their pin nets, and assigns
def read_netlist(path, top):
    if not Path(path).is_file():
        fail(f"missing netlist {path}")
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "module":
            end = tokens.index("endmodule", index)
            modules[plain(tokens[index + 1])] = tokens[index + 2:end]
            index = end
        index += 1
    if top not in modules:
        fail(f"{path} has no module {top}")
    body = modules[top]

    # Split the body into statements
    statements, current = [], []
    for token in body:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)

    def net_of(words):
        if not words:
            return None
        if len(words) == 1:
            return plain(words[0])
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{plain(words[0])}[{words[2]}]"
        return None

    ports, instances, assigns = {}, {}, []
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            words = [word for word in statement[1:] if word not in ("wire", "reg")]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for name in (plain(word) for word in words if word != ","):
                if width:
                    low, high = sorted(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
        elif head == "assign":
            equals = statement.index("=")
            target, source = net_of(statement[1:equals]), net_of(statement[equals + 1:])
            if target and source:
                assigns.append((source, target))
        elif head in ("wire", "reg", "supply0", "supply1"):
            continue
        elif len(statement) > 2 and statement[2] == "(":
            master, name = statement[0], plain(statement[1])
            pins = {}
            position = 3
            while position < len(statement):
                if statement[position] == "." and position + 2 < len(statement):
                    pin = statement[position + 1]
                    depth, end = 0, position + 2
                    while end < len(statement):
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = net_of(statement[position + 3:end])
                    position = end
                position += 1
            instances[name] = {"master": master, "pins": pins}
    return ports, instances, assigns


# Read a chain list into port, header length and flops
def read_chains(path):
    if not Path(path).is_file():
        fail(f"missing chain list {path}")
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if match := re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line):
            current = int(match.group(2))
            chains[current] = {"length": int(match.group(4)), "flops": []}
        elif (match := re.fullmatch(r"  (\S+)", line)) and current is not None:
            chains[current]["flops"].append(match.group(1))
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    for port, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain on scan_in[{port}] says {chain['length']} flops and lists {len(chain['flops'])}")
    if not chains:
        fail(f"{path} lists no chain")
    return chains


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="spc_pixel")
parser.add_argument("--lib", nargs="+", required=True, help="Liberty of every cell in the netlist")
parser.add_argument("--frozen", required=True, help="chain list of the frozen layout")
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--data-pin", default="SCD")
parser.add_argument("--output-pin", default="Q")
parser.add_argument("--out", type=Path, required=True, help="traced chain list, written only when every rule holds")
options = parser.parse_args()

cells = read_liberty(options.lib)
ports, instances, assigns = read_netlist(options.netlist, options.top)
frozen = read_chains(options.frozen)
say(f"{options.netlist}: {len(instances)} instances, {len(ports)} port bits")

# Classify the instances by their Liberty cell, leaving out fill and taps, which connect nothing
instances = {name: instance for name, instance in instances.items() if any(instance["pins"].values())}
unknown = sorted({instance["master"] for instance in instances.values() if instance["master"] not in cells})
if unknown:
    fail(f"{len(unknown)} cells not in the Liberty files, {unknown[0]} first")
registers = {name for name, instance in instances.items()
             if cells[instance["master"]]["register"]
             or (cells[instance["master"]]["latch"] and not cells[instance["master"]]["gate"])}
scan_flops = {name for name in registers
              if options.data_pin in cells[instances[name]["master"]]["inputs"]
              and options.output_pin in cells[instances[name]["master"]]["outputs"]}
buffers = {}
for name, instance in instances.items():
    cell = cells[instance["master"]]
    if len(cell["outputs"]) == 1 and not cell["register"] and not cell["latch"]:
        output, function = next(iter(cell["outputs"].items()))
        if function in cell["inputs"]:
            buffers[name] = (function, output)
say(f"{len(registers)} registers, {len(scan_flops)} of them scan flops, {len(buffers)} buffers")

# Index every net's sinks, with buffers and assigns as plain links
links = defaultdict(list)
data_sinks = defaultdict(list)
for name, (pin_in, pin_out) in buffers.items():
    source, target = instances[name]["pins"].get(pin_in), instances[name]["pins"].get(pin_out)
    if source and target:
        links[source].append(target)
for source, target in assigns:
    links[source].append(target)
for name in scan_flops:
    net = instances[name]["pins"].get(options.data_pin)
    if net:
        data_sinks[net].append(name)
outputs = {name for name, direction in ports.items() if direction == "output" and name.startswith(options.scan_out + "[")}


# Follow a net through buffers to the scan data pins and scan outputs that it reaches
def reached(net):
    seen, queue, found = {net}, [net], []
    while queue:
        current = queue.pop()
        found += [("flop", name) for name in data_sinks.get(current, [])]
        if current in outputs:
            found.append(("port", current))
        for target in links.get(current, []):
            if target not in seen:
                seen.add(target)
                queue.append(target)
    return found


# Trace each chain from its scan input
inputs = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), name) for name, direction in ports.items()
                if direction == "input" and name.startswith(options.scan_in + "["))
if not inputs:
    fail(f"{options.top} has no {options.scan_in} port")
traced = {}
problems = []
for port, start in inputs:
    flops, net, visited = [], start, set()
    while True:
        found = reached(net)
        if len(found) != 1:
            where = f"after {flops[-1]}" if flops else f"at {start}"
            what = "reaches no scan data pin or scan output" if not found else \
                "forks to " + ", ".join(name for _, name in found[:3])
            fail(f"chain on {start} {what} {where}")
        kind, name = found[0]
        if kind == "port":
            if name != f"{options.scan_out}[{port}]":
                fail(f"chain on {start} leaves on {name}")
            break
        if name in visited:
            fail(f"chain on {start} runs into a loop at {name}")
        visited.add(name)
        flops.append(name)
        net = instances[name]["pins"].get(options.output_pin)
        if not net:
            fail(f"{name} has no net on {options.output_pin}")
    traced[port] = flops
    say(f"{start} to {options.scan_out}[{port}]: {len(flops)} flops")

# Keep the frozen order as a prefix of each chain
if sorted(traced) != sorted(frozen):
    problems.append(f"chains on scan ports {sorted(traced)}, the frozen list has {sorted(frozen)}")
for port in sorted(set(traced) & set(frozen)):
    old = frozen[port]["flops"]
    new = [listed(name) for name in traced[port]]
    for position, (was, now) in enumerate(zip(old, new), 1):
        if was != now:
            problems.append(f"chain on scan_in[{port}] holds {now} at position {position}, the frozen order has {was}")
            break
    else:
        if len(new) < len(old):
            problems.append(f"chain on scan_in[{port}] has {len(new)} flops, fewer than the frozen {len(old)}")
    say(f"scan_in[{port}]: {len(old)} frozen, {max(0, len(new) - len(old))} added")

# Require every register to be a scan flop on one chain
chained = [name for flops in traced.values() for name in flops]
plain_registers = sorted(registers - scan_flops)
loose = sorted(scan_flops - set(chained))
if plain_registers:
    problems.append(f"{len(plain_registers)} registers are not scan flops, {plain_registers[0]} first")
if loose:
    problems.append(f"{len(loose)} scan flops are on no chain, {loose[0]} first")
if len(chained) != len(set(chained)):
    problems.append("a flop stands on two chains")

# Compare the chain lengths
lengths = [len(traced[port]) for port in sorted(traced)]
if max(lengths) - min(lengths) > 1:
    problems.append(f"chains of {min(lengths)} to {max(lengths)} flops differ by more than one")

figure = (f"{len(traced)} chains of {', '.join(map(str, lengths))} flops, "
          f"{len(chained) - sum(len(chain['flops']) for chain in frozen.values())} added to the frozen "
          f"{sum(len(chain['flops']) for chain in frozen.values())}")
for problem in problems:
    print(f"{CHECK}: {problem}", flush=True)
if problems:
    options.out.unlink(missing_ok=True)
    fail(f"{options.top}: {figure}, {len(problems)} findings")

# Write the chain list
options.out.parent.mkdir(parents=True, exist_ok=True)
lines = ["# chain scan_in scan_out length, then the flops from scan_in to scan_out"]
for number, port in enumerate(sorted(traced)):
    lines.append(f"chain {number} {options.scan_in}[{port}] {options.scan_out}[{port}] {len(traced[port])}")
    lines += [f"  {listed(name)}" for name in traced[port]]
options.out.write_text("\n".join(lines) + "\n")
say(f"PASS {options.top}: {figure}, frozen order kept, chain list in {options.out}")
