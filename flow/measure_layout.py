#!/usr/bin/env python3
# Layout measurements by unit

import argparse
import collections
import os
import re
import types

STAGES = ["synth", "floorplan", "place", "cts", "shift_hold", "groute", "route", "eco_func", "eco", "eco2_func", "eco2", "eco3_func", "final"]
CLOCK_PORTS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "pclk", "scan_clk"]
REGISTER = re.compile(r"^sg13g2_(s?dfr|dfrbpq|sdfbb|dlh|dll)")
TRANSPARENT = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SCAN_PINS = {"SCD", "SCE"}
UNITS = ["g_lane[*]", "u_deskew", "u_frame_parser", "u_window_buffer", "u_window_buffer.u_queue",
         "u_window_buffer.g_bank", "u_tracking_loop", "u_reg_file", "u_apb_bridge", "g_pipe[0]", "g_pipe[1]",
         "root", "shared"]
COLUMNS = ["clock tree", "register", "logic", "remapped logic", "added buffers", "ties, antenna"]
WRITE_PATH = [
    ("u_deskew", "u_frame_parser.column"),
    ("u_frame_parser.column", "u_frame_parser"),
    ("u_frame_parser", "u_window_buffer"),
    ("u_frame_parser", "u_window_buffer.u_queue"),
    ("u_window_buffer", "u_window_buffer.u_queue"),
    ("u_window_buffer.u_queue", "u_window_buffer.g_bank"),
    ("u_window_buffer.u_queue", "u_window_buffer"),
    ("u_window_buffer", "u_window_buffer.g_bank"),
]
TIE_AREA_BIN = 40.0
APB_WORD = 32
GATE_GROUP = 16
SELDOM_SAVING = 0.9


def say(message):
    print(f"measure: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# Read cell sizes, pin directions and pin centres from the LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "centre": None}
                    master["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "RECT" and pin["centre"] is None:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    pin["centre"] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in master["pins"]:
                    pin = None
    return masters


# Mean internal energy (pJ, from pF and V) of each output of a cell for a clock edge, and its leakage (pW)
def output_energy(path, cell):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf'cell \("?{cell}"?\)', text).start()
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    energy = {}
    for pin in re.finditer(r'pin \("?(\w+)"?\)\s*\{\s*direction : "?output', body):
        following = body.find("\n    pin (", pin.end())
        pin_body = body[pin.end():following if following > 0 else len(body)]
        values = []
        for block in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", pin_body, re.S):
            if re.search(r'related_pin : "?CLK"?', block.group(1)):
                for table in re.findall(r"values \(([^;]*)\)", block.group(1)):
                    values += [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table)]
        if values:
            energy[pin.group(1)] = sum(values) / len(values)
    leakage = float(re.search(r"cell_leakage_power : ([\d.e-]+)", body).group(1))
    return energy, leakage


def oriented(point, size, orient):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


# Read the instance names and cells of a stage netlist
def read_netlist(path):
    pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\S+)\s*\(", re.M)
    with open(path) as handle:
        text = handle.read()
    return {plain(match.group(2)): match.group(1) for match in pattern.finditer(text)
            if not match.group(1).startswith("sg13g2_fill")}


class Layout:
    """Cells, ports and nets of one DEF"""

    def __init__(self, path, masters, wires):
        self.masters = masters
        self.cells = {}
        self.ports = {}
        self.nets = []
        self.net_index = {}
        self.read(path, wires)
        self.connect()

    def read(self, path, wires):
        component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
        connection = re.compile(r"\( (\S+) (\S+) \)")
        point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
        section = None
        net = None
        port = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = float(line.split()[3])
                    continue
                if line.startswith(("COMPONENTS", "PINS", "NETS")):
                    section = line.split()[0]
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "COMPONENTS":
                    match = component.match(line)
                    if match and not match.group(2).startswith("sg13g2_fill"):
                        name, master, x, y, orient = match.groups()
                        self.cells[plain(name)] = {"master": master, "x": int(x) / self.dbu,
                                                   "y": int(y) / self.dbu, "orient": orient}
                elif section == "PINS":
                    words = line.split()
                    if words[:1] == ["-"]:
                        port = {"net": plain(words[3]), "direction": "INPUT", "x": 0.0, "y": 0.0}
                        self.ports[plain(words[1])] = port
                    if port is not None and "DIRECTION" in words:
                        port["direction"] = words[words.index("DIRECTION") + 1]
                    if port is not None and ("PLACED" in words or "FIXED" in words):
                        match = point.search(line)
                        port["x"] = int(match.group(1)) / self.dbu
                        port["y"] = int(match.group(2)) / self.dbu
                elif section == "NETS":
                    stripped = line.strip()
                    if stripped.startswith("- "):
                        raw = stripped.split()[1]
                        net = {"name": plain(raw), "pins": [], "length": 0.0, "layers": collections.Counter(),
                               "xmin": None, "xmax": None, "header": True}
                        self.net_index[net["name"]] = len(self.nets)
                        self.nets.append(net)
                        line = stripped[2 + len(raw):]
                    if net is None:
                        continue
                    if net["header"]:
                        for inst, pin in connection.findall(line.split("+")[0]):
                            net["pins"].append((plain(inst), pin))
                        if "+" in line:
                            net["header"] = False
                    if wires and ("ROUTED" in line or stripped.startswith("NEW")):
                        self.add_wire(net, line, point)
                    if stripped.endswith(";"):
                        net = None

    def add_wire(self, net, line, point):
        words = line.split()
        layer = words[words.index("ROUTED") + 1] if "ROUTED" in words else words[1]
        body = line.split("RECT")[0]
        last = None
        for x_text, y_text in point.findall(body):
            x = last[0] if x_text == "*" else int(x_text) / self.dbu
            y = last[1] if y_text == "*" else int(y_text) / self.dbu
            if last is not None:
                step = abs(x - last[0]) + abs(y - last[1])
                net["length"] += step
                net["layers"][layer] += step
            net["xmin"] = x if net["xmin"] is None else min(net["xmin"], x)
            net["xmax"] = x if net["xmax"] is None else max(net["xmax"], x)
            last = (x, y)

    # Find each net's driver and loads, and each cell's nets
    def connect(self):
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.port_nets = {}
        for index, net in enumerate(self.nets):
            net["driver"] = None
            net["loads"] = []
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    port = self.ports.get(pin)
                    if port and port["direction"] == "INPUT":
                        net["driver"] = ("PIN", pin)
                    else:
                        net["loads"].append(("PIN", pin))
                    self.port_nets[pin] = index
                    continue
                cell = self.cells.get(inst)
                if cell is None:
                    continue
                lef_pin = self.masters[cell["master"]]["pins"].get(pin)
                if lef_pin and lef_pin["direction"] == "OUTPUT":
                    net["driver"] = (inst, pin)
                    self.outputs[inst].append(index)
                else:
                    net["loads"].append((inst, pin))
                    self.inputs[inst].append((pin, index))

    def position(self, inst, pin):
        if inst == "PIN":
            port = self.ports[pin]
            return port["x"], port["y"]
        cell = self.cells[inst]
        master = self.masters[cell["master"]]
        centre = master["pins"].get(pin, {}).get("centre") or (master["size"][0] / 2, master["size"][1] / 2)
        x, y = oriented(centre, master["size"], cell["orient"])
        return cell["x"] + x, cell["y"] + y

    def area(self, inst):
        width, height = self.masters[self.cells[inst]["master"]]["size"]
        return width * height


# Unit of a cell by its instance path, with the twb module's own wrappers in the root
def path_unit(name, top_wrappers):
    if "." not in name:
        return None
    first = name.split(".")[0]
    return "root" if first in top_wrappers else first


# Cells that belong to a part of a unit although their names do not say so
part_members = {}


def detail_unit(name, unit):
    if name in part_members:
        return part_members[name]
    if name.startswith("u_window_buffer."):
        second = name.split(".")[1]
        if second == "u_queue":
            return "u_window_buffer.u_queue"
        if second.startswith("g_bank["):
            return "u_window_buffer.g_bank"
    if name.startswith("u_frame_parser.column_"):
        return "u_frame_parser.column"
    return unit


def unit_family(unit):
    return re.sub(r"\[\d+\]", "[*]", unit) if unit.startswith("g_lane[") else unit


def whole_unit(unit):
    return unit.split(".")[0] if unit.startswith(("u_frame_parser", "u_window_buffer")) else unit


def pattern_of(name):
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(^|\.)_\d+_$", r"\1_N_", name)


# Trace the clock network from the clock ports through buffers, inverters, muxes and clock gates
def clock_cells(layout):
    network = set()
    front = [layout.port_nets[port] for port in CLOCK_PORTS if port in layout.port_nets]
    seen = set(front)
    while front:
        following = []
        for index in front:
            for inst, pin in layout.nets[index]["loads"]:
                if inst == "PIN":
                    continue
                master = layout.cells[inst]["master"]
                if not (re.match(r"^sg13g2_(buf|inv|mux2)", master) or (master == "sg13g2_slgcp_1" and pin == "CLK")):
                    continue
                network.add(inst)
                for output in layout.outputs[inst]:
                    if output not in seen:
                        seen.add(output)
                        following.append(output)
        front = following
    return network


# Give every cell a unit and a group
def classify(layout, stage_of, clock_network, top_wrappers):
    units = {}
    for name in layout.cells:
        unit = path_unit(name, top_wrappers)
        if stage_of.get(name, "synth") == "synth":
            units[name] = unit or "root"
        elif unit:
            units[name] = unit

    # Give an added cell the unit of most of the synthesized cells that it serves, through other added cells.
    # Where no unit has half of them (trunks of the clock, reset and scan enable trees) the cell is shared.
    served = {}
    active = set()

    def served_units(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in served:
                continue
            following = [inst for index in layout.outputs[name] for inst, _ in layout.nets[index]["loads"]
                         if inst != "PIN" and inst not in units and inst not in served and inst not in active]
            if not expanded and following:
                active.add(name)
                stack.append((name, True))
                stack.extend((inst, False) for inst in following)
                continue
            active.discard(name)
            count = collections.Counter()
            for index in layout.outputs[name]:
                for inst, _ in layout.nets[index]["loads"]:
                    if inst == "PIN":
                        continue
                    if inst in units:
                        count[units[inst]] += 1
                    else:
                        count.update(served.get(inst, {}))
            served[name] = count
        return served[start]

    for name in layout.cells:
        if name in units:
            continue
        count = served_units(name)
        total = sum(count.values())
        if total:
            unit, largest = count.most_common(1)[0]
            units[name] = unit if 2 * largest >= total else "shared"

    # Give a cell that serves only ports the unit of its driver
    for name in layout.cells:
        if name in units:
            continue
        driver = name
        for _ in range(200):
            inputs = layout.inputs[driver]
            source = layout.nets[inputs[0][1]]["driver"] if inputs else None
            if source is None or source[0] == "PIN":
                break
            driver = source[0]
            if driver in units:
                break
        units[name] = units.get(driver, "root")

    groups = {}
    for name, cell in layout.cells.items():
        stage = stage_of.get(name, "synth")
        master = cell["master"]
        if master.startswith("RM_IHPSG13"):
            groups[name] = "SRAM"
        elif name in clock_network or master == "sg13g2_slgcp_1":
            groups[name] = "clock tree"
        elif stage == "synth":
            groups[name] = "register" if REGISTER.match(master) else "logic"
        elif master.startswith("sg13g2_tie"):
            groups[name] = f"ties ({stage})"
        elif master.startswith("sg13g2_antenna"):
            groups[name] = f"antenna ({stage})"
        elif TRANSPARENT.match(master) and re.match(r"^(hold|scan_delay)\d+$", name):
            groups[name] = f"hold buffers ({stage})"
        elif TRANSPARENT.match(master):
            groups[name] = f"buffers ({stage})"
        else:
            groups[name] = f"logic ({stage})"
    return units, groups


def broad_group(group):
    if "buffers" in group:
        return "added buffers"
    if group.startswith("logic ("):
        return "remapped logic"
    if group.startswith(("ties", "antenna")):
        return "ties, antenna"
    return group


# Follow each bit from its driver through added buffers to the cells that use it
def signal_trees(layout, units, groups, stage_of):
    def transparent(name):
        return (stage_of.get(name, "synth") != "synth" and groups[name] != "clock tree"
                and TRANSPARENT.match(layout.cells[name]["master"]) is not None)

    trees = []
    for index, net in enumerate(layout.nets):
        driver = net["driver"]
        if driver is None or (driver[0] == "PIN" and driver[1] in CLOCK_PORTS):
            continue
        if driver[0] != "PIN" and (transparent(driver[0]) or groups[driver[0]] == "clock tree"
                                   or layout.cells[driver[0]]["master"].startswith("sg13g2_tie")):
            continue
        tree = {"driver": driver, "nets": [index], "ends": [], "buffers": []}
        front = [index]
        while front:
            following = []
            for current in front:
                for inst, pin in layout.nets[current]["loads"]:
                    if inst != "PIN" and transparent(inst):
                        tree["buffers"].append(inst)
                        following.extend(layout.outputs[inst])
                    else:
                        tree["ends"].append((inst, pin))
            tree["nets"].extend(following)
            front = following
        tree["length"] = sum(layout.nets[current]["length"] for current in tree["nets"])
        data = [end for end in tree["ends"] if end[1] not in SCAN_PINS]
        if driver == ("PIN", "scan_en") or not data:
            tree["kind"] = "scan"
        elif 2 * sum(1 for end in data if end[1] == "RESET_B") >= len(data):
            tree["kind"] = "reset"
        else:
            tree["kind"] = "data"
        trees.append(tree)
    return trees


# Grow a set of cells by the logic of its unit that only it uses, or that takes the given share of its inputs
# from the set
def grow(context, members, pool, also_users=frozenset(), also_pins=(), share=1.0):
    layout = context.layout
    members = set(members)
    changed = True
    while changed:
        changed = False
        for name in pool:
            if name in members:
                continue
            users = [(inst, pin) for tree in context.trees_of[name] for inst, pin in tree["ends"]
                     if pin not in SCAN_PINS]
            sources = [context.tree_of_net[index]["driver"][0] for pin, index in layout.inputs[name]
                       if index in context.tree_of_net and pin not in SCAN_PINS]
            inside = sum(1 for source in sources if source in members)
            if (users and all(inst in members or inst in also_users or pin.startswith(also_pins)
                              for inst, pin in users)) or (sources and inside >= share * len(sources)):
                members.add(name)
                changed = True
    return members


def table(rows, header, out):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                       for column, (value, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    out.write("\n".join(lines) + "\n\n")


def heading(out, text):
    out.write(text + "\n\n")
    say(text.split(":")[0].split(" (")[0])


def end_unit(context, inst):
    return "ports" if inst == "PIN" else detail_unit(inst, context.units[inst])


def driver_unit(context, tree):
    inst = tree["driver"][0]
    return "ports" if inst == "PIN" else detail_unit(inst, context.units[inst])


def watts(context, name, field="total"):
    entry = context.power.get(name)
    return float(entry[field]) if entry else 0.0


# Power and area by unit and group
def measure_units(context):
    layout, units, groups, out = context.layout, context.units, context.groups, context.out
    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0]))
    for name, group in groups.items():
        unit = unit_family(units[name])
        keys = [unit]
        detail = detail_unit(name, unit)
        if detail in UNITS and detail != unit:
            keys.append(detail)
        for key in keys:
            entry = by_unit[key][group]
            entry[0] += 1
            entry[1] += layout.area(name)
            entry[2] += watts(context, name)
    context.by_unit = by_unit
    ordered = sorted({group for unit in by_unit.values() for group in unit}, key=lambda group: (
        ["clock tree", "register", "logic", "SRAM"].index(group) if "(" not in group
        else 4 + STAGES.index(group.split("(")[1].rstrip(")")), group))
    measures = [("area", 1, 1e-3, "1000 um2")]
    if context.power:
        measures.insert(0, ("power", 2, 1e3, "mW"))
    for measure, position, scale, unit_name in measures:
        rows = []
        totals = collections.Counter()
        for unit in UNITS:
            if unit not in by_unit:
                continue
            sums = collections.Counter()
            for group, entry in by_unit[unit].items():
                if group != "SRAM":
                    sums[broad_group(group)] += entry[position] * scale
            sram = by_unit[unit].get("SRAM", [0, 0.0, 0.0])[position] * scale
            label = unit if "." not in unit else "  of which " + unit.split(".", 1)[1]
            rows.append([label] + [f"{sums[column]:.2f}" for column in COLUMNS]
                        + [f"{sum(sums.values()):.2f}", f"{sram:.2f}"])
            if "." not in unit:
                totals.update(sums)
                totals["SRAM"] += sram
        rows.append(["total"] + [f"{totals[column]:.2f}" for column in COLUMNS]
                    + [f"{sum(totals[column] for column in COLUMNS):.2f}", f"{totals['SRAM']:.2f}"])
        heading(out, f"Standard-cell {measure} by unit and group ({unit_name})")
        table(rows, ["unit"] + COLUMNS + ["cells", "SRAMs"], out)

        rows = []
        for group in ordered:
            count = sum(by_unit[unit][group][0] for unit in by_unit if "." not in unit)
            value = sum(by_unit[unit][group][position] for unit in by_unit if "." not in unit) * scale
            rows.append([group, count, f"{value:.2f}"])
        heading(out, f"Standard-cell {measure} by group and the stage that added the cells ({unit_name})")
        table(rows, ["group", "cells", measure], out)

        stages = [stage for stage in STAGES[1:] if any(f"buffers ({stage})" in group for group in ordered)]
        rows = []
        for unit in UNITS:
            if unit not in by_unit or "." in unit:
                continue
            row = [unit]
            for stage in stages:
                value = sum(entry[position] for group, entry in by_unit[unit].items()
                            if "buffers" in group and group.endswith(f"({stage})"))
                row.append(f"{value * scale:.2f}")
            rows.append(row)
        heading(out, f"Added buffers' {measure} by unit and stage, hold buffers included ({unit_name})")
        table(rows, ["unit"] + stages, out)

    if context.power:
        cell_total = sum(watts(context, name) for name in groups if groups[name] != "SRAM")
        listed = sum(float(entry["total"]) for entry in context.power.values() if entry["group"] != "macro")
        outside = sum(1 for name in context.power if name not in groups)
        out.write(f"Standard-cell power summed by cell: {1e3 * cell_total:.3f} mW; the power table's own sum "
                  f"{1e3 * listed:.3f} mW; {outside} cells of the table are not in the layout.\n\n")
        say(f"standard-cell power summed by cell: {1e3 * cell_total:.3f} mW")


# Routed wire by the unit of each net's driver
def measure_wire(context):
    layout, units, groups, out = context.layout, context.units, context.groups, context.out
    wire = collections.defaultdict(lambda: [0, 0.0, 0.0])
    layers = collections.Counter()
    for net in layout.nets:
        driver = net["driver"]
        if driver is None:
            unit = "undriven"
        elif driver[0] == "PIN":
            unit = "ports"
        else:
            unit = unit_family(units[driver[0]])
        clock = driver is not None and ((driver[0] == "PIN" and driver[1] in CLOCK_PORTS)
                                         or (driver[0] != "PIN" and groups[driver[0]] == "clock tree"))
        entry = wire[unit]
        entry[0] += 1
        entry[2 if clock else 1] += net["length"]
        layers.update(net["layers"])
    rows = []
    for unit in UNITS + ["ports", "undriven"]:
        if unit in wire:
            nets, signal, clock = wire[unit]
            rows.append([unit, nets, f"{signal / 1e3:.1f}", f"{clock / 1e3:.1f}", f"{(signal + clock) / 1e3:.1f}"])
    signal = sum(entry[1] for entry in wire.values())
    clock = sum(entry[2] for entry in wire.values())
    rows.append(["total", sum(entry[0] for entry in wire.values()), f"{signal / 1e3:.1f}", f"{clock / 1e3:.1f}",
                 f"{(signal + clock) / 1e3:.1f}"])
    heading(out, "Routed wire by the unit of each net's driver (mm)")
    table(rows, ["unit", "nets", "signal", "clock", "total"], out)
    out.write("Routed wire by layer (mm): " + ", ".join(f"{layer} {length / 1e3:.1f}"
                                                       for layer, length in sorted(layers.items())) + "\n\n")


def bus_label(context, tree, ends):
    layout = context.layout
    inst, pin = tree["driver"]
    if tree["kind"] != "data":
        return f"{pin if inst == 'PIN' else pattern_of(inst)} to {len(tree['ends'])} pins"
    label = pattern_of(layout.nets[tree["nets"][0]]["name"])
    if not re.search(r"(^|\.)_N_$|^net\d+$", label):
        return label
    if inst != "PIN" and REGISTER.match(layout.cells[inst]["master"]):
        return pattern_of(inst)
    registers = [end for end in ends if end[0] != "PIN" and (REGISTER.match(layout.cells[end[0]]["master"])
                                                              or layout.cells[end[0]]["master"].startswith("RM_"))]
    if registers:
        inst, pin = registers[0]
        if layout.cells[inst]["master"].startswith("RM_"):
            return "to " + pattern_of(inst) + "/" + re.sub(r"\[\d+\]", "[*]", pin)
        return "to " + pattern_of(inst)
    return "logic of " + (driver_unit(context, tree) if label == "_N_" else label)


# Bits that cross the bank column, and every bit between two units
def measure_crossings(context):
    layout, out = context.layout, context.out
    west, east = context.column_west, context.column_east

    def side(x):
        return "west" if x < west else "east" if x > east else "column"

    crossings = collections.defaultdict(lambda: [0, 0.0, 0, collections.Counter()])
    pairs = collections.defaultdict(lambda: [0, 0.0, 0, collections.Counter()])
    for tree in context.trees:
        inst, pin = tree["driver"]
        driver_x = layout.position(inst, pin)[0]
        ends = [(end, layout.position(*end)[0]) for end in tree["ends"]]
        tree["driver_x"] = driver_x
        source = driver_unit(context, tree)
        data = [end for end, _ in ends if end[1] not in SCAN_PINS]

        # Count each bit once for each unit that uses it
        if tree["kind"] == "data":
            users = collections.Counter(end_unit(context, end[0]) for end in data)
            for user, loads in users.items():
                if user == source:
                    continue
                entry = pairs[(source, user)]
                entry[0] += 1
                entry[1] += tree["length"] * loads / len(data)
                entry[2] += len(tree["buffers"]) * loads / len(data)
                entry[3][bus_label(context, tree, [end for end in data if end_unit(context, end[0]) == user])] += 1

        xs = [driver_x] + [x for _, x in ends]
        for index in tree["nets"]:
            net = layout.nets[index]
            if net["xmin"] is not None:
                xs += [net["xmin"], net["xmax"]]
        if not (min(xs) < west and max(xs) > east):
            continue
        far = [end for end, x in ends if side(x) not in (side(driver_x), "column")] or tree["ends"]
        functional = [end for end in far if end[1] not in SCAN_PINS]
        if tree["kind"] != "data" or not functional:
            target = f"({tree['kind']})" if tree["kind"] != "data" else "(scan)"
        else:
            target = collections.Counter(end_unit(context, end[0]) for end in functional).most_common(1)[0][0]
        entry = crossings[(source, target)]
        entry[0] += 1
        entry[1] += tree["length"]
        entry[2] += len(tree["buffers"])
        entry[3][bus_label(context, tree, functional or far)] += 1
        tree["crossing"] = (source, target)
    context.pairs = pairs

    # List the cells that stand west of the column, by unit
    rows = []
    west_cells = collections.defaultdict(list)
    for name, cell in layout.cells.items():
        if cell["x"] < west:
            west_cells[unit_family(context.units[name])].append(name)
    for unit in UNITS + ["ports"]:
        names = west_cells.get(unit)
        if not names:
            continue
        xs = [layout.cells[name]["x"] for name in names]
        ys = [layout.cells[name]["y"] for name in names]
        registers = collections.Counter(pattern_of(name) for name in names if context.groups[name] == "register")
        rows.append([unit, len(names), sum(1 for name in names if context.groups[name] == "register"),
                     f"{min(xs):.0f} to {max(xs):.0f}", f"{min(ys):.0f} to {max(ys):.0f}",
                     "; ".join(f"{label} ({count})" for label, count in registers.most_common(2))])
    heading(out, f"Cells west of the bank column (x under {west:.0f} um) by unit, with their registers and places")
    table(rows, ["unit", "cells", "registers", "x (um)", "y (um)", "largest register groups"], out)

    rows = []
    for key, (bits, length, buffers, labels) in sorted(crossings.items(), key=lambda item: -item[1][1]):
        rows.append([key[0], key[1], bits, f"{length / 1e3:.1f}", buffers,
                     "; ".join(f"{label} ({count})" for label, count in labels.most_common(3))])
    rows.append(["total", "", sum(entry[0] for entry in crossings.values()),
                 f"{sum(entry[1] for entry in crossings.values()) / 1e3:.1f}",
                 sum(entry[2] for entry in crossings.values()), ""])
    heading(out, f"Bits with pins or wire on both sides of the bank column (x {west:.0f} to {east:.0f} um), by "
                 "driver and user unit: routed wire of the whole bit (mm) and its added buffers")
    table(rows, ["driver", "user", "bits", "wire", "buffers", "main buses (bits)"], out)

    rows = []
    for key, (bits, length, buffers, labels) in sorted(pairs.items(), key=lambda item: (item[0][0], -item[1][0])):
        rows.append([key[0], key[1], bits, f"{length / 1e3:.1f}", f"{buffers:.0f}",
                     "; ".join(f"{label} ({count})" for label, count in labels.most_common(3))])
    with open(os.path.join(context.out_dir, "unit_pairs.rpt"), "w") as pair_out:
        heading(pair_out, "Bits between units, by driver and user unit: routed wire (mm) and added buffers, "
                          "shared by the loads of each bit, without scan, clock and reset")
        table(rows, ["driver", "user", "bits", "wire", "buffers", "main buses (bits)"], pair_out)

    # Show the parser's and the write queue's neighbours
    for focus, whole in (("u_frame_parser", True), ("u_window_buffer.u_queue", False)):
        counts = collections.defaultdict(lambda: [0, 0, 0.0, collections.Counter()])
        for (source, user), (bits, length, _, labels) in pairs.items():
            source_key = whole_unit(source) if whole else source
            user_key = whole_unit(user) if whole else user
            if source_key == user_key:
                continue
            if source_key == focus:
                counts[user_key][0] += bits
                counts[user_key][2] += length
                counts[user_key][3].update({"out " + label: count for label, count in labels.items()})
            elif user_key == focus:
                counts[source_key][1] += bits
                counts[source_key][2] += length
                counts[source_key][3].update({"in " + label: count for label, count in labels.items()})
        rows = [[other, sent, received, f"{length / 1e3:.1f}",
                 "; ".join(f"{label} ({count})" for label, count in labels.most_common(4))]
                for other, (sent, received, length, labels)
                in sorted(counts.items(), key=lambda item: -sum(item[1][:2]))]
        heading(out, f"Bits between {focus} and every other unit (scan and reset left out)")
        table(rows, ["other unit", "bits out", "bits in", "wire", "main buses (bits)"], out)

    # Follow the write path unit by unit
    rows = []
    for source, user in WRITE_PATH:
        entry = pairs.get((source, user))
        if not entry:
            continue
        spans = []
        for tree in context.trees:
            if tree["kind"] == "data" and driver_unit(context, tree) == source and any(
                    end_unit(context, end[0]) == user for end in tree["ends"] if end[1] not in SCAN_PINS):
                xs = [tree["driver_x"]] + [layout.position(*end)[0] for end in tree["ends"]
                                           if end[1] not in SCAN_PINS and end_unit(context, end[0]) == user]
                spans.append((tree["driver_x"], sum(xs[1:]) / len(xs[1:])))
        mean_from = sum(span[0] for span in spans) / len(spans)
        mean_to = sum(span[1] for span in spans) / len(spans)
        rows.append([source, user, entry[0], f"{entry[1] / 1e3:.1f}", f"{entry[2]:.0f}", f"{mean_from:.0f}",
                     f"{mean_to:.0f}", "; ".join(f"{label} ({count})" for label, count in entry[3].most_common(2))])
    heading(out, "The write path, unit by unit: bits, routed wire (mm), added buffers, and the mean x (um) of "
                 "drivers and users")
    table(rows, ["driver", "user", "bits", "wire", "buffers", "from x", "to x", "main buses (bits)"], out)


# Global route overflow by place
def measure_congestion(context):
    layout, out = context.layout, context.out
    west, east = context.column_west, context.column_east
    banks = sorted((cell["y"], cell["x"], name) for name, cell in layout.cells.items()
                   if cell["master"] == context.settings["sram_bank"])
    width, height = layout.masters[context.settings["sram_bank"]]["size"]
    bank_west = min(x for _, x, _ in banks)
    bank_east = bank_west + width
    channels = []
    for (low_y, _, low_name), (high_y, _, high_name) in zip(banks, banks[1:]):
        if high_y - (low_y + height) > 2 * float(context.settings["pair_gap"]):
            numbers = sorted(int(re.search(r"g_bank\[(\d+)\]", name).group(1)) for name in (low_name, high_name))
            channels.append((low_y + height, high_y, f"banks {numbers[0]} and {numbers[1]}"))
    column_low = banks[0][0]
    column_high = banks[-1][0] + height

    def place(x, y):
        if x < west:
            return "lane strip"
        if x > east:
            return "east region"
        if x < bank_west:
            return "write spine"
        if x > bank_east:
            return "read spine"
        for low, high, label in channels:
            if low <= y <= high:
                if x < bank_west + context.mouth:
                    return f"channel of {label}, west mouth"
                if x > bank_east - context.mouth:
                    return f"channel of {label}, east mouth"
                return f"channel of {label}, middle"
        if y > column_high:
            return "clock strip"
        if y < column_low:
            return "below the column"
        for bank_y, _, name in banks:
            if bank_y <= y <= bank_y + height:
                return "over " + re.search(r"g_bank\[\d+\]", name).group(0)
        return "between pairs"

    # Name the units of the nets in each gcell by the global route's own netlist
    groute = context.groute
    entries = []
    with open(os.path.join(context.build, "groute_overflow.rpt")) as handle:
        text = handle.read()
    for block in text.split("violation type: ")[1:]:
        direction = block.split()[0]
        nets = [plain(name) for name in re.findall(r"net:(\S+)", block)]
        capacity, usage, congestion = (int(value) for value in
                                       re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block).groups())
        x0, y0, x1, y1 = (float(value) for value in re.search(
            r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block).groups())
        entries.append({"direction": direction, "nets": nets, "over": congestion, "capacity": capacity,
                        "usage": usage, "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "place": place((x0 + x1) / 2,
                                                                                               (y0 + y1) / 2)})
    places = collections.defaultdict(list)
    for entry in entries:
        places[entry["place"]].append(entry)
    rows = []
    for label, group in sorted(places.items(), key=lambda item: -sum(entry["over"] for entry in item[1])):
        worst = max(group, key=lambda entry: entry["over"])
        owners = collections.Counter()
        for entry in group:
            for name in entry["nets"]:
                index = groute.net_index.get(name)
                driver = groute.nets[index]["driver"] if index is not None else None
                if driver is None:
                    owners["other"] += 1
                elif driver[0] == "PIN":
                    owners["ports"] += 1
                else:
                    owners[detail_unit(driver[0], context.groute_units[driver[0]])] += 1
        total = sum(owners.values())
        named = collections.Counter(pattern_of(name) for entry in group for name in entry["nets"]
                                    if not re.search(r"(^|\.)_\d+_$|^net\d+$", name))
        context.congestion_nets[label] = named
        horizontal = sum(1 for entry in group if entry["direction"] == "Horizontal")
        rows.append([label, len(group), horizontal, sum(entry["over"] for entry in group),
                     f"{worst['usage']}/{worst['capacity']} at {worst['x']:.0f}, {worst['y']:.0f}",
                     "; ".join(f"{unit} {100 * count / total:.0f}%" for unit, count in owners.most_common(3))])
    rows.append(["total", len(entries), sum(1 for entry in entries if entry["direction"] == "Horizontal"),
                 sum(entry["over"] for entry in entries), "", ""])
    heading(out, "Global route overflow by place: gcells, horizontal ones, tracks over the adjusted capacity, "
                 "the worst gcell (usage/capacity at its centre, um), and the units that drive its nets")
    table(rows, ["place", "gcells", "horizontal", "tracks over", "worst gcell", "nets by driver unit"], out)
    rows = [[entry["place"], entry["direction"], f"{entry['usage']}/{entry['capacity']}",
             f"{entry['x']:.1f}, {entry['y']:.1f}"]
            for entry in sorted(entries, key=lambda entry: -entry["over"])[:8]]
    heading(out, "Named nets in the three places with the most overflow (each net counted once a gcell)")
    busiest = sorted(places, key=lambda label: -sum(entry["over"] for entry in places[label]))[:3]
    table([[label, "; ".join(f"{name} ({count})" for name, count in context.congestion_nets[label].most_common(6))]
           for label in busiest], ["place", "nets"], out)
    heading(out, "The worst gcells of the global route")
    table(rows, ["place", "direction", "usage/capacity", "centre (um)"], out)


# Cost of moving units across the column, from each bit's pins with the moved cells at their new place
def measure_moves(context):
    layout, units, out = context.layout, context.units, context.out
    west, east = context.column_west, context.column_east
    data_trees = [tree for tree in context.trees if tree["kind"] == "data"]
    for tree in data_trees:
        tree["points"] = [(tree["driver"][0], layout.position(*tree["driver"]))] + \
            [(end[0], layout.position(*end)) for end in tree["ends"] if end[1] not in SCAN_PINS]

    def members(test):
        return {name for name in layout.cells if test(name)}

    parser = members(lambda name: whole_unit(units[name]) == "u_frame_parser")
    queue = members(lambda name: detail_unit(name, units[name]) == "u_window_buffer.u_queue"
                    or name.startswith("u_window_buffer.arrival_"))
    pool = [name for name in layout.cells if units[name] == "u_window_buffer" and name not in queue
            and detail_unit(name, units[name]) == "u_window_buffer" and context.groups[name].startswith("logic")]
    queue = grow(context, queue, pool)

    # Find the register file's registers that only the parser reads, and the logic that serves only them
    def outside_users(name):
        return {whole_unit(end_unit(context, inst)) for tree in context.trees_of[name] if tree["kind"] == "data"
                for inst, pin in tree["ends"]
                if pin not in SCAN_PINS and (inst == "PIN" or units[inst] != "u_reg_file")}

    private = {name for name in layout.cells if units[name] == "u_reg_file" and context.groups[name] == "register"
               and outside_users(name) == {"u_frame_parser"}}
    registers = len(private)
    pool = [name for name in layout.cells if units[name] == "u_reg_file" and context.groups[name].startswith("logic")]
    private = grow(context, private, pool, also_users=parser)
    say(f"{registers} register file registers are read only by the parser, {len(private) - registers} "
        "cells of logic serve only them")

    deskew_y = sorted(layout.cells[name]["y"] for name in layout.cells if units[name] == "u_deskew")
    bank = context.settings["sram_bank"]
    bank_y = sorted(cell["y"] for cell in layout.cells.values() if cell["master"] == bank)
    parser_place = (west - context.parser_offset, deskew_y[len(deskew_y) // 2])
    queue_place = (west - context.queue_offset, (bank_y[0] + bank_y[-1] + layout.masters[bank]["size"][1]) / 2)
    candidates = [
        ("as built", {}),
        ("parser west", {name: parser_place for name in parser}),
        ("parser and its registers west", {name: parser_place for name in parser | private}),
        ("parser, write queue and arrival registers west", {**{name: parser_place for name in parser},
                                         **{name: queue_place for name in queue}}),
        ("parser, its registers, queue and arrival west", {**{name: parser_place for name in parser | private},
                                                        **{name: queue_place for name in queue}}),
    ]

    def evaluate(moved):
        crossing = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        write_path = 0.0
        read_back = [0, 0.0]
        reach = 0
        for tree in data_trees:
            points = [moved.get(inst, point) if inst != "PIN" else point for inst, point in tree["points"]]
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            hpwl = max(xs) - min(xs) + max(ys) - min(ys)
            source = driver_unit(context, tree)
            users = {end_unit(context, inst) for inst, _ in tree["points"][1:]}
            if any((source, user) in WRITE_PATH for user in users):
                write_path += hpwl
            if min(xs) < west and max(xs) > west + context.spine:
                reach += 1
            if min(xs) < west and max(xs) > east:
                far_side = "east" if xs[0] < west else "west"
                far = [inst for (inst, _), x in zip(tree["points"][1:], xs[1:])
                       if (x > east if far_side == "east" else x < west)]
                user = collections.Counter(whole_unit(end_unit(context, inst)) for inst in far).most_common(1)[0][0] \
                    if far else "?"
                entry = crossing[(whole_unit(source), user)]
                entry[0] += 1
                entry[1] += hpwl
                if tree["driver"][0] in private and user == "u_reg_file":
                    read_back[0] += 1
                    read_back[1] += hpwl
                if len(tree["points"]) <= 5:
                    entry[2] += hpwl
                    entry[3] += tree["length"]
        return crossing, write_path, read_back, reach

    # Scale half-perimeters to routed wire by the crossing buses of at most four users as built
    base, base_write, _, _ = evaluate({})
    modelled = sum(entry[2] for entry in base.values())
    scale = sum(entry[3] for entry in base.values()) / modelled if modelled else 1.0
    write_measured = sum(context.pairs[pair][1] for pair in WRITE_PATH if pair in context.pairs)
    write_scale = write_measured / base_write if base_write else 1.0
    rows = []
    details = []
    for label, moved in candidates:
        crossing, write_path, read_back, reach = evaluate(moved)
        bits = sum(entry[0] for entry in crossing.values())
        wire = sum(entry[1] for entry in crossing.values()) * scale
        rows.append([label, len(moved), reach, bits, f"{wire / 1e3:.1f}", f"{write_path * write_scale / 1e3:.1f}"])

        # Give the moved registers a read-back mux of their own, so that one word crosses in their place
        if read_back[0]:
            bits = bits - read_back[0] + APB_WORD
            wire = wire - read_back[1] * scale + APB_WORD * read_back[1] * scale / read_back[0]
            rows.append(["  with their own read-back mux", len(moved), reach - read_back[0] + APB_WORD, bits,
                         f"{wire / 1e3:.1f}", f"{write_path * write_scale / 1e3:.1f}"])
        top = sorted(crossing.items(), key=lambda item: -item[1][0])[:8]
        details.append([label, "; ".join(f"{source} to {user} {entry[0]}" for (source, user), entry in top)])
    heading(out, f"Crossing bits and estimated wire before and after each move (parser placed at "
                 f"{parser_place[0]:.0f}, {parser_place[1]:.0f} um, write queue at {queue_place[0]:.0f}, "
                 f"{queue_place[1]:.0f} um; wire is each bit's half-perimeter times {scale:.2f} for crossing bits "
                 f"and {write_scale:.2f} for the write path, the ratios of routed wire to half-perimeter as built, "
                 "for crossing bits of at most four users and for the write path)")
    table(rows, ["candidate", "cells moved", "bits past the write spine", "crossing bits", "crossing wire (mm)",
                 "write path wire (mm)"], out)
    heading(out, "Crossing bits after each move, by driver and user unit (largest eight)")
    table(details, ["candidate", "driver to user: bits"], out)

    # Show what the register file's moved part still exchanges with the rest of it
    cut = collections.Counter()
    for tree in data_trees:
        source = tree["driver"][0]
        for inst, _ in tree["points"][1:]:
            if inst == "PIN":
                continue
            if source in private and inst not in private and units[inst] == "u_reg_file":
                cut["from the moved registers to the rest of the register file"] += 1
                break
        if source not in private and source != "PIN" and units[source] == "u_reg_file":
            if any(inst in private for inst, _ in tree["points"][1:]):
                cut["from the rest of the register file to the moved registers"] += 1
    rows = [[label, count] for label, count in cut.items()]
    rows.append(["registers read only by the parser", registers])
    rows.append(["cells of logic that serve only them", len(private) - registers])
    heading(out, "The register file's part that only the parser reads, and the bits between it and the rest")
    table(rows, ["item", "count"], out)


# Items of power and area that a rework can recover
def measure_savings(context):
    layout, units, groups, out = context.layout, context.units, context.groups, context.out
    power = context.power
    rows = []

    def cost(names):
        names = list(names)
        return len(names), sum(layout.area(name) for name in names), sum(watts(context, name) for name in names)

    # A saving of None is the cells' whole present cost, and one of False is not estimated
    def add(item, names, area_saving=None, power_saving=None, source=""):
        count, area, watt = cost(names)
        area_text = "-" if area_saving is False else f"{area if area_saving is None else area_saving:.0f}"
        power_text = "-" if power_saving is False else f"{1e3 * (watt if power_saving is None else power_saving):.2f}"
        rows.append([item, count, f"{area:.0f}", f"{1e3 * watt:.2f}", area_text, power_text, source])

    # Registers whose clock runs while their output holds still
    clocked = collections.defaultdict(list)
    for name, group in groups.items():
        if group == "clock tree":
            for index in layout.outputs[name]:
                for inst, pin in layout.nets[index]["loads"]:
                    if inst != "PIN" and groups[inst] == "register" and pin == "CLK":
                        clocked[name].append(inst)
    if power:
        still = {name for name, group in groups.items() if group == "register" and name in power
                 and float(power[name]["clock_density"]) > 0 and float(power[name]["output_density"]) == 0}
        rare = {name for name, group in groups.items() if group == "register" and name in power
                and float(power[name]["clock_density"]) > 0
                and 0 < float(power[name]["output_density"]) < 0.01 * float(power[name]["clock_density"])}
        leaf_share = sum(watts(context, leaf) * sum(1 for inst in sinks if inst in still) / len(sinks)
                         for leaf, sinks in clocked.items())
        gates = [name for name in layout.cells if layout.cells[name]["master"] == "sg13g2_slgcp_1"
                 and float(power.get(name, {}).get("clock_density", 0)) > 0]
        gate_watts = sum(watts(context, name) for name in gates) / max(1, len(gates))
        internal = sum(watts(context, name, "internal") for name in still)
        saving = internal + leaf_share - len(still) / GATE_GROUP * gate_watts
        by_unit = collections.Counter()
        for name in still:
            by_unit[unit_family(units[name])] += watts(context, name, "internal")
        detail = ", ".join(f"{unit} {1e3 * value:.1f} mW" for unit, value in by_unit.most_common(4))
        add(f"registers clocked with no change of output in the window ({detail}); leaf clock buffers' share "
            f"{1e3 * leaf_share:.2f} mW, less one clock gate a {GATE_GROUP} registers", still, area_saving=0,
            power_saving=saving, source="cell_power.tsv: output_density 0, clock_density above 0")
        add("registers whose output changes on fewer than 1% of their clock edges", rare, area_saving=0,
            power_saving=sum(watts(context, name, "internal") for name in rare) * SELDOM_SAVING,
            source="cell_power.tsv: output_density under 1% of clock_density")
        idle_rows = []
        for unit in UNITS:
            members = [name for name, group in groups.items() if group == "register"
                       and (unit_family(units[name]) == unit or detail_unit(name, units[name]) == unit)]
            if not members:
                continue
            held = [name for name in members if name in still]
            seldom = [name for name in members if name in rare]
            idle_rows.append([unit if "." not in unit else "  of which " + unit.split(".", 1)[1], len(members),
                              f"{1e3 * sum(watts(context, name, 'internal') for name in members):.2f}", len(held),
                              f"{1e3 * sum(watts(context, name, 'internal') for name in held):.2f}", len(seldom),
                              f"{1e3 * sum(watts(context, name, 'internal') for name in seldom):.2f}",
                              "; ".join(f"{label} ({count})" for label, count in collections.Counter(
                                  pattern_of(name) for name in held).most_common(3))])
        heading(out, "Registers by unit: all of them, those whose output never changed in the window, and those "
                     "that changed on fewer than 1% of their clock edges, with their internal power (mW)")
        table(idle_rows, ["unit", "registers", "internal", "held", "internal", "seldom", "internal",
                          "largest held groups (registers)"], out)
        out.write(f"Enable flops (named $_DFFE_) are {sum(1 for name in still if '$_DFFE' in name)} of the "
                  f"{len(still)} held registers and {sum(1 for name in rare if '$_DFFE' in name)} of the "
                  f"{len(rare)} seldom ones.\n\n")

    # Repair buffers on the write path and on the column crossings
    write_buffers = set()
    crossing_buffers = set()
    static_buffers = set()
    for tree in context.trees:
        if tree["kind"] == "data":
            source = driver_unit(context, tree)
            if any((source, end_unit(context, end[0])) in WRITE_PATH for end in tree["ends"]):
                write_buffers.update(tree["buffers"])
            if "crossing" in tree:
                crossing_buffers.update(tree["buffers"])
        else:
            static_buffers.update(tree["buffers"])
    add("added buffers on the write path, deskew to banks, all of them at most", write_buffers,
        source="trees of the write path table")
    pipe_buffers = {name for tree in context.trees if tree["kind"] == "data" and "crossing" in tree
                    and tree["crossing"][0].startswith("g_pipe[") for name in tree["buffers"]}
    add("added buffers on other data bits that cross the bank column", crossing_buffers - write_buffers - pipe_buffers,
        source="trees of the crossing table")
    add("added buffers of the reset and scan enable trees (static in the workload)", static_buffers,
        area_saving=False, power_saving=0.0, source="trees of kind reset and scan")

    # Registers and gates that repeat another's function
    tree_of_net = {}
    for number, tree in enumerate(context.trees):
        for index in tree["nets"]:
            tree_of_net[index] = number
    clock_root = {}

    def domain(name):
        path = []
        while name not in clock_root:
            path.append(name)
            inputs = [index for pin, index in layout.inputs[name] if pin in ("A", "CLK", "A0", "A1")]
            driver = layout.nets[inputs[0]]["driver"] if inputs else None
            if driver is None or driver[0] == "PIN" or layout.cells[name]["master"] == "sg13g2_slgcp_1":
                clock_root[name] = name
                break
            name = driver[0]
        root = clock_root[name]
        for member in path:
            clock_root[member] = root
        return root

    def source_key(name, pin_names=None):
        key = []
        for pin, index in sorted(layout.inputs[name]):
            if pin_names is not None and pin not in pin_names:
                continue
            driver = layout.nets[index]["driver"]
            if pin == "CLK":
                key.append((pin, domain(driver[0]) if driver and driver[0] != "PIN" else "port"))
            elif driver and driver[0] != "PIN" and layout.cells[driver[0]]["master"].startswith("sg13g2_tie"):
                key.append((pin, layout.cells[driver[0]]["master"]))
            else:
                key.append((pin, tree_of_net.get(index, index)))
        return tuple(key)

    copies = collections.defaultdict(list)
    for name, group in groups.items():
        if group == "register":
            copies[("register",) + source_key(name, {"D", "CLK", "RESET_B"})].append(name)
        elif group.startswith("logic") and not layout.cells[name]["master"].startswith(("sg13g2_tie",
                                                                                         "sg13g2_antenna")):
            copies[(layout.cells[name]["master"],) + source_key(name)].append(name)
    duplicate_registers = [name for key, names in copies.items() if key[0] == "register" for name in sorted(names)[1:]]
    duplicate_logic = [name for key, names in copies.items() if key[0] != "register" for name in sorted(names)[1:]]
    by_unit = collections.Counter(unit_family(units[name]) for name in duplicate_registers)
    add("registers with the same data, clock and reset as another register ("
        + ", ".join(f"{unit} {count}" for unit, count in by_unit.most_common(4)) + ")", duplicate_registers,
        source="netlist: same D, clock domain and reset")
    by_unit = collections.Counter(unit_family(units[name]) for name in duplicate_logic)
    add("gates with the same cell and inputs as another gate ("
        + ", ".join(f"{unit} {count}" for unit, count in by_unit.most_common(4)) + ")", duplicate_logic,
        source="netlist: same cell and input nets")

    # Tie cells that one cell for each nearby group of pins could replace
    ties = [name for name in layout.cells if layout.cells[name]["master"].startswith("sg13g2_tie")]
    needed = set()
    for name in ties:
        for index in layout.outputs[name]:
            for inst, pin in layout.nets[index]["loads"]:
                x, y = layout.position(inst, pin)
                needed.add((layout.cells[name]["master"], int(x // TIE_AREA_BIN), int(y // TIE_AREA_BIN)))
    tie_area = sum(layout.area(name) for name in ties) / max(1, len(ties))
    add(f"tie cells, against one for each {TIE_AREA_BIN:.0f} um square of pins ({len(needed)} squares)", ties,
        area_saving=(len(ties) - len(needed)) * tie_area, power_saving=0.0, source="netlist: tie loads by place")

    # Scan flops whose inverted output is unused
    unused = [name for name in layout.cells if layout.cells[name]["master"] == "sg13g2_sdfrbp_1"
              and not any(layout.nets[index]["loads"] for index in layout.outputs[name]
                          if ("Q_N" in [pin for inst, pin in layout.nets[index]["pins"] if inst == name]))]
    smaller = layout.masters.get("sg13g2_sdfrbpq_1")
    step = layout.area(unused[0]) - smaller["size"][0] * smaller["size"][1] if unused and smaller else 0.0
    liberty = os.path.join(context.kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    old_energy, old_leakage = output_energy(liberty, "sg13g2_sdfrbp_1")
    new_energy, new_leakage = output_energy(liberty, "sg13g2_sdfrbpq_1")
    transitions = sum(float(power[name]["output_density"]) for name in unused if name in power)

    # Check the Liberty's energy against the power table: internal power against output edges of running registers
    samples = [(float(power[name]["output_density"]), float(power[name]["internal"])) for name in unused
               if name in power and float(power[name]["clock_density"]) > 1e8]
    if len(samples) > 1:
        mean_x = sum(x for x, _ in samples) / len(samples)
        mean_y = sum(y for _, y in samples) / len(samples)
        slope = sum((x - mean_x) * (y - mean_y) for x, y in samples) / sum((x - mean_x) ** 2 for x, _ in samples)
        out.write(f"Internal power of {len(samples)} running scan flops rises by {slope * 1e12:.3f} pJ for each "
                  f"output edge, from {1e6 * (mean_y - slope * mean_x):.2f} uW with none; the Liberty gives "
                  f"{old_energy['Q']:.3f} pJ for Q of sg13g2_sdfrbp_1 and {new_energy['Q']:.3f} pJ for "
                  "sg13g2_sdfrbpq_1.\n\n")
    saving = transitions * (old_energy["Q"] - new_energy["Q"]) * 1e-12 \
        + len(unused) * (old_leakage - new_leakage) * 1e-12
    add(f"scan flops sg13g2_sdfrbp_1 with Q_N unused, as sg13g2_sdfrbpq_1 (Q {old_energy['Q']:.3f} against "
        f"{new_energy['Q']:.3f} pJ an edge, {transitions / 1e9:.1f} G edges a second)", unused,
        area_saving=len(unused) * step, power_saving=saving, source="netlist: Q_N without loads; typical Liberty")

    # Cells of one pipeline that placement put west of the bank column
    stray = [name for name in layout.cells if units[name].startswith("g_pipe[")
             and layout.cells[name]["x"] < context.column_west]
    stray_buffers = set()
    for tree in context.trees:
        if tree["kind"] == "data" and "crossing" in tree and tree["crossing"][0].startswith("g_pipe["):
            stray_buffers.update(tree["buffers"])
    add(f"added buffers of the pipelines' bits that cross the column, from {len(stray)} pipeline cells placed west "
        "of it", stray_buffers, source="crossing table, g_pipe rows")

    holds = [name for name, group in groups.items() if group.startswith("hold buffers")]
    add("hold buffers of every stage", holds, area_saving=False, power_saving=False, source="groups hold buffers")

    heading(out, "Items that can be recovered, with their cells' present area (um2) and power (mW), and the "
                 "estimated saving")
    table(rows, ["item", "cells", "area", "power", "area saving", "power saving", "source"], out)


def main():
    parser = argparse.ArgumentParser(description="layout measurements by unit")
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build/twb"))
    parser.add_argument("--power", help="cell table of the power session (cell_power.tsv)")
    parser.add_argument("--out", default="build/measure")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--parser-offset", type=float, default=75.0, help="um west of the column for the parser")
    parser.add_argument("--queue-offset", type=float, default=40.0, help="um west of the column for the queue")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    context = types.SimpleNamespace(build=arguments.build, out_dir=arguments.out,
                                    parser_offset=arguments.parser_offset, queue_offset=arguments.queue_offset)
    context.settings = settings = read_settings(arguments.settings)
    context.column_west = float(settings["core_margin"]) + float(settings["lane_strip_width"])
    context.column_east = context.column_west + float(settings["column_width"])
    context.mouth = float(settings["mouth_length"])
    context.spine = float(settings["spine_width"])
    context.kit = kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", settings[name] + ".lef")
             for name in ("sram_bank", "sram_history", "sram_table")]
    masters = read_lef(lefs)
    say(f"bank column from x {context.column_west:.0f} to {context.column_east:.0f} um")

    # Find the stage that added each cell
    stage_of = {}
    stage_rows = []
    previous = None
    for stage in STAGES:
        cells = read_netlist(os.path.join(arguments.build, f"{stage}.v"))
        added = [name for name in cells if previous is not None and name not in previous]
        removed = [name for name in previous or {} if name not in cells]
        resized = sum(1 for name in cells if previous and name in previous and previous[name] != cells[name])
        for name in cells:
            stage_of.setdefault(name, stage)
        stage_rows.append([stage, len(cells), len(added), len(removed), resized])
        say(f"{stage}.v: {len(cells)} cells, {len(added)} added, {len(removed)} removed")
        previous = cells

    context.layout = layout = Layout(os.path.join(arguments.build, "final.def"), masters, wires=True)
    say(f"final.def: {len(layout.cells)} cells, {len(layout.nets)} nets")
    different = set(layout.cells) ^ set(previous)
    if different:
        say(f"{len(different)} cells differ between final.def and final.v")
    top_wrappers = {name.split(".")[0] for name in layout.cells
                    if re.match(r"^u_(core_clock_mux|pclk_mux|\w+_gate|\w+_reset_sync)\.", name)}
    context.stage_of = stage_of
    context.units, context.groups = classify(layout, stage_of, clock_cells(layout), top_wrappers)

    groute = Layout(os.path.join(arguments.build, "groute.def"), masters, wires=False)
    context.groute = groute
    context.groute_units, _ = classify(groute, stage_of, clock_cells(groute), top_wrappers)
    say(f"groute.def: {len(groute.cells)} cells, {len(groute.nets)} nets")

    context.power = {}
    context.notes = []
    if arguments.power:
        with open(arguments.power) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                values = dict(zip(header, line.rstrip("\n").split("\t")))
                context.power[values["cell"]] = values
        differ = [name for name, values in context.power.items() if name in context.groups
                  and (values["group"] == "clock") != (context.groups[name] == "clock tree")]
        context.notes.append(f"The power session's clock network and the script's clock trace differ in "
                             f"{len(differ)} cells ({', '.join(sorted(differ)[:5])}), "
                             f"{1e9 * sum(float(context.power[name]['total']) for name in differ):.1f} nW.")
        say(f"power of {len(context.power)} cells read, {len(differ)} differ from the clock trace")

    context.trees = signal_trees(layout, context.units, context.groups, stage_of)
    say(f"{len(context.trees)} bits followed through {sum(len(tree['buffers']) for tree in context.trees)} "
        "added buffers")
    context.trees_of = collections.defaultdict(list)
    context.tree_of_net = {}
    for tree in context.trees:
        context.trees_of[tree["driver"][0]].append(tree)
        for index in tree["nets"]:
            context.tree_of_net[index] = tree

    # Take the write queue's own logic, which synthesis named after the window buffer, into the queue: the logic
    # that only the queue's registers or the banks' data inputs use, or that takes half its inputs from the queue
    queue = {name for name in layout.cells if name.startswith("u_window_buffer.u_queue.")}
    pool = [name for name in layout.cells if context.units[name] == "u_window_buffer"
            and detail_unit(name, "u_window_buffer") == "u_window_buffer" and context.groups[name].startswith("logic")]
    for name in grow(context, queue, pool, also_pins=("A_DIN",), share=0.5) - queue:
        part_members[name] = "u_window_buffer.u_queue"
    context.notes.append(f"The write queue holds {len(queue)} cells by name and {len(part_members)} cells of the "
                         "window buffer's logic.")
    say(context.notes[-1])

    context.congestion_nets = {}
    context.out = open(os.path.join(arguments.out, "measure_layout.rpt"), "w")
    context.out.write("\n".join(context.notes) + "\n\n")
    heading(context.out, "Cells in each stage netlist, with those it added, removed and resized")
    table(stage_rows, ["stage", "cells", "added", "removed", "resized"], context.out)
    measure_units(context)
    measure_wire(context)
    measure_crossings(context)
    measure_congestion(context)
    measure_moves(context)
    measure_savings(context)
    context.out.close()
    say(f"wrote {os.path.join(arguments.out, 'measure_layout.rpt')} and unit_pairs.rpt")


if __name__ == "__main__":
    main()
