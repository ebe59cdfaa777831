# ------------------------------------------------------------------
# scan_chains.py
# Scan chain lengths traced through gate-level netlists
# ------------------------------------------------------------------

import argparse
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
MACRO_OUTPUTS = {"dout0", "dout1"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


class ChainError(Exception):
    pass


# ------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.loads = {}
        self.assigns = []

    def bits(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        found = []
        for name, kind in self.ports.items():
            if kind == direction:
                found.extend(self.bits(name))
        return found


class Tokens:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.items = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ChainError(f"netlist: expected {expected or 'a token'}, found {token}")
        self.position += 1
        return token

    def until(self, stop):
        while self.peek() != stop:
            self.take()
        self.take(stop)


def parse_range(tokens):
    tokens.take("[")
    high = int(tokens.take())
    tokens.take(":")
    low = int(tokens.take())
    tokens.take("]")
    return high, low


def parse_expression(tokens, module):
    """Bits of a connection, most significant first; a constant stays as written."""
    token = tokens.peek()
    if token == ")":
        return []
    if token == "{":
        tokens.take("{")
        bits = []
        while True:
            bits.extend(parse_expression(tokens, module))
            if tokens.take() == "}":
                return bits
    name = tokens.take()
    if "'" in name:
        width = int(name.split("'")[0])
        return [name] * width
    if tokens.peek() == "[":
        tokens.take("[")
        high = int(tokens.take())
        if tokens.peek() == ":":
            tokens.take(":")
            low = int(tokens.take())
            tokens.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        tokens.take("]")
        return [f"{name}[{high}]"]
    return module.bits(name)


def parse_module(tokens):
    module = Module(tokens.take())
    tokens.until(";")
    while True:
        keyword = tokens.take()
        if keyword == "endmodule":
            return module
        if keyword in ("input", "output", "inout", "wire"):
            vector = parse_range(tokens) if tokens.peek() == "[" else None
            while True:
                name = tokens.take()
                if vector:
                    module.vectors[name] = vector
                if keyword != "wire":
                    module.ports[name] = keyword
                if tokens.take() == ";":
                    break
        elif keyword == "assign":
            target = parse_expression(tokens, module)
            tokens.take("=")
            source = parse_expression(tokens, module)
            tokens.take(";")
            module.assigns.extend(zip(target, source))
        else:
            name = tokens.take()
            pins = {}
            tokens.take("(")
            while tokens.peek() == ".":
                tokens.take(".")
                pin = tokens.take()
                tokens.take("(")
                pins[pin] = parse_expression(tokens, module)
                tokens.take(")")
                if tokens.peek() == ",":
                    tokens.take(",")
            tokens.take(")")
            tokens.take(";")
            module.instances[name] = (keyword, pins)


def read_netlist(path):
    try:
        with open(path) as handle:
            tokens = Tokens(handle.read())
    except OSError as error:
        raise ChainError(f"cannot read {path}: {error.strerror}")
    modules = {}
    while tokens.peek() is not None:
        if tokens.take() == "module":
            module = parse_module(tokens)
            modules[module.name] = module
    if not modules:
        raise ChainError(f"{path} holds no module")
    return modules


# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

def pin_bits(pins, pin, bits):
    """Names the bits of a vector pin as PIN[index], the lowest bit last."""
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - offset}]", bit) for offset, bit in enumerate(bits)]


def connect(module, partitions):
    """Fills each net's loads: (instance, pin) pairs and ("assign", net) pairs."""
    module.pin_net = {}
    for name, (cell, pins) in module.instances.items():
        partition = partitions.get(cell)
        for pin, bits in pins.items():
            for bit_pin, net in pin_bits(pins, pin, bits):
                module.pin_net[(name, bit_pin)] = net
                if cell.startswith(CELL_PREFIX):
                    output = pin in CELL_OUTPUTS
                elif partition is not None:
                    output = partition.ports.get(pin) == "output"
                else:
                    output = pin in MACRO_OUTPUTS
                if not output:
                    module.loads.setdefault(net, []).append((name, bit_pin))
    for target, source in module.assigns:
        module.loads.setdefault(source, []).append(("assign", target))


def passing_cell(module, name):
    """A buffer, delay cell or inverter: one input A and one output X or Y."""
    cell, pins = module.instances[name]
    if not cell.startswith(CELL_PREFIX):
        return None
    connected = {pin for pin, bits in pins.items() if bits}
    if connected == {"A", "X"} or connected == {"A", "Y"}:
        output = "X" if "X" in connected else "Y"
        return module.pin_net[(name, output)], "inv" in cell[len(CELL_PREFIX):]
    return None


def next_links(module, net, outputs, partitions):
    """Scan inputs and scan_out ports that net reaches through buffers and inverters."""
    links, pending, seen = [], [(net, 0)], set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs and net.startswith("scan_out["):
            links.append(("port", net, inversions))
        for name, pin in module.loads.get(net, []):
            if name == "assign":
                pending.append((pin, inversions))
                continue
            cell, pins = module.instances[name]
            if pin == "SCD" and cell.startswith(CELL_PREFIX):
                links.append(("flop", name, inversions))
            elif cell in partitions and pin.startswith("scan_in["):
                links.append(("partition", (name, pin), inversions))
            else:
                passing = passing_cell(module, name)
                if passing:
                    pending.append((passing[0], inversions + passing[1]))
    return links


# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

def trace(module, index, partitions, segments, owner):
    """Length, inversion and own flops of the chain from scan_in[index] to scan_out[index]."""
    outputs = set(module.port_bits("output"))
    start = f"scan_in[{index}]"
    if start not in module.port_bits("input") or f"scan_out[{index}]" not in outputs:
        raise ChainError(f"chain {index}: no port pair scan_in[{index}], scan_out[{index}]")
    length, inversions, flops, through, net, where = 0, 0, [], [], start, start
    while True:
        links = next_links(module, net, outputs, partitions)
        if len(links) != 1:
            names = ", ".join(str(link[1]) for link in links[:3])
            raise ChainError(f"chain {index}: {where} reaches {len(links)} scan inputs{': ' + names if names else ''}")
        kind, target, step = links[0]
        inversions += step
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise ChainError(f"chain {index}: ends on {target}")
            return length, inversions % 2, flops, through
        if kind == "partition":
            name, pin = target
            bit = int(pin[len("scan_in["):-1])
            segment_length, segment_inverts = segments[bit]
            length += segment_length
            inversions += segment_inverts
            through.append(f"{name} chain {bit}")
            net = module.pin_net.get((name, f"scan_out[{bit}]"))
            where = f"{name}/scan_out[{bit}]"
            if net is None:
                raise ChainError(f"chain {index}: {where} is unconnected")
            continue
        if target in owner:
            raise ChainError(f"chain {index}: {target} is already on chain {owner[target]}")
        owner[target] = index
        flops.append(target)
        length += 1
        net = module.pin_net.get((target, "Q"))
        where = target
        if net is None:
            raise ChainError(f"chain {index}: {target} has no Q net")


def chain_count(module):
    return sum(1 for bit in module.port_bits("input") if bit.startswith("scan_in["))


def trace_module(module, partitions, segments):
    connect(module, partitions)
    owner, chains = {}, []
    if chain_count(module) == 0:
        raise ChainError(f"{module.name} has no scan_in port")
    for index in range(chain_count(module)):
        chains.append(trace(module, index, partitions, segments, owner))
    scan_flops = [name for name, (cell, pins) in module.instances.items()
                  if cell.startswith(CELL_PREFIX) and "SCD" in pins]
    missing = sorted(set(scan_flops) - set(owner))
    return chains, len(scan_flops), missing


def find_module(modules, name, path):
    if name not in modules:
        raise ChainError(f"{path} holds no module {name}")
    return modules[name]


# ------------------------------------------------------------------
# Header for the benches
# ------------------------------------------------------------------

def write_header(path, chains, segments, top_level):
    """Scalars and a function, since Icarus takes no unpacked array parameter."""
    inverts = "".join(str(chain[1]) for chain in reversed(chains))
    lines = [
        "// Generated by tb/gate/scan_chains.py",
        f"localparam bit TOP_LEVEL = {int(top_level)};",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST_CHAIN = {max(chain[0] for chain in chains)};",
        f"localparam bit [CHAINS-1:0] CHAIN_INVERTS = {len(chains)}'b{inverts};",
        f"localparam int SEGMENT0_LENGTH = {segments[0][0]};",
        f"localparam int SEGMENT1_LENGTH = {segments[1][0]};",
        f"localparam bit [1:0] SEGMENT_INVERTS = 2'b{segments[1][1]}{segments[0][1]};",
        "",
        "function automatic int chain_length(input int chain);",
        "  case (chain)",
    ]
    lines += [f"    {index}: return {chain[0]};" for index, chain in enumerate(chains)]
    lines += ["    default: return 0;", "  endcase", "endfunction"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of the partition or the top level.")
    parser.add_argument("--partition", required=True, help="partition netlist (module dpm_chan)")
    parser.add_argument("--top", help="top-level netlist (module dpm); the partition is traced on its own without it")
    parser.add_argument("--header", required=True, help="SystemVerilog header written for the bench")
    arguments = parser.parse_args()

    try:
        partition = find_module(read_netlist(arguments.partition), "dpm_chan", arguments.partition)
        chains, flops, missing = trace_module(partition, {}, [])
        level = "dpm_chan"
        segments = [chain[:2] for chain in chains]
        if len(segments) != 2:
            raise ChainError(f"dpm_chan has {len(segments)} chains, not 2")
        if missing:
            raise ChainError(f"{len(missing)} of {flops} scan flops of dpm_chan on no chain, e.g. {missing[0]}")
        if arguments.top:
            top = find_module(read_netlist(arguments.top), "dpm", arguments.top)
            chains, flops, missing = trace_module(top, {"dpm_chan": partition}, segments)
            level = "dpm"
        if missing:
            raise ChainError(f"{len(missing)} of {flops} scan flops of dpm on no chain, e.g. {missing[0]}")
    except ChainError as error:
        print(f"scan_chains: FAIL {error}")
        sys.exit(1)

    for index, (length, inverts, _, through) in enumerate(chains):
        detail = f", through {' and '.join(through)}" if through else ""
        print(f"chain {index:2} {length:5} flops{', inverting' if inverts else ''}{detail}")
    write_header(arguments.header, chains, segments, arguments.top is not None)
    longest = max(chain[0] for chain in chains)
    print(f"scan_chains: {level} has {len(chains)} chains over {flops} of its own scan flops, longest {longest}")


if __name__ == "__main__":
    main()
