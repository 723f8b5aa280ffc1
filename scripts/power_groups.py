#!/usr/bin/env python3
"""Power at the workload by group: clock network, registers, combinational logic and SRAMs.

Reads the instance table that the sign-off power check writes (instance, cell, internal, switching, leakage and
total power in W). Clock tree buffers (clkbuf_*, clkload_*) and clock gates (*lgcp*) form the clock network,
flip-flops and latches the registers, the SRAM macros their own group, and every other cell the combinational logic.
Fails on a missing or empty table and on a line it cannot read.
"""

import sys


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


def group_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if "lgcp" in cell or instance.startswith(("clkbuf_", "clkload_")):
        return "clock network"
    if "dfrbp" in cell or "dllrq" in cell or "dlhq" in cell or "sdfbbp" in cell:
        return "registers"
    return "combinational"


def main():
    if len(sys.argv) != 2:
        fail("usage: power_groups.py INSTANCES_TSV")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    if len(lines) < 2 or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                                        "total_w"]:
        fail(f"{sys.argv[1]} has no instance table")
    groups = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in ("clock network", "registers", "combinational", "SRAMs")}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            values = [float(field) for field in fields[2:6]]
        except ValueError:
            fail(f"line {number} unreadable: {line[:80]}")
        if len(fields) != 6:
            fail(f"line {number} has {len(fields)} fields")
        entry = groups[group_of(fields[0], fields[1])]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
    total = sum(entry[4] for entry in groups.values())
    if total <= 0.0:
        fail("total power is zero")
    print(f"{'group':<16} {'cells':>8} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>9} {'share':>6}")
    for name, (count, internal, switching, leakage, power) in groups.items():
        print(f"{name:<16} {count:>8} {1e3 * internal:>12.2f} {1e3 * switching:>13.2f} {1e3 * leakage:>11.3f} "
              f"{1e3 * power:>9.2f} {100.0 * power / total:>5.1f}%")
    print(f"{'all':<16} {sum(entry[0] for entry in groups.values()):>8} {'':>12} {'':>13} {'':>11} {1e3 * total:>9.2f}")
    print(f"power_groups: PASS {1e3 * total:.2f} mW")


if __name__ == "__main__":
    main()
