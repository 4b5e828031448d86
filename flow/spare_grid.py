#!/usr/bin/env python3
# Spare cell grid

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

CORE = (2.16, 2.16, 317.52, 157.68)
COLUMNS = 13
ROWS = 6
STEP = 0.27
# A group fits a wide box, or a narrow one in a pin channel between halos
BOXES = ((4.5, 1.2), (2.2, 2.7))
SOUTH_MARGIN = 3.0
EDGE_MARGIN = 1.0
DEFAULT_HALO = 2.0
SEARCH_LIMIT = 400

DOMAINS = ("clk_core", "clk_cfg", "clk_isp")
REGISTER_PATTERN = re.compile(r"^(SDFH|DFF)")
FLOP_KIND = "SDFHx1"
GROUP_KINDS = [
    ("INVx1", 4),
    ("BUFx4", 2),
    ("NAND2x1", 6),
    ("NOR2x1", 6),
    ("AOI22x1", 3),
    ("OAI22x1", 3),
    ("XOR2x1", 2),
    ("HB4xp67", 2),
    ("TIEHIx1", 1),
    ("TIELOx1", 1),
]
CELL_SUFFIX = "_ASAP7_75t_L"
ROTATED = {"E", "W", "FE", "FW"}


def log(message):
    print(f"spare_grid: {message}", flush=True)


def fail(message):
    print(f"spare_grid: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro = fields[1]
                elif fields[0] == "SIZE" and macro and len(fields) >= 4:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return sizes


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.halos = {}
        self.blockages = []
        self.pin_net = {}
        self.net_pins = defaultdict(list)


def parse_component(tokens, layout):
    name, master = tokens[1], tokens[2]
    status = None
    origin = None
    orient = "N"
    halo = None
    index = 3
    while index < len(tokens):
        token = tokens[index]
        if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            status = token
            origin = (int(tokens[index + 2]), int(tokens[index + 3]))
            orient = tokens[index + 5]
            index += 6
            continue
        if token == "HALO":
            offset = 1
            if tokens[index + 1] == "SOFT":
                offset = 2
            halo = [int(value) for value in tokens[index + offset:index + offset + 4]]
            index += offset + 4
            continue
        index += 1
    layout.components[name] = (master, status, origin, orient)
    if halo is not None:
        layout.halos[name] = halo


def parse_blockage(tokens, layout):
    if len(tokens) < 2 or tokens[1] != "PLACEMENT":
        return
    numbers = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT":
            numbers.append([int(tokens[index + position]) for position in (2, 3, 6, 7)])
            index += 9
            continue
        index += 1
    layout.blockages.extend(numbers)


def read_def(path, keep_nets=True):
    layout = Layout()
    section = None
    statement = []
    net_name = None
    net_collecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            if section is None:
                fields = stripped.split()
                if fields[0] == "UNITS":
                    layout.units = int(fields[3])
                elif fields[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = fields[0]
                elif fields[0] == "NETS" and keep_nets:
                    section = "NETS"
                continue

            if stripped.startswith("END "):
                if stripped.split()[1] == section:
                    section = None
                    statement = []
                continue

            if section == "NETS":
                if stripped.startswith("- "):
                    tokens = stripped.split()
                    net_name = tokens[1]
                    net_collecting = True
                    tokens = tokens[2:]
                elif net_collecting:
                    tokens = stripped.split()
                else:
                    continue
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                        instance, pin = tokens[index + 1], tokens[index + 2]
                        if instance == "PIN":
                            instance = "PIN"
                        layout.pin_net[(instance, pin)] = net_name
                        layout.net_pins[net_name].append((instance, pin))
                        index += 4
                        continue
                    if token in ("+", ";"):
                        net_collecting = False
                        break
                    index += 1
                continue

            statement.extend(stripped.split())
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    parse_component(statement, layout)
                elif section == "BLOCKAGES":
                    parse_blockage(statement, layout)
            statement = []

    if layout.units is None:
        fail(f"{path} has no UNITS line")
    return layout


def cell_size(master, sizes):
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    return sizes[master]


def footprint(component, sizes, units):
    master, _, origin, orient = component
    width, height = cell_size(master, sizes)
    if orient in ROTATED:
        width, height = height, width
    x = origin[0] / units
    y = origin[1] / units
    return (x, y, x + width, y + height)


def trace_domain(register, layout, cache):
    visited = []
    net = layout.pin_net.get((register, "CLK"))
    if net is None:
        fail(f"register {register} has no net on CLK")
    while True:
        if net in cache:
            domain = cache[net]
            break
        visited.append(net)
        driver = None
        for instance, pin in layout.net_pins[net]:
            if instance == "PIN":
                if pin in DOMAINS:
                    driver = ("PIN", pin)
                    break
                fail(f"register {register} is clocked from port {pin}")
            master = layout.components.get(instance, ("",))[0]
            if pin == "Y" and re.match(r"^(BUF|INV|HB|CKINV)", master):
                driver = (instance, "A")
                break
            if pin == "GCLK" and master.startswith("ICG"):
                driver = (instance, "CLK")
                break
        if driver is None:
            fail(f"register {register} reaches no clock port (stopped at net {net})")
        if driver[0] == "PIN":
            domain = driver[1]
            break
        net = layout.pin_net.get(driver)
        if net is None or net in visited:
            fail(f"register {register}: clock trace broken at {driver[0]}")
    for name in visited:
        cache[name] = domain
    return domain


def find_registers(layout, sizes, exclude_spares=False):
    registers = []
    cache = {}
    for name, component in layout.components.items():
        master = component[0]
        if not REGISTER_PATTERN.match(master):
            continue
        if exclude_spares and name.startswith("spare_"):
            continue
        if component[2] is None:
            fail(f"register {name} is not placed")
        domain = trace_domain(name, layout, cache)
        box = footprint(component, sizes, layout.units)
        origin = (component[2][0] / layout.units, component[2][1] / layout.units)
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        registers.append((name, origin, center, domain))
    return registers


def tile_of(x, y):
    width = CORE[2] - CORE[0]
    height = CORE[3] - CORE[1]
    column = math.floor((x - CORE[0]) * COLUMNS / width + 1e-9)
    row = math.floor((y - CORE[1]) * ROWS / height + 1e-9)
    column = min(max(column, 0), COLUMNS - 1)
    row = min(max(row, 0), ROWS - 1)
    return column, row


def tile_bounds(column, row):
    width = (CORE[2] - CORE[0]) / COLUMNS
    height = (CORE[3] - CORE[1]) / ROWS
    x0 = CORE[0] + column * width
    y0 = CORE[1] + row * height
    return (x0, y0, x0 + width, y0 + height)


def keepouts(layout, sizes):
    rectangles = []
    for name, component in layout.components.items():
        if not component[0].startswith("fakeram"):
            continue
        if component[1] != "FIXED":
            fail(f"macro {name} is not FIXED")
        x0, y0, x1, y1 = footprint(component, sizes, layout.units)
        halo = layout.halos.get(name)
        if halo is None:
            left = bottom = right = top = DEFAULT_HALO
        else:
            left, bottom, right, top = (value / layout.units for value in halo)
        rectangles.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
    macros = len(rectangles)
    for x0, y0, x1, y1 in layout.blockages:
        rectangles.append((x0 / layout.units, y0 / layout.units, x1 / layout.units, y1 / layout.units))
    return rectangles, macros


def box_around(x, y, box):
    return (x - box[0] / 2, y - box[1] / 2, x + box[0] / 2, y + box[1] / 2)


def free_box(x, y, rectangles):
    for box in BOXES:
        if is_free(box_around(x, y, box), rectangles):
            return box
    return None


def is_free(area, rectangles):
    left, bottom, right, top = area
    if bottom < CORE[1] + SOUTH_MARGIN:
        return False
    if left < CORE[0] + EDGE_MARGIN or right > CORE[2] - EDGE_MARGIN or top > CORE[3] - EDGE_MARGIN:
        return False
    for x0, y0, x1, y1 in rectangles:
        if left <= x1 and right >= x0 and bottom <= y1 and top >= y0:
            return False
    return True


def wanted_point(column, row, rectangles):
    bounds = tile_bounds(column, row)
    center_x = (bounds[0] + bounds[2]) / 2
    center_y = (bounds[1] + bounds[3]) / 2
    box = free_box(center_x, center_y, rectangles)
    if box is not None:
        return center_x, center_y, box, False
    outside = None
    for distance in range(1, SEARCH_LIMIT):
        inside = None
        for step_y in range(-distance, distance + 1):
            remainder = distance - abs(step_y)
            for step_x in sorted({-remainder, remainder}):
                x = center_x + step_x * STEP
                y = center_y + step_y * STEP
                box = free_box(x, y, rectangles)
                if box is None:
                    continue
                within = bounds[0] <= x <= bounds[2] and bounds[1] <= y <= bounds[3]
                if within and inside is None:
                    inside = (x, y, box)
                elif not within and outside is None:
                    outside = (x, y, box)
        if inside is not None:
            return inside[0], inside[1], inside[2], True
    if outside is None:
        fail(f"no free point near tile c{column:02d}r{row:02d}")
    return outside[0], outside[1], outside[2], True


def tile_name(column, row):
    return f"c{column:02d}r{row:02d}"


def percentile(values, fraction):
    ordered = sorted(values)
    rank = max(1, math.ceil(fraction * len(ordered)))
    return ordered[rank - 1]


def distances(registers, groups):
    to_any = []
    to_own = []
    for _, _, (x, y), domain in registers:
        best_any = math.inf
        best_own = math.inf
        for group_x, group_y, group_domains in groups:
            distance = abs(x - group_x) + abs(y - group_y)
            best_any = min(best_any, distance)
            if domain in group_domains:
                best_own = min(best_own, distance)
        if best_own == math.inf:
            fail(f"no group has a spare flop of {domain}")
        to_any.append(best_any)
        to_own.append(best_own)
    return to_any, to_own


def placed_groups(path, tiles, sizes):
    log(f"reading placed groups from {path}")
    layout = read_def(path, keep_nets=False)
    boxes = {}
    for name, component in layout.components.items():
        match = re.match(r"^spare_(c\d\dr\d\d)_", name)
        if not match:
            continue
        if component[2] is None:
            fail(f"spare cell {name} is not placed")
        x0, y0, x1, y1 = footprint(component, sizes, layout.units)
        tile = match.group(1)
        if tile in boxes:
            box = boxes[tile]
            boxes[tile] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
        else:
            boxes[tile] = (x0, y0, x1, y1)
    missing = sorted(set(tiles) - set(boxes))
    extra = sorted(set(boxes) - set(tiles))
    if missing:
        fail(f"{path} has no spare cells for tiles {' '.join(missing)}")
    if extra:
        fail(f"{path} has spare cells in tiles without a group: {' '.join(extra)}")
    groups = []
    for tile, box in sorted(boxes.items()):
        groups.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, tiles[tile][2]))
    log(f"found {len(groups)} placed groups")
    return groups


def main():
    parser = argparse.ArgumentParser(description="Place one spare cell group in every tile that holds registers.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the reference release")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--cell-lef", nargs="+", default=[], help="standard-cell LEF files, for register and spare cell sizes")
    parser.add_argument("--table", required=True, help="tile table to write")
    parser.add_argument("--summary", help="summary file to write")
    parser.add_argument("--groups", help="DEF in which the spare groups are placed")
    parser.add_argument("--registers", help="DEF whose registers are measured, instead of those of --def")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.macro_lef + arguments.cell_lef)
    log(f"read {len(sizes)} LEF macros")

    log(f"reading {arguments.def_path}")
    layout = read_def(arguments.def_path)
    if layout.units != 1000:
        log(f"DEF units are {layout.units} per um")
    log(f"read {len(layout.components)} components, {len(layout.net_pins)} nets, {len(layout.blockages)} placement blockages")

    rectangles, macro_count = keepouts(layout, sizes)
    log(f"keep-outs: {macro_count} macros with halo, {len(rectangles) - macro_count} blockages")

    registers = find_registers(layout, sizes)
    register_domains = Counter(domain for _, _, _, domain in registers)
    log(f"traced {len(registers)} registers to their clock ports: "
        + ", ".join(f"{domain} {register_domains[domain]}" for domain in DOMAINS))

    tile_counts = defaultdict(Counter)
    for _, (x, y), _, domain in registers:
        tile_counts[tile_of(x, y)][domain] += 1

    tiles = {}
    moved = 0
    for (column, row), counts in sorted(tile_counts.items()):
        ordered = sorted(counts, key=lambda domain: (-counts[domain], DOMAINS.index(domain)))
        x, y, box, shifted = wanted_point(column, row, rectangles)
        moved += shifted
        tiles[tile_name(column, row)] = (round(x, 2), round(y, 2), ordered)

        # Keep later groups off this one, or two crowded tiles can share a point.
        rectangles.append(box_around(x, y, box))
    log(f"{len(tiles)} of {COLUMNS * ROWS} tiles hold registers, {moved} group points moved off the tile center")

    with open(arguments.table, "w") as table:
        table.write("# Spare cell tiles\n")
        table.write("# Written by flow/spare_grid.py from release 1.3's routed DEF. Do not edit.\n")
        table.write("# tile x_um y_um domains\n")
        for name in sorted(tiles):
            x, y, ordered = tiles[name]
            table.write(f"{name} {x:.2f} {y:.2f} {','.join(ordered)}\n")
    log(f"wrote {arguments.table}")

    lines = []
    flop_count = sum(len(ordered) * 2 for _, _, ordered in tiles.values())
    kinds = [(FLOP_KIND, flop_count)] + [(kind, count * len(tiles)) for kind, count in GROUP_KINDS]
    lines.append(f"tiles with registers: {len(tiles)} of {COLUMNS * ROWS}")
    lines.append(f"groups: {len(tiles)}")
    lines.append("spare cells:")
    total_cells = 0
    total_area = 0.0
    for kind, count in kinds:
        width, height = cell_size(kind + CELL_SUFFIX, sizes)
        area = count * width * height
        total_cells += count
        total_area += area
        lines.append(f"  {kind:<10} {count:>6} {area:>9.2f} um2")
    lines.append(f"  {'total':<10} {total_cells:>6} {total_area:>9.2f} um2")

    measured = registers
    if arguments.registers:
        log(f"reading registers from {arguments.registers}")
        measured = find_registers(read_def(arguments.registers), sizes, exclude_spares=True)
        log(f"traced {len(measured)} registers")
    measured_domains = Counter(domain for _, _, _, domain in measured)
    lines.append("registers by domain:")
    for domain in DOMAINS:
        lines.append(f"  {domain:<10} {measured_domains[domain]:>6}")
    lines.append(f"  {'total':<10} {len(measured):>6}")

    combinations = Counter("+".join(sorted(ordered, key=DOMAINS.index)) for _, _, ordered in tiles.values())
    lines.append("tiles by domain combination:")
    for combination, count in sorted(combinations.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {combination:<26} {count:>3}")

    if arguments.groups:
        groups = placed_groups(arguments.groups, tiles, sizes)
        source = "placed groups"
    else:
        groups = [(x, y, ordered) for x, y, ordered in tiles.values()]
        source = "wanted points"
    to_any, to_own = distances(measured, groups)
    lines.append(f"register to group distance (x plus y, um, register center to {source}):")
    lines.append(f"  {'':<20} {'worst':>8} {'p95':>8} {'mean':>8}")
    rows = [("any group", to_any), ("own domain", to_own)]
    for domain in DOMAINS:
        own = [value for value, register in zip(to_own, measured) if register[3] == domain]
        if own:
            rows.append((f"own domain {domain}", own))
    for label, values in rows:
        lines.append(f"  {label:<20} {max(values):>8.2f} {percentile(values, 0.95):>8.2f} {sum(values) / len(values):>8.2f}")
    worst = max(range(len(measured)), key=lambda index: to_own[index])
    name, (x, y), _, domain = measured[worst]
    lines.append(f"  farthest register: {name} ({domain}) in tile {tile_name(*tile_of(x, y))}, {to_own[worst]:.2f} um")

    for line in lines:
        print(line, flush=True)
    if arguments.summary:
        with open(arguments.summary, "w") as summary:
            summary.write("\n".join(lines) + "\n")
        log(f"wrote {arguments.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
