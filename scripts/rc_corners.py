#!/usr/bin/env python3
"""Write the maximum and minimum RC copies of the extraction rules that sign-off times the corners with.

Sign-off reads the kit's nominal rules and takes every capacitance times 1.12 for the slow corner and times 0.88 for
the fast one. The copies scale the coupling and fringe columns of every table but the resistance-only RESOVER ones,
and each copy is read back and compared with its source.
"""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def fail(message):
    sys.exit(f"rc_corners: FAIL {message}")


def targets(lines):
    found, kind = set(), None
    for row, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            kind = words[2]
        elif words[:2] == ["END", "DensityModel"]:
            kind = None
        elif kind and kind != "RESOVER" and len(words) == 4 and all(map(NUMBER.match, words)):
            found |= {(row, 1), (row, 2)}
    return found


def scaled(lines, cells, factor):
    out = []
    for row, line in enumerate(lines):
        columns = [column for target_row, column in cells if target_row == row]
        if columns:
            parts = re.split(r"(\s+)", line)
            words = [index for index, part in enumerate(parts) if part and not part.isspace()]
            for column in columns:
                parts[words[column]] = f"{float(parts[words[column]]) * factor:.9g}"
            line = "".join(parts)
        out.append(line)
    return out


def check(name, source, derived, cells, factor):
    if len(source) != len(derived):
        fail(f"{name}: {len(derived)} lines, source has {len(source)}")
    changed = 0
    for row, (old, new) in enumerate(zip(source, derived)):
        for column, (a, b) in enumerate(zip(old.split(), new.split())):
            if a == b:
                continue
            if (row, column) not in cells or abs(float(b) - float(a) * factor) > 1e-8 * abs(float(b)):
                fail(f"{name}:{row + 1}: '{a}' became '{b}'")
            changed += 1
    if changed == 0:
        fail(f"{name}: no capacitance changed")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max", type=float, default=1.12)
    parser.add_argument("--min", type=float, default=0.88)
    parser.add_argument("--name", default="", help="prefix of the written files, as NAME_max.rules")
    args = parser.parse_args()

    try:
        source = Path(args.rules).read_text().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {args.rules}: {error}")
    cells = targets(source)
    if not cells:
        fail(f"{args.rules}: no capacitance table found")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, factor in (("max", args.max), ("min", args.min)):
        target = out / (f"{args.name}_{name}.rules" if args.name else f"{name}.rules")
        target.write_text("".join(scaled(source, cells, factor)))
        changed = check(target.name, source, target.read_text().splitlines(keepends=True), cells, factor)
        print(f"rc_corners: {target} has {changed} capacitance values times {factor}")


if __name__ == "__main__":
    main()
