Release 2.0
===========

Release 2.0 is commit ``ae7c24a``. It was cloned afresh into an empty folder with an empty ``build/``, and one run
of ``make signoff SIGNOFF_FLAGS=--release`` (8 layout threads, 6 sign-off cores) built both databases to GDS, ran the
sign-off configuration of the frozen layout on the installed kit, the project's checks, the ECO's timing and
equivalence, the ECO's sign-off configuration on the updated kit and the project's checks on the ECO. Both sign-off
runs were release runs. The run started at 23:57 UTC on 2026-12-25 and ended after 161 minutes with exit
code 0, every check of both configurations and of the project passing.

Against release 1.1 the RTL, the synthesis script, the outline and the layout stages changed, as the area recovery
plan describes (``doc/area_recovery.rst``). The frozen layout of the release run is the one that the whole recording
run of ``f0a289c`` signed off (``final.def`` checksum ``13133237`` in both), and the ECO is the one that the whole
recording run of the ECO signed off (``eco.def`` checksum ``a5a99c0c`` in both). The layout attempts are in the
closure record of 2.0 (``runs/closure_2_0.rst``).

Installed kit
-------------

Lines of the report of ``signoff run signoff/rasbora_loc.toml --release``::

    PASS  equiv        6 of 6 items passed, 129 s
    PASS  bench        15 of 15 items passed, 665 s
    PASS  lvs          10 of 10 items passed, 2053 s
    PASS  drc          3 of 3 items passed, 2265 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  power        4 of 4 items passed, 2349 s
    PASS  slack        39 of 39 items passed, 2489 s
    PASS  ir           2 of 2 items passed, 2970 s
            note: static, with ideal supplies: VDD at the 212 points of power.sources; VSS at the 216 points of
            power.sources
    PASS  mutants      2 of 2 items passed, 3045 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=1.4376e+05 die_area_um2=4.6189e+06 cell_area_um2=2.3146e+06 wire_length_um=8.9031e+06
      power_mw=196.6 period_ns=6.25 setup_slack_ns=0.23574 hold_slack_ns=0.10133 timed_endpoints=65456 ...
    SIGNOFF PASS rasbora_loc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found every figure equal to the row that the recording run of ``f0a289c`` wrote. The project's
checks in the same run (``make -k checks``), on the sign-off run's netlist, parasitics and supply currents:

======================= ======= ==============================================================================
Check                   Result  Figures
======================= ======= ==============================================================================
TopMetal2               PASS    no TopMetal2 shape, no TM2.bR violation
Electromigration        PASS    Metal1 0.700 of 1 mA/um, TopMetal1 0.424 of 15, Via1 to Via4 0.016 of 0.4 mA a
                                cut, TopVia1 0.041 of 1.4
Clock slew              PASS    20,268 clock pins; worst 0.125 ns at slow, 0.081 typical, 0.056 fast
Clock tree              PASS    slow: insertion 3.046 ns, skew 0.133 ns, branch means 0.064 ns, port groups
                                0.063 ns at most; typical (means 0.045 ns) and fast (0.034 ns) pass
Scan shift              PASS    17 chains, 14,802 of 14,802 scan flip-flops, every bit of 96 arrived
Four-state              PASS    no control output unknown after reset
Late kit timing         PASS    no negative slack on the frozen layout under the late rules in 12 sessions;
                                slow, functional: setup +0.236 ns nominal, +0.201 ns late [1]
======================= ======= ==============================================================================

[1] Corrected after the release: this row first gave the ECO's figures of ``make eco-timing`` (+0.129 and +0.040
ns). The run's log gives +0.236 and +0.201 ns for the frozen layout.

Before the ECO's sign-off run, ``make eco-timing`` found no negative slack under the late rules, and ``make
eco-equiv`` proved ``eco.v`` equal to ``final.v`` (strict mode, scan_en held at 0, the twelve SRAMs compared at
their pins).

Updated kit
-----------

Lines of the report of ``signoff run signoff/rasbora_loc_eco.toml --release``::

    PASS  equiv        6 of 6 items passed, 337 s
    PASS  frozen       4 of 4 items passed, 421 s
    PASS  slack        39 of 39 items passed, 1250 s
    PASS  power        4 of 4 items passed, 2802 s
    PASS  drc          3 of 3 items passed, 2874 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  routing      6 of 6 items passed, 3094 s
    PASS  lvs          10 of 10 items passed, 3139 s
    PASS  ir           2 of 2 items passed, 3310 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=1.4376e+05 cell_area_um2=2.4911e+06 wire_length_um=9.4359e+06 power_mw=203.98
      period_ns=6.25 setup_slack_ns=0.041116 hold_slack_ns=0.1006 ... eco_cells_changed=71044
    SIGNOFF PASS rasbora_loc_eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found 0 changes in pins, pin order, outline and the clock tree. The record check compared the
figures with the rows that the ECO's recording run of ``6581c82`` wrote, and found them equal.

The project's checks on the ECO (``make eco-checks``, last part of the run):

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
Timer against sign-off  PASS    every one of the worst setup and hold endpoints within 10 ps of sign-off (the
                                largest difference 1.1 ps)
======================= ======= ==============================================================================

``make eco-changes`` in the same run::

    eco_changes: replacement: 23610 banned cells by 47076 new cells (1731 sg13g2_a221oi_1, 21040 sg13g2_a22oi_1,
      144 sg13g2_dlygate4sd2_1, 695 sg13g2_dlygate4sd3_1)
    eco_changes: other changes: 326 added, 0 removed, 32 resized, 0.22 % of 161310 frozen standard cells (limit 3 %);
      2 other cells moved
    eco_changes: added: 320 sg13g2_buf_1, 5 sg13g2_buf_2, 1 sg13g2_buf_4

No clock cell was added. The clock tree keeps 2 ps of skew and 5 ps of branch means to the targets on the late kit.

After the run
-------------

In the same clone, right after the run, ``make -k views check-views eco-views check-eco-views check-route
check-floorplan`` wrote the hand-off views of both databases, read them back and checked the routed layout and the
floorplan. All passed:

::

   check_views: PASS 1419 pins in LEF, 2 netlists, 3 Liberty, 3 SPEF and GDS; 1413 budgeted ports with arcs;
     16956 port times, worst model less layout slow +8.7 ps (scan_out[12] max rise), typ -3.6 ps, fast +3.2 ps,
     tolerance 20 ps                                                                  (frozen layout)
   check_views: PASS 1419 pins in LEF, ... worst model less layout slow +9.1 ps (scan_out[12] max rise),
     typ -3.9 ps, fast +3.1 ps, tolerance 20 ps                                       (ECO)
   check_route: router violations 0, unrouted nets 0; extracted slow setup +0.186 ns, fast hold +0.096 ns: PASS
   floorplan check: PASS

The check-route figures come from the views' own extraction, and sign-off's come from its own.
``make signoff-timing flow-timer-table`` then ran sign-off's timing groups alone on the frozen layout (``--only
timing``, its own output folder, SIGNOFF PARTIAL with 8 passed, as a partial run reports) and compared the flow's
final timing with it: ``timer_table: PASS every worst endpoint within 10 ps of sign-off``; the twenty worst setup
and hold endpoints differ by 0.7 ps at most.

Recording runs
--------------

Before the release run, one whole ``--record`` run of each configuration wrote the rows of ``runs/signoff.csv`` that
the release run compared with. Both ran in the main build on the same databases, with the kit's extra DRC rules,
which a release run of over 10,000 cells leaves out.

=================== ============================== ========== =================================================
Configuration       Run                            Time       Verdict and figures
=================== ============================== ========== =================================================
``rasbora_loc``     ``--record -j 6`` on           85 min     SIGNOFF PASS, 29 passed; drc 862 rules passed;
                    ``f0a289c``                               setup +0.236 ns, hold +0.101 ns, 196.6 mW
``rasbora_loc_eco`` ``--record -j 6`` on           81 min     SIGNOFF PASS, 30 passed; drc 862 rules passed;
                    ``6581c82``                               setup +0.041 ns, hold +0.101 ns, 204.0 mW
=================== ============================== ========== =================================================

Their report lines are in the closure record of 2.0 (``runs/closure_2_0.rst``, sections Whole sign-off run and
Whole sign-off run of the ECO). Both ran on the databases that the release run built again: ``final.def`` checksum
``13133237`` and ``eco.def`` checksum ``a5a99c0c``.

Release 1.1 against release 2.0
-------------------------------

Each figure names its source. Release 1.1's come from its release build (``149bd35``, the same databases as its
release run), release 2.0's from the runs above. ``make growth`` and ``make area-table`` were run on both builds.

Cells and area at synthesis by unit (``reports/synth/units.rpt``; one lane and one profile stage are each one of
twelve):

======================== ==================== ====================
Unit                     Release 1.1          Release 2.0
======================== ==================== ====================
one lane                 7,319, 0.0996 mm2    6,630, 0.0853 mm2
one profile stage        1,383, 0.0235 mm2    1,460, 0.0228 mm2
RLS engine               47,223, 0.565 mm2    41,577, 0.505 mm2
rest                     6,431, 0.173 mm2     5,091, 0.137 mm2
all, with 12 SRAMs       158,078, 2.214 mm2   143,757, 1.938 mm2
======================== ==================== ====================

Cells and area by layout stage (``make growth``, fill, decap and SRAMs left out):

=========== ==================== ====================
Stage       Release 1.1          Release 2.0
=========== ==================== ====================
synthesis   158,078, 2.215 mm2   143,757, 1.939 mm2
floorplan   158,078, 2.482 mm2   143,757, 2.154 mm2
placement   171,276, 2.561 mm2   155,159, 2.232 mm2
clock tree  176,529, 2.669 mm2   159,332, 2.301 mm2
routing     184,384, 2.734 mm2   161,310, 2.315 mm2
final       184,384, 2.734 mm2   161,310, 2.315 mm2
=========== ==================== ====================

The scan swap adds 0.267 mm2 in 1.1 and 0.215 mm2 in 2.0 (18,393 and 14,802 flops). Placement adds 0.079 and 0.078
mm2, the clock tree step 0.108 and 0.069 mm2, and routing 0.065 and 0.014 mm2: the route stage of 2.0 adds no
wire-length buffers (5,910 in 1.1).

Final standard-cell area by class (``make area-table``), mm2:

======================================== =========== ===========
Class                                    Release 1.1 Release 2.0
======================================== =========== ===========
registers, at their area of synthesis    0.902       0.726
scan swap and lockup latches             0.269       0.217
datapath and other logic                 1.239       1.155
buffers made by synthesis and layout     0.222       0.147
hold cells                               0.006       0.010
tie cells                                0.010       0.010
clock tree buffers and clock gates       0.086       0.050
all                                      2.734       2.315
======================================== =========== ===========

The datapath row adds the table's multiplier, operand, adder and other logic classes. Its split does not compare
between the releases: the table finds a multiplier by the registered partial products that follow it, and the
one-stage lane multiplier of 2.0 registers none, so its cones fall to the adder class (0.599 mm2 of multipliers and
0.133 mm2 of adders in 1.1, 0.022 and 0.456 mm2 in 2.0).

Layout, timing and power (frozen layouts, installed kit):

==================================== ======================== ========================================
Figure                               Release 1.1              Release 2.0
==================================== ======================== ========================================
Core                                 2817.60 x 1761.48 um     2663.04 x 1663.20 um
Die                                  2857.92 x 1806.84 um,    2703.36 x 1708.56 um, 4.619 mm2
                                     5.164 mm2
Utilization after routing            67.1 %                   65.7 %
Setup at slow, hold at fast          +0.211, +0.072 ns        +0.236, +0.101 ns
Scan shift: setup, hold              +4.739, +0.072 ns        +4.798, +0.101 ns
Clock skew, branch means, insertion  0.120, 0.055, 2.329 ns   0.133, 0.064, 3.046 ns
Static IR drop, VDD and VSS          0.13, 0.19 %             0.31, 0.15 %
EM, Metal1 and vias                  0.60 of 1 mA/um, 0.015   0.70 of 1 mA/um, 0.016 of 0.4 mA a cut
                                     of 0.4 mA a cut
Power at the workload (typical)      251.1 mW                 196.6 mW
  clock network                      71.3 mW                  44.5 mW
  registers                          124.0 mW                 100.9 mW
  logic                              55.4 mW                  50.7 mW
  SRAMs                              0.45 mW                  0.45 mW
Wire length                          9.95 m                   8.90 m
==================================== ======================== ========================================

The late kit ECO of each:

==================================== ======================== ========================================
Figure                               Release 1.1              Release 2.0
==================================== ======================== ========================================
Banned cells replaced                23,285 by 46,505         23,610 by 47,076
Other changes                        148 added, 5 resized,    326 added, 32 resized, 0.22 %
                                     0.08 %
Setup at slow, hold at fast          +0.042, +0.101 ns        +0.041, +0.101 ns
Clock skew, branch means, insertion  0.127, 0.064, 2.374 ns   0.148, 0.070, 3.114 ns
Static IR drop, VDD and VSS          0.13, 0.20 %             0.27, 0.17 %
Power at the workload                258.7 mW                 204.0 mW
==================================== ======================== ========================================

After the replacement, the ECO of 2.0 stood at -0.061 ns of setup at slow on the late kit, and its repair, which
aims 0.03 ns above zero, mended that with the added buffers and the resized cells (closure record of 2.0, section
Late kit ECO).

What is open
------------

* The area stays above the requirements' estimate of about 2.6 mm2 as placed: 2.315 mm2 of cells and 0.594 mm2
  of SRAMs, 2.91 mm2. No sign-off limit holds that estimate. The cell area is 15.3 % below release 1.1's. Three
  attempts each have a run record (the recovery plan, kept; synthesis for area; clock gates in place of hold
  multiplexers). The scan flops (0.943 mm2 with the swap) and the arithmetic that the specification's rules fix take
  most of what is left.
* The ECO's clock tree on the late kit keeps 2 ps of skew and 5 ps of branch means to the targets.
* The release runs leave out the kit's extra DRC rules. Both databases passed them in their recording runs.
