import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.X | re.S)

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|R)$")


class Unparsed(Exception):
    pass


def tokens(text, source):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise Unparsed("%s:%d: cannot read %r" % (source, line, text[match.start():match.start() + 40]))
        value = match.group(kind)
        result.append(("name", value[1:], match.start()) if kind == "escaped" else (kind, value, match.start()))
    return result


# CELL MODELS
# Only port names, directions and widths are read from a model.
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\s+(?:(?:reg|wire|logic)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
    r"((?!input\b|output\b|inout\b)[A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")


def read_models(paths):
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            header = re.match(r"\(([^;]*?)\)\s*;", body, re.S)
            pins = {}
            for declaration in PORT_DECLARATION.finditer(body):
                direction, high, low, names = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                for pin in re.split(r"\s*,\s*", names.strip()):
                    pins[pin] = (direction, width, int(high) if high is not None else None,
                                 int(low) if low is not None else None)
            order = list(pins)
            if header:
                order = [re.findall(r"\w+", word)[-1] for word in header.group(1).split(",") if word.strip()]
            if name in models:
                raise Unparsed("%s: module %s is defined twice" % (path, name))
            models[name] = {"pins": pins, "order": order}
    return models


def model_of(master, models):
    """The model that simulates a master, and whether an alias must map it."""
    if master in models:
        return models[master], False
    flavour = FLAVOUR.match(master)
    if flavour and flavour.group(1) + "R" in models:
        return models[flavour.group(1) + "R"], True
    if PHYSICAL.match(master):
        return {"pins": {}, "order": []}, True
    return None, False


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = {}
        self.wires = set()
        self.implicit = set()
        self.text = open(path).read()
        self.parse(tokens(self.text, path))

    def parse(self, stream):
        self.stream = stream
        self.index = 0
        self.expect("name", "module")
        self.top = self.take("name")
        self.skip_port_list()
        while True:
            kind, value, position = self.peek()
            if kind == "name" and value == "endmodule":
                self.index += 1
                break
            if kind == "name" and value in ("input", "output", "inout"):
                self.index += 1
                self.declaration(value)
            elif kind == "name" and value == "wire":
                self.index += 1
                self.declaration(None)
            elif kind == "name" and value == "assign":
                self.index += 1
                self.assignment()
            elif kind == "name":
                self.instance()
            else:
                self.fail("unexpected %r" % value)
        if self.index != len(self.stream):
            self.fail("text after the first module; only a flat netlist is read")

    def peek(self):
        if self.index >= len(self.stream):
            raise Unparsed("%s: unexpected end of file" % self.path)
        return self.stream[self.index]

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, text):
        position = self.stream[min(self.index, len(self.stream) - 1)][2]
        raise Unparsed("%s:%d: %s" % (self.path, self.line(position), text))

    def take(self, kind, value=None):
        token = self.peek()
        if token[0] != kind or (value is not None and token[1] != value):
            self.fail("expected %s, found %r" % (value or kind, token[1]))
        self.index += 1
        return token[1]

    def expect(self, kind, value):
        self.take(kind, value)

    def accept(self, value):
        if self.index < len(self.stream) and self.stream[self.index][1] == value \
                and self.stream[self.index][0] == "mark":
            self.index += 1
            return True
        return False

    def skip_port_list(self):
        self.expect("mark", "(")
        while not self.accept(")"):
            self.take("name")
            if not self.accept(","):
                self.expect("mark", ")")
                break
        self.expect("mark", ";")

    def range(self):
        if not self.accept("["):
            return None
        high = int(self.take("number"))
        self.expect("mark", ":")
        low = int(self.take("number"))
        self.expect("mark", "]")
        return high, low

    def declaration(self, direction):
        bounds = self.range()
        while True:
            name = self.take("name")
            if bounds:
                self.vectors[name] = bounds
            else:
                self.wires.add(name)
            if direction:
                self.ports[name] = direction
            if not self.accept(","):
                break
        self.expect("mark", ";")

    def bits_of(self, name, bounds):
        high, low = bounds
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    def expression(self):
        """The bits of an expression, most significant first."""
        if self.accept("{"):
            bits = []
            while True:
                bits += self.expression()
                if self.accept("}"):
                    return bits
                self.expect("mark", ",")
        kind, value, position = self.peek()
        if kind == "constant":
            self.index += 1
            constant = re.match(r"(\d*)'[sS]?[bB]([01xXzZ_]+)$", value)
            if not constant:
                self.fail("only binary constants are read, found %s" % value)
            digits = constant.group(2).replace("_", "")
            width = int(constant.group(1) or len(digits))
            return ["'" + digit.lower() for digit in digits.rjust(width, "0")[-width:]]
        name = self.take("name")
        if self.accept("["):
            high = int(self.take("number"))
            low = high
            if self.accept(":"):
                low = int(self.take("number"))
            self.expect("mark", "]")
            if name not in self.vectors:
                self.fail("select of %s, which is no declared vector" % name)
            return self.bits_of(name, (high, low))
        if name in self.vectors:
            return self.bits_of(name, self.vectors[name])
        if name not in self.wires:
            self.implicit.add(name)
        return [name]

    def assignment(self):
        target = self.expression()
        self.expect("mark", "=")
        source = self.expression()
        self.expect("mark", ";")
        if len(target) != len(source):
            self.fail("assign of %d bits from %d" % (len(target), len(source)))
        for left, right in zip(target, source):
            self.aliases[left] = right

    def instance(self):
        start = self.peek()[2]
        master = self.take("name")
        if self.accept("#"):
            self.fail("parameters of %s are not read" % master)
        name = self.take("name")
        self.expect("mark", "(")
        pins = {}
        if not self.accept(")"):
            while True:
                if not self.accept("."):
                    self.fail("positional connection in %s" % name)
                pin = self.take("name")
                self.expect("mark", "(")
                bits = [] if self.accept(")") else self.expression()
                if bits:
                    self.expect("mark", ")")
                if pin in pins:
                    self.fail("pin %s of %s is connected twice" % (pin, name))
                pins[pin] = bits
                if not self.accept(","):
                    break
            self.expect("mark", ")")
        end = self.peek()[2] + 1
        self.expect("mark", ";")
        self.instances.append((master, name, pins, start, end))


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.problems = []
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        self.masters = {}
        self.port_bits = {}
        for port, direction in netlist.ports.items():
            bounds = netlist.vectors.get(port)
            for bit in (netlist.bits_of(port, bounds) if bounds else [port]):
                self.port_bits[bit] = direction
                if direction == "input":
                    self.drive(bit, ("port", bit))
                elif direction == "output":
                    self.loads.setdefault(self.resolve(bit), []).append(("port", bit))
                else:
                    self.problems.append("inout port %s is not handled" % bit)
        for master, name, pins, position, end in netlist.instances:
            model, aliased = model_of(master, models)
            if model is None:
                self.problems.append("%s (line %d) is a %s, which no cell model has" % (
                    name, netlist.line(position), master))
                continue
            if name in self.cells:
                self.problems.append("instance %s is named twice" % name)
            self.masters[master] = (model, aliased)
            self.cells[name] = (master, pins)
            for pin, bits in pins.items():
                if pin not in model["pins"]:
                    self.problems.append("%s has no pin %s (instance %s)" % (master, pin, name))
                    continue
                direction, width = model["pins"][pin][:2]
                if bits and len(bits) != width:
                    self.problems.append("%s.%s takes %d bits, %d connected" % (name, pin, width, len(bits)))
                for offset, bit in enumerate(bits):
                    if bit.startswith("'"):
                        continue
                    if direction == "output":
                        self.drive(bit, ("cell", name, pin, offset))
                    elif direction == "input":
                        self.loads.setdefault(self.resolve(bit), []).append(("cell", name, pin, offset))
                    else:
                        self.problems.append("inout pin %s.%s is not handled" % (name, pin))

    def resolve(self, bit):
        seen = set()
        while bit in self.netlist.aliases and bit not in seen:
            seen.add(bit)
            bit = self.netlist.aliases[bit]
        return bit

    def drive(self, bit, driver):
        bit = self.resolve(bit)
        if bit in self.drivers:
            self.problems.append("net %s has two drivers" % bit)
        self.drivers[bit] = driver

    def net(self, name, pin, offset=0):
        bits = self.cells[name][1].get(pin) or []
        return self.resolve(bits[offset]) if len(bits) > offset else None

    def is_scan_flop(self, master):
        pins = self.masters[master][0]["pins"]
        return "SI" in pins and "SE" in pins and "CLK" in pins

    def flop_output(self, name):
        master, pins = self.cells[name]
        for pin in ("QN", "Q"):
            if pins.get(pin):
                return pin
        return None

    def follow(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        ends = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] == "port":
                    if load[1].startswith("scan_out"):
                        ends.append(("port", load[1], inverted))
                    continue
                name, pin = load[1], load[2]
                master = self.cells[name][0]
                if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    out = self.net(name, "Y")
                    if out:
                        stack.append((out, inverted ^ bool(INVERTER.match(master))))
                elif pin == "SI" and self.is_scan_flop(master):
                    ends.append(("flop", name, inverted))
        return ends

    def clock_of(self, name):
        net = self.net(name, "CLK")
        for step in range(256):
            if net is None or net.startswith("'"):
                return None
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            master = self.cells[driver[1]][0]
            if CLOCK_GATE.match(master):
                net = self.net(driver[1], "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.net(driver[1], "A")
            else:
                return None
        return None


def trace_chains(graph, chain_ports, sync_regex):
    misses = []
    chains = []
    domain_of = {}
    for clock, indices in chain_ports.items():
        for index in indices:
            domain_of[index] = clock
    flops = [name for name, (master, pins) in graph.cells.items() if graph.is_scan_flop(master)]
    for name, (master, pins) in graph.cells.items():
        model = graph.masters[master][0]
        if "CLK" in model["pins"] and not graph.is_scan_flop(master) and not CLOCK_GATE.match(master):
            misses.append("%s (%s) is a sequential cell without scan" % (name, master))
    chained = set()
    for index in sorted(domain_of):
        port = "scan_in[%d]" % index
        order = []
        inverted = 0
        clocks = set()
        last = None
        if port not in graph.port_bits or graph.port_bits[port] != "input":
            misses.append("chain %d: no input port %s" % (index, port))
            continue
        found = len(misses)
        ends = graph.follow(graph.resolve(port))
        while True:
            if len(ends) != 1:
                misses.append("chain %d %s after %d flops%s: %s" % (
                    index, "stops" if not ends else "forks", len(order),
                    " (%s)" % last if last else "", ", ".join(end[1] for end in ends) or "no scan input or output"))
                break
            kind, target, through = ends[0]
            inverted ^= through
            if kind == "port":
                if target != "scan_out[%d]" % index:
                    misses.append("chain %d ends at %s" % (index, target))
                break
            if target in chained:
                misses.append("chain %d reaches %s a second time or from another chain" % (index, target))
                break
            chained.add(target)
            order.append(target)
            last = target
            clocks.add(graph.clock_of(target))
            output = graph.flop_output(target)
            if output is None:
                misses.append("chain %d stops at %s, whose output is unconnected" % (index, target))
                break
            inverted ^= output == "QN"
            ends = graph.follow(graph.net(target, output))
        clock = None
        if None in clocks:
            misses.append("chain %d: the clock of some flops is not traced to a port" % index)
        elif len(clocks) > 1:
            misses.append("chain %d mixes clocks: %s" % (index, " ".join(sorted(clocks))))
        elif clocks:
            clock = clocks.pop()
            if clock != domain_of[index]:
                misses.append("chain %d is on %s, planned %s" % (index, clock, domain_of[index]))
        if not order and len(misses) == found:
            misses.append("chain %d holds no flop" % index)
        if last and sync_regex and re.search(sync_regex, last):
            misses.append("chain %d ends on the synchronizer stage %s" % (index, last))
        chains.append({"index": index, "length": len(order), "inverted": inverted, "clock": clock,
                       "last": last, "order": order})
    unchained = len(flops) - len(chained)
    if unchained:
        sample = sorted(set(flops) - chained)[:5]
        misses.append("%d of %d scan flops are on no chain, such as %s" % (unchained, len(flops), ", ".join(sample)))
    return chains, misses, len(flops)


# OUTPUTS
def write_aliases(graph, models, path):
    lines = []
    for master in sorted(graph.masters):
        model, aliased = graph.masters[master]
        if not aliased:
            continue
        if not model["pins"]:
            lines.append("module %s;\nendmodule\n" % master)
            continue
        target = FLAVOUR.match(master).group(1) + "R"
        order = model["order"]
        declarations = []
        for pin in order:
            direction, width, high, low = model["pins"][pin]
            bounds = " [%d:%d]" % (high, low) if high is not None else ""
            declarations.append("  %s%s %s;" % (direction, bounds, pin))
        connections = ", ".join(".%s(%s)" % (pin, pin) for pin in order)
        lines.append("module %s (%s);\n%s\n  %s base (%s);\nendmodule\n" % (
            master, ", ".join(order), "\n".join(declarations), target, connections))
    with open(path, "w") as out:
        out.write("// Generated by scripts/gate_netlist.py: the kit models only the R flavour of each cell.\n")
        out.write("\n".join(lines))


def write_include(chains, netlist, path):
    count = len(chains)
    def row(values):
        return "'{%s}" % ", ".join(str(value) for value in values)
    with open(path, "w") as out:
        out.write("// Generated by scripts/gate_netlist.py from %s.\n" % netlist)
        out.write("localparam int CHAINS = %d;\n" % count)
        out.write("localparam int CHAIN_INDEX [CHAINS] = %s;\n" % row(chain["index"] for chain in chains))
        out.write("localparam int CHAIN_LENGTH [CHAINS] = %s;\n" % row(chain["length"] for chain in chains))
        out.write("localparam bit CHAIN_INVERTED [CHAINS] = %s;\n" % row(chain["inverted"] for chain in chains))
        out.write("localparam bit CHAIN_ON_ECLK [CHAINS] = %s;\n" % row(int(chain["clock"] == "eclk") for chain in chains))


def compare_order(chains, path):
    """Misses where the traced chains differ from the order that the stitcher wrote."""
    stitched = {}
    for line in open(path):
        words = line.split(None, 2)
        if len(words) != 3:
            return ["%s: cannot read line %r" % (path, line.strip())]
        stitched.setdefault(int(words[0]), []).append(words[2].strip().replace("\\", ""))
    misses = []
    for chain in chains:
        listed = stitched.pop(chain["index"], [])
        if listed == chain["order"]:
            continue
        for position, (traced, expected) in enumerate(zip(chain["order"], listed)):
            if traced != expected:
                misses.append("chain %d differs from the stitch list at flop %d: %s, listed %s" % (
                    chain["index"], position + 1, traced, expected))
                break
        else:
            misses.append("chain %d holds %d flops, the stitch list %d" % (
                chain["index"], len(chain["order"]), len(listed)))
    misses += ["the stitch list has chain %d, which the netlist lacks" % index for index in sorted(stitched)]
    return misses


def parse_chain_ports(text):
    words = re.findall(r"\{[^}]*\}|\S+", text)
    if len(words) % 2:
        raise SystemExit("gate_netlist: cannot read chain ports %r" % text)
    return {clock: [int(word) for word in indices.strip("{}").split()]
            for clock, indices in zip(words[0::2], words[1::2])}


def main():
    parser = argparse.ArgumentParser(prog="gate_netlist")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--aliases")
    parser.add_argument("--chains")
    parser.add_argument("--report")
    parser.add_argument("--chain-ports", default="gclk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} eclk {15}")
    parser.add_argument("--sync-regex", default="")
    parser.add_argument("--order", help="the stitcher's list of chain, clock and flop, a line a flop")
    options = parser.parse_args()

    try:
        models = read_models(options.models)
        netlist = Netlist(options.netlist)
    except (Unparsed, OSError) as error:
        sys.exit("gate_netlist: %s" % error)
    graph = Graph(netlist, models)
    print("gate_netlist: %s, %d cells, %d ports, %d implicit nets" % (
        options.netlist, len(netlist.instances), len(netlist.ports), len(netlist.implicit)))
    if graph.problems:
        for problem in graph.problems[:20]:
            print("MISS: %s" % problem)
        sys.exit("gate_netlist: %d connection problems" % len(graph.problems))
    if options.aliases:
        write_aliases(graph, models, options.aliases)

    if not options.chains:
        return
    chains, misses, flops = trace_chains(graph, parse_chain_ports(options.chain_ports), options.sync_regex)
    if options.order and not misses:
        try:
            misses += compare_order(chains, options.order)
        except OSError as error:
            misses.append("stitch list: %s" % error)
    lines = ["chain  clock  length  parity     last flop"]
    for chain in chains:
        lines.append("%5d  %-5s  %6d  %-9s  %s" % (
            chain["index"], chain["clock"] or "-", chain["length"],
            "inverted" if chain["inverted"] else "true", chain["last"] or "-"))
    lines.append("%d scan flops, %d on the chains" % (flops, sum(chain["length"] for chain in chains)))
    lines.append("order %s" % ("compared with " + options.order if options.order else "not compared, no stitch list given"))
    lines += ["MISS: %s" % miss for miss in misses]
    print("\n".join(lines))
    if options.report:
        open(options.report, "w").write("\n".join(lines) + "\n")
    if misses:
        sys.exit("gate_netlist: %d chain misses" % len(misses))
    write_include(chains, options.netlist, options.chains)


if __name__ == "__main__":
    main()
