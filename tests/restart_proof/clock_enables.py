#!/usr/bin/env python3
"""Moves the registers of an RTLIL netlist onto a global tick, with one enable input for each clock."""

import re
import sys

# clock net -> enable net
ENABLES = {"\\clk": "\\clk_tick", "\\ring_clk": "\\ring_tick"}


def convert(text):
    out = []
    block = None
    counts = {name: 0 for name in ENABLES}
    for line in text.splitlines(keepends=True):
        cell = re.match(r"\s*cell (\$\S+) (\S+)", line)
        if cell:
            block = [line]
            continue
        if block is not None:
            block.append(line)
            if line.strip() != "end":
                continue
            cell_type = re.match(r"\s*cell (\$\S+)", block[0]).group(1)
            if cell_type in ("$dff", "$adff"):
                clock = [re.match(r"\s*connect \\CLK (\S+)", item) for item in block]
                clock = [match.group(1) for match in clock if match]
                polarity = [item for item in block if re.match(r"\s*parameter \\CLK_POLARITY", item)]
                if len(clock) != 1 or clock[0] not in ENABLES:
                    sys.exit(f"clock_enables: {block[0].strip()} has clock {clock}, not one of {list(ENABLES)}")
                if len(polarity) != 1 or not re.search(r"\b1'1\s*$|\s1\s*$", polarity[0]):
                    sys.exit(f"clock_enables: {block[0].strip()} is not clocked on the rising edge")
                counts[clock[0]] += 1
                indent = re.match(r"(\s*)", block[1]).group(1)
                block[0] = block[0].replace(cell_type, cell_type + "e", 1)
                block.insert(1, f"{indent}parameter \\EN_POLARITY 1'1\n")
                block.insert(-1, f"{indent}connect \\EN {ENABLES[clock[0]]}\n")
            elif cell_type in ("$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff",
                               "$aldffe", "$dlatch", "$adlatch", "$dlatchsr") or cell_type.startswith("$_"):
                sys.exit(f"clock_enables: {block[0].strip()} is of a kind this script does not convert")
            out.extend(block)
            block = None
            continue
        out.append(line)
    for clock, count in counts.items():
        if count == 0:
            sys.exit(f"clock_enables: no register on {clock}")
    return "".join(out), counts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_enables.py IN.il OUT.il")
    with open(sys.argv[1]) as source:
        text, counts = convert(source.read())
    with open(sys.argv[2], "w") as target:
        target.write(text)
    print("clock_enables: " + ", ".join(f"{count} registers on {clock[1:]}" for clock, count in counts.items()))


if __name__ == "__main__":
    main()
