#!/usr/bin/env python3
"""Global route's wire capacitance against the routed layout's extraction, on a sample of nets.

select BUILD_DIR   reads the routed DEF, takes each net's routed length, and lists a fixed sample of
                   signal nets (1,500 of 200 um and more, 500 of 20 to 200 um) in BUILD_DIR/estimate/nets.txt
compare BUILD_DIR  reads the logs of flow/estimate_caps.tcl for both stages and prints, by routed length,
                   the ratio of extracted to estimated wire capacitance and each one per um

Any net of the sample that a log does not give, or a log without its closing count, stops the script.
"""
import os
import random
import re
import sys
from pathlib import Path

from measure_layout import Layout, read_lef, read_settings

LONG, SHORT = 1500, 500
BINS = [(20, 100), (100, 200), (200, 500), (500, 1000), (1000, None)]


def routed_lengths(def_file):
    """Routed length in um of every net of a DEF, as the layout measurement reads it."""
    settings = read_settings("flow/settings.tcl")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", settings[name] + ".lef")
             for name in ("sram_bank", "sram_history", "sram_table")]
    layout = Layout(str(def_file), read_lef(lefs), wires=True)
    if not layout.nets:
        sys.exit(f"estimate_fit: no nets in {def_file}")
    return {net["name"]: net["length"] for net in layout.nets}


def select(build):
    lengths = routed_lengths(build / "route.def")
    signal = sorted((n, l) for n, l in lengths.items() if not n.startswith("clknet") and l >= 20.0)
    chooser = random.Random(24)
    long_nets = [x for x in signal if x[1] >= 200.0]
    short_nets = [x for x in signal if x[1] < 200.0]
    sample = chooser.sample(long_nets, min(LONG, len(long_nets))) + \
        chooser.sample(short_nets, min(SHORT, len(short_nets)))
    out = build / "estimate"
    out.mkdir(exist_ok=True)
    with open(out / "nets.txt", "w") as listing:
        for name, length in sample:
            listing.write(f"{{{name}}} {length:.2f}\n")
    print(f"estimate_fit: {len(sample)} nets of {len(signal)} signal nets of 20 um and more")


def wire_caps(log, stage, names):
    caps = {}
    name = None
    closed = False
    for line in open(log):
        found = re.match(r"estimate_caps: net (\S+)", line)
        if found:
            name = found.group(1)
            continue
        found = re.match(r"\s*Wire capacitance: ([\d.eE+-]+)", line)
        if found and name is not None:
            caps[name] = float(found.group(1)) * 1000.0
            name = None
            continue
        if re.match(rf"estimate_caps: \d+ nets of {stage}$", line.strip()):
            closed = True
    missing = [n for n in names if n not in caps]
    if not closed or missing:
        sys.exit(f"estimate_fit: {log} is incomplete: closing count {'found' if closed else 'missing'}, "
                 f"{len(missing)} nets without a wire capacitance")
    return caps


def compare(build):
    sample = []
    for line in open(build / "estimate" / "nets.txt"):
        found = re.match(r"\{(\S+)\} (\S+)", line)
        if not found:
            sys.exit(f"estimate_fit: unparsed line in nets.txt: {line.strip()}")
        sample.append((found.group(1), float(found.group(2))))
    names = [n for n, _ in sample]
    estimate = wire_caps(build / "estimate" / "groute.log", "groute", names)
    routed = wire_caps(build / "estimate" / "route.log", "route", names)
    print("Wire capacitance at the slow corner, global route's estimate against the routed extraction")
    print(f"{'routed length (um)':<20}{'nets':>6}{'routed / estimate':>19}{'estimate fF/um':>16}{'routed fF/um':>14}")
    for low, high in BINS:
        group = [(n, l) for n, l in sample if l >= low and (high is None or l < high)]
        if not group:
            continue
        length = sum(l for _, l in group)
        est = sum(estimate[n] for n, _ in group)
        ext = sum(routed[n] for n, _ in group)
        label = f"{low} to {high}" if high else f"{low} and more"
        print(f"{label:<20}{len(group):>6}{ext / est:>19.3f}{est / length:>16.4f}{ext / length:>14.4f}")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("select", "compare"):
        sys.exit(__doc__)
    build = Path(sys.argv[2])
    select(build) if sys.argv[1] == "select" else compare(build)


if __name__ == "__main__":
    main()
