#!/usr/bin/env python3
"""Traces every scan chain of a gate netlist from scan_in to scan_out."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[(){},;.\[\]:=#]")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
INVERTING = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF[HL]")
FLOP = re.compile(r"^(SDF|DFF)")
RESET_FLOP = re.compile(r"^DFFASR")
SCAN_GATE = re.compile(r"^NAND2")
CLOCK_GATE = re.compile(r"^ICG")
CHAINS = 4
CHAIN_CLOCKS = {0: "clk", 1: "clk", 2: "clk", 3: "ring_clk"}


class TraceError(Exception):
    pass


# structural Verilog

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse_verilog(text):
    tokens = tokenize(text)
    position = 0
    modules = {}

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise TraceError("netlist ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise TraceError(f"netlist: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def parse_range():
        take("[")
        msb = int(take())
        lsb = msb
        if peek() == ":":
            take(":")
            lsb = int(take())
        take("]")
        return msb, lsb

    def parse_expression():
        if peek() == "{":
            take("{")
            parts = [parse_expression()]
            while peek() == ",":
                take(",")
                parts.append(parse_expression())
            take("}")
            return ("concat", parts)
        name = take()
        if peek() == "[":
            return ("select", name, parse_range())
        return ("name", name)

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        take("(")
        while peek() != ")":
            take()
        take(")")
        take(";")
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                span = parse_range() if peek() == "[" else None
                names = [take()]
                while peek() == ",":
                    take(",")
                    names.append(take())
                take(";")
                for name in names:
                    if span is not None:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                target = parse_expression()
                take("=")
                source = parse_expression()
                take(";")
                module.assigns.append((target, source))
            else:
                instance = take()
                if peek() == "#":
                    raise TraceError(f"netlist: parameterized instance {instance}")
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = parse_expression() if peek() != ")" else None
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((keyword, instance, pins))
        modules[module.name] = module
    return modules


def expand(module, expression):
    """Bits of an expression, most significant first."""
    if expression is None:
        return []
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expand(module, part)]
    if kind == "select":
        name, (msb, lsb) = expression[1], expression[2]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    name = expression[1]
    constant = re.match(r"^(\d*)'[sS]?([bB])([01xXzZ_]+)$", name)
    if constant:
        digits = constant.group(3).replace("_", "")
        width = int(constant.group(1) or len(digits))
        digits = digits.rjust(width, digits[0] if digits[0] in "xXzZ" else "0")[-width:]
        return [f"1'b{digit.lower()}" for digit in digits]
    if re.match(r"^\d*'", name):
        raise TraceError(f"netlist: constant {name} is not binary")
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def port_bits(module, port):
    return expand(module, ("name", port))


# cell pin directions

def cell_ports(path):
    """Ports of every model in a file, ANSI or not, as (direction, range)."""
    with open(path) as handle:
        tokens = tokenize(handle.read())
    ports = {}
    current = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "module":
            current = ports.setdefault(tokens[position], {})
            position += 1
        elif token == "endmodule":
            current = None
        elif token in ("input", "output", "inout") and current is not None:
            while tokens[position] in ("reg", "wire", "logic", "signed"):
                position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                current[tokens[position]] = (token, span)
                position += 1
                if tokens[position] == "," and re.match(r"^[A-Za-z_\\]", tokens[position + 1]) \
                        and tokens[position + 1] not in ("input", "output", "inout"):
                    position += 1
                    continue
                break
    return ports


def module_ports(module):
    return {port: (direction, module.ranges.get(port)) for port, direction in module.ports.items()}


# connectivity of one module

class Connectivity:
    def __init__(self, module, directions, submodules):
        self.module = module
        self.parent = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.cells = {}

        for target, source in module.assigns:
            left, right = expand(module, target), expand(module, source)
            if len(left) != len(right):
                raise TraceError(f"{module.name}: assign widths differ")
            for a, b in zip(left, right):
                self.union(a, b)

        for cell, instance, connections in module.instances:
            self.cells[instance] = cell
            if cell in submodules:
                ports = module_ports(submodules[cell])
            elif cell in directions:
                ports = directions[cell]
            else:
                raise TraceError(f"{module.name}: no pin directions for cell {cell}")
            pin_directions = {}
            pin_bits = {}
            for port, (direction, span) in ports.items():
                bits = [port]
                if span is not None:
                    step = -1 if span[0] >= span[1] else 1
                    bits = [f"{port}[{index}]" for index in range(span[0], span[1] + step, step)]
                pin_bits[port] = bits
                for bit in bits:
                    pin_directions[bit] = direction
            pins = {}
            for pin, expression in connections.items():
                name = pin[1:] if pin.startswith("\\") else pin
                nets = expand(module, expression)
                if name in pin_bits:
                    bits = pin_bits[name]
                elif name in pin_directions:
                    bits = [name]
                else:
                    raise TraceError(f"{module.name}: {cell} has no pin {name}")
                if nets and len(nets) != len(bits):
                    raise TraceError(f"{module.name}: {instance} pin {name} width differs")
                for bit, net in zip(bits, nets):
                    pins[bit] = net
            self.pins[instance] = pins
            for bit, net in pins.items():
                if pin_directions.get(bit) == "output":
                    self.drivers.setdefault(self.find(net), []).append((instance, bit))
                else:
                    self.loads.setdefault(self.find(net), []).append((instance, bit))

        self.port_nets = {}
        for port, direction in module.ports.items():
            for bit in port_bits(module, port):
                self.port_nets[self.find(bit)] = (bit, direction)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def net(self, instance, pin):
        net = self.pins[instance].get(pin)
        return None if net is None else self.find(net)

    def loads_of(self, net):
        return self.loads.get(self.find(net), [])

    def driver_of(self, net):
        net = self.find(net)
        if net in self.port_nets and self.port_nets[net][1] == "input":
            return ("port", self.port_nets[net][0])
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise TraceError(f"{self.module.name}: net {net} has {len(drivers)} drivers")
        return ("cell",) + drivers[0] if drivers else None


def output_pin(cell, directions):
    outputs = [pin for pin, (direction, _) in directions.get(cell, {}).items() if direction == "output"]
    return outputs[0] if len(outputs) == 1 else None


# clocks

def clock_source(connectivity, directions, net, sink):
    """Port that a clock net comes from, and whether it arrives inverted."""
    inverted = False
    if net is None:
        return f"open clock pin of {sink}", inverted
    for _ in range(10000):
        source = connectivity.driver_of(net)
        if source is None:
            return f"undriven net {net}", inverted
        if source[0] == "port":
            return source[1], inverted
        _, instance, pin = source
        cell = connectivity.cells[instance]
        if PASS_THROUGH.match(cell):
            inverted ^= bool(INVERTING.match(cell))
            net = connectivity.net(instance, "A")
        elif CLOCK_GATE.match(cell):
            net = connectivity.net(instance, "CLK")
        else:
            return f"{cell} {instance}", inverted
        if net is None:
            return f"open input of {instance}", inverted
    raise TraceError("clock trace does not end")


# chains

def on_scan_enable(connectivity, net):
    """Whether a net is scan_en, through buffers."""
    for _ in range(10000):
        source = connectivity.driver_of(net) if net is not None else None
        if source is None:
            return False
        if source[0] == "port":
            return source[1] == "scan_en"
        _, instance, _ = source
        if not PASS_THROUGH.match(connectivity.cells[instance]) or INVERTING.match(connectivity.cells[instance]):
            return False
        net = connectivity.net(instance, "A")
    raise TraceError("scan_en trace does not end")


def gated_flop(connectivity, instance, pin):
    """The reset flop behind a scan gate, a NAND2 of scan_en and the chain,
    directly or through buffers."""
    cell = connectivity.cells[instance]
    if not SCAN_GATE.match(cell):
        return None
    others = [other for other in connectivity.pins[instance] if other not in (pin, "Y")]
    if len(others) != 1 or not on_scan_enable(connectivity, connectivity.net(instance, others[0])):
        return None
    # hold repair may put buffers between the gate and the flop
    frontier = [connectivity.net(instance, "Y")]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, load_pin in connectivity.loads_of(net):
            load_cell = connectivity.cells[load]
            if RESET_FLOP.match(load_cell) and load_pin == "D":
                return load
            if PASS_THROUGH.match(load_cell) and not INVERTING.match(load_cell) and load_pin == "A":
                frontier.append(connectivity.net(load, "Y"))
    return None


def scan_loads(connectivity, directions, net, submodules, scan_outputs):
    """Scan loads reached from a net through buffers and inverters. A reset
    flop is reached through its scan gate, which inverts in shift, or as a
    second stage through its D."""
    found = []
    frontier = [(connectivity.find(net), 0, 0)]
    seen = set()
    while frontier:
        current, parity, buffers = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in connectivity.port_nets:
            bit, direction = connectivity.port_nets[current]
            if direction == "output" and bit in scan_outputs:
                found.append(("port", bit, None, parity, buffers))
        for instance, pin in connectivity.loads_of(current):
            cell = connectivity.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, cell, parity, buffers))
            elif RESET_FLOP.match(cell) and pin == "D":
                found.append(("flop", instance, cell, parity, buffers))
            elif flop := gated_flop(connectivity, instance, pin):
                found.append(("flop", flop, connectivity.cells[flop], parity ^ 1, buffers))
            elif cell in submodules and re.match(r"^scan_in\[\d+\]$", pin):
                found.append(("tile", instance, pin, parity, buffers))
            elif PASS_THROUGH.match(cell) and pin == "A":
                following = connectivity.net(instance, output_pin(cell, directions) or "Y")
                if following is not None:
                    frontier.append((following, parity ^ bool(INVERTING.match(cell)), buffers + 1))
    return found


def trace_level(connectivity, directions, submodules, sub_chains):
    module = connectivity.module
    scan_inputs = [f"scan_in[{chain}]" for chain in range(CHAINS)]
    scan_outputs = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    problems = []
    chains = []
    owner = {}

    for chain in range(CHAINS):
        net = connectivity.find(scan_inputs[chain])
        flops = 0
        inversions = 0
        buffers = 0
        clocks = {}
        tiles = []
        edges = set()
        result = {"chain": chain, "ok": False}
        while True:
            loads = scan_loads(connectivity, directions, net, submodules, scan_outputs)
            if len(loads) != 1:
                where = f"after {flops} flops at net {net}"
                if not loads:
                    problems.append(f"chain {chain}: cut {where}, no scan load or scan_out")
                else:
                    names = ", ".join(f"{kind} {name}" for kind, name, *_ in loads[:4])
                    problems.append(f"chain {chain}: branches {where} into {len(loads)} loads ({names})")
                break
            kind, name, detail, parity, path_buffers = loads[0]
            inversions += parity
            buffers += path_buffers
            if kind == "port":
                if name != scan_outputs[chain]:
                    problems.append(f"chain {chain}: ends at {name}")
                    break
                result["ok"] = True
                break
            key = name if kind == "flop" else f"{name}:{detail}"
            if key in owner:
                problems.append(f"chain {chain}: reaches {key} again, already on chain {owner[key]}")
                break
            owner[key] = chain
            if kind == "flop":
                flops += 1
                inversions += 1
                source, inverted = clock_source(connectivity, directions, connectivity.net(name, "CLK"), name)
                clocks[source] = clocks.get(source, 0) + 1
                edges.add("falling" if inverted ^ detail.startswith("SDFL") else "rising")
                net = connectivity.net(name, "QN")
            else:
                index = int(re.search(r"\d+", detail).group())
                cell = connectivity.cells[name]
                inner = sub_chains[cell][index]
                flops += inner["length"]
                inversions += inner["inversions"]
                buffers += inner["buffers"]
                edges.update(inner["edges"])
                for inner_clock, count in inner["clocks"].items():
                    source, inverted = clock_source(connectivity, directions,
                                                    connectivity.pins[name].get(inner_clock), name)
                    clocks[source] = clocks.get(source, 0) + count
                    if inverted:
                        edges.add("falling")
                tiles.append(f"{name}:{index}")
                net = connectivity.net(name, f"scan_out[{index}]")
            if net is None:
                problems.append(f"chain {chain}: output of {name} is open")
                break
        result.update(length=flops, inversions=inversions, buffers=buffers, clocks=clocks,
                      edges=sorted(edges), tiles=tiles)
        chains.append(result)

    # every flop and every tile on the chains
    every_flop = [instance for cell, instance, _ in module.instances if FLOP.match(cell)]
    stray = [instance for instance in every_flop if instance not in owner]
    if stray:
        problems.append(f"{len(stray)} of {len(every_flop)} flops are on no chain ({', '.join(stray[:3])}, ...)")
    tile_names = [instance for cell, instance, _ in module.instances if cell in submodules]
    for result in chains:
        passed = [entry.split(":")[0] for entry in result["tiles"]]
        missing = [name for name in tile_names if name not in passed]
        if missing:
            problems.append(f"chain {result['chain']}: misses {len(missing)} tiles ({missing[0]} first)")
        if len(set(passed)) != len(passed):
            problems.append(f"chain {result['chain']}: passes a tile twice")

    # tile chain c within chain c, lane by lane from scan_in to scan_out
    for result in chains:
        lanes = [int(re.search(r"\d+", entry).group()) for entry in result["tiles"]]
        inner = {int(entry.rsplit(":", 1)[1]) for entry in result["tiles"]}
        if lanes != sorted(lanes):
            problems.append(f"chain {result['chain']}: tiles in lane order {lanes}")
        if inner - {result["chain"]}:
            problems.append(f"chain {result['chain']}: runs through tile chains {sorted(inner)}")

    # one clock and one edge a chain, as the specification assigns them
    for result in chains:
        if len(result["clocks"]) != 1:
            problems.append(f"chain {result['chain']}: flops on {len(result['clocks'])} clocks {result['clocks']}")
        elif result["length"] and next(iter(result["clocks"])) != CHAIN_CLOCKS[result["chain"]]:
            problems.append(f"chain {result['chain']}: on {next(iter(result['clocks']))}, "
                            f"not {CHAIN_CLOCKS[result['chain']]}")
        if result["edges"] != ["rising"]:
            problems.append(f"chain {result['chain']}: clock edges {result['edges']}")
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--json", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--top", required=True, help="module to trace")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    directions = {}
    try:
        for path in args.cells:
            directions.update(cell_ports(path))
        for path in args.netlists:
            with open(path) as handle:
                modules.update(parse_verilog(handle.read()))
    except TraceError as error:
        sys.exit(f"scan_shift_trace: {error}")
    if args.top not in modules:
        sys.exit(f"scan_shift_trace: no module {args.top} in {' '.join(args.netlists)}")

    # tiles first, so that the top can take their chains as single segments
    traced = {}
    failed = False
    order = [name for name in modules if name != args.top] + [args.top]
    for name in order:
        submodules = {sub: modules[sub] for sub in traced}
        if failed:
            print(f"{name}: not traced, as a module inside it failed")
            continue
        try:
            connectivity = Connectivity(modules[name], directions, submodules)
            chains, problems = trace_level(connectivity, directions, submodules, traced)
        except TraceError as error:
            chains, problems = [], [str(error)]
        traced[name] = chains
        print(f"{name}: scan chains from the netlist")
        print("chain  length  inversions  polarity     clock  repeaters  tiles")
        for result in chains:
            clock = ",".join(result["clocks"]) or "-"
            polarity = "inverted" if result["inversions"] % 2 else "true"
            print(f"{result['chain']:>5}  {result['length']:>6}  {result['inversions']:>10}  {polarity:>8}  "
                  f"{clock:>8}  {result['buffers']:>9}  {len(result['tiles']):>5}")
        for problem in problems:
            print(f"TRACE FAIL {problem}")
        if problems:
            failed = True

    with open(args.json, "w") as handle:
        json.dump(traced, handle, indent=1)
    if failed:
        print("TRACE FAIL")
        sys.exit(1)
    with open(args.plusargs, "w") as handle:
        for result in traced[args.top]:
            chain = result["chain"]
            handle.write(f"+length{chain}={result['length']} +inversions{chain}={result['inversions']} "
                         f"+clock{chain}={next(iter(result['clocks']))}\n")
    print("TRACE PASS")


if __name__ == "__main__":
    main()
