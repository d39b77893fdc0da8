#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({IDENTIFIER}|[^()\s]*)\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER})\s*$")


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.masters = {}
        self.pins = {}
        self.spans = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
        position = 0
        for statement in self.text.split(";"):
            start = position
            position += len(statement) + 1
            words = statement.split(None, 1)
            if not words or words[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
                continue
            if words[0] == "assign":
                match = ASSIGN.match(statement)
                if match:
                    self.alias[match.group(2).strip()] = match.group(1).strip()
                continue
            match = INSTANCE.match(statement)
            if match is None:
                continue
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            connections = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.masters[name] = master
            self.pins[name] = connections
            self.spans[name] = (start, position)
            for pin, net in connections.items():
                if pin not in OUTPUT_PINS and net:
                    self.loads[net].append((name, pin))

    def scan_flops(self):
        return [name for name, master in self.masters.items() if SCAN_FLOP.match(master)]

    def latches(self):
        return [name for name, master in self.masters.items() if LATCH.match(master)]

    def is_latch(self, name):
        return LATCH.match(self.masters[name]) is not None

    # the scan and latch inputs reached from a net through buffers and inverters, with the inversions on the way
    def next_links(self, net):
        found = []
        ports = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") or net in self.alias:
                ports.append((self.alias.get(net, net), inversions))
            for name, pin in self.loads.get(net, []):
                master = self.masters[name]
                if (SCAN_FLOP.match(master) and pin == "SI") or (LATCH.match(master) and pin == "D"):
                    found.append((name, inversions))
                elif PASS_CELLS.match(master) and pin == "A":
                    step = 1 if INVERTING.match(master) else 0
                    queue.append((self.pins[name].get("Y", ""), inversions + step))
        return found, ports

    # Flops and lockup latches of a chain in order. A latch passes its D to Q without inverting and adds no bit.
    def trace(self, chain):
        cells = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while len(cells) <= len(self.masters):
            found, ports = self.next_links(net)
            ends = [(port, step) for port, step in ports if port == f"scan_out[{chain}]"]
            if len(found) == 1 and not ends:
                cell, step = found[0]
                cells.append(cell)
                if self.is_latch(cell):
                    inversions += step
                    net = self.pins[cell].get("Q", "")
                else:
                    inversions += step + 1
                    net = self.pins[cell].get("QN", "")
                continue
            if ends and not found:
                return cells, inversions + ends[0][1], None
            last = cells[-1] if cells else f"scan_in[{chain}]"
            if not found and not ends:
                return cells, inversions, f"open after {last}"
            return cells, inversions, f"{len(found)} scan inputs and {len(ends)} outputs after {last}"
        return cells, inversions, "loop"


# chain lengths, and latch counts where the report has that column (the tree stage's report)
def read_report(path):
    lengths = {}
    latches = {}
    columns = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["chain"]:
            columns = words
        elif len(words) >= 3 and words[0].isdigit() and words[2].isdigit():
            lengths[int(words[0])] = int(words[2])
            if "latches" in columns:
                latches[int(words[0])] = int(words[columns.index("latches")])
    return lengths, latches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain lengths written when the chains were stitched")
    parser.add_argument("--out", required=True, help="folder for the simulation netlist and chain lengths")
    cuts = parser.add_mutually_exclusive_group()
    cuts.add_argument("--cut", metavar="CHAIN:LINK", help="open the scan input of the LINKth flop of CHAIN")
    cuts.add_argument("--cut-after-latch", metavar="CHAIN", nargs="?", type=int, const=-1,
                      help="open the output of the first lockup latch of CHAIN, or of the first chain that has one")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        lengths, reported_latches = read_report(args.report)
    except OSError as error:
        print(f"FAIL scan shift: cannot read {error.filename}: {error.strerror}")
        return 1
    except (ValueError, IndexError) as error:
        print(f"FAIL scan shift: cannot read the latch counts of {args.report}: {error}")
        return 1
    if sorted(lengths) != list(range(CHAINS)):
        print(f"FAIL scan shift: {args.report} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
        return 1
    flops = netlist.scan_flops()
    if sum(lengths.values()) != len(flops):
        print(f"FAIL scan shift: {len(flops)} scan flops in {args.netlist}, "
              f"{sum(lengths.values())} on the chains of {args.report}")
        return 1

    latches = netlist.latches()
    print(f"scan flops {len(flops)}, lockup latches {len(latches)}, chains {CHAINS}")
    print("chain  stitched  traced  latches  inversions")
    traced = {}
    on_chain = {}
    inverts = {}
    broken = False
    for chain in range(CHAINS):
        order, inversions, problem = netlist.trace(chain)
        traced[chain] = [cell for cell in order if not netlist.is_latch(cell)]
        on_chain[chain] = [cell for cell in order if netlist.is_latch(cell)]
        inverts[chain] = (lengths[chain] if problem else inversions) % 2
        broken = broken or problem is not None
        note = f"  {problem}" if problem else ""
        if chain in reported_latches and reported_latches[chain] != len(on_chain[chain]) and not problem:
            note += f"  {reported_latches[chain]} latches in the report"
        print(f"{chain:5d}  {lengths[chain]:8d}  {len(traced[chain]):6d}  {len(on_chain[chain]):7d}  {inversions:10d}{note}")
    if not broken:
        loose = sorted(set(latches) - {cell for cells in on_chain.values() for cell in cells})
        if loose:
            print(f"FAIL scan shift: {len(loose)} lockup latches on no chain, such as {loose[0]}")
            return 1
        stale = [chain for chain in reported_latches if reported_latches[chain] != len(on_chain[chain])]
        if stale:
            print(f"FAIL scan shift: latch counts of chains {' '.join(map(str, stale))} differ from {args.report}")
            return 1

    text = netlist.text
    if args.cut:
        chain, link = (int(part) for part in args.cut.split(":"))
        if link < 2 or link > len(traced[chain]):
            print(f"FAIL scan shift: chain {chain} has no link {link} to cut")
            return 1
        flop = traced[chain][link - 1]
        start, end = netlist.spans[flop]
        statement = re.sub(r"\.SI\(\s*[^()]*?\s*\)", ".SI()", text[start:end])
        text = text[:start] + statement + text[end:]
        print(f"cut: scan input of {flop}, flop {link} of chain {chain}, left open")
    if args.cut_after_latch is not None:
        chains = [args.cut_after_latch] if args.cut_after_latch >= 0 else range(CHAINS)
        cut = [(chain, on_chain[chain][0]) for chain in chains if on_chain.get(chain)]
        if not cut:
            where = f"chain {args.cut_after_latch}" if args.cut_after_latch >= 0 else "any chain"
            print(f"FAIL scan shift: no lockup latch on {where} of {args.netlist} to cut after")
            return 1
        chain, latch = cut[0]
        start, end = netlist.spans[latch]
        statement = re.sub(r"\.Q\(\s*[^()]*?\s*\)", ".Q()", text[start:end])
        text = text[:start] + statement + text[end:]
        print(f"cut: output of {latch}, the first lockup latch of chain {chain}, left open")

    # the kit's simulation models are written for its RVT cells only
    text = re.sub(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "netlist.v"), "w") as out:
        out.write(text)
    with open(os.path.join(args.out, "chains.svh"), "w") as out:
        out.write(f"localparam int CHAINS = {CHAINS};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                  + ", ".join(str(lengths[chain]) for chain in range(CHAINS)) + "};\n")
        out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{"
                  + ", ".join(str(inverts[chain]) for chain in range(CHAINS)) + "};\n")
        out.write("localparam int CHAIN_LATCHES [CHAINS] = '{"
                  + ", ".join(str(len(on_chain[chain])) for chain in range(CHAINS)) + "};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
