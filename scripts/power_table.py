#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

REPORT_ROWS = ("Total", "Sequential", "Combinational", "Clock", "Macro", "Pad")
TREE_PARTS = ("buffers", "gates")


class Missing(Exception):
    pass


def read_run(path, workload):
    try:
        text = open(path).read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")
    window = []
    for edge in ("start", "end"):
        match = re.search(rf"^FIGURE {workload}_{edge}_ns (\d+)\s*$", text, re.M)
        if match is None:
            raise Missing(f"{path} has no FIGURE {workload}_{edge}_ns")
        window.append(int(match.group(1)))
    passed = re.search(r"^BENCH PASS\s*$", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)
    return window, bool(passed)


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")

    def find(pattern, what):
        match = re.search(pattern, text, re.M)
        if match is None:
            raise Missing(f"{path} has no {what}")
        return match

    report = {"path": path}
    report["setting"] = tuple(find(rf"^{key} (.*)$", key).group(1).strip() for key in ("layout", "parasitics", "clocks"))
    report["duration_ns"] = float(find(r"^duration_ns ([0-9.]+)", "duration").group(1))
    nets = find(r"^nets (\d+) with activity, (\d+) without", "count of nets with activity")
    report["nets"] = (int(nets.group(1)), int(nets.group(2)))
    words = find(r"^pins (.*)$", "pins by origin of activity").group(1).split()
    report["pins"] = {origin: int(count) for origin, count in zip(words[::2], words[1::2])}
    report["rows"] = {}
    for row in REPORT_ROWS:
        match = find(rf"^{row}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", f"{row} row of the power report")
        report["rows"][row] = [1e3 * float(value) for value in match.groups()]
    report["tree"] = {}
    for part in TREE_PARTS:
        match = find(rf"^clock_tree {part} (\d+) (\S+) (\S+) (\S+)\s*$", f"clock_tree {part} line")
        report["tree"][part] = [int(match.group(1))] + [1e3 * float(value) for value in match.groups()[1:]]
    report["levels"] = {}
    for line in re.findall(r"^clock_level (.*)$", text, re.M):
        match = re.fullmatch(r"([^|]+)\|(\w+)\|(\d+) (\S+) (\S+) (\S+)\s*", line)
        if match is None:
            raise Missing(f"{path} has an unreadable clock_level line: {line}")
        level, group, count = match.group(1), match.group(2), int(match.group(3))
        report["levels"][(level, group)] = [count] + [1e3 * float(value) for value in match.groups()[3:]]
    if not report["levels"]:
        raise Missing(f"{path} has no clock_level lines")
    report["macros"] = []
    for line in re.findall(r"^macro (.*)$", text, re.M):
        name, cell, *fields = line.split()
        enables = {pin: (float(duty), origin) for pin, duty, origin in zip(fields[::3], fields[1::3], fields[2::3])}
        report["macros"].append((name, cell, enables))
    if not report["macros"]:
        raise Missing(f"{path} has no macro enables")
    return report


# share of cycles in which a macro is accessed, from the simulator's activity where it has a record
def access_share(cell, enables):
    ports = ("wen_in", "ren_in") if cell.startswith("fakeregfile_") else ("ce_in",)
    shares = []
    for port in ports:
        if port not in enables:
            return None
        duty, origin = enables[port]
        if origin != "user":
            return None
        shares.append(duty)
    return sum(shares) / len(shares)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True, help="locked limits with [power] macro_mw")
    parser.add_argument("--workload", nargs=3, action="append", required=True, metavar=("NAME", "RUN_LOG", "REPORT"))
    parser.add_argument("--reference", default="full_load")
    parser.add_argument("--ratio", action="append", default=[], metavar="NAME=PERCENT",
                        help="highest standard-cell power of a workload, in percent of the reference")
    parser.add_argument("--min-pins", type=float, default=95.0, help="least share of pins with simulated activity")
    args = parser.parse_args()

    failures = []
    try:
        with open(args.limits, "rb") as stream:
            macro_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power: cannot read {args.limits}: {error}")
        return 1
    if not macro_mw:
        print(f"FAIL power: {args.limits} has no [power] macro_mw")
        return 1

    results = {}
    for name, run_log, report_path in args.workload:
        try:
            window, passed = read_run(run_log, name)
            report = read_report(report_path)
        except Missing as error:
            failures.append(f"{name}: {error}")
            continue
        if not passed:
            failures.append(f"{name}: the testbench did not pass on the netlist, see {run_log}")
        length = window[1] - window[0]
        if abs(report["duration_ns"] - length) > 2.0:
            failures.append(f"{name}: activity covers {report['duration_ns']:.1f} ns, the window {length} ns")
        total_pins = sum(report["pins"].values())
        simulated = 100.0 * report["pins"].get("user", 0) / max(total_pins, 1)
        if simulated < args.min_pins:
            failures.append(f"{name}: {simulated:.1f}% of {total_pins} pins have simulated activity, "
                            f"at least {args.min_pins:g}% needed")
        if report["nets"][1]:
            failures.append(f"{name}: {report['nets'][1]} nets have no activity record")
        rows = report["rows"]
        standard = rows["Total"][3] - rows["Macro"][3] - rows["Pad"][3]
        tree = report["tree"]
        parts = dict(buffers=tree["buffers"][1] + tree["buffers"][3], gates=tree["gates"][1] + tree["gates"][3],
                     nets=tree["buffers"][2] + tree["gates"][2])
        clock = rows["Clock"][3]
        if abs(sum(parts.values()) - clock) > max(0.01 * clock, 1e-3):
            failures.append(f"{name}: clock tree parts add up to {sum(parts.values()):.3f} mW, "
                            f"the Clock row {clock:.3f} mW")
        by_level = sum(sum(values[1:]) for values in report["levels"].values())
        if abs(by_level - clock) > max(0.01 * clock, 1e-3):
            failures.append(f"{name}: clock tree levels add up to {by_level:.3f} mW, the Clock row {clock:.3f} mW")
        sram = 0.0
        shares = {}
        for macro, cell, enables in report["macros"]:
            if cell not in macro_mw:
                failures.append(f"{name}: no [power] macro_mw for {cell}")
                continue
            share = access_share(cell, enables)
            shares[macro] = (cell, share)
            sram += macro_mw[cell] * (1.0 if share is None else share)
        results[name] = dict(window=window, simulated=simulated, standard=standard, sram=sram, shares=shares,
                             registers=rows["Sequential"][3], logic=rows["Combinational"][3], clock=clock,
                             parts=parts, liberty=rows["Macro"][3], report=report)

    settings = {result["report"]["setting"] for result in results.values()}
    if len(settings) > 1:
        failures.append("the workloads were measured on different layouts: "
                        + "; ".join(", ".join(setting) for setting in sorted(settings)))

    # workloads
    for layout, parasitics, clocks in sorted(settings):
        print(f"Workload power at TT on {layout}, parasitics {parasitics}, clocks {clocks}.")
    print("Standard cells from the layout's netlist and its simulated activity, in mW.")
    print()
    print(f"{'workload':<14}{'window ns':>12}{'pins sim.':>11}{'registers':>11}{'logic':>9}"
          f"{'clk bufs':>10}{'clk gates':>11}{'clk nets':>10}{'clk tree':>10}{'std cells':>11}")
    for name, result in results.items():
        window = f"{result['window'][0]}-{result['window'][1]}"
        parts = result["parts"]
        print(f"{name:<14}{window:>12}{result['simulated']:>10.1f}%{result['registers']:>11.3f}{result['logic']:>9.3f}"
              f"{parts['buffers']:>10.3f}{parts['gates']:>11.3f}{parts['nets']:>10.3f}{result['clock']:>10.3f}"
              f"{result['standard']:>11.3f}")
    print()
    # clock tree by level and by root gate
    level_order = ["buffers above roots", "root gates", "buffers below root gates", "stage gates",
                   "buffers below stage gates", "inferred gates", "buffers below inferred gates"]
    keys = sorted({key for result in results.values() for key in result["report"]["levels"]},
                  key=lambda key: (level_order.index(key[0]) if key[0] in level_order else len(level_order), key[1]))
    print("Clock tree by level and root, cells and mW (internal + switching of the nets they drive + leakage)")
    print(f"{'level':<30}{'root':<9}{'cells':>7}" + "".join(f"{name:>14}" for name in results))
    for key in keys:
        count = max(result["report"]["levels"].get(key, [0])[0] for result in results.values())
        values = [sum(result["report"]["levels"].get(key, [0, 0, 0, 0])[1:]) for result in results.values()]
        print(f"{key[0]:<30}{key[1]:<9}{count:>7}" + "".join(f"{value:>14.3f}" for value in values))
    for level in level_order:
        values = [sum(sum(v[1:]) for k, v in result["report"]["levels"].items() if k[0] == level)
                  for result in results.values()]
        print(f"{'all ' + level:<39}" + "".join(f"{value:>14.3f}" for value in values))
    print()

    print("SRAM estimates in mW: the macros' typical views, and the locked [power] macro_mw scaled by each")
    print("macro's enabled share of the window. The total takes the second.")
    print()
    print(f"{'workload':<14}{'typical views':>15}{'macro_mw x share':>18}{'total':>10}")
    for name, result in results.items():
        print(f"{name:<14}{result['liberty']:>15.3f}{result['sram']:>18.3f}{result['standard'] + result['sram']:>10.3f}")
    print()

    # macro enables
    macros = []
    for result in results.values():
        for macro, (cell, share) in result["shares"].items():
            if (macro, cell) not in macros:
                macros.append((macro, cell))
    if macros:
        print("SRAM accesses, share of the window (two-port: mean of write and read enables)")
        print(f"{'instance':<44}{'macro_mw':>9}" + "".join(f"{name:>14}" for name in results))
        for macro, cell in macros:
            cells = []
            for result in results.values():
                share = result["shares"].get(macro, (cell, None))[1]
                cells.append(f"{'every':>14}" if share is None else f"{share:>14.3f}")
            print(f"{macro:<44}{macro_mw.get(cell, 0):>9.1f}" + "".join(cells))
        print()
        counted = [name for name, result in results.items() if any(share is None for _, share in result["shares"].values())]
        if counted:
            print(f"note: macros without a simulated enable in {', '.join(counted)} are counted every cycle")
            print()

    # ratios on standard-cell power
    reference = results.get(args.reference)
    over = 0
    for item in args.ratio:
        name, percent = item.split("=")
        limit = float(percent)
        if reference is None or name not in results:
            failures.append(f"{name}/{args.reference}: standard-cell power not measured")
            continue
        share = 100.0 * results[name]["standard"] / reference["standard"]
        verdict = "PASS" if share <= limit else "FAIL"
        print(f"{verdict} power {name}/{args.reference} standard cells: {share:.1f}% (at most {limit:g}%)")
        over += verdict == "FAIL"

    for failure in failures:
        print(f"FAIL power: {failure}")
    if not failures:
        print("PASS power: every workload measured on the layout's netlist")
    return 1 if failures or over else 0


if __name__ == "__main__":
    sys.exit(main())
