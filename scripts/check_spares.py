# ============================================================================
# check_spares.py : spare clusters, reach and share of each level
# ============================================================================

import argparse
import collections
import os
import re
import sys

REACH_UM      = 30.0
SHARE_PCT     = (1.0, 2.0)
PHYSICAL      = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")
CELL          = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
SPARE         = re.compile(r"^spare_(\d+)_(\w+)$")
OUTPUT_PINS   = {"Y", "QN", "Q", "L", "H", "CON", "SN"}

# Kinds that every cluster holds, each as cell patterns and the least count
CLUSTER = [
    ("NAND2",       r"^NAND2x",             2),
    ("NOR2",        r"^NOR2x",              2),
    ("inverter",    r"^INVx",               2),
    ("buffer",      r"^BUFx",               1),
    ("AO22/AOI22",  r"^AOI?22x",            1),
    ("OA22/OAI22",  r"^OAI?22x",            1),
    ("XOR2/XNOR2",  r"^X(N)?OR2x",          1),
    ("scan flop",   r"^SDFHx",              2),
    ("tie",         r"^TIE(LO|HI)x",        1),
]


class Report:
    def __init__(self, pending):
        self.failed = 0
        self.pending = pending

    def item(self, name, ok, detail):
        if ok:
            verdict = "PASS"
        elif f"spares/{name}" in self.pending:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            self.failed += 1
        self.line(verdict, name, detail)

    def not_applicable(self, name, reason):
        self.line("N/A", name, reason)

    def line(self, verdict, name, detail):
        print(f"{verdict:<5} {name:<36} {detail}")


def read_pending(path):
    if not os.path.isfile(path):
        return set()
    with open(path) as source:
        return {line.split()[0] for line in source if line.strip() and not line.startswith("#")}


# ---------------------------------------------------------------- DEF
def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if units is None or section is None or nets is None:
        raise ValueError(f"{path} has no units, components or nets")
    units = int(units.group(1))
    cells = {}
    for statement in section.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise ValueError(f"{path}: component not understood: {statement.strip()[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if place is None:
            raise ValueError(f"{path}: {fields[1]} is not placed")
        cells[fields[1]] = (fields[2], place.group(1), int(place.group(2)) / units, int(place.group(3)) / units)
    if len(cells) != int(section.group(1)):
        raise ValueError(f"{path}: {len(cells)} components read of {section.group(1)}")
    pins = {}
    for statement in re.split(r";\s*\n", nets.group(2)):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head is None:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+ ROUTED")[0]):
            pins[(inst, pin)] = head.group(1)
    return cells, pins


def counted(master):
    return CELL.match(master) and not PHYSICAL.match(master)


# ---------------------------------------------------------------- checks
# With a start layout the spares were added to it, and the share counts that
# layout's cells. Spares designed in have no start layout, so the share then
# counts the level's other cells.
def check_level(report, level, path, start_path):
    cells, pins = read_def(path)
    logic = [(name, x, y) for name, (master, status, x, y) in cells.items()
             if counted(master) and not SPARE.match(name)]
    if start_path:
        start_cells, _ = read_def(start_path)
        start_count = sum(1 for master, _, _, _ in start_cells.values() if counted(master))

    clusters = collections.defaultdict(list)
    for name, (master, status, x, y) in cells.items():
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)].append((name, master, status, x, y))
    report.item(f"{level}_clusters", len(clusters) > 0, f"{len(clusters)} clusters")

    # Every kind in every cluster, fixed, inputs tied and outputs open
    pins_of = collections.defaultdict(dict)
    for (inst, pin), net in pins.items():
        if SPARE.match(inst):
            pins_of[inst][pin] = net
    faults = []
    flops = 0
    for cluster, members in sorted(clusters.items()):
        for kind, pattern, least in CLUSTER:
            found = sum(1 for _, master, _, _, _ in members if re.match(pattern, master))
            if found < least:
                faults.append(f"cluster {cluster} has {found} {kind}, needs {least}")
        tie_net = f"spare_{cluster}_low"
        for name, master, status, _, _ in members:
            if status != "FIXED":
                faults.append(f"{name} is {status}")
            if re.match(r"^TIE", master):
                continue
            for pin, net in pins_of.get(name, {}).items():
                if pin in OUTPUT_PINS:
                    faults.append(f"{name}/{pin} drives {net}")
                elif net != tie_net:
                    faults.append(f"{name}/{pin} is on {net}, not {tie_net}")
            if master.startswith("SDFH"):
                flops += 1
                for pin in ("CLK", "D", "SI", "SE"):
                    if pins_of[name].get(pin) != tie_net:
                        faults.append(f"{name}/{pin} is not tied off")
    report.item(f"{level}_kinds", not faults and clusters,
                "every cluster holds every kind, fixed, inputs tied" if not faults else "; ".join(faults[:5]))
    report.item(f"{level}_flops_off_chain", not faults and flops > 0,
                f"{flops} spare flops with clock, data, scan input and scan enable tied off")

    # Reach from every cell to the centre of the nearest cluster
    centres = []
    for members in clusters.values():
        xs = [x for _, _, _, x, _ in members]
        ys = [y for _, _, _, _, y in members]
        centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    worst = (0.0, None)
    beyond = 0
    for name, x, y in logic:
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        if distance > REACH_UM:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name)
    report.item(f"{level}_reach", beyond == 0 and centres,
                f"{len(logic)} cells, farthest {worst[0]:.1f} um ({worst[1]}), {beyond} beyond {REACH_UM:.0f} um")

    # Share of the level's cells in the start layout, or of its other cells
    spares = sum(1 for members in clusters.values() for _, master, _, _, _ in members
                 if not master.startswith("TIE"))
    ties = sum(len(members) for members in clusters.values()) - spares
    base = start_count if start_path else len(logic)
    share = 100.0 * spares / base if base else float("inf")
    report.item(f"{level}_share", SHARE_PCT[0] <= share <= SHARE_PCT[1],
                f"{spares} spares and {ties} ties, {share:.2f}% of {base} "
                + ("cells" if start_path else "other cells")
                + f" (limits {SHARE_PCT[0]:.0f}% to {SHARE_PCT[1]:.0f}%)")

    # No cell of the start layout is lost
    if not start_path:
        report.not_applicable(f"{level}_start_cells",
                              "spares designed in with the logic, so there is no start layout to keep")
        return
    missing = [name for name, (master, _, _, _) in start_cells.items()
               if counted(master) and name not in cells]
    report.item(f"{level}_start_cells", not missing,
                f"{start_count - len(missing)} of {start_count} start cells kept"
                + (f", missing {missing[:3]}" if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", default=[], metavar="NAME=DEF[,START_DEF]",
                        help="a level's layout, and the layout it started from if its spares were added later")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    report = Report(read_pending(args.pending))
    for entry in args.level:
        level, _, files = entry.partition("=")
        path, _, start = files.partition(",")
        try:
            check_level(report, level, path, start)
        except (OSError, ValueError) as error:
            report.item(f"{level}_read", False, str(error))
    if not args.level:
        report.item("levels", False, "no level given")
    print(f"SPARES {'FAIL' if report.failed else 'PASS'}")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
