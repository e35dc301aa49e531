#!/usr/bin/env python3
# ============================================================================
# cell_census.py : a final layout's cells by kind and threshold
# ============================================================================

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")
TAP = re.compile(r"^TAPCELL\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Count a final DEF's cells by kind and by threshold.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    with open(args.def_file) as source:
        text = source.read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    nets = text[text.index("\nNETS"):text.index("END NETS")]

    # Drivers of clock nets: every instance on a clock net whose pin is an
    # output of a buffer, inverter or clock gate
    clock_cells = set()
    for net in re.split(r"\n\s*- ", nets)[1:]:
        if "+ USE CLOCK" not in net:
            continue
        for name, pin in re.findall(r"\( (\S+) (\S+) \)", net):
            master = cells.get(name, "")
            if pin in ("Y", "GCLK") and (BUFFER.match(master) or master.startswith("ICG")):
                clock_cells.add(name)

    kinds = {"logic": 0, "buffers": 0, "clock": 0, "taps": 0, "spares": 0, "macros": 0}
    thresholds = {"R": 0, "L": 0, "SL": 0}
    for name, master in cells.items():
        if PHYSICAL.match(master):
            continue
        if name.startswith("spare_"):
            kinds["spares"] += 1
            continue
        if TAP.match(master):
            kinds["taps"] += 1
            continue
        match = THRESHOLD.search(master)
        if match is None:
            kinds["macros"] += 1
            continue
        thresholds[match.group(1)] += 1
        if name in clock_cells:
            kinds["clock"] += 1
        elif BUFFER.match(master):
            kinds["buffers"] += 1
        else:
            kinds["logic"] += 1
    if not cells:
        sys.exit(f"cell_census: no components in {args.def_file}")
    print("kinds " + " ".join(f"{kind} {count}" for kind, count in kinds.items()))
    print("thresholds " + " ".join(f"{vt}VT {count}" for vt, count in thresholds.items()))


if __name__ == "__main__":
    main()
