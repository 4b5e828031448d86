#!/usr/bin/env python3
"""Power by group and macro clock gating"""

import argparse
import glob
import gzip
import itertools
import json
import os
import re
import sys
from collections import defaultdict, deque

UNITS = ("u_fe_l", "u_fe_r", "u_lab_l", "u_lab_r", "u_index")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "leakage_power_mw", "workload_ns")

REGISTER = re.compile(r"^(ASYNC_DFF|DFF|DHL|DLL|SDF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CHIP_ENABLE = "ce_in"

GATE_CELL = "ICGx4_ASAP7_75t_L"
# The gate sits next to the macro clock pin, so its load is the pin and a
# short wire. Its clock slew is taken at 40 ps, an SS figure, to stay above TT.
GATE_WIRE_FF = 3.0
GATE_SLEW_PS = 40.0

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def fail(message):
    print(f"power_groups: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power_groups: {message}", file=sys.stderr, flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Power table of the sign-off run

def read_instances(path):
    progress(f"reading {path}")
    rows = []
    with open_text(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        where = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
            try:
                values = [float(fields[index]) for index in where[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power column is not a number")
            rows.append((fields[where[0]], fields[where[1]], *values))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_report(path):
    progress(f"reading {path}")
    with open_text(path) as file:
        try:
            figures = json.load(file).get("figures", {})
        except json.JSONDecodeError as error:
            fail(f"{path} is not JSON: {error}")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return figures


def read_activity(path):
    progress(f"reading {path}")
    activity = {}
    complete = False
    with open_text(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            # The data end where the script that applies them begins
            if line.startswith("foreach "):
                complete = True
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path} line {number} is not an activity line")
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number}: the activity is not a number")
    if not activity or not complete:
        fail(f"{path} is cut short: it ends before the script that applies the activity")
    return activity


def read_libraries(path):
    with open_text(path) as file:
        match = re.search(r"set ::so::libs \[list (.*?)\]\s*$", file.read(), re.M)
    if not match:
        fail(f"{path} names no Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


# Routed layout

class Layout:
    def __init__(self, path):
        self.cells = {}
        self.nets = {}
        self.pins = defaultdict(dict)
        self.clock_nets = set()
        self.ended = set()
        progress(f"reading {path}")
        self.read(path)
        if self.ended != {"components", "nets"}:
            fail(f"{path} lacks a whole COMPONENTS or NETS section")

    def read(self, path):
        section = None
        net = None
        connecting = False
        with open_text(path) as file:
            for number, line in enumerate(file, 1):
                text = line.strip()
                if section is None:
                    if text.startswith("COMPONENTS "):
                        section = "components"
                    elif text.startswith("NETS "):
                        section = "nets"
                    continue
                if text == f"END {section.upper()}":
                    self.ended.add(section)
                    section = None
                    continue

                if section == "components":
                    if text.startswith("- "):
                        fields = text.split()
                        if len(fields) < 3:
                            fail(f"{path} line {number}: component without a cell")
                        self.cells[unescape(fields[1])] = fields[2]
                    elif not text.startswith("+"):
                        fail(f"{path} line {number} is not a component line")
                    continue

                if text.startswith("- "):
                    name = text.split()[1]
                    net = unescape(name)
                    self.nets[net] = []
                    rest = text[2 + len(name):]
                    connecting = True
                elif connecting:
                    rest = text
                else:
                    continue
                for instance, pin in CONNECTION.findall(rest):
                    instance = unescape(instance)
                    self.nets[net].append((instance, pin))
                    if instance != "PIN":
                        self.pins[instance][pin] = net
                remainder = CONNECTION.sub("", rest).strip()
                if remainder:
                    if remainder[0] not in "+;":
                        fail(f"{path} line {number}: cannot read the connections of net {net}")
                    connecting = False
                    if re.search(r"\+ USE CLOCK\b", remainder):
                        self.clock_nets.add(net)

    def trace_clocks(self, macros):
        """Follow every clock port through buffers, gates and logic to its sinks."""
        roots = {}
        tree = set()
        queue = deque()
        for net in self.clock_nets:
            for instance, pin in self.nets[net]:
                if instance == "PIN":
                    roots[net] = pin
                    queue.append(net)
        if not queue:
            fail("the layout has no clock net on a port")
        while queue:
            net = queue.popleft()
            for instance, pin in self.nets[net]:
                if instance == "PIN" or pin in OUTPUT_PINS:
                    continue
                cell = self.cells.get(instance)
                if cell is None:
                    fail(f"net {net} reaches {instance}, which is not a component")
                if instance in macros or REGISTER.match(cell):
                    continue
                tree.add(instance)
                for output, driven in self.pins[instance].items():
                    if output in OUTPUT_PINS and driven not in roots:
                        roots[driven] = roots[net]
                        queue.append(driven)
        return tree, roots


def macro_branch(layout, net):
    """Return the buffers and gate that serve one macro clock pin alone."""
    cells = []
    while True:
        drivers = [(instance, pin) for instance, pin in layout.nets[net] if instance != "PIN" and pin in OUTPUT_PINS]
        sinks = [(instance, pin) for instance, pin in layout.nets[net] if instance == "PIN" or pin not in OUTPUT_PINS]
        if len(drivers) != 1 or len(sinks) != 1:
            return cells
        instance = drivers[0][0]
        pins = layout.pins[instance]
        if CLOCK_GATE.match(layout.cells[instance]):
            net = pins.get("CLK")
        elif set(pins) == {"A", "Y"}:
            net = pins["A"]
        else:
            return cells
        cells.append(instance)
        if net is None:
            return cells


def net_activity(net, layout, activity):
    """Return the one activity of a net, read from every annotated pin on it."""
    found = set()
    for instance, pin in layout.nets[net]:
        key = pin if instance == "PIN" else f"{instance}.{pin}"
        if key in activity:
            found.add(activity[key])
    if not found:
        return None
    toggles = [value[0] for value in found]
    highs = [value[1] for value in found]
    if max(toggles) - min(toggles) > 1e-6 * max(toggles) or max(highs) - min(highs) > 1e-6:
        fail(f"the pins of net {net} carry different activities")
    return found.pop()


# Liberty

def parse_liberty(text, path):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group_body():
        nonlocal position
        body = []
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return body
            if name == ";":
                continue
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                body.append(("attribute", name, tokens[position + 1].strip('"')))
                position += 2
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    body.append(("group", name, arguments, group_body()))
                else:
                    body.append(("complex", name, arguments))
            else:
                fail(f"{path}: cannot read the Liberty near '{name} {tokens[position]}'")
        return body

    return group_body()


def attribute(body, name, default=None):
    for item in body:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return default


def complex_attribute(body, name):
    for item in body:
        if item[0] == "complex" and item[1] == name:
            return item[2]
    return None


def groups(body, name):
    return [item for item in body if item[0] == "group" and item[1] == name]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def find_cell(library_path, cell):
    with open_text(library_path) as file:
        text = file.read()
    if not re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text):
        return None
    library = parse_liberty(text, library_path)
    for _, _, _, body in groups(library, "library"):
        for _, _, arguments, cell_body in groups(body, "cell"):
            if arguments and arguments[0] == cell:
                return body, cell_body
    fail(f"{library_path} mentions {cell} but holds no cell group for it")


def library_units(library):
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}

    def value(text, unit):
        match = re.match(r"^([\d.]+)\s*([fpnum]?)%s$" % unit, text.strip(), re.I)
        if not match:
            fail(f"cannot read the Liberty unit '{text}'")
        return float(match.group(1)) * scale[match.group(2).lower()]

    load = complex_attribute(library, "capacitive_load_unit")
    if not load or len(load) != 2:
        fail("a Liberty file gives no capacitive_load_unit")
    farad = value(load[0] + load[1], "F")
    volt = value(attribute(library, "voltage_unit", "1V"), "V")
    return {
        "energy_j": farad * volt * volt,
        "farad": farad,
        "leakage_w": value(attribute(library, "leakage_power_unit", "1nW"), "W"),
        "second": value(attribute(library, "time_unit", "1ns"), "s"),
        "supply_v": float(attribute(library, "nom_voltage", "0.7")),
    }


def table_value(body, template, slew, load):
    """Look up an energy table at a slew and load in library units."""
    values = numbers(complex_attribute(body, "values") or [])
    if len(values) == 1:
        return values[0]
    axes = []
    for index in ("1", "2"):
        points = complex_attribute(body, f"index_{index}") or template.get(f"index_{index}")
        if points is not None:
            axes.append((template.get(f"variable_{index}", ""), numbers(points)))
    if not axes:
        fail("an energy table has no index")
    where = [slew if "transition" in variable else load for variable, _ in axes]
    if len(axes) == 1:
        return interpolate(axes[0][1], values, where[0])
    first, second = axes[0][1], axes[1][1]
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return interpolate(first, [interpolate(second, row, where[1]) for row in rows], where[0])


def interpolate(points, values, x):
    if len(points) != len(values):
        fail("an energy table does not match its index")
    if len(points) == 1:
        return values[0]
    for low in range(len(points) - 1):
        if x <= points[low + 1] or low == len(points) - 2:
            break
    x0, x1 = points[low], points[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


def evaluate(expression, values):
    text = expression.replace(" ", "")
    position = 0

    def disjunction():
        nonlocal position
        result = conjunction()
        while position < len(text) and text[position] in "+|^":
            operator = text[position]
            position += 1
            right = conjunction()
            result = (result != right) if operator == "^" else (result or right)
        return result

    def conjunction():
        nonlocal position
        result = factor()
        while position < len(text) and text[position] in "*&":
            position += 1
            result = factor() and result
        return result

    def factor():
        nonlocal position
        if text[position] == "!":
            position += 1
            return not factor()
        if text[position] == "(":
            position += 1
            result = disjunction()
            position += 1
            return result
        match = re.match(r"[A-Za-z_]\w*|[01]", text[position:])
        if not match:
            fail(f"cannot read the Liberty condition '{expression}'")
        position += len(match.group(0))
        name = match.group(0)
        return name == "1" if name in "01" else values[name]

    return disjunction()


def possible(when, fixed, free):
    """Tell whether a condition can hold with some pins fixed."""
    if not when:
        return True
    for choice in itertools.product((False, True), repeat=len(free)):
        values = dict(fixed)
        values.update(zip(free, choice))
        if evaluate(when, values):
            return True
    return False


class GateModel:
    """Energy of one clock gate per cycle, from its Liberty tables."""

    def __init__(self, library_path, library, cell):
        self.path = library_path
        self.units = library_units(library)
        templates = {}
        for kind in ("power_lut_template", "lu_table_template"):
            for _, _, arguments, body in groups(library, kind):
                entry = {}
                for item in body:
                    if item[0] == "attribute":
                        entry[item[1]] = item[2]
                    elif item[0] == "complex":
                        entry[item[1]] = item[2]
                templates[arguments[0]] = entry
        self.templates = templates
        self.cell = cell
        self.pin_names = [arguments[0] for _, _, arguments, _ in groups(cell, "pin")]
        self.leakage = self.leakage_power()

    def internal(self, pin, fixed, slew, load, related=None):
        """Largest rise plus fall energy on each rail, summed over the rails."""
        free = [name for name in self.pin_names if name not in fixed]
        energy = defaultdict(lambda: None)
        for _, _, arguments, body in groups(self.cell, "pin"):
            if arguments[0] != pin:
                continue
            for _, _, _, power in groups(body, "internal_power"):
                if related and attribute(power, "related_pin") != related:
                    continue
                if not possible(attribute(power, "when"), fixed, free):
                    continue
                total = 0.0
                for direction in ("rise_power", "fall_power"):
                    for _, _, template, table in groups(power, direction):
                        template = self.templates.get(template[0] if template else "", {})
                        total += table_value(table, template, slew, load)
                rail = attribute(power, "related_pg_pin", "")
                if energy[rail] is None or total > energy[rail]:
                    energy[rail] = total
        return sum(value for value in energy.values() if value is not None) * self.units["energy_j"]

    def leakage_power(self):
        largest = defaultdict(float)
        for _, _, _, body in groups(self.cell, "leakage_power"):
            rail = attribute(body, "related_pg_pin", "")
            largest[rail] = max(largest[rail], float(attribute(body, "value", "0")))
        return sum(largest.values()) * self.units["leakage_w"]

    def power(self, frequency, duty, enable_toggles, load_farad):
        slew = GATE_SLEW_PS * 1e-12 / self.units["second"]
        load = load_farad / self.units["farad"]
        cycle = {}
        for enabled in (True, False):
            fixed = {"ENA": enabled, "SE": False}
            cycle[enabled] = (self.internal("CLK", fixed, slew, load)
                              + self.internal("GCLK", fixed, slew, load, related="CLK"))
        enable = max(self.internal("ENA", {"SE": False}, slew, load), 0.0) / 2
        switching = load_farad * self.units["supply_v"] ** 2
        return (frequency * (duty * (cycle[True] + switching) + (1 - duty) * cycle[False])
                + enable_toggles * enable + self.leakage)


def read_macro_models(paths):
    """Clock pin, its energy per edge and its capacitance for each macro cell."""
    models = {}
    for path in paths:
        with open_text(path) as file:
            library_groups = groups(parse_liberty(file.read(), path), "library")
        if not library_groups:
            fail(f"{path} holds no library group")
        library = library_groups[0][3]
        units = library_units(library)
        for _, _, arguments, cell in groups(library, "cell"):
            for _, _, pin_arguments, pin in groups(cell, "pin"):
                if attribute(pin, "clock") != "true":
                    continue
                edge = []
                for _, _, _, power in groups(pin, "internal_power"):
                    for direction in ("rise_power", "fall_power"):
                        for _, _, _, table in groups(power, direction):
                            edge.append(max(numbers(complex_attribute(table, "values") or ["0"])))
                if not edge:
                    fail(f"{path}: clock pin {pin_arguments[0]} of {arguments[0]} has no internal power")
                models[arguments[0]] = {
                    "clock_pin": pin_arguments[0],
                    "edge_j": sum(edge) / len(edge) * units["energy_j"],
                    "pin_farad": float(attribute(pin, "capacitance", "0")) * units["farad"],
                }
    if not models:
        fail("no macro model gives a clock pin")
    return models


# Tables

def table(headers, rows, right=None):
    right = right or set(range(1, len(headers)))
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]

    def line(row):
        cells = [str(value).rjust(widths[index]) if index in right else str(value).ljust(widths[index])
                 for index, value in enumerate(row)]
        return "  ".join(cells).rstrip()

    return [line(headers), line(["-" * width for width in widths])] + [line(row) for row in rows]


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Power by group of a sign-off run, and the power left after gating the macro clocks.")
    parser.add_argument("run", help="sign-off run folder, holding power/ and activity/")
    parser.add_argument("--def", dest="layout", help="routed DEF (default: the run's layout/final.def)")
    parser.add_argument("--output", help="write the tables to this file as well")
    arguments = parser.parse_args()

    run = arguments.run.rstrip("/")
    layout_path = arguments.layout or os.path.join(run, "layout", "final.def")
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    report = read_report(os.path.join(run, "report.json"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    libraries = read_libraries(os.path.join(run, "power", "power.tcl"))
    macro_paths = sorted(glob.glob(os.path.join(run, "power", "macro*.lib")))
    if not macro_paths:
        fail(f"missing file {os.path.join(run, 'power', 'macro*.lib')}")
    models = read_macro_models(macro_paths)
    layout = Layout(layout_path)

    # Match the table to the layout
    power = {name: (cell, internal, switching, leakage, total)
             for name, cell, internal, switching, leakage, total in rows}
    unlisted = sorted(set(layout.cells) - set(power))
    unplaced = sorted(set(power) - set(layout.cells))
    if unlisted:
        fail(f"{len(unlisted)} components of the layout have no row in instances.tsv, {unlisted[0]} the first")
    if unplaced:
        fail(f"{len(unplaced)} rows of instances.tsv are not in the layout, {unplaced[0]} the first")
    macros = sorted(name for name, row in power.items() if row[0] in models)
    if not macros:
        fail("no instance of instances.tsv is a macro of power/macro*.lib")

    # Trace the clock trees
    progress("tracing the clock trees")
    tree, roots = layout.trace_clocks(set(macros))

    # Sort every instance into its group
    groups_power = defaultdict(lambda: [0, 0.0, 0.0])
    leakage = 0.0
    for name, (cell, internal, switching, leak, total) in power.items():
        if name in macros:
            unit = name.split(".")[0]
            if unit not in UNITS:
                fail(f"macro {name} is in no known unit")
            key = ("macro", cell, unit)
        elif name in tree:
            key = ("gates",) if CLOCK_GATE.match(cell) else ("buffers",)
        elif REGISTER.match(cell):
            key = ("registers",)
        else:
            key = ("logic",)
        if not PHYSICAL.match(cell):
            groups_power[key][0] += 1
        groups_power[key][1] += internal + switching
        groups_power[key][2] += leak
        leakage += leak
    table_total = sum(row[5] for row in rows)

    # Find the count added for each macro
    on_top = report["power_mw"] * 1e-3 - table_total
    per_macro = on_top / len(macros)
    macro_rows = sum(power[name][4] for name in macros)
    if abs(report["macro_power_mw"] * 1e-3 - macro_rows - on_top) > 1e-6:
        fail(f"power_mw and macro_power_mw do not add the same amount to instances.tsv "
             f"({on_top * 1e3:.3f} and {(report['macro_power_mw'] * 1e-3 - macro_rows) * 1e3:.3f} mW)")

    # Read each macro's clock and chip enable
    gate_model = None
    macro_lines = []
    totals = defaultdict(float)
    for name in macros:
        cell = power[name][0]
        model = models[cell]
        clock_net = layout.pins[name].get(model["clock_pin"])
        enable_net = layout.pins[name].get(CHIP_ENABLE)
        if clock_net is None or enable_net is None:
            fail(f"macro {name} has no net on {model['clock_pin']} or {CHIP_ENABLE}")
        if clock_net not in roots:
            fail(f"the clock pin of macro {name} is reached from no clock port")
        port = activity.get(roots[clock_net])
        pin = activity.get(f"{name}.{model['clock_pin']}")
        if port is None or pin is None:
            fail(f"no activity on clock port {roots[clock_net]} or on the clock pin of {name}")
        frequency = port[0] / 2
        enable = net_activity(enable_net, layout, activity)
        if enable is None:
            fail(f"net {enable_net} on {CHIP_ENABLE} of {name} has no activity")

        # Read the gate's enable as well where the run has one
        gate = next((instance for instance, pin_name in layout.nets[clock_net]
                     if pin_name == "GCLK" and CLOCK_GATE.match(layout.cells[instance])), None)
        if gate is not None:
            gate_enable = layout.pins[gate].get("ENA")
            gate_activity = net_activity(gate_enable, layout, activity) if gate_enable else None
            if gate_activity is None:
                fail(f"the enable of gate {gate} of macro {name} has no activity")
            if abs(gate_activity[1] - enable[1]) > 1e-6:
                fail(f"gate {gate} and macro {name} see different chip enables")

        duty = enable[1]
        clock_now = model["edge_j"] * pin[0]
        clock_gated = model["edge_j"] * 2 * frequency * duty
        rest = power[name][4] - clock_now
        if gate is not None:
            gate_power, source = power[gate][4], "run"
        else:
            if gate_model is None:
                progress(f"reading {GATE_CELL} from the run's Liberty files")
                for path in libraries:
                    found = find_cell(path, GATE_CELL)
                    if found:
                        gate_model = GateModel(path, *found)
                        break
                else:
                    fail(f"no Liberty file of power/power.tcl holds {GATE_CELL}")
            load = model["pin_farad"] + GATE_WIRE_FF * 1e-15
            gate_power, source = gate_model.power(frequency, duty, enable[0], load), "Liberty"
            totals["gates_added"] += gate_power
        branch = [instance for instance in macro_branch(layout, clock_net) if instance != gate]
        totals["branch_cells"] += len(branch)
        totals["branch"] += sum(power[instance][4] for instance in branch)
        gated = clock_gated + rest + gate_power
        cycles = frequency * report["workload_ns"] * 1e-9
        macro_lines.append([name, cell, f"{100 * duty:.3f}", f"{duty * cycles:,.0f}", mw(clock_now), mw(rest),
                            f"{mw(gate_power)} {source}", mw(gated)])
        totals["clock_now"] += clock_now
        totals["clock_gated"] += clock_gated
        totals["rest"] += rest
        totals["gate"] += gate_power
        totals["gated"] += gated
        totals["cycles"] = cycles

    # Share out the power by group
    total = report["power_mw"] * 1e-3
    lines = [
        f"Power by group of the sign-off run in {os.path.abspath(run)}",
        f"Generated by checks/power_groups.py from power/instances.tsv, activity/activity.tcl, report.json and {layout_path}",
        "",
        f"Each macro is counted at {per_macro * 1e3:.3f} mW on top of its row in power/instances.tsv: power_mw less the",
        f"table's sum is {on_top * 1e3:.3f} mW over {len(macros)} macros, and macro_power_mw less the macro rows is the same.",
        "Every figure that holds SRAM power rests on the typical-only SRAM model and is an estimate.",
        "",
    ]
    group_rows = []
    names = {("buffers",): "Clock buffers and inverters", ("gates",): "Clock gates",
             ("registers",): "Registers", ("logic",): "Other logic"}
    for key in sorted((key for key in groups_power if key[0] == "macro"), key=lambda key: (UNITS.index(key[2]), key[1])):
        count, dynamic, _ = groups_power[key]
        clock = sum(models[key[1]]["edge_j"] * activity[f"{name}.{models[key[1]]['clock_pin']}"][0]
                    for name in macros if power[name][0] == key[1] and name.startswith(key[2] + "."))
        group_rows.append([f"{key[1]} in {key[2]}", count, mw(dynamic), mw(clock), f"{100 * dynamic / total:.1f}"])
    for key in (("buffers",), ("gates",), ("registers",), ("logic",)):
        count, dynamic, _ = groups_power[key]
        group_rows.append([names[key], count, mw(dynamic), "", f"{100 * dynamic / total:.1f}"])
    group_rows.append(["Leakage of every cell and macro", "", mw(leakage), "", f"{100 * leakage / total:.1f}"])
    group_rows.append([f"Count on top, {per_macro * 1e3:.3f} mW per macro", len(macros), mw(on_top), "",
                       f"{100 * on_top / total:.1f}"])
    group_rows.append(["Total", "", mw(total), mw(totals["clock_now"]), "100.0"])
    lines += table(["Group", "Cells", "mW", "Clock pins mW", "Share %"], group_rows)

    lines += [
        "",
        f"Of the clock buffers and inverters, {totals['branch_cells']:.0f} serve one macro clock pin each and draw "
        f"{mw(totals['branch'])} mW with their leakage.",
    ]

    # Compare with the run's own figures
    clock = sum(groups_power[(kind,)][1] + groups_power[(kind,)][2] for kind in ("buffers", "gates"))
    figures = [
        ("power_mw", table_total + on_top),
        ("macro_power_mw", macro_rows + on_top),
        ("clock_power_mw", clock),
        ("sequential_power_mw", groups_power[("registers",)][1] + groups_power[("registers",)][2]),
        ("combinational_power_mw", groups_power[("logic",)][1] + groups_power[("logic",)][2]),
        ("leakage_power_mw", leakage),
    ]
    lines += ["", "The groups with their leakage, against the run's figures:", ""]
    lines += table(["Figure", "Run mW", "Groups mW"], [[name, f"{report[name]:.3f}", mw(value)] for name, value in figures])
    mismatched = [name for name, value in figures if abs(report[name] - value * 1e3) > 0.001]

    # Estimate each macro's power after gating
    lines += [
        "",
        f"Chip enable duty on the workload, {totals['cycles']:,.0f} cycles of the macro clock, and the power that",
        "gating leaves: clock-pin energy x clock rate x duty, plus the rest of the macro's row, plus its gate.",
        "",
    ]
    macro_lines.append(["Total", "", "", "", mw(totals["clock_now"]), mw(totals["rest"]), mw(totals["gate"]),
                        mw(totals["gated"])])
    lines += table(["Macro", "Cell", "Duty %", "Cycles", "Clock pin mW", "Rest mW", "Gate mW", "Gated mW"],
                   macro_lines, right={2, 3, 4, 5, 6, 7})
    if gate_model is not None:
        lines += [
            "",
            f"A gate that the run does not have is estimated from {GATE_CELL} in",
            f"{gate_model.path}: in each cycle the largest energy of every",
            f"arc on each rail at a {GATE_SLEW_PS:.0f} ps clock slew into the macro clock pin and {GATE_WIRE_FF:.0f} fF of wire,",
            "plus that load switched in the enabled cycles, the enable pin's energy and the largest leakage.",
        ]

    # Estimate the block after gating
    change = totals["clock_gated"] - totals["clock_now"]
    lines += ["", "After gating, on the typical-only SRAM model (estimate):", ""]
    lines += table(["Figure", "Run mW", "Gated mW"], [
        ["power_mw", f"{report['power_mw']:.3f}", mw(total + change + totals["gates_added"])],
        ["macro_power_mw", f"{report['macro_power_mw']:.3f}", mw(report["macro_power_mw"] * 1e-3 + change)],
        ["clock_power_mw", f"{report['clock_power_mw']:.3f}", mw(report["clock_power_mw"] * 1e-3 + totals["gates_added"])],
    ])

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if mismatched:
        fail(f"the groups do not give the run's {', '.join(mismatched)}")
    if arguments.output:
        os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
        with open(arguments.output, "w") as file:
            file.write(text)
        progress(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
