#!/usr/bin/env python3
"""Hold cells of a layout's netlist by the kind of end that they delay."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
HOLD_NAME = re.compile(r"^(hold|port_hold_)\d+$")
LOCKUP_NAME = re.compile(r"^scan_lockup_")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
KINDS = ("port input", "SRAM input", "scan input", "register to register", "no end")


def parse(path):
    text = open(path).read()
    body = text[text.index(");") + 2:] if ");" in text else text
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:\[[^\]]+\]\s*)?([^;]+);", text, re.M):
        inputs.update(name.strip() for name in match.group(1).split(","))
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]+\]\s*)?([^;]+);", text, re.M):
        outputs.update(name.strip() for name in match.group(1).split(","))
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, nets in PIN.findall(pins):
            members = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
            if not members:
                continue
            connections[pin] = members[0]
            for net in members:
                if pin in OUTPUT_PINS or pin.endswith("_out"):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        cells[name] = (master, connections)
    return inputs, outputs, cells, drivers, loads


def is_hold(name):
    return HOLD_NAME.match(name) is not None


def is_buffer(master, connections):
    return master.startswith(("BUF", "HB")) and "A" in connections and "Y" in connections


def output_net(connections):
    for pin in ("Y",):
        if pin in connections:
            return connections[pin]
    return None


def classify(inputs, outputs, cells, drivers, loads, hold_cells_only=False):
    """Kind of end of each hold cell, by what launches its chain and what the chain reaches; None where unread."""
    kinds = {}
    for name in (name for name in cells if is_hold(name)):
        master, connections = cells[name]
        net_in = connections.get("A")
        if net_in is None or output_net(connections) is None:
            kinds[name] = None
            continue
        start = net_in
        seen = set()
        # back through hold cells, and through buffers such as an input port's, to what launches the chain
        while start in drivers and start not in seen:
            driver = drivers[start][0]
            if not (is_hold(driver) or (not hold_cells_only and is_buffer(*cells[driver]))):
                break
            seen.add(start)
            start = cells[driver][1].get("A")
        ends = []
        queue = [output_net(connections)]
        visited = set()
        while queue:
            net = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in outputs or net.split("[")[0] in outputs:
                ends.append((net, "output port", None))
            for load, pin in loads.get(net, []):
                load_master = cells[load][0]
                if is_hold(load) or (load_master.startswith(("BUF", "HB")) and "Y" in cells[load][1]):
                    queue.append(cells[load][1]["Y"])
                else:
                    ends.append((load, load_master, pin))
        if not ends:
            kinds[name] = "no end"
        elif start in inputs or start.split("[")[0] in inputs:
            kinds[name] = "port input"
        elif any(master.startswith("fake") for _, master, _ in ends):
            kinds[name] = "SRAM input"
        elif any(pin == "SI" or (pin == "D" and LOCKUP_NAME.match(load)) for load, _, pin in ends):
            kinds[name] = "scan input"
        else:
            kinds[name] = "register to register"
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--hold-cells-only", action="store_true",
                        help="walk back through hold cells only, as the count of release 1.2 did")
    args = parser.parse_args()
    try:
        inputs, outputs, cells, drivers, loads = parse(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL hold cells: cannot read {args.netlist}: {error}")
        return 1
    if not cells:
        print(f"FAIL hold cells: no cells in {args.netlist}")
        return 1
    kinds = classify(inputs, outputs, cells, drivers, loads, args.hold_cells_only)
    unread = sum(1 for kind in kinds.values() if kind is None)
    if unread:
        print(f"FAIL hold cells: {unread} hold cells without an A input or a Y output")
        return 1
    counts = collections.Counter(kinds.values())
    endless = sorted(name for name, kind in kinds.items() if kind == "no end")
    walk = "hold cells only" if args.hold_cells_only else "hold cells and buffers"
    print(f"hold cells of {args.netlist}, walked back through {walk}")
    for kind in KINDS:
        print(f"{kind:<24}{counts[kind]:>7}")
    print(f"{'total':<24}{sum(counts.values()):>7}")
    if endless:
        print(f"FAIL hold cells: {len(endless)} reach no end, such as {endless[0]}")
        return 1
    print(f"PASS hold cells: {sum(counts.values())} hold cells, none without an end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
