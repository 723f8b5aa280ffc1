#!/usr/bin/env python3
"""Derive the late kit update from the installed kit.

The copies in the output folder differ from the kit only in the capacitance of Metal1 to Metal5 (raised by 10 %) and
in dont_use on the banned cells. Every output is read back and compared with its source, and any other difference fails.
"""

import argparse
import os
import re
import sys
from pathlib import Path

BANNED = ["sg13g2_mux4_1", "sg13g2_a22oi_1", "sg13g2_a221oi_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
METALS = [f"Metal{n}" for n in range(1, 6)]
FACTOR = 1.1
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
DONT_USE = "    dont_use : true ;\n"


def fail(message):
    sys.exit(f"late_kit: FAIL {message}")


# Technology LEF
def lef_targets(lines):
    targets, layer = set(), None
    for row, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer in METALS and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            targets.add((row, 2))
        elif layer in METALS and words[:1] == ["EDGECAPACITANCE"]:
            targets.add((row, 1))
    return targets


# Extraction rules
# A table row is "distance coupling fringe resistance", except in RESOVER tables, which hold resistance only.
def rules_targets(lines):
    targets, metal, kind = set(), None, None
    for row, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"]:
            metal, kind = int(words[1]), words[2]
        elif words[:2] == ["END", "DensityModel"]:
            metal = None
        elif metal in range(1, 6) and kind != "RESOVER" and len(words) == 4 and all(map(NUMBER.match, words)):
            targets |= {(row, 1), (row, 2)}
    return targets


# Layer RC for estimates
# The wire averages are raised too, because every signal and clock wire lies on Metal1 to Metal5.
def setrc_targets(lines):
    targets = set()
    for row, line in enumerate(lines):
        words = line.split()
        wanted = words[:1] == ["set_wire_rc"] or (words[:2] == ["set_layer_rc", "-layer"] and words[2] in METALS)
        if wanted and "-capacitance" in words:
            targets.add((row, words.index("-capacitance") + 1))
    return targets


def raise_values(lines, targets):
    out = []
    for row, line in enumerate(lines):
        columns = sorted(column for target_row, column in targets if target_row == row)
        if columns:
            parts = re.split(r"(\s+)", line)
            words = [index for index, part in enumerate(parts) if part and not part.isspace()]
            for column in columns:
                parts[words[column]] = f"{float(parts[words[column]]) * FACTOR:.9g}"
            line = "".join(parts)
        out.append(line)
    return out


# Self check
# Exactly the targeted non-zero values differ from the source, each by a factor of 1.1.
def check_raised(name, source, derived, targets):
    if len(source) != len(derived):
        fail(f"{name}: {len(derived)} lines, source has {len(source)}")
    changed = set()
    for row, (old, new) in enumerate(zip(source, derived)):
        old_words, new_words = old.split(), new.split()
        if len(old_words) != len(new_words):
            fail(f"{name}:{row + 1}: word count differs")
        for column, (a, b) in enumerate(zip(old_words, new_words)):
            if a == b:
                continue
            if not (NUMBER.match(a) and NUMBER.match(b)) or abs(float(b) - float(a) * FACTOR) > 1e-9 * abs(float(b)):
                fail(f"{name}:{row + 1}: '{a}' became '{b}', not 10 % more")
            changed.add((row, column))
    zeros = {(row, column) for row, column in targets if float(source[row].split()[column]) == 0}
    if changed != targets - zeros:
        stray = sorted((changed ^ (targets - zeros)))[:3]
        fail(f"{name}: changed values differ from the targets near lines {[row + 1 for row, _ in stray]}")
    return len(changed), len(zeros)


def derive_liberty(lines):
    out, cells = [], []
    for line in lines:
        out.append(line)
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
        if match and match.group(1) in BANNED:
            out.append(DONT_USE)
            cells.append(match.group(1))
    return out, cells


def check_liberty(name, source, derived):
    if [line for line in derived if line != DONT_USE] != source:
        fail(f"{name}: differs from its source beyond the dont_use lines")
    cells = [re.search(r"cell\s*\(\s*\"?(\w+)", derived[row - 1]).group(1)
             for row, line in enumerate(derived) if line == DONT_USE]
    if sorted(cells) != sorted(BANNED):
        fail(f"{name}: dont_use added on {cells}")


def main():
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"
    kit = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2"
    corners = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/late_kit")
    parser.add_argument("--tech-lef", default=f"{platform}/lef/sg13g2_tech.lef")
    parser.add_argument("--rules", default=f"{kit}/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")
    parser.add_argument("--setrc", default=f"{platform}/setRC.tcl")
    parser.add_argument("--liberty", nargs="+", default=[f"{platform}/lib/sg13g2_stdcell_{c}.lib" for c in corners])
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    inputs = [args.tech_lef, args.rules, args.setrc, *args.liberty]
    for path in inputs:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    # Capacitance
    # The LEF holds two values per metal and setRC one per metal plus the two wire averages.
    expected = {args.tech_lef: 2 * len(METALS), args.setrc: len(METALS) + 2, args.rules: None}
    finders = {args.tech_lef: lef_targets, args.rules: rules_targets, args.setrc: setrc_targets}
    for path, find in finders.items():
        source = Path(path).read_text().splitlines(keepends=True)
        targets = find(source)
        if not targets or expected[path] not in (None, len(targets)):
            fail(f"{Path(path).name}: {len(targets)} capacitance values of Metal1 to Metal5 found")
        target = out / Path(path).name
        target.write_text("".join(raise_values(source, targets)))
        changed, zeros = check_raised(target.name, source, target.read_text().splitlines(keepends=True), targets)
        print(f"late_kit: {target.name}: {changed} capacitance values raised by 10 %, {zeros} zero values kept")

    # Banned cells
    for path in args.liberty:
        source = Path(path).read_text().splitlines(keepends=True)
        derived, cells = derive_liberty(source)
        target = out / Path(path).name
        target.write_text("".join(derived))
        check_liberty(target.name, source, target.read_text().splitlines(keepends=True))
        print(f"late_kit: {target.name}: dont_use on {len(cells)} cells")
    (out / "banned_cells.txt").write_text("\n".join(BANNED) + "\n")

    print(f"late_kit: PASS {out}")


if __name__ == "__main__":
    main()
