#!/usr/bin/env python3
# =============================================================================
# scan_shift_chains.py
# Scan chain table traced from a flat netlist
# =============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PIN_PATTERN = re.compile(r"\.(\w+)\s*\(\s*([^(){},]*?)\s*\)")
INSTANCE_PATTERN = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ASSIGN_PATTERN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")


def read_args():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--break-chain", type=int, help="chain to break in a copy of the netlist")
    parser.add_argument("--broken", help="netlist copy with the broken chain")
    return parser.parse_args()


# =============================================================================
# Netlist
# =============================================================================

class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        modules = re.findall(r"^\s*module\s+(\S+)", self.text, re.M)
        if len(modules) != 1:
            sys.exit(f"scan chains: {path} must hold one flat module, it holds {len(modules)}")
        body = self.text[self.text.index(";") + 1:self.text.rindex("endmodule")]

        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.drivers = {}
        self.aliases = {}
        position = self.text.index(";") + 1
        for statement in body.split(";"):
            start = position
            position += len(statement) + 1
            assign = ASSIGN_PATTERN.match(statement)
            if assign:
                self.aliases[assign.group(1)] = assign.group(2)
                continue
            instance = INSTANCE_PATTERN.match(statement)
            if not instance or instance.group(1) in ("input", "output", "wire", "inout"):
                continue
            cell, name, connections = instance.groups()
            pins = {pin: net for pin, net in PIN_PATTERN.findall(connections)}
            self.cells[name] = cell
            self.pins[name] = pins
            self.spans[name] = (start, position - 1)
            for pin in ("Y", "QN", "Q", "GCLK"):
                if pin in pins:
                    self.drivers[pins[pin]] = (name, pin)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# The clock port of a flip-flop, through buffers, inverters and clock gates
def clock_root(netlist, net):
    inversions = 0
    for _ in range(256):
        net = netlist.resolve(net)
        if net not in netlist.drivers:
            return net, inversions
        name, _ = netlist.drivers[net]
        cell = netlist.cells[name]
        if BUFFER.match(cell):
            net = netlist.pins[name]["A"]
        elif INVERTER.match(cell):
            net = netlist.pins[name]["A"]
            inversions += 1
        elif CLOCK_GATE.match(cell):
            net = netlist.pins[name]["CLK"]
        else:
            return f"{cell} {name}", inversions
    return "a loop", inversions


# =============================================================================
# Chains from scan_out back to scan_in
# =============================================================================

def trace(netlist, chain, faults):
    net = f"scan_out[{chain}]"
    parity = 0
    flops = []
    seen = set()
    while True:
        net = netlist.resolve(net)
        if re.fullmatch(r"scan_in\[\d+\]", net):
            if net != f"scan_in[{chain}]":
                faults.append(f"chain {chain} starts at {net}")
            break
        if net not in netlist.drivers:
            faults.append(f"chain {chain}: net {net} has no driver, {len(flops)} flip-flops from scan_out")
            break
        name, pin = netlist.drivers[net]
        cell = netlist.cells[name]
        if name in seen:
            faults.append(f"chain {chain}: {name} reached twice")
            break
        seen.add(name)
        if BUFFER.match(cell):
            net = netlist.pins[name]["A"]
        elif INVERTER.match(cell):
            parity ^= 1
            net = netlist.pins[name]["A"]
        elif SCAN_FLOP.match(cell):
            flops.append(name)
            parity ^= pin == "QN"
            net = netlist.pins[name]["SI"]
        else:
            faults.append(f"chain {chain}: {name} ({cell}) drives the chain, {len(flops)} flip-flops from scan_out")
            break
    flops.reverse()
    return flops, parity


def main():
    args = read_args()
    netlist = Netlist(args.netlist)
    faults = []

    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", netlist.text, re.M)
    if not width:
        sys.exit("scan chains: the netlist has no scan_in bus")
    chains = int(width.group(1)) + 1

    # Flip-flops by clock port
    by_clock = defaultdict(list)
    for name, cell in netlist.cells.items():
        if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
            root, inversions = clock_root(netlist, netlist.pins[name]["CLK"])
            if inversions % 2:
                faults.append(f"{name} is clocked by the inverted {root}")
            by_clock[root].append(name)
            if PLAIN_FLOP.match(cell):
                faults.append(f"{name} is a {cell} without scan")

    orders = []
    table = []
    chain_clocks = Counter()
    lengths_by_clock = Counter()
    for chain in range(chains):
        flops, parity = trace(netlist, chain, faults)
        clocks = Counter(clock_root(netlist, netlist.pins[name]["CLK"])[0] for name in flops)
        clock = clocks.most_common(1)[0][0] if clocks else "none"
        if len(clocks) > 1:
            faults.append(f"chain {chain} mixes clocks {dict(clocks)}")
        chain_clocks[clock] += 1
        lengths_by_clock[clock] += len(flops)
        orders.append(flops)
        table.append((chain, clock, len(flops), parity))

    # Coverage of the flip-flops of each clock
    members = Counter(name for flops in orders for name in flops)
    repeated = [name for name, count in members.items() if count > 1]
    if repeated:
        faults.append(f"{len(repeated)} flip-flops on two chains, first {repeated[0]}")
    for clock, flops in sorted(by_clock.items()):
        if lengths_by_clock[clock] != len(flops):
            faults.append(f"{clock}: chains hold {lengths_by_clock[clock]} flip-flops, the clock has {len(flops)}")

    with open(args.table, "w") as out:
        out.write("# chain clock length parity\n")
        for chain, clock, length, parity in table:
            out.write(f"{chain} {clock} {length} {parity}\n")

    for chain, clock, length, parity in table:
        print(f"chain {chain:2d}  {clock:5s}  length {length:4d}  parity {parity}")
    for clock, flops in sorted(by_clock.items()):
        print(f"clock {clock}: {len(flops)} flip-flops on {chain_clocks[clock]} chains")

    if args.break_chain is not None:
        break_chain(netlist, orders[args.break_chain], args.break_chain, args.broken)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)


# =============================================================================
# Fault netlist
# =============================================================================

# The middle flip-flop of the chain takes the scan input of the flip-flop five
# places earlier, so that the chain is five stages shorter.
def break_chain(netlist, flops, chain, path):
    middle = len(flops) // 2
    victim = flops[middle]
    source = netlist.pins[flops[middle - 5]]["SI"]
    start, end = netlist.spans[victim]
    statement = netlist.text[start:end]
    patched, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", lambda match: f".SI({source} )", statement)
    if count != 1:
        sys.exit(f"scan chains: no SI pin found on {victim}")
    Path(path).write_text(netlist.text[:start] + patched + netlist.text[end:])
    print(f"broken: chain {chain}, {victim} SI moved to {source}")


if __name__ == "__main__":
    main()
