Release 2.0.2
=============

Release 2.0.2 mends three faults of release 2.0.1 with one change of RTL and constraints, laid out and signed off
on both kits. The outline, the pins and their positions, the SRAM placement and the supply feed points are
release 2.0's, so the chip needs no change. The function, ports, latency and schedules are release 2.0's, apart from
the restart requests below.

Faults and causes
-----------------

RLS restarts that nobody requested after a reset of one side
    The snapshot's token was the core's returned token, flipped while a request was pending, and the core restarted
    at any ``chirp_start`` whose received token differed from its own. After a ring reset the returned token could
    predate the core's last restart, because the status word held in the crossing survives the reset, or because
    the core applied the request of the copy that it held after that word was loaded. After a core reset with a
    slow ring clock the core could take at ready a token from before the reset. Each stale token looked like a
    request, and each such restart flipped the token again.

``LANES`` from 7 to 11 built and never became ready
    The top level built ``LANES * (12 / LANES)`` profile stages in integer division, so the other channels'
    ``profile_cleared`` had no driver and ready never rose. Elaboration reported nothing.

``scan_en`` was timed in no sign-off mode
    ``shift.sdc`` held it at 1 and ``func.sdc`` at 0 by case analysis, while the specification said that the shift
    constraints time it.

Fix
---

===================================== ===============================================================================
Commit                                Change
===================================== ===============================================================================
``5a8ba73``                           The register file keeps a base token and sends a request flag (snapshot bit 59)
                                      beside the token. The core restarts only on a flagged copy whose token differs
                                      from its own and takes the token of every unflagged copy as it arrives. A ready
                                      core's returned token other than the base clears the pending request and
                                      becomes the base in one edge. After a ring reset no copy is flagged until the
                                      core has taken a copy made after the reset and two status words have come back
                                      since. The status word carries the core's ready flag.
``9ffa766``                           Elaboration stops with ``$fatal`` for any ``LANES`` other than 12 and 6. The
                                      requirement's 6 to 12 is narrowed to these two, which the README lists as a
                                      miss.
``d191a65``, ``4ff24b8``              Shift mode gives ``scan_en`` an input delay of 2.5 ns against each clock, and
                                      bounds the pairs of one clock's delay with the other clock's registers by one
                                      shift period (40 ns, no hold check).
``fdfb408``                           The floorplan's column widths are fixed at release 2.0's (see Layout).
``6c87246``                           The view check asks arcs only for ports budgeted in the models' own mode.
``06ca0dd``                           The repair stage balances the means of the ``clk`` branches (see Clock branch
                                      means).
===================================== ===============================================================================

Tests
-----

Each test below was run on this RTL and on the fault that it is for.

================================= =================================================================================
Test                              Result
================================= =================================================================================
``tests/restart_reset/run.sh``    725 sweep points of the three reset cases and 6 random seeds pass on this RTL
                                  (63 s). With the old restart path (a patch back to release 2.0.1's four files),
                                  95 of 725 points and all 6 seeds fail: up to 5 restarts in a case A point where
                                  one is allowed, 5 in case B, and 3 extra at ``ring_clk`` 320 and 400 ns in case C.
                                  A planted ring side that never gets back in step fails the check that a due
                                  request is applied
``tests/lanes_param/run.sh``      21 of 21 cases pass. On release 2.0.1's RTL the 15 refusal cases fail, since
                                  ``LANES`` 7 to 11 elaborate in every front end there
``tests/ring/run.sh``             Every bench passes, with the new checks of the request flag, the steps back into
                                  step and the crossings' new outputs, each seen to fail on planted faults
``tests/mutants/run.sh``          Both proofs of the surviving mutants hold, and both failing cases fail
``make bench``                    All eleven runs of the locked bench pass with the bound checkers
================================= =================================================================================

The restarts in ``tests/restart_reset`` are counted at the input stage's sample bundle through the hierarchy. The
ports give no sound sign of a second restart while the weights are still zero after the first.

The case figures of the fault report were reproduced in part on release 2.0.1's RTL. Case C matches (0, 0, 1, 3
and 3 extra restarts at 40, 240, 280, 320 and 400 ns, within a range that depends on the phase of the reset). Case
A gives 1 extra restart at 0 to 12 cycles, the held request once at 14 to 32 and a drop from 34 cycles on, against
the report's 10 to 26 and 28. Case B shows its 5 and 1 extra restarts only once the restarting sample is moved 3 to
18 cycles against the status handshake.

Layout
------

The first layout of the new netlist (``final.def`` ``944ea89d``) kept the outline and the SRAMs, but 532 bus and
scan pins lay 1.92 um west of release 2.0's. The floorplan sized the RLS column from the synthesized area of its
units, and the corridor and the north pins follow that column. The new netlist gave 516.00 um against 519.84 um.
``flow/config.tcl`` now fixes the three column widths that release 2.0's netlist gives (read from a floorplan of that
netlist on this machine), as it fixes the outline. The second layout, ``final.def`` ``8e8512f9``, has all 1421 pins,
the 12 SRAMs and the die area exactly as release 2.0's ``final.def`` ``13133237``, compared item by item in the two
DEFs.

The flow's own figures for it: setup +0.240 ns at slow and hold +0.105 ns at fast after the final stage (OpenROAD's
extraction), no overflow and no router DRC marker. The late kit ECO of it (``make eco``): ``eco.def`` ``696574f0``,
23,079 banned cells replaced by 46,143, 273 cells added and 1 resized beyond the replacement (0.17 % of 161,397), no
macro moved, setup +0.047 ns at slow and hold +0.098 ns at fast under the late rules (``make eco-timing``: PASS, 12
sessions).

First sign-off of the installed kit, commit 4ff24b8
---------------------------------------------------

``make signoff`` on a clean clone of ``4ff24b8`` (8 layout threads, 6 sign-off cores). The recipe built both
databases to GDS and started ``signoff run signoff/rasbora_loc.toml --record -j 6`` at 23:41 UTC on 2026-12-26,
which took 127 minutes with the kit's extra DRC rules, beside other jobs of this session. Lines of its report::

    PASS  equiv        6 of 6 items passed, 202 s
    PASS  crossings    8 of 8 items passed, 1225 s
    PASS  bench        15 of 15 items passed, 2167 s
    PASS  coverage     3 of 3 items passed, 4930 s
    PASS  power        4 of 4 items passed, 5191 s
    PASS  slack        39 of 39 items passed, 5553 s
    PASS  lvs          10 of 10 items passed, 5692 s
    PASS  rtl          7 of 7 items passed, 6513 s
            note: not a full proof: 1412 of 46953 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 6980 s
            note: density was not checked
    PASS  ir           2 of 2 items passed, 6984 s
    PASS  mutants      2 of 2 items passed, 7256 s
            note: survivor 8 (all): rtl/status_crossing.sv:103: u_status_crossing.received_valid_q stuck at 1
            note: survivor 30 (all): rtl/rls_engine.sv:730: u_rls_engine.s_partial[24] inverted
            note: survivor 99 (control): rtl/sync_cell.sv:15: u_status_crossing.u_acknowledge_sync.stage2_q is never reset
    PASS  clocks       16 of 16 items passed, 7632 s
    PASS  constrained  19 of 19 items passed, 7633 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=1.4323e+05 cell_area_um2=2.3172e+06 power_mw=197.81 setup_slack_ns=0.24112
      hold_slack_ns=0.10453 ...
    SIGNOFF PASS rasbora_loc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Shift mode's worst setup is now +3.604 ns at slow, on ``scan_en`` to a falling-edge SRAM launch register of lane 6
(release 2.0: +4.798 ns on a crossing path), since ``scan_en`` is timed there. The mutant check caught 28 of 30 and
19 of 20. Two survivors are release 2.0's, whose proofs hold on this RTL (``tests/mutants/run.sh``). The third,
``received_valid_q`` stuck at 1, lets copies leave the ring side right after a ring reset. With the request flag
they restart nothing, so the locked bench does not see them, and ``tests/restart_reset`` now checks for them and
fails on that fault. The RTL comparison's proof left 1412 product bits to random runs, as in release 2.0.1.

Project checks (``make -k checks``) on the run's netlist, parasitics and supply currents:

======================= ======= ==============================================================================
Check                   Result  Figures
======================= ======= ==============================================================================
TopMetal2               PASS    no TopMetal2 shape
EM                      PASS    Metal1 0.750 of 1 mA/um, vias 0.0136 of 0.4 mA a cut, TopMetal1 0.42 of 15
Clock slew              PASS    worst 0.137 ns at slow, both modes
Clock tree              FAIL    insertion 2.815 ns, skew 0.139 ns, port groups 0.055 ns at most, but the means
                                of the 33 ``clk`` branches span 0.107 ns against 0.075 ns
Scan shift              PASS    17 chains, 14,809 flip-flops, 96 bits each arrived after its chain
Four-state              PASS    no control output unknown after reset (``out_valid`` in 24 cycles)
Late kit timing         PASS    the frozen layout under the late rules: setup +0.234 ns at slow (0.240 with the
                                kit's rules), no negative slack in 12 sessions
======================= ======= ==============================================================================

The clock tree misses the specification's target for the branch means. The branch of the core reset synchronizer
(``u_gate_reset``, 3 flops) has the latest mean, 2.804 ns, and the output stage's branch (``u_gate_output``, 408
flops) the earliest, 2.697 ns. The other 31 branches span 0.067 ns. Release 2.0's tree had 0.064 ns. The tree
builder balances sinks, not branch means, and the repair stage's trim only pulls the extremes of the sinks in, so
the spread of the means was whatever the builder left, and this netlist left more. The next layout balances them
(Clock branch means).

First sign-off of the updated kit, commit 4ff24b8
-------------------------------------------------

``signoff run signoff/rasbora_loc_eco.toml --record -j 6`` on the same clone, started at 01:24 UTC beside the tail
of the first run, passed every group up to the DRC with the kit's extra rules, which was still running when this
record was written (after 2 hours), so the run has no verdict and wrote no rows yet. Lines of its report::

    PASS  frozen       4 of 4 items passed, 1279 s
    PASS  slack        39 of 39 items passed, 2736 s
    PASS  lvs          10 of 10 items passed, 4564 s
    PASS  clocks       16 of 16 items passed, 5180 s
    PASS  power        4 of 4 items passed, 5884 s
    PASS  gatesim      22 of 22 items passed, 6033 s
    PASS  rtl          7 of 7 items passed, 6263 s
    PASS  ir           2 of 2 items passed, 6646 s
    PASS  mutants      2 of 2 items passed, 6960 s

From its timing folder: setup +0.048 ns at slow (``u_rls_engine.g_mac[2].u_mac.op_b_sum[18]``), hold +0.098 ns at
fast, shift +4.92 ns; IR drop 0.17 % at worst. The ECO's project checks on that run's outputs: TopMetal2, EM
(Metal1 0.80 of 1 mA/um, vias 0.015 of 0.4 mA), clock slew, scan shift and four-state pass; ECO changes PASS
(0.17 % beyond the replacement); the ECO equivalence against the frozen netlist passed (strict, register by
register). Two fail:

* Clock tree: branch means 0.110 ns against 0.075 ns, as on the frozen layout (insertion 2.867 ns, skew 0.145 ns).
* ECO timer table: the output hold of ``out_data`` differs by 77 ps between the ECO's timing session (+0.095 ns) and
  sign-off (+0.171 ns), with every setup endpoint within 1.2 ps. The session is the pessimistic one (cause in ECO
  timer table below).


Clock branch means
------------------

The repair stage's clock step now balances the branch means after it trims the sinks (``06ca0dd``,
``flow/trim_clock.tcl``, plan section Clock tree). It forms the branches as the clock tree check does, and while
their means span more than ``clock_branch_goal`` (0.060 ns) at slow it tries each root buffer of the earliest and of
the latest branch (the gate's first two buffer levels and the leaf that drives the gate) one size up and one size
down, keeping the resize that narrows the span of the means most without widening the sinks' span. In the layout of
``06ca0dd`` it made seven resizes, as the repair stage read them on its extraction before rerouting:

============================== ============================ ====================== =================================
Buffer                         Branch                       Cell                   Means span after (ps)
============================== ============================ ====================== =================================
``clkbuf_0__1870_``            output stage (earliest)      buf_8 to buf_4         91.3
``clkbuf_2_0_0__1874_``        core reset synchronizer      buf_8 to buf_16        76.4
                               (latest)
``clkbuf_0__1862_``            lane 8                       buf_8 to buf_4         76.1
``clkbuf_0__1866_``            lane 4                       buf_8 to buf_4         61.9
``clkbuf_0__1867_``            lane 5                       buf_8 to buf_4         60.9
``clkbuf_0__1860_``            lane 11                      buf_8 to buf_4         60.2
``clkbuf_0__1859_``            lane 2                       buf_8 to buf_4         59.7
============================== ============================ ====================== =================================

It started from 106.8 ps, and the sinks' span went from 139.2 to 128.4 ps. The 16 touched nets were routed again.
The final stage then gave setup +0.240 ns at slow and hold +0.107 ns at fast, with no overflow, no router DRC marker
and no antenna violation. ``final.def`` is ``12382a6f`` (the previous layout's ``8e8512f9`` plus these eight resizes:
the sink trim's one and the seven above), built alike on two clean checkouts. The pins, SRAMs, outline and straps
are untouched.

Read before sign-off with the clock tree check on OpenROAD's extraction of ``final.def`` (slow, the kit's rules
times 1.12), the means span 0.060 ns (output stage 2.766 ns, core reset synchronizer 2.789 ns), the skew is
0.129 ns and the insertion 2.815 ns. On the ECO's ``eco.def`` (``d3e85026``) with the late rules: 0.064, 0.142 and
2.866 ns.

The ECO of this layout (``make eco``): 23,130 banned cells replaced by 46,253, 221 cells added and 1 resized beyond
the replacement (0.14 % of 161,397), no macro moved, no banned cell left; ``make eco-timing`` PASS with setup
+0.045 ns at slow and hold +0.098 ns at fast under the late rules (12 sessions).

ECO timer table
---------------

The 77 ps on ``out_data`` come from the two timers, not from the layout. With sign-off's own SPEF of the fast corner
of ``696574f0`` loaded into each timer alone, both chose a lane register near the mean clock arrival as the port
budgets' reference pin (clock arrival 1.10 ns early, 1.22 ns late) and both read the data at ``out_data[19]`` at
1.32 ns. The layout tool's timer captures the output's hold check at the reference pin's late arrival, with 0.04 ns
of reconvergence credit, and required 1.23 ns; sign-off's OpenSTA captures it at the early arrival and required
1.15 ns: +0.09 against +0.17 ns. The input port ``ref_data[5]`` agreed within 0.1 ps. The ECO's repair and timing
sessions therefore read output hold up to about 0.08 ns more pessimistic than sign-off, which is on the safe side.
In ``06ca0dd``'s layout the output stage's branch is 0.069 ns later at slow (2.766 against 2.697 ns on the frozen
layout), and no output is among the ten worst hold endpoints of the ECO's session at fast with the late rules
(worst ``u_input_stage.rx_data_q[353]`` at +0.0978 ns). The cause is also described in ``tools/README.rst``.

Sign-off of the installed kit, commit 06ca0dd
---------------------------------------------

A clean clone of ``06ca0dd`` built both databases to GDS (8 layout threads) and ran ``signoff run
signoff/rasbora_loc.toml --record -j 6`` from 07:37 UTC on 2026-12-27, then ``make -k checks``. The run took 239
minutes with the kit's extra DRC rules, beside the updated kit's runs and a CI dry run. Lines of its report::

    PASS  equiv        6 of 6 items passed, 300 s
    PASS  crossings    8 of 8 items passed, 1152 s
    PASS  bench        15 of 15 items passed, 3629 s
    PASS  lvs          10 of 10 items passed, 4958 s
    PASS  power        4 of 4 items passed, 6222 s
    PASS  coverage     3 of 3 items passed, 6296 s
    PASS  slack        39 of 39 items passed, 6323 s
    PASS  clocks       16 of 16 items passed, 7900 s
    PASS  constrained  19 of 19 items passed, 7900 s
    PASS  ir           2 of 2 items passed, 9719 s
    PASS  mutants      2 of 2 items passed, 10392 s
    PASS  rtl          7 of 7 items passed, 12091 s
            note: not a full proof: 1412 of 46953 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 14330 s
            note: density was not checked
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=1.4323e+05 cell_area_um2=2.3172e+06 power_mw=197.78 setup_slack_ns=0.24112
      hold_slack_ns=0.10747 ...
    SIGNOFF PASS rasbora_loc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From its timing folder: setup +0.241 ns at slow and hold +0.107 ns at fast in functional mode, shift setup
+3.592 ns at slow. IR drop 0.20 % (2.44 mV) on VDD and 0.16 % (1.95 mV) on VSS. Coverage 99.2 % of lines and
97.7 % of branches; the mutant check caught 28 of 30 and 19 of 20, with the three survivors of the first run. The
rows of ``rasbora_loc`` in ``runs/signoff.csv`` are this run's.

Project checks (``make -k checks``) on the run's netlist, parasitics and supply currents:

======================= ======= ==============================================================================
Check                   Result  Figures
======================= ======= ==============================================================================
TopMetal2               PASS    no TopMetal2 shape
EM                      PASS    Metal1 0.750 of 1 mA/um, vias 0.0136 of 0.4 mA a cut, TopMetal1 0.42 of 15
Clock slew              PASS    worst 0.139 ns at slow (``clkbuf_2_0_0__1870_/A``), both modes
Clock tree              PASS    slow: insertion 2.815 ns, skew 0.129 ns, means of the 33 ``clk`` branches
                                0.060 ns (output stage 2.766, core reset synchronizer 2.789 ns), port groups
                                0.055 ns at most
Scan shift              PASS    17 chains, 14,809 flip-flops, 96 bits each arrived after its chain
Four-state              PASS    no control output unknown after reset
Late kit timing         PASS    12 sessions, none with negative slack: setup +0.234 ns at slow under the late
                                rules (+0.240 ns with the kit's), shift +2.894 ns (+3.592 ns), hold +0.110 ns at
                                fast (+0.108 ns); 23,130 banned cells in the frozen layout
======================= ======= ==============================================================================

The late kit timing check did not end before the stop of the session that ran the others. It ran alone on the same
clone (``make check-late-kit-timing``, 8 threads) from 13:35 to 13:58 UTC on 2026-12-27, on the same ``final.odb``.

Sign-off of the updated kit, commit 06ca0dd
-------------------------------------------

Two earlier runs of ``signoff run signoff/rasbora_loc_eco.toml`` on a copy of the same clone gave no verdict. The
first (``--record -j 6``, from 07:57 UTC on 2026-12-27 beside the installed kit's run) was stopped by the kernel for
lack of memory at 08:48 UTC: its sign-off process held 14.2 GB and the installed kit's 11 GB, beside several DRC
processes of about 5 GB each, on a machine of 47 GB. The second (``--record -j 8 --only`` every group but ``drc``,
from 10:43 UTC) had passed 19 groups when the session's stop ended it. Against that run's timing group the ECO timer
table passed.

The whole run then ran alone on the same copy, fast-forwarded to ``6bad995`` (documents only since ``06ca0dd``;
nothing was rebuilt, ``eco.def`` ``d3e85026``): ``signoff run signoff/rasbora_loc_eco.toml --record -j 6`` from
13:35 to 16:23 UTC on 2026-12-27 (168 minutes, with the kit's extra DRC rules), then ``make eco-checks``. Lines of
its report::

    PASS  frozen       4 of 4 items passed, 1080 s
    PASS  equiv        6 of 6 items passed, 2427 s
    PASS  lvs          10 of 10 items passed, 2990 s
    PASS  crossings    8 of 8 items passed, 4745 s
    PASS  bench        15 of 15 items passed, 6236 s
    PASS  power        4 of 4 items passed, 6321 s
    PASS  slack        39 of 39 items passed, 7372 s
    PASS  corners      17 of 17 items passed, 7376 s
    PASS  coverage     3 of 3 items passed, 7384 s
    PASS  rtl          7 of 7 items passed, 8280 s
            note: not a full proof: 1415 of 46953 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 8530 s
    PASS  clocks       16 of 16 items passed, 8758 s
    PASS  routing      6 of 6 items passed, 8879 s
    PASS  gatesim      22 of 22 items passed, 8897 s
    PASS  mutants      2 of 2 items passed, 9346 s
    PASS  drc          3 of 3 items passed, 10034 s
            note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rasbora_loc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

From its report: setup +0.045 ns at slow (+0.044789) and hold +0.098 ns at fast (+0.097614) in functional mode,
shift setup +2.786 ns at slow; IR drop 0.19 % (2.31 mV) at worst; power 205.3 mW at the workload; 46,474 cells
added, 23,130 removed and 1 resized against the frozen layout; coverage 99.2 % of lines and 97.7 % of branches, the
mutant check 28 of 30 and 19 of 20 with the installed kit's three survivors; no router or DRC violation. The rows of
``rasbora_loc_eco`` in ``runs/signoff.csv`` are this run's.

The ECO's project checks (``make eco-checks``) on the run's netlist, parasitics and supply currents, with the late
kit's technology LEF and cell Liberty:

======================= ======= ==============================================================================
Check                   Result  Figures
======================= ======= ==============================================================================
TopMetal2               PASS    no TopMetal2 shape
EM                      PASS    Metal1 0.801 of 1 mA/um, vias 0.0154 of 0.4 mA a cut, TopMetal1 0.45 of 15
Clock slew              PASS    worst 0.148 ns at slow (``clkbuf_2_0_0__1870_/A``), both modes
Clock tree              PASS    slow: insertion 2.866 ns, skew 0.142 ns, means of the 33 ``clk`` branches
                                0.064 ns, port groups 0.055 ns at most; typical 0.051 ns and fast 0.068 ns of
                                branch means
Scan shift              PASS    17 chains, 14,809 flip-flops, 96 bits each arrived after its chain
Four-state              PASS    no control output unknown after reset
ECO changes             PASS    23,130 banned cells replaced by 46,253; 221 buffers added and 1 resized, 0.14 %
                                of 161,397 frozen cells (3 % allowed); no other cell moved
ECO timer table         PASS    the ten worst setup endpoints within 1.2 ps and the ten worst hold endpoints
                                within 0.2 ps of sign-off (worst hold ``u_input_stage.rx_data_q[353]``,
                                +0.0976 ns in sign-off)
======================= ======= ==============================================================================

Before sign-off (runs of the morning of 2026-12-27 on the same copy): ``make eco-timing`` PASS (setup +0.045 ns at slow and hold
+0.098 ns at fast under the late rules, no negative slack in 12 sessions), ``make eco-equiv`` PASS (strict, register
by register against the frozen netlist), ``make check-eco-views`` PASS (port times within 6.5, 2.4 and 1.7 ps of the
layout at slow, typical and fast).

Release run
-----------

A clean clone of ``6bad995`` with an empty ``build/`` built both databases to GDS (8 layout threads) from 13:40 to
14:19 UTC on 2026-12-27: ``final.def`` ``12382a6f`` and ``eco.def`` ``d3e85026``, the third build of this layout
with the same two DEFs. The clone was then fast-forwarded (documents, records and ``runs/signoff.csv`` only; nothing
was rebuilt) and ran the parts of ``make signoff SIGNOFF_FLAGS=--release`` one after the other.

A first start of the installed kit's release sign-off at 14:22 UTC, beside the updated kit's recording run, was
stopped by the kernel for memory at 15:45 UTC (its sign-off process held 9.8 GB, the recording run's 14 GB and its
DRC processes with the extra rules about 14 GB). It is not counted.

Installed kit, at ``e0a5fb3``: ``signoff run signoff/rasbora_loc.toml --release -j 6`` from 16:23 to 17:38 UTC,
alone, then ``make -k checks``. Lines of its report::

    PASS  crossings    8 of 8 items passed, 882 s
    PASS  lvs          10 of 10 items passed, 2290 s
    PASS  drc          3 of 3 items passed, 2929 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  bench        15 of 15 items passed, 2933 s
    PASS  coverage     3 of 3 items passed, 3299 s
    PASS  slack        39 of 39 items passed, 3314 s
    PASS  power        4 of 4 items passed, 3426 s
    PASS  rtl          7 of 7 items passed, 3744 s
            note: not a full proof: 1412 of 46953 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 3970 s
    PASS  mutants      2 of 2 items passed, 4210 s
    PASS  clocks       16 of 16 items passed, 4483 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=2.3172e+06 wire_length_um=8.9803e+06 power_mw=197.78 period_ns=6.25
      setup_slack_ns=0.24112 hold_slack_ns=0.10747 ...
    SIGNOFF PASS rasbora_loc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the figures with the recording run's rows of ``runs/signoff.csv`` and passed (18 of 18
items); setup, hold, power, cell area and wire length are the recording run's to the digits shown.

The project's checks (``make -k checks``, 17:38 to 18:00 UTC) on the release run's netlist, parasitics and supply
currents all passed with the recording run's figures: TopMetal2 (no shape), EM (Metal1 0.750 of 1 mA/um), clock
slew (0.139 ns worst at slow), clock tree (slow: insertion 2.815 ns, skew 0.129 ns, branch means 0.060 ns, out
group 2.766 ns; typical and fast means 0.050 and 0.071 ns), scan shift (17 chains), four-state, and late kit timing
(no negative slack in 12 sessions, setup +0.234 ns at slow under the late rules). Then ``make eco-timing
eco-equiv`` (to 18:10 UTC) passed: setup +0.045 ns at slow and hold +0.098 ns at fast under the late rules, and the
strict equivalence of the ECO's netlist with the frozen one, register by register.

Updated kit, at ``bb8a17a`` (the commit with the ECO's rows): ``signoff run signoff/rasbora_loc_eco.toml --release
-j 6`` from 17:38 to 18:55 UTC, beside the installed kit's checks and ECO timing, then ``make eco-checks``. Lines of
its report::

    PASS  frozen       4 of 4 items passed, 975 s
    PASS  lvs          10 of 10 items passed, 2577 s
    PASS  slack        39 of 39 items passed, 3120 s
    PASS  corners      17 of 17 items passed, 3122 s
    PASS  drc          3 of 3 items passed, 3662 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed, 4087 s
    PASS  clocks       16 of 16 items passed, 4127 s
    PASS  mutants      2 of 2 items passed, 4167 s
    PASS  rtl          7 of 7 items passed, 4557 s
            note: not a full proof: 1415 of 46953 compare points rest on 20000 random cycles
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=2.4906e+06 wire_length_um=9.5196e+06 power_mw=205.33 period_ns=6.25
      setup_slack_ns=0.044789 hold_slack_ns=0.097614 ...
    SIGNOFF PASS rasbora_loc_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compared the figures with the recording run's rows and passed (19 of 19 items).

``make eco-checks`` (18:55 to 19:09 UTC) on the release run's outputs passed every check with the recording run's
figures: TopMetal2, EM, clock slew, clock tree (slow: insertion 2.866 ns, skew 0.142 ns, branch means 0.064 ns),
scan shift, four-state, ECO changes (0.14 %) and the ECO timer table (within 1.2 ps).

What is open
------------

Nothing of this release's sign-off. The misses and open items of the block are in the README (What is open) and
the pending list.
