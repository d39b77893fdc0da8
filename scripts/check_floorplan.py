#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

ASPECT = 1.4
DIE_UM = (181.008, 253.53)
ASPECT_TOLERANCE = 0.01
UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.02
CLOCK_PIN_WINDOW_UM = 5.0
CHANNEL_UM = 5.0
TOP_SIGNAL_LAYER = 7

# edge of the die for each interface; the first pattern that matches decides
PIN_SIDES = [
    ("core_clk", "west"),
    ("core_rst_n", "west"),
    ("axi_*", "west"),
    ("desc_*", "west"),
    ("xlat_*", "north"),
    ("prq_*", "south"),
    ("ahb_*", "south"),
    ("scan_*", "south"),
    ("fabric_clk", "south"),
    ("fabric_rst_n", "south"),
]
MIDDLE_PINS = ["core_clk", "core_rst_n"]

# side of each macro that holds its pins, by instance name
MACRO_PIN_SIDES = [
    ("*u_stage_*", "west"),
    ("*u_held_data_*", "east"),
    ("*u_held_mask*", "east"),
    ("*u_desc_cache*", "west"),
    ("*u_ckpt_*", "west"),
]

CHAINS = 16
FABRIC_CHAIN = 15
CORE_CHAINS = range(15)
BALANCE_FLOPS = 4
RESET_PORTS = ("core_rst_n", "fabric_rst_n")
PASS_CELLS = re.compile(r"(BUF|INV|HB)")
LATCH = re.compile(r"(DLL|DHL)")
CHECKS = ("outline", "utilization", "keepouts", "pins", "macros", "chains", "balance", "first-stages", "layers")


class Library:
    def __init__(self, lef_files):
        self.size = {}
        self.directions = {}
        self.blocks = set()
        self.pin_x = {}
        for path in lef_files:
            self.read(path)

    def read(self, path):
        macro = pin = None
        use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.directions[macro] = {}
                self.pin_x[macro] = []
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                self.blocks.add(macro)
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif macro and pin and words[0] == "DIRECTION":
                self.directions[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE":
                use = words[1]
            elif macro and pin and words[0] == "RECT" and use == "SIGNAL":
                self.pin_x[macro].append((float(words[1]) + float(words[3])) / 2)
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None

    def area(self, master):
        width, height = self.size[master]
        return width * height

    def is_output(self, master, pin):
        return self.directions.get(master, {}).get(pin) == "OUTPUT"

    def pin_side(self, master, orient):
        width, _ = self.size[master]
        west = sum(self.pin_x[master]) / len(self.pin_x[master]) < width / 2
        flipped = orient in ("FN", "S")
        return "west" if west != flipped else "east"


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        self.rows = []
        for x, y, count, _, step, _ in rows:
            x0 = int(x) / self.dbu
            self.rows.append((x0, int(y) / self.dbu, x0 + int(count) * int(step) / self.dbu))
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            words = entry.split()
            name, master = words[1], words[2]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
            self.components[name] = {
                "master": master,
                "location": (int(placed.group(2)) / self.dbu, int(placed.group(3)) / self.dbu) if placed else None,
                "orient": placed.group(4) if placed else None,
                "halo": [int(value) / self.dbu for value in halo.groups()] if halo else None,
            }
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = entry.split()[1]
            if "+ SPECIAL" in entry:
                continue
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
            layers = re.findall(r"\+ LAYER (\S+)", entry)
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            self.pins[name] = {
                "location": (int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu) if placed else None,
                "layers": layers,
                "direction": direction.group(1) if direction else None,
            }
        self.nets = {}
        self.wire_layers = set()
        for entry in self.section(text, "NETS"):
            name = entry.split()[1]
            head = entry.split(" + ")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + 0.27)


def side_of(x, y, die):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def rule_for(name, rules):
    for pattern, value in rules:
        if fnmatch.fnmatchcase(name, pattern):
            return value
    return None


def check_outline(design, library, report):
    x0, y0, x1, y1 = design.die
    aspect = (y1 - y0) / (x1 - x0)
    report("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
           "die %.3f x %.3f um, height %.4f times width" % (x1 - x0, y1 - y0, aspect))
    frozen = abs(x1 - x0 - DIE_UM[0]) < 0.0005 and abs(y1 - y0 - DIE_UM[1]) < 0.0005
    report("frozen outline", frozen, "die %.3f x %.3f um, frozen at %.3f x %.3f um" % (x1 - x0, y1 - y0, *DIE_UM))


def check_utilization(design, library, report):
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(library.area(item["master"]) for item in design.components.values()
               if not item["master"].startswith("TAPCELL"))
    utilization = used / core_area
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           "cells and macros %.0f um2 in a core of %.0f um2: %.1f%%" % (used, core_area, 100 * utilization))


def macro_boxes(design, library):
    boxes = {}
    for name, item in design.components.items():
        if item["master"] not in library.blocks:
            continue
        width, height = library.size[item["master"]]
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = item["location"]
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def check_keepouts(design, library, report):
    boxes = macro_boxes(design, library)
    missing = [name for name in boxes if not design.components[name]["halo"]]
    report("keep-outs", not missing and boxes,
           "%d macros, without halo: %s" % (len(boxes), " ".join(missing) or "none"))
    intruders = []
    for name, item in design.components.items():
        if item["master"] in library.blocks or not item["location"]:
            continue
        width, height = library.size[item["master"]]
        x, y = item["location"]
        for macro, (u0, v0, u1, v1) in boxes.items():
            left, bottom, right, top = design.components[macro]["halo"] or (0, 0, 0, 0)
            if x < u1 + right and u0 - left < x + width and y < v1 + top and v0 - bottom < y + height:
                intruders.append("%s in %s" % (name, macro))
    report("halo clearance", not intruders,
           "%d cells inside a macro's halo%s" % (len(intruders), (": " + ", ".join(intruders[:5])) if intruders else ""))


def check_pins(design, library, report):
    wrong = []
    x0, y0, x1, y1 = design.die
    for name, pin in sorted(design.pins.items()):
        base = name.split("[")[0].replace("\\", "")
        expected = rule_for(base, PIN_SIDES)
        if pin["location"] is None:
            wrong.append("%s unplaced" % name)
            continue
        side = side_of(*pin["location"], design.die)
        if expected is None:
            wrong.append("%s on %s has no side" % (name, side))
        elif side != expected:
            wrong.append("%s on %s, expected %s" % (name, side, expected))
        elif base in MIDDLE_PINS and abs(pin["location"][1] - (y0 + y1) / 2) > CLOCK_PIN_WINDOW_UM:
            wrong.append("%s at y %.1f, not at the middle of the west edge" % (name, pin["location"][1]))
    report("pin sides", not wrong, "%d pins, %d misplaced%s" % (
        len(design.pins), len(wrong), (": " + "; ".join(wrong[:8])) if wrong else ""))


def check_macros(design, library, report):
    boxes = macro_boxes(design, library)
    core = design.core()
    wrong = []
    for name, (u0, v0, u1, v1) in sorted(boxes.items()):
        item = design.components[name]
        expected = rule_for(name, MACRO_PIN_SIDES)
        side = library.pin_side(item["master"], item["orient"])
        if expected is None:
            wrong.append("%s has no planned side" % name)
            continue
        if side != expected:
            wrong.append("%s (%s) has its pins %s, expected %s" % (name, item["orient"], side, expected))
            continue
        front = (u0 - CHANNEL_UM, v0, u0, v1) if side == "west" else (u1, v0, u1 + CHANNEL_UM, v1)
        if front[0] < core[0] - 0.001 or front[2] > core[2] + 0.001:
            wrong.append("%s faces the core edge" % name)
        for other, (w0, z0, w1, z1) in boxes.items():
            if other != name and front[0] < w1 and w0 < front[2] and front[1] < z1 and z0 < front[3]:
                wrong.append("%s faces %s" % (name, other))
    report("macro pins", not wrong and boxes, "%d macros%s" % (
        len(boxes), (": " + "; ".join(wrong)) if wrong else ", pins face standard cells"))


class ScanChains:
    def __init__(self, design, library):
        self.design = design
        self.pins_of = {}
        self.driver = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.pins_of.setdefault((inst, pin), net)
                if inst == "PIN":
                    port = design.pins.get(pin)
                    if port and port["direction"] != "OUTPUT" and not pin.startswith("scan_out"):
                        self.driver[net] = ("PIN", pin)
                elif inst in design.components and library.is_output(design.components[inst]["master"], pin):
                    self.driver[net] = (inst, pin)
        self.flops = {name for name, item in design.components.items() if item["master"].startswith("SDFH")}
        self.latches = {name for name, item in design.components.items() if LATCH.match(item["master"])}
        self.problems = []
        self.broken = set()
        self.chains = []
        seen = set()
        for index in range(CHAINS):
            self.trace(index, seen)
        unchained = self.flops - seen
        if unchained:
            self.problems.append("%d scan flops in no chain, such as %s" % (len(unchained), sorted(unchained)[0]))
        loose = self.latches - seen
        if loose:
            self.problems.append("%d latches in no chain, such as %s" % (len(loose), sorted(loose)[0]))

    def master(self, inst):
        return self.design.components[inst]["master"]

    def passes(self, inst):
        return PASS_CELLS.match(self.master(inst)) is not None

    def clock_of(self, inst):
        net = self.pins_of.get((inst, "CLK"))
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = source[0]
            net = self.pins_of.get((cell, "CLK" if self.master(cell).startswith("ICG") else "A"))
        return None

    # scan inputs, latch inputs and scan outputs reached from a net through buffers and inverters
    def next_hops(self, net, depth=0):
        found = []
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SI" or (pin == "D" and inst in self.latches):
                found.append((inst, pin))
            elif depth < 8 and pin == "A" and self.passes(inst):
                found.extend(self.next_hops(self.pins_of.get((inst, "Y")), depth + 1))
        return found

    # what drives a net, through buffers and inverters
    def source_of(self, net):
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN" or not self.passes(source[0]):
                return source
            net = self.pins_of.get((source[0], "A"))
        return None

    # flops whose D a net reaches through buffers, inverters and as many other gates as allowed
    def data_loads(self, net, gates=0, depth=0):
        found = set()
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN" or depth >= 8:
                continue
            if pin == "D" and inst in self.flops:
                found.add(inst)
            elif pin == "A" and self.passes(inst):
                found |= self.data_loads(self.pins_of.get((inst, "Y")), gates, depth + 1)
            elif gates and (inst, "Y") in self.pins_of and inst not in self.latches:
                found |= self.data_loads(self.pins_of.get((inst, "Y")), gates - 1, depth + 1)
        return found

    def gated(self, inst):
        net = self.pins_of.get((inst, "CLK"))
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN":
                return False
            if self.master(source[0]).startswith("ICG"):
                return True
            net = self.pins_of.get((source[0], "A"))
        return False

    def output_net(self, inst):
        return self.pins_of.get((inst, "Q" if inst in self.latches else "QN"))

    def flop_count(self, index):
        return sum(1 for name in self.chains[index] if name not in self.latches)

    def latch_count(self, index):
        return sum(1 for name in self.chains[index] if name in self.latches)

    def trace(self, index, seen):
        net = self.pins_of.get(("PIN", "scan_in[%d]" % index))
        order = []
        end = None
        while net is not None:
            hops = self.next_hops(net)
            cells = [hop[0] for hop in hops if hop[0] != "PIN"]
            ports = [hop[1] for hop in hops if hop[0] == "PIN"]
            if len(cells) + len(ports) != 1:
                self.problems.append("chain %d %s after %s" % (
                    index, "breaks" if not hops else "forks", self.position(order, index)))
                self.broken.add(index)
                break
            if ports:
                end = ports[0]
                break
            cell = cells[0]
            if cell in seen:
                self.problems.append("chain %d loops at %s" % (index, cell))
                self.broken.add(index)
                break
            seen.add(cell)
            order.append(cell)
            net = self.output_net(cell)
        if index not in self.broken and end != "scan_out[%d]" % index:
            self.problems.append("chain %d ends at %s" % (index, end))
            self.broken.add(index)
        expected = "fabric_clk" if index == FABRIC_CHAIN else "core_clk"
        clocks = {self.clock_of(name) for name in order}
        if clocks != {expected}:
            self.problems.append("chain %d has clocks %s, expected %s" % (index, sorted(map(str, clocks)), expected))
        self.chains.append(order)

    def position(self, order, index):
        if not order:
            return "scan_in[%d]" % index
        flops = sum(1 for name in order if name not in self.latches)
        if order[-1] in self.latches:
            return "latch %s behind flop %d" % (order[-1], flops)
        return "flop %d %s" % (flops, order[-1])


def listing(problems):
    if not problems:
        return ""
    more = " and %d more" % (len(problems) - 8) if len(problems) > 8 else ""
    return ": " + "; ".join(problems[:8]) + more


def check_chains(scan, report):
    latches = [scan.latch_count(index) for index in range(CHAINS)]
    report("scan chains", not scan.problems, "lengths %s, latches %s%s" % (
        " ".join(str(scan.flop_count(index)) for index in range(CHAINS)), " ".join(map(str, latches)),
        listing(scan.problems) or ", one clock each"))


def check_balance(scan, report):
    untraced = sorted(set(CORE_CHAINS) & scan.broken)
    if untraced:
        report("chain balance", False, "core chains %s could not be traced" % " ".join(map(str, untraced)))
        return
    lengths = [scan.flop_count(index) for index in CORE_CHAINS]
    spread = max(lengths) - min(lengths)
    report("chain balance", spread <= BALANCE_FLOPS, "core chains of %d to %d flops, %d apart, at most %d allowed" % (
        min(lengths), max(lengths), spread, BALANCE_FLOPS))


def read_first_stages(path):
    names = []
    listed = False
    for line in open(path):
        if line.startswith("synchronizer first stages"):
            listed = True
        elif listed and line.strip():
            names.append(line.strip())
    if not listed:
        raise ValueError("%s has no list of synchronizer first stages" % path)
    return names


def check_first_stages(scan, report, listed):
    found = set()
    for flop in scan.flops:
        source = scan.source_of(scan.pins_of.get((flop, "D")))
        if source is None:
            continue
        if source[0] == "PIN":
            if source[1] in RESET_PORTS:
                found.add(flop)
        elif source[0] in scan.flops:
            clocks = (scan.clock_of(source[0]), scan.clock_of(flop))
            if None not in clocks and clocks[0] != clocks[1]:
                found.add(flop)
    problems = []
    unknown = sorted(set(listed) - scan.flops)
    if unknown:
        problems.append("%d listed first stages are no scan flops of the layout, such as %s" % (len(unknown), unknown[0]))
    if scan.broken:
        problems.append("chains %s could not be traced" % " ".join(map(str, sorted(scan.broken))))
    stages = found | (set(listed) & scan.flops)

    # A first stage on the ungated tree belongs to a synchronizer, whose second stage may sit behind the
    # synchronizer's own reset gate, and the pair shares a leaf net. One behind a clock gate holds a word under a
    # handshake: it has no second stage, and only a latch after it or a chain ending on it is wrong.
    seconds = {name: scan.data_loads(scan.output_net(name), gates=1) for name in stages if not scan.gated(name)}
    for index, order in enumerate(scan.chains):
        for position, name in enumerate(order):
            if name not in stages:
                continue
            second = seconds.get(name)
            following = order[position + 1] if position + 1 < len(order) else None
            if following is None:
                problems.append("chain %d ends on first stage %s" % (index, name))
            elif following in scan.latches:
                problems.append("latch %s follows first stage %s in chain %d" % (following, name, index))
            elif second and following not in second:
                problems.append("%s follows first stage %s in chain %d, not its second stage %s" % (
                    following, name, index, " or ".join(sorted(second))))
            elif second and scan.pins_of.get((following, "CLK")) != scan.pins_of.get((name, "CLK")):
                problems.append("%s follows first stage %s in chain %d on clock net %s, not %s" % (
                    following, name, index, scan.pins_of.get((following, "CLK")), scan.pins_of.get((name, "CLK"))))
    paired = sum(1 for name in seconds if seconds[name])
    report("first stages", not problems,
           "%d first stages, %d found in the layout and %d listed, %d of synchronizers, %d with a second stage%s" % (
               len(stages), len(found), len(listed), len(seconds), paired, listing(problems)
               or ", synchronizers followed on their clock net by their second stage, no latch after a first stage and no chain ending on one"))


def check_layers(design, library, report, settings):
    text = open(settings).read()
    match = re.search(r"set signal_layers M(\d+)-M(\d+)", text)
    problems = []
    if not match:
        problems.append("no signal_layers setting")
    elif int(match.group(1)) < 1 or int(match.group(2)) > TOP_SIGNAL_LAYER:
        problems.append("signal layers M%s-M%s" % match.groups())
    pin_layers = {layer for pin in design.pins.values() for layer in pin["layers"]}
    high = sorted(layer for layer in pin_layers | design.wire_layers if int(layer[1:]) > TOP_SIGNAL_LAYER)
    if high:
        problems.append("signals on %s" % " ".join(high))
    report("routing layers", not problems, "settings %s, pins on %s%s" % (
        "M%s-M%s" % match.groups() if match else "none", " ".join(sorted(pin_layers)),
        (": " + "; ".join(problems)) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan, pin, macro and scan targets of a placed design.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF with stitched chains")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, for its utilization")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    parser.add_argument("--checks", default="outline,utilization,keepouts,pins,macros,chains,layers",
                        help="any of %s" % ",".join(CHECKS))
    parser.add_argument("--first-stages", metavar="FILE",
                        help="chain report whose list of synchronizer first stages adds to those found in the layout")
    args = parser.parse_args()

    checks = args.checks.split(",")
    unknown = [name for name in checks if name not in CHECKS]
    if unknown:
        print("FAIL: unknown checks %s, expected any of %s" % (" ".join(unknown), ",".join(CHECKS)))
        return 1
    listed = []
    if args.first_stages and "first-stages" in checks:
        try:
            listed = read_first_stages(args.first_stages)
        except OSError as error:
            print("FAIL first stages: cannot read %s: %s" % (error.filename, error.strerror))
            return 1
        except ValueError as error:
            print("FAIL first stages: %s" % error)
            return 1

    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
            os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef")]
    lefs += [os.path.join(lef_dir, name + ".lef")
             for name in ("fakeram7_64x256", "fakeram_256x128", "fakeregfile_32x46", "fakeregfile_64x64")]
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        print("FAIL: missing %s" % " ".join(missing))
        return 1
    library = Library(lefs)
    try:
        design = Design(args.placed)
    except OSError as error:
        print("FAIL: cannot read %s: %s" % (error.filename, error.strerror))
        return 1

    failures = []

    def report(name, passed, text):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text))
        if not passed:
            failures.append(name)

    if "outline" in checks:
        check_outline(design, library, report)
    if "utilization" in checks:
        if not args.floorplan_def:
            report("utilization", False, "no floorplan DEF given")
        else:
            check_utilization(Design(args.floorplan_def), library, report)
    if "keepouts" in checks:
        check_keepouts(design, library, report)
    if "pins" in checks:
        check_pins(design, library, report)
    if "macros" in checks:
        check_macros(design, library, report)
    scan = ScanChains(design, library) if {"chains", "balance", "first-stages"} & set(checks) else None
    if "chains" in checks:
        check_chains(scan, report)
    if "balance" in checks:
        check_balance(scan, report)
    if "first-stages" in checks:
        check_first_stages(scan, report, listed)
    if "layers" in checks:
        check_layers(design, library, report, args.settings)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
