Release 1.1
===========

Release 1.1 is commit ``149bd35``. It was cloned afresh into an empty folder with an empty ``build/``, and one run of
``make signoff SIGNOFF_FLAGS=--release`` (8 layout threads, 6 sign-off cores) built both databases to GDS, ran the
sign-off configuration of the frozen layout on the installed kit, the project's checks, the ECO's timing and
equivalence, the ECO's sign-off configuration on the updated kit and the project's checks on the ECO. Both sign-off
runs were release runs. The run started at 10:32 UTC on 2026-12-25 and ended after 187 minutes with exit
code 0, every check of both configurations and of the project passing.

Against release 1.0 nothing changed in the RTL, the frozen flow or its database: the frozen layout came out
identical to release 1.0's (``final.def`` checksum ``e5295d67`` in both). The ECO's scripts changed. The ECO times and
repairs on OpenROAD's extraction, as sign-off does, and keeps the tracks beside the clock wires free while it
routes. The late kit timing sessions extract the same way. The ECO came out as in every other make run of this
commit (``eco.def`` checksum ``a8ce689b``, against release 1.0's ``84dea77f``). The causes and attempts are in the
late kit ECO record (``runs/eco_late_kit.rst``).

Installed kit
-------------

Lines of the report of ``signoff run signoff/rasbora_loc.toml --release``::

    PASS  equiv        6 of 6 items passed, 183 s
    PASS  bench        15 of 15 items passed, 841 s
    PASS  power        4 of 4 items passed, 2411 s
    PASS  lvs          10 of 10 items passed, 2471 s
    PASS  slack        39 of 39 items passed, 2619 s
    PASS  drc          3 of 3 items passed, 3508 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 3660 s
    PASS  mutants      2 of 2 items passed, 4191 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=2.7343e+06 wire_length_um=9.9466e+06 power_mw=251.12 period_ns=6.25
      setup_slack_ns=0.211 hold_slack_ns=0.071519 timed_endpoints=80424 exceptions=20 ...
    SIGNOFF PASS rasbora_loc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks in the same run, on the sign-off run's netlist, parasitics and supply currents:

======================= ======= ==============================================================================
Check                   Result  Figures
======================= ======= ==============================================================================
TopMetal2               PASS    no TopMetal2 shape, no TM2.bR violation
Electromigration        PASS    Metal1 0.599 of 1 mA/um, TopMetal1 0.434 of 15, Via1 to Via4 0.015 of 0.4 mA a
                                cut, TopVia1 0.038 of 1.4
Clock slew              PASS    25,020 clock pins; worst 0.138 ns at slow, 0.092 typical, 0.065 fast
Clock tree              PASS    slow: insertion 2.329 ns, skew 0.120 ns, branch means 0.055 ns; typical and
                                fast pass
Scan shift              PASS    17 chains, 18,393 scan flip-flops, every bit of 96 arrived
Four-state              PASS    no control output unknown after reset
Late kit timing         PASS    no negative slack on the frozen layout under the late rules; slow, functional:
                                setup +0.211 ns with the nominal and the late rules (OpenROAD's extraction,
                                the same figure as sign-off's)
======================= ======= ==============================================================================

Updated kit
-----------

Lines of the report of ``signoff run signoff/rasbora_loc_eco.toml --release``::

    PASS  equiv        6 of 6 items passed, 651 s
    PASS  frozen       4 of 4 items passed, 1095 s
    PASS  lvs          10 of 10 items passed, 1990 s
    PASS  drc          3 of 3 items passed, 2182 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  slack        39 of 39 items passed, 2342 s
    PASS  power        4 of 4 items passed, 3008 s
    PASS  routing      6 of 6 items passed, 3472 s
    PASS  ir           2 of 2 items passed, 3718 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=2.9073e+06 wire_length_um=1.0458e+07 power_mw=258.69 period_ns=6.25
      setup_slack_ns=0.042221 hold_slack_ns=0.10077 ... eco_cells_changed=69943
    SIGNOFF PASS rasbora_loc_eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found 0 changes in pins, pin order, outline and the clock tree (cells added 46,653, removed 23,285,
resized 5, moved 6). On the late kit the worst setup at slow is +0.042 ns
(``u_rls_engine.g_mac[2].u_mac.ir_high[32]``) and the worst hold at fast +0.101 ns (``rx_data[117]``). The drop is
0.13 % on VDD and 0.20 % on VSS, and the power at the workload 258.7 mW. Before the sign-off run, ``make eco-timing``
found no negative slack under the late rules, and ``make eco-equiv`` proved ``eco.v`` equal to ``final.v`` (strict
mode). The record check compared the figures with the rows of ``runs/signoff.csv`` that release 1.0's ECO had left,
and found them within 2 %: the setup slack moved by 0.094 ns against the 0.125 ns that 2 % of the period allows.

The project's checks on the ECO (``make eco-checks``, last part of the run):

======================= ======= ==============================================================================
Check                   Result  Figures
======================= ======= ==============================================================================
TopMetal2               PASS    no TopMetal2 shape, no TM2.bR violation
Electromigration        PASS    Metal1 0.590 of 1 mA/um, TopMetal1 0.466 of 15, Via1 to Via4 0.015 of 0.4 mA a
                                cut, TopVia1 0.038 of 1.4
Clock slew              PASS    25,020 clock pins; worst 0.141 ns at slow, 0.094 typical, 0.067 fast
Clock tree              PASS    slow: insertion 2.374 ns, skew 0.127 ns, branch means 0.064 ns, port groups
                                0.056 ns at most, utilization 70.5 %; typical and fast pass
Scan shift              PASS    17 chains on ``eco.v``, 18,393 scan flip-flops, every bit of 96 arrived
Four-state              PASS    no control output unknown after reset
Changes                 PASS    148 added, 0 removed, 5 resized beyond the replacement, 0.08 % (limit 3 %)
Timer against sign-off  PASS    the ten worst setup endpoints at slow within 1.7 ps of sign-off, the ten worst
                                hold endpoints at fast within 0.1 ps
======================= ======= ==============================================================================

Every project check passes on the ECO, and the row that release 1.0 listed in ``signoff/pending`` for the clock
branch means is gone.

What changed in the ECO
~~~~~~~~~~~~~~~~~~~~~~~

``make eco-changes`` in the same run counted, from the frozen and the ECO's DEF::

    eco_changes: replacement: 23285 banned cells by 46505 new cells (2116 sg13g2_a221oi_1, 20487 sg13g2_a22oi_1,
      65 sg13g2_dlygate4sd2_1, 617 sg13g2_dlygate4sd3_1)
    eco_changes: other changes: 148 added, 0 removed, 5 resized, 0.08 % of 184384 frozen standard cells (limit 3 %);
      3 other cells moved
    eco_changes: added: 141 sg13g2_buf_1, 3 sg13g2_buf_2, 2 sg13g2_dlygate4sd1_1, 2 sg13g2_buf_4
    eco_changes: resized: 4 sg13g2_inv_1 -> sg13g2_inv_2, 1 sg13g2_a21oi_1 -> sg13g2_a21oi_2

No clock cell was added or resized. Release 1.0's ECO had 150 added and 8 resized (0.09 %).

``make eco-report`` in the release clone, after the run, places the 148 added cells: 143 lead to 94 ends of the input
stage (the ``rx_data``, ``ref_data`` and chirp inputs) and 5 to 4 of the bus's north registers, 145 of them behind a
delay cell that had become the shorter ``sg13g2_dlygate4sd1_1``. Hold in the same timing sessions, on OpenROAD's
extraction, before (the frozen layout under the late kit) and after the ECO:

========= ======== ============== ============
Corner    Rules    Frozen hold    ECO hold
========= ======== ============== ============
fast      nominal  +0.071 ns      +0.098 ns
fast      late     +0.073 ns      +0.101 ns
typical   nominal  +0.143 ns      +0.173 ns
typical   late     +0.147 ns      +0.173 ns
========= ======== ============== ============

Both modes give the same figures. The ECO's hold repair aims at the flow's hold margin of 0.1 ns, which the ECO
meets at fast with the late rules, as sign-off does (+0.101 ns).

Rule decks of each database
---------------------------

A release run of over 10,000 cells leaves the kit's extra DRC rules out, as the notes above say, and no run checks
density, because the block carries no fill (the integration notes, section Metal fill and density). The extra rules
ran, and passed, in a whole sign-off run on each handed-over layout:

============================ ============================== ===================================================
Database                     Run                            DRC item and notes
============================ ============================== ===================================================
Frozen ``final.def``,        whole sign-off run on a clean  ``PASS drc 3 of 3 items passed, 6750 s``; deck: ran
checksum ``e5295d67``        checkout of ``5a546c1``        862 KLayout rules; notes: black boxes, not checked
(SHA-256 ``53d695b0...``)    (closure record)               inside: the SRAM (the kit's); density was not checked
ECO ``eco.def``, checksum    whole recording run of         ``PASS drc 3 of 3 items passed, 6331 s``; deck: ran
``a8ce689b``                 ``149bd35`` (below)            862 KLayout rules; notes: black boxes, not checked
                                                            inside: the SRAM (the kit's); density was not checked
============================ ============================== ===================================================

The release runs ran 590 rules on each layout. The 272 that they leave out are the kit's extra rules. An earlier
``--only drc`` run on the ECO beside the release run ended in ERROR, because the operating system ended its
KLayout run when memory ran out (exit -9).

Record of the ECO
-----------------

After the release run, ``signoff run signoff/rasbora_loc_eco.toml --record -j 6`` ran on the same ECO database in
the main build (``eco.def`` checksum ``a8ce689b``) and rewrote every row of ``rasbora_loc_eco`` in
``runs/signoff.csv``. Lines of its report::

    PASS  drc          3 of 3 items passed, 6331 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=2.9073e+06 wire_length_um=1.0458e+07 power_mw=258.69 period_ns=6.25
      setup_slack_ns=0.042221 hold_slack_ns=0.10077 ... eco_cells_changed=69943
    SIGNOFF PASS rasbora_loc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are those of the release run. Two earlier starts of it, beside the release run, were ended by the
operating system when the machine's 47 GB ran out, so the machine runs one sign-off run at a time.

Hand-off views
--------------

In the same clone, after the run, ``make eco-views check-eco-views integration-tables-eco`` wrote the ECO's views,
read them back and generated its integration tables::

    check_views: PASS 1419 pins in LEF, 2 netlists, 3 Liberty, 3 SPEF and GDS; 1413 budgeted ports with arcs;
      16956 port times, worst model less layout slow +6.3 ps (scan_out[14] max fall), typ -3.2 ps
      (scan_out[14] min rise), fast -2.1 ps (scan_out[13] min rise), tolerance 20 ps

The frozen layout's views were not built again, because its layout is release 1.0's, whose views passed the same
check (``runs/release_1_0.rst``). The integration notes take the ECO's clock figures from this build.

What is open
------------

* This release run compared the ECO's figures with the rows of release 1.0's ECO (within 2 %), because the recording
  run of this ECO came after it.
* The frozen flow's own stages keep the router's extraction and the platform's via resistance, because the layout
  is frozen. Only the ECO, the views and the late kit sessions extract as sign-off does.
* The ECO's setup slack on the late kit is +0.042 ns at slow. The repair aims at the target of 0 and stops once it is
  met.
