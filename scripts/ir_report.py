#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import tomllib

COLUMNS = ("Instance", "X location", "Y location", "Voltage")
GROUNDS = ("VSS", "GND")


def read_rail(path, nominal):
    """Drop in volts at each row of a voltage file written by analyze_power_grid -voltage_file."""
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        absent = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if absent:
            raise ValueError(f"{path} has no column {', '.join(absent)}")
        points = []
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - nominal),
                               row["Instance"].replace("\\", "")))
            except (TypeError, ValueError):
                raise ValueError(f"{path} line {number} is not a number: {row}")
    if not points:
        raise ValueError(f"{path} has no rows")
    return points


# die, and the macros placed in it, from the DEF; sizes from the macros' LEF
def read_floorplan(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    die = None
    units = 1000.0
    macros = []
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(x) / units, float(y) / units
                    macros.append({"name": name.replace("\\", ""), "master": master, "box": [x, y, x + width, y + height]})
    if die is None:
        raise ValueError(f"{def_path} has no DIEAREA")
    return die, macros


# Bump pads of a checkerboard, VDD at the origin, clipped to the die. Every feed point of the sign-off
# configuration must lie on a pad of its own net, so that the pads drawn are the ones that were judged.
def bump_pads(die, origin, pitch, size):
    pads = []
    column = 0
    x = origin[0]
    while x < die[2]:
        row = 0
        y = origin[1]
        while y < die[3]:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            pads.append({"net": net, "centre": [x, y], "box": [max(die[0], x - size / 2), max(die[1], y - size / 2),
                                                               min(die[2], x + size / 2), min(die[3], y + size / 2)]})
            y += pitch
            row += 1
        x += pitch
        column += 1
    return pads


def read_feeds(config, pads):
    with open(config, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    if not sources:
        raise ValueError(f"{config} has no [power] sources")
    feeds = {}
    for net, points in sources.items():
        feeds[net] = []
        for layer, x, y in points:
            if not any(pad["net"] == net and pad["box"][0] <= x <= pad["box"][2] and pad["box"][1] <= y <= pad["box"][3]
                       for pad in pads):
                raise ValueError(f"{net} feed point ({x:g}, {y:g}) on {layer} lies on no {net} bump pad")
            feeds[net].append([x, y])
    return feeds


# worst instances, each at least `spread` um from every worse one already listed
def worst_places(points, count, spread):
    places = []
    for x, y, drop, instance in sorted(points, key=lambda point: point[2], reverse=True):
        if all(math.hypot(x - other[0], y - other[1]) >= spread for other in places):
            places.append((x, y, drop, instance))
            if len(places) == count:
                break
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rail", action="append", required=True, metavar="NET=VOLTAGE_CSV")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the power rails")
    parser.add_argument("--limits", required=True, help="locked limits with ir_drop_pct at full-load power")
    parser.add_argument("--scale", type=float, default=1.25, help="power at which the map is judged, times full load")
    parser.add_argument("--source", required=True, help="where the drop data comes from, for the report")
    parser.add_argument("--def", dest="def_path", help="layout, for the map's die and macros")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the macros")
    parser.add_argument("--feeds", help="sign-off configuration whose [power] sources are the feed points")
    parser.add_argument("--bump-origin", default="12.5,10", help="x,y in um of the first (VDD) bump")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--pad-um", type=float, default=25.0, help="side of a square bump pad")
    parser.add_argument("--map-data", help="JSON for the picture")
    parser.add_argument("--bin-um", type=float, default=2.0)
    parser.add_argument("--places", type=int, default=5, help="worst places listed per rail")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as stream:
            limit = float(tomllib.load(stream)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL ir: no [limits] ir_drop_pct in {args.limits}: {error}")
        return 1

    failures = []
    rails = {}
    for item in args.rail:
        net, path = item.split("=", 1)
        nominal = 0.0 if net in GROUNDS else args.supply
        try:
            rails[net] = read_rail(path, nominal)
        except (OSError, ValueError) as error:
            failures.append(f"{net}: {error}")

    judged = args.scale * limit
    print(f"Static IR drop, from {args.source}, supply {args.supply:g} V.")
    print(f"Static drop scales with current, so the drop at {args.scale:g} times full-load power is {args.scale:g} times"
          " the drop at full load.")
    print("SRAM power in this load is an estimate: the locked macro_mw, accessed every cycle.")
    print()
    print(f"{'rail':<6}{'worst at 1x mV':>16}{'%':>8}{f'at {args.scale:g}x mV':>15}{'%':>8}"
          f"{f'limit at {args.scale:g}x':>16}  worst instance")
    verdicts = {}
    for net, points in rails.items():
        x, y, drop, instance = max(points, key=lambda point: point[2])
        percent = 100.0 * drop / args.supply
        scaled = args.scale * percent
        verdicts[net] = ("PASS" if scaled <= judged else "FAIL", scaled)
        print(f"{net:<6}{1e3 * drop:>16.2f}{percent:>8.2f}{1e3 * args.scale * drop:>15.2f}{scaled:>8.2f}"
              f"{judged:>15.2f}%  {instance} ({x:g}, {y:g})")
    print()
    for net, points in rails.items():
        print(f"Worst places on {net} at {args.scale:g} times full load, at least 10 um apart:")
        print(f"{'x um':>9}{'y um':>9}{'mV':>8}{'%':>7}  instance")
        for x, y, drop, instance in worst_places(points, args.places, 10.0):
            print(f"{x:>9.2f}{y:>9.2f}{1e3 * args.scale * drop:>8.2f}{100.0 * args.scale * drop / args.supply:>7.2f}  {instance}")
        print()
    for net, (verdict, scaled) in verdicts.items():
        print(f"{verdict} ir {net}: {scaled:.2f}% at {args.scale:g} times full load (at most {judged:.2f}%,"
              f" {limit:g}% at full load)")
    for failure in failures:
        print(f"FAIL ir: {failure}")

    if args.map_data and rails:
        try:
            if not args.def_path or not args.feeds:
                raise ValueError("the map needs the layout (--def) and the feed points (--feeds)")
            die, macros = read_floorplan(args.def_path, args.lef)
            origin = [float(value) for value in args.bump_origin.split(",")]
            pads = bump_pads(die, origin, args.bump_pitch, args.pad_um)
            feeds = read_feeds(args.feeds, pads)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL ir: {error}")
            return 1
        step = args.bin_um
        maps = []
        for net, points in rails.items():
            bins = {}
            for x, y, drop, _ in points:
                key = (int((x - die[0]) // step), int((y - die[1]) // step))
                bins[key] = max(bins.get(key, 0.0), drop)
            # a macro has one row, at its own origin: it is drawn over its whole outline
            macro_drops = {}
            for x, y, drop, instance in points:
                macro_drops[instance] = max(macro_drops.get(instance, 0.0), drop)
            x, y, drop, _ = max(points, key=lambda point: point[2])
            maps.append({"net": net, "worst": [x, y, args.scale * drop], "verdict": verdicts[net][0],
                         "macros": [args.scale * macro_drops.get(macro["name"], 0.0) for macro in macros],
                         "bins": [[i, j, args.scale * drop] for (i, j), drop in sorted(bins.items())],
                         "feeds": feeds.get(net, [])})
        data = {"supply": args.supply, "scale": args.scale, "limit_pct": judged, "source": args.source, "die": die,
                "macros": macros, "step": step, "pad_um": args.pad_um, "pads": pads, "rails": maps}
        with open(args.map_data, "w") as stream:
            json.dump(data, stream)

    return 1 if failures or any(verdict == "FAIL" for verdict, _ in verdicts.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
