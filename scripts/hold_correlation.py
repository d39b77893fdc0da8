#!/usr/bin/env python3
"""Hold slack per end, the flow's timing against sign-off's, by kind of end."""
import argparse
import collections
import csv
import re
import sys

KINDS = ("register D", "SRAM input", "scan SI", "input port", "other")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def macro_instances(def_path, pattern):
    names = set()
    inside = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match and re.fullmatch(pattern, match.group(2)):
                    names.add(match.group(1).replace("\\", ""))
    if not names:
        raise ValueError(f"no instance of {pattern} in {def_path}")
    return names


def flow_ends(path):
    ends = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: not end, slack, start")
            end, slack, start = fields
            slack = float(slack)
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, start)
    return ends


def signoff_ends(path):
    ends = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: hold slack line without seven fields")
            slack = 1000.0 * float(fields[4])
            end, start = fields[5], fields[6]
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, start)
    return ends


def kind(end, start, macros):
    if "/" not in start:
        return "input port"
    instance = end.rsplit("/", 1)[0] if "/" in end else None
    if instance in macros:
        return "SRAM input"
    if end.endswith("/SI"):
        return "scan SI"
    if end.endswith("/D"):
        return "register D"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="LABEL,FLOW,SIGNOFF",
                        help="label, the flow's end list and sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF, for the macro instances")
    parser.add_argument("--macros", default="fake.*", help="masters of the SRAM macros")
    parser.add_argument("--below", type=float, default=20.0, help="sign-off hold slack under which an end counts, ps")
    parser.add_argument("--worst", type=int, default=3, help="worst ends listed for each label and kind")
    parser.add_argument("--csv", help="table of the rows")
    args = parser.parse_args()

    try:
        macros = macro_instances(args.def_path, args.macros)
    except (OSError, ValueError) as error:
        print(f"hold correlation: {error}")
        return 1

    rows = []
    listings = []
    for run in args.runs:
        try:
            label, flow_path, signoff_path = run.split(",")
            flow = flow_ends(flow_path)
            signoff = signoff_ends(signoff_path)
        except (OSError, ValueError) as error:
            print(f"hold correlation: {run}: {error}")
            return 1
        common = flow.keys() & signoff.keys()
        if not common:
            print(f"hold correlation: {label}: no end in common")
            return 1
        print(f"{label}: {len(common)} ends in both, {len(flow.keys() - signoff.keys())} in the flow's list only, "
              f"{len(signoff.keys() - flow.keys())} in sign-off's only")

        gaps = collections.defaultdict(list)
        for end in common:
            slack, start = signoff[end]
            if slack >= args.below:
                continue
            gaps[kind(end, start, macros)].append((flow[end][0] - slack, flow[end][0], slack, end, start))
        for name in KINDS:
            values = sorted(gaps[name], reverse=True)
            if not values:
                rows.append([label, name, 0, "", "", ""])
                continue
            differences = [value[0] for value in values]
            rows.append([label, name, len(values), f"{sum(differences) / len(differences):.2f}",
                         f"{differences[0]:.2f}", f"{differences[-1]:.2f}"])
            for difference, flow_slack, slack, end, start in values[:args.worst]:
                listings.append(f"{label:<14} {name:<11} {difference:6.2f} {flow_slack:7.2f} {slack:7.2f}  {end}  from {start}")

    header = ["run", "kind", "ends", "mean", "worst", "least"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    print(f"\nflow minus sign-off hold slack (ps) at ends under {args.below:g} ps at sign-off; worst is the largest")
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if column > 1 else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    print("\nworst ends: run, kind, difference, flow, sign-off (ps), end, start")
    print("\n".join(listings))
    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(header)
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
