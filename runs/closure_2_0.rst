Closure of release 2.0
======================

Release 2.0 carries the area recovery of ``doc/area_recovery.rst`` to a routed, signed-off layout on a new outline.
This record covers the runs from the trial layout of the plan to the first whole sign-off run of the frozen layout.
The area record of release 1.1 (``runs/area_release_1_1.rst``) holds the starting point and the budget.

Trial layout of the plan
------------------------

Before the review, the nine RTL changes of the first plan were laid out on release 1.1's outline together with the
route stage without its wire length limit (scratch copy, ``make final``, then ``signoff run ... --only
slack,electrical,clocks``):

========================================== ============ ============
figure                                     release 1.1  trial
========================================== ============ ============
cells after synthesis                      2.215 mm2    1.929 mm2
cells after routing                        2.734 mm2    2.328 mm2
flops                                      18,393       14,658
sign-off setup at slow                     +0.211 ns    +0.210 ns
lane multiplier (one stage), worst setup   n/a          +0.469 ns
profile difference to lane error register  n/a          +0.580 ns
bypass word to the east port registers     n/a          +1.382 ns
RLS MAC accumulators                                    +0.429 ns
========================================== ============ ============

Those figures answered review rows R1 and R2 (``doc/design_review.rst``): every new one-cycle path closes with
margin, and the one-stage lane multiplier keeps more than the 0.4 ns that the late kit's replacements need.

Frozen RTL and outline
----------------------

The committed RTL takes eight of the nine changes (the gain port change was dropped in the review) and synthesis
treats the reset nets as ideal. Synthesis gave 143,757 cells in 1.939 mm2 and 2.154 mm2 with scan flops, and the 62 %
rule gave a core of 2663.04 x 1663.20 um (commit 348b48c). Synthesis still reports the clock missed by 8.7 % at its
own tighter margin, on a path through the new pre-adders of an RLS MAC into its third product. The layout closes it.

The flow now times as sign-off does (LEF via resistance from placement on, OpenROAD's extraction for the routed
repair and the final timing), and the route stage no longer buffers wires by length.

Clock tree
----------

The first full layout on the new outline (``make final``) met timing but not the tree targets. The project's clock
tree check, run on the flow's own extraction, which reads the same as sign-off's:

================================================== ======== ============ ============ =========
tree                                               skew ns  branch means setup (flow) insertion
================================================== ======== ============ ============ =========
timing-driven, buffers up to 450 um apart          0.173    0.075        +0.240       2.47
without regard to the data paths, 450 um           0.172    0.075        +0.241       2.77
timing-driven, 300 um                              0.146    0.076        +0.057       2.83
without regard to the data paths, 300 um           0.156    0.064        +0.236       3.07
the same with the repair stage's tail trim (kept)  0.133    0.064        +0.236       3.05
================================================== ======== ============ ============ =========

Targets: skew 0.15 ns, branch means 0.075 ns, insertion 3.75 ns. The timing-driven tree at 300 um made the SRAM
launch registers (falling edge) its latest sinks and took 0.18 ns of setup from the SRAM paths.

Two ways of balancing in the tree stage, on estimated wires, did not hold after routing and were dropped. A buffer
in front of the earliest gate (the output stage's) moved its branch by 100 ps, more than the 57 ps it was early, and
smaller buffers at the top of that branch stopped at 41 ps. Leaf resizing on the estimates narrowed the estimated
span from 114 to 96 ps, and the routed skew still came to 0.185 ns. The routed tree spreads about 40 ps wider than
the estimate, so the trim now runs in the repair stage on the extracted wires: there, two parent buffers of the
latest sinks, both in the RLS column, went from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` and took the span from 156 to
133 ps.

Flow timer against sign-off
---------------------------

The layout stages extract with OpenROAD's extractor and the LEF's via resistance from placement on, as the ECO
already did. On the frozen layout (``make flow-timer-table`` against the whole sign-off run below):

::

   setup: 10 worst endpoints of the session against sign-off, in ns
     g_lane[8].g_channel[0].u_profile_stage.read_q[21]$_DFF_P_/D              0.2355   0.2357 -0.0002
     g_lane[8].g_channel[0].u_profile_stage.read_q[20]$_DFF_P_/D              0.2370   0.2372 -0.0002
     g_lane[9].g_channel[0].u_profile_stage.read_q[30]$_DFF_P_/D              0.2563   0.2569 -0.0006
   hold: 10 worst endpoints of the session against sign-off, in ns
     g_lane[1].u_canceller_lane.u_multiplier_a.product_q[9]$_DFF_P_/SCD       0.1006   0.1013 -0.0007
     u_rls_engine.p_re[5][19]$_DFFE_PN0P_/SCD                                 0.1085   0.1085 -0.0000
   timer_table: PASS every worst endpoint within 10 ps of sign-off

Every one of the twenty endpoints is within 0.7 ps. The worst setup endpoints are the SRAM reads, as in release
1.1, and the worst hold endpoints are scan inputs.

Late kit ECO
------------

The ECO's scripts ran unchanged on the new frozen layout but for one setting. Aiming at a setup target of zero, the
repair stopped at +0.001 ns on its timer (``make eco`` of 6455122), which leaves nothing for the few ps by which the
timer and sign-off can differ. It now aims 0.03 ns above the target (2221848):

================================== ============================== ==============================
figure                             aiming at 0                    aiming at 0.03 ns
================================== ============================== ==============================
banned cells replaced              23,610 by 47,076 cells         the same
after the replacement              setup -0.061 ns, hold +0.072   the same
after repair, setup at slow        +0.001 ns                      +0.040 ns
hold at fast                       +0.100 ns                      +0.100 ns
changes beyond the replacement     326 added, 18 resized, 0.21 %  326 added, 32 resized, 0.22 %
================================== ============================== ==============================

``make eco-timing`` timed it at every corner and mode with the nominal and the late rules (slow func +0.129 ns
nominal, +0.040 ns late; fast hold +0.100 ns), and ``make eco-equiv`` proved it equal to the frozen netlist.

Sign-off's layout and timing groups on the updated kit (``signoff run signoff/rasbora_loc_eco.toml --only
frozen,timing,electrical,placement,routing,antenna,grid,macros,size,equiv``, 11 minutes) passed:

::

   PASS  frozen       4 of 4 items passed, 215 s
   PASS  slack        39 of 39 items passed, 251 s
   PASS  corners      17 of 17 items passed, 252 s
   PASS  routing      6 of 6 items passed, 674 s
   SIGNOFF PARTIAL rasbora_loc_eco (not signed off): 16 passed; not run: lock, design, bench, coverage, mutants,
   gatesim, rtl, structure, crossings, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

On that run's parasitics the ECO's project checks passed but one that needs a whole run: TopMetal2, clock slew at
every corner and mode, the clock tree (skew 0.148 ns, branch means 0.070 ns, insertion 3.114 ns at slow on the late
kit), scan shift, four-state, the change count (0.22 %) and the ECO timer table (every worst endpoint within 10 ps).
The EM check could not run, because it reads the currents of the IR group, which the partial run left out. The
ECO's views read back (``make eco-views check-eco-views``: 1419 pins, 16,956 port times, worst 9.1 ps at slow).

The late kit costs the clock tree 15 ps of skew and 6 ps of branch means, which leaves 2 and 5 ps to the targets.

Whole sign-off run of the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rasbora_loc_eco.toml --record -j 6`` on commit ``6581c82`` (``eco.def`` checksum
``a5a99c0c``), with the kit's extra DRC rules, took 81 minutes and rewrote every row of ``rasbora_loc_eco`` in
``runs/signoff.csv``:

::

   PASS  frozen       4 of 4 items passed, 873 s
   PASS  slack        39 of 39 items passed, 2516 s
   PASS  power        4 of 4 items passed, 2587 s
   PASS  lvs          10 of 10 items passed, 2964 s
   PASS  clocks       16 of 16 items passed, 3429 s
   PASS  gatesim      22 of 22 items passed, 3791 s
   PASS  ir           2 of 2 items passed, 4387 s
   PASS  drc          3 of 3 items passed, 4855 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=1.4376e+05 die_area_um2=4.6189e+06 cell_area_um2=2.4911e+06 power_mw=203.98
            setup_slack_ns=0.041116 hold_slack_ns=0.1006 eco_cells_changed=71044
   SIGNOFF PASS rasbora_loc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

On the late kit the worst setup at slow is +0.041 ns and the worst hold at fast +0.101 ns, scan shift +4.801 ns
setup. The drop is 0.27 % on VDD (3.29 mV) and 0.17 % on VSS (2.01 mV), and the power at the workload 204.0 mW
(sign-off's split: clock 45.7, sequential 101.5, combinational 56.3, SRAMs 0.45 mW). The frozen check counted
47,402 cells added, 23,610 removed, 32 resized and 14 moved, with pins, pin order, outline and clock tree unchanged.
An earlier start of the same run, on commit ``11594c5``, was stopped during drc after 28 passed groups and wrote
nothing.

Whole sign-off run
------------------

``signoff run signoff/rasbora_loc.toml --record -j 6`` on commit f0a289c, with the kit's extra DRC rules, took 85
minutes and wrote the frozen rows of ``runs/signoff.csv``:

::

   PASS  slack        39 of 39 items passed, 1722 s
   PASS  lvs          10 of 10 items passed, 2619 s
   PASS  clocks       16 of 16 items passed, 2641 s
   PASS  ir           2 of 2 items passed, 3612 s
   PASS  mutants      2 of 2 items passed, 4178 s
   PASS  drc          3 of 3 items passed, 5082 s
           note: density was not checked
   SIGNOFF PASS rasbora_loc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=1.4376e+05 die_area_um2=4.6189e+06 cell_area_um2=2.3146e+06 power_mw=196.6
            setup_slack_ns=0.23574 hold_slack_ns=0.10133

The two surviving mutants are those of release 1.1, and ``sh tests/mutants/run.sh`` proved both again on the new RTL
(no port can see either). The project's checks all passed on the run's parasitics and GDS (``make -k checks``:
TopMetal2, EM, clock slew at every corner and mode, clock tree, scan shift, four-state, late kit timing), and so did
``make check-route`` and ``make check-floorplan``.

================================== ================ ================
figure                             release 1.1      release 2.0
================================== ================ ================
cells placed (no fill)             184,384          161,310
standard-cell area                 2.734 mm2        2.315 mm2
utilization after routing          67.1 %           65.7 %
setup at slow, hold at fast        +0.211, +0.072   +0.236, +0.101
clock skew, branch means           0.120, 0.055     0.133, 0.064
clock insertion at slow            2.33 ns          3.05 ns
static IR drop VDD, VSS            0.13, 0.19 %     0.31, 0.15 %
power at the workload              251.1 mW         196.6 mW
clock network, registers           71.3, 124.0 mW   44.5, 100.9 mW
logic, SRAMs                       55.4, 0.45 mW    50.7, 0.45 mW
wire length                        9.9 m            8.9 m
================================== ================ ================

Not run yet in this record: a release run of one commit (``runs/release_2_0.rst``).
