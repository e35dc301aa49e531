#!/usr/bin/env python3
# ============================================================================
# gating_power.py : macro clock gating power, with and without
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys

KIT_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def clock_pin_energy(macro):
    # Energy of one edge on a clock pin, the same on rise and fall and at every slew
    with open(os.path.join(KIT_LIB, f"{macro}.lib")) as source:
        text = source.read()
    pin = re.search(r"pin\(rclk\)\s*\{(.*?)\n    \}", text, re.S)
    if pin is None:
        sys.exit(f"gating_power: no rclk pin in {macro}.lib")
    values = {float(value) for value in re.findall(r'values \("([0-9.]+), [0-9.]+"\)', pin.group(1))}
    if len(values) != 1:
        sys.exit(f"gating_power: {macro}.lib gives rclk edges {sorted(values)}, not one energy")
    return values.pop() * 1e-12


def main():
    parser = argparse.ArgumentParser(description="Power of a bank's run with its macro clocks gated and, "
                                                 "estimated, with every macro clock running.")
    parser.add_argument("--run", required=True, help="sign-off output folder of the bank")
    parser.add_argument("--macro", default="fakeregfile_64x64")
    args = parser.parse_args()

    activity = {}
    with open(os.path.join(args.run, "activity", "activity.tcl")) as source:
        for line in source:
            match = ACTIVITY.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in activity:
        sys.exit("gating_power: no clock activity in the run")
    clock_edges = activity["clk"]

    total = 0.0
    macros = []
    gates = 0.0
    with open(os.path.join(args.run, "power", "instances.tsv")) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            total += float(row["total_w"])
            if row["cell"] == args.macro:
                macros.append(row["instance"])
            elif re.search(r"\.u_(read|write)_gate\.u_icg$", row["instance"]):
                gates += float(row["total_w"])
    if not macros:
        sys.exit(f"gating_power: no {args.macro} in the run")

    energy = clock_pin_energy(args.macro)
    gated = 0.0
    running = 0.0
    print(f"{'macro clock pin':44s} {'edges/s':>10s} {'share':>6s} {'gated mW':>9s} {'running mW':>10s}")
    for macro in sorted(macros):
        for pin in ("rclk", "wclk"):
            name = f"{macro}.{pin}"
            if name not in activity:
                sys.exit(f"gating_power: no activity on {name}")
            edges = activity[name]
            gated += edges * energy
            running += clock_edges * energy
            print(f"{name:44s} {edges:10.3e} {edges / clock_edges:6.3f} {edges * energy * 1e3:9.3f} "
                  f"{clock_edges * energy * 1e3:10.3f}")

    # Sign-off's total adds each macro's stated power to the instances'
    with open(os.path.join(args.run, "report.json")) as source:
        items = json.load(source)["checks"]["power"]["items"]
    texts = [item.get("text", "") for item in items if item.get("name") == "total"]
    match = re.match(r"^([0-9.]+) mW", texts[0]) if texts else None
    if match is None:
        sys.exit("gating_power: the run's report gives no total power")
    signed_off = float(match.group(1)) * 1e-3

    # Without gating the gates' own power goes too
    saving = running - gated - gates
    print(f"instances' power in the run {total * 1e3:.3f} mW; macro clocks {gated * 1e3:.3f} mW, "
          f"gates {gates * 1e3:.3f} mW; sign-off's total {signed_off * 1e3:.2f} mW")
    print(f"GATING POWER gated {signed_off * 1e3:.2f} mW, ungated {(signed_off + saving) * 1e3:.2f} mW (estimate), "
          f"saving {saving * 1e3:.2f} mW a bank")


if __name__ == "__main__":
    main()
