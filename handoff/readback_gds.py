#!/usr/bin/env python3
# GDS read-back against the layout

import os
import re
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from gds_merge import read_layer_map  # noqa: E402

ROUTE_LAYER = re.compile(r"(?:ROUTED|NEW|LAYER|FIXED|COVER)\s+(\w+)")
CHIP_LAYERS = ["TopMetal2", "TopVia2"]


def say(message):
    print(f"readback_gds: {message}", flush=True)


def wiring_layers(path):
    numbers = {}
    for name, purposes in read_layer_map(path).items():
        for purpose, number in purposes.items():
            if "NET" in purpose.split(",") or purpose == "VIA":
                numbers[name] = number
    return numbers


def scan_def(path):
    design = None
    units = None
    die = None
    layers = set()
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(numbers[:4])
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                layers.update(ROUTE_LAYER.findall(line))
    return design, units, die, layers


def main():
    if len(sys.argv) != 3:
        print("usage: readback_gds.py LAYOUT.gds LAYOUT.def", file=sys.stderr)
        return 2
    gds_file, def_file = sys.argv[1:]
    started = time.time()
    failures = []

    # Read the layer map of the kit
    layer_map = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                             "sg13g2.map")
    numbers = wiring_layers(layer_map)
    if "Metal1" not in numbers:
        print(f"readback_gds: FAIL: no Metal1 in {layer_map}", file=sys.stderr)
        return 1

    # Scan the layout
    say(f"scanning {def_file}")
    design, units, die, def_layers = scan_def(def_file)
    if design is None or units is None or die is None:
        print(f"readback_gds: FAIL: {def_file} has no DESIGN, UNITS or DIEAREA", file=sys.stderr)
        return 1
    def_layers &= set(numbers)
    say(f"design {design}, die {die} at {units} per um, wiring on {', '.join(sorted(def_layers))}")

    # Read the GDS
    say(f"reading {gds_file}")
    layout = db.Layout()
    layout.read(gds_file)
    say(f"read in {time.time() - started:.0f} s, {layout.cells()} cells, database unit {layout.dbu} um")

    # Compare the top cell
    tops = [cell.name for cell in layout.top_cells()]
    say(f"top cells: {', '.join(tops)}")
    if tops != [design]:
        failures.append(f"top cells are {tops}, not [{design}]")
    top = layout.cell(design) if layout.has_cell(design) else None
    if top is None:
        failures.append(f"no cell named {design}")

    if top is not None:
        # Compare the outline with the die
        box = top.dbbox()
        die_um = tuple(value / units for value in die)
        gds_um = (box.left, box.bottom, box.right, box.top)
        say(f"outline {gds_um} um, die {die_um} um")
        if any(abs(a - b) > 0.001 for a, b in zip(gds_um, die_um)):
            failures.append(f"outline {gds_um} differs from the die {die_um}")

        # Compare the layers
        present = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if not top.begin_shapes_rec(index).at_end():
                present[(info.layer, info.datatype)] = index
        say(f"{len(present)} layers with shapes: "
            + ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(present)))
        for name in sorted(def_layers):
            number = numbers[name]
            if number in present:
                say(f"{name} ({number[0]}/{number[1]}) present, as in the layout")
            else:
                failures.append(f"{name} ({number[0]}/{number[1]}) carries wiring in the layout but nothing in the GDS")
        for name in CHIP_LAYERS:
            number = numbers[name]
            if number in present:
                failures.append(f"{name} ({number[0]}/{number[1]}) has shapes, but belongs to the chip")
            else:
                say(f"{name} ({number[0]}/{number[1]}) empty")

    for failure in failures:
        say(f"FAIL {failure}")
    say(f"{'FAIL' if failures else 'PASS'} in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
