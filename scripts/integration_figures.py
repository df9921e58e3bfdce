#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import math
import pathlib
import re
import sys
import tomllib

PROJECT = pathlib.Path(__file__).resolve().parents[1]
SRAM = "fakeram_256x64"
TOOL_LINE = re.compile(r"^\[(INFO|WARNING) [A-Z]+-\d+\]")


class Unread(Exception):
    pass


def fail(text):
    raise Unread(text)


def show(label, value, source):
    print(f"  {label:<44} {value:<34} {source}")


def heading(title):
    print(title)


def lines_of(path):
    try:
        return path.read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# SIGN-OFF REPORT
class Report:
    def __init__(self, path):
        self.path = path
        try:
            self.data = json.loads(path.read_text())
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        except json.JSONDecodeError as error:
            fail(f"{path}: not JSON ({error})")
        for key in ("verdict", "figures", "checks", "inputs"):
            if key not in self.data:
                fail(f"{path}: no '{key}'")
        self.not_passed = []

    def figure(self, name):
        value = self.data["figures"].get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail(f"{self.path}: no figure {name}")
        return value

    def item(self, check, name, pattern):
        items = self.data["checks"].get(check, {}).get("items", [])
        found = [item for item in items if item.get("name") == name]
        if len(found) != 1:
            fail(f"{self.path}: no item {check}/{name}")
        item = found[0]
        if item.get("status") != "pass":
            self.not_passed.append(f"{check}/{name} is {item.get('status')}")
        match = re.match(pattern, item.get("text", ""))
        if not match:
            fail(f"{self.path}: item {check}/{name} reads '{item.get('text')}'")
        return match


# CLOCK CHECK LOG
def read_clock_log(path):
    log = {"corners": {}, "srams": {}, "ports": {}, "misses": []}
    patterns = [
        ("source", re.compile(r"^check_clock: (\S+), (estimated|extracted) wires$")),
        ("tree", re.compile(r"^(\w+) (slow|fast): insertion ([\d.]+) ps \((\S+)\), skew ([\d.]+) ps, "
                            r"mean ([\d.]+) ps over (\d+) pins$")),
        ("sram", re.compile(r"^SRAM (\S+)\s+(\d+) flops, lead (-?[\d.]+) ps at slow, lead (-?[\d.]+) ps at fast$")),
        ("leads", re.compile(r"^SRAM leads (-?[\d.]+) to (-?[\d.]+) ps at (slow|fast), (-?[\d.]+) ps inside the window "
                             r"at the nearer edge$")),
        ("ports", re.compile(r"^(\w+) (slow|fast): (\d+) port registers, worst ([-+][\d.]+) ps from the mean "
                             r"of ([\d.]+) ps \((\S+)\)$")),
        ("miss", re.compile(r"^MISS: (.*)$")),
        ("end", re.compile(r"^check_clock: (\d+) misses$")),
    ]
    for number, line in enumerate(lines_of(path), 1):
        if TOOL_LINE.match(line):
            continue
        for kind, pattern in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
        if kind == "source":
            log["source"] = match.groups()
        elif kind == "tree":
            clock, corner, insertion, pin, skew, mean, pins = match.groups()
            log["corners"][(clock, corner)] = (float(insertion), float(skew), float(mean), int(pins), pin)
        elif kind == "sram":
            log["srams"][match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
        elif kind == "ports":
            clock, corner, count, offset, mean, pin = match.groups()
            log["ports"][(clock, corner)] = (int(count), float(offset), float(mean), pin)
        elif kind == "leads":
            log["leads"] = (float(match.group(1)), float(match.group(2)), match.group(3), number)
        elif kind == "miss":
            log["misses"].append(match.group(1))
        else:
            log["end"] = int(match.group(1))
    if "source" not in log or "end" not in log:
        fail(f"{path}: no opening or closing check_clock line")
    if log["source"][1] != "extracted":
        fail(f"{path}: the clock check ran on estimated wires")
    for corner in ("slow", "fast"):
        if ("gclk", corner) not in log["corners"]:
            fail(f"{path}: no gclk insertion at {corner}")
        for clock in ("gclk", "eclk"):
            if (clock, corner) not in log["ports"]:
                fail(f"{path}: no {clock} port registers at {corner}")
    if len(log["srams"]) != 12:
        fail(f"{path}: {len(log['srams'])} SRAM lines, expected 12")

    # Older logs have no summary line. Where there is one, it must agree with
    # the leads of the SRAM lines.
    if "leads" in log:
        low, high, corner, number = log["leads"]
        leads = [values[1 if corner == "slow" else 2] for values in log["srams"].values()]
        if (low, high) != (min(leads), max(leads)):
            fail(f"{path}:{number}: SRAM leads {low} to {high} ps at {corner}, but the SRAM lines give "
                 f"{min(leads)} to {max(leads)} ps")
    return log


# SCAN CHAINS
def read_stitch_list(path):
    chains = collections.OrderedDict()
    for number, line in enumerate(lines_of(path), 1):
        fields = line.split(None, 2)
        if len(fields) != 3 or not fields[0].isdigit() or fields[1] not in ("gclk", "eclk"):
            fail(f"{path}:{number}: unparsed line '{line}'")
        chain = chains.setdefault(int(fields[0]), {"clock": fields[1], "length": 0})
        if chain["clock"] != fields[1]:
            fail(f"{path}:{number}: chain {fields[0]} mixes {chain['clock']} and {fields[1]}")
        chain["length"] += 1
    if not chains:
        fail(f"{path}: no scan flop")
    return chains


def read_chain_trace(path):
    chains = {}
    flops = None
    row = re.compile(r"^\s*(\d+)\s+(gclk|eclk|-)\s+(\d+)\s+(inverted|true)\s+(\S+)$")
    for number, line in enumerate(lines_of(path), 1):
        match = row.match(line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)), match.group(4), match.group(5))
            continue
        match = re.match(r"^(\d+) scan flops, (\d+) on the chains$", line)
        if match:
            flops = (int(match.group(1)), int(match.group(2)))
            continue
        if line.startswith("MISS:"):
            fail(f"{path}:{number}: the chain trace has a miss: {line}")
        if re.match(r"^chain\s+clock\s+length\s+parity\s+last flop$", line) or line.startswith("order "):
            continue
        fail(f"{path}:{number}: unparsed line '{line}'")
    if flops is None or not chains:
        fail(f"{path}: no chains or no flop count")
    return chains, flops


def read_shift_run(path):
    shift = {}
    row = re.compile(r"^chain\s+(\d+)\s+(gclk|eclk)\s+length\s+(\d+)\s+(inverted|true)\s+compared\s+(\d+)\s+"
                     r"mismatches\s+(\d+)$")
    for number, line in enumerate(lines_of(path), 1):
        match = row.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line '{line}'")
        shift[int(match.group(1))] = (int(match.group(5)), int(match.group(6)))
    if not shift:
        fail(f"{path}: no chain was shifted")
    return shift


# FOUR-STATE RUN
def read_four_state(path):
    run = {"data": {}}
    patterns = [
        ("event", re.compile(r"^event at eclk cycle \d+: [0-9a-fx]+$")),
        ("window", re.compile(r"^window: gclk edges 1 to (\d+) after grst_n rose, eclk edges 1 to (\d+) after erst_n rose$")),
        ("controls", re.compile(r"^control outputs: (\d+) of (\d+) unknown at some sample$")),
        ("start", re.compile(r"^start: (\d+) of (\d+) gclk control outputs unknown at the first falling edge$")),
        ("ready", re.compile(r"^ready outputs rose together at gclk edge (\d+) after grst_n rose$")),
        ("events", re.compile(r"^events delivered: (\d+)$")),
        ("data", re.compile(r"^data (\S+): (\d+) of (\d+) bits unknown at the end, \S+$")),
        ("pass", re.compile(r"^XPROP PASS: .*$")),
    ]
    for number, line in enumerate(lines_of(path), 1):
        for kind, pattern in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
        if kind == "data":
            run["data"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif kind != "event":
            run[kind] = match.groups()
    for kind in ("window", "controls", "ready", "pass"):
        if kind not in run:
            fail(f"{path}: no {kind} line")
    if run["controls"][0] != "0":
        fail(f"{path}: {run['controls'][0]} control outputs went unknown")
    return run


# NETLIST
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def is_register(master):
    return master.startswith(("SDF", "DFF", "ICG", SRAM))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def read_netlist(path):
    netlist = {"ports": {}, "cells": {}, "driver": {}, "loads": collections.defaultdict(list),
               "inputs": collections.defaultdict(list), "outputs": collections.defaultdict(list), "pins": {}}
    text = "\n".join(line for line in lines_of(path) if not line.lstrip().startswith("//"))
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement == "endmodule" or statement.startswith("module "):
            continue
        match = re.match(r"^(input|output|wire) (?:\[(\d+):(\d+)\] )?(\S+)$", statement)
        if match:
            kind, high, low, name = match.groups()
            if kind == "wire":
                continue
            if high is None:
                bits = [name]
            else:
                bits = [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            for bit in bits:
                netlist["ports"][bit] = kind
            continue
        match = re.match(r"^(\w+) (\\\S+|\S+) \((.*)\)$", statement)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, body = match.groups()
        netlist["cells"][name] = master
        netlist["pins"][name] = {}
        for pin, nets in connection.findall(body):
            netlist["pins"][name][pin] = nets.strip()
            for net in nets.strip("{} ").split(","):
                net = net.strip()
                if pin in OUTPUT_PINS:
                    netlist["driver"][net] = name
                    netlist["outputs"][name].append(net)
                else:
                    netlist["loads"][net].append(name)
                    netlist["inputs"][name].append(net)
    if not netlist["ports"] or not netlist["cells"]:
        fail(f"{path}: no ports or cells")
    return netlist


# Each port's cone is followed to the registers, forward from an input and
# back from an output. Buffers are not counted as logic.
def port_logic(netlist):
    groups = {}
    for port, direction in netlist["ports"].items():
        depth = -1
        ends = set()
        gates = set()
        seen = set()
        stack = [(port, 0, ())]
        while stack:
            net, level, path = stack.pop()
            if direction == "input":
                names = netlist["loads"].get(net, [])
            elif net in netlist["driver"]:
                names = [netlist["driver"][net]]
            else:
                fail(f"output {port} reaches net {net}, which has no driver")
            for name in names:
                master = netlist["cells"][name]
                if is_register(master):
                    depth = max(depth, level)
                    ends.add(SRAM if master.startswith(SRAM) else re.match(r"^[A-Z]+", master).group(0))
                    gates.update(path)
                    continue
                if name in seen:
                    continue
                seen.add(name)
                if is_buffer(master):
                    step, family = 0, ()
                else:
                    step, family = 1, (re.match(r"^[A-Z0-9]+?(?=x|$)", master).group(0),)
                following = netlist["outputs"][name] if direction == "input" else netlist["inputs"][name]
                stack.extend((other, level + step, path + family) for other in following)
        key = (direction, re.sub(r"\[\d+\]$", "", re.sub(r"^core\d", "coreN", port)))
        entry = groups.setdefault(key, {"bits": 0, "unread": 0, "depth": -1, "ends": set(), "gates": set()})
        entry["bits"] += 1
        entry["unread"] += depth < 0
        entry["depth"] = max(entry["depth"], depth)
        entry["ends"].update(ends)
        entry["gates"].update(gates)
    return groups


# Timing repair may put a pair of inverters on the tree, so inverters count
# as long as their number is even.
def scan_enable_levels(netlist):
    levels = collections.Counter()
    for name, master in netlist["cells"].items():
        if not master.startswith("ICG"):
            continue
        net = netlist["pins"][name].get("SE")
        level = 0
        inversions = 0
        while net != "scan_en":
            driver = netlist["driver"].get(net)
            driver_master = netlist["cells"].get(driver, "") if driver else ""
            inverter = driver_master.startswith("INV")
            if driver is None or not (is_buffer(driver_master) or inverter) or level > 16:
                fail(f"the test enable of {name} does not come from scan_en through buffers")
            inversions += inverter
            net = netlist["pins"][driver]["A"]
            level += 1
        if inversions % 2:
            fail(f"the test enable of {name} comes from scan_en through an odd number of inverters")
        levels[level] += 1
    if not levels:
        fail("the netlist has no clock gate")
    return levels


# LAYOUT
def read_layout(path):
    layout = {"pins": {}, "masters": collections.Counter(), "stripes": collections.defaultdict(list),
              "top_wire": {}}
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    section = None
    pin = None
    digest = hashlib.sha256()
    try:
        handle = open(path, "rb")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for number, raw in enumerate(handle, 1):
            digest.update(raw)
            text = raw.decode().strip()
            if section is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", text)
                if match:
                    layout["units"] = int(match.group(1))
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text)
                if match:
                    layout["die"] = tuple(int(value) for value in match.groups())
                match = re.match(r"^(PINS|COMPONENTS|SPECIALNETS|NETS) \d+ ;$", text)
                if match:
                    section = match.group(1)
                continue
            if text == f"END {section}":
                section = None
                continue
            if not text:
                continue

            if section == "PINS":
                match = re.match(r"^- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)$", text)
                if match:
                    pin = {"direction": match.group(2), "use": match.group(3), "shapes": []}
                    layout["pins"][match.group(1)] = pin
                    continue
                match = re.match(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", text)
                if match and pin is not None:
                    pin["shapes"].append((match.group(1), *(int(value) for value in match.groups()[1:])))
                    continue
                match = re.match(r"^\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;$", text)
                if match and pin is not None:
                    pin["at"] = (int(match.group(1)), int(match.group(2)))
                    continue
                if text == "+ PORT":
                    continue
                fail(f"{path}:{number}: unparsed pin line '{text}'")

            elif section == "COMPONENTS":
                match = re.match(r"^- (\S+) (\S+)", text)
                if match:
                    layout["masters"][match.group(2)] += 1
                elif not text.startswith("+"):
                    fail(f"{path}:{number}: unparsed component line '{text}'")

            elif section == "SPECIALNETS":
                match = re.match(r"^- (\S+)", text)
                if match:
                    net = match.group(1)
                    continue
                match = re.match(r"^(?:\+ ROUTED|NEW) (M[89]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) "
                                 r"\( (-?\d+) (-?\d+) \)$", text)
                if match:
                    layer, width, *box = match.groups()
                    layout["stripes"][(net, layer)].append((int(width), *(int(value) for value in box)))
                elif not re.match(r"^(\+|NEW |\()", text):
                    fail(f"{path}:{number}: unparsed special net line '{text}'")

            elif section == "NETS":
                if text.startswith(("-", "(")) or text.startswith("+ USE"):
                    continue
                match = re.match(r"^(?:\+ ROUTED|NEW) (\S+) (.*)$", text)
                if not match:
                    fail(f"{path}:{number}: unparsed net line '{text}'")
                layer = match.group(1)
                route = re.sub(r"RECT \([^)]*\)", "", match.group(2))
                y = None
                for x_text, y_text in point.findall(route):
                    y = y if y_text == "*" else int(y_text)
                    if y is None:
                        fail(f"{path}:{number}: a wire starts at '*'")
                    if y > layout["top_wire"].get(layer, -1):
                        layout["top_wire"][layer] = y
    for key in ("units", "die"):
        if key not in layout:
            fail(f"{path}: no {key}")
    if not layout["pins"] or not layout["masters"] or not layout["top_wire"]:
        fail(f"{path}: no pins, components or routed nets")
    for name, pin in layout["pins"].items():
        if "at" not in pin or not pin["shapes"]:
            fail(f"{path}: pin {name} has no place or shape")
    layout["sha256"] = digest.hexdigest()
    return layout


def microns(value, layout):
    return value / layout["units"]


def edge_of(pin, layout):
    x0, y0, x1, y1 = layout["die"]
    x, y = pin["at"]
    near = layout["units"] // 10
    if x - x0 < near:
        return "west"
    if x1 - x < near:
        return "east"
    if y - y0 < near:
        return "south"
    if y1 - y < near:
        return "north"
    return "inside"


def pin_group(name):
    match = re.match(r"^core(\d)_", name)
    if match:
        return f"core {match.group(1)}"
    match = re.match(r"^scan_(?:in|out)\[(\d+)\]$", name)
    if match:
        chain = int(match.group(1))
        return "scan 0 to 7" if chain < 8 else "scan 8 to 14" if chain < 15 else "eclk, erst_n, scan 15"
    for prefix, group in (("cmd_in_", "command in"), ("cmd_out_", "command out"), ("evt_", "event port")):
        if name.startswith(prefix):
            return group
    return {"scan_en": "scan_en, grst_n", "grst_n": "scan_en, grst_n", "gclk": "gclk",
            "eclk": "eclk, erst_n, scan 15", "erst_n": "eclk, erst_n, scan 15"}.get(name, name)


def spacing(values, digits):
    steps = [second - first for first, second in zip(values, values[1:])]
    if not steps:
        return "no pitch"
    low, high = f"{min(steps):.{digits}f}", f"{max(steps):.{digits}f}"
    return f"pitch {low} um" if low == high else f"pitch {low} to {high} um"


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


# SECTIONS
def outline(layout, report):
    heading("OUTLINE")
    x0, y0, x1, y1 = layout["die"]
    show("die", f"{microns(x1 - x0, layout):.3f} x {microns(y1 - y0, layout):.3f} um", "6_final.def")
    show("core", f"{report.figure('core_width_um'):.3f} x {report.figure('core_height_um'):.3f} um", "report.json")
    show("placed cells", f"{report.figure('placed_cells'):,}", "report.json")
    show("utilization", f"{report.figure('utilisation_pct'):.1f}%", "report.json")
    north = [name for name, pin in layout["pins"].items() if edge_of(pin, layout) == "north"]
    show("pins on the north edge", f"{len(north)}", "6_final.def")
    layer, top = max(layout["top_wire"].items(), key=lambda entry: entry[1])
    show("signal routing nearest the north edge", f"{microns(y1 - top, layout):.3f} um ({layer})", "6_final.def")
    supply_top = max(box[4] for stripes in layout["stripes"].values() for box in stripes)
    show("supply straps end inside the north edge", f"{microns(y1 - supply_top, layout):.3f} um", "6_final.def")


def pins(layout):
    heading("PINS")
    edges = collections.defaultdict(list)
    groups = collections.defaultdict(list)
    for name, pin in layout["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        edges[edge_of(pin, layout)].append(pin)
        groups[(edge_of(pin, layout), pin_group(name))].append(pin)
    if edges.get("inside"):
        fail(f"{len(edges['inside'])} signal pins lie inside the die")
    shape = {(box[3] - box[1], box[4] - box[2]) for pin in edges["west"] + edges["south"] for box in pin["shapes"]}
    show("signal pin shapes (x by y)", ", ".join(f"{microns(w, layout):.3f} x {microns(h, layout):.3f} um"
                                                   for w, h in sorted(shape)), "6_final.def")
    for edge in ("west", "east", "south", "north"):
        members = edges.get(edge, [])
        if not members:
            show(f"{edge} edge", "no pins", "6_final.def")
            continue
        layers = sorted({pin["shapes"][0][0] for pin in members})
        axis = 1 if edge in ("west", "east") else 0
        places = sorted(microns(pin["at"][axis], layout) for pin in members)
        text = f"{count(len(members), 'pin')} on {' '.join(layers)}, {spacing(places, 3)}"
        if edge == "south":
            clock = microns(layout["pins"]["gclk"]["at"][0], layout)
            west = [place for place in places if place < clock]
            east = [place for place in places if place > clock]
            text += f", {spacing(west, 3)} west of gclk, {spacing(east, 3)} east of it"
        show(f"{edge} edge", text, "6_final.def")

    # West and east from north to south, south from west to east.
    order = {"west": 0, "east": 1, "south": 2}
    def place(entry):
        (edge, group), members = entry
        if edge == "south":
            return (order[edge], min(pin["at"][0] for pin in members))
        return (order[edge], -max(pin["at"][1] for pin in members))
    for (edge, group), members in sorted(groups.items(), key=place):
        axis = 1 if edge in ("west", "east") else 0
        places = [pin["at"][axis] for pin in members]
        places = sorted(microns(place, layout) for place in places)
        show(f"{edge}, {group}", f"{count(len(members), 'pin')}, {'y' if axis else 'x'} "
             f"{places[0]:.3f} to {places[-1]:.3f} um, {spacing(places, 3)}", "6_final.def")
    south = sorted(microns(pin["at"][0], layout) for pin in edges["south"])
    clock = microns(layout["pins"]["gclk"]["at"][0], layout)
    if clock not in south or south.index(clock) in (0, len(south) - 1):
        fail("gclk is not between two pins of the south edge")
    index = south.index(clock)
    show("gaps beside gclk", f"{clock - south[index - 1]:.3f} and {south[index + 1] - clock:.3f} um", "6_final.def")


def supplies(layout):
    heading("SUPPLIES")
    for net in ("VDD", "VSS"):
        pin = layout["pins"].get(net)
        if pin is None:
            fail(f"no supply pin {net}")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        x, y = pin["at"]
        centres = sorted(microns(x + (shape[1] + shape[3]) / 2, layout) for shape in pin["shapes"])
        widths = {microns(shape[3] - shape[1], layout) for shape in pin["shapes"]}
        bottom = microns(y + min(shape[2] for shape in pin["shapes"]), layout)
        top = microns(y + max(shape[4] for shape in pin["shapes"]), layout)
        show(f"{net} pin straps", f"{len(centres)} on {' '.join(layers)}, {'/'.join(f'{w:.1f}' for w in widths)} um "
             f"wide, {spacing(centres, 1)}", "6_final.def")
        show(f"{net} pin strap centres", "x " + " ".join(f"{c:.2f}" for c in centres) + " um", "6_final.def")
        show(f"{net} pin strap span", f"y {bottom:.3f} to {top:.3f} um", "6_final.def")
        stripes = layout["stripes"].get((net, "M8"), [])
        if not stripes:
            fail(f"no M8 straps on {net}")
        centres = sorted(microns(box[2], layout) for box in stripes)
        show(f"{net} M8 straps", f"{len(stripes)}, {microns(stripes[0][0], layout):.1f} um wide, "
             f"{spacing(centres, 1)}, y {centres[0]:.2f} to {centres[-1]:.2f} um", "6_final.def")


def clocks(log, report, chains):
    heading("CLOCKS")
    arrivals = [report.figure(f"clock_arrival_gclk_func_{corner}_ns") * 1000 for corner in ("SS", "TT", "FF")]
    show("gclk mean arrival SS, TT, FF", ", ".join(f"{value:.1f}" for value in arrivals) + " ps", "report.json")
    for corner in ("slow", "fast"):
        insertion, skew, mean, sinks, pin = log["corners"][("gclk", corner)]
        show(f"gclk {corner}, every sink", f"insertion {insertion:.1f} ps, skew {skew:.1f} ps, mean {mean:.1f} ps, "
             f"{sinks} pins", "check_clock.log")
    show("register skew, gclk SS", f"{report.figure('clock_skew_ns') * 1000:.1f} ps", "report.json")
    for corner, column in (("slow", 1), ("fast", 2)):
        leads = [values[column] for values in log["srams"].values()]
        show(f"SRAM clock leads, {corner}", f"{min(leads):.1f} to {max(leads):.1f} ps", "check_clock.log")
    for corner in ("slow", "fast"):
        registers, offset, mean, pin = log["ports"][("gclk", corner)]
        show(f"gclk {corner}, port registers", f"{registers}, worst {offset:+.1f} ps from {mean:.1f} ps",
             "check_clock.log")
    show("clock check misses", f"{log['end']}", "check_clock.log")
    for clock in ("gclk", "eclk"):
        for corner in ("SS", "TT", "FF"):
            match = report.item("clocks", f"port_skew/func/{corner}/{clock}",
                                r"^([\d.e-]+) ns \(at most ([\d.]+)\), \S+ at [\d.]+, mean [\d.]+; "
                                r"0 of (\d+) port registers over$")
            show(f"port skew {clock} {corner}", f"{float(match.group(1)) * 1000:.1f} ps of "
                 f"{float(match.group(2)) * 1000:.1f}, {match.group(3)} registers", "report.json")
    match = report.item("clocks", "slew/func/TT", r"^([\d.]+) ps \(at most ([\d.]+)\)")
    show("clock slew TT", f"{float(match.group(1)):.1f} ps of {match.group(2)}", "report.json")
    flops = sum(chain["length"] for chain in chains.values() if chain["clock"] == "eclk")
    show("eclk flops", f"{flops}", "scan_chains.txt")
    arrivals = [report.figure(f"clock_arrival_eclk_func_{corner}_ns") * 1000 for corner in ("SS", "TT", "FF")]
    show("eclk mean arrival SS, TT, FF", ", ".join(f"{value:.1f}" for value in arrivals) + " ps", "report.json")
    for corner in ("slow", "fast"):
        registers, offset, mean, pin = log["ports"][("eclk", corner)]
        show(f"eclk {corner}, port registers", f"{registers}, worst {offset:+.1f} ps from {mean:.1f} ps",
             "check_clock.log")
    show("clock-domain crossings", f"{report.figure('crossings'):.0f}", "report.json")


def ports(groups, report, build):
    heading("PORTS")
    sdc = PROJECT / "constraints" / "pba_func.sdc"
    loads = re.findall(r"^set_load ([\d.]+) \[all_outputs\]$", "\n".join(lines_of(sdc)), re.M)
    if len(loads) != 1:
        fail(f"{sdc}: no single set_load on all outputs")
    load = float(loads[0])
    rc = build / "tech" / "rc.tcl"
    fitted = dict(re.findall(r"^set_layer_rc -layer (M\d) -resistance \S+ -capacitance (\S+)$",
                             "\n".join(lines_of(rc)), re.M))
    if "M4" not in fitted or "M5" not in fitted:
        fail(f"{rc}: no fitted capacitance for M4 and M5")
    show("output load", f"{load:.0f} fF", "pba_func.sdc")
    for layer in ("M4", "M5"):
        show(f"wire of that load on {layer}", f"{load / float(fitted[layer]):.1f} um at {float(fitted[layer]):.3f} fF/um",
             "tech/rc.tcl")
    for (direction, name), entry in sorted(groups.items(), key=lambda item: (item[0][1] in ("gclk", "eclk"),
                                                                             item[0][0], item[0][1])):
        if entry["depth"] < 0:
            text = "reaches no register"
        else:
            logic = f"{count(entry['depth'], 'gate')} deep" if entry["depth"] else "no logic"
            gates = f" ({entry['gates'].copy().pop()})" if len(entry["gates"]) == 1 else ""
            text = f"{'to' if direction == 'input' else 'from'} {' '.join(sorted(entry['ends']))}, {logic}{gates}"
        if entry["unread"] and entry["depth"] >= 0:
            text += f", {entry['unread']} of {entry['bits']} bits unread"
        show(f"{direction} {name}", text, "6_final.v")
    for name, title in (("output_setup/func/SS", "output setup SS"), ("output_hold/func/FF", "output hold FF"),
                        ("hold/func/FF", "hold FF, whole block")):
        match = report.item("slack", name, r"^([\d.]+) ns \(at least 0\), (\S+) to (\S+)$")
        show(title, f"{float(match.group(1)) * 1000:+.1f} ps, {match.group(2)} to {match.group(3)}", "report.json")


def resets(report, run):
    heading("RESETS")
    show("grst_n rise to the readies, bench", f"{report.figure('bench_init_cycles'):.0f} cycles", "report.json")
    show("grst_n rise to the readies, four-state", f"gclk edge {run['ready'][0]}", "xprop/sim.log")
    show("four-state window", f"{run['window'][0]} gclk and {run['window'][1]} eclk edges", "xprop/sim.log")
    show("control outputs unknown", f"{run['controls'][0]} of {run['controls'][1]}", "xprop/sim.log")
    for name, (unknown, width) in run["data"].items():
        show(f"{name} unknown at the end", f"{unknown} of {width} bits", "xprop/sim.log")


def scan(chains, trace, shift, netlist, layout, report):
    heading("SCAN")
    traced, flops = trace
    for index, chain in chains.items():
        if index not in traced:
            fail(f"chain {index} is missing from the chain trace")
        clock, length, parity, last = traced[index]
        if (clock, length) != (chain["clock"], chain["length"]):
            fail(f"chain {index}: stitch list {chain['clock']} {chain['length']}, trace {clock} {length}")
        show(f"chain {index}", f"{clock}, {length} flops, {parity}", "scan_chains.txt, chains.txt")
    show("scan flops", f"{flops[0]:,}, {flops[1]:,} on the chains", "chains.txt")
    gates = sum(number for master, number in layout["masters"].items() if master.startswith("ICG"))
    levels = scan_enable_levels(netlist)
    if sum(levels.values()) != gates:
        fail(f"the DEF places {gates} clock gates and the netlist has {sum(levels.values())}")
    show("clock gates", f"{gates}, test enable from scan_en through "
         + ", ".join(f"{count(level, 'buffer')} ({number})" for level, number in sorted(levels.items())),
         "6_final.def, 6_final.v")
    for name, title in (("setup/shift/SS", "setup, shift, SS"), ("hold/shift/FF", "hold, shift, FF")):
        match = report.item("slack", name, r"^([\d.]+) ns \(at least 0\), (\S+) to (\S+)$")
        show(title, f"{float(match.group(1)) * 1000:+.1f} ps, {match.group(2)} to {match.group(3)}", "report.json")
    shifted = [shift[index] for index in chains if index in shift] if shift else []
    if len(shifted) != len(chains):
        fail("the shift run does not report every chain")
    show("shift run", f"{len(shifted)} chains, {sum(bits for bits, wrong in shifted):,} bits compared, "
         f"{sum(wrong for bits, wrong in shifted)} mismatches", "scan/report.txt")
    if any(wrong for bits, wrong in shifted):
        fail("the shift run has mismatches")


def power(report, limits):
    heading("POWER")
    sram_mw = limits.get("power", {}).get("macro_mw", {}).get(SRAM)
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if sram_mw is None or limit is None:
        fail(f"the limits give no power.macro_mw.{SRAM} or limits.ir_drop_pct")
    show("workload window", f"{report.figure('workload_ns'):.1f} ns, {report.figure('workload_energy_nj'):.1f} nJ",
         "report.json")
    show("total, TT, workload", f"{report.figure('power_mw'):.1f} mW", "report.json")
    show("SRAMs", f"{report.figure('macro_power_mw'):.1f} mW", "report.json")
    show("SRAM power added by the limits", f"{sram_mw:.1f} mW each, {12 * sram_mw:.1f} mW", "pba.limits.toml")
    show("SRAMs by their Liberty", f"{report.figure('macro_power_mw') - 12 * sram_mw:.1f} mW", "report.json")
    for name in ("clock", "sequential", "combinational", "internal", "switching", "leakage"):
        show(name, f"{report.figure(f'{name}_power_mw'):.1f} mW", "report.json")
    for net in ("VDD", "VSS"):
        match = report.item("ir", f"drop/{net}", r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) "
                            r"\(([\d.]+), ([\d.]+)\)$")
        drop, millivolts = float(match.group(1)), float(match.group(3))
        volts = millivolts / drop / 10
        show(f"static drop {net}", f"{drop:.2f}%, {millivolts:.2f} mV of {volts:.2f} V at {match.group(4)} "
             f"({match.group(5)}, {match.group(6)})", "report.json")
        show(f"left for the top on {net}", f"{limit - drop:.2f}%, {(limit - drop) * volts * 10:.1f} mV",
             "report.json, pba.limits.toml")


def views(report, layout, signoff):
    heading("SIGN-OFF AND VIEWS")
    capacitance = [report.figure(f"wire_capacitance_{corner}_pf") for corner in ("SS", "FF")]
    show("wire capacitance SS, FF", f"{capacitance[0]:.2f}, {capacitance[1]:.2f} pF", "report.json")
    match = report.item("slack", "setup/func/SS", r"^([\d.]+) ns \(at least 0\), (\S+) to (\S+)$")
    show("setup, func, SS", f"{float(match.group(1)) * 1000:+.1f} ps, {match.group(2)} to {match.group(3)}",
         "report.json")
    drc = signoff / "drc"
    windows = sorted(drc.glob("window*.lyrdb"))
    if not windows:
        fail(f"{drc}: no DRC window was run")
    x0, y0, x1, y1 = layout["die"]
    total = math.ceil(microns(x1 - x0, layout) / 10) * math.ceil(microns(y1 - y0, layout) / 10)
    show("DRC windows", f"{len(windows)} of {total}", "drc/")
    rules = collections.Counter()
    for number, line in enumerate(lines_of(drc / "violations.txt"), 1):
        match = re.match(r"^(\S+) -?[\d.]+ -?[\d.]+ -?[\d.]+ -?[\d.]+$", line)
        if not match:
            fail(f"{drc / 'violations.txt'}:{number}: unparsed line '{line}'")
        rules[match.group(1)] += 1
    if sum(rules.values()) != report.figure("drc_stock_markers"):
        fail("the DRC markers listed differ from the report's stock marker count")
    show("DRC markers judged", f"{report.figure('drc_violations'):.0f}", "report.json")
    show("DRC stock markers", f"{sum(rules.values()):,} in {len(rules)} rules", "drc/violations.txt")
    match = report.item("lvs", "ports", r"^(\d+) of (\d+) ports lack their label on their pin$")
    show("LVS ports without a label", f"{match.group(1)} of {match.group(2)}", "report.json")
    match = report.item("lvs", "opens", r"^(\d+) of (\d+) nets open$")
    show("LVS open nets", f"{match.group(1)} of {int(match.group(2)):,}", "report.json")
    match = report.item("lvs", "shorts", r"^(\d+) shorts$")
    show("LVS shorts", match.group(1), "report.json")


def main():
    parser = argparse.ArgumentParser(description="Print the figures of the integration note from a build folder.")
    parser.add_argument("--build", default="build", type=pathlib.Path)
    parser.add_argument("--signoff", type=pathlib.Path, help="sign-off folder, default BUILD/signoff/pba")
    parser.add_argument("--limits", default=PROJECT / "signoff" / "pba.limits.toml", type=pathlib.Path)
    options = parser.parse_args()
    build = options.build
    signoff = options.signoff or build / "signoff" / "pba"

    try:
        report = Report(signoff / "report.json")
        try:
            limits = tomllib.loads(options.limits.read_text())
        except OSError as error:
            fail(f"{options.limits}: {error.strerror}")
        log = read_clock_log(build / "flow" / "logs" / "check_clock.log")
        chains = read_stitch_list(build / "flow" / "reports" / "scan_chains.txt")
        trace = read_chain_trace(build / "gate" / "6_final" / "scan" / "chains.txt")
        shift = read_shift_run(build / "gate" / "6_final" / "scan" / "report.txt")
        run = read_four_state(build / "gate" / "6_final" / "xprop" / "sim.log")
        layout = read_layout(build / "flow" / "6_final.def")
        netlist = read_netlist(build / "flow" / "6_final.v")
        if report.data["inputs"].get("build/flow/6_final.def") != layout["sha256"]:
            fail("6_final.def is not the DEF that the sign-off report judged")

        heading(f"SIGN-OFF VERDICT {report.data['verdict']}")
        outline(layout, report)
        pins(layout)
        supplies(layout)
        clocks(log, report, chains)
        ports(port_logic(netlist), report, build)
        resets(report, run)
        scan(chains, trace, shift, netlist, layout, report)
        power(report, limits)
        views(report, layout, signoff)
    except Unread as error:
        sys.exit(f"integration_figures: {error}")

    # Figures of a failed check are printed, but the run still fails.
    problems = report.not_passed + [f"check_clock: {miss}" for miss in log["misses"]]
    if report.data["verdict"] != "PASS":
        problems.append(f"sign-off verdict {report.data['verdict']}")
    if problems:
        sys.exit("integration_figures: " + "; ".join(problems))


if __name__ == "__main__":
    main()
