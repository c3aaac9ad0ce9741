#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE)

CHAIN_COUNT = 21


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"can't read netlist near: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(match.group())
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}        # bus name -> (msb, lsb)
        self.directions = {}    # port name -> input or output
        self.instances = []     # (master, name, {pin: [bit nets, msb first]})
        self.assigns = []       # (left bit, right bit)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_constant(token):
    size, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    width = int(size) if size else 32
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        self.take()
        if "'" in token:
            return parse_constant(token)
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if index >= low else 1
                return [f"{token}[{bit}]" for bit in range(index, low + step, step)]
            self.take("]")
            return [f"{token}[{index}]"]
        return module.bits(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            keyword = self.take()
            if keyword != "module":
                raise ValueError(f"expected module, found {keyword!r}")
            module = Module(self.take())
            while self.take() != ";":
                pass
            self.statements(module)
            found[module.name] = module
        return found

    def statements(self, module):
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((keyword, name, pins))


def read_modules(path):
    text = strip_comments(Path(path).read_text())
    return Parser(tokenize(text)).modules()


# CELL MODELS

def model_blocks(text, keyword):
    pattern = re.compile(rf"^{keyword}\s+(\w+).*?^end{keyword}\b", re.S | re.M)
    return {match.group(1): match.group(0) for match in pattern.finditer(text)}


def used_masters(paths):
    masters = set()
    for path in paths:
        for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(path).read_text(), re.M):
            masters.add(match.group(1))
    return masters


def liberty_cells(paths, wanted):
    """Cell name -> Liberty text, for the wanted cells only."""
    found = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*{", text):
            name = match.group(1)
            if name not in wanted:
                continue
            depth = 1
            position = match.end()
            while depth:
                position = re.compile(r"[{}]").search(text, position).end()
                depth += 1 if text[position - 1] == "{" else -1
            found[name] = text[match.end():position]
    return found


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\s+", " ", expression).strip()


def flop_model(name, cell):
    """A rising-edge flop with a nonblocking update, from its Liberty ff group."""
    state, clock, next_state = re.search(
        r"\bff\s*\(\s*\"?(\w+)\"?\s*,[^)]*\)\s*{[^}]*?clocked_on\s*:\s*\"(\w+)\"\s*;"
        r"[^}]*?next_state\s*:\s*\"([^\"]+)\"", cell).groups()
    ports = []
    declarations = []
    outputs = []
    for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*{(.*?)}", cell, re.S):
        direction = re.search(r"direction\s*:\s*\"?(\w+)", body).group(1)
        ports.append(pin)
        declarations.append(f"    {direction} {pin};")
        function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", body)
        if direction == "output" and function:
            outputs.append(f"    assign {pin} = {verilog_expression(function.group(1))};")
    return "\n".join([f"module {name} ({', '.join(ports)});", *declarations,
                      f"    reg {state};", *outputs,
                      f"    always @(posedge {clock}) {state} <= {verilog_expression(next_state)};",
                      "endmodule"])


def write_models(arguments):
    modules = {}
    primitives = {}
    for path in sorted(Path(arguments.stdcell).glob("asap7sc7p5t_*.v")):
        text = strip_comments(path.read_text())
        modules.update(model_blocks(text, "module"))
        primitives.update(model_blocks(text, "primitive"))

    own = set()
    for path in arguments.icg:
        own |= set(model_blocks(strip_comments(Path(path).read_text()), "module"))

    masters = used_masters(arguments.netlist)
    flops = {}
    if arguments.liberty:
        cells = liberty_cells(arguments.liberty, masters - own)
        flops = {name: flop_model(name, cell) for name, cell in cells.items() if re.search(r"\bff\s*\(", cell)}

    missing = []
    blocks = []
    for master in sorted(masters):
        if master in own:
            continue
        if master in flops:
            blocks.append(flops[master])
            continue
        base = re.match(r"(.*_ASAP7_75t_)\w+$", master).group(1)
        source = modules.get(base + "R")
        if source is None:
            missing.append(master)
            continue
        blocks.append(re.sub(rf"\b{base}R\b", master, source, count=1))

    if missing:
        sys.exit(f"no model for: {' '.join(missing)}")
    with open(arguments.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for block in list(primitives.values()) + blocks:
            out.write(block + "\n\n")
    print(f"{len(blocks)} cell models written to {arguments.out}")


# CHAIN TRACE

class ChainError(Exception):
    pass


class Netlist:
    def __init__(self, module, cell_outputs):
        self.module = module
        self.drivers = {}
        self.contended = set()
        self.flops = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                if (master, pin) in cell_outputs:
                    for bit in bits:
                        if bit in self.drivers:
                            self.contended.add(bit)
                        self.drivers[bit] = (master, name, pin, pins)
            if master.startswith("SDFH"):
                self.flops[name] = pins
        for left, right in module.assigns:
            self.drivers[left] = ("assign", None, None, {"A": [right]})

    def trace(self, out_bit, blocks):
        """Walk back from an output port bit to an input port bit."""
        length = 0
        inversions = 0
        segments = []
        visited = set()
        net = out_bit
        while True:
            if net in visited:
                raise ChainError(f"loop at net {net}")
            visited.add(net)
            base = net.split("[")[0]
            if self.module.directions.get(base) == "input":
                return net, length, inversions, segments
            if net not in self.drivers:
                raise ChainError(f"net {net} has no driver")
            if net in self.contended:
                raise ChainError(f"net {net} has more than one driver")
            master, name, pin, pins = self.drivers[net]
            if master.startswith("SDFH") and pin == "QN":
                length += 1
                inversions += 1
                segments.append(("flop", name))
                net = single(pins, "SI", name)
            elif master == "assign" or re.match(r"(BUF|HB)", master):
                net = single(pins, "A", name)
            elif master.startswith("INV"):
                inversions += 1
                net = single(pins, "A", name)
            elif master in blocks:
                block = blocks[master]
                index = pins[pin].index(net)
                port_bit = block.module.bits(pin)[index]
                chain = block.chains.get(port_bit)
                if port_bit in block.errors:
                    raise ChainError(f"{name}/{port_bit} is broken")
                if chain is None:
                    raise ChainError(f"{name}/{port_bit} is not a scan output")
                entry, inner_length, inner_inversions = chain
                length += inner_length
                inversions += inner_inversions
                segments.append(("block", f"{name}/{port_bit}"))
                entry_base = entry.split("[")[0]
                bits = pins[entry_base]
                net = bits[block.module.bits(entry_base).index(entry)]
            else:
                raise ChainError(f"net {net} is driven by {master} {name}/{pin}")
            if net.startswith("1'b"):
                raise ChainError(f"chain is tied to {net}")


def single(pins, pin, name):
    bits = pins.get(pin) or []
    if len(bits) != 1:
        raise ChainError(f"{name}/{pin} is not connected")
    return bits[0]


class Block:
    """A hardened block, seen from above as its chains."""

    def __init__(self, netlist, chain_count):
        self.module = netlist.module
        self.chains = {}
        self.errors = {}
        visited = set()
        for chain in range(chain_count):
            port = f"scan_out[{chain}]"
            try:
                entry, length, inversions, segments = netlist.trace(port, {})
                if entry != f"scan_in[{chain}]":
                    raise ChainError(f"starts at {entry}")
            except ChainError as error:
                self.errors[port] = str(error)
                continue
            self.chains[port] = (entry, length, inversions)
            visited |= {name for kind, name in segments}
        self.unchained = sorted(set(netlist.flops) - visited)


def cell_outputs(model_paths):
    outputs = set()
    for path in model_paths:
        text = strip_comments(Path(path).read_text())
        for name, block in model_blocks(text, "module").items():
            header = re.search(r"\((.*?)\)\s*;", block, re.S)
            for match in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?([\w\s,]+?);", block):
                for pin in match.group(1).split(","):
                    outputs.add((name, pin.strip()))
            for match in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(\w+)", header.group(1) if header else ""):
                outputs.add((name, match.group(1)))
    return outputs


def trace_chains(arguments):
    outputs = cell_outputs(arguments.models)
    tile_module = read_modules(arguments.tile)["mxu_tile"]
    top_module = read_modules(arguments.top)["mxu_top"]
    for port, direction in tile_module.directions.items():
        if direction == "output":
            outputs |= {("mxu_tile", port)}

    failures = []
    lines = []
    tile = Block(Netlist(tile_module, outputs), 4)
    for chain in range(4):
        port = f"scan_out[{chain}]"
        if port in tile.errors:
            lines.append(f"tile chain {chain}: broken, {tile.errors[port]}")
            failures.append(f"tile chain {chain} broken: {tile.errors[port]}")
            continue
        entry, length, inversions = tile.chains[port]
        lines.append(f"tile chain {chain}: {length} flops, {inversions} inversions")
    lines.append(f"tile flops on no complete chain: {len(tile.unchained)}")
    if tile.unchained:
        failures.append(f"{len(tile.unchained)} tile flops on no complete chain: {' '.join(tile.unchained[:5])}")

    top = Netlist(top_module, outputs)
    blocks = {"mxu_tile": tile}
    lengths = []
    parities = []
    visited = set()
    for chain in range(CHAIN_COUNT):
        try:
            entry, length, inversions, segments = top.trace(f"scan_out[{chain}]", blocks)
            if entry != f"scan_in[{chain}]":
                raise ChainError(f"starts at {entry}")
        except ChainError as error:
            failures.append(f"chain {chain} not found: {error}")
            lengths.append(0)
            parities.append(0)
            lines.append(f"chain {chain}: not found ({error})")
            continue
        own = [name for kind, name in segments if kind == "flop"]
        visited |= set(own)
        through = [name for kind, name in segments if kind == "block"]
        route = " ".join(reversed(through)) if through else "top flops only"
        lines.append(f"chain {chain}: {length} flops, {inversions} inversions, "
                     f"{len(own)} top flops, {route}")
        lengths.append(length)
        parities.append(inversions % 2)

    unchained = sorted(set(top.flops) - visited)
    lines.append(f"top flops on no complete chain: {len(unchained)}")
    if unchained:
        failures.append(f"{len(unchained)} top flops on no complete chain: {' '.join(unchained[:5])}")

    failures = [f"FAIL {failure}" for failure in failures]
    Path(arguments.report).write_text("\n".join(lines + failures) + "\n")
    with open(arguments.out, "w") as out:
        out.write(f"localparam int TRACED_LENGTH [{CHAIN_COUNT}] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit TRACED_PARITY [{CHAIN_COUNT}] = '{{{', '.join(map(str, parities))}}};\n")
    print("\n".join(lines))
    for failure in failures:
        print(failure)
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description="Scan chains of the linked netlists, and cell models for them.")
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models")
    models.add_argument("--netlist", nargs="+", required=True)
    models.add_argument("--stdcell", required=True)
    models.add_argument("--icg", nargs="*", default=[])
    models.add_argument("--liberty", nargs="*", default=[],
                        help="flops from these libraries get models with nonblocking updates")
    models.add_argument("--out", required=True)
    models.set_defaults(run=write_models)

    trace = commands.add_parser("trace")
    trace.add_argument("--tile", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--out", required=True)
    trace.add_argument("--report", required=True)
    trace.set_defaults(run=trace_chains)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
