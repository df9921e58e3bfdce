import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_netlist  # noqa: E402

FAULTS = {
    "scan-cut": "the scan input of the middle flop of chain 5 is moved to a net that nothing drives",
    "scan-enable": "the scan enable of the middle flop of chain 3 is tied low",
    "scan-cross": "the middle links of chain 14 (gclk) and chain 15 (eclk) are crossed",
    "scan-swap": "two neighbouring flops in the middle of chain 7 change places",
    "xprop-hold": "the flop behind core3_rsp_valid holds its own value, so its reset never reaches it",
    "xprop-open": "the cell that drives cmd_in_ready is cut from the port, which floats",
}


def reconnect(text, span, pin, net):
    """The instance text in span, with one pin moved to another net."""
    start, end = span
    statement, count = re.subn(r"\.%s\s*\(\s*[^()]*?\)" % pin, ".%s(%s)" % (pin, net), text[start:end], count=1)
    if count != 1:
        sys.exit("gate_faults: no pin %s in %s" % (pin, text[start:end][:80]))
    return statement


def connection(text, span, pin):
    match = re.search(r"\.%s\s*\(\s*([^()]*?)\s*\)" % pin, text[span[0]:span[1]])
    if not match:
        sys.exit("gate_faults: no pin %s in %s" % (pin, text[span[0]:span[1]][:80]))
    net = match.group(1)
    return net + " " if net.startswith("\\") and not net.endswith(" ") else net


def driver_flop(graph, port):
    """The flop whose output reaches an output port through buffers and inverters."""
    net = graph.resolve(port)
    for step in range(16):
        driver = graph.drivers.get(net)
        if driver is None or driver[0] != "cell":
            break
        master = graph.cells[driver[1]][0]
        if graph.is_scan_flop(master):
            return driver[1]
        if not (gate_netlist.BUFFER.match(master) or gate_netlist.INVERTER.match(master)):
            break
        net = graph.net(driver[1], "A")
    sys.exit("gate_faults: no flop found behind %s" % port)


def main():
    parser = argparse.ArgumentParser(prog="gate_faults")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--models", nargs="+", required=True)
    options = parser.parse_args()

    try:
        netlist = gate_netlist.Netlist(options.source)
        graph = gate_netlist.Graph(netlist, gate_netlist.read_models(options.models))
    except (gate_netlist.Unparsed, OSError) as error:
        sys.exit("gate_faults: %s" % error)
    spans = {name: (start, end) for master, name, pins, start, end in netlist.instances}
    text = netlist.text
    edits = []
    wires = []

    if options.fault.startswith("scan"):
        chains, misses, total = gate_netlist.trace_chains(graph, gate_netlist.parse_chain_ports(
            "gclk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} eclk {15}"), "")
        if misses:
            sys.exit("gate_faults: the source netlist has chain misses: %s" % misses[0])
        order = {chain["index"]: chain["order"] for chain in chains}
        middle = {index: names[len(names) // 2] for index, names in order.items()}

    if options.fault == "scan-cut":
        edits.append((spans[middle[5]], reconnect(text, spans[middle[5]], "SI", "fault_open")))
        wires.append("fault_open")
    elif options.fault == "scan-enable":
        edits.append((spans[middle[3]], reconnect(text, spans[middle[3]], "SE", "1'b0")))
    elif options.fault == "scan-cross":
        gclk_flop, eclk_flop = middle[14], middle[15]
        gclk_input = connection(text, spans[gclk_flop], "SI")
        eclk_input = connection(text, spans[eclk_flop], "SI")
        edits.append((spans[gclk_flop], reconnect(text, spans[gclk_flop], "SI", eclk_input)))
        edits.append((spans[eclk_flop], reconnect(text, spans[eclk_flop], "SI", gclk_input)))
    elif options.fault == "scan-swap":
        names = order[7]
        earlier, later, after = names[len(names) // 2:len(names) // 2 + 3]
        into_earlier = connection(text, spans[earlier], "SI")
        into_later = connection(text, spans[later], "SI")
        into_after = connection(text, spans[after], "SI")
        edits.append((spans[later], reconnect(text, spans[later], "SI", into_earlier)))
        edits.append((spans[earlier], reconnect(text, spans[earlier], "SI", into_after)))
        edits.append((spans[after], reconnect(text, spans[after], "SI", into_later)))
    elif options.fault == "xprop-hold":
        flop = driver_flop(graph, "core3_rsp_valid")
        output = connection(text, spans[flop], "QN")
        edits.append((spans[flop], reconnect(text, spans[flop], "D", "fault_hold")))
        wires.append("fault_hold")
        extra = " INVx1_ASAP7_75t_R fault_hold_inverter (.A(%s), .Y(fault_hold));\n" % output
    elif options.fault == "xprop-open":
        driver = graph.drivers.get(graph.resolve("cmd_in_ready"))
        if driver is None or driver[0] != "cell":
            sys.exit("gate_faults: cmd_in_ready has no cell driver")
        edits.append((spans[driver[1]], reconnect(text, spans[driver[1]], driver[2], "fault_open")))
        wires.append("fault_open")

    # Edits go in from the end, so that earlier spans stay valid. New wires are
    # declared ahead of the first instance, and a new cell goes last.
    first = min(start for start, end in spans.values())
    closing = text.rindex("endmodule")
    if options.fault == "xprop-hold":
        edits.append(((closing, closing), extra))
    edits.append(((first, first), "".join("wire %s;\n " % wire for wire in wires)))
    for (start, end), statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    with open(options.target, "w") as out:
        out.write("// %s: %s, from %s\n" % (options.fault, FAULTS[options.fault], options.source))
        out.write(text)
    print("gate_faults: %s: %s" % (options.fault, FAULTS[options.fault]))


if __name__ == "__main__":
    main()
