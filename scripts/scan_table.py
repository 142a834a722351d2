#!/usr/bin/env python3
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KINDS = [
    ("buffer", re.compile(r"BUFx\w+|HB\dxp67")),
    ("inverter", re.compile(r"INVx\w+|CKINVDCx\w+")),
    ("gate", re.compile(r"ICGx\w+")),
    ("scan", re.compile(r"SDFHx\d")),
    ("flop", re.compile(r"DFFHQNx\d")),
    ("mux", re.compile(r"AO22x\d")),
]
PARTNER = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}
OTHER_PAIR = {"A1": ("B1", "B2"), "A2": ("B1", "B2"), "B1": ("A1", "A2"), "B2": ("A1", "A2")}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class TraceError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def show(net):
    base, index = net
    return plain(base) if index is None else f"{plain(base)}[{index}]"


def identifier(token):
    # an escaped name that is a plain identifier is that identifier
    if token.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", token[1:]):
        return token[1:]
    return token


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        self.module = None
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)
        if self.module is None:
            raise TraceError(f"{path} holds no module")

    def bits(self, tokens):
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
                continue
            if token[0].isdigit():
                nets.append(None)
                position += 1
                continue
            base = identifier(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                close = tokens.index("]", position)
                inside = tokens[position + 2:close]
                if ":" in inside:
                    high, low = int(inside[0]), int(inside[2])
                    step = -1 if high >= low else 1
                    nets += [(base, index) for index in range(high, low + step, step)]
                else:
                    nets.append((base, int(inside[0])))
                position = close + 1
            else:
                if base in self.ranges:
                    high, low = self.ranges[base]
                    step = -1 if high >= low else 1
                    nets += [(base, index) for index in range(high, low + step, step)]
                else:
                    nets.append((base, None))
                position += 1
        return nets

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            self.module = plain(tokens[1])
        elif head in ("input", "output", "inout", "wire"):
            names = tokens[1:]
            width = None
            if names and names[0] == "[":
                close = names.index("]")
                width = (int(names[1]), int(names[3]))
                names = names[close + 1:]
            for name in names:
                if name == ",":
                    continue
                base = identifier(name)
                if width:
                    self.ranges[base] = width
                if head == "wire":
                    continue
                nets = self.bits([name])
                if head == "input":
                    self.inputs.update(nets)
                    for net in nets:
                        self.drivers[net].append(("port", show(net)))
                else:
                    self.outputs.update(nets)
        elif head == "assign":
            equal = tokens.index("=")
            targets = self.bits(tokens[1:equal])
            sources = self.bits(tokens[equal + 1:])
            if len(targets) != len(sources):
                raise TraceError(f"assign of unequal widths: {' '.join(tokens)}")
            for target, source in zip(targets, sources):
                name = f"assign {show(target)}"
                self.cells[name] = "assign"
                self.pins[name] = {"Y": target}
                self.drivers[target].append((name, "Y"))
                if source is not None:
                    self.pins[name]["A"] = source
                    self.loads[source].append((name, "A"))
        else:
            self.instance(tokens)

    def instance(self, tokens):
        cell = tokens[0]
        position = 1
        if tokens[position] == "#":
            depth = 0
            while True:
                position += 1
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                if depth == 0:
                    break
            position += 1
        name = plain(tokens[position])
        connections = tokens[position + 1:]
        if connections[:1] != ["("] or (len(connections) > 2 and connections[1] != "."):
            raise TraceError(f"instance {name} of {cell} is not connected by pin names")
        self.cells[name] = cell
        pins = self.pins[name] = {}
        standard = FLAVOUR.search(cell) is not None
        position = 1
        while position < len(connections) - 1:
            if connections[position] != ".":
                position += 1
                continue
            pin = connections[position + 1]
            depth = 0
            end = position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(connections[end], 0)
                if depth == 0:
                    break
                end += 1
            nets = [net for net in self.bits(connections[position + 3:end]) if net is not None]
            if nets:
                pins[pin] = nets[0]
            for net in nets:
                if standard and pin in OUTPUT_PINS:
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
            position = end + 1

    def kind(self, name):
        cell = self.cells[name]
        if cell == "assign":
            return "buffer"
        if not FLAVOUR.search(cell):
            return "other"
        base = FLAVOUR.sub("", cell)
        for kind, pattern in KINDS:
            if pattern.fullmatch(base):
                return kind
        return "other"


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clocks = {}
        self.placed = {}
        self.enable = self.polarities(("scan_en", None))

    def polarities(self, start):
        polarity = {start: 0}
        stack = [start]
        while stack:
            net = stack.pop()
            for name, pin in self.netlist.loads[net]:
                kind = self.netlist.kind(name)
                if kind in ("buffer", "inverter") and pin == "A" and "Y" in self.netlist.pins[name]:
                    output = self.netlist.pins[name]["Y"]
                    if output not in polarity:
                        polarity[output] = polarity[net] ^ (kind == "inverter")
                        stack.append(output)
        return polarity

    def forward(self, start, parity, origin):
        netlist = self.netlist
        reached = {}
        others = set()
        seen = {}
        stack = [(start, parity)]
        while stack:
            net, parity = stack.pop()
            if net in seen:
                if seen[net] != parity:
                    raise TraceError(f"the scan path from {origin} meets net {show(net)} in both polarities")
                continue
            seen[net] = parity
            if net in netlist.outputs and net[0] == "scan_out":
                reached[show(net)] = parity
            for name, pin in netlist.loads[net]:
                kind = netlist.kind(name)
                if kind in ("buffer", "inverter") and pin == "A":
                    if "Y" in netlist.pins[name]:
                        stack.append((netlist.pins[name]["Y"], parity ^ (kind == "inverter")))
                elif kind == "scan" and pin == "SI":
                    reached[name] = parity
                elif kind == "mux" and pin in PARTNER:
                    select = netlist.pins[name].get(PARTNER[pin])
                    if self.enable.get(select) == 0:
                        flop, flop_parity = self.through_mux(name, pin, parity, origin)
                        reached[flop] = flop_parity
                elif pin == "SI":
                    raise TraceError(f"the scan path from {origin} reaches {name}, of kind "
                                     f"{netlist.cells[name]}, which is no known scan flop")
                elif kind == "other":
                    others.add(netlist.cells[name])
        return reached, others

    def through_mux(self, mux, pin, parity, origin):
        netlist = self.netlist
        if not any(self.enable.get(netlist.pins[mux].get(other)) == 1 for other in OTHER_PAIR[pin]):
            raise TraceError(f"{mux} takes the scan path from {origin} with scan_en but its other "
                             f"input pair has no inverted scan_en")
        flops = {}
        stack = [(netlist.pins[mux]["Y"], parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, load_pin in netlist.loads[net]:
                kind = netlist.kind(name)
                if kind in ("buffer", "inverter") and load_pin == "A":
                    stack.append((netlist.pins[name]["Y"], parity ^ (kind == "inverter")))
                elif kind == "flop" and load_pin == "D":
                    flops[name] = parity
        if len(flops) != 1:
            raise TraceError(f"scan mux {mux} after {origin} drives the D pin of {len(flops)} "
                             f"flops ({', '.join(sorted(flops)) or 'none'}), not one")
        return next(iter(flops.items()))

    def clock(self, flop):
        netlist = self.netlist
        net = netlist.pins[flop].get("CLK")
        path = []
        parity = 0
        while True:
            if net is None:
                raise TraceError(f"the clock of {flop} is unconnected")
            if net in self.clocks:
                port, rest = self.clocks[net]
                parity ^= rest
                break
            if net in netlist.inputs:
                port, parity = show(net), parity
                break
            path.append((net, parity))
            drivers = netlist.drivers.get(net, [])
            if len(drivers) != 1:
                raise TraceError(f"the clock of {flop} has {len(drivers)} drivers on net {show(net)}")
            name, _ = drivers[0]
            kind = netlist.kind(name)
            if kind in ("buffer", "inverter"):
                net = netlist.pins[name].get("A")
                parity ^= kind == "inverter"
            elif kind == "gate":
                net = netlist.pins[name].get("CLK")
            else:
                raise TraceError(f"the clock of {flop} passes {name}, of kind {netlist.cells[name]}, "
                                 f"which is no buffer, inverter or clock gate")
        for step, step_parity in path:
            self.clocks[step] = (port, parity ^ step_parity)
        return port, parity

    def chain(self, index):
        netlist = self.netlist
        start = ("scan_in", index)
        if start not in netlist.inputs:
            raise TraceError(f"the netlist has no port scan_in[{index}]")
        net, parity, origin = start, 0, f"scan_in[{index}]"
        positions = []
        while True:
            reached, others = self.forward(net, parity, origin)
            if not reached:
                kinds = ", ".join(sorted(others)[:8]) or "none"
                raise TraceError(f"the scan path from {origin} reaches no scan input and no scan_out "
                                 f"port (cells of other kinds on it: {kinds})")
            if len(reached) > 1:
                raise TraceError(f"the scan path from {origin} forks to {', '.join(sorted(reached))}")
            end, parity = next(iter(reached.items()))
            if end.startswith("scan_out["):
                if end != f"scan_out[{index}]":
                    raise TraceError(f"chain {index} ends at {end}, not at scan_out[{index}]")
                return positions, end, parity
            if end in self.placed:
                raise TraceError(f"{end} is reached a second time, from {origin}")
            if netlist.kind(end) == "scan":
                enable = netlist.pins[end].get("SE")
                if self.enable.get(enable) != 0:
                    raise TraceError(f"the SE pin of {end} is not on the scan_en tree")
            self.placed[end] = (index, len(positions))
            positions.append((end, parity))
            output = netlist.pins[end].get("QN")
            if output is None:
                raise TraceError(f"the QN pin of {end} is unconnected")
            net, parity, origin = output, parity ^ 1, end

    def table(self):
        chains = []
        for index in range(CHAINS):
            positions, end, parity = self.chain(index)
            clocks = {self.clock(flop) for flop, _ in positions}
            if len(clocks) != 1:
                names = ", ".join(f"{port}{' inverted' if inverted else ''}" for port, inverted in sorted(clocks))
                raise TraceError(f"chain {index} has flops on more than one clock: {names}")
            port, inverted = clocks.pop()
            if inverted:
                raise TraceError(f"chain {index} is clocked by the inverse of {port}")
            chains.append((index, port, end, parity, positions))
        stray = sorted(name for name in self.netlist.cells
                       if self.netlist.kind(name) == "scan" and name not in self.placed)
        if stray:
            raise TraceError(f"{len(stray)} scan flops are on no chain, first {', '.join(stray[:5])}")
        return chains


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_table.py NETLIST OUT")
    netlist_path, out_path = sys.argv[1:]
    try:
        netlist = Netlist(netlist_path)
        chains = Tracer(netlist).table()
    except (TraceError, OSError, ValueError) as error:
        print(f"scan_table: error: {error}", file=sys.stderr)
        sys.exit(1)

    lines = [f"# generated by scripts/scan_table.py from {Path(netlist_path).name} (module "
             f"{netlist.module}), not to be edited by hand"]
    for index, clock, end, parity, positions in chains:
        lines.append(f"chain {index} scan_in scan_in[{index}] scan_out {end} clock {clock} "
                     f"length {len(positions)} inverted {parity}")
        lines += [f"{position} {name} {inverted}" for position, (name, inverted) in enumerate(positions)]
    out = Path(out_path)
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_name(out.name + ".partial")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(out)
    registers = sum(len(chain[4]) for chain in chains)
    print(f"scan_table: {registers} registers in {len(chains)} chains of {netlist_path}, written to {out_path}")


if __name__ == "__main__":
    main()
