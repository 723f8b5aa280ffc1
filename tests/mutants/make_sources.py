#!/usr/bin/env python3
"""Copy the RTL for the surviving-mutant proofs and apply the mutation and shadow edits."""

import pathlib
import shutil
import sys


def edit(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"{where}: edit matched {count} times, expected exactly once:\n{old}")
    return text.replace(old, new)


def write_edited(source, target, edits):
    text = source.read_text()
    for old, new in edits:
        text = edit(text, old, new, source.name)
    target.write_text(text)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_sources.py RTL_FOLDER HARNESS_FOLDER WORK_FOLDER")
    rtl = pathlib.Path(sys.argv[1])
    harness = pathlib.Path(sys.argv[2])
    work = pathlib.Path(sys.argv[3])

    # mutant 98: acknowledge synchronizer of the status crossing without reset on its second stage
    m98 = work / "m98"
    m98.mkdir(parents=True, exist_ok=True)
    for name in ("sync_cell.sv", "reset_sync.sv", "status_crossing.sv"):
        shutil.copy(rtl / name, m98 / name)
    for name in ("status_unit.sv", "status_unit_m98.sv", "miter98.sv"):
        shutil.copy(harness / name, m98 / name)

    write_edited(rtl / "sync_cell.sv", m98 / "sync_cell_m98.sv", [
        ("module sync_cell #(", "module sync_cell_m98 #("),
        ("      stage2_q <= '0;\n", ""),
        ("      stage2_q <= stage1_q;\n", ""),
        ("  assign q = stage2_q;\n",
         "  always_ff @(posedge clk) begin\n"
         "    stage2_q <= stage1_q;\n"
         "  end\n"
         "\n"
         "  assign q = stage2_q;\n"),
    ])
    write_edited(rtl / "status_crossing.sv", m98 / "status_crossing_m98.sv", [
        ("module status_crossing (", "module status_crossing_m98 ("),
        ("  sync_cell #(.WIDTH(1)) u_acknowledge_sync (", "  sync_cell_m98 #(.WIDTH(1)) u_acknowledge_sync ("),
    ])

    # mutant 28: shadow of s_partial with bit 24 inverted, placed right after the s_partial load
    m28 = work / "m28"
    m28.mkdir(parents=True, exist_ok=True)
    for name in ("rls_mac.sv", "rls_reciprocal.sv"):
        shutil.copy(rtl / name, m28 / name)

    load = ("  always_ff @(posedge clk) begin\n"
            "    if (count == 5'd11) begin\n"
            "      s_partial <= acc_re[0] + acc_re[1] + acc_re[2];\n"
            "    end\n"
            "  end\n")
    shadow = (harness / "rls_engine_shadow.svh").read_text()
    write_edited(rtl / "rls_engine.sv", m28 / "rls_engine_lemma.sv", [(load, load + shadow)])


if __name__ == "__main__":
    main()
