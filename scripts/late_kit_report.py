#!/usr/bin/env python3
"""Table of the routed layout under the late kit: banned cells, and slack with the nominal and the raised rules."""

import argparse
import re
import sys
from pathlib import Path

from count_banned import instances
from late_kit import BANNED

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
RULES = ["nominal", "late"]
FIGURES = ["setup WNS", "setup TNS", "hold WNS", "hold TNS"]
NUMBER = r"(-?\d+\.\d+) ns"
SUMMARY = re.compile(rf"^(\w+) (\w+) (\w+): setup WNS {NUMBER}, TNS {NUMBER}, hold WNS {NUMBER}, TNS {NUMBER}$")


def fail(message):
    print(f"late_kit_timing: FAIL {message}")
    sys.exit(1)


def read_summary(path, session):
    if not path.is_file():
        fail(f"missing session summary {path}")
    lines = path.read_text().splitlines()
    match = SUMMARY.match(lines[0]) if len(lines) == 1 else None
    if not match:
        fail(f"unparsable session summary {path}")
    if match.group(1, 2, 3) != session:
        fail(f"{path} holds the session {' '.join(match.group(1, 2, 3))}")
    return dict(zip(FIGURES, map(float, match.group(4, 5, 6, 7))))


def count_banned(design):
    if not Path(design).is_file():
        fail(f"banned count: missing {design}")
    try:
        found = instances(design)
    except SystemExit as error:
        fail(f"banned count: {str(error).removeprefix('count_banned: FAIL ')}")
    if not found:
        fail(f"banned count: no cell instances in {design}")
    masters = [master for _, master in found]
    return {cell: masters.count(cell) for cell in BANNED}, len(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of the session summaries")
    parser.add_argument("--design", required=True, help="routed DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.sessions)
    results = {}
    for corner in CORNERS:
        for mode in MODES:
            for rules in RULES:
                session = (corner, mode, rules)
                results[session] = read_summary(folder / f"{corner}_{mode}_{rules}.summary", session)
    banned, total = count_banned(args.design)

    # Banned cells
    table = [f"Banned cells of the late kit in {args.design}", f"{'cell':<24}{'instances':>10}"]
    table += [f"{cell:<24}{count:>10}" for cell, count in banned.items()]
    table += [f"{'banned':<24}{sum(banned.values()):>10}", f"{'all cells':<24}{total:>10}", ""]

    # Slack, nominal against late rules
    table.append("Slack in ns, nominal rules against Metal1 to Metal5 capacitance raised by 10 %")
    table.append(f"{'corner':<8}{'mode':<7}" + "".join(f"{figure:>27}" for figure in FIGURES))
    table.append(" " * 15 + f"{'nominal':>11}{'late':>8}{'change':>8}" * len(FIGURES))
    for corner in CORNERS:
        for mode in MODES:
            nominal, late = results[corner, mode, "nominal"], results[corner, mode, "late"]
            row = f"{corner:<8}{mode:<7}"
            for figure in FIGURES:
                digits = 3 if "WNS" in figure else 2
                change = late[figure] - nominal[figure]
                row += f"{nominal[figure]:>11.{digits}f}{late[figure]:>8.{digits}f}{change:>+8.{digits}f}"
            table.append(row)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(table) + "\n")
    for line in table:
        print(f"late_kit_timing: {line}")

    # Negative slack under the late kit is left to the ECO, so it is recorded here and does not fail the check.
    failing = [(corner, mode, check) for corner in CORNERS for mode in MODES for check in ("setup", "hold")
               if results[corner, mode, "late"][f"{check} WNS"] < 0]
    recorded = ", ".join(f"{check} at {corner} {mode}" for corner, mode, check in failing) or "none"
    print(f"late_kit_timing: PASS {len(results)} sessions and the banned count in {out}, "
          f"negative slack under the late kit (recorded, not failed): {recorded}")


if __name__ == "__main__":
    main()
