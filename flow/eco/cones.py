#!/usr/bin/env python3
"""Functional patch of a placed database from a newly synthesized netlist.

Both netlists come as dumps of flow/eco/dump.tcl. Every net of both is
simulated on the same random values of the leaves (ports, register and macro
outputs, matched by name), so a net of the new netlist whose values equal
those of a database net needs no new logic. Changed endpoints get the cones of
the new netlist down to such nets, and database gates that then drive nothing
are removed. The equivalence check in sign-off proves the result.
"""

import argparse
import glob
import hashlib
import gzip
import re
import sys

import numpy as np

WORDS = 256
CLOCK_PINS = {"CLK", "clk"}
BUFFERS = re.compile(r"^(BUF|HB)")


# Cell functions from Liberty

def liberty_functions(files):
    functions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell", cell_match.end())
            body = text[cell_match.end(): end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
                functions[cell] = None
                continue
            pins = {}
            starts = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for index, pin in enumerate(starts):
                block = body[pin.end(): starts[index + 1].start() if index + 1 < len(starts) else len(body)]
                if re.search(r"direction\s*:\s*output", block):
                    found = re.search(r"function\s*:\s*\"([^\"]+)\"", block)
                    if found:
                        pins[pin.group(1)] = compile_function(found.group(1))
            functions[cell] = pins
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


def evaluate(node, inputs):
    kind = node[0]
    if kind == "pin":
        return inputs[node[1]]
    if kind == "const":
        return np.full(WORDS, ~np.uint64(0) if node[1] else np.uint64(0), dtype=np.uint64)
    if kind == "not":
        return ~evaluate(node[1], inputs)
    left = evaluate(node[1], inputs)
    right = evaluate(node[2], inputs)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Netlists

class Netlist:
    def __init__(self, path, functions):
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if net:
                        if direction == "INPUT":
                            self.driver[net] = ("port", name)
                        else:
                            self.loads.setdefault(net, []).append(("port", name))
                    continue
                name, master = fields[1], fields[2]
                pins = {}
                for index in range(3, len(fields), 3):
                    pin, direction, net = fields[index: index + 3]
                    pins[pin] = (direction, net)
                    if direction == "OUTPUT":
                        self.driver[net] = ("inst", name, pin)
                    else:
                        self.loads.setdefault(net, []).append(("inst", name, pin))
                self.insts[name] = (master, pins)
        self.functions = functions

    def is_leaf(self, name):
        return self.functions.get(self.insts[name][0]) is None

    def simulate(self, seed):
        self.values = {}
        for net in list(self.driver) + list(self.loads):
            self.value(net, seed)

    def value(self, net, seed):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = leaf_value(("net", current), seed)
                stack.pop()
                continue
            if source[0] == "port":
                self.values[current] = leaf_value(("port", source[1]), seed)
                stack.pop()
                continue
            _, name, pin = source
            master, pins = self.insts[name]
            if self.is_leaf(name):
                self.values[current] = leaf_value(("inst", name, pin), seed)
                stack.pop()
                continue
            missing = [pins[p][1] for p in pins if pins[p][0] != "OUTPUT" and pins[p][1] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[pins[p][1]] for p in pins if pins[p][0] != "OUTPUT"}
            for output, function in self.functions[master].items():
                if output in pins:
                    self.values[pins[output][1]] = evaluate(function, inputs)
            if current not in self.values:
                sys.exit(f"cones: no function for {master} pin {pin}")
            stack.pop()


# Each word of 64 patterns has its own share of ones at every leaf, so that
# conditions on many bits alike (no uncorrectable lane of 16, an empty buffer)
# occur too. With even shares alone such a net looked constant.
SHARES = np.resize(np.array([0.5, 0.02, 0.98, 0.1, 0.9, 0.3, 0.7, 0.5]), WORDS)
BIT_WEIGHTS = np.uint64(1) << np.arange(64, dtype=np.uint64)


def leaf_value(key, seed):
    digest = hashlib.sha256(repr((seed,) + key).encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    bits = generator.random((WORDS, 64)) < SHARES[:, None]
    return (bits.astype(np.uint64) * BIT_WEIGHTS).sum(axis=1, dtype=np.uint64)


def signature(values):
    return values.tobytes()


# Patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="dump of the database")
    parser.add_argument("--new", required=True, help="dump of the new netlist")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    functions = liberty_functions([f for pattern in args.liberty for f in glob.glob(pattern)])
    start = Netlist(args.start, functions)
    new = Netlist(args.new, functions)
    for netlist in (start, new):
        for name, (master, _) in netlist.insts.items():
            if master not in functions and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                functions[master] = None
    seed = "eco"
    start.simulate(seed)
    new.simulate(seed)

    constant_zero = np.zeros(WORDS, dtype=np.uint64).tobytes()
    constant_one = (~np.zeros(WORDS, dtype=np.uint64)).tobytes()

    by_signature = {}
    for net, values in start.values.items():
        by_signature.setdefault(signature(values), []).append(net)

    # A net is taken nearest its root, behind the port buffer of an input:
    # the hold and repair buffers further on carry the same values later.
    port_nets = {net for _, net in start.ports.values() if net}

    def buffer_depth(net):
        depth = 0
        source = start.driver.get(net)
        while source and source[0] == "inst" and BUFFERS.match(start.insts[source[1]][0]) and depth < 50:
            depth += 1
            pins = start.insts[source[1]][1]
            source = start.driver.get(next(n for p, (d, n) in pins.items() if d != "OUTPUT"))
        return depth

    def rank(net):
        return (net in port_nets, buffer_depth(net))

    def old_cone(net, depth=8):
        order = {}
        frontier = [net]
        for level in range(depth):
            following = []
            for current in frontier:
                if current in order:
                    continue
                order[current] = level
                source = start.driver.get(current)
                if source and source[0] == "inst" and not start.is_leaf(source[1]):
                    following += [n for p, (d, n) in start.insts[source[1]][1].items() if d != "OUTPUT"]
            frontier = following
        return order

    # Endpoints: register, clock-gate and macro inputs, and output ports
    changed = []
    for name, (master, pins) in new.insts.items():
        if not new.is_leaf(name):
            continue
        if name not in start.insts:
            sys.exit(f"cones: {name} is new; the patch adds no register")
        start_pins = start.insts[name][1]
        for pin, (direction, net) in pins.items():
            if direction == "OUTPUT" or pin in CLOCK_PINS:
                continue
            start_net = start_pins.get(pin, (None, None))[1]
            if start_net is None or signature(new.values[net]) != signature(start.values[start_net]):
                changed.append((("inst", name, pin), net, start_net))
    for name, (direction, net) in new.ports.items():
        if direction == "OUTPUT" and not name.startswith("scan_out"):
            start_net = start.ports[name][1]
            if signature(new.values[net]) != signature(start.values[start_net]):
                changed.append((("port", name), net, start_net))

    created = {}
    new_insts = []
    counter = [0]

    def resolve(net, preferred):
        key = signature(new.values[net])
        source = new.driver.get(net)
        constant = key in (constant_zero, constant_one)
        tie = source and source[0] == "inst" and new.insts[source[1]][0].startswith("TIE")
        if key in by_signature and (not constant or tie):
            candidates = by_signature[key]
            near = [n for n in candidates if n in preferred]
            if near:
                return min(near, key=preferred.get)
            return min(candidates, key=rank)
        if net in created:
            return created[net]
        if source is None or source[0] != "inst" or new.is_leaf(source[1]):
            sys.exit(f"cones: no database net carries {net}")
        _, name, output = source
        master, pins = new.insts[name]
        if BUFFERS.match(master):
            created[net] = resolve(next(n for p, (d, n) in pins.items() if d != "OUTPUT"), preferred)
            return created[net]
        counter[0] += 1
        label = f"{args.prefix}{counter[0]}"
        outputs = {p: f"{label}_{p}" for p, (d, _) in pins.items() if d == "OUTPUT"}
        for pin, value_net in outputs.items():
            created[pins[pin][1]] = value_net
        connections = {}
        for pin, (direction, input_net) in pins.items():
            if direction == "OUTPUT":
                connections[pin] = outputs[pin]
            else:
                connections[pin] = resolve(input_net, preferred)
        new_insts.append((label, master, connections))
        return created[net]

    reconnect = []
    for endpoint, net, start_net in changed:
        preferred = old_cone(start_net) if start_net else {}
        reconnect.append((endpoint, resolve(net, preferred)))

    # An AND2 whose only load is the OR input of an AO21 goes into an AO22,
    # which halves the 520 multiplexer bits of the write buffer's input register.
    uses = {}
    for label, master, connections in new_insts:
        for pin, net in connections.items():
            if pin != "Y":
                uses[net] = uses.get(net, 0) + 1
    for endpoint, net in reconnect:
        uses[net] = uses.get(net, 0) + 1
    cells = {label: (master, connections) for label, master, connections in new_insts}
    merged = set()
    for label, master, connections in new_insts:
        match = re.match(r"AO21x1_ASAP7_75t_(\w+)$", master)
        term = connections.get("B", "").removesuffix("_Y")
        if not match or term not in cells or uses.get(connections["B"]) != 1:
            continue
        term_master, term_connections = cells[term]
        if not term_master.startswith("AND2x2_"):
            continue
        cells[label] = (f"AO22x1_ASAP7_75t_{match.group(1)}", {
            "A1": connections["A1"], "A2": connections["A2"],
            "B1": term_connections["A"], "B2": term_connections["B"], "Y": connections["Y"]})
        merged.add(term)
    new_insts = [(label, *cells[label]) for label, _, _ in new_insts if label not in merged]

    # Database gates that drive nothing after the reconnection
    loads = {net: list(items) for net, items in start.loads.items()}
    for endpoint, net in reconnect:
        if endpoint[0] == "inst":
            old = start.insts[endpoint[1]][1].get(endpoint[2], (None, None))[1]
        else:
            old = start.ports[endpoint[1]][1]
        if old in loads:
            loads[old] = [item for item in loads[old] if item != endpoint]
    for _, _, connections in new_insts:
        for pin, net in connections.items():
            loads.setdefault(net, []).append(("new",))
    for endpoint, net in reconnect:
        loads.setdefault(net, []).append(endpoint)
    removed = []
    pending = [start.driver[net] for net in list(loads) if not loads[net] and net in start.driver]
    while pending:
        source = pending.pop()
        if source[0] != "inst" or source[1] in removed or start.is_leaf(source[1]):
            continue
        name = source[1]
        pins = start.insts[name][1]
        if any(loads.get(n) for p, (d, n) in pins.items() if d == "OUTPUT"):
            continue
        removed.append(name)
        for pin, (direction, net) in pins.items():
            if direction != "OUTPUT":
                loads[net] = [item for item in loads[net] if item != ("inst", name, pin)]
                if not loads[net] and net in start.driver:
                    pending.append(start.driver[net])

    with open(args.patch, "w") as handle:
        for label, master, connections in new_insts:
            fields = ["inst", label, master] + [x for pair in connections.items() for x in pair]
            handle.write("\t".join(fields) + "\n")
        for endpoint, net in reconnect:
            handle.write("\t".join(("connect",) + endpoint[1:] + (net,)) + "\n")
        for name in removed:
            handle.write(f"remove\t{name}\n")

    kinds = {}
    for endpoint, _, _ in changed:
        label = re.sub(r"\\?\[\d+\\?\]", "[]", endpoint[1]) + ("/" + endpoint[2] if endpoint[0] == "inst" else "")
        kinds[label] = kinds.get(label, 0) + 1
    print(f"cones: {len(changed)} changed endpoints, {len(new_insts)} cells added, {len(removed)} removed")
    for label, count in sorted(kinds.items()):
        print(f"  {count:5d} {label}")


if __name__ == "__main__":
    main()
