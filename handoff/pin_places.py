#!/usr/bin/env python3
"""Pin group places along the edges, for the integration guide's pin table"""

import re
import sys


def read_pins(path):
    text = open(path).read()
    section = text[text.index("\nPINS"):text.index("END PINS")]
    places = {}
    name = None
    for line in section.splitlines():
        match = re.match(r"\s*-\s+(\S+)\s+\+", line)
        if match:
            name = match.group(1)
        match = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", line)
        if match and name and name not in places:
            places[name] = (int(match.group(1)) / 1000, int(match.group(2)) / 1000)
    return places


def index_of(name, stem):
    match = re.fullmatch(rf"{stem}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def in_pipeline(name, pipe):
    data = index_of(name, "dfe_iq")
    tag = index_of(name, "dfe_tag")
    valid = index_of(name, "dfe_valid")
    return ((data is not None and data // 32 == pipe) or (tag is not None and tag // 4 == pipe)
            or valid == pipe)


def in_chains(name, first, last):
    for stem in ("scan_in", "scan_out"):
        chain = index_of(name, stem)
        if chain is not None and first <= chain <= last:
            return True
    return False


# Each group with the test that picks its pins and the axis along its edge
GROUPS = [
    ("lane 0", lambda name: re.match(r"rx0_|rx_clk0$", name), 1),
    ("lane 1", lambda name: re.match(r"rx1_|rx_clk1$", name), 1),
    ("lane 2", lambda name: re.match(r"rx2_|rx_clk2$", name), 1),
    ("lane 3", lambda name: re.match(r"rx3_|rx_clk3$", name), 1),
    ("pipeline 0", lambda name: in_pipeline(name, 0), 1),
    ("pipeline 1", lambda name: in_pipeline(name, 1), 1),
    ("air_time", lambda name: name.startswith("air_time"), 0),
    ("core_rst_n, core_clk", lambda name: name in ("core_rst_n", "core_clk"), 0),
    ("pclk, presetn, APB", lambda name: name in ("pclk", "presetn") or name.startswith("apb_"), 0),
    ("scan chains 0 to 3", lambda name: in_chains(name, 0, 3), 0),
    ("scan_clk, test_mode, scan_en", lambda name: name in ("scan_clk", "test_mode", "scan_en"), 0),
    ("scan chains 4 to 12", lambda name: in_chains(name, 4, 12), 0),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: handoff/pin_places.py LAYOUT.def")
    places = read_pins(sys.argv[1])
    for label, picks, axis in GROUPS:
        values = [place[axis] for name, place in places.items() if picks(name)]
        if not values:
            sys.exit(f"no pin of group {label} in {sys.argv[1]}")
        print(f"{label:30s} {len(values):3d}  {'xy'[axis]} {min(values):,.1f} to {max(values):,.1f}")


main()
