#!/usr/bin/env python3
"""Take the logic of a functional ECO from the resynthesized netlist.

The new registers are those of the reference netlist that the frozen one
lacks; the changed registers are named by pattern. For each, the fan-in cone
of its D pin is copied, down to the outputs of the frozen design's registers
and ports. Register names match between the two netlists, where gate and net
names do not. A chain of buffers and inverters right behind an old register
or a port is not copied: the ECO stage finds a net of the same polarity in
that register's own buffer tree in the layout.

The result is a Tcl file (generated, never edited) that flow/eco1.tcl reads.
"""
import argparse
import fnmatch
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fakeram")
CHAIN = re.compile(r"^(BUF|INV|HB)")
INVERTER = re.compile(r"^INV")


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def read_netlist(path, outputs):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    inputs = set()
    for names in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]*);", body, re.M):
        for name in names.split(","):
            inputs.add(name.strip())
    cells = {}
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if net and pin in outputs.get(master, ()):
                drivers[net] = (name, pin)
    return inputs, cells, drivers


def plain(name):
    return name[1:] if name.startswith("\\") else name


def layout_name(name):
    """The name that the layout database gives an instance of the netlist."""
    return plain(name).replace("[", "\\[").replace("]", "\\]")


def port_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    inputs, cells, drivers = read_netlist(args.reference, outputs)
    _, frozen_cells, _ = read_netlist(args.frozen, outputs)
    frozen_flops = {name for name, (master, _) in frozen_cells.items() if FLOP.match(master)}
    flops = {name for name, (master, _) in cells.items() if FLOP.match(master)}
    new = sorted(flops - frozen_flops)
    lost = sorted(frozen_flops - flops)
    if lost:
        sys.exit(f"eco_cones: {len(lost)} registers of the frozen netlist are gone, such as {lost[:3]}")
    changed = sorted(name for name in flops if any(fnmatch.fnmatchcase(plain(name), p) for p in args.changed))
    if not new or not changed:
        sys.exit(f"eco_cones: {len(new)} new and {len(changed)} changed registers")

    def chain_source(net):
        """An old register's output or an input port behind buffers and inverters only."""
        inversions = 0
        while True:
            if net in inputs or port_base(net) in inputs:
                return ("port", net, inversions)
            if net not in drivers:
                return None
            name, pin = drivers[net]
            master, connections = cells[name]
            if FLOP.match(master) or MACRO.match(master):
                if name in new:
                    return None
                return ("reg", layout_name(name), pin, inversions)
            if not CHAIN.match(master):
                return None
            fanin = [n for p, n in connections.items() if p not in outputs[master] and n]
            if len(fanin) != 1:
                return None
            if INVERTER.match(master):
                inversions += 1
            net = fanin[0]

    copied = {}
    bounds = {}
    roots = {}
    def core_of(name):
        match = re.match(r"\\?core\[(\d+)\]", name)
        return match.group(1) if match else "-"

    for register in new + changed:
        master, connections = cells[register]
        core = core_of(register)
        roots[register] = connections["D"]
        stack = [connections["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"1'b[01]", net):
                bounds[net] = ("const", net[-1])
                continue
            if net in drivers and drivers[net][0] in new:
                continue
            source = chain_source(net)
            if source:
                if source[0] == "port":
                    bounds[net] = ("port", source[1], source[2] % 2)
                else:
                    bounds[net] = ("reg", source[1], source[2], source[3] % 2)
                continue
            if net not in drivers:
                sys.exit(f"eco_cones: net {net} has no driver in the reference")
            name, pin = drivers[net]
            gate_master, gate_connections = cells[name]
            if FLOP.match(gate_master) or MACRO.match(gate_master):
                sys.exit(f"eco_cones: cone reaches {name} ({gate_master}) through {net}")
            copied.setdefault(name, (gate_master, gate_connections, core))
            for input_pin, input_net in gate_connections.items():
                if input_pin not in outputs[gate_master] and input_net:
                    stack.append(input_net)

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.reference} and {args.frozen}\n")
        out.write("set eco_new_registers {\n")
        for name in new:
            master, connections = cells[name]
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            out.write(f"    {{{{{layout_name(name)}}} {master} {core_of(name)} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for name in changed:
            out.write(f"    {{{{{layout_name(name)}}} {core_of(name)} {{{roots[name]}}}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name, (master, connections, core) in sorted(copied.items()):
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            out.write(f"    {{{{{plain(name)}}} {master} {core} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_bounds {\n")
        for net, bound in sorted(bounds.items()):
            out.write(f"    {{{net}}} {{{' '.join('{' + str(part) + '}' for part in bound)}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(new)} new registers, {len(changed)} changed, {len(copied)} gates, {len(bounds)} boundary nets")


if __name__ == "__main__":
    main()
