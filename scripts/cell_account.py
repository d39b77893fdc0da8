#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import hold_cells
from layout_db import CheckError, kit_library

APART_CLASSES = {"CORE WELLTAP": "taps", "CORE SPACER": "fillers", "ENDCAP": "end caps", "BLOCK": "SRAM macros"}
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
GATE = re.compile(r"^ICG")
LATCH = re.compile(r"^(DLL|DHL)")
TIE = re.compile(r"^TIE(HI|LO)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
CONSTANT = re.compile(r"^\d*'[bBhHdD]")

# the gate instance inside the project's clock gate wrapper
WRAPPER_GATE = re.compile(r"\.u_icg$")

STAGE_TITLES = {
    "7_detail_place": "scan stitching, 7_detail_place",
    "8_repair": "placement repair, 8_repair",
    "10_cts": "tree stage, 10_cts",
    "11_route": "route, 11_route",
    "12_eco": "ECO, 12_eco",
}

CLOCK_BUFFERS = (
    ("SRAM clock buffers", re.compile(r"^clkbuf_sram_")),
    ("launch delays", re.compile(r"^clock_delay_")),
    ("tree buffers", re.compile(r"^clkbuf")),
    ("fabric clock root", re.compile(r"^fabric_clk_root\d*$")),
)

# cells that the layout adds, by the name that the repair commands give them
ADDED = (
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("rebuffers", re.compile(r"^rebuffer\d+$")),
    ("splits", re.compile(r"^split\d+$")),
    ("slew and load buffers", re.compile(r"^load_slew\d+$")),
    ("wire buffers", re.compile(r"^wire\d+$")),
    ("remapped logic", re.compile(r"^remap\d+$")),
    ("scan enable root", re.compile(r"^scan_en_root\d*$")),
    ("far-load buffers", re.compile(r"^far_load_\d+$")),
)
ADDED_ROWS = [row for row, _ in ADDED] + ["tie cells"]

WIDTH = 48

RESIZE_RULE = ("A cell is resized at a stage when its master differs from the one it had at the stage before, "
               "the synthesized netlist for the first; the swap of flops for scan flops is left out. Vt only "
               "counts those that kept their size and changed their threshold voltage.")

UNIT_RULE = ("A synthesized combinational cell belongs to the unit that holds most of the flops, latches, "
             "clock gates and SRAMs whose inputs its output reaches at the fewest cells of logic, "
             "ties going to the first unit by name. A cell that reaches output ports only is taken back "
             "to the registers that its inputs come from by the same rule, and one that reaches no register "
             "either way belongs to the top level. An inferred gate belongs to the unit of most of the flops "
             "that it clocks, and a register to the first part of its name, or the top level where its name "
             "has one part.")


class AccountError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top level"


def def_components(path):
    masters = {}
    try:
        with open(path) as text:
            for line in text:
                if line.startswith("COMPONENTS"):
                    break
            else:
                raise AccountError(f"{path} has no COMPONENTS section")
            for line in text:
                if line.startswith("END COMPONENTS"):
                    return masters
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    masters[plain(words[1])] = words[2]
    except OSError as error:
        raise AccountError(f"cannot read {path}: {error.strerror}")
    raise AccountError(f"{path} ends inside its COMPONENTS section")


class Netlist:
    INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
    PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]+\]\s*)?(.+)$", re.S)

    def __init__(self, path, library):
        try:
            text = open(path).read()
        except OSError as error:
            raise AccountError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        self.masters = {}
        self.pins = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.input_ports = set()
        self.output_ports = set()
        directions = {}
        unknown = set()
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words or words[0] in ("module", "wire", "endmodule"):
                continue
            port = self.PORT.match(statement)
            if port:
                names = {plain(name) for name in port.group(2).split(",")}
                (self.output_ports if port.group(1) == "output" else self.input_ports).update(names)
                continue
            match = self.INSTANCE.match(statement)
            if match is None:
                raise AccountError(f"{path}: cannot read the statement {' '.join(statement.split())[:80]}")
            master, name = match.group(1), plain(match.group(2))
            if master not in library.directions:
                unknown.add(master)
                continue
            if master not in directions:
                directions[master] = {re.sub(r"\[\d+\]$", "", pin): way
                                      for pin, way in library.directions[master].items()}
            self.masters[name] = master
            self.pins[name] = {}
            for pin, nets in self.CONNECTION.findall(match.group(3)):
                way = directions[master].get(pin)
                if way is None:
                    raise AccountError(f"{path}: {name} ({master}) has no pin {pin} in the kit's LEF")
                for net in nets.strip("{}").split(","):
                    net = plain(net)
                    if not net or CONSTANT.match(net):
                        continue
                    self.pins[name].setdefault(pin, net)
                    if way == "OUTPUT":
                        self.outputs[name].append(net)
                        self.drivers[net].append(name)
                    else:
                        self.inputs[name].append(net)
                        self.loads[net].append(name)
        if unknown:
            raise AccountError(f"{path}: masters missing from the kit's LEF: {' '.join(sorted(unknown)[:5])}")
        if not self.masters:
            raise AccountError(f"{path} has no cells")

    def is_port(self, net, ports):
        return net in ports or net.split("[")[0] in ports


# unit with the most registers, the first by name on a tie
def majority(units):
    counts = collections.Counter(units)
    return min(counts, key=lambda unit: (-counts[unit], unit))


# registers reached from a cell at the fewest cells of logic, forward through loads or back through drivers
def first_registers(netlist, name, registers, forward):
    frontier = [name]
    seen = {name}
    while frontier:
        reached = set()
        following = []
        for cell in frontier:
            nets = netlist.outputs[cell] if forward else netlist.inputs[cell]
            for net in nets:
                for other in (netlist.loads[net] if forward else netlist.drivers[net]):
                    if other in seen:
                        continue
                    seen.add(other)
                    if other in registers:
                        reached.add(other)
                    else:
                        following.append(other)
        if reached:
            return reached
        frontier = following
    return set()


def synthesized_units(netlist, library):
    registers = {}
    gates = []
    for name, master in netlist.masters.items():
        cell_class = library.cell_class.get(master, "")
        if FLOP.match(master) or LATCH.match(master) or cell_class.startswith("BLOCK"):
            registers[name] = unit_of(name)
        elif GATE.match(master):
            gates.append(name)
            registers[name] = unit_of(name)

    # inferred gates by the flops that they clock
    for name in gates:
        if WRAPPER_GATE.search(name):
            continue
        clocked = [registers[load] for net in netlist.outputs[name] for load in netlist.loads[net]
                   if load in registers and not GATE.match(netlist.masters[load])]
        if clocked:
            registers[name] = majority(clocked)

    units = dict(registers)
    for name in netlist.masters:
        if name in registers:
            continue
        reached = first_registers(netlist, name, registers, True)
        if not reached:
            reached = first_registers(netlist, name, registers, False)
        units[name] = majority(registers[cell] for cell in reached) if reached else "top level"
    return units


def gate_levels(netlist):
    gates = {name for name, master in netlist.masters.items() if GATE.match(master)}
    gated = {net for name in gates for net in netlist.outputs[name]}
    levels = {}
    for name in gates:
        clock = netlist.pins[name].get("CLK")
        if not WRAPPER_GATE.search(name):
            levels[name] = "inferred"
        elif clock is not None and netlist.is_port(clock, netlist.input_ports):
            levels[name] = "root"
        elif clock in gated:
            levels[name] = "stage"
        else:
            levels[name] = None
    return levels


def stage_name(path):
    return os.path.splitext(os.path.basename(path))[0]


def stage_title(stage):
    return STAGE_TITLES.get(stage, stage)


# first stage from which the cell stays in every later one, or synthesis
def origin(name, synthesized, stages):
    first = len(stages) - 1
    while first > 0 and name in stages[first - 1][1]:
        first -= 1
    if first == 0 and name in synthesized:
        return "synthesis"
    return stages[first][0]


def added_role(name, master):
    for row, pattern in CLOCK_BUFFERS:
        if pattern.match(name):
            return ("clock buffers", row)
    if hold_cells.LOCKUP_NAME.match(name) and LATCH.match(master):
        return ("lockup latches", "lockup latches")
    for row, pattern in ADDED:
        if pattern.match(name):
            return ("stage", row)
    if TIE.match(master):
        return ("stage", "tie cells")
    return ("no role", "no role")


def resizes(previous, current, first):
    changed = vt_only = 0
    for name, master in current.items():
        before = previous.get(name)
        if before is None or before == master:
            continue
        if first and FLOP.match(before) and not SCAN_FLOP.match(before) and SCAN_FLOP.match(master):
            continue
        changed += 1
        if VT_SUFFIX.sub("", before) == VT_SUFFIX.sub("", master):
            vt_only += 1
    return changed, vt_only


def wrap(text, width=110):
    lines = [""]
    for word in text.split():
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append("")
        lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


def account(args):
    library = kit_library(args.platform)

    # final layout: standard cells and the cells set apart
    stages = []
    apart = collections.Counter()
    for path in args.defs:
        masters = def_components(path)
        unknown = sorted({master for master in masters.values() if master not in library.cell_class})
        if unknown:
            raise AccountError(f"{path}: masters missing from the kit's LEF: {' '.join(unknown[:5])}")
        standard = {}
        for name, master in masters.items():
            cell_class = library.cell_class[master]
            kind = next((row for prefix, row in APART_CLASSES.items() if cell_class.startswith(prefix)), None)
            if kind is None:
                standard[name] = master
            elif path == args.defs[-1]:
                apart[kind] += 1
        stages.append((stage_name(path), standard))
    final = stages[-1][1]
    if not final:
        raise AccountError(f"{args.defs[-1]} has no standard cells")

    # the final netlist must hold the same cells as the final DEF
    inputs, outputs, cells, drivers, loads = hold_cells.parse(args.netlist)
    logical = {name: master for name, (master, _) in cells.items()
               if master in library.cell_class and not any(
                   library.cell_class[master].startswith(prefix) for prefix in APART_CLASSES)}
    only_def = sorted(set(final) - set(logical))
    only_netlist = sorted(set(logical) - set(final))
    if only_def or only_netlist:
        example = (only_def or only_netlist)[0]
        raise AccountError(f"{args.netlist} and {args.defs[-1]} differ: {len(only_def)} cells only in the DEF, "
                           f"{len(only_netlist)} only in the netlist, such as {example}")
    swapped = sorted(name for name in final if logical[name] != final[name])
    if swapped:
        raise AccountError(f"{args.netlist} and {args.defs[-1]} give {swapped[0]} different masters")
    kinds = hold_cells.classify(inputs, outputs, cells, drivers, loads)

    # synthesized netlist: units and gate levels
    synthesis = Netlist(args.synth, library)
    synthesized = {name: master for name, master in synthesis.masters.items()
                   if not library.cell_class[master].startswith("BLOCK")}
    units = synthesized_units(synthesis, library)
    levels = gate_levels(synthesis)

    rows = collections.Counter()
    unplaced = []
    for name, master in final.items():
        born = origin(name, synthesized, stages)
        if born == "synthesis":
            before = synthesized[name]
            if GATE.match(before):
                level = levels.get(name)
                key = ("clock gates", level) if level else ("no role", "no role")
            elif FLOP.match(before):
                key = ("flops", "scan flops" if SCAN_FLOP.match(master) else "flops without scan")
            elif LATCH.match(before):
                key = ("no role", "no role")
            else:
                key = ("logic", units[name])
        elif hold_cells.is_hold(name):
            kind = kinds.get(name)
            key = ("hold cells", kind) if kind else ("no role", "no role")
        else:
            key = added_role(name, master)
            if key[0] == "stage":
                key = (born, key[1])
        if key[0] == "no role":
            unplaced.append((name, master, born))
        rows[key] += 1

    changes = {}
    previous = synthesized
    for index, (stage, masters) in enumerate(stages):
        changes[stage] = resizes(previous, masters, index == 0)
        previous = masters
    removed = sum(1 for name in synthesized if name not in final)
    added = sum(1 for name in final if name not in synthesized)
    return rows, unplaced, apart, changes, [stage for stage, _ in stages], len(final), (
        len(synthesis.masters), len(synthesis.masters) - len(synthesized), removed, added)


def files_read(args):
    paths = [args.defs[-1], args.netlist] + args.defs[-2::-1]
    folder = os.path.dirname(paths[0])
    if all(os.path.dirname(path) == folder for path in paths):
        paths = [os.path.basename(path) for path in paths]
        return f"{', '.join(paths)} in {folder or '.'}, and {args.synth}"
    return f"{', '.join(paths)} and {args.synth}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--netlist", required=True, help="netlist of the final layout")
    parser.add_argument("--defs", required=True, nargs="+", help="DEF of each stage in flow order, the final one last")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    args = parser.parse_args()

    print(f"cell account of {files_read(args)}")
    try:
        rows, unplaced, apart, changes, stages, total, synthesis = account(args)
    except (AccountError, CheckError) as error:
        print(f"FAIL cell account: {error}")
        return 1
    except (OSError, ValueError) as error:
        print(f"FAIL cell account: cannot read {args.netlist}: {error}")
        return 1
    for line in wrap(UNIT_RULE) + wrap(RESIZE_RULE):
        print(line)
    print()

    def line(label, count="", indent=1, resized=""):
        text = f"{'  ' * indent}{label:<{WIDTH - 2 * indent}}{count:>8}{resized}"
        print(text.rstrip())

    line("role", "cells", 0, f"{'resized':>10}{'Vt only':>10}")
    line("synthesized logic by unit", indent=0)
    for key in sorted((key for key in rows if key[0] == "logic"), key=lambda key: (-rows[key], key[1])):
        line(key[1], rows[key])
    line("flops, scan", rows[("flops", "scan flops")], 0)
    if rows[("flops", "flops without scan")]:
        line("flops without scan", rows[("flops", "flops without scan")], 0)
    line("clock gates", indent=0)
    for level in ("root", "stage", "inferred"):
        line(level, rows[("clock gates", level)])
    line("clock buffers", indent=0)
    for label, _ in CLOCK_BUFFERS:
        line(label, rows[("clock buffers", label)])
    line("hold cells by kind of end", indent=0)
    for kind in hold_cells.KINDS:
        line(kind, rows[("hold cells", kind)])
    line("lockup latches", rows[("lockup latches", "lockup latches")], 0)
    for stage in stages:
        changed, vt_only = changes[stage]
        line(f"added in {stage_title(stage)}", indent=0, resized=f"{changed:>10}{vt_only:>10}")
        for label in ADDED_ROWS:
            if rows[(stage, label)]:
                line(label, rows[(stage, label)])
    if unplaced:
        line("no role", len(unplaced), 0)
    counted = sum(rows.values())
    line("total", counted, 0)
    for kind in ("taps", "fillers", "end caps", "SRAM macros"):
        if apart[kind] or kind != "end caps":
            line(f"{kind}, apart", apart[kind], 0)
    print()

    # the synthesized count carried to the final one
    cells, macros, removed, added = synthesis
    carried = cells - macros - removed + added
    line("synthesized cells, SRAMs included", cells, 0)
    line("SRAM macros", -macros)
    line("synthesized cells removed in the layout", -removed)
    line("cells added in the layout", f"+{added}")
    line("final standard cells", carried, 0)

    if unplaced:
        listed = ", ".join(f"{name} ({master}, from {born})" for name, master, born in sorted(unplaced)[:5])
        print(f"FAIL cell account: {len(unplaced)} of {total} cells have no role: {listed}")
        return 1
    if counted != total or carried != total:
        print(f"FAIL cell account: the rows add up to {counted} and the synthesized count to {carried}, "
              f"against {total} standard cells in {args.defs[-1]}")
        return 1
    print(f"PASS cell account: {total} cells, {apart['taps'] + apart['fillers']} taps and fillers apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
