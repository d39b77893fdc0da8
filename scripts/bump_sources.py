#!/usr/bin/env python3
"""Feed points of the bump pads on the M9 straps of a DEF, as the [power] sources of the sign-off configuration."""
import argparse
import re
import sys

PITCH_UM = 50.0


def m9_straps(def_path):
    units = 1000.0
    die = None
    straps = {"VDD": set(), "VSS": set()}
    net = None
    special = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        if line.startswith("SPECIALNETS"):
            special = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not special:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        for width, points in re.findall(r"M9 (\d+) \+ SHAPE STRIPE ((?:\( [-\d* ]+ \) ?)+)", line):
            coordinates = re.findall(r"\( (\S+) (\S+) \)", points)
            if net not in straps or coordinates[0][0] == "*":
                continue
            ys = [float(y) / units for _, y in coordinates if y != "*"]
            straps[net].add((float(coordinates[0][0]) / units, float(width) / units, min(ys), max(ys)))
    if die is None:
        sys.exit("FAIL bump sources: no DIEAREA in %s" % def_path)
    return die, straps


def feed_points(die, straps, origin, pad, step):
    points = {"VDD": [], "VSS": []}
    column = 0
    bump_x = origin[0]
    while bump_x < die[2]:
        row = 0
        bump_y = origin[1]
        while bump_y < die[3]:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            for x, width, bottom, top in sorted(straps[net]):
                if x - width / 2 < bump_x - pad / 2 - 1e-6 or x + width / 2 > bump_x + pad / 2 + 1e-6:
                    continue
                low = max(die[1], bump_y - pad / 2, bottom)
                high = min(die[3], bump_y + pad / 2, top)
                y = low + width / 2
                while y <= high - width / 2 + 1e-6:
                    points[net].append((round(x, 3), round(y, 3)))
                    y += step
            bump_y += PITCH_UM
            row += 1
        bump_x += PITCH_UM
        column += 1
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--origin", type=float, nargs=2, default=(12.5, 10.0), help="centre of the first VDD bump, um")
    parser.add_argument("--pad", type=float, default=25.0, help="side of a square pad, um")
    parser.add_argument("--step", type=float, default=4.0, help="spacing of the feed points along a strap, um")
    args = parser.parse_args()

    die, straps = m9_straps(args.def_path)
    points = feed_points(die, straps, args.origin, args.pad, args.step)
    for net in ("VDD", "VSS"):
        if not points[net]:
            sys.exit("FAIL bump sources: no M9 strap of %s under any pad" % net)
        print("sources.%s = [" % net)
        for index in range(0, len(points[net]), 6):
            print("  " + " ".join('["M9", %g, %g],' % point for point in points[net][index:index + 6]))
        print("]")
    print("%d VDD and %d VSS feed points" % (len(points["VDD"]), len(points["VSS"])), file=sys.stderr)


if __name__ == "__main__":
    main()
