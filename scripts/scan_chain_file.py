#!/usr/bin/env python3
"""Scan chain file of a placed or routed netlist, traced from its scan ports."""

import argparse
import os
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")

# cells that the trace passes; every scan flop of the kit takes the rising edge of CLK
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
SCAN_INPUT = "SCD"
FLOP_OUTPUTS = {"Q": 0, "Q_N": 1}


class TraceError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith(("//", "/*")):
            yield token


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: its ports, cells and the pins on every net."""

    def __init__(self, path):
        self.path = path
        self.top = None
        self.inputs, self.outputs = [], []
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        self.read(list(tokens(open(path).read())))
        self.join_aliases()

    # parsing
    def read(self, words):
        position = 0
        while position < len(words):
            position = self.statement(words, position)

    def statement(self, words, position):
        """Reads the statement at position and returns the position after it."""
        word = words[position]
        if word == "endmodule":
            return position + 1
        end = position
        depth = 0
        while words[end] != ";" or depth:
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            end += 1
            if end == len(words):
                raise TraceError(f"{self.path}: statement '{' '.join(words[position:position + 6])} ...' has no end")
        body = words[position:end]
        if word == "module":
            if self.top is not None:
                raise TraceError(f"{self.path}: more than one module ({self.top}, {plain(body[1])}); the trace needs a flat netlist")
            self.top = plain(body[1])
        elif word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.declare(word, body[1:])
        elif word == "assign":
            equals = body.index("=")
            left = self.expression(body[1:equals])
            right = self.expression(body[equals + 1:])
            if len(left) != len(right):
                raise TraceError(f"{self.path}: assign of {len(right)} bits to {len(left)}: {' '.join(body)}")
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    self.aliases.setdefault(target, []).append(source)
        else:
            self.instance(body)
        return end + 1

    def declare(self, kind, body):
        width = None
        if body and body[0] == "[":
            close = body.index("]")
            msb, lsb = int(body[1]), int(body[3])
            width = (msb, lsb)
            body = body[close + 1:]
        for word in body:
            if word == ",":
                continue
            name = plain(word)
            if width:
                self.widths[name] = width
            if kind in ("input", "output"):
                bits = self.bits_of(name) if width else [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)

    def bits_of(self, name):
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, words):
        """The nets of an expression, most significant first; None for a constant bit."""
        bits = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
            elif re.match(r"\d+'", word):
                bits.extend([None] * int(word.split("'")[0]))
                position += 1
            elif NAME.match(word):
                name = plain(word)
                if position + 1 < len(words) and words[position + 1] == "[":
                    close = words.index("]", position)
                    index = words[position + 2:close]
                    if len(index) == 1:
                        bits.append(f"{name}[{index[0]}]")
                    else:
                        msb, lsb = int(index[0]), int(index[2])
                        step = -1 if msb >= lsb else 1
                        bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                    position = close + 1
                else:
                    bits.extend(self.bits_of(name) if name in self.widths else [name])
                    position += 1
            else:
                raise TraceError(f"{self.path}: cannot read the connection '{' '.join(words)}'")
        return bits

    def instance(self, body):
        cell = plain(body[0])
        position = 1
        if body[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(body[position], 0)
                position += 1
                if depth == 0:
                    break
        name = plain(body[position])
        if body[position + 1] != "(" or body[-1] != ")":
            raise TraceError(f"{self.path}: cannot read the statement of {name} ({cell})")
        connections = {}
        words = body[position + 2:-1]
        position = 0
        while position < len(words):
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise TraceError(f"{self.path}: {name} ({cell}) has a connection by position")
            pin = words[position + 1]
            depth, close = 0, position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(words[close], 0)
                if depth == 0:
                    break
                close += 1
            nets = self.expression(words[position + 3:close])
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - offset}]"] = net
            position = close + 1
        if name in self.cells:
            raise TraceError(f"{self.path}: instance {name} appears twice")
        self.cells[name] = cell
        self.pins[name] = connections

    # connectivity
    def join_aliases(self):
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        # A port keeps its own name, so the trace can stop at it.
        ports = set(self.inputs) | set(self.outputs)
        for target, sources in self.aliases.items():
            for source in sources:
                first, second = root(target), root(source)
                if first != second:
                    if second in ports and first not in ports:
                        first, second = second, first
                    parent[second] = first
        self.canonical = {net: root(net) for net in parent}
        self.net_pins = {}
        for name, connections in self.pins.items():
            for pin, net in connections.items():
                if net is None:
                    continue
                net = self.canonical.get(net, net)
                connections[pin] = net
                self.net_pins.setdefault(net, []).append((name, pin))
        self.input_ports = {self.canonical.get(bit, bit): bit for bit in self.inputs}
        self.output_ports = {}
        for bit in self.outputs:
            self.output_ports.setdefault(self.canonical.get(bit, bit), []).append(bit)

    def describe(self, name):
        return f"{name} ({self.cells[name]})"


def passing(cell):
    """Input pin, output pin and inversion of a cell that data passes, or None."""
    if BUFFER.match(cell):
        return "A", "X", 0
    if INVERTER.match(cell):
        return "A", "Y", 1
    return None


def follow(netlist, net, scan_out):
    """The scan inputs and scan_out bits that a net reaches through buffers and inverters.

    Each end is (kind, name, inversions) with kind 'flop' or 'port'. The other
    loads are returned too, to name them when no end is found.
    """
    ends, others = [], []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            raise TraceError(f"the buffers after net {net} form a loop")
        seen.add(net)
        for port in netlist.output_ports.get(net, []):
            if port.startswith(f"{scan_out}["):
                ends.append(("port", port, inversions))
            else:
                others.append(f"port {port}")
        for name, pin in netlist.net_pins.get(net, []):
            cell = netlist.cells[name]
            through = passing(cell)
            if through and pin == through[0]:
                output = netlist.pins[name].get(through[1])
                if output is not None:
                    stack.append((output, inversions + through[2]))
            elif SCAN_FLOP.match(cell) and pin == SCAN_INPUT:
                ends.append(("flop", name, inversions))
            elif not (through or SCAN_FLOP.match(cell) and pin in FLOP_OUTPUTS):
                others.append(f"{name} ({cell}) pin {pin}")
    return ends, others


def driver(netlist, net, accept):
    """The instance and pin that drive a net, among the cells that accept() knows."""
    found = [(name, pin) for name, pin in netlist.net_pins.get(net, []) if accept(netlist.cells[name], pin)]
    if len(found) > 1:
        raise TraceError(f"net {net} has {len(found)} drivers: {', '.join(netlist.describe(name) for name, _ in found)}")
    return found[0] if found else None


def clock_driver(cell, pin):
    through = passing(cell)
    if through:
        return pin == through[1]
    return CLOCK_GATE.match(cell) and pin == "GCLK"


def unknown_driver(netlist, net, skip):
    """The cells and pins on a net, less those in skip, for a message."""
    names = [netlist.describe(name) + f" pin {pin}" for name, pin in netlist.net_pins.get(net, []) if (name, pin) not in skip]
    return "; ".join(names[:4]) or "nothing"


def clock_of(netlist, flop, cache):
    """Clock port and edge that reach a flop's clock pin through buffers, inverters and clock gates."""
    net = netlist.pins[flop].get("CLK")
    if net is None:
        raise TraceError(f"scan flop {netlist.describe(flop)} has no clock pin CLK connected")
    path = []
    while net not in cache:
        if net in netlist.input_ports:
            cache[net] = (netlist.input_ports[net], 0)
            break
        if any(step == net for step, _ in path):
            raise TraceError(f"the clock of {flop} loops through net {net}")
        found = driver(netlist, net, clock_driver)
        if found is None:
            loads = {(name, pin) for name, pin in netlist.net_pins.get(net, []) if pin in ("CLK", "A")}
            raise TraceError(f"the clock of {flop} comes from net {net}, driven by none of buffers, inverters, "
                             f"clock gates or input ports: {unknown_driver(netlist, net, loads)}")
        name = found[0]
        through = passing(netlist.cells[name])
        path.append((net, through[2] if through else 0))
        net = netlist.pins[name].get(through[0] if through else "CLK")
        if net is None:
            raise TraceError(f"the clock of {flop} passes {netlist.describe(name)}, whose input is not connected")

    port, inversions = cache[net]
    for step, flip in reversed(path):
        inversions += flip
        cache[step] = (port, inversions)
    return port, inversions


def trace(netlist, scan_in, scan_out):
    """Every chain from its scan_in bit to a scan_out bit, in shift order."""
    ins = sorted((bit for bit in netlist.inputs if bit.startswith(f"{scan_in}[")), key=lambda bit: int(bit[len(scan_in) + 1:-1]))
    outs = [bit for bit in netlist.outputs if bit.startswith(f"{scan_out}[")]
    if not ins or not outs:
        raise TraceError(f"{netlist.path} has no {scan_in if not ins else scan_out} port")
    flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    placed = {}
    ended = {}
    chains = []
    for port in ins:
        index = int(port[len(scan_in) + 1:-1])
        chain = {"index": index, "in": port, "members": [], "inversions": 0}
        net, where, flip = netlist.canonical.get(port, port), port, 0
        while True:
            try:
                ends, others = follow(netlist, net, scan_out)
            except TraceError as error:
                raise TraceError(f"chain {index} after {where}: {error}")
            if not ends:
                raise TraceError(f"chain {index} ends after {where} at net {net}, which reaches no scan input and no "
                                 f"{scan_out} port; its loads: {'; '.join(others[:4]) or 'none'}")
            if len(ends) > 1:
                names = ", ".join(name for _, name, _ in ends[:4])
                raise TraceError(f"chain {index} branches after {where} to {len(ends)} ends: {names}")
            kind, name, inversions = ends[0]
            flip += inversions
            if flip % 2:
                raise TraceError(f"chain {index} passes an odd number of inversions ({flip}) between {where} and {name}; "
                                 f"the chain file holds no polarity for each flop")
            chain["inversions"] += flip
            if kind == "port":
                if name in ended:
                    raise TraceError(f"chains {ended[name]} and {index} both end at {name}")
                ended[name] = index
                chain["out"] = name
                break
            if name in placed:
                other, position = placed[name]
                if other == index:
                    raise TraceError(f"chain {index} loops after {where} back to {name}, its position {position}")
                raise TraceError(f"chain {index} reaches {name} after {where}, which is at position {position} of chain {other}")
            chain["members"].append(name)
            placed[name] = (index, len(chain["members"]))
            outputs = [pin for pin in FLOP_OUTPUTS if netlist.pins[name].get(pin) is not None]
            if not outputs:
                raise TraceError(f"chain {index} stops at {netlist.describe(name)}, whose outputs are not connected")
            onward = [pin for pin in outputs if follow(netlist, netlist.pins[name][pin], scan_out)[0]]
            if len(onward) > 1:
                raise TraceError(f"chain {index} leaves {name} from both Q and Q_N")
            pin = (onward or outputs)[0]
            net, where, flip = netlist.pins[name][pin], name, FLOP_OUTPUTS[pin]
        chains.append(chain)

    missing = sorted(set(outs) - set(ended))
    if missing:
        raise TraceError(f"no chain ends at {', '.join(missing)}")
    unplaced = sorted(flops - set(placed))
    if unplaced:
        first = unplaced[0]
        scan_net = netlist.pins[first].get(SCAN_INPUT)
        source = "not connected" if scan_net is None else \
            f"net {scan_net}: {unknown_driver(netlist, scan_net, {(first, SCAN_INPUT)})}"
        raise TraceError(f"{len(unplaced)} scan flops are in no chain, first {first}, whose {SCAN_INPUT} is {source}")
    return chains


def clocks(netlist, chains):
    """Each chain's clock port and edge, the same for all its flops."""
    cache = {}
    for chain in chains:
        seen = {}
        for name in chain["members"]:
            port, inversions = clock_of(netlist, name, cache)
            seen.setdefault((port, "fall" if inversions % 2 else "rise"), name)
        if len(seen) > 1:
            found = ", ".join(f"{port} {edge} at {name}" for (port, edge), name in seen.items())
            raise TraceError(f"chain {chain['index']} has flops on more than one clock or edge: {found}")
        chain["clock"], chain["edge"] = next(iter(seen))


def write(chains, netlist, output):
    lines = [
        f"# {netlist.top} scan chains of {Path(netlist.path).name}, written by scripts/scan_chain_file.py",
        "# position 1 takes scan_in; after L shift pulses the first bit shifted in sits at position L, next to scan_out",
    ]
    for chain in chains:
        lines.append(f"chain {chain['index']} in {chain['in']} out {chain['out']} clock {chain['clock']} "
                     f"edge {chain['edge']} length {len(chain['members'])} inversions {chain['inversions']}")
        lines += [f"{position} {name} {SCAN_INPUT}" for position, name in enumerate(chain["members"], start=1)]
    output = Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    partial = output.with_name(output.name + ".partial")
    partial.write_text("\n".join(lines) + "\n")
    os.replace(partial, output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat placed or routed Verilog netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        chains = trace(netlist, args.scan_in, args.scan_out)
        clocks(netlist, chains)
    except (TraceError, OSError) as error:
        print(f"scan chain file: {error}", file=sys.stderr)
        return 1

    write(chains, netlist, args.output)
    flops = sum(len(chain["members"]) for chain in chains)
    print(f"scan chain file: {len(chains)} chains, {flops} flops, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
