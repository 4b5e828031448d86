#!/usr/bin/env python3
"""LAST_COUNTS flag reads"""

import argparse
import os
import sys

LAST_COUNTS = 0x134
FLAG_BITS = ((26, "too few matches"), (27, "pivot floor"))
FLAG_MASK = sum(1 << bit for bit, _ in FLAG_BITS)
FULL_MASK = 0xFFFFFFFF

OP_END = 0x00
OP_READ = 0x02
OP_READ_CHOICE = 0x0E
OP_WRITE_READ = 0x11

# Tokens after the operation code, as the bench reads them
FIXED_TOKENS = {
    0x00: 0, 0x01: 3, 0x02: 4, 0x03: 1, 0x04: 0, 0x05: 1, 0x06: 0, 0x07: 1,
    0x08: 1, 0x09: 1, 0x0A: 2, 0x0B: 1, 0x0C: 2, 0x0D: 2, 0x0F: 1, 0x10: 1,
    0x11: 3, 0x12: 1, 0x13: 0, 0x14: 1, 0x15: 2, 0x16: 1, 0x17: 4, 0x18: 2, 0x19: 3,
    0x1A: 1, 0x1B: 1, 0x1C: 1, 0x1D: 1,
}


def fail(message):
    print(f"flag_reads: {message}")
    print("flag_reads: FAIL")
    sys.exit(1)


def last_counts_reads(path):
    """Return (line, expected values, mask) for every read of LAST_COUNTS in one seq.hex."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")

    reads = []
    # The bench skips the first line, which is the generator's header
    for number, text in enumerate(lines[1:], start=2):
        try:
            tokens = [int(token, 16) for token in text.split()]
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{text}'")
        if not tokens:
            continue
        op = tokens[0]
        arguments = tokens[1:]
        if op == OP_READ_CHOICE:
            if len(arguments) < 3:
                fail(f"{path}:{number}: read with alternatives has no value")
        elif op not in FIXED_TOKENS:
            fail(f"{path}:{number}: unknown operation 0x{op:02x}")
        elif len(arguments) != FIXED_TOKENS[op]:
            fail(f"{path}:{number}: operation 0x{op:02x} has {len(arguments)} arguments, "
                 f"the bench reads {FIXED_TOKENS[op]}")

        if op == OP_END:
            break
        if op == OP_READ and arguments[0] == LAST_COUNTS:
            reads.append((number, [arguments[1]], arguments[2]))
        elif op == OP_READ_CHOICE and arguments[0] == LAST_COUNTS:
            reads.append((number, arguments[2:], FULL_MASK))
        elif op == OP_WRITE_READ and arguments[0] == LAST_COUNTS:
            reads.append((number, [arguments[2]], FULL_MASK))
    return reads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", help="folder of bench runs, one folder with a seq.hex each")
    options = parser.parse_args()

    if not os.path.isdir(options.cases):
        fail(f"no folder {options.cases}")
    runs = sorted(name for name in os.listdir(options.cases)
                  if os.path.isdir(os.path.join(options.cases, name)))
    if not runs:
        fail(f"no runs in {options.cases}")

    seen = {bit: set() for bit, _ in FLAG_BITS}
    apart = 0
    masked = 0
    total = 0

    # Collect the reads of every run
    for run in runs:
        reads = last_counts_reads(os.path.join(options.cases, run, "seq.hex"))
        print(f"flag_reads: {run}: {len(reads)} reads of LAST_COUNTS")
        for number, values, mask in reads:
            total += 1
            fields = []
            if mask & FLAG_MASK == FLAG_MASK and len(values) == 1:
                apart += (values[0] >> 26 & 1) != (values[0] >> 27 & 1)
            for bit, name in FLAG_BITS:
                states = {(value >> bit) & 1 for value in values}
                fields.append(f"bit {bit} = {'/'.join(str(state) for state in sorted(states))}")
                # A read with alternatives shows a flag only where every alternative agrees
                if mask >> bit & 1 and len(states) == 1:
                    seen[bit] |= states
            shown = " or ".join(f"0x{value:08x}" for value in values)
            note = ""
            if mask & FLAG_MASK != FLAG_MASK:
                masked += 1
                note = "  MASKED"
            print(f"flag_reads:   line {number}: expect {shown} under 0x{mask:08x}, "
                  f"{', '.join(fields)}{note}")

    # Judge the flags over every run
    failed = total == 0 or masked > 0
    if total == 0:
        print("flag_reads: no run reads LAST_COUNTS")
    if masked:
        print(f"flag_reads: {masked} reads of LAST_COUNTS mask bit 26 or 27 off")
    for bit, name in FLAG_BITS:
        states = ", ".join(("clear", "set")[state] for state in sorted(seen[bit])) or "never"
        print(f"flag_reads: bit {bit} ({name}) seen {states}")
        if seen[bit] != {0, 1}:
            failed = True

    # Tell the two bits apart, so that swapped or shorted flags fail a read
    print(f"flag_reads: bits 26 and 27 differ in {apart} reads")
    if apart == 0:
        failed = True
    print("flag_reads: FAIL" if failed else "flag_reads: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
