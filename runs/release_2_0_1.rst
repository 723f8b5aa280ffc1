Release 2.0.1
=============

Release 2.0.1 is commit ``c8c07bf``. It was cloned afresh into an empty folder with an empty ``build/``, and one run
of ``make signoff SIGNOFF_FLAGS=--release`` (8 layout threads, 6 sign-off cores) built both databases to GDS, ran the
sign-off configuration of the frozen layout on the installed kit, the project's checks, the ECO's timing and
equivalence, the ECO's sign-off configuration on the updated kit and the project's checks on the ECO. Both sign-off
runs were release runs. The run started at 08:57 UTC on 2026-12-26 and ended after 161 minutes with exit code
0, every check of both configurations and of the project passing.

What changed against release 2.0
--------------------------------

Only the sign-off configurations and the copied limits changed:

* ``patience`` went from 4 to 40 in ``signoff/rasbora_loc.toml`` and ``signoff/rasbora_loc_eco.toml``, so that the
  proof of the RTL comparison has 4800 s in place of 480 s. Release 2.0's proof needs about 735 s and so never ended
  in a release run. On a slower machine, release 2.0's release run ended in SIGNOFF FAIL at ``rtl``. The causes and
  the measurements are in the RTL comparison record (``runs/rtl_proof_2_0_1.rst``).
* The die area goal of the limits, copied again from the specification, now holds release 2.0's outline (at most
  4,618,900 um2; the die is 2703.36 x 1708.56 um, 4,618,862 um2).

The RTL, bench, constraints, flow and ECO scripts are release 2.0's, and the release run built the same two
databases: ``final.def`` checksum ``13133237`` and ``eco.def`` checksum ``a5a99c0c``, as in the release run and the
recording runs of 2.0. Every figure of ``runs/signoff.csv`` therefore stands, and the record check of both
configurations compared this run's figures with it.

Installed kit
-------------

Lines of the report of ``signoff run signoff/rasbora_loc.toml --release``::

    PASS  equiv        6 of 6 items passed, 181 s
    PASS  lvs          10 of 10 items passed, 2154 s
    PASS  power        4 of 4 items passed, 2205 s
    PASS  slack        39 of 39 items passed, 2367 s
    PASS  drc          3 of 3 items passed, 2816 s
    PASS  bench        15 of 15 items passed, 2916 s
    PASS  ir           2 of 2 items passed, 3093 s
    PASS  rtl          7 of 7 items passed, 3203 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
            note: not a full proof: 1413 of 46932 compare points rest on 20000 random cycles
            (g_lane[0].u_canceller_lane.u_multiplier_a.product_q[10], ... and 1410 more)
    PASS  mutants      2 of 2 items passed, 3320 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=1.4376e+05 die_area_um2=4.6189e+06 cell_area_um2=2.3146e+06 wire_length_um=8.9031e+06
      power_mw=196.6 period_ns=6.25 setup_slack_ns=0.23574 hold_slack_ns=0.10133 timed_endpoints=65456 ...
    SIGNOFF PASS rasbora_loc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The RTL comparison's folder shows its proof's rounds. Its second round (conflict limit 3000) was queued for a free
sign-off job at 09:35:11, started at 09:44:16 and ended with its result at 09:56:42 (``abc.rest.aig`` written,
``abc.cases`` without a counterexample): 746 s, 15.5 % of its 4800 s time-out. The random runs of the 1413 product
bits that the proof leaves found no difference.

The project's checks in the same run (``make -k checks``), on the sign-off run's netlist, parasitics and supply
currents, gave release 2.0's figures:

======================= ======= ==============================================================================
Check                   Result  Figures
======================= ======= ==============================================================================
TopMetal2               PASS    no TopMetal2 shape, no TM2.bR violation
Electromigration        PASS    Metal1 0.700 of 1 mA/um, TopMetal1 0.424 of 15, Via1 to Via4 0.016 of 0.4 mA a
                                cut, TopVia1 0.041 of 1.4
Clock slew              PASS    20,268 clock pins; worst 0.125 ns at slow, 0.081 typical, 0.056 fast
Clock tree              PASS    slow: insertion 3.046 ns, skew 0.133 ns, branch means 0.064 ns, port groups
                                0.063 ns at most; typical (skew 0.112 ns) and fast (0.072 ns) pass
Scan shift              PASS    17 chains, 14,802 of 14,802 scan flip-flops, every bit of 96 arrived
Four-state              PASS    no control output unknown after reset
Late kit timing         PASS    no negative slack on the frozen layout under the late rules in 12 sessions;
                                slow, functional: setup +0.236 ns nominal, +0.201 ns late
======================= ======= ==============================================================================

Updated kit
-----------

Lines of the report of ``signoff run signoff/rasbora_loc_eco.toml --release``::

    PASS  equiv        6 of 6 items passed, 546 s
    PASS  frozen       4 of 4 items passed, 855 s
    PASS  lvs          10 of 10 items passed, 1770 s
    PASS  slack        39 of 39 items passed, 2756 s
    PASS  drc          3 of 3 items passed, 2884 s
    PASS  power        4 of 4 items passed, 2982 s
    PASS  routing      6 of 6 items passed, 3111 s
    PASS  ir           2 of 2 items passed, 3390 s
    PASS  rtl          7 of 7 items passed, 3464 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
            note: not a full proof: 1412 of 46932 compare points rest on 20000 random cycles
            (g_lane[0].u_canceller_lane.u_multiplier_a.product_q[10], ... and 1409 more)
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=1.4376e+05 cell_area_um2=2.4911e+06 wire_length_um=9.4359e+06 power_mw=203.98
      period_ns=6.25 setup_slack_ns=0.041116 hold_slack_ns=0.1006 ... eco_cells_changed=71044
    SIGNOFF PASS rasbora_loc_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO's proof was queued at 11:09:11, started at 11:09:33 and ended with its result at 11:22:15: 762 s, 15.9 % of
its time-out. The frozen check found 0 changes in pins, pin order, outline and the clock tree, and the record check
found every figure equal to the rows of the ECO's recording run of ``6581c82``.

Before the ECO's sign-off run, ``make eco-timing`` found no negative slack under the late rules (slow, functional:
setup +0.129 ns nominal, +0.040 ns late), and ``make eco-equiv`` proved ``eco.v`` equal to ``final.v``. The
project's checks on the ECO (``make eco-checks``, last part of the run) gave release 2.0's figures:

======================= ======= ==============================================================================
Check                   Result  Figures
======================= ======= ==============================================================================
TopMetal2               PASS    no TopMetal2 shape, no TM2.bR violation
Electromigration        PASS    Metal1 0.748 of 1 mA/um, TopMetal1 0.453 of 15, Via1 to Via4 0.020 of 0.4 mA a
                                cut, TopVia1 0.050 of 1.4
Clock slew              PASS    20,268 clock pins; worst 0.131 ns at slow
Clock tree              PASS    slow: insertion 3.114 ns, skew 0.148 ns, branch means 0.070 ns, port groups
                                0.067 ns at most, utilization 69.7 %; typical and fast pass
Scan shift              PASS    17 chains on ``eco.v``, 14,802 of 14,802 scan flip-flops, every bit of 96 arrived
Four-state              PASS    no control output unknown after reset
Changes                 PASS    326 added, 0 removed, 32 resized beyond the replacement, 0.22 % (limit 3 %)
Timer against sign-off  PASS    every one of the worst setup and hold endpoints within 10 ps of sign-off
======================= ======= ==============================================================================

After the run
-------------

In the same clone, right after the run, ``make -k views check-views eco-views check-eco-views check-route
check-floorplan`` wrote the hand-off views of both databases, read them back and checked the routed layout and the
floorplan. All passed, with release 2.0's figures:

::

   check_views: PASS 1419 pins in LEF, 2 netlists, 3 Liberty, 3 SPEF and GDS; 1413 budgeted ports with arcs;
     16956 port times, worst model less layout slow +8.7 ps (scan_out[12] max rise), typ -3.6 ps, fast +3.2 ps
                                                                                      (frozen layout)
   check_views: PASS 1419 pins in LEF, ... worst model less layout slow +9.1 ps (scan_out[12] max rise),
     typ -3.9 ps, fast +3.1 ps                                                        (ECO)
   check_route: router violations 0, unrouted nets 0; extracted slow setup +0.186 ns, fast hold +0.096 ns: PASS
   floorplan check: PASS

The views are written one session for each corner and step, so no view of one corner carries another corner's
delays. ``make signoff-timing flow-timer-table`` then ran sign-off's timing groups
alone on the frozen layout (``--only timing``, its own output folder, SIGNOFF PARTIAL with 8 passed, as a partial
run reports) and compared the flow's final timing with it: ``timer_table: PASS every worst endpoint within 10 ps of
sign-off``; the twenty worst setup and hold endpoints differ by 0.7 ps at most.
