#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S",
                   re.S)
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
BUFFER = re.compile(r"^(sg13g2_(buf|dlygate\w*|dlyhold\w*)_\d+|assign)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class Instance:
    __slots__ = ("cell", "name", "pins", "spans")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = []
        self.loads = {}
        self.driver = {}
        self._parse()
        for inst in self.instances:
            for pin, net in inst.pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def _parse(self):
        tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(self.text)
                  if not m.group(0).startswith(("/*", "//"))]
        count = len(tokens)
        index = 0
        in_module = False
        while index < count:
            word = tokens[index][0]
            if word == "module":
                in_module = True
                while tokens[index][0] != ";":
                    index += 1
                index += 1
                continue
            if word == "endmodule":
                in_module = False
                index += 1
                continue
            if not in_module:
                index += 1
                continue
            # Skip declarations
            if word in ("input", "output", "inout", "wire"):
                while tokens[index][0] != ";":
                    index += 1
                index += 1
                continue
            if word == "assign":
                # Treat a plain assignment as a buffer from right to left
                end = index
                while tokens[end][0] != ";":
                    end += 1
                equals = next(i for i in range(index, end) if tokens[i][0] == "=")
                alias = Instance("assign", f"assign@{tokens[index][1]}")
                alias.pins["X"] = "".join(tok[0] for tok in tokens[index + 1:equals])
                alias.pins["A"] = "".join(tok[0] for tok in tokens[equals + 1:end])
                self.instances.append(alias)
                index = end + 1
                continue
            # Cell instance: CELL NAME ( .PIN(NET), ... );
            inst = Instance(word, tokens[index + 1][0].lstrip("\\"))
            index += 2
            if tokens[index][0] != "(":
                raise SystemExit(f"scan_chains: cannot read the instance at offset {tokens[index][1]}")
            index += 1
            while tokens[index][0] != ")":
                if tokens[index][0] == ",":
                    index += 1
                    continue
                pin = tokens[index + 1][0]
                index += 3
                depth = 1
                start = index
                while True:
                    if tokens[index][0] == "(":
                        depth += 1
                    elif tokens[index][0] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                if index > start:
                    inst.pins[pin] = "".join(tok[0] for tok in tokens[start:index])
                    inst.spans[pin] = (tokens[start][1], tokens[index - 1][2])
                index += 1
            index += 2
            self.instances.append(inst)


def follow(netlist, net, parity, want_pin):
    """Loads of a net reached through buffers and inverters, as (instance, pin, parity)."""
    found = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        current, odd = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in netlist.loads.get(current, []):
            if BUFFER.match(inst.cell) and pin == "A":
                stack.append((inst.pins.get("X"), odd))
            elif INVERTER.match(inst.cell) and pin == "A":
                stack.append((inst.pins.get("Y"), not odd))
            elif pin == want_pin:
                found.append((inst, pin, odd))
    return found


def source(netlist, net):
    """The net's source through buffers and inverters, as (net, parity)."""
    odd = False
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in netlist.driver:
            return net, odd
        inst, _pin = netlist.driver[net]
        if BUFFER.match(inst.cell):
            net = inst.pins.get("A")
        elif INVERTER.match(inst.cell):
            net = inst.pins.get("A")
            odd = not odd
        else:
            return net, odd
    return net, odd


def trace(netlist, chain_count):
    chains = []
    problems = []
    on_chain = set()

    for chain in range(chain_count):
        name = f"scan_in[{chain}]"
        if name not in netlist.loads:
            problems.append(f"chain {chain}: scan_in[{chain}] drives nothing")
            chains.append(None)
            continue

        # Walk from scan input to scan input, keeping the inversion from scan_in
        flops = []
        outputs = [(name, False)]
        invert = None
        while True:
            nexts = []
            for net, odd in outputs:
                nexts += [hit for hit in follow(netlist, net, odd, "SCD") if SCAN_FLOP.match(hit[0].cell)]
            if len(nexts) > 1:
                problems.append(f"chain {chain}: forks to {len(nexts)} scan inputs after {len(flops)} flops")
                break
            if not nexts:
                end_net, end_odd = source(netlist, f"scan_out[{chain}]")
                reached = [odd for net, odd in outputs if net == end_net]
                if reached:
                    invert = reached[0] ^ end_odd
                else:
                    problems.append(f"chain {chain}: ends after {len(flops)} flops without reaching scan_out[{chain}]")
                break
            inst, _pin, odd = nexts[0]
            if inst.name in on_chain:
                problems.append(f"chain {chain}: {inst.name} is reached twice")
                break
            on_chain.add(inst.name)
            flops.append(inst)
            outputs = [(inst.pins[pin], odd ^ (pin == "Q_N")) for pin in ("Q", "Q_N") if pin in inst.pins]
        chains.append(None if invert is None else {"flops": flops, "invert": int(invert)})

    # Every scan flop must sit on a chain with its enable on scan_en
    loose = []
    enable_faults = []
    for inst in netlist.instances:
        if not SCAN_FLOP.match(inst.cell):
            continue
        if inst.name not in on_chain:
            loose.append(inst.name)
        net, odd = source(netlist, inst.pins.get("SCE", ""))
        if net != "scan_en" or odd:
            enable_faults.append(inst.name)
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    if enable_faults:
        problems.append(f"{len(enable_faults)} scan flops with SCE not on scan_en, first {enable_faults[0]}")
    return chains, problems


def bypass(netlist, chains, target, position, path):
    """Write a copy of the netlist in which one flop of a chain is skipped."""
    flops = chains[target]["flops"]
    if not 0 < position < len(flops) - 1:
        raise SystemExit(f"scan_chains: position {position} is not inside chain {target}")
    previous = flops[position - 1]
    following = flops[position + 1]
    start, end = following.spans["SCD"]
    text = netlist.text[:start] + previous.pins["Q"] + " " + netlist.text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"scan_chains: wrote {path}, chain {target} skips {flops[position].name}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=13)
    parser.add_argument("--lengths", help="write one line per chain: index, length, inversion")
    parser.add_argument("--bypass", metavar="CHAIN:POSITION",
                        help="write a copy with that flop cut out of its chain (see --copy)")
    parser.add_argument("--copy", help="where --bypass writes its netlist")
    args = parser.parse_args()

    began = time.time()
    print(f"scan_chains: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    flops = sum(1 for inst in netlist.instances if SCAN_FLOP.match(inst.cell))
    print(f"scan_chains: {len(netlist.instances)} instances, {flops} scan flops, "
          f"{time.time() - began:.1f} s")

    chains, problems = trace(netlist, args.chains)
    for index, chain in enumerate(chains):
        if chain is None:
            print(f"chain {index:2d}  MISSING")
        else:
            flops_in = chain["flops"]
            print(f"chain {index:2d}  length {len(flops_in):5d}  inverted {chain['invert']}  "
                  f"first {flops_in[0].name if flops_in else '-'}")
    for problem in problems:
        print(f"scan_chains: FAULT {problem}")

    if args.lengths:
        with open(args.lengths, "w") as handle:
            for index, chain in enumerate(chains):
                length = -1 if chain is None else len(chain["flops"])
                invert = 0 if chain is None else chain["invert"]
                handle.write(f"{index} {length} {invert}\n")
        print(f"scan_chains: lengths in {args.lengths}")

    if args.bypass:
        if not args.copy:
            raise SystemExit("scan_chains: --bypass needs --copy")
        target, position = (int(part) for part in args.bypass.split(":"))
        if chains[target] is None:
            raise SystemExit(f"scan_chains: chain {target} is missing")
        bypass(netlist, chains, target, position, args.copy)

    if problems:
        print(f"scan_chains: FAIL, {len(problems)} faults")
        return 1
    print(f"scan_chains: PASS, {args.chains} chains, {sum(len(c['flops']) for c in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
