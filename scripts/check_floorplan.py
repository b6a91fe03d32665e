#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import re
import sys

CHECKS = ["outline", "utilization", "keepouts", "pins", "layers", "chains", "macros", "spares"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2).split(";#")[0].strip()
            settings[match.group(1)] = value.strip("{}\"")
    return settings


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        name = kind = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and pin is None:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif words[0] == "PIN" and kind == "MACRO" and len(words) > 1:
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                del masters[name]["pins"][pin]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None:
                continue
            elif words[0] == "CLASS" and kind == "MACRO" and name in masters:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and name and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = kind = None
    return masters, sites


def read_def(path):
    text = open(path).read()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "blockages": [], "layers": set(),
              "connections": {}}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit(f"check_floorplan: {path} has no DIEAREA")
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        design["rows"].append((row.group(1), int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(5)), int(row.group(6))))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()] if match else []

    for statement in section("COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"][words[1]] = {"master": words[2], "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None}
    for statement in section("PINS"):
        words = statement.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        special = "+ SPECIAL" in statement
        design["pins"][words[1]] = {"layer": layer.group(1) if layer else None,
                                    "rect": tuple(int(layer.group(index)) for index in range(2, 6)) if layer else None,
                                    "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
                                    "special": special}
    for statement in section("BLOCKAGES"):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        kind = "soft" if "+ SOFT" in statement else "partial" if "+ PARTIAL" in statement else "hard"
        if statement.startswith("- PLACEMENT") and rect:
            design["blockages"].append((kind, tuple(int(value) for value in rect.groups())))
    for name in ("NETS", "SPECIALNETS"):
        for statement in section(name):
            design["layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", statement))
            if name == "NETS":
                net = statement.split()[1]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0]):
                    design["connections"][(instance, pin)] = net
    return design


def pin_box(pin):
    x, y, orient = pin["place"]
    left, bottom, right, top = pin["rect"]
    if orient in ("E", "W", "FE", "FW"):
        left, bottom, right, top = -top, left, -bottom, right
    if orient in ("S", "FS", "E", "FE"):
        left, bottom, right, top = -right, -top, -left, -bottom
    return x + left, y + bottom, x + right, y + top


def pin_side(pin, die):
    left, bottom, right, top = pin_box(pin)
    sides = []
    if top >= die[3]:
        sides.append("north")
    if bottom <= die[1]:
        sides.append("south")
    if left <= die[0]:
        sides.append("west")
    if right >= die[2]:
        sides.append("east")
    return sides


def layer_index(name):
    match = re.match(r"met(\d+)$", name)
    return int(match.group(1)) if match else 0


def bus_order(names, base, count):
    return [f"{base}[{index}]" for index in range(count) if f"{base}[{index}]" in names]


class Checker:
    def __init__(self, design, masters, sites, settings, stage):
        self.design, self.masters, self.sites, self.settings, self.stage = design, masters, sites, settings, stage
        self.failures = []

    def fail(self, check, text):
        self.failures.append(f"{check}: {text}")
        print(f"check_floorplan: FAIL {check}: {text}")

    def say(self, check, text):
        print(f"check_floorplan: {check}: {text}")

    def um(self, value):
        return value / self.design["units"]

    def outline(self):
        x0, y0, x1, y1 = self.design["die"]
        width, height = self.um(x1 - x0), self.um(y1 - y0)
        self.say("outline", f"die {width:g} x {height:g} um")
        for name, value in (("die_width", width), ("die_height", height)):
            if abs(value - float(self.settings[name])) > 0.001:
                self.fail("outline", f"{name} is {value:g} um, the settings say {self.settings[name]}")

    def utilization(self):
        if not self.design["rows"]:
            self.fail("utilization", "the layout has no rows")
            return
        core = 0.0
        for site, x, y, count_x, count_y, step in self.design["rows"]:
            width, height = self.sites.get(site, (self.um(step), 0.0))
            core += count_x * count_y * width * height
        used, missing = 0.0, set()
        for component in self.design["components"].values():
            master = self.masters.get(component["master"])
            if master is None:
                missing.add(component["master"])
                continue
            if master["class"].startswith("CORE SPACER") or "decap" in component["master"]:
                continue
            used += master["size"][0] * master["size"][1]
        if missing:
            self.fail("utilization", f"{len(missing)} masters not in the LEF files, {sorted(missing)[0]} first")
        percent = 100.0 * used / core
        target = float(self.settings["utilization_target"])
        if self.stage == "placed":
            low, high = target - float(self.settings["utilization_headroom"]), target
        else:
            low, high = target - float(self.settings["utilization_tolerance"]), target + float(self.settings["utilization_tolerance"])
        self.say("utilization", f"{percent:.1f}% of {core:.0f} um2 of rows, {self.stage} range {low:g} to {high:g}%")
        if not low <= percent <= high:
            self.fail("utilization", f"{percent:.1f}% lies outside {low:g} to {high:g}%")

    def keepouts(self):
        depth = float(self.settings["edge_keepout_depth"])
        rows = self.design["rows"]
        if not rows:
            self.fail("keepouts", "the layout has no rows")
            return
        bottom = min(row[2] for row in rows)
        top = max(row[2] + self.sites.get(row[0], (0, 0))[1] * self.design["units"] for row in rows)
        found = [rect for kind, rect in self.design["blockages"] if kind == "soft"]
        for edge, low, high in (("south", bottom, bottom + depth * self.design["units"]), ("north", top - depth * self.design["units"], top)):
            if not any(abs(rect[1] - low) < 1 and abs(rect[3] - high) < 1 for rect in found):
                self.fail("keepouts", f"no soft keep-out {depth:g} um deep along the {edge} rows")
        others = [rect for kind, rect in self.design["blockages"] if kind != "soft"]
        if others:
            self.fail("keepouts", f"{len(others)} placement blockages that the floorplan does not plan")
        self.say("keepouts", f"{len(found)} soft keep-outs, {len(others)} other blockages")

    def pins(self):
        die = self.design["die"]
        north_patterns = self.settings["north_ports"].split()
        centre_port = self.settings["centre_port"]
        signal = {name: pin for name, pin in self.design["pins"].items() if not pin["special"]}
        wrong = 0
        for name, pin in sorted(signal.items()):
            if pin["place"] is None or pin["rect"] is None:
                self.fail("pins", f"{name} is not placed")
                wrong += 1
                continue
            sides = pin_side(pin, die)
            planned = "north" if any(fnmatch.fnmatchcase(name, pattern) for pattern in north_patterns) else "south"
            if sides != [planned]:
                self.fail("pins", f"{name} lies on {' and '.join(sides) or 'no edge'}, planned on the {planned} edge")
                wrong += 1
            if pin["layer"] != self.settings["pin_layer"]:
                self.fail("pins", f"{name} is on {pin['layer']}, planned on {self.settings['pin_layer']}")
                wrong += 1
        if centre_port in signal and signal[centre_port]["place"]:
            x = signal[centre_port]["place"][0]
            centre = (die[0] + die[2]) / 2
            if abs(x - centre) > 1.0 * self.design["units"]:
                self.fail("pins", f"{centre_port} lies {self.um(x - centre):+.2f} um from the centre of the edge")
                wrong += 1

        # Array pins follow the columns from west to east, and mask bits likewise
        names = set(signal)
        columns = len([name for name in names if name.startswith("px_col[")])
        north_order = []
        for column in range(columns):
            north_order += [f"px_col[{column}]", f"px_row[{column}]", f"px_row[{column + columns}]"]
        mask_order = []
        for column in range(columns):
            mask_order += [f"mask_bits[{column}]", f"mask_bits[{column + columns}]"]
        for label, order in (("array", north_order), ("mask", mask_order)):
            placed = [name for name in order if name in signal and signal[name]["place"]]
            xs = [signal[name]["place"][0] for name in placed]
            for index in range(1, len(xs)):
                if xs[index] <= xs[index - 1]:
                    self.fail("pins", f"{label} pin {placed[index]} is not east of {placed[index - 1]}")
                    wrong += 1
                    break
        self.say("pins", f"{len(signal)} signal pins, {wrong} off plan")

    def layers(self):
        highest = layer_index(self.settings["routing_layers"].split("-")[-1])
        if highest != layer_index(self.settings["strap_layer"]):
            self.fail("layers", f"the grid's straps on {self.settings['strap_layer']} are not on the top routing layer")
        above = sorted(layer for layer in self.design["layers"] if layer_index(layer) > highest)
        pins_above = sorted(name for name, pin in self.design["pins"].items() if pin["layer"] and layer_index(pin["layer"]) > highest)
        if above:
            self.fail("layers", f"wires on {', '.join(above)}, above {self.settings['routing_layers']}")
        if pins_above:
            self.fail("layers", f"{len(pins_above)} pins above {self.settings['routing_layers']}, {pins_above[0]} first")
        self.say("layers", f"routing {self.settings['routing_layers']}, wires on {', '.join(sorted(self.design['layers'])) or 'no layer yet'}")

    def chains(self, path):
        if path is None:
            self.fail("chains", "no chain record given")
            return
        chains, current = [], None
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = {"name": words[1], "in": words[2], "out": words[3], "length": int(words[4]), "flops": []}
                chains.append(current)
            elif current is not None:
                current["flops"].append(words[0])
        plain = re.compile(self.settings["scan_plain_flop"])
        twin = re.compile(self.settings["scan_twin_flop"])
        scan_flops = {name for name, component in self.design["components"].items() if twin.search(component["master"])}
        plain_flops = [name for name, component in self.design["components"].items() if plain.search(component["master"])]
        expected = int(self.settings["scan_chains"])
        if len(chains) != expected:
            self.fail("chains", f"{len(chains)} chains, planned {expected}")
        lengths = [len(chain["flops"]) for chain in chains]
        for chain in chains:
            if chain["length"] != len(chain["flops"]):
                self.fail("chains", f"chain {chain['name']} says {chain['length']} flops and lists {len(chain['flops'])}")
        if lengths and max(lengths) - min(lengths) > 1:
            self.fail("chains", f"chains of {min(lengths)} to {max(lengths)} flops are not balanced")
        listed = [flop for chain in chains for flop in chain["flops"]]
        if len(listed) != len(set(listed)):
            self.fail("chains", f"{len(listed) - len(set(listed))} flops stand in two places")
        unlisted = scan_flops - set(listed)
        unknown = set(listed) - scan_flops
        if unlisted:
            self.fail("chains", f"{len(unlisted)} scan flops in no chain, {sorted(unlisted)[0]} first")
        if unknown:
            self.fail("chains", f"{len(unknown)} chain entries are no scan flop of the layout, {sorted(unknown)[0]} first")
        if plain_flops:
            self.fail("chains", f"{len(plain_flops)} flops were not swapped, {sorted(plain_flops)[0]} first")
        self.say("chains", f"{len(chains)} chains of {', '.join(str(length) for length in lengths)} flops")

    def macros(self):
        allowed = self.settings.get("macro_orientations", "").split()
        macros = {name: component for name, component in self.design["components"].items()
                  if self.masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
        for name, component in sorted(macros.items()):
            if not component["place"]:
                self.fail("macros", f"{name} is not placed")
            elif component["place"][2] not in allowed:
                self.fail("macros", f"{name} has orientation {component['place'][2]}, allowed {' '.join(allowed) or 'none'}")
        self.say("macros", f"{len(macros)} macros")


    def spares(self):
        library = self.settings["spare_library"]
        gates = self.settings["spare_gates"].split()
        groups = self.settings["spare_groups"].split()
        flop, tie = library + self.settings["spare_flop"], library + self.settings["spare_tie"]
        planned = {}
        for region, count in zip(groups[0::2], groups[1::2]):
            for index in range(int(count)):
                prefix = f"spare_{region}_{index}"
                planned[f"{prefix}_{self.settings['spare_tie']}"] = (prefix, "tie", tie)
                for cell, copies in zip(gates[0::2], gates[1::2]):
                    for copy in range(int(copies)):
                        planned[f"{prefix}_{cell}" + (f"_{copy}" if copy else "")] = (prefix, "gate", library + cell)
                planned[f"{prefix}_{self.settings['spare_flop']}"] = (prefix, "flop", flop)
        components = self.design["components"]
        strays = sorted(name for name in components if name.startswith("spare_") and name not in planned)
        if strays:
            self.fail("spares", f"{len(strays)} cells named spare_ belong to no planned group, {strays[0]} first")
        rows = self.design["rows"]
        if not rows:
            self.fail("spares", "the layout has no rows")
            return
        core = (min(row[1] for row in rows), min(row[2] for row in rows),
                max(row[1] + row[3] * row[5] for row in rows),
                max(row[2] + self.sites.get(row[0], (0, 0))[1] * self.design["units"] for row in rows))
        connections = self.design["connections"]
        wrong = 0
        for name, (prefix, kind, master) in sorted(planned.items()):
            component = components.get(name)
            if component is None:
                self.fail("spares", f"{name} is missing")
                wrong += 1
                continue
            if component["master"] != master:
                self.fail("spares", f"{name} is a {component['master']}, planned {master}")
                wrong += 1
                continue
            if component["place"] is None:
                self.fail("spares", f"{name} is not placed")
                wrong += 1
                continue
            width, height = (round(value * self.design["units"]) for value in self.masters[master]["size"])
            x, y, _ = component["place"]
            box = (x, y, x + width, y + height)
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                self.fail("spares", f"{name} lies outside the rows")
                wrong += 1
            for blockage_kind, rect in self.design["blockages"]:
                if box[0] < rect[2] and rect[0] < box[2] and box[1] < rect[3] and rect[1] < box[3]:
                    self.fail("spares", f"{name} lies in a {blockage_kind} placement blockage")
                    wrong += 1
                    break

            # Tie cells feed their own group, gate inputs are tied low and gate outputs drive nothing
            wanted = {}
            pins = self.masters[master]["pins"]
            if kind == "tie":
                wanted = {"LO": f"{prefix}_lo", "HI": f"{prefix}_hi"}
            elif kind == "flop":
                wanted = {"D": f"{prefix}_lo", "RESET_B": f"{prefix}_hi"}
            else:
                wanted = {pin: (f"{prefix}_lo" if direction == "INPUT" else None) for pin, direction in pins.items()}
            for pin, net in sorted(wanted.items()):
                found = connections.get((name, pin))
                if found != net:
                    state = f"drives {found}" if net is None else f"is on {found or 'no net'}, not {net}"
                    self.fail("spares", f"{name}/{pin} {state}")
                    wrong += 1
            if kind == "flop":
                for pin in ("CLK", self.settings["scan_enable_pin"], self.settings["scan_data_pin"]):
                    if connections.get((name, pin)) in (None, f"{prefix}_lo", f"{prefix}_hi"):
                        self.fail("spares", f"{name}/{pin} is not on a clock or scan net")
                        wrong += 1
        count = len({prefix for prefix, _, _ in planned.values()})
        self.say("spares", f"{count} groups of {len(planned) // max(count, 1)} cells, {wrong} cells off plan")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF to the flow's floorplan and scan settings.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings; a later file, such as a speed grade's, overrides an earlier one")
    parser.add_argument("--chains")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--only", help="comma-separated checks, of " + ", ".join(CHECKS))
    options = parser.parse_args()

    checks = options.only.split(",") if options.only else CHECKS
    unknown = [check for check in checks if check not in CHECKS]
    if unknown:
        parser.error(f"unknown checks {', '.join(unknown)}")
    settings = {}
    for path in options.settings:
        settings.update(read_settings(path))
    masters, sites = read_lef(options.lef)
    design = read_def(options.def_file)
    print(f"check_floorplan: {options.def_file}, {len(design['components'])} components, {len(design['pins'])} pins")

    checker = Checker(design, masters, sites, settings, options.stage)
    for check in checks:
        try:
            if check == "chains":
                checker.chains(options.chains)
            else:
                getattr(checker, check)()
        except (KeyError, ValueError, OSError) as error:
            checker.fail(check, f"could not run: {error!r}")
    if checker.failures:
        print(f"check_floorplan: FAIL, {len(checker.failures)} findings")
        return 1
    print(f"check_floorplan: PASS, {', '.join(checks)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
