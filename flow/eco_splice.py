#!/usr/bin/env python3
"""Splice and compare the wiring of a metal-only change in DEF."""

import argparse
import re
import sys

WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print(f"eco_splice: FAIL, {message}")
    sys.exit(1)


def read_sections(path):
    """Split a DEF into its NETS entries and the text around them."""
    with open(path) as handle:
        lines = handle.readlines()
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.lstrip().startswith("- "):
            fail(f"{path}: cannot read the NETS line '{line.strip()}'")
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            if name in entries:
                fail(f"{path} holds the net {name} twice")
            entries[name] = "".join(current)
            order.append(name)
            current = []
    if current:
        fail(f"{path}: the last NETS entry has no end")
    return lines[:start], entries, order, lines[end + 1:]


def split_entry(text):
    """Give the connections and the wiring statements of one NETS entry."""
    tokens = text.replace(";", " ").split()
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    wiring = []
    other = []
    in_wire = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            in_wire = keyword in WIRE_KEYWORDS
            if in_wire:
                wiring.append([keyword])
            else:
                other.append(keyword)
            index += 2
            continue
        if in_wire:
            if token == "NEW":
                wiring.append(["NEW"])
            else:
                wiring[-1].append(token)
        else:
            other.append(token)
        index += 1
    return sorted(connections), wiring, other


def read_vias(lef_path, def_lines):
    """Map each via name to the layers that it draws on."""
    vias = {}
    name = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and words[:1] == ["LAYER"]:
                vias[name].add(words[1])
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    in_vias = False
    for line in def_lines:
        if re.match(r"^VIAS \d+ ;", line):
            in_vias = True
            continue
        if line.startswith("END VIAS"):
            break
        if in_vias:
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
                vias[name] = set()
            if "LAYERS" in words:
                at = words.index("LAYERS")
                vias[name].update(words[at + 1:at + 4])
            for at, word in enumerate(words):
                if word in ("RECT", "POLYGON"):
                    vias[name].add(words[at + 1])
    return vias


def wire_use(wiring, vias, units):
    """Give the wire length by layer in microns and the set of layers used."""
    lengths = {}
    layers = set()
    for statement in wiring:
        tokens = statement[1:]
        if not tokens:
            continue
        layer = tokens[0]
        layers.add(layer)
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - point[0]) + abs(y - point[1])) / units
                point = (x, y)
                index = close + 1
            elif token in ("RECT", "VIRTUAL"):
                close = tokens.index(")", index)
                index = close + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in ORIENTS or token == "TAPER":
                index += 1
            else:
                if token not in vias:
                    fail(f"unknown via or word '{token}' in the wiring")
                layers.update(vias[token])
                index += 1
    return lengths, layers


def read_names(path):
    with open(path) as handle:
        names = handle.read().split()
    if not names:
        fail(f"{path} lists no net")
    return names


def splice(args):
    touched = read_names(args.touched)
    head, entries, order, tail = read_sections(args.patched)
    _, routed, _, _ = read_sections(args.routed)
    for name in touched:
        if name not in entries or name not in routed:
            fail(f"the touched net {name} is missing from the patched or the routed DEF")
        old_connections, old_wiring, _ = split_entry(entries[name])
        new_connections, new_wiring, _ = split_entry(routed[name])
        if old_connections != new_connections:
            fail(f"{name} joins other pins in the routed DEF")
        if old_wiring:
            fail(f"{name} still has wiring in the patched DEF")
        entries[name] = routed[name]
        print(f"eco_splice: spliced {name}, {len(new_wiring)} wiring statements")
    with open(args.output, "w") as handle:
        handle.writelines(head)
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            handle.write(entries[name])
        handle.write("END NETS\n")
        handle.writelines(tail)
    print(f"eco_splice: wrote {args.output} with {len(touched)} nets routed again")


def compare(args):
    touched = read_names(args.touched)
    before_head, before, _, before_tail = read_sections(args.before)
    after_head, after, _, after_tail = read_sections(args.after)
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(after_head))
    if not units_match:
        fail(f"{args.after} gives no units")
    units = float(units_match.group(1))
    vias = read_vias(args.lef, after_head)

    # Compare the text around the nets
    # Placement, pins, special wiring and every other section must be equal,
    # line for line, but for the lines that name the tool and the date.
    def plain(lines):
        return [line for line in lines if not line.startswith(("#", "DATE"))]
    if plain(before_head) != plain(after_head):
        fail("the sections before NETS differ")
    if plain(before_tail) != plain(after_tail):
        fail("the sections after NETS differ")
    print("eco_splice: every section but NETS is unchanged")

    # Compare the nets one by one
    changed = []
    for name in sorted(set(before) | set(after)):
        if before.get(name) != after.get(name):
            changed.append(name)
    outside = [name for name in changed if name not in touched]
    print(f"eco_splice: {len(changed)} of {len(after)} nets differ, {len(touched)} nets touched")
    if outside:
        fail(f"nets outside the change differ: {' '.join(outside)}")

    # Layers and lengths of the changed wiring
    report = []
    all_layers = set()
    old_total = {}
    new_total = {}
    for name in changed:
        _, old_wiring, _ = split_entry(before[name]) if name in before else ([], [], [])
        _, new_wiring, _ = split_entry(after[name]) if name in after else ([], [], [])
        old_lengths, old_layers = wire_use(old_wiring, vias, units)
        new_lengths, new_layers = wire_use(new_wiring, vias, units)
        all_layers |= old_layers | new_layers
        for layer, length in old_lengths.items():
            old_total[layer] = old_total.get(layer, 0.0) + length
        for layer, length in new_lengths.items():
            new_total[layer] = new_total.get(layer, 0.0) + length
        state = "new" if name not in before else ("removed" if not new_wiring else "rerouted")
        report.append(f"{name:26s} {state:9s} old {sum(old_lengths.values()):7.1f} um {','.join(sorted(old_layers)) or '-':24s}"
                      f" new {sum(new_lengths.values()):7.1f} um {','.join(sorted(new_layers)) or '-'}")
    tech_layers = []
    with open(args.lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[1] not in tech_layers:
                tech_layers.append(words[1])
    metal_and_cut = [layer for layer in tech_layers if re.match(r"^(M|V)\d$", layer)]
    if all_layers & {"M8", "M9", "V8"}:
        fail(f"the change draws on the supply layers: {sorted(all_layers & {'M8', 'M9', 'V8'})}")
    frozen = [layer for layer in metal_and_cut if layer not in all_layers]
    lines = report + [""]
    lines.append("layer   old um   new um")
    for layer in metal_and_cut:
        if layer in old_total or layer in new_total:
            lines.append(f"{layer:5s} {old_total.get(layer, 0.0):8.1f} {new_total.get(layer, 0.0):8.1f}")
    lines.append("")
    lines.append(f"nets_rerouted {len(changed)}")
    lines.append(f"changed layers: {' '.join(layer for layer in metal_and_cut if layer in all_layers)}")
    lines.append(f"frozen layers: {' '.join(frozen)}")
    for line in lines:
        print(f"eco_splice: {line}" if line else "")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--touched", required=True)
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--output", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--touched", required=True)
    compare_parser.add_argument("--before", required=True)
    compare_parser.add_argument("--after", required=True)
    compare_parser.add_argument("--lef", required=True)
    compare_parser.add_argument("--report")
    args = parser.parse_args()
    if args.command == "splice":
        splice(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
