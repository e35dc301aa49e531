# ============================================================================
# targets.py : Vt mix, starting utilization and summed IR drop
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# ---------------------------------------------------------------- targets
# The levels' static drops add, so each partition's is summed with the top's
SLVT_LIMIT_PCT        = 25.0
UTILIZATION_TOLERANCE = 1.0
IR_LIMIT_PCT          = 3.0
RAILS                 = ["VDD", "VSS"]

# Starting utilization of each partition and each level's share of the drop.
# The compact derivative's partitions are a fifth smaller, and its top takes
# a larger share, because the same current crosses fewer supply pins.
DESIGNS = {
    "release": {"utilization": {"scu_bank": 48.0, "scu_dist": 50.0},
                "drop_share":  {"spondee_scu": 2.0, "scu_bank": 1.0, "scu_dist": 1.0}},
    "compact": {"utilization": {"scu_bank": 60.0, "scu_dist": 62.0},
                "drop_share":  {"spondee_scu": 2.3, "scu_bank": 0.7, "scu_dist": 0.7}},
    "rf64":    {"utilization": {"scu_bank": 48.0, "scu_dist": 50.0},
                "drop_share":  {"spondee_scu": 2.0, "scu_bank": 1.0, "scu_dist": 1.0}},
}

# Copies of each partition in the block
COPIES = {"spondee_scu": 1, "scu_bank": 4, "scu_dist": 1}

# Cells with no function: fill, decap and well taps
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")


class Report:
    def __init__(self, pending):
        self.failed = 0
        self.pending = pending

    def item(self, name, ok, detail, missing=False):
        if ok:
            verdict = "PASS"
        elif not missing and f"targets/{name}" in self.pending:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            self.failed += 1
        print(f"{verdict:<5} {name:<26} {detail}")


def read_pending(path):
    if not os.path.isfile(path):
        return set()
    with open(path) as source:
        return {line.split()[0] for line in source if line.strip() and not line.startswith("#")}


# ---------------------------------------------------------------- DEF and LEF
def read_components(path):
    """Masters of a DEF's components, held to the section's own count."""
    with open(path) as source:
        text = source.read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 3:
            raise ValueError(f"{path}: component not understood: {statement[:80]}")
        masters.append(fields[2])
    if len(masters) != int(section.group(1)):
        raise ValueError(f"{path}: {len(masters)} components read of {section.group(1)}")
    return text, masters


def core_area(path, text, site_height):
    """Bounding box of the rows, in um2."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if units is None or not rows:
        raise ValueError(f"{path} has no units or no rows")
    scale = float(units.group(1))
    x0 = min(int(row[0]) for row in rows)
    y0 = min(int(row[1]) for row in rows)
    x1 = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    y1 = max(int(row[1]) + (int(row[3]) - 1) * int(row[5]) for row in rows) + site_height * scale
    return (x1 - x0) / scale * (y1 - y0) / scale


def read_sizes(paths):
    sizes = {}
    site_height = None
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
            sizes[name] = float(size.group(1)) * float(size.group(2))
        site = re.search(r"^SITE asap7sc7p5t\n.*?SIZE [0-9.]+ BY ([0-9.]+) ;", text, re.M | re.S)
        if site:
            site_height = float(site.group(1))
    return sizes, site_height


# ---------------------------------------------------------------- checks
def slvt_share(report, final_defs):
    total = 0
    slvt = 0
    parts = []
    missing = [level for level, path in final_defs.items() if not os.path.isfile(path)]
    for level, path in final_defs.items():
        if level in missing:
            continue
        try:
            _, masters = read_components(path)
        except ValueError as error:
            report.item(f"slvt-share/{level}", False, str(error), missing=True)
            missing.append(level)
            continue
        cells = [master for master in masters if CELL.match(master) and not PHYSICAL.match(master)]
        level_slvt = sum(1 for master in cells if master.endswith("_SL"))
        total += COPIES[level] * len(cells)
        slvt += COPIES[level] * level_slvt
        parts.append(f"{level} {level_slvt} of {len(cells)}" + (f" x {COPIES[level]}" if COPIES[level] > 1 else ""))
    if missing:
        report.item("slvt-share", False, "no final layout of " + ", ".join(final_defs[level] for level in missing)
                    + (f"; read: {'; '.join(parts)}" if parts else ""), missing=True)
        return
    share = 100.0 * slvt / total
    report.item("slvt-share", share <= SLVT_LIMIT_PCT,
                f"{share:.2f}% SLVT, {slvt} of {total} cells across the block (limit {SLVT_LIMIT_PCT:.0f}%): "
                + "; ".join(parts))


def utilization(report, floorplan_defs, sizes, site_height, targets):
    for level, path in floorplan_defs.items():
        name = f"utilization/{level}"
        if not os.path.isfile(path):
            report.item(name, False, f"no floorplan {path}", missing=True)
            continue
        try:
            text, masters = read_components(path)
            unknown = sorted({master for master in masters if master not in sizes})
            if unknown:
                raise ValueError(f"{path}: no LEF size for {', '.join(unknown[:3])}")
            area = sum(sizes[master] for master in masters if not re.match(r"^(FILLER|DECAP)", master))
            core = core_area(path, text, site_height)
        except ValueError as error:
            report.item(name, False, str(error), missing=True)
            continue
        value = 100.0 * area / core
        target = targets[level]
        report.item(name, abs(value - target) <= UTILIZATION_TOLERANCE,
                    f"{value:.1f}% at the floorplan against {target:.0f}% within {UTILIZATION_TOLERANCE:.0f} point"
                    f" ({area:.0f} of {core:.0f} um2)")


def rail_drops(run, layout, share):
    """Drop of each rail from a sign-off report, as a share of the supply."""
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise ValueError(f"no sign-off report {path}")
    with open(path) as source:
        result = json.load(source)
    check = result.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise ValueError(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check ended {check.get('status')}")

    # A report of another layout gives no figure for this one
    digest = result.get("inputs", {}).get(layout)
    if digest is not None and os.path.isfile(layout):
        with open(layout, "rb") as source:
            if hashlib.sha256(source.read()).hexdigest() != digest:
                raise ValueError(f"{path} is of an earlier {layout}")
    elif digest is None:
        raise ValueError(f"{path} does not name {layout}")

    # The run must have held the level to this design's share
    drops = {}
    for item in check["items"]:
        match = re.match(r"^drop/(\w+)$", item.get("name", ""))
        value = re.match(r"^([0-9.]+) % \(at most ([0-9.]+)\)", item.get("text", ""))
        if match is None or value is None:
            raise ValueError(f"{path}: ir item not understood: {item.get('name')} {item.get('text')}")
        if abs(float(value.group(2)) - share) > 1e-6:
            raise ValueError(f"{path} holds {match.group(1)} to {value.group(2)}%, not to the share of {share}%")
        drops[match.group(1)] = float(value.group(1))
    for rail in RAILS:
        if rail not in drops:
            raise ValueError(f"{path} gives no drop on {rail}")
    return drops


def ir_drop(report, runs, layouts, shares):
    drops = {}
    for level, run in runs.items():
        try:
            drops[level] = rail_drops(run, layouts[level], shares[level])
        except ValueError as error:
            report.item(f"ir-drop/{level}", False, str(error), missing=True)
    top = "spondee_scu"
    for rail in RAILS:
        for level in runs:
            if level == top:
                continue
            name = f"ir-drop/{level}/{rail}"
            if level not in drops or top not in drops:
                report.item(name, False, "no figure of " + " and ".join(
                    sorted({lvl for lvl in (level, top) if lvl not in drops})), missing=True)
                continue
            total = drops[level][rail] + drops[top][rail]
            report.item(name, total <= IR_LIMIT_PCT,
                        f"{total:.3f}% = {drops[level][rail]:.3f}% inside + {drops[top][rail]:.3f}% at the top"
                        f" (limit {IR_LIMIT_PCT:.0f}%, shares {shares[level]:g}% and {shares[top]:g}%)")


def main():
    parser = argparse.ArgumentParser(description="Targets of the requirements that the sign-off command does not measure.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=DIR",
                        help="sign-off output folder of a level")
    parser.add_argument("--design", choices=sorted(DESIGNS), default="release",
                        help="whose starting utilization and drop shares apply")
    parser.add_argument("--floorplans", default=None, metavar="DIR",
                        help="folder of the floorplans, LEVEL/1_floorplan.def, if not the build folder")
    parser.add_argument("--floorplan", action="append", default=[], metavar="LEVEL=DEF",
                        help="another floorplan of a partition")
    parser.add_argument("--layouts", default=None, metavar="DIR",
                        help="folder of the final layouts, LEVEL/final/LEVEL.def, if not the build folder")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=DIR",
                        help="folder of one level's final layout, where it differs from --layouts")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    design = DESIGNS[args.design]
    levels = list(COPIES)
    runs = {level: os.path.join(args.build, "signoff", level) for level in levels}
    floorplans = {level: os.path.join(args.floorplans or args.build, level, "1_floorplan.def")
                  for level in design["utilization"]}
    for given, table in ((args.run, runs), (args.floorplan, floorplans)):
        for entry in given:
            level, _, path = entry.partition("=")
            if level not in table:
                sys.exit(f"targets: no level {level} in {entry}")
            table[level] = path

    report = Report(read_pending(args.pending))
    layouts = args.layouts or args.build
    final_defs = {level: os.path.join(layouts, level, "final", f"{level}.def") for level in levels}
    for entry in args.layout:
        level, _, path = entry.partition("=")
        if level not in final_defs:
            sys.exit(f"targets: no level {level} in {entry}")
        final_defs[level] = os.path.join(path, level, "final", f"{level}.def")

    # ---------------------------------------------------------------- Vt mix
    slvt_share(report, final_defs)

    # ---------------------------------------------------------------- starting utilization
    lefs = [os.path.join(KIT_LEF, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
    lefs.extend(os.path.join(KIT_LEF, f"{macro}.lef") for macro in ("fakeregfile_128x64", "fakeregfile_64x64"))
    sizes, site_height = read_sizes(lefs)
    utilization(report, floorplans, sizes, site_height, design["utilization"])

    # ---------------------------------------------------------------- static drop
    ir_drop(report, runs, final_defs, design["drop_share"])

    if report.failed:
        print(f"TARGETS FAIL: {report.failed} items")
        sys.exit(1)
    print("TARGETS PASS")


if __name__ == "__main__":
    main()
