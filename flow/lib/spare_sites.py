# ============================================================================
# spare_sites.py : spare cluster sites of a routed level
# ============================================================================

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")


# ---------------------------------------------------------------- DEF
def read_def(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rows = []
    for origin_x, origin_y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        left = int(origin_x) / units
        rows.append((left, left + int(count) * int(step) / units, int(origin_y) / units))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    cells = []
    for statement in section.group(2).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        master = fields[2]
        if PHYSICAL.match(master) or not CELL.match(master):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if place is None:
            sys.exit(f"{path}: {fields[1]} is not placed")
        cells.append((int(place.group(1)) / units, int(place.group(2)) / units))
    if not rows or not cells:
        sys.exit(f"{path}: no rows or no cells")
    return rows, cells


# Signal pins of the die, where port buffers will stand
def read_pins(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    pins = []
    for statement in section.group(2).split(";"):
        if "USE SIGNAL" not in statement:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if place is not None:
            pins.append((int(place.group(1)) / units, int(place.group(2)) / units))
    if not pins:
        sys.exit(f"{path}: no placed signal pins")
    return pins


# The nearest point on a row, so that a site never lies over a macro or a
# partition, whose rows are cut away
def snap(rows, x, y, height):
    best = None
    for left, right, bottom in rows:
        px = min(max(x, left), max(left, right - 8.0))
        py = bottom + height / 2
        distance = abs(px - x) + abs(py - y)
        if best is None or distance < best[0]:
            best = (distance, px, py)
    return best[1], best[2]


# ---------------------------------------------------------------- placement of sites
# A regular grid of columns by rows over the core
def grid_sites(rows, columns, lines, height):
    left = min(row[0] for row in rows)
    right = max(row[1] for row in rows)
    bottom = min(row[2] for row in rows)
    top = max(row[2] for row in rows) + height
    sites = []
    for line in range(lines):
        for column in range(columns):
            x = left + (column + 0.5) * (right - left) / columns
            y = bottom + (line + 0.5) * (top - bottom) / lines
            sites.append(snap(rows, x, y, height))
    return sites


# Points of a regular lattice on the rows, of which the fewest that bring
# every cell within reach are kept, the one that covers most cells first
def cover_sites(rows, cells, pitch, reach, height):
    left = min(row[0] for row in rows)
    right = max(row[1] for row in rows)
    bottom = min(row[2] for row in rows)
    top = max(row[2] for row in rows) + height
    lattice = set()
    y = bottom + pitch / 2
    while y < top:
        x = left + pitch / 2
        while x < right:
            lattice.add(tuple(round(value, 3) for value in snap(rows, x, y, height)))
            x += pitch
        y += pitch
    lattice = sorted(lattice)
    open_cells = set(range(len(cells)))
    reached = {site: {index for index, (cx, cy) in enumerate(cells)
                      if abs(cx - site[0]) + abs(cy - site[1]) <= reach} for site in lattice}
    sites = []
    while open_cells:
        site = max(lattice, key=lambda point: (len(reached[point] & open_cells), -point[1], -point[0]))
        gain = reached[site] & open_cells
        if not gain:
            sys.exit(f"{len(open_cells)} cells lie beyond {reach} um of every lattice point")
        sites.append(site)
        open_cells -= gain
    return sorted(sites, key=lambda point: (point[1], point[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--grid", help="COLUMNSxROWS")
    parser.add_argument("--cover", type=float, help="lattice pitch in um")
    parser.add_argument("--reach", type=float, default=26.0)
    parser.add_argument("--ports", action="store_true",
                        help="cover the die's signal pins too, for buffers added at them later")
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows, cells = read_def(args.def_file)
    if args.ports:
        cells += read_pins(args.def_file)
    if args.grid:
        columns, lines = (int(value) for value in args.grid.split("x"))
        sites = grid_sites(rows, columns, lines, args.row_height)
    elif args.cover:
        sites = cover_sites(rows, cells, args.cover, args.reach, args.row_height)
    else:
        sys.exit("give --grid or --cover")

    with open(args.out, "w") as out:
        out.write("# Spare cluster sites in um, written by flow/lib/spare_sites.py\n")
        out.write("set spare_sites {\n")
        for x, y in sites:
            out.write(f"  {{{x:.3f} {y:.3f}}}\n")
        out.write("}\n")
    print(f"spare sites: {len(sites)} from {len(cells)} cells")


if __name__ == "__main__":
    main()
