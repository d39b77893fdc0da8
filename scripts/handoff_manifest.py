#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

CORNERS = (("ss", "SS"), ("tt", "TT"), ("ff", "FF"))


def views(stage):
    rows = [
        ("dru.odb", "routed database", "copy of %s.odb" % stage),
        ("dru.def", "routed layout", "copy of %s.def, the layout that sign-off reads" % stage),
        ("dru.gds", "GDS", "copy of the GDS that sign-off reads, streamed from the DEF with the kit's cell layouts"),
        ("dru.v", "netlist", "written from the database, taps and fillers left out"),
        ("dru_physical.v", "netlist with physical cells", "written from the database with every instance"),
    ]
    for tag, name in CORNERS:
        rows.append(("dru_%s.spef" % tag, "parasitics at %s" % name,
                     "extracted from the DEF with the sign-off extraction rules and via resistances"))
    for mode in ("func", "shift"):
        for tag, name in CORNERS:
            rows.append(("dru_%s_%s.sdc" % (mode, tag), "constraints of %s at %s" % (mode, name),
                         "constraints/%s.sdc as the timer reads it on the routed layout at %s" % (mode, name)))
    rows.append(("dru.lef", "abstract", "write_abstract_lef with supply straps and bump feed points as pins"))
    for tag, name in CORNERS:
        rows.append(("dru_%s.lib" % tag, "timing model of func at %s" % name,
                     "write_timing_model at %s alone, from extracted parasitics" % name))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def size_text(size):
    for unit, scale in (("GB", 1 << 30), ("MB", 1 << 20), ("kB", 1 << 10)):
        if size >= scale:
            return "%.1f %s" % (size / scale, unit)
    return "%d B" % size


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def git(*arguments):
    return subprocess.run(["git"] + list(arguments), capture_output=True, text=True, check=True).stdout.strip()


ARC = r"(input|output) (setup|hold|clock to output, late|clock to output, early)"


def comparison(path):
    rows = []
    beyond = set()
    faults = []
    verdicts = []
    tolerance = None
    for line in open(path):
        verdict = re.match(r"(PASS|FAIL) model against flat at (\w+): (\d+) faults, tolerance ([\d.]+) ps", line)
        row = re.match(r"(\w+)\s+%s\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)"
                       % ARC.replace(" ", r"\s+", 1), line)
        difference = re.match(r"FAIL \w+ %s: model and flat slack differ by" % ARC, line)
        if row:
            rows.append(row.groups())
        elif difference:
            beyond.add(difference.groups())
        elif verdict:
            tolerance = float(verdict.group(4))
            verdicts.append((verdict.group(2), verdict.group(1), rows, beyond, faults))
            rows, beyond, faults = [], set(), []
        elif line.startswith("FAIL "):
            faults.append(line[5:].strip())
    if not verdicts or rows or beyond or faults:
        raise ValueError("%s: no verdict for every corner" % path)
    return verdicts, tolerance


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off views, in reStructuredText.")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--compare", required=True)
    parser.add_argument("--committed", nargs="*", default=[])
    args = parser.parse_args()

    missing = [name for name, _, _ in views(args.stage) if not os.path.isfile(os.path.join(args.dir, name))]
    if missing:
        print("manifest: missing %s" % " ".join(missing), file=sys.stderr)
        return 1
    verdicts, tolerance = comparison(args.compare)

    commit = git("rev-parse", "--short=12", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    committed = {os.path.basename(path): path for path in args.committed}

    rows = []
    for name, view, how in views(args.stage):
        path = os.path.join(args.dir, name)
        note = ""
        if name in committed:
            same = os.path.isfile(committed[name]) and open(committed[name], "rb").read() == open(path, "rb").read()
            note = "%s%s" % (committed[name], "" if same else " (differs)")
        rows.append((view, name, how, size_text(os.path.getsize(path)), sha256(path), note))

    out = []
    out.append("Hand-off views\n==============\n")
    out.append("This file is generated by ``make handoff`` (scripts/handoff_manifest.py) and is rewritten by each run.\n")
    out.append("The views of block ``dru`` are built from the routed layout that sign-off reads, stage ``%s`` as %s "
               "names it, at commit %s%s, on %s. They stand in %s. The abstract and the timing models are small and committed "
               "under views/, where the sign-off check of rebuilt views compares them with the ones just built.\n" % (
                   args.stage, args.config, commit, " with uncommitted changes" if changed else "",
                   datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"), args.dir))
    out.append("Views\n-----\n")
    out.append(table(("view", "file", "made by", "size", "SHA-256", "committed as"), rows) + "\n")

    out.append("How they are made\n-----------------\n")
    out.append("The parasitics are extracted by OpenROAD from the DEF with the platform's rules (rcx_patterns.rules) "
               "and the platform's via resistances, as sign-off extracts. The kit's rules hold one model, so SS, TT "
               "and FF carry the same extraction, as they do in sign-off.\n")
    out.append("Each SDC is the mode's constraints as the timer reads them on the routed layout, with the corner's "
               "Liberty and parasitics and the clocks propagated. Port budgets count from the register nearest the "
               "mean clock arrival at that corner, so the reference pin of the input and output delays differs "
               "between corners. Times are in ps.\n")
    out.append("The abstract blocks M1 to M7 over the whole die, so that signal pins are the only way in. Every "
               "signal pin lies on its edge, on the layer of the routed block. VDD and VSS are pins on all of their "
               "M8 and M9 straps, and every bump feed point of the power check is a bump port of its net, a square "
               "of the strap's width on the strap. M8 and M9 carry nothing else, so they have no blockage.\n")
    out.append("Each timing model is written in a session with one corner loaded, from the functional constraints "
               "without their driving cell, because the model would otherwise carry the port's driving cell in "
               "every arc. Budgets in that session count from the clock edge at the port. The setup and hold arcs "
               "of the inputs carry the block's own derate, because a top can't derate a check. The "
               "clock-to-output arcs carry none, and the top derates them as it derates its own cells.\n")
    out.append("The model writer does not follow an arc from one output of a cell to another, such as CON to SN of "
               "the kit's full and half adders. Where cutting those arcs changes a port's slack in the flat block, "
               "every entry of the port's setup and hold tables is corrected by the slack that the cut gives at "
               "that entry's clock and data slews.\n")

    out.append("Timing models against the flat block\n------------------------------------\n")
    out.append("Each model is timed alone, under the same constraints and derates as the flat routed block at its "
               "corner, and the slack at every interface port is compared: setup and hold at inputs, the late and "
               "early clock-to-output at outputs. The difference may be at most %.1f ps at every port. The model "
               "reads its arcs from tables indexed by the port's slew and load, so the two differ by interpolation "
               "alone. The bound is a quarter of the 8 ps hold uncertainty that the top adds at the block's ports, "
               "so a model error can't use up the top's hold margin. Clocks, resets and scan ports are left out: in "
               "the functional mode their paths are bounded by set_max_delay without clock latency, which the "
               "model does not carry.\n" % tolerance)
    summary = []
    other_faults = []
    for corner, verdict, corner_rows, beyond, faults in verdicts:
        largest = {}
        for interface, direction, arc, count, flat, model, difference, port in corner_rows:
            key = (direction, arc)
            if key not in largest or abs(float(difference)) > abs(float(largest[key][0])):
                largest[key] = (difference, port)
        for key in (("input", "setup"), ("input", "hold"), ("output", "clock to output, late"),
                    ("output", "clock to output, early")):
            if key in largest:
                difference, port = largest[key]
                name = " ".join(key).replace("output clock", "clock")
                summary.append((corner, name, "%.2f" % float(difference), port, "FAIL" if key in beyond else "PASS"))
        other_faults += ["%s: %s" % (corner, fault) for fault in faults]
    out.append(table(("corner", "arc", "model - flat (ps)", "at", "verdict"), summary) + "\n")
    if other_faults:
        out.append("The comparison also failed on these ports:\n")
        out.append("\n".join("- %s" % fault for fault in other_faults) + "\n")
    print("\n".join(out))
    return 0 if all(verdict == "PASS" for _, verdict, *_ in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
