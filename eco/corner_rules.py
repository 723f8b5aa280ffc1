#!/usr/bin/env python3
"""Extraction rules of the sign-off corners, from a rules file with one nominal model.

Sign-off times the slow corner with the capacitance of such a file raised by 12 % and the fast corner with it
lowered by 12 %, so the ECO repairs and is timed on the same.
"""

import argparse
import re
from pathlib import Path

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
CORNERS = {"max": 1.12, "min": 0.88}


# A table row is "distance coupling fringe resistance", except in RESOVER tables, which hold resistance only.
def scaled(lines, factor):
    out, metal, kind, rows = [], None, None, 0
    for line in lines:
        words = line.split()
        if words[:1] == ["Metal"]:
            metal, kind = int(words[1]), words[2]
        elif words[:2] == ["END", "DensityModel"]:
            metal = None
        if metal is not None and kind != "RESOVER" and len(words) == 4 and all(map(NUMBER.match, words)):
            parts = re.split(r"(\s+)", line)
            columns = [index for index, part in enumerate(parts) if part and not part.isspace()]
            for column in columns[1:3]:
                parts[column] = f"{float(parts[column]) * factor:.9g}"
            line = "".join(parts)
            rows += 1
        out.append(line)
    return out, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--out", required=True, help="folder for NAME_max.rules and NAME_min.rules")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    lines = Path(args.rules).read_text().splitlines(keepends=True)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for corner, factor in CORNERS.items():
        derived, rows = scaled(lines, factor)
        if not rows:
            raise SystemExit(f"corner_rules: FAIL no capacitance table rows in {args.rules}")
        target = out / f"{args.name}_{corner}.rules"
        target.write_text("".join(derived))
        print(f"corner_rules: {target}: capacitance of {rows} rows times {factor}")


if __name__ == "__main__":
    main()
