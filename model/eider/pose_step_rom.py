"""Pose step program schedule and ROM."""

import argparse
import re
import sys

from . import pose_step

# Pipeline timing, in cycles after the read stage of an operation
MAC_WRITE = 6
MAC_C_READ = 3
RECIPROCAL_WRITE = 18
ORDER_SETTLE = 2
OUTPUT_DRAIN = 11

# Register file and operand codes
REGISTERS = 21
CODE_ZERO = 28
CODE_ONE = 29
CODE_HALF = 30
CODE_NHALF = 31
CODE_VIRTUAL = 32
CODE_SUM = 64
CODE_ROTATION = 80

KIND_NOP = 0
KIND_MAC = 1
KIND_RECIPROCAL = 2
KIND_ORDER = 3

OUT_NONE = 0
OUT_ROTATION = 1
OUT_TRANSLATION = 4

GROUPS = {
    "diagonal": pose_step.DIAGONAL_GROUP,
    "off": pose_step.OFF_DIAGONAL_GROUP,
    "pivot": pose_step.VIRTUAL_GROUPS["Dv"],
    "rhs": pose_step.VIRTUAL_GROUPS["Yv"],
    "weight": ("w0", "w1", "w2"),
}
GROUP_INDEX = {"diagonal": 0, "off": 1, "pivot": 2, "rhs": 3, "weight": 4}
GROUP_BASE = {"diagonal": 0, "off": 3, "pivot": 6, "rhs": 9, "weight": 12}
MEMBER_GROUP = {member: group for group, members in GROUPS.items() for member in members}


def virtual_code(name):
    """(group, virtual index) for a name read through the axis order, else None."""
    if re.fullmatch(r"V\d\d", name):
        i, j = int(name[1]), int(name[2])
        if i == j:
            return "diagonal", i
        return "off", 3 - i - j
    if re.fullmatch(r"Dv\d", name):
        return "pivot", int(name[2])
    if re.fullmatch(r"Yv\d", name):
        return "rhs", int(name[2])
    if re.fullmatch(r"Wv\d", name):
        return "weight", int(name[2])
    return None


def is_input(name):
    return (name in pose_step.CONSTANTS or re.fullmatch(r"s\d+", name)
            or re.fullmatch(r"r\d\d", name))


def operands(operation):
    """(name, read offset) of every register operand."""
    kind = operation["kind"]
    names = [(operation["a"], 0), (operation["b"], 0)]
    if kind == "mac":
        names.append((operation["c"], MAC_C_READ))
    return [(name, offset) for name, offset in names if not is_input(name)]


def producers(name, index):
    """Operations whose results a read of name may return."""
    code = virtual_code(name)
    if code:
        group = code[0]
        if group == "weight":
            return [index[name]], True
        return [index[member] for member in GROUPS[group]], True
    if re.fullmatch(r"w\d", name):
        return [index["Wv%d" % v] for v in range(3)], False
    return [index[name]], False


def write_cycle(operation, issue):
    if operation["kind"] == "mac":
        return issue + MAC_WRITE
    if operation["kind"] == "reciprocal":
        return issue + RECIPROCAL_WRITE
    return None


def schedule(program=None):
    """Issue cycle of every operation, by list scheduling on the critical path."""
    program = program or pose_step.PROGRAM
    index = {operation["name"]: k for k, operation in enumerate(program)}
    orders = [k for k, operation in enumerate(program) if operation["kind"] == "order"]

    # Build the dependences as (producer, distance)
    depends = []
    for operation in program:
        edges = []
        for name, offset in operands(operation):
            sources, virtual = producers(name, index)
            for source in sources:
                distance = write_cycle(program[source], 0) + 1 - offset
                edges.append((source, distance))
            if virtual:
                edges += [(order, ORDER_SETTLE) for order in orders]
        depends.append(edges)

    # Rank by the longest path to the end
    successors = [[] for _ in program]
    for k, edges in enumerate(depends):
        for source, distance in edges:
            successors[source].append((k, distance))
    rank = [0] * len(program)
    for k in reversed(range(len(program))):
        tail = OUTPUT_DRAIN if program[k].get("out") else 0
        for successor, distance in successors[k]:
            tail = max(tail, distance + rank[successor])
        rank[k] = tail

    # Finish the translation early, which frees its operands for the rotation
    for k, operation in enumerate(program):
        if operation["name"].startswith("dt") or (operation.get("out") or "").startswith("t"):
            rank[k] += 100

    outputs = {}
    for k, operation in enumerate(program):
        if operation.get("out"):
            outputs.setdefault(operation["out"][0], []).append(k)

    issue = {}
    writes = set()
    reciprocal_free = 0
    cycle = 0
    pending = set(range(len(program)))
    while pending:
        ready = []
        for k in pending:
            operation = program[k]
            if any(source not in issue or issue[source] + distance > cycle
                   for source, distance in depends[k]):
                continue
            written = write_cycle(operation, cycle)
            if written is not None and not operation.get("out") and written in writes:
                continue
            if operation["kind"] == "reciprocal" and cycle < reciprocal_free:
                continue
            if operation.get("out"):
                chain = outputs[operation["out"][0]]
                position = chain.index(k)
                if position and chain[position - 1] not in issue:
                    continue
            ready.append(k)
        if ready:
            chosen = max(ready, key=lambda k: (program[k]["kind"] == "reciprocal", rank[k], -k))
            operation = program[chosen]
            issue[chosen] = cycle
            written = write_cycle(operation, cycle)
            if written is not None and not operation.get("out"):
                writes.add(written)
            if operation["kind"] == "reciprocal":
                reciprocal_free = cycle + RECIPROCAL_WRITE
            pending.remove(chosen)
        cycle += 1

    # Move loads as late as their readers allow, to shorten their lifetimes
    taken = {cycle: k for k, cycle in issue.items()}
    for k in sorted((k for k in range(len(program)) if not depends[k]),
                    key=lambda k: -issue[k]):
        operation = program[k]
        if operation["kind"] != "mac" or operation.get("out"):
            continue
        latest = min((issue[successor] - distance for successor, distance in successors[k]),
                     default=issue[k])
        writes.discard(write_cycle(operation, issue[k]))
        del taken[issue[k]]
        for cycle in range(latest, issue[k] - 1, -1):
            if cycle not in taken and write_cycle(operation, cycle) not in writes:
                break
        issue[k] = cycle
        taken[cycle] = k
        writes.add(write_cycle(operation, cycle))
    return issue


def step_cycles(issue):
    return max(issue.values()) + OUTPUT_DRAIN


def allocate(issue, program=None):
    """Physical register of every value; the axis groups sit at fixed bases."""
    program = program or pose_step.PROGRAM
    index = {operation["name"]: k for k, operation in enumerate(program)}

    # Find each value's write and last read
    written = {}
    for k, operation in enumerate(program):
        cycle = write_cycle(operation, issue[k])
        if cycle is not None and not operation.get("out"):
            written[operation["name"]] = cycle
    last_read = {}
    group_read = {}
    for k, operation in enumerate(program):
        for name, offset in operands(operation):
            cycle = issue[k] + offset
            code = virtual_code(name)
            if code:
                group_read[code[0]] = max(group_read.get(code[0], 0), cycle)
            elif re.fullmatch(r"w\d", name):
                group_read["weight"] = max(group_read.get("weight", 0), cycle)
            else:
                last_read[name] = max(last_read.get(name, 0), cycle)

    # Reserve the group registers
    busy = [[] for _ in range(REGISTERS)]
    register = {}
    for group, members in GROUPS.items():
        if group == "weight":
            start = min(written["Wv%d" % v] for v in range(3))
            spans = [(start, group_read["weight"])] * 3
        else:
            spans = [(written[m], max(group_read.get(group, 0), last_read.get(m, 0)))
                     for m in members]
        for v, member in enumerate(members):
            physical = GROUP_BASE[group] + v
            busy[physical].append(spans[v])
            register[member] = physical

    # Place the other values first come, first served
    plain = sorted((name for name in written if name not in MEMBER_GROUP
                    and not re.fullmatch(r"Wv\d", name)), key=lambda name: written[name])
    for name in plain:
        span = (written[name], last_read.get(name, written[name]))
        for physical in range(REGISTERS):
            if all(span[0] >= end or span[1] <= start for start, end in busy[physical]):
                busy[physical].append(span)
                register[name] = physical
                break
        else:
            raise RuntimeError("register file too small for " + name)
    used = 1 + max(register.values())
    return register, used


def operand_code(name, register):
    if name == "zero":
        return CODE_ZERO
    if name == "one":
        return CODE_ONE
    if name == "half":
        return CODE_HALF
    if name == "nhalf":
        return CODE_NHALF
    if re.fullmatch(r"s\d+", name):
        return CODE_SUM + int(name[1:])
    if re.fullmatch(r"r\d\d", name):
        return CODE_ROTATION + 3 * int(name[1]) + int(name[2])
    code = virtual_code(name)
    if code:
        return CODE_VIRTUAL + 4 * GROUP_INDEX[code[0]] + code[1]
    if re.fullmatch(r"w\d", name):
        return GROUP_BASE["weight"] + int(name[1])
    return register[name]


def encode(program=None):
    """ROM words by address, with the source line of each."""
    program = program or pose_step.PROGRAM
    issue = schedule(program)
    register, _ = allocate(issue, program)
    words = {}
    for k, operation in enumerate(program):
        kind = operation["kind"]
        destination = 0
        out = OUT_NONE
        c = CODE_ZERO
        negate_c = negate_product = 0
        if kind == "mac":
            code = KIND_MAC
            c = operand_code(operation["c"], register)
            negate_c = int(operation["negate_c"])
            negate_product = int(operation["negate_product"])
            if operation["out"]:
                if operation["out"][0] == "r":
                    out = OUT_ROTATION
                else:
                    out = OUT_TRANSLATION + int(operation["out"][1])
            elif virtual_code(operation["name"]):
                destination = CODE_VIRTUAL + 4 * GROUP_INDEX["weight"] + int(operation["name"][2])
            else:
                destination = register[operation["name"]]
        elif kind == "reciprocal":
            code = KIND_RECIPROCAL
            destination = register[operation["name"]]
        else:
            code = KIND_ORDER
            destination = operation["index"]
        a = operand_code(operation["a"], register)
        b = operand_code(operation["b"], register)
        word = (code | destination << 2 | a << 8 | b << 14 | c << 20
                | negate_c << 27 | negate_product << 28 | out << 29)
        words[issue[k]] = (word, source_line(operation))
    return words, step_cycles(issue)


def source_line(operation):
    kind = operation["kind"]
    if kind == "order":
        return "%s < %s" % (operation["a"], operation["b"])
    if kind == "reciprocal":
        return "%s = 1/%s, floor %s" % (operation["name"], operation["b"], operation["a"])
    text = ("-" if operation["negate_c"] else "") + operation["c"]
    product = operation["a"] + "*" + operation["b"]
    if operation["c"] == "zero":
        text = ("-" if operation["negate_product"] else "") + product
    elif operation["a"] != "zero":
        text += (" - " if operation["negate_product"] else " + ") + product
    target = "out " + operation["out"] if operation["out"] else operation["name"]
    return target + " = " + text


def rom_verilog():
    words, cycles = encode()
    lines = [
        "// Pose step program ROM",
        "",
        "module eider_pstep_rom (",
        "    input      [7:0]  address,",
        "    output reg [31:0] word",
        ");",
        "",
        "    always @(*) begin",
        "        case (address)",
    ]
    for address in sorted(words):
        word, text = words[address]
        lines.append("            8'd%d: word = 32'h%08x;  // %s" % (address, word, text))
    lines += [
        "            default: word = 32'h00000000;",
        "        endcase",
        "    end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines), cycles


def main():
    parser = argparse.ArgumentParser(description="Write the pose step ROM")
    parser.add_argument("--out", required=True, help="Verilog file to write")
    args = parser.parse_args()
    text, cycles = rom_verilog()
    if cycles != pose_step.STEP_CYCLES:
        print("pose_step_rom: schedule gives %d cycles, the model says %d"
              % (cycles, pose_step.STEP_CYCLES))
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print("pose_step_rom: wrote %s, %d cycles" % (args.out, cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
