#!/usr/bin/env python3
"""Count the late kit's banned cells in a flat netlist or DEF, per top-level unit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from late_kit import BANNED


def instances(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            sys.exit(f"count_banned: FAIL no COMPONENTS in {path}")
        return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)
    pairs = re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(", text, re.M)
    return [(name, master) for master, name in pairs]


def unit(name):
    name = name.lstrip("\\").replace("\\", "")
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--limit", type=int, help="fail above this many banned instances")
    args = parser.parse_args()
    if not Path(args.design).is_file():
        sys.exit(f"count_banned: FAIL missing {args.design}")

    found = instances(args.design)
    if not found:
        sys.exit(f"count_banned: FAIL no cell instances in {args.design}")
    counts = Counter((unit(name), master) for name, master in found if master in BANNED)
    units = sorted({name for name, _ in counts}, key=lambda text: [int(t) if t.isdigit() else t
                                                                 for t in re.split(r"(\d+)", text)])

    print(f"{'unit':<24}" + "".join(f"{cell.removeprefix('sg13g2_'):>14}" for cell in BANNED) + f"{'total':>8}")
    for name in units:
        row = [counts[name, cell] for cell in BANNED]
        print(f"{name:<24}" + "".join(f"{value:>14}" for value in row) + f"{sum(row):>8}")
    total = sum(counts.values())
    print(f"{'all':<24}" + "".join(f"{sum(counts[n, cell] for n in units):>14}" for cell in BANNED) + f"{total:>8}")
    print(f"count_banned: {total} banned of {len(found)} instances in {args.design}")
    if args.limit is not None and total > args.limit:
        sys.exit(f"count_banned: FAIL {total} banned instances, limit {args.limit}")


if __name__ == "__main__":
    main()
