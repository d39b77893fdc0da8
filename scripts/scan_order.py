#!/usr/bin/env python3
"""Scan chain order by the clock tree, from the tree stage's flop list."""
import argparse
import collections
import statistics
import sys

CORE_CHAINS = 15
FABRIC_CHAIN = 15


class Flop:
    def __init__(self, words):
        (self.name, self.domain, x, y, self.leaf, self.stage, early, late, slack, self.previous, crpr,
         path) = words
        self.x, self.y = int(x), int(y)
        self.early, self.late = float(early), float(late)
        self.slack = None if slack == "NA" else float(slack)
        self.crpr = None if crpr == "NA" else float(crpr)
        self.path = path.split(",")
        self.cover = None


def read(path):
    flops, nodes, pairs, crossings, pins = {}, {}, [], set(), {}
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        kind = words[0]
        if kind == "flop" and len(words) == 13:
            flop = Flop(words[1:])
            flops[flop.name] = flop
        elif kind == "node" and len(words) == 3:
            nodes[words[1]] = float(words[2])
        elif kind == "sync" and len(words) == 3:
            pairs.append((words[1], words[2]))
        elif kind == "crossing" and len(words) == 2:
            crossings.add(words[1])
        elif kind == "pin" and len(words) == 5:
            pins[int(words[1])] = (int(words[2]), int(words[3]), int(words[4]))
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return flops, nodes, pairs, crossings, pins


class Model:
    """Hold slack of a link from the early launch, the late capture and the pessimism of their common tree."""

    def __init__(self, flops, nodes):
        self.nodes = nodes
        ratios, covers = [], []
        for flop in flops.values():
            if flop.slack is None or flop.previous not in flops:
                continue
            launch = flop_from = flops[flop.previous]
            common = self.common(launch, flop)
            if common in nodes and nodes[common] > 0 and flop.crpr is not None:
                ratios.append(flop.crpr / nodes[common])
            flop_from.cover = flop.slack - (launch.early - flop.late + flop.crpr)
            covers.append(flop_from.cover)
        if not ratios or not covers:
            raise ValueError("no timed scan links to calibrate the model")
        self.pessimism = statistics.median(ratios)
        self.cover = statistics.median(covers)

    @staticmethod
    def common(launch, capture):
        found = None
        for a, b in zip(reversed(launch.path), reversed(capture.path)):
            if a != b:
                break
            found = a
        return found

    def slack(self, launch, capture):
        common = self.common(launch, capture)
        credit = self.pessimism * self.nodes.get(common, 0.0)
        cover = launch.cover if launch.cover is not None else self.cover
        return launch.early - capture.late + credit + cover


def kind_of(launch, capture):
    if launch.leaf == capture.leaf:
        return "within a leaf"
    if launch.stage == capture.stage:
        return "between leaves"
    return "between gates"


def centroid(flops):
    return (sum(f.x for f in flops) / len(flops), sum(f.y for f in flops) / len(flops))


class Group:
    """The flops of one leaf net, which a chain visits in one run."""

    def __init__(self, flops, pairs_of, crossings):
        self.flops = flops
        self.x, self.y = centroid(flops)
        self.stage = flops[0].stage
        self.early = min(f.early for f in flops)
        self.late = max(f.late for f in flops)
        self.path = flops[0].path
        covers = [f.cover for f in flops if f.cover is not None]
        self.cover = min(covers) if covers else None
        self.pairs_of = pairs_of
        self.crossings = crossings

    def ordered(self, x, y):
        """Flops from the one nearest (x, y) onwards, each to its nearest neighbour, a synchronizer's second stage
        right after its first, and other crossing ends kept off the exit where the group has other flops."""
        names = {f.name for f in self.flops}
        by_name = {f.name: f for f in self.flops}
        seconds = {self.pairs_of[n] for n in names if n in self.pairs_of and self.pairs_of[n] in names}
        units = []
        for flop in self.flops:
            if flop.name in seconds:
                continue
            unit = [flop]
            if flop.name in self.pairs_of and self.pairs_of[flop.name] in names:
                unit.append(by_name[self.pairs_of[flop.name]])
            units.append(unit)
        path = []
        while units:
            nearest = min(units, key=lambda u: abs(u[0].x - x) + abs(u[0].y - y))
            units.remove(nearest)
            path.append(nearest)
            x, y = nearest[-1].x, nearest[-1].y
        safe = [i for i, unit in enumerate(path) if unit[-1].name not in self.crossings]
        if safe and safe[-1] != len(path) - 1:
            path.append(path.pop(safe[-1]))
        return [flop for unit in path for flop in unit]


def group_slack(model, launch, capture):
    common = None
    for a, b in zip(reversed(launch.path), reversed(capture.path)):
        if a != b:
            break
        common = a
    cover = launch.cover if launch.cover is not None else model.cover
    return launch.early - capture.late + model.pessimism * model.nodes.get(common, 0.0) + cover


def order_chain(flops, model, pairs_of, crossings, start, end, aim, weight):
    """An open path over the leaf groups from the scan input pin to the scan output pin, priced by wire and by
    the estimated hold slack of each step between groups under the aim."""
    leaves = collections.defaultdict(list)
    for flop in flops:
        leaves[flop.leaf].append(flop)
    groups = [Group(members, pairs_of, crossings) for members in leaves.values()]
    if not groups:
        return []

    def cost(a, b):
        wire = abs(a.x - b.x) + abs(a.y - b.y)
        return wire + weight * max(0.0, aim - group_slack(model, a, b))

    table = [[cost(a, b) for b in groups] for a in groups]

    def cost_from_start(g):
        return abs(start[0] - g.x) + abs(start[1] - g.y)

    def cost_to_end(g):
        return abs(end[0] - g.x) + abs(end[1] - g.y)

    # nearest neighbour from the input pin
    remaining = set(range(len(groups)))
    tour = []
    current = None
    while remaining:
        if current is None:
            best = min(remaining, key=lambda i: cost_from_start(groups[i]))
        else:
            best = min(remaining, key=lambda i: table[current][i])
        remaining.discard(best)
        tour.append(best)
        current = best

    # moves of runs of one to three groups to a better place
    def edge(i, j):
        if i is None:
            return cost_from_start(groups[j])
        if j is None:
            return cost_to_end(groups[i])
        return table[i][j]

    for _ in range(6):
        improved = False
        for length in (1, 2, 3):
            position = 0
            while position + length <= len(tour):
                run = tour[position:position + length]
                before = tour[position - 1] if position > 0 else None
                after = tour[position + length] if position + length < len(tour) else None
                removed = edge(before, run[0]) + edge(run[-1], after) - edge(before, after)
                rest = tour[:position] + tour[position + length:]
                best, best_gain = None, 1e-6
                for k in range(len(rest) + 1):
                    left = rest[k - 1] if k > 0 else None
                    right = rest[k] if k < len(rest) else None
                    added = edge(left, run[0]) + edge(run[-1], right) - edge(left, right)
                    if removed - added > best_gain:
                        best, best_gain = k, removed - added
                if best is not None:
                    tour = rest[:best] + run + rest[best:]
                    improved = True
                position += 1
        if not improved:
            break

    chain = []
    x, y = start
    for index in tour:
        members = groups[index].ordered(x, y)
        chain.extend(members)
        x, y = members[-1].x, members[-1].y
    return chain


def split_stripes(flops, count):
    leaves = collections.defaultdict(list)
    for flop in flops:
        leaves[flop.leaf].append(flop)
    ordered = []
    for group in sorted(leaves.values(), key=lambda g: centroid(g)[0]):
        ordered.extend(sorted(group, key=lambda f: f.x))
    stripes = []
    start = 0
    for index in range(count):
        end = round((index + 1) * len(ordered) / count)
        stripes.append(ordered[start:end])
        start = end
    return stripes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops", help="flop list written by the tree stage")
    parser.add_argument("order", help="chain order to write")
    parser.add_argument("--aim", type=float, default=10.0, help="hold slack in ps that a link between leaves aims at")
    parser.add_argument("--weight", type=float, default=2000.0, help="wire in dbu that one ps under the aim is worth")
    args = parser.parse_args()
    try:
        flops, nodes, pairs, crossings, pins = read(args.flops)
        model = Model(flops, nodes)
    except (OSError, ValueError) as error:
        print(f"scan order: {error}")
        return 1
    pairs_of = dict(pairs)
    for first, second in pairs:
        if flops[first].leaf != flops[second].leaf:
            print(f"scan order: {first} and {second} hang on different leaf nets")
            return 1

    core = [f for f in flops.values() if f.domain == "core_clk"]
    fabric = [f for f in flops.values() if f.domain == "fabric_clk"]
    core_pins = sorted((pins[i][0], i) for i in range(CORE_CHAINS))
    chains = {}
    ends = {i: ((pins[i][0], pins[i][1]), (pins[i][2], pins[i][1])) for i in pins}
    for (x, index), stripe in zip(core_pins, split_stripes(core, CORE_CHAINS)):
        chains[index] = order_chain(stripe, model, pairs_of, crossings, *ends[index], args.aim, args.weight)
    chains[FABRIC_CHAIN] = order_chain(fabric, model, pairs_of, crossings, *ends[FABRIC_CHAIN], args.aim, args.weight)

    counts = collections.Counter()
    under = collections.Counter()
    wire = 0
    with open(args.order, "w") as out:
        for index in sorted(chains):
            chain = chains[index]
            if chain[-1].name in crossings:
                # no chain ends on the end of a crossing, whose output would reach scan_out in every mode
                fixed = crossings | set(pairs_of) | set(pairs_of.values())
                last = max(i for i, f in enumerate(chain) if f.name not in fixed)
                chain.append(chain.pop(last))
            pin_in, pin_out = pins[index][0:2], (pins[index][2], pins[index][1])
            wire += abs(pin_in[0] - chain[0].x) + abs(pin_in[1] - chain[0].y)
            wire += abs(pin_out[0] - chain[-1].x) + abs(pin_out[1] - chain[-1].y)
            for a, b in zip(chain, chain[1:]):
                kind = kind_of(a, b)
                counts[kind] += 1
                if model.slack(a, b) < args.aim:
                    under[kind] += 1
                wire += abs(a.x - b.x) + abs(a.y - b.y)
            out.write("chain\t%d\t%s\n" % (index, "\t".join(f.name for f in chain)))
    print("scan order: pessimism %.4f of the common tree's early arrival, median link cover %.1f ps"
          % (model.pessimism, model.cover))
    for kind in ("within a leaf", "between leaves", "between gates"):
        print("scan order: %5d links %s, %d estimated under %.1f ps" % (counts[kind], kind, under[kind], args.aim))
    print("scan order: %.1f mm of links, pin to pin" % (wire / 1e6))
    return 0


if __name__ == "__main__":
    sys.exit(main())
