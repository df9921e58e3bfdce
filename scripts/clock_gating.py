import argparse
import re
import sys
from collections import Counter, defaultdict

from gate_netlist import BUFFER, CLOCK_GATE, INVERTER, Graph, Netlist, Unparsed, read_models

# A hold mux sits one or two gates before D. Six levels also catch the carry
# of a counter that steps from its own value.
FEEDBACK_LEVELS = 6

# Synthesis names each register by the type that it inferred, and an enable in
# that type (DFFE, SDFFE, SDFFCE, DFFSRE, ALDFFE) is a hold mux before D. Behind
# a clock gate such a mux is needed only where the RTL's own load condition is
# narrower than the gate's enable.
ENABLE_TYPE = re.compile(r"\$_(DFF|SDFF|SDFFC|DFFSR|ALDFF)E_")


def group_of(name):
    """A register's group: its name without bit or generate indices."""
    return re.sub(r"\[\d+\]", "[]", name.split("$")[0])


def module_of(group):
    """The deepest named instance above a register, or the top."""
    parts = group.split(".")[:-1]
    last = max((index for index, part in enumerate(parts) if part.startswith("u_")), default=-1)
    return ".".join(parts[:last + 1]) or "pba"


class ClockTrace:
    def __init__(self, graph, clocks):
        self.graph = graph
        self.clocks = clocks
        self.known = {}

    def source(self, net, pin_name):
        """The clock port and the clock gates between it and a pin."""
        gates = []
        seen = []
        while True:
            if net in self.known:
                clock, upstream = self.known[net]
                result = (clock, gates + upstream)
                break
            seen.append((net, len(gates)))
            if net is None or net.startswith("'"):
                raise Unparsed("clock of %s is tied or open" % pin_name)
            driver = self.graph.drivers.get(net)
            if driver is None:
                raise Unparsed("clock net %s of %s has no driver" % (net, pin_name))
            if driver[0] == "port":
                if driver[1] not in self.clocks:
                    raise Unparsed("clock of %s comes from port %s, which is no clock" % (pin_name, driver[1]))
                result = (driver[1], gates)
                break
            cell = driver[1]
            master = self.graph.cells[cell][0]
            if CLOCK_GATE.match(master):
                gates.append(cell)
                net = self.graph.net(cell, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.graph.net(cell, "A")
            else:
                raise Unparsed("clock of %s passes %s (%s), which is neither buffer, inverter nor clock gate"
                               % (pin_name, cell, master))
            if len(seen) > 512:
                raise Unparsed("clock of %s does not end in 512 cells" % pin_name)
        clock, all_gates = result
        for net, depth in seen:
            self.known[net] = (clock, all_gates[depth:])
        return result


def reset_nets(graph, pattern):
    """The nets of the reset synchronizers' outputs, through their buffer trees."""
    starts = [name for name in graph.cells if pattern.search(name)]
    stack = [graph.net(name, pin) for name in starts for pin in ("QN", "Q") if graph.net(name, pin)]
    nets = set()
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for load in graph.loads.get(net, []):
            if load[0] == "cell" and load[2] == "A":
                master = graph.cells[load[1]][0]
                if BUFFER.match(master) or INVERTER.match(master):
                    stack.append(graph.net(load[1], "Y"))
    return starts, nets


def d_logic(graph, name, output_pin, resets):
    """Whether the flop's own output, and a reset, reach its D within FEEDBACK_LEVELS gates."""
    own = graph.net(name, output_pin)
    stack = [(graph.net(name, "D"), 0)]
    seen = set()
    feedback = reset = False
    while stack:
        net, level = stack.pop()
        if net is None or net.startswith("'") or net in seen:
            continue
        seen.add(net)
        if net == own:
            feedback = True
            continue
        if net in resets:
            reset = True
            continue
        driver = graph.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        master, pins = graph.cells[driver[1]]
        model = graph.masters[master][0]["pins"]
        if "CLK" in model:
            continue
        if not (BUFFER.match(master) or INVERTER.match(master)):
            level += 1
        if level > FEEDBACK_LEVELS:
            continue
        for pin, bits in pins.items():
            if model[pin][0] == "input":
                stack += [(graph.resolve(bit), level) for bit in bits]
    return feedback, reset


def read_reasons(path):
    reasons = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) != 2:
            raise Unparsed("%s:%d: a pattern needs a reason" % (path, number))
        pattern = "^" + ".*".join(re.escape(part) for part in words[0].split("*")) + "$"
        reasons.append([words[0], re.compile(pattern), words[1], 0])
    return reasons


def main():
    parser = argparse.ArgumentParser(prog="clock_gating")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--clocks", default="gclk eclk")
    parser.add_argument("--reset-flops", required=True, help="regex of the reset synchronizers' last stages")
    parser.add_argument("--reasons", required=True, help="pattern and reason for each ungated group that holds")
    parser.add_argument("--min-share", type=float, default=0.0, help="least share of flops behind a gate, in percent")
    parser.add_argument("--report")
    options = parser.parse_args()
    clocks = options.clocks.split()

    try:
        reasons = read_reasons(options.reasons)
        graph = Graph(Netlist(options.netlist), read_models(options.models))
        if graph.problems:
            raise Unparsed("; ".join(graph.problems[:5]) + " (%d problems)" % len(graph.problems))
        trace = ClockTrace(graph, clocks)
        reset_flops, resets = reset_nets(graph, re.compile(options.reset_flops))
        if not reset_flops:
            raise Unparsed("no reset synchronizer matches %s" % options.reset_flops)

        # FLOPS AND MACROS
        flops = Counter()
        gated = Counter()
        gates = defaultdict(set)
        modules = defaultdict(Counter)
        groups = defaultdict(Counter)
        macros = Counter()
        hold_muxes = Counter()
        for name, (master, pins) in graph.cells.items():
            model = graph.masters[master][0]["pins"]
            if CLOCK_GATE.match(master):
                continue
            if "clk" in model and "CLK" not in model:
                clock, path = trace.source(graph.net(name, "clk"), name + "/clk")
                macros[clock, bool(path)] += 1
                continue
            if "CLK" not in model:
                continue
            output = next((pin for pin in ("QN", "Q") if pin in model), None)
            if output is None or "D" not in model:
                raise Unparsed("%s (%s) has a clock but no D and Q" % (name, master))
            clock, path = trace.source(graph.net(name, "CLK"), name + "/CLK")
            feedback, reset = d_logic(graph, name, output, resets)
            group = group_of(name)
            counts = modules[module_of(group)]
            flops[clock] += 1
            counts["flops"] += 1
            gates[clock].update(path)
            if path:
                gated[clock] += 1
                counts["gated"] += 1
                counts["gated, holding"] += feedback
                counts["gated, reset"] += reset
                if feedback and ENABLE_TYPE.search(name):
                    counts["gated, hold mux"] += 1
                    hold_muxes[group] += 1
            else:
                groups[group, clock]["flops"] += 1
                groups[group, clock]["holding"] += feedback
                groups[group, clock]["reset"] += feedback and reset
                counts["holding"] += feedback
    except (Unparsed, OSError) as error:
        sys.exit("clock_gating: %s" % error)
    if not sum(flops.values()):
        sys.exit("clock_gating: no flops in %s" % options.netlist)

    # FIGURES
    total = sum(flops.values())
    lines = ["%s: %d cells, resets from %s" % (options.netlist, len(graph.cells), " ".join(sorted(reset_flops))), "",
             "clock  flops   gated   share  gates"]
    for clock in clocks:
        share = 100.0 * gated[clock] / flops[clock] if flops[clock] else 0.0
        lines.append("%-5s  %6d  %6d  %5.1f%%  %5d" % (clock, flops[clock], gated[clock], share, len(gates[clock])))
    lines.append("all    %6d  %6d  %5.1f%%  %5d" % (
        total, sum(gated.values()), 100.0 * sum(gated.values()) / total, sum(len(cells) for cells in gates.values())))
    for (clock, behind), count in sorted(macros.items()):
        lines.append("SRAM clock pins on %s: %d, %s" % (clock, count, "behind a gate" if behind else "ungated"))
    for kind in ("holding", "reset"):
        lines.append("gated flops whose D logic %s: %d" % (
            "holds their value" if kind == "holding" else "takes a reset",
            sum(counts["gated, " + kind] for counts in modules.values())))

    lines.append("gated flops with a hold mux on D: %d, in %d groups" % (sum(hold_muxes.values()), len(hold_muxes)))

    lines += ["", "module                         flops   gated   share  ungated holding"]
    for module in sorted(modules):
        counts = modules[module]
        lines.append("%-30s %6d  %6d  %5.1f%%  %6d" % (
            module, counts["flops"], counts["gated"], 100.0 * counts["gated"] / counts["flops"], counts["holding"]))

    # UNGATED GROUPS THAT HOLD
    # A flop whose own output comes back to its D holds its value under some
    # condition, so it could take a gate. A gate's enable can carry a reset,
    # so every such group needs a reason in the reasons file, reset or not.
    misses = []
    share = 100.0 * sum(gated.values()) / total
    if share < options.min_share:
        misses.append("%.1f%% of flops are gated, under the least share of %.1f%%" % (share, options.min_share))
    lines += ["", "gated groups with a hold mux on D", "group                                                         flops"]
    lines += ["%-60s %6d" % (group, count) for group, count in sorted(hold_muxes.items())]

    lines += ["", "ungated groups that hold their value through their D logic",
              "group                                                        clock   flops  holding  reason"]
    for (group, clock), counts in sorted(groups.items()):
        if not counts["holding"]:
            continue
        match = next((reason for reason in reasons if reason[1].match(group)), None)
        if match:
            match[3] += 1
            text = match[2]
        else:
            text = "-"
            misses.append("%s holds through its D logic, is not gated and has no reason" % group)
        lines.append("%-60s %-5s  %6d  %7d  %s" % (group, clock, counts["flops"], counts["holding"], text))
    misses += ["reason %s matches no ungated group that holds" % reason[0] for reason in reasons if not reason[3]]
    holding = [counts for counts in groups.values() if counts["holding"]]
    lines.append("%d ungated flops hold through their D logic, in %d groups, %d of them with a synchronous reset" % (
        sum(counts["holding"] for counts in holding), len(holding), sum(counts["reset"] for counts in holding)))
    lines.append("%d ungated flops load in every cycle" % (
        sum(counts["flops"] - counts["holding"] for counts in groups.values())))
    lines += ["MISS: %s" % miss for miss in misses]
    print("\n".join(lines))
    if options.report:
        open(options.report, "w").write("\n".join(lines) + "\n")
    if misses:
        sys.exit("clock_gating: %d misses" % len(misses))


if __name__ == "__main__":
    main()
