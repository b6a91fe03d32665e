#!/usr/bin/env python3
"""ECO edit list from a patched netlist"""

import argparse
import collections
import fnmatch
import random
import re
import sys

sys.setrecursionlimit(100000)

LIBRARY = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
SEQUENTIAL = re.compile(r"^(s?e?df|s?dlclkp|dlx|dlrt|dlrb)")
BUFFER = re.compile(r"^(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)$")
DELAY = re.compile(r"^(dlygate|dlymetal|clkdlybuf)")

# Chain lengths added to the four chains, from the specification's scan table
CHAIN_ADDED = [35, 35, 35, 34]

# Flops on one new leaf of the clock tree, and the fewest new flops on a branch that get leaves of their own
LEAF_FLOPS = 9
LEAF_MINIMUM = 8

# Buffer between an input port and new logic on its timing path
PORT_BUFFER = "sky130_fd_sc_hd__buf_2"

# Inverter that turns a copied cone onto a frozen tree whose root has the opposite polarity
INVERTER = "sky130_fd_sc_hd__inv_2"


# Leaves of the new flops where the branch's leaves hang on its clock gate, and the flops on each. They hang on a
# copy of the gate, which their load must not slow beyond the frozen gate's own.
GATE_LEAF = "sky130_fd_sc_hd__clkbuf_16"
GATE_LEAF_FLOPS = 16

# Scan enable buffers for the new flops, and the flops on each: fewer for flops spread along the columns
ENABLE_BUFFER = "sky130_fd_sc_hd__buf_2"
RESET_BUFFER = "sky130_fd_sc_hd__buf_2"
ENABLE_FLOPS = 18
SPREAD_ENABLE_FLOPS = 9

# Copy of a shared clock buffer in front of a gate copy. It drives one gate where the frozen buffer drives
# three, so a smaller one keeps the copy's arrival: a clkbuf_8 made the inhibit flops 0.32 ns early at ss.
CLOCK_FEED = "sky130_fd_sc_hd__clkbuf_2"

# Weight of a new flop's clock branch against one of its data connections, in placement
BRANCH_PULL = 3

# Cost of one sink on a frozen net, in database units of distance, when a gate picks a branch of a tree
SINK_COST = 20000

# Nets with more sinks than this do not pull new cells towards them
ANCHOR_FANOUT = 24

# Spare cells of the frozen layout, which this change leaves unused
SPARE = "spare_"


# Random stimulus in blocks, each bus at a density of its own in each block, so that wide AND and OR
# terms of one bus against another toggle too
BLOCK = 64
BLOCKS = 128
DENSITIES = [(6, "and"), (3, "and"), (1, "and"), (3, "or"), (6, "or")]
MASK = (1 << (BLOCK * BLOCKS)) - 1

# Responses with fewer ones or zeros than this are too weak to pair nets by
WEAK = 24
FUNCTIONS = {}


def stimulus(key):
    generator = random.Random(repr(key))
    bus = re.sub(r"\\?\[\d+\\?\]", "", " ".join(str(part) for part in key))
    result = 0
    for index in range(BLOCKS):
        terms, join = random.Random(f"{bus} {index}").choice(DENSITIES)
        bits = generator.getrandbits(BLOCK)
        for _ in range(terms - 1):
            bits = bits & generator.getrandbits(BLOCK) if join == "and" else bits | generator.getrandbits(BLOCK)
        result |= bits << (index * BLOCK)
    return result


def weak(signature):
    ones = bin(signature).count("1")
    return ones < WEAK or ones > BLOCK * BLOCKS - WEAK


def read_functions(liberty):
    """Output functions of every cell, as Python over bit vectors"""
    text = open(liberty).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
        end = text.find("\n    cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', body):
            following = body[pin.end():]
            next_pin = re.search(r"\n\s*pin\s*\(", following)
            scope = following[:next_pin.start()] if next_pin else following
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', scope)
            if function and pin.group(1) in OUTPUT_PINS:
                expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", function.group(1))
                expression = re.sub(r"!\s*(v\['\w+'\])", r"(MASK ^ \1)", expression)
                expression = re.sub(r"^\s*1\s*$", "MASK", expression)
                pins[pin.group(1)] = eval(f"lambda v: {expression}", {"MASK": MASK})
        FUNCTIONS[match.group(1)] = pins


def base(master):
    return re.sub(r"_\d+$", "", master.replace(LIBRARY, ""))


def canonical(token):
    """Database name of a Verilog identifier"""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        self.inputs, self.outputs = set(), set()
        self.cells = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("module", "endmodule", "wire", "reg"):
                continue
            if word == "assign":
                sys.exit(f"plan: {path} has an assign statement, which the plan does not read: {statement[:80]}")
            if word in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)", statement, re.S)
                names = [name.strip() for name in match.group(4).split(",")]
                bits = []
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(2)), int(match.group(3))
                        bits += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits.append(canonical(name))
                (self.inputs if word == "input" else self.outputs).update(bits)
                continue
            if word.startswith("endmodule"):
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"plan: unread statement in {path}: {statement[:80]}")
            master, name, body = match.group(1), canonical(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
                net = net.strip()
                if net:
                    pins[pin] = {"1'b0": "1'b0", "1'b1": "1'b1"}.get(net, canonical(net))
            self.cells[name] = (master, pins)
        self.driver, self.sinks = {}, collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        self.memo, self.override = {}, {}

    def kind(self, name):
        master = base(self.cells[name][0])
        if SEQUENTIAL.match(master):
            return "sequential"
        if master == "conb":
            return "tie"
        if BUFFER.match(master):
            return "buffer"
        return "gate"

    def inputs_of(self, name):
        return {pin: net for pin, net in self.cells[name][1].items() if pin not in OUTPUT_PINS}

    def logic_net(self, net):
        """Net behind a chain of buffers and delay cells"""
        while net in self.driver and self.kind(self.driver[net][0]) == "buffer":
            net = self.inputs_of(self.driver[net][0])["A"]
        return net

    def value(self, net):
        """Response of a net to the shared random stimulus, one bit a pattern"""
        if net in self.override:
            return self.override[net]
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1"):
            result = MASK if net == "1'b1" else 0
        elif net not in self.driver:
            result = stimulus(("port", net)) if net in self.inputs else 0
        else:
            name, pin = self.driver[net]
            kind = self.kind(name)
            if kind == "sequential":
                result = stimulus(("register", name))
                if pin == "Q_N":
                    result ^= MASK
                elif pin == "GCLK":
                    result = stimulus(("clock", name))
            elif kind == "tie":
                result = MASK if pin == "HI" else 0
            elif kind == "buffer":
                result = self.value(self.inputs_of(name)["A"])
            else:
                inputs = {p: self.value(n) for p, n in self.inputs_of(name).items()}
                result = FUNCTIONS[self.cells[name][0]][pin](inputs)
        self.memo[net] = result
        return result

    def root(self, net):
        """Net at the root of a tree of buffers and inverters, and whether the tree inverts it"""
        parity = 0
        while net in self.driver:
            name = self.driver[net][0]
            if self.kind(name) == "buffer":
                net = self.inputs_of(name)["A"]
            elif base(self.cells[name][0]) in ("inv", "clkinv"):
                net = self.inputs_of(name)["A"]
                parity ^= 1
            else:
                break
        return net, parity

    def depth(self, net, memo):
        if net in memo:
            return memo[net]
        value = 0
        if net in self.driver:
            name, _ = self.driver[net]
            kind = self.kind(name)
            if kind == "buffer":
                value = self.depth(self.inputs_of(name)["A"], memo)
            elif kind == "gate":
                value = 1 + max([self.depth(n, memo) for n in self.inputs_of(name).values()] or [0])
        memo[net] = value
        return value


def read_def(path):
    places, pins = {}, {}
    section = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS") and len(words) == 3:
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[words[1]] = (int(match.group(1)), int(match.group(2)))
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1]
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin:
                pins[pin] = (int(match.group(1)), int(match.group(2)))
    return places, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--data-ports", default="")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain-order", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    patched = Netlist(arguments.patched)
    frozen = Netlist(arguments.frozen)
    places, pin_places = read_def(arguments.def_file)
    print(f"plan: {len(patched.cells)} patched cells, {len(frozen.cells)} frozen cells, {len(places)} placed")
    report = []

    # Pair the registers by name. Spare flops stand in the layout alone, and the RTL has none.
    patched_registers = {name for name in patched.cells if patched.kind(name) == "sequential"}
    frozen_registers = {name for name in frozen.cells if frozen.kind(name) == "sequential" and not name.startswith(SPARE)}
    spares = {name for name in frozen.cells if name.startswith(SPARE)}
    print(f"plan: {len(spares)} spare cells in the frozen layout")
    new_registers = sorted(patched_registers - frozen_registers)
    lost = sorted(frozen_registers - patched_registers)
    if lost:
        sys.exit(f"plan: {len(lost)} frozen registers are not in the patched netlist, {lost[:3]} first")
    print(f"plan: {len(new_registers)} new registers")

    # Simulate both netlists on one random stimulus, registers and ports shared by name
    read_functions(arguments.liberty)
    missing = {master for netlist in (patched, frozen) for master, _ in netlist.cells.values()
               if master not in FUNCTIONS and any(pin in OUTPUT_PINS for pin in _)}
    missing = {master for master in missing if not SEQUENTIAL.match(base(master))}
    if missing:
        sys.exit(f"plan: no function for {sorted(missing)[:3]}")

    # Keep the frozen nets in name order. Candidate lists, clock leaves and scan enable branches are built in
    # this order and ties go to the first, so a set here would make the plan follow PYTHONHASHSEED.
    frozen_nets = sorted(set(frozen.driver) | set(frozen.sinks) | frozen.inputs | frozen.outputs)

    # Endpoints: inputs of registers and clock gates that both netlists hold
    endpoints = []
    for name in sorted(patched_registers & frozen_registers):
        for pin, net in patched.inputs_of(name).items():
            frozen_net = frozen.cells[name][1].get(pin)
            if frozen_net is None:
                sys.exit(f"plan: {name}/{pin} is not connected in the frozen layout")
            endpoints.append((name, pin, patched.logic_net(net), frozen.logic_net(frozen_net)))
    depths = {}

    # Give changed logic nets new drivers from the inputs outwards, so that a net behind one of them matches again
    redrive, roots, rewire, handled = {}, {}, [], set()
    for _ in range(200):
        frozen.memo = {}
        frozen_signatures = {frozen.value(n) for n in frozen_nets}
        fresh = {}

        def reaches_new(net, top=False):
            """The net depends on a new register or a port that the layout leaves unused, short of a paired net"""
            if net in fresh:
                return fresh[net]
            fresh[net] = False
            if not top and net in redrive:
                return False
            if not top and not weak(patched.value(net)) and patched.value(net) in frozen_signatures:
                return False
            if net not in patched.driver:
                fresh[net] = net in patched.inputs and not frozen.sinks.get(net)
                return fresh[net]
            name, _ = patched.driver[net]
            if patched.kind(name) == "sequential":
                fresh[net] = name not in frozen.cells
            elif patched.kind(name) != "tie":
                fresh[net] = any(reaches_new(n) for n in patched.inputs_of(name).values())
            return fresh[net]

        changed = [(name, pin, net, frozen_net) for name, pin, net, frozen_net in endpoints
                   if (name, pin) not in handled
                   and (patched.value(net) != frozen.value(frozen_net) or reaches_new(net, top=True))]
        if not changed:
            break
        level = min(patched.depth(net, depths) for _, _, net, _ in changed)
        for name, pin, net, frozen_net in changed:
            if patched.depth(net, depths) != level:
                continue
            handled.add((name, pin))
            root, parity = frozen.root(frozen_net)
            driver = frozen.driver.get(root)
            if (net not in redrive and driver and frozen.kind(driver[0]) == "gate" and root not in frozen.outputs
                    and root not in [r for r, _ in roots.values()]):
                redrive[net] = frozen_net
                roots[net] = (root, parity)
                frozen.override[root] = patched.value(net) ^ (MASK if parity else 0)
            else:
                rewire.append((name, pin, net))
    else:
        sys.exit("plan: the changed nets did not settle")
    frozen.memo = {}
    print(f"plan: {len(redrive)} frozen nets get new drivers, {len(rewire)} register pins are moved")
    for net, (root, parity) in sorted(roots.items()):
        report.append(f"redrive {root}" + (" inverted" if parity else ""))

    # Look for copies of a re-driven net outside its tree, which would keep the frozen function
    plain = Netlist.__new__(Netlist)
    plain.__dict__.update(frozen.__dict__)
    plain.override, plain.memo = {}, {}
    old_values = {}
    for root, _ in roots.values():
        old_values[plain.value(root)] = root
        old_values[plain.value(root) ^ MASK] = root
    for candidate in frozen_nets:
        value = plain.value(candidate)
        if value in old_values and not weak(value) and frozen.root(candidate)[0] != old_values[value]:
            report.append(f"copy {candidate} of {old_values[value]} outside its tree")
            print(f"plan: warning: {candidate} copies {old_values[value]} outside its tree")
    for name, pin, net in rewire:
        report.append(f"rewire {name}/{pin}")

    # Check that the outputs other than scan agree
    for port in sorted(patched.outputs):
        if port.startswith("scan_out"):
            continue
        if patched.value(port) != frozen.value(port):
            sys.exit(f"plan: output {port} changes function, which the plan cannot follow")

    # Frozen nets by their response after the new drivers, constants left out. A re-driven net and its buffer
    # tree already answer with their new function, so a cone that a new driver reads would read its own output
    # there: the trigger's new inverter took the frozen ~trigger net as its input, a loop.
    redriven = {root for root, _ in roots.values()}
    frozen_by_ident = collections.defaultdict(list)
    for net in frozen_nets:
        signature = frozen.value(net)
        if not weak(signature) and frozen.root(net)[0] not in redriven:
            frozen_by_ident[signature].append(net)

    # Copy the changed cones, stopping at nets that the layout already holds
    edits, new_cells, new_nets = [], {}, {}
    connections = collections.defaultdict(list)
    counter = [0]

    def new_net(name=None):
        counter[0] += 1
        net = name or f"eco_net_{counter[0]}"
        edits.append(("net", net))
        return ("new", net)

    def add_cell(name, master):
        new_cells[name] = master
        edits.append(("cell", name, master))

    def connect(cell, pin, reference):
        connections[cell].append((pin, reference))

    port_buffers = {}
    port_buffer_masters = collections.Counter(
        frozen.cells[sink][0] for net in sorted(frozen.inputs) for sink, _ in frozen.sinks.get(net, []) if frozen.kind(sink) == "buffer")
    port_buffer_master = port_buffer_masters.most_common(1)[0][0]

    def reference(net, top=False):
        if not top:
            if net in redrive:
                return ("db", redrive[net])
            candidates = [n for n in frozen_by_ident.get(patched.value(net), []) if n not in frozen.outputs]
            if candidates:
                port = next((n for n in candidates if n in frozen.inputs), None)
                if port is not None:
                    buffered = [n for n in candidates if n != port]
                    if buffered and fnmatch.fnmatch(port, arguments.data_ports):
                        return ("candidates", buffered)
                    return port_buffer(port, bool(fnmatch.fnmatch(port, arguments.data_ports)))
                direct = [n for n in candidates if n not in frozen.driver or not DELAY.match(base(frozen.cells[frozen.driver[n][0]][0]))]
                return ("candidates", sorted(direct or candidates, key=lambda n: frozen.logic_net(n) != n))
            if net not in patched.driver:
                sys.exit(f"plan: {net} has no driver and no match in the layout")
        if net not in patched.driver:
            return reference(net)
        name, pin = patched.driver[net]
        kind = patched.kind(name)
        if kind == "buffer" and not top:
            return reference(patched.inputs_of(name)["A"])
        if kind == "sequential":
            if name not in new_cells:
                sys.exit(f"plan: {name}/{pin} is a frozen register output without a match")
            return new_nets[(name, pin)]
        copy = "eco_" + name.strip("_").replace("\\", "").replace("[", "_").replace("]", "_").replace(".", "_")
        if copy not in new_cells:
            add_cell(copy, patched.cells[name][0])
            for output_pin, output in patched.cells[name][1].items():
                if output_pin in OUTPUT_PINS:
                    target = new_net()
                    if output in roots and top:
                        root, parity = roots[output]
                        if parity:
                            inverter = "eco_invert_" + re.sub(r"\W", "_", root)
                            add_cell(inverter, INVERTER)
                            connect(inverter, "A", target)
                            connect(inverter, "Y", ("db", root))
                        else:
                            edits.pop()
                            target = ("db", root)
                    new_nets[(copy, output_pin)] = target
                    connect(copy, output_pin, target)
            for input_pin, source in patched.inputs_of(name).items():
                connect(copy, input_pin, reference(source))
        return new_nets[(copy, pin)]

    # Ports get a buffer of their own into the new logic. Write data takes the frozen delay buffers,
    # or one like them, because it only has to arrive within the cycle and helps hold at the new flops.
    def port_buffer(port, data):
        if port not in port_buffers:
            name = "eco_input_" + port.replace("[", "_").replace("]", "")
            add_cell(name, port_buffer_master if data else PORT_BUFFER)
            connect(name, "A", ("db", port))
            output = new_net()
            connect(name, "X", output)
            port_buffers[port] = output
        return port_buffers[port]

    # New registers as scan flops, outputs on nets of the register's name
    clock_of = {}
    for name in new_registers:
        master = patched.cells[name][0].replace("__df", "__sdf")
        add_cell(name, master)
        for pin, net in patched.cells[name][1].items():
            if pin in OUTPUT_PINS:
                new_nets[(name, pin)] = new_net(net if net not in frozen_nets else None)
                connect(name, pin, new_nets[(name, pin)])
    for name in new_registers:
        for pin, net in patched.inputs_of(name).items():
            if pin == "CLK":
                clock_of[name] = patched.value(net)
            else:
                connect(name, pin, reference(net))

    # Re-driven nets, their frozen drivers taken off
    for net, (root, _) in sorted(roots.items()):
        driver, driver_pin = frozen.driver[root]
        edits.append(("disconnect", driver, driver_pin))
        reference(net, top=True)

    # Moved register pins, at the head of any delay chain in front of them
    for name, pin, net in rewire:
        head = (name, pin)
        frozen_net = frozen.cells[name][1][pin]
        while frozen_net in frozen.driver and frozen.kind(frozen.driver[frozen_net][0]) == "buffer":
            head = (frozen.driver[frozen_net][0], "A")
            frozen_net = frozen.inputs_of(head[0])["A"]
        edits.append(("disconnect", *head))
        target = ("db", redrive[net]) if net in redrive else reference(net, top=True)
        connect(head[0], head[1], target)
        if head[0] not in new_cells:
            edits.append(("connect_existing", head[0], head[1]))

    # Place new cells at the mean of what they connect to, repeated so that chains of new cells settle
    def net_points(reference):
        kind, value = reference[0], reference[1]
        if kind == "db":
            members = ([frozen.driver[value]] if value in frozen.driver else []) + frozen.sinks.get(value, [])
            if len(members) > ANCHOR_FANOUT:
                return []
            points = [places[cell] for cell, _ in members if cell in places and cell not in new_cells]
            if value in pin_places:
                points.append(pin_places[value])
            return points
        if kind == "candidates":
            root = value[0]
            if sum(len(frozen.sinks.get(net, [])) for net in value) > ANCHOR_FANOUT:
                return []
            driver = frozen.driver.get(root)
            if driver and driver[0] in places:
                return [places[driver[0]]]
            return [pin_places[root]] if root in pin_places else []
        return []

    # Find the new registers that a port feeds through new logic
    new_driver = {ref: cell for cell in new_cells for pin, ref in connections[cell] if pin in OUTPUT_PINS and ref[0] == "new"}
    port_outputs = set(port_buffers.values())

    def reads_port(ref):
        if ref[0] == "new" and ref in port_outputs:
            return True
        if ref[0] == "db":
            return frozen.root(ref[1])[0] in frozen.inputs
        if ref[0] == "candidates":
            return any(frozen.root(net)[0] in frozen.inputs for net in ref[1])
        return False

    def port_fed(register):
        seen, front = set(), [ref for pin, ref in connections[register] if pin not in OUTPUT_PINS and pin != "CLK"]
        for _ in range(4):
            following = []
            for ref in front:
                key = (ref[0], tuple(ref[1])) if isinstance(ref[1], list) else ref
                if key in seen:
                    continue
                seen.add(key)
                if reads_port(ref):
                    return True
                cell = new_driver.get(ref) if ref[0] == "new" else None
                if cell is not None and cell not in new_registers:
                    following += [r for pin, r in connections[cell] if pin not in OUTPUT_PINS]
            front = following
        return False

    # Count the new registers on each clock, since too few for leaves of their own join the nearest frozen leaf
    clock_count = collections.Counter(patched.value(patched.inputs_of(name)["CLK"]) for name in new_registers)
    input_registers = {name for name in new_registers
                       if port_fed(name) or clock_count[patched.value(patched.inputs_of(name)["CLK"])] < LEAF_MINIMUM}
    print(f"plan: {len(input_registers)} new registers placed by their inputs, "
          f"{len(new_registers) - len(input_registers)} by their inputs and loads", flush=True)

    # A new register that a port feeds follows its inputs alone, so that port paths stay short and its output
    # wires take the distance, and so does one that joins a frozen leaf, so that it stays beside the logic
    # that it samples. The others follow their loads too, so that a copy kept for later cycles sits beside
    # the logic that reads it.
    def pulls(cell):
        return [(pin, ref) for pin, ref in connections[cell] if not (cell in input_registers and pin in OUTPUT_PINS)]

    fixed = {cell: [p for _, r in pulls(cell) for p in net_points(r)] for cell in new_cells}

    # A new flop placed by its inputs is also drawn to the leaves of its clock branch, so that its clock wires stay
    # short. One placed by its loads gets leaves of its own among its neighbours.
    leaves = collections.defaultdict(list)
    for net in frozen_nets:
        if any(frozen.kind(sink) == "sequential" and pin == "CLK" for sink, pin in frozen.sinks.get(net, [])):
            leaves[frozen.value(net)].append(net)
    for name in input_registers:
        points = [places[frozen.driver[net][0]] for net in leaves.get(clock_of[name], []) if frozen.driver[net][0] in places]
        if points:
            fixed[name] += [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))] * BRANCH_PULL
    by_net = collections.defaultdict(list)
    for cell in new_cells:
        for _, ref in pulls(cell):
            if ref[0] == "new" and cell not in by_net[ref[1]]:
                by_net[ref[1]].append(cell)
    centre = (sum(x for x, _ in places.values()) / len(places), sum(y for _, y in places.values()) / len(places))
    location = {cell: (sum(x for x, _ in fixed[cell]) / len(fixed[cell]), sum(y for _, y in fixed[cell]) / len(fixed[cell]))
                if fixed[cell] else centre for cell in new_cells}
    for port, output in port_buffers.items():
        x, y = pin_places[port]
        location["eco_input_" + port.replace("[", "_").replace("]", "")] = (x, y + 5000)
    # A gate that the layout anchors is not drawn by a new register's output either, so that the register's
    # output wire takes the distance once and the gate stays beside the frozen logic that it joins
    register_outputs = {new_nets[(name, pin)][1] for name in new_registers for pin in OUTPUT_PINS
                        if (name, pin) in new_nets and new_nets[(name, pin)][0] == "new"}
    # A gate whose output feeds alone a new register placed by its loads, such as a hold multiplexer, is placed
    # at that register, so that it does not drive a long wire from halfway between its sources
    sinks_of = collections.defaultdict(list)
    for cell in new_cells:
        for pin, ref in connections[cell]:
            if pin not in OUTPUT_PINS and ref[0] == "new":
                sinks_of[ref[1]].append(cell)
    feeds = {}
    for cell in new_cells:
        if cell in new_registers:
            continue
        outputs = [ref[1] for pin, ref in connections[cell] if pin in OUTPUT_PINS and ref[0] == "new"]
        loads = [sink for net in outputs for sink in sinks_of[net]]
        if len(loads) == 1 and loads[0] in new_registers and loads[0] not in input_registers:
            feeds[cell] = loads[0]
    for _ in range(40):
        for cell in new_cells:
            if cell.startswith("eco_input_"):
                continue
            if cell in feeds:
                location[cell] = location[feeds[cell]]
                continue
            points = list(fixed[cell])
            for _, ref in pulls(cell):
                if ref[0] == "new" and not (fixed[cell] and ref[1] in register_outputs):
                    points += [location[other] for other in by_net[ref[1]] if other != cell]
            if points:
                location[cell] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def distance(net, point):
        driver = frozen.driver.get(net)
        where = places.get(driver[0]) if driver else pin_places.get(net)
        if where is None:
            return float("inf")
        return abs(where[0] - point[0]) + abs(where[1] - point[1])

    def nearest_driver(nets, point):
        return min(nets, key=lambda net: distance(net, point))

    # Find the leaves that clock a register of an input port
    def reads_input(sink):
        data = [net for pin, net in frozen.cells[sink][1].items() if pin in ("D", "DE")]
        return any(frozen.root(net)[0] in frozen.inputs for net in data)

    port_leaves = {net for nets in leaves.values() for net in nets
                   if any(frozen.kind(sink) == "sequential" and pin == "CLK" and reads_input(sink)
                          for sink, pin in frozen.sinks.get(net, []))}
    print(f"plan: {len(port_leaves)} clock leaves clock registers of input ports", flush=True)

    # A gate copy whose frozen gate shares a buffered clock net with other gates takes a copy of that buffer,
    # fed from the buffer's own input, so that the shared net keeps its load. The configuration gate's copy on
    # that net delayed the always-on gate behind it, and so the array's input registers, by 0.12 ns at ss.
    # The rule holds up to the clock port: a feed copy on the partition's root net would load the root buffer,
    # and so every register of the partition, and its new wire would be routed again with the root net. The root
    # net's new loads and their wires delayed the array's input registers by 0.05 ns at ss.
    clock_copies = {}

    def clock_feed(net, sink):
        if net not in frozen.driver:
            return ("db", net)
        driver = frozen.driver[net][0]
        feed = frozen.inputs_of(driver).get("A")
        shared = [other for other, _ in frozen.sinks.get(net, []) if other != sink]
        if frozen.kind(driver) != "buffer" or not (feed in frozen.driver or feed in frozen.inputs) \
                or not shared or driver not in places:
            return ("db", net)
        if driver not in clock_copies:
            source = clock_feed(feed, driver)
            name = f"eco_clock_feed_{len(clock_copies)}"
            add_cell(name, CLOCK_FEED)
            location[name] = places[driver]
            connect(name, "A", source)
            clock_copies[driver] = new_net(f"eco_clock_feed_net_{len(clock_copies)}")
            connect(name, "X", clock_copies[driver])
        return clock_copies[driver]

    def gate_clock(gate, pin, net, point):
        if pin != "CLK":
            return ("db", net)
        return clock_feed(net, gate)

    # Clock the new flops from leaves of their own branch
    by_clock = collections.defaultdict(list)
    for name in new_registers:
        by_clock[clock_of[name]].append(name)
    clock_buffers = 0
    gate_copies = {}
    root_copies = {}
    for clock, flops in sorted(by_clock.items()):
        if not leaves.get(clock):
            sys.exit(f"plan: no clock leaf in the layout for {flops[0]}")
        # A few flops join the nearest frozen leaf that clocks no register of an input port and stays within the
        # branch's largest leaf, so that no leaf's clock slew grows past the others' and the port registers keep
        # the arrival that the top's hold at the partition pins was closed with. Four block_count flops on the
        # leaf of px_col[45:49] delayed it by 0.11 ns at ss.
        if len(flops) < LEAF_MINIMUM:
            most = max(len(frozen.sinks.get(net, [])) for net in leaves[clock])
            added = collections.Counter()
            for flop in flops:
                room = [net for net in leaves[clock] if len(frozen.sinks.get(net, [])) + added[net] < most
                        and net not in port_leaves]
                leaf = nearest_driver(room or leaves[clock], location[flop])
                added[leaf] += 1
                connect(flop, "CLK", ("db", leaf))

                # Place the flop beside its leaf, which may lie farther than its logic
                location[flop] = places[frozen.driver[leaf][0]]
            continue
        flops = sorted(flops, key=lambda flop: location[flop])

        # Where the leaves hang on the clock gate itself, hang the new leaves on a copy of that gate with the same
        # enables, placed among the new flops. New leaves on the gate would load it and make its frozen registers
        # later: eight of them delayed the configuration branch by 0.45 ns at ss.
        feeds = {frozen.inputs_of(frozen.driver[net][0])["A"] for net in leaves[clock]
                 if frozen.kind(frozen.driver[net][0]) == "buffer"}
        gates = {frozen.driver[feed][0] for feed in feeds if feed in frozen.driver}
        gate = next(iter(gates)) if len(gates) == 1 and len(feeds) == 1 else None
        if gate and not re.match(r"s?dlclkp", base(frozen.cells[gate][0])):
            gate = None
        if gate:
            copy = f"eco_clock_gate_{len(gate_copies)}"
            add_cell(copy, frozen.cells[gate][0])
            location[copy] = (sum(location[f][0] for f in flops) / len(flops), sum(location[f][1] for f in flops) / len(flops))
            for pin, net in frozen.inputs_of(gate).items():
                connect(copy, pin, gate_clock(gate, pin, net, location[copy]))
            gate_copies[gate] = new_net(f"eco_clock_gate_net_{len(gate_copies)}")
            connect(copy, "GCLK", gate_copies[gate])
        # Where the leaves hang on one root buffer behind the clock gate, give the new leaves a branch of the same
        # shape: a copy of the gate with the same enables, driving a copy of the root buffer, both planned at the
        # frozen gate (the stage moves the gate copy beside the root copy once legalized). New leaves on the frozen
        # root would load it and make its registers later: eight of them delayed the configuration branch by 0.25 ns
        # at ss and put a boundary register 0.336 ns from the boundary's mean clock arrival. A root copy on the frozen
        # gate loaded the gate's weak output with its wire, which delayed the frozen branch as much.
        root = None
        inner = []
        if not gate and len(feeds) == 1:
            feed = next(iter(feeds))
            if feed in frozen.driver and frozen.kind(frozen.driver[feed][0]) == "buffer" and frozen.driver[feed][0] in places:
                root = frozen.driver[feed][0]
                feed_gate = frozen.driver.get(frozen.inputs_of(root)["A"], ("",))[0]
                if not (feed_gate in places and re.match(r"s?dlclkp", base(frozen.cells[feed_gate][0]))):
                    root = None
        # Where a level of inner buffers lies between the root buffer and the leaves, the copy gets that level too,
        # with as many leaves on each inner copy as the frozen inner buffers carry, so that its registers see the
        # frozen branch's depth and arrival. Leaves of the copy straight on the root copy clocked them 0.44 ns
        # before the partition's mean at ss, and new leaves on one frozen inner net made its registers 0.34 ns late.
        if not gate and len(feeds) > 1:
            drivers = {frozen.driver[feed][0] for feed in feeds if feed in frozen.driver}
            tops = {frozen.inputs_of(driver).get("A") for driver in drivers if frozen.kind(driver) == "buffer"}
            if len(drivers) == len(feeds) and len(tops) == 1 and next(iter(tops)) in frozen.driver:
                root = frozen.driver[next(iter(tops))][0]
                feed_gate = frozen.driver.get(frozen.inputs_of(root).get("A"), ("",))[0] if frozen.kind(root) == "buffer" else ""
                if root in places and feed_gate in places and re.match(r"s?dlclkp", base(frozen.cells[feed_gate][0])):
                    inner = sorted(drivers, key=lambda driver: places[driver])
                else:
                    root = None
        if root:
            copy = f"eco_clock_gate_{len(gate_copies)}"
            add_cell(copy, frozen.cells[feed_gate][0])
            location[copy] = places[feed_gate]
            for pin, net in frozen.inputs_of(feed_gate).items():
                connect(copy, pin, gate_clock(feed_gate, pin, net, location[copy]))
            gate_copies[feed_gate] = new_net(f"eco_clock_gate_net_{len(gate_copies)}")
            connect(copy, "GCLK", gate_copies[feed_gate])
            copy = f"eco_clock_root_{len(root_copies)}"
            add_cell(copy, frozen.cells[root][0])
            location[copy] = places[feed_gate]
            connect(copy, "A", gate_copies[feed_gate])
            root_copies[root] = new_net(f"eco_clock_root_net_{len(root_copies)}")
            connect(copy, "X", root_copies[root])
        size = GATE_LEAF_FLOPS if gate else LEAF_FLOPS
        groups = (len(flops) + size - 1) // size
        inner_nets = []
        if inner:
            per_inner = max(1, round(len(leaves[clock]) / len(inner)))
            count = (groups + per_inner - 1) // per_inner
            for index in range(count):
                members = flops[index * len(flops) // count:(index + 1) * len(flops) // count]
                point = (sum(location[f][0] for f in members) / len(members), sum(location[f][1] for f in members) / len(members))
                model = min(inner, key=lambda driver: abs(places[driver][0] - point[0]) + abs(places[driver][1] - point[1]))
                name = f"eco_clock_inner_{len(root_copies)}_{index}"
                add_cell(name, frozen.cells[model][0])
                location[name] = places[model]
                connect(name, "A", root_copies[root])
                inner_nets.append(new_net(f"eco_clock_inner_net_{len(root_copies)}_{index}"))
                connect(name, "X", inner_nets[-1])
        for group in range(groups):
            members = flops[group * len(flops) // groups:(group + 1) * len(flops) // groups]
            point = (sum(location[f][0] for f in members) / len(members), sum(location[f][1] for f in members) / len(members))
            leaf = nearest_driver(leaves[clock], point)
            leaf_buffer = frozen.driver[leaf][0]
            name = f"eco_clock_leaf_{clock_buffers}"
            clock_buffers += 1
            add_cell(name, GATE_LEAF if gate else frozen.cells[leaf_buffer][0])
            location[name] = point
            if gate:
                connect(name, "A", gate_copies[gate])
            elif inner_nets:
                connect(name, "A", inner_nets[group * len(inner_nets) // groups])
            elif root:
                connect(name, "A", root_copies[root])
            else:
                connect(name, "A", ("db", frozen.inputs_of(leaf_buffer)["A"]))
            output = new_net(f"eco_clock_net_{clock_buffers - 1}")
            connect(name, "X", output)
            for flop in members:
                connect(flop, "CLK", output)

    # Append the new flops to the scan chains, west to east, each chain in nearest-neighbour order
    chains, current = [], None
    for line in open(arguments.chains):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "chain":
            current = {"header": words, "flops": []}
            chains.append(current)
        else:
            current["flops"].append(words[0])
    if len(chains) != len(CHAIN_ADDED) or sum(CHAIN_ADDED) != len(new_registers):
        sys.exit(f"plan: {len(new_registers)} new flops for {len(chains)} chains, the scan table gives {sum(CHAIN_ADDED)}")
    scan_enable = frozen_by_ident[frozen.value("scan_en")]
    flops = sorted(new_registers, key=lambda flop: location[flop])
    start = 0
    for index, chain in enumerate(chains):
        group = flops[start:start + CHAIN_ADDED[index]]
        start += CHAIN_ADDED[index]
        last = chain["flops"][-1]
        point = places[last]
        previous = ("db", frozen.cells[last][1]["Q"])
        order = []
        while group:
            flop = min(group, key=lambda f: abs(location[f][0] - point[0]) + abs(location[f][1] - point[1]))
            group.remove(flop)
            order.append(flop)
            point = location[flop]
        out_buffer = f"scan_out_buffer_{index}"
        for flop in order:
            connect(flop, "SCD", previous)
            previous = new_nets[(flop, "Q")]
        edits.append(("disconnect", out_buffer, "A"))
        connect(out_buffer, "A", previous)
        edits.append(("connect_existing", out_buffer, "A"))
        chain["flops"] += order
        chain["header"][-1] = str(len(chain["flops"]))
        print(f"plan: chain {index} gets {len(order)} flops, {len(chain['flops'])} in all")

    reset_buffers = []

    # Feed the scan enables of the new flops from buffers of their own on the nearest branch of scan_en
    flops = sorted(new_registers, key=lambda flop: location[flop])
    enable_buffers = 0
    for kind, size in ((input_registers, ENABLE_FLOPS), (set(new_registers) - input_registers, SPREAD_ENABLE_FLOPS)):
        kind_flops = [flop for flop in flops if flop in kind]
        groups = (len(kind_flops) + size - 1) // size
        for group in range(groups):
            members = kind_flops[group * len(kind_flops) // groups:(group + 1) * len(kind_flops) // groups]
            point = (sum(location[f][0] for f in members) / len(members), sum(location[f][1] for f in members) / len(members))
            name = f"eco_scan_enable_{enable_buffers}"
            add_cell(name, ENABLE_BUFFER)
            location[name] = point
            connect(name, "A", ("db", nearest_driver(scan_enable, point)))
            output = new_net(f"eco_scan_enable_net_{enable_buffers}")
            enable_buffers += 1
            connect(name, "X", output)
            for flop in members:
                connect(flop, "SCE", output)

    # Feed the asynchronous resets of the new flops through buffers of their own, like the scan enables
    for pin in ("RESET_B", "SET_B"):
        users = [flop for flop in flops if pin in patched.cells[flop][1]]
        by_signal = collections.defaultdict(list)
        for flop in users:
            index = [p for p, _ in connections[flop]].index(pin)
            by_signal[repr(connections[flop][index][1])].append(flop)
        for signal, members_all in sorted(by_signal.items()):
            groups = (len(members_all) + ENABLE_FLOPS - 1) // ENABLE_FLOPS
            for group in range(groups):
                members = members_all[group * len(members_all) // groups:(group + 1) * len(members_all) // groups]
                point = (sum(location[f][0] for f in members) / len(members), sum(location[f][1] for f in members) / len(members))
                name = f"eco_{pin.lower()}_{len(reset_buffers)}"
                add_cell(name, RESET_BUFFER)
                location[name] = point
                source = [ref for p, ref in connections[members[0]] if p == pin][0]
                connect(name, "A", source)
                output = new_net(f"eco_{pin.lower()}_net_{len(reset_buffers)}")
                reset_buffers.append(name)
                connect(name, "X", output)
                for flop in members:
                    connections[flop] = [(p, output if p == pin else ref) for p, ref in connections[flop]]

    with open(arguments.chain_order, "w") as file:
        file.write("# chain scan_in scan_out length, then the flops from scan_in to scan_out\n")
        for chain in chains:
            file.write(" ".join(chain["header"]) + "\n")
            for flop in chain["flops"]:
                file.write(f"  {flop}\n")

    # Resolve buffer trees to the branch nearest each new cell
    # Register pins and the new reset buffers take a leaf of a buffer tree, so that its trunk keeps its load.
    # Gate inputs take the branch that is nearest and least loaded.
    def buffer_depth(net):
        depth = 0
        while net in frozen.driver and frozen.kind(frozen.driver[net][0]) == "buffer":
            net = frozen.inputs_of(frozen.driver[net][0])["A"]
            depth += 1
        return depth

    def resolve(cell, pin, ref):
        if ref[0] != "candidates":
            return ref
        point = location.get(cell, places.get(cell, centre))
        if cell in new_registers or cell in reset_buffers:
            leaves = [net for net in ref[1] if not any(frozen.kind(sink) == "buffer" for sink, _ in frozen.sinks.get(net, []))]
            return ("db", nearest_driver(leaves or ref[1], point))
        return ("db", min(ref[1], key=lambda net: distance(net, point) + SINK_COST * len(frozen.sinks.get(net, []))))

    # Write the edit list
    lines = ["# ECO edits"]
    for edit in edits:
        if edit[0] == "net":
            lines.append(f"eco_net {{{edit[1]}}}")
        elif edit[0] == "cell":
            x, y = location[edit[1]]
            lines.append(f"eco_cell {{{edit[1]}}} {edit[2]} {int(x)} {int(y)}")
        elif edit[0] == "disconnect":
            lines.append(f"eco_disconnect {{{edit[1]}}} {edit[2]}")
    for cell in list(new_cells) + sorted({edit[1] for edit in edits if edit[0] == "connect_existing"}):
        for pin, ref in connections[cell]:
            kind, net = resolve(cell, pin, ref)
            lines.append(f"eco_connect {{{cell}}} {pin} {{{net}}}")
            if kind == "db" and frozen.driver.get(net, ("",))[0] in spares:
                sys.exit(f"plan: {cell}/{pin} would take {net}, which spare {frozen.driver[net][0]} drives")

    # Check that no edit takes a spare into use
    used = sorted({edit[1] for edit in edits if edit[0] in ("disconnect", "connect_existing")} & spares)
    if used:
        sys.exit(f"plan: the edits change {len(used)} spare cells, {used[0]} first")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    kinds = collections.Counter(base(master) for master in new_cells.values())
    report.insert(0, f"eco: {len(new_cells)} new cells, {len(new_registers)} of them flops, {clock_buffers} clock leaf buffers, "
                     f"{len(gate_copies)} clock gate copies, {len(root_copies)} clock root copies, {len(port_buffers)} port buffers")
    report.insert(1, f"eco: {len(redrive)} nets re-driven, {len(rewire)} register pins moved")
    report.insert(2, "eco: new cells by kind " + ", ".join(f"{k} {n}" for k, n in sorted(kinds.items())))
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")
    for line in report[:3]:
        print(line)


def frozen_registers_sinks(netlist, net):
    """Register pins fed by a net, through buffers and delay cells"""
    found, stack = [], [net]
    while stack:
        for sink, pin in netlist.sinks.get(stack.pop(), []):
            kind = netlist.kind(sink)
            if kind == "buffer":
                stack.append(netlist.cells[sink][1].get("X"))
            elif kind == "sequential":
                found.append((sink, pin))
    return found


if __name__ == "__main__":
    main()
