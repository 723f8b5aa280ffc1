Release 1.0
===========

Release 1.0 is commit ``767f827``. It was cloned afresh into an empty folder with an empty ``build/``, and one run of
``make signoff SIGNOFF_FLAGS=--release`` (8 layout threads, 6 sign-off cores) built both databases to GDS, ran the
sign-off configuration of the frozen layout on the installed kit, the project's checks, the ECO's timing and
equivalence, the ECO's sign-off configuration on the updated kit and the project's checks on the ECO. Both sign-off
runs were release runs (``--release``), which run every check, bar anything open and compare the figures with
``runs/signoff.csv`` instead of writing them. The run started at 03:24 UTC on 2026-12-25 and ended after 171 minutes
with exit code 2, because one of the project's checks on the ECO failed (below).

A first try at 03:16 passed ``--record --release`` together. It built both databases, but both sign-off runs
stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``. Commit ``767f827`` makes ``--release`` the only flag of a release run, and the run above started again from an
empty folder.

The frozen layout came out identical to the closure layout (``final.def`` checksum ``e5295d67``), and the ECO to the
one of the ECO record (``eco.def`` checksum ``84dea77f``).

Installed kit
-------------

Lines of the report of ``signoff run signoff/rasbora_loc.toml --release``::

    PASS  equiv        6 of 6 items passed, 153 s
    PASS  bench        15 of 15 items passed, 667 s
    PASS  antenna      1 of 1 items passed, 1538 s
    PASS  power        4 of 4 items passed, 2604 s
    PASS  slack        39 of 39 items passed, 2871 s
    PASS  routing      6 of 6 items passed, 3046 s
    PASS  lvs          10 of 10 items passed, 3259 s
    PASS  drc          3 of 3 items passed, 3302 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 3494 s
    PASS  mutants      2 of 2 items passed, 3669 s
    PASS  rtl          7 of 7 items passed, 4185 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=2.7343e+06 wire_length_um=9.9466e+06 power_mw=251.12 period_ns=6.25
      setup_slack_ns=0.211 hold_slack_ns=0.071519 timed_endpoints=80424 exceptions=20 ...
    SIGNOFF PASS rasbora_loc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found every figure within 2 % of the closure run's row in ``runs/signoff.csv``. The notes of the
DRC check say what a release run of this size leaves out: the kit's optional extra rule decks and the density check
were not run.

The project's checks in the same run, on the sign-off run's netlist, parasitics and supply currents:

======================= ======= ==============================================================================
Check                   Result  Figures
======================= ======= ==============================================================================
TopMetal2               PASS    no TopMetal2 shape, no TM2.bR violation
Electromigration        PASS    Metal1 0.599 of 1 mA/um, TopMetal1 0.434 of 15, Via1 to Via4 0.015 of 0.4 mA a
                                cut, TopVia1 0.038 of 1.4
Clock slew              PASS    25,020 clock pins; worst 0.138 ns at slow, 0.092 typical, 0.065 fast
Clock tree              PASS    slow: insertion 2.329 ns, skew 0.120 ns, branch means 0.055 ns, utilization
                                67.1 %; typical and fast pass
Scan shift              PASS    17 chains, 18,393 scan flip-flops, every bit of 96 arrived
Four-state              PASS    no control output unknown after reset
Late kit timing         PASS    recorded: no negative slack on the frozen layout under the late rules
======================= ======= ==============================================================================

Updated kit
-----------

Lines of the report of ``signoff run signoff/rasbora_loc_eco.toml --release``::

    PASS  equiv        6 of 6 items passed, 658 s
    PASS  frozen       4 of 4 items passed, 1134 s
    PASS  lvs          10 of 10 items passed, 2782 s
    PASS  slack        39 of 39 items passed, 3230 s
    PASS  drc          3 of 3 items passed, 3271 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  power        4 of 4 items passed, 3399 s
    PASS  routing      6 of 6 items passed, 3754 s
    PASS  ir           2 of 2 items passed, 4148 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=2.9074e+06 wire_length_um=1.0458e+07 power_mw=258.57 period_ns=6.25
      setup_slack_ns=0.13577 hold_slack_ns=0.091312 ...
    SIGNOFF PASS rasbora_loc_eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found no change in pins, pin order, outline or clock tree. Before it, ``make eco-timing`` found no
negative slack under the late rules and ``make eco-equiv`` proved ``eco.v`` equal to ``final.v`` (strict mode).

The project's checks on the ECO (``make eco-checks``, last part of the run):

======================= ======= ==============================================================================
Check                   Result  Figures
======================= ======= ==============================================================================
TopMetal2               PASS    no TopMetal2 shape, no TM2.bR violation
Electromigration        PASS    Metal1 0.590 of 1 mA/um, TopMetal1 0.466 of 15, Via1 to Via4 0.015 of 0.4 mA a
                                cut, TopVia1 0.038 of 1.4
Clock slew              PASS    worst 0.141 ns at slow, 0.094 typical, 0.069 fast
Clock tree              FAIL    slow: clk branch mean skew 0.083 ns over 0.075 ns; skew 0.138 ns, insertion
                                2.395 ns, port groups 0.056 ns at most; typical and fast pass
Scan shift              PASS    17 chains on ``eco.v``, every bit of 96 arrived
Four-state              PASS    no control output unknown after reset
Changes                 PASS    150 added, 0 removed, 8 resized beyond the replacement, 0.09 % (limit 3 %)
======================= ======= ==============================================================================

The clock tree's miss is listed in ``signoff/pending`` with its attempts (``runs/eco_late_kit.rst``).

Hand-off views
--------------

In the same clone, after the databases were built, ``make views eco-views check-views check-eco-views`` wrote both
sets and read them back::

    check_views: PASS 1419 pins in LEF, 2 netlists, 3 Liberty, 3 SPEF and GDS; 1413 budgeted ports with arcs;
      16956 port times, worst model less layout slow +5.7 ps (scan_out[13] max fall), typ -3.2 ps
      (scan_out[14] min rise), fast -1.9 ps (scan_out[14] min rise), tolerance 20 ps
    check_views: PASS 1419 pins in LEF, 2 netlists, 3 Liberty, 3 SPEF and GDS; 1413 budgeted ports with arcs;
      16956 port times, worst model less layout slow +6.3 ps (scan_out[14] max fall), typ -3.2 ps
      (scan_out[14] min rise), fast -2.1 ps (scan_out[13] min rise), tolerance 20 ps

The first line is the installed kit's set, the second the ECO's. ``make integration-tables integration-tables-eco``
generated the tables of the integration notes from these views.

What is open
------------

* The ECO misses the project's bound on the clock branch means at slow (0.083 ns against 0.075 ns). It is listed,
  after three attempts on the ECO's clock skew. So the block is not signed off in full: the database for the
  installed kit is, and the one for the updated kit passes the sign-off command but not this target of the
  specification.
* Both release runs' DRC left out the kit's optional extra rule decks and the density check, as their notes say.
* The ECO's own extraction reads 95 ps less setup slack than sign-off on the late kit; sign-off decides.
