#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import DIE_UM, PIN_SIDES, TOP_SIGNAL_LAYER, rule_for, side_of  # noqa: E402

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}
SIGNAL_LAYERS = {"M%d" % layer for layer in range(2, TOP_SIGNAL_LAYER + 1)}
BLOCKED_LAYERS = {"M%d" % layer for layer in range(1, TOP_SIGNAL_LAYER + 1)}
EDGE_UM = 0.001
LISTED = 20


class ViewError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))


def evaluate(expression, values):
    words = re.sub(r"[A-Za-z_]\w*", lambda match: str(values[match.group(0)]) if match.group(0) in values else
                   "!" + match.group(0), expression)
    if "!" in words or not re.fullmatch(r"[\d\s+\-*/()]+", words):
        raise ViewError("cannot evaluate %r" % expression)
    return int(eval(words.replace("/", "//")))


def rtl_ports(rtl_path, package_path):
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);",
                                       strip_comments(open(package_path).read())):
        values[name] = evaluate(expression, values)
    text = strip_comments(open(rtl_path).read())
    header = re.search(r"\bmodule\s+dru\b(.*?)\);", text, flags=re.S)
    if not header:
        raise ViewError("%s has no module dru" % rtl_path)
    for name, expression in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*([^,)\s]+)", header.group(1)):
        values[name] = evaluate(expression, values)
    ports = {}
    pattern = r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)"
    for direction, msb, lsb, name in re.findall(pattern, header.group(1)):
        width = None
        if msb:
            if evaluate(lsb, values) != 0:
                raise ViewError("%s: port %s does not start at bit 0" % (rtl_path, name))
            width = evaluate(msb, values) + 1
        ports[name] = (direction, width)
    if not ports:
        raise ViewError("%s: no ports in module dru" % rtl_path)
    return ports


def read_lef(path):
    macro = None
    pins = {}
    obstructions = set()
    pin = port = layer = None
    section = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro:
                raise ViewError("%s:%d: a second macro %s" % (path, number, words[1]))
            macro = {"name": words[1], "class": None, "size": None}
        elif macro is None:
            continue
        elif keyword == "CLASS" and section is None:
            macro["class"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "ports": []}
            pins[words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif section == "pin" and keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif section == "pin" and keyword == "USE":
            pin["use"] = words[1]
        elif section == "pin" and keyword == "PORT":
            port = {"class": None, "rects": []}
            pin["ports"].append(port)
        elif section == "pin" and keyword == "CLASS" and port is not None:
            port["class"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.add(layer)
        elif keyword == "RECT" and section == "pin" and port is not None:
            port["rects"].append((layer, *map(float, words[1:5])))
        elif keyword == "END":
            if section == "pin" and len(words) == 1 and port is not None:
                port = None
            elif section == "pin" and len(words) > 1 and words[1] in pins:
                section = pin = None
            elif section == "obs" and len(words) == 1:
                section = None
    if macro is None:
        raise ViewError("%s has no macro" % path)
    return macro, pins, obstructions


def read_liberty(path):
    types = {}
    cells = {}
    stack = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if group:
            kind, name = group.groups()
            item = {"kind": kind, "name": name, "attributes": {}}
            if kind == "type":
                types[name] = item
            elif kind == "cell":
                item["pins"] = {}
                cells[name] = item
            elif kind in ("pin", "bus") and stack and stack[-1]["kind"] == "cell":
                stack[-1]["pins"][name] = item
            stack.append(item)
        elif attribute and stack:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
        elif line.startswith("}"):
            if not stack:
                raise ViewError("%s:%d: unbalanced braces" % (path, number))
            stack.pop()
    if stack:
        raise ViewError("%s: unclosed group %s" % (path, stack[-1]["kind"]))
    return types, cells


def bus_bits(names):
    buses = {}
    scalars = set()
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            scalars.add(name)
    return buses, scalars


def width_fault(name, bits, width):
    if width is None:
        return "%s is a bus, expected a single bit" % name if bits is not None else None
    if bits is None:
        return "%s is a single bit, expected %d bits" % (name, width)
    if bits == set(range(width)):
        return None
    missing = max(bits) + 1 - len(bits)
    return "%s has bits %d to %d%s, expected %d bits" % (
        name, min(bits), max(bits), ", %d missing" % missing if missing else "", width)


def check_lef(path, ports, report):
    macro, pins, obstructions = read_lef(path)
    report("lef macro", macro["name"] == "dru" and macro["class"] == "BLOCK",
           ["macro %s of class %s, expected dru of class BLOCK" % (macro["name"], macro["class"])])
    size = macro["size"] or (0, 0)
    report("lef outline", all(abs(a - b) < EDGE_UM for a, b in zip(size, DIE_UM)),
           ["%.3f x %.3f um, expected %.3f x %.3f" % (size + DIE_UM)])

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    buses, scalars = bus_bits(signals)
    found = {name: bits for name, bits in buses.items()}
    found.update({name: None for name in scalars})

    names = []
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    names += ["%s is missing" % name for name in missing] + ["%s is not a port of the RTL" % name for name in extra]
    report("lef pins", not names, names)

    widths = [fault for name in sorted(set(ports) & set(found))
              if (fault := width_fault(name, found[name], ports[name][1]))]
    report("lef bus widths", not widths, widths)

    directions, layers, sides = [], [], []
    width, height = DIE_UM
    for name in sorted(signals):
        pin = signals[name]
        base = re.sub(r"\[\d+\]$", "", name)
        if base in ports and pin["direction"] != ports[base][0].upper():
            directions.append("%s is %s, expected %s" % (name, (pin["direction"] or "none").lower(), ports[base][0]))
        rects = [rect for port in pin["ports"] for rect in port["rects"]]
        if not rects:
            layers.append("%s has no shape" % name)
            continue
        for layer in sorted({rect[0] for rect in rects} - SIGNAL_LAYERS):
            layers.append("%s on %s, expected M2 to M%d" % (name, layer, TOP_SIGNAL_LAYER))
        expected = rule_for(base, PIN_SIDES)
        for layer, x0, y0, x1, y1 in rects:
            gap = min(x0, y0, width - x1, height - y1)
            side = side_of((x0 + x1) / 2, (y0 + y1) / 2, (0, 0, width, height))
            if gap > EDGE_UM:
                sides.append("%s is %.3f um inside the %s edge" % (name, gap, side))
            elif side != expected:
                sides.append("%s on %s, expected %s" % (name, side, expected))
    report("lef directions", not directions, directions)
    report("lef layers", not layers, layers)
    report("lef sides", not sides, sides)

    supply = []
    for name, use in SUPPLY_PINS.items():
        pin = pins.get(name)
        if pin is None:
            supply.append("%s is missing" % name)
            continue
        if pin["use"] != use:
            supply.append("%s has use %s, expected %s" % (name, pin["use"], use))
        shapes = {rect[0] for port in pin["ports"] for rect in port["rects"]}
        if shapes != SUPPLY_LAYERS:
            supply.append("%s on %s, expected %s" % (name, " ".join(sorted(shapes)) or "no layer", " ".join(sorted(SUPPLY_LAYERS))))
        if not any(port["class"] == "BUMP" for port in pin["ports"]):
            supply.append("%s has no bump port" % name)
    report("lef supply pins", not supply, supply)

    blocked = []
    if BLOCKED_LAYERS - obstructions:
        blocked.append("no blockage on %s" % " ".join(sorted(BLOCKED_LAYERS - obstructions)))
    if obstructions & SUPPLY_LAYERS:
        blocked.append("blockage on %s, which hold the supply pins" % " ".join(sorted(obstructions & SUPPLY_LAYERS)))
    report("lef blockages", not blocked, blocked)
    return len(signals)


def check_liberty(path, ports, report):
    label = os.path.basename(path)
    types, cells = read_liberty(path)
    if "dru" not in cells:
        report("%s cell" % label, False, ["no cell dru"])
        return
    pins = cells["dru"]["pins"]
    found = {}
    faults = []
    for name, item in pins.items():
        if item["kind"] == "bus":
            kind = types.get(item["attributes"].get("bus_type"))
            if kind is None:
                faults.append("%s has no bus type" % name)
                continue
            attributes = kind["attributes"]
            bits = set(range(int(attributes.get("bit_to", 0)), int(attributes.get("bit_from", -1)) + 1))
            if int(attributes.get("bit_width", 0)) != len(bits):
                faults.append("%s: type %s has %s bits from %s to %s" % (
                    name, kind["name"], attributes.get("bit_width"), attributes.get("bit_from"), attributes.get("bit_to")))
            found[name] = (item["attributes"].get("direction"), bits)
        else:
            found[name] = (item["attributes"].get("direction"), None)

    names = ["%s is missing" % name for name in sorted(set(ports) - set(found))]
    names += ["%s is not a port of the RTL" % name for name in sorted(set(found) - set(ports))]
    report("%s pins" % label, not names and not faults, names + faults)

    common = sorted(set(ports) & set(found))
    widths = [fault for name in common if (fault := width_fault(name, found[name][1], ports[name][1]))]
    report("%s bus widths" % label, not widths, widths)

    directions = ["%s is %s, expected %s" % (name, found[name][0], ports[name][0])
                  for name in common if found[name][0] != ports[name][0]]
    report("%s directions" % label, not directions, directions)

    clocks = [name for name in ("core_clk", "fabric_clk")
              if name in pins and pins[name]["attributes"].get("clock") != "true"]
    report("%s clocks" % label, not clocks, ["%s is not a clock pin" % name for name in clocks])


def main():
    parser = argparse.ArgumentParser(description="LEF and Liberty views of the block against the RTL's ports.")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    args = parser.parse_args()

    failures = []

    def report(name, passed, faults):
        if passed:
            print("PASS %s" % name)
            return
        failures.append(name)
        for fault in faults[:LISTED]:
            print("FAIL %s: %s" % (name, fault))
        if len(faults) > LISTED:
            print("FAIL %s: %d more" % (name, len(faults) - LISTED))

    try:
        ports = rtl_ports(args.rtl, args.package)
        print("%d ports in the RTL, %d bits" % (len(ports), sum(width or 1 for _, width in ports.values())))
        pins = check_lef(args.lef, ports, report)
        print("%d signal pins in %s" % (pins, args.lef))
        if not args.liberty:
            report("liberty", False, ["no Liberty view given"])
        for path in args.liberty:
            check_liberty(path, ports, report)
    except (OSError, ValueError, IndexError, ViewError) as error:
        report("views", False, [str(error)])

    print("%s views: %d of the checks failed" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
