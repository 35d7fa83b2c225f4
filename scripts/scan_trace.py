#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_trace.py  Scan chains traced through a gate-level netlist
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

CHAIN_CLOCKS = ["clk"] * 8 + ["ring_clk"] * 2

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER      = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER    = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP   = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP  = re.compile(r"sg13g2_(df\w+|dl[hl]\w+)$")
CLOCK_GATE  = re.compile(r"sg13g2_s?lgcp_\d+$")

# Flop models whose Q gets a delay in the simulation copy of the kit models
DELAYED_MODEL = re.compile(r"sg13g2_s?df\w+$")
Q_DELAY_NS    = 1


# ============================================================================
# Netlist reader
# ============================================================================
TOKEN = re.compile(r"""
      (?P<space>\s+|//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)


class ParseError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}

    def net(self, pin):
        return self.pins.get(pin)


class Alias:
    master = "assign"

    def __init__(self, target, source):
        self.name = f"assign {target}"
        self.pins = {"X": target, "A": source}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = self.tokenize()
        self.position = 0
        self.ports = {}
        self.instances = []
        self.aliases = []
        self.parse()
        self.index()

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def tokenize(self):
        tokens = []
        position = 0
        length = len(self.text)
        while position < length:
            match = TOKEN.match(self.text, position)
            if not match:
                raise ParseError(f"{self.path}:{self.line_of(position)}: cannot read "
                                 f"'{self.text[position:position + 20]}'")
            if match.lastgroup != "space":
                tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
            position = match.end()
        return tokens

    # Token stream
    def peek(self):
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise ParseError(f"{self.path}:{self.line_of(token[2])}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    # Module body
    def parse(self):
        self.take("module")
        self.top = self.take()[1]
        self.skip_statement()
        while True:
            kind, text, start, _ = self.peek()
            if text == "endmodule":
                self.take()
                break
            if text in ("input", "output", "inout"):
                self.parse_ports()
            elif text in ("wire", "tri", "supply0", "supply1"):
                self.skip_statement()
            elif text == "assign":
                self.parse_assign()
            elif kind in ("name", "escaped"):
                self.parse_instance()
            else:
                raise ParseError(f"{self.path}:{self.line_of(start)}: unexpected '{text}'")
        if self.position != len(self.tokens):
            raise ParseError(f"{self.path}: more than one module, a flat netlist is expected")

    def parse_ports(self):
        direction = self.take()[1]
        low = high = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
        while True:
            name = self.take()[1]
            if low is None:
                self.ports[name] = direction
            else:
                for bit in range(min(low, high), max(low, high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            if self.take()[1] == ";":
                break

    # A single-bit net name, or None for constants, slices and concatenations
    def parse_net(self):
        kind, text, start, end = self.take()
        if kind == "escaped":
            return text[1:], start, end
        if kind == "number":
            return None, start, end
        if text == "{":
            depth = 1
            while depth:
                _, inner, _, end = self.take()
                depth += {"{": 1, "}": -1}.get(inner, 0)
            return None, start, end
        if kind != "name":
            raise ParseError(f"{self.path}:{self.line_of(start)}: unexpected '{text}' in a connection")
        if self.peek()[1] != "[":
            return text, start, end
        self.take("[")
        high = self.take()[1]
        if self.peek()[1] == ":":
            self.take(":")
            self.take()
            end = self.take("]")[3]
            return None, start, end
        end = self.take("]")[3]
        return f"{text}[{high}]", start, end

    def parse_assign(self):
        self.take("assign")
        target = self.parse_net()[0]
        self.take("=")
        source = self.parse_net()[0]
        self.take(";")
        if target is not None and source is not None:
            self.aliases.append(Alias(target, source))

    def parse_instance(self):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.take()[1], 0)
        kind, name, start, _ = self.take()
        instance = Instance(master, name[1:] if kind == "escaped" else name)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise ParseError(f"{self.path}:{self.line_of(start)}: positional connection on {instance.name}")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                net, span = None, None
            else:
                net, first, last = self.parse_net()
                span = (first, last)
            self.take(")")
            instance.pins[pin] = net
            instance.spans[pin] = span
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append(instance)

    # Drivers and loads by net
    def index(self):
        self.drivers = {}
        self.loads = {}
        for instance in self.instances + self.aliases:
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))


# ============================================================================
# Chain tracing
# ============================================================================
# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with its inversion parity.
def scan_loads(netlist, start, parity):
    found = []
    pending = [(start, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
            found.append((net, parity))
        for instance, pin in netlist.loads.get(net, ()):
            if pin == "SCD" and SCAN_FLOP.match(instance.master):
                found.append((instance, parity))
            elif pin == "A" and (instance.master == "assign" or BUFFER.match(instance.master)):
                pending.append((instance.net("X"), parity))
            elif pin == "A" and INVERTER.match(instance.master):
                pending.append((instance.net("Y"), parity ^ 1))
    return found


def clock_root(netlist, net, cache):
    path = []
    while net is not None and net not in cache:
        path.append(net)
        if netlist.ports.get(net) == "input":
            cache[net] = net
            break
        driver = netlist.drivers.get(net)
        if driver is None or len(path) > 64:
            break
        instance, _ = driver
        if instance.master == "assign" or BUFFER.match(instance.master) or INVERTER.match(instance.master):
            net = instance.net("A")
        elif CLOCK_GATE.match(instance.master):
            net = instance.net("CLK")
        else:
            break
    root = cache.get(net)
    for visited in path:
        cache[visited] = root
    return root


def trace(netlist):
    chains = []
    errors = []
    on_chain = {}
    for index, expected_clock in enumerate(CHAIN_CLOCKS):
        chain = {"index": index, "flops": [], "invert": 0, "complete": False, "clocks": set()}
        chains.append(chain)
        source = f"scan_in[{index}]"
        if netlist.ports.get(source) != "input":
            errors.append(f"chain {index}: no input port {source}")
            continue

        loads = scan_loads(netlist, source, 0)
        while True:
            if len(loads) != 1:
                names = ", ".join(load.name if isinstance(load, Instance) else load for load, _ in loads)
                where = chain["flops"][-1].name if chain["flops"] else source
                errors.append(f"chain {index}: {len(loads)} scan loads after {where}"
                              + (f" ({names})" if names else ""))
                break
            load, parity = loads[0]
            if isinstance(load, str):
                if load != f"scan_out[{index}]":
                    errors.append(f"chain {index}: ends on {load}")
                    break
                chain["invert"] = parity
                chain["complete"] = True
                break
            if load.name in on_chain:
                errors.append(f"chain {index}: {load.name} is already on chain {on_chain[load.name]}")
                break
            on_chain[load.name] = index
            chain["flops"].append(load)
            loads = scan_loads(netlist, load.net("Q"), parity) + scan_loads(netlist, load.net("Q_N"), parity ^ 1)

    # Clock domains
    cache = {}
    for chain in chains:
        for flop in chain["flops"]:
            chain["clocks"].add(clock_root(netlist, flop.net("CLK"), cache) or "unknown")
        expected = {CHAIN_CLOCKS[chain["index"]]}
        if chain["flops"] and chain["clocks"] != expected:
            errors.append(f"chain {chain['index']}: clocked by {', '.join(sorted(chain['clocks']))}, "
                          f"expected {CHAIN_CLOCKS[chain['index']]}")

    # Registers off every chain
    off_chain = [instance.name for instance in netlist.instances
                 if SCAN_FLOP.match(instance.master) and instance.name not in on_chain]
    plain = [instance.name for instance in netlist.instances if PLAIN_FLOP.match(instance.master)]
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if plain:
        errors.append(f"{len(plain)} registers without scan, first {plain[0]}")
    return chains, errors


def read_chain_file(path):
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or words[0] != "chain" or not words[1].isdigit() or not words[3].isdigit():
            raise ParseError(f"{path}:{number}: cannot read '{line}'")
        lengths[int(words[1])] = (words[2], int(words[3]))
    return lengths


# ============================================================================
# Commands
# ============================================================================
def command_trace(arguments):
    errors = []
    try:
        netlist = Netlist(arguments.netlist)
        chains, errors = trace(netlist)
    except (OSError, ParseError) as problem:
        print(f"ERROR {problem}")
        return 2

    # Cross-check with the stitching report
    try:
        planned = read_chain_file(arguments.chain_file)
    except (OSError, ParseError) as problem:
        errors.append(f"chain file: {problem}")
        planned = {}
    if planned and sorted(planned) != list(range(len(CHAIN_CLOCKS))):
        errors.append(f"chain file lists chains {sorted(planned)}")
    for chain in chains:
        index = chain["index"]
        if index in planned:
            clock, length = planned[index]
            if (clock, length) != (CHAIN_CLOCKS[index], len(chain["flops"])):
                errors.append(f"chain {index}: netlist has {len(chain['flops'])} flops on "
                              f"{CHAIN_CLOCKS[index]}, chain file {length} on {clock}")

    # Simulation parameters
    lines = [f"// Generated by scripts/scan_trace.py from {arguments.netlist}"]
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        if not chain["complete"]:
            length = planned.get(index, (None, 0))[1]
        clock = 0 if CHAIN_CLOCKS[index] == "clk" else 1
        lines.append(f"chain_length[{index}] = {length}; chain_invert[{index}] = {chain['invert']}; "
                     f"chain_clock[{index}] = {clock};")
        first = chain["flops"][0].name if chain["flops"] else "-"
        last = chain["flops"][-1].name if chain["flops"] else "-"
        state = "complete" if chain["complete"] else "broken"
        print(f"trace chain {index:2d} {CHAIN_CLOCKS[index]:8s} {len(chain['flops']):4d} flops "
              f"{state:8s} inverted {chain['invert']}  {first} .. {last}")
    Path(arguments.include).write_text("\n".join(lines) + "\n")

    for error in errors:
        print(f"ERROR {error}")
    unusable = [chain["index"] for chain in chains if not chain["complete"] and chain["index"] not in planned]
    if unusable:
        print(f"ERROR chains {unusable} have no length to simulate")
        return 2
    return 1 if errors else 0


# Swap the scan inputs of two registers of chain 3, or tie the scan enable
# of one register of chain 5 low.
def command_break(arguments):
    netlist = Netlist(arguments.netlist)
    chains, errors = trace(netlist)
    if errors:
        raise SystemExit(f"break: the netlist is already broken: {errors[0]}")
    edits = []
    if arguments.mode == "swap":
        flops = chains[3]["flops"]
        first = flops[len(flops) // 3]
        second = flops[2 * len(flops) // 3]
        first_span = first.spans["SCD"]
        second_span = second.spans["SCD"]
        edits.append((first_span, netlist.text[second_span[0]:second_span[1]]))
        edits.append((second_span, netlist.text[first_span[0]:first_span[1]]))
        print(f"break: SCD of {first.name} and {second.name} swapped on chain 3")
    else:
        flops = chains[5]["flops"]
        victim = flops[len(flops) // 2]
        edits.append((victim.spans["SCE"], "1'b0"))
        print(f"break: SCE of {victim.name} tied low on chain 5")

    # An escaped name ends at white space, so one is kept after it.
    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + " " + text[end:]
    Path(arguments.output).write_text(text)
    return 0


# The kit models are copied with a delay on every flop output. With zero-delay
# cells a flop deeper in the clock tree would capture its neighbour's new value.
def command_models(arguments):
    source = Path(arguments.kit_models).read_text()
    patched = []
    pieces = re.split(r"(?m)^(?=module\s)", source)
    for number, piece in enumerate(pieces):
        match = re.match(r"module\s+(\w+)", piece)
        if match and DELAYED_MODEL.match(match.group(1)):
            piece, count = re.subn(r"\bbuf\s*\((Q|Q_N)\s*,", rf"buf #({Q_DELAY_NS}) (\1,", piece)
            if count == 0:
                raise SystemExit(f"models: no Q buffer found in {match.group(1)}")
            patched.append(match.group(1))
            pieces[number] = piece
    if not any(name.startswith("sg13g2_sdf") for name in patched):
        raise SystemExit("models: no scan flop model found")
    Path(arguments.output).write_text("".join(pieces))
    print(f"models: Q delayed by {Q_DELAY_NS} ns in {len(patched)} flop models")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="scan_trace.py")
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("--chain-file", required=True)
    trace_parser.add_argument("--include", required=True)

    break_parser = commands.add_parser("break")
    break_parser.add_argument("mode", choices=["swap", "enable"])
    break_parser.add_argument("netlist")
    break_parser.add_argument("output")

    models_parser = commands.add_parser("models")
    models_parser.add_argument("kit_models")
    models_parser.add_argument("output")

    arguments = parser.parse_args()
    handler = {"trace": command_trace, "break": command_break, "models": command_models}[arguments.command]
    return handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
