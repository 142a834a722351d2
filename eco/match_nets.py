#!/usr/bin/env python3
"""Find nets of a placed netlist that carry given functions of its registers and ports.

Each target is a Boolean expression over register states ({u_csr.inj_enable_q}) and ports
({core_rst_n}). Registers and ports get the same random words in the netlist, its
combinational cells are evaluated from their Liberty functions, and a net matches a target
when its word equals the target's word or its complement. The match is only a candidate:
the sign-off's equivalence check proves the patched layout against the new RTL.
"""
import argparse
import glob
import gzip
import random
import re
import sys

WORDS = 4096


def read_functions(pattern):
    functions = {}
    for path in glob.glob(pattern):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = cell.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                found = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if found:
                    pins[pin.group(1)] = found.group(1)
            functions[cell.group(1)] = pins
    return functions


def to_python(expression):
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    expression = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", expression)
    return expression


def read_netlist(path):
    text = open(path).read()
    module = text[text.find("module"):]
    cells = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module, re.S | re.M):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="glob of Liberty files")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    cells = read_netlist(args.netlist)
    rng = random.Random(args.seed)
    mask = (1 << WORDS) - 1

    # drivers and register states
    driver = {}
    states = {}
    for name, (master, pins) in cells.items():
        outputs = functions.get(master)
        sequential = outputs is None or not outputs or master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram"))
        for pin, net in pins.items():
            if sequential:
                if pin in ("Q", "QN") or pin.startswith("rd_out"):
                    register = re.sub(r"\$.*$", "", name)
                    if register not in states:
                        states[register] = rng.getrandbits(WORDS)
                    value = states[register] if pin != "QN" else ~states[register] & mask
                    driver[net] = ("value", value, register, pin != "QN")
            elif pin in outputs:
                driver[net] = ("cell", name, pin)

    values = {"1'b0": 0, "1'b1": mask}
    ports = {}

    def value_of(net, depth=0):
        if net in values:
            return values[net]
        source = driver.get(net)
        if source is None:
            if net not in ports:
                ports[net] = rng.getrandbits(WORDS)
            values[net] = ports[net]
            return values[net]
        if source[0] == "value":
            values[net] = source[1]
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            master, pins = cells[driver[top][1]]
            inputs = [pins[p] for p in pins if p not in functions[master]]
            waiting = [i for i in inputs if i not in values and driver.get(i, ("x",))[0] == "cell"]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {}
            for pin, pin_net in pins.items():
                if pin in functions[master]:
                    continue
                if pin_net in values:
                    scope[pin] = values[pin_net]
                elif driver.get(pin_net, ("x",))[0] == "value":
                    scope[pin] = values.setdefault(pin_net, driver[pin_net][1])
                else:
                    if pin_net not in ports:
                        ports[pin_net] = rng.getrandbits(WORDS)
                    scope[pin] = values.setdefault(pin_net, ports[pin_net])
            values[top] = eval(to_python(functions[master][driver[top][2]]), {}, scope) & mask
            stack.pop()
        return values[net]

    # targets and the cones to search
    searches = []
    targets = []
    for line in open(args.targets):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if line.startswith("search "):
            searches.append(line.split(None, 1)[1].strip())
        else:
            name, expression = line.split("=", 1)
            targets.append((name.strip(), expression.strip()))

    def state_word(token):
        token = token.strip()
        if token in states:
            return states[token]
        if token in ports or token not in driver:
            if token not in ports:
                ports[token] = rng.getrandbits(WORDS)
            values.setdefault(token, ports[token])
            return ports[token]
        raise SystemExit(f"match: {token} is neither a register nor a port")

    candidates = []
    seen = set()
    for pattern in searches:
        register, pin = pattern.rsplit("/", 1)
        roots = [n for n in cells if re.sub(r"\$.*$", "", n) == register]
        if not roots:
            raise SystemExit(f"match: no register {register}")
        for root in roots:
            queue = [cells[root][1][pin]]
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                candidates.append(net)
                source = driver.get(net)
                if source and source[0] == "cell":
                    master, pins = cells[source[1]]
                    queue.extend(n for p, n in pins.items() if p not in functions[master])

    def literals(expression):
        preferred = {}
        for part in expression.split("&"):
            found = re.fullmatch(r"\s*(!?)\{([^}]+)\}\s*", part)
            if found:
                preferred[found.group(2).strip()] = not found.group(1)
        return preferred

    def biased_words(preferred):
        # half the samples meet every literal but for zero, one or two flipped ones, so that
        # a conjunction of twenty literals is true often enough to tell nets apart
        names = sorted(preferred)
        words = {name: rng.getrandbits(WORDS) for name in names}
        for bit in range(0, WORDS, 2):
            flips = rng.choice((0, 0, 0, 1, 1, 2))
            flipped = set(rng.sample(names, min(flips, len(names))))
            for name in names:
                value = preferred[name] != (name in flipped)
                if value:
                    words[name] |= 1 << bit
                else:
                    words[name] &= ~(1 << bit)
        return words

    base_states = dict(states)
    status = 0
    with open(args.out, "w") as out:
        for name, expression in targets:
            states.clear()
            states.update(base_states)
            values.clear()
            values.update({"1'b0": 0, "1'b1": mask})
            for token, word in biased_words(literals(expression)).items():
                if token in states:
                    states[token] = word
                else:
                    ports[token] = word
            for net, source in driver.items():
                if source[0] == "value":
                    register = source[2]
                    driver[net] = ("value", states[register] if source[3] else ~states[register] & mask, register, source[3])
            python = re.sub(r"\{([^}]+)\}", lambda m: f"word({m.group(1)!r})", expression)
            python = python.replace("!", "~").replace("&&", "&").replace("||", "|")
            target = eval(python, {"word": state_word}) & mask
            if target in (0, mask):
                print(f"match {name}: the samples never change the target")
                status = 1
                continue
            found = []
            for net in candidates:
                word = value_of(net)
                if word == target:
                    found.append((net, "true"))
                elif word == ~target & mask:
                    found.append((net, "inverted"))
            if not found:
                print(f"match {name}: no net carries it")
                status = 1
                continue
            found.sort(key=lambda item: item[1] != "true")
            net, polarity = found[0]
            print(f"match {name}: {net} ({polarity}), {len(found)} candidates: {' '.join(n for n, _ in found[:6])}")
            out.write(f"set anchor({name}) [list {{{net}}} {polarity}]\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
