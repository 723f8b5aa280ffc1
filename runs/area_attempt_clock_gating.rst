Clock gates in place of hold multiplexers
=========================================

The area table of release 1.1 (Area of release 1.1, section Budget) counts 11,950 ``sg13g2_a22oi_1`` outside the
datapath cones, most of them two-way selectors that hold a register (weights, older-tap sums, P matrix, gain).
Synthesis can turn such an enable into a clock gate, ``sg13g2_slgcp_1`` as in ``rtl/clock_gate.sv``, so that the
selector goes. We tried that on release 2.0 (commit ``f0a289c``) with the full flow, and measured area, timing, scan
and the clock tree check at slow on the flow's own extraction. Nothing in ``rtl/`` or the constraints changed. The
changes to the synthesis script and the constraints that synthesis read stayed out of the repository.

Test input of the new gates
---------------------------

Synthesis ties the SCE pin of every gate that it adds to a tie-low cell, so the registers behind it would not shift.
For these runs, the scan swap (``flow/scan_swap.tcl``) moved the SCE pin of every ``sg13g2_slgcp_1`` that is not on
``scan_en`` to ``scan_en`` and removed the tie cells and buffers left without loads. The floorplan log of the
largest run::

    clock gates: 1763 test inputs moved to scan_en, 117 cells without loads removed

``make check-scan`` passed on every final netlist (17 chains, every bit arrived). The same check on a copy of the
first run's final netlist with the 65 new SCE pins tied low failed with 329 bits lost or inverted, so the check sees
a gate that stays shut in shift mode.

What synthesis gates
--------------------

With the release constraints, synthesis gated only 309 register bits (65 gates), mostly the RLS accumulators and the
ring-clock registers, and no register of the canceller lane. The lane synthesized on its own gets 103 gates for 483
of its 584 register bits, and its area falls from 83,887 to 77,895 um2 (7 %). In the whole design, the lane is built
once for its twelve places, and its enables were taken only when synthesis read constraints in which the reset ports
(``rst_n``, ``ring_rst_n``) were timed as plain inputs in place of their maximum-delay exception, and ``scan_en`` and
``scan_mode`` had input delays. Dropping only the exception, only the case analysis, or adding only the input delays
gated nothing more. Keeping the hierarchy or not, the register policy and the resets as ideal nets made no difference.
Runs 2 and 3 below use such constraints for synthesis alone. The layout timed the release constraints as ever.

Runs
----

Run 1 is the release synthesis with gating. Run 2 adds the constraints above, and run 3 also gates only enables of
16 bits or more. Area from the growth report, timing from the flow's routed repair, clock tree from the check:

==================================== ============ ============ ============ ============
Figure                               Release 2.0  Run 1        Run 2        Run 3
==================================== ============ ============ ============ ============
gates added by synthesis             0            65           1,763        1,006
register bits behind them            0            309          8,293        7,956
synthesis, mm2                       1.939        1.931        1.838        1.831
clock tree stage, mm2                2.301        2.305        2.384        2.281
final, mm2                           2.315        2.319        2.401        2.303
setup WNS at slow, ns                +0.236       +0.239       +0.103       +0.164
hold WNS at fast, ns                 +0.101       +0.113       +0.097       +0.104
clk insertion, ns (target 3.75)      3.046        2.811        3.296        3.721
clk skew, ns (0.15)                  0.133        0.196        0.262        0.327
gate branches                        33           93           1,792        1,035
branch means span, ns (0.075)        0.064        0.112        0.193        0.184
clock tree check                     PASS         FAIL         FAIL         FAIL
scan shift                           PASS         PASS         PASS         PASS
==================================== ============ ============ ============ ============

Where the area goes, in mm2 after routing, from the area table:

==================================== ============ ============ ============
Class                                Release 2.0  Run 2        Run 3
==================================== ============ ============ ============
other logic                          0.627        0.524        0.531
adders and operand selection         0.506        0.472        0.470
scan swap and lockup latches         0.217        0.282        0.254
lockup latches, cells                88           3,612        2,104
clock tree buffers and inverters     0.049        0.163        0.110
clock gates                          0.001        0.056        0.032
hold cells                           0.010        0.013        0.016
buffers of placement and repair      0.105        0.097        0.099
all                                  2.315        2.401        2.303
==================================== ============ ============ ============

The selectors do go: other logic, adders and operand selection fall by 0.13 to 0.14 mm2. The gates take it back in
three places. Every gate is a branch that the tree builds with its own buffers, so the tree grows from 0.049 to
0.110 mm2 (run 3). The scan chains are grouped by clock gate (Rasbora-LOC specification, section Scan), and each
passage from one gate's flops to another's needs a lockup latch, 2,104 of them in run 3. The gates themselves add
0.032 mm2. Run 2, with a gate for every four or five bits, ends 0.086 mm2 above the release. Run 3 ends 0.012 mm2
below it.

Clock tree
----------

None of the runs meets the tree targets (Rasbora-LOC specification, section Tree targets). The check of run 3::

    check_clock_tree: FAIL slow: clk skew 0.327 ns over 0.150 ns; clk branch mean skew 0.184 ns over 0.075 ns;
      rx, ref, chirp inputs skew 0.119 ns over 0.100 ns

The tree builder balances the 33 gate branches of the release within 0.064 ns, but not a thousand small ones, and
the routed repair's trim cannot pull a spread of 0.33 ns back with single resizes. The earliest sinks are lockup
latches. The insertion delay of run 3 (3.721 ns) is at the edge of its target. Setup holds in every run.

Result
------

Clock gating removes the hold selectors, but the tree and the scan lockups cost nearly as much, and the best run
saves 0.012 mm2 after routing, far from the 0.3 mm2 still open. It breaks the clock tree targets, and it needs
synthesis constraints that differ from sign-off's for the resets and the scan ports. It goes into no release. A later
attempt would need gates that hold whole words (fewer and larger branches), a scan order that does not cut chains at
every gate, and a tree that balances many small branches.

Not checked
-----------

No equivalence check was run on these netlists, and no sign-off run was made, so the slack figures are the flow's
own. The gates were checked for shift only, not for capture in scan mode or for the timing of their enables in
sign-off's shift mode. Power was not measured. Each setting was laid out once.
