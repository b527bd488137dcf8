import argparse
import re
import sys
import traceback
from collections import defaultdict

BUFFER_FAMILIES = re.compile(r"^(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)$")
INVERTER_FAMILIES = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)$")
CLOCK_GATE_FAMILIES = re.compile(r"^s?dlclkp$")
KIT_CELL = re.compile(r"^sky130_fd_sc_hd__([a-z0-9]+)_[0-9]+$")
CLOCKS = ["clk_core", "hclk"]


class TraceError(Exception):
    pass


# VERILOG READING
TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<number>[0-9]+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | [0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  )""", re.X)


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise TraceError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            body = value[1:]
            value = body if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", body) else value
            kind = "name"
        tokens.append((kind, value, match.start(kind)))
        position = match.end()
    return tokens


def vector_bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def constant_bits(text):
    width, value = re.fullmatch(r"([0-9]+)\s*'[sS]?([bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)", text).groups()
    base = value[0].lower()
    digits = value[1:].strip().replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["1'b" + bit for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.text = strip_comments(file.read())
        self.tokens = tokenize(self.text, path)
        self.index = 0
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parse()

    def fail(self, message):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, offset) + 1
        raise TraceError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def take_name(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        self.index += 1
        return value

    def take_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def parse(self):
        self.take("module")
        self.module = self.take_name()
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.instance()
        self.take("endmodule")
        if self.index != len(self.tokens):
            self.fail("text after the first module, a flat netlist was expected")

    def declaration(self):
        kind = self.take()
        bits = self.take_range()
        while True:
            name = self.take_name()
            self.widths[name] = bits
            if kind != "wire":
                self.ports[name] = (kind, bits)
            if self.take() == ";":
                break

    def assignment(self):
        self.take("assign")
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            self.fail("assignment between different widths")
        for number, (target_bit, source_bit) in enumerate(zip(target, source)):
            self.instances[f"assign {len(self.instances)}.{number}"] = ("assign", {"A": source_bit, "X": target_bit})

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression()
            while self.take() == ",":
                bits += self.expression()
            return bits
        kind, value, _ = self.tokens[self.index]
        if kind == "number":
            self.index += 1
            if "'" not in value:
                self.fail(f"unsized constant {value}")
            return constant_bits(value)
        name = self.take_name()
        declared = self.widths.get(name)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
        elif declared is not None:
            high, low = declared
        else:
            return [name]
        return vector_bits(name, high, low)

    def instance(self):
        cell = self.take_name()
        if self.peek() == "#":
            self.fail(f"parameters on instance of {cell} are not expected in a gate netlist")
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for number, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{number}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)


# CELL MODELS
def read_models(paths):
    directions = defaultdict(dict)
    for path in paths:
        with open(path) as file:
            text = strip_comments(file.read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\bendmodule\b", text, re.S):
            cell, body = match.groups()
            body = re.sub(r"`(ifdef|ifndef)\s+USE_POWER_PINS.*?`(else|endif)", "", body, flags=re.S)
            for declaration in re.finditer(r"\b(input|output|inout)\b(.*?)(?=\b(?:input|output|inout)\b|;)", body, re.S):
                kind, names = declaration.groups()
                names = re.sub(r"\b(wire|reg|logic|supply0|supply1)\b|\[[^\]]*\]", " ", names)
                for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", names):
                    directions[cell][name] = kind
    return directions


# CONNECTIVITY
class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.port_outputs = defaultdict(list)
        missing = set()
        for name, (cell, pins) in netlist.instances.items():
            if cell != "assign" and cell not in directions:
                missing.add(cell)
                continue
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if cell == "assign":
                    direction = "input" if pin == "A" else "output"
                else:
                    direction = directions[cell].get(base)
                if direction is None:
                    raise TraceError(f"{name}: the model of {cell} has no pin {base}")
                if net.startswith("1'b"):
                    continue
                if direction == "output":
                    self.drivers[net].append((name, pin))
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise TraceError(f"{name}: inout pin {pin} of {cell} is not expected")
        if missing:
            raise TraceError("no model for the cells " + " ".join(sorted(missing)))
        for port, (kind, bits) in netlist.ports.items():
            names = [port] if bits is None else vector_bits(port, *bits)
            for net in names:
                if kind == "input":
                    self.drivers[net].append(("port", net))
                elif kind == "output":
                    self.port_outputs[net].append(net)

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def single_pins(self, instance):
        cell, pins = self.netlist.instances[instance]
        if cell == "assign":
            return "A", "X"
        inputs = [pin for pin in pins if self.directions[cell].get(pin) == "input"]
        outputs = [pin for pin in pins if self.directions[cell].get(pin) == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise TraceError(f"{instance} ({cell}) is taken for a buffer but has {len(inputs)} inputs and {len(outputs)} outputs")
        return inputs[0], outputs[0]

    def stage_kind(self, instance):
        cell = self.cell(instance)
        if cell == "assign":
            return "buffer"
        match = KIT_CELL.match(cell)
        if match is None:
            return None
        family = match.group(1)
        if BUFFER_FAMILIES.match(family):
            return "buffer"
        if INVERTER_FAMILIES.match(family):
            return "inverter"
        if CLOCK_GATE_FAMILIES.match(family):
            return "clock gate"
        return None

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise TraceError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    # Scan data endpoints reached from a net through buffers and inverters, with their inversion.
    def scan_endpoints(self, net, inverted=False, depth=0):
        if depth > 64:
            raise TraceError(f"buffer path through {net} is deeper than 64 stages")
        endpoints = [("port", port, inverted) for port in self.port_outputs.get(net, [])]
        for instance, pin in self.loads.get(net, []):
            if pin == "SCD":
                endpoints.append(("flop", instance, inverted))
                continue
            kind = self.stage_kind(instance)
            if kind in ("buffer", "inverter"):
                _, output = self.single_pins(instance)
                following = self.pin_net(instance, output)
                if following:
                    endpoints += self.scan_endpoints(following, inverted != (kind == "inverter"), depth + 1)
        return endpoints

    # The clock port of a pin and whether the path to it inverts.
    def clock_source(self, net):
        inverted = False
        for _ in range(64):
            source, pin = self.driver(net)
            if source == "port":
                return pin, inverted
            kind = self.stage_kind(source)
            if kind in ("buffer", "inverter"):
                input_pin, _ = self.single_pins(source)
                inverted = inverted != (kind == "inverter")
                net = self.pin_net(source, input_pin)
            elif kind == "clock gate":
                net = self.pin_net(source, "CLK")
            else:
                raise TraceError(f"clock path through {source} ({self.cell(source)}), which is no buffer, inverter or clock gate")
            if not net:
                raise TraceError(f"clock path ends at an open input of {source}")
        raise TraceError(f"clock path through {net} is deeper than 64 stages")


# CHAINS
def trace_chain(design, chain, outputs):
    flops = []
    inverted = False
    endpoints = design.scan_endpoints(f"scan_in[{chain}]")
    while True:
        endpoints = [e for e in endpoints if e[0] == "flop" or e[1].startswith("scan_out[")]
        place = flops[-1] if flops else f"scan_in[{chain}]"
        if len(endpoints) != 1:
            found = ", ".join(e[1] for e in endpoints) or "nothing"
            raise TraceError(f"chain {chain} after {place} reaches {len(endpoints)} scan data inputs or scan outputs ({found})")
        kind, target, link_inverted = endpoints[0]
        inverted = inverted != link_inverted
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise TraceError(f"chain {chain} ends at {target}")
            return flops, inverted
        if target in flops:
            raise TraceError(f"chain {chain} returns to {target}, a loop")
        if target not in outputs:
            raise TraceError(f"chain {chain} enters {target}, which is no scan flop")
        flops.append(target)
        endpoints = []
        for pin in outputs[target]:
            net = design.pin_net(target, pin)
            if net:
                endpoints += design.scan_endpoints(net, pin == "Q_N")


# Half-cycle steps: rising edges are even, falling edges odd. A bit is driven just after rising
# edge 0 and is read at the first rising edge after the last flop has taken it.
def latency(edges):
    time = 0
    for edge in edges:
        time += 1
        if time % 2 != (1 if edge == "falling" else 0):
            time += 1
    return time // 2 + 1


def read_report(path):
    counts = {}
    try:
        file = open(path)
    except OSError as error:
        raise TraceError(f"cannot read the chain report {path}: {error.strerror}")
    with file:
        lines = [line.rstrip("\n") for line in file if line.strip()]
    if not lines or not re.match(r"^chain\s+clock\s+flops\b", lines[0]):
        raise TraceError(f"{path}: no header line 'chain clock flops'")
    for line in lines[1:]:
        match = re.match(r"^([0-9]+)\s+(\S+)\s+([0-9]+)\s+\S", line)
        if match is None:
            raise TraceError(f"{path}: cannot read '{line}'")
        chain = int(match.group(1))
        if chain in counts:
            raise TraceError(f"{path}: chain {chain} is listed twice")
        counts[chain] = (match.group(2), int(match.group(3)))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--report")
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    directions = read_models(arguments.models)
    design = Design(netlist, directions)
    print(f"netlist {arguments.netlist}: module {netlist.module}, {len(netlist.instances)} instances")

    # SCAN FLOPS
    scan_flops = set()
    outputs = {}
    plain_storage = []
    for name, (cell, pins) in netlist.instances.items():
        model = directions.get(cell, {})
        data_outputs = [pin for pin in ("Q", "Q_N") if model.get(pin) == "output"]
        if "SCD" in model and data_outputs:
            scan_flops.add(name)
            outputs[name] = data_outputs
        elif data_outputs:
            plain_storage.append(f"{name} ({cell})")
    if plain_storage:
        raise TraceError(f"{len(plain_storage)} flops or latches without scan, first {plain_storage[0]}")

    # TRACE
    port = netlist.ports.get("scan_in")
    if port is None or port[1] is None or port[1][1] != 0:
        raise TraceError("the netlist has no scan_in vector")
    if netlist.ports.get("scan_out", (None, None))[1] != port[1]:
        raise TraceError("scan_out and scan_in differ in width")
    chains = port[1][0] + 1
    traced = []
    for chain in range(chains):
        flops, inverted = trace_chain(design, chain, outputs)
        if not flops:
            raise TraceError(f"chain {chain} has no flops")
        clocks = set()
        edges = []
        for flop in flops:
            pin = "CLK" if design.pin_net(flop, "CLK") else "CLK_N"
            net = design.pin_net(flop, pin)
            if not net:
                raise TraceError(f"{flop} has no clock")
            clock, clock_inverted = design.clock_source(net)
            clocks.add(clock)
            edges.append("falling" if (pin == "CLK_N") != clock_inverted else "rising")
        if len(clocks) != 1 or next(iter(clocks)) not in CLOCKS:
            raise TraceError(f"chain {chain} is clocked by {' '.join(sorted(clocks))}")
        traced.append({"flops": flops, "inverted": inverted, "clock": clocks.pop(),
                       "falling": edges.count("falling"), "latency": latency(edges)})

    # ONE CHAIN PER FLOP
    owners = defaultdict(list)
    for chain, entry in enumerate(traced):
        for flop in entry["flops"]:
            owners[flop].append(chain)
    shared = [flop for flop, chains_of in owners.items() if len(chains_of) > 1]
    if shared:
        raise TraceError(f"{len(shared)} scan flops lie on more than one chain, first {shared[0]} on chains {owners[shared[0]]}")
    orphans = sorted(scan_flops - set(owners))
    if orphans:
        raise TraceError(f"{len(orphans)} of {len(scan_flops)} scan flops lie on no chain, first {orphans[0]}")

    print(f"{'chain':<6} {'clock':<9} {'flops':>6} {'falling':>8} {'latency':>8}  inverted")
    for chain, entry in enumerate(traced):
        print(f"{chain:<6} {entry['clock']:<9} {len(entry['flops']):>6} {entry['falling']:>8} {entry['latency']:>8}  {int(entry['inverted'])}")
    print(f"{len(scan_flops)} scan flops, each on exactly one chain")

    # REPORT
    if arguments.report:
        counts = read_report(arguments.report)
        if sorted(counts) != list(range(chains)):
            raise TraceError(f"{arguments.report} lists chains {sorted(counts)}, the netlist has {chains}")
        for chain, entry in enumerate(traced):
            clock, count = counts[chain]
            if count != len(entry["flops"]) or clock != entry["clock"]:
                raise TraceError(f"chain {chain} traces to {len(entry['flops'])} flops on {entry['clock']}, "
                                 f"{arguments.report} gives {count} on {clock}")
        print(f"traced lengths and clocks equal {arguments.report}")
    else:
        print("no chain report given, lengths not compared")

    # TESTBENCH PARAMETERS
    sequence = max(len(entry["flops"]) for entry in traced) + arguments.margin
    cycles = max(entry["latency"] for entry in traced) + sequence
    latencies = ", ".join(f"32'd{entry['latency']}" for entry in reversed(traced))
    lengths = ", ".join(f"32'd{len(entry['flops'])}" for entry in reversed(traced))
    inverted = "".join(str(int(entry["inverted"])) for entry in reversed(traced))
    on_hclk = "".join(str(int(entry["clock"] == "hclk")) for entry in reversed(traced))
    with open(arguments.out, "w") as file:
        file.write(f"// Written by tests/scan/trace_chains.py from {arguments.netlist}\n")
        file.write(f"localparam int CHAINS = {chains};\n")
        file.write(f"localparam int SEQUENCE_LENGTH = {sequence};\n")
        file.write(f"localparam int CYCLES = {cycles};\n")
        file.write(f"localparam logic [CHAINS*32-1:0] CHAIN_LATENCY = {{{latencies}}};\n")
        file.write(f"localparam logic [CHAINS*32-1:0] CHAIN_LENGTH = {{{lengths}}};\n")
        file.write(f"localparam logic [CHAINS-1:0] CHAIN_INVERTED = {chains}'b{inverted};\n")
        file.write(f"localparam logic [CHAINS-1:0] CHAIN_ON_HCLK = {chains}'b{on_hclk};\n")


if __name__ == "__main__":
    try:
        main()
    except (TraceError, OSError) as error:
        print(f"SCAN FAIL {error}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"SCAN FAIL chain trace stopped on {type(error).__name__}: {error}")
        sys.exit(1)
