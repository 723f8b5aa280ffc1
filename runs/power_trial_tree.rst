Clock tree trial of the power recovery
======================================

The trial RTL (commit ``41008f0`` on the branch ``power-trial``, not merged into main)  puts the 159 word gates of the power recovery plan (Power recovery for release 2.1,
section Gates) beside release 2.0.1's 33 unit gates, 192 gates in all. Each word gate is a ``clock_gate`` on the
ungated clock with ``scan_en`` as test input. The locked bench passes on this RTL in all 11 runs (sign-off's
``design`` and ``bench`` groups, 523 s) and the six-lane bench passes. We laid it out once with the unchanged flow
(``make final THREADS=8``, 5.5 min) and judged the layout against the tree targets of the specification
(Rasbora-LOC specification, section Tree targets), the area cap and the power aim. The tree misses its targets, and
the power comes to 157.53 mW, 0.23 mW above the 20 % aim.

Gates
-----

==================================== ===== ===== ================================================
Words                                Gates Bits  Open, % of the workload's cycles
==================================== ===== ===== ================================================
lane weight taps, both parts         48    2,304 5.6
lane older-tap sums                  12    1,056 33.9
lane error, scaled and update error  36    1,152 11.3, 5.6 and 2.8
profile stage difference and data    12    792   5.6
profile stage bin 0, request data    24    768   2.2 and 3.6
profile stage launch data            12    384   3.6
RLS P matrix                         8     384   6.8 (9.6 for the second diagonal pair)
RLS pi, pi / lambda, internal gain   6     544   2.8
RLS gain output                      1     144   4.0
unit gates (lane, profile, others)   33          100.0
==================================== ===== ===== ================================================

The RLS rows cover 1,072 bits with 15 gates, against the plan's estimate of about 1,400 bits and 20 gates. The
accumulators, ``s_partial`` and the reciprocal's input stay on the RLS unit gate.

Figures
-------

Release 2.0's figures come from its release run and from the record Clock gates in place of hold multiplexers
(section Runs). The trial's
tree figures are at slow from ``scripts/check_clock_tree.tcl``, its slack is the flow's final stage on the
extraction that sign-off makes, and its power is sign-off's ``power`` group on the trial's ``final.def``.

=========================================== ============= ============= ==========
Figure                                      Release 2.0   Trial         Target
=========================================== ============= ============= ==========
clock gates (word gates)                    33 (0)        192 (159)
gate branches                               33            192
lockup latches                              44            209           about 200
clk skew, ns                                0.133         0.189         0.15
spread of the branch means, ns              0.064         0.126         0.075
port groups, worst skew, ns                 0.063 (rx)    0.110 (out)   0.10
clk insertion, ns                           3.046         3.302         3.75
setup WNS at slow, ns                       +0.236        +0.176        0
hold WNS at fast, ns                        +0.101        +0.097        0
cell area, final, mm2                       2.315         2.291         2.338
power at the workload, mW                   196.60        157.53        157.3
=========================================== ============= ============= ==========

The other port groups read 0.073 ns (rx, ref and chirp inputs), 0.035 ns (bus inputs) and 0.023 ns (bus outputs).
The typical and fast corners carry no bar. There the branch means span 0.096 and 0.069 ns. Scan shift passes on
the final netlist (``make check-scan``, 17 chains, 14,802 flops, every bit arrived).

Power by group, mW at the workload:

================== =========== ====== ======
Group              Release 2.0 Trial  Change
================== =========== ====== ======
clock network      44.50       29.60  -14.90
registers          100.92      70.64  -30.28
logic              50.73       56.83  +6.10
SRAMs              0.45        0.45   0.00
all                196.60      157.53 -39.07
================== =========== ====== ======

By unit, with the clock buffers whose every sink lies in the unit, the lanes fall from 101.84 to 85.17 mW, the
profile stages from 27.23 to 12.41 mW and the RLS engine from 37.78 to 30.40 mW. The tree's leaf buffers fall from
28.52 to 16.65 mW and the buffers between the gates and the leaves from 14.13 to 7.19 mW, while the trunk that
reaches the 192 gates grows from 1.61 to 5.02 mW (261 buffers against 71). The logic grows by 6.10 mW, of which
5.19 mW is in the lanes (2.71 mW of it in cells that the layout added) and 1.40 mW in the bus corridor's buffers.
We did not trace that growth further. The saving is 39.07 mW (19.9 %) against the plan's expected 51 mW, which
would have left 11 mW to spare.

Area after routing is 0.024 mm2 below release 2.0. Synthesis gives 1.896 mm2 against 1.938 mm2, since the hold
selectors of the gated words go. The tree's buffers and inverters take 0.054 mm2 (0.049 mm2 in release 2.0), the
192 gates 0.006 mm2 and the lockup latches 0.008 mm2. The area table counts the 47 inverter copies that the tree
builder made in the profile stages' inverted clocks as clock gate copies, so its clock gate row reads 239 cells.

Clock tree
----------

The check at slow::

    check_clock_tree: FAIL slow: clk skew 0.189 ns over 0.150 ns; clk branch mean skew 0.126 ns over 0.075 ns;
      out outputs skew 0.110 ns over 0.100 ns

We took every sink's arrival from the same session and traced each gate's tree in ``final.v``. The spread of the
branch means does not come from the causes that the plan names:

* Levels below the gate. Of the 159 word gates, 119 have two levels below them and 40 have three, and the unit
  gates have two to seven. The builder makes up the difference above the gates (path depth 21 to 24 everywhere),
  and the means do not follow the depth (3.224 ns with two levels, 3.231 ns with three and 3.220 ns with four).
* Gate placement. The word gates stand 14 um (median) from the centre of their flops. Only ``u_gate_pi_last`` is
  further off (197 um), and its branch lies in the middle (3.231 ns). Of the unit gates, lane 11's canceller gate
  stands 164 um off and its branch is among the earliest (3.186 ns), but lane 5's, 39 um off, is as early (3.184 ns).
* Routing. The builder's own estimate already spread the means over 0.127 ns at the clock tree stage, and the routed
  means follow it (correlation 0.76). Routing moved single branches by -25 to +48 ps.

So the spread is the builder's balance across 192 small branches, a few tens of ps each way. Branches of one kind
scatter as widely as the whole set. The 48 weight branches span 0.071 ns, and the 12 launch data branches, which
run on the inverted clock, span 0.121 ns and hold both the earliest branch (lane 5, 3.157 ns) and one of the latest
(lane 1, 3.279 ns). No kind of gate sets the spread on its own. Without the launch branches it is still 0.108 ns.
The middle 90 % of the branches lie within 0.073 ns, and the tails on both sides make the miss.

The skew adds the lockup latches. The builder gives each latch a leaf buffer of its own (195 alone, 14 in pairs), so
the latches come 54 ps before their branch's mean (median) and are 57 of the 100 sinks before 3.150 ns. The earliest
sink is ``scan_lockup_11_9``. The flops alone span 0.169 ns, which also misses. The repair stage's trim made one
resize and stopped (span 189.0 to 188.8 ps), because no single leaf at either end narrows a spread that is this
wide. The out outputs group is the output stage's branch, whose 409 sinks span 0.110 ns under six levels.

Neither fix that the plan offers fits these figures, since every gate already has its flops around it and the
builder already balances the depth. We therefore made no second run.

How the tree was judged
-----------------------

Sign-off's ``power`` group keeps the typical corner's parasitics only, and ``make check-clock-tree`` needs all
three. The
slow and fast parasitics came from ``scripts/extract_spef.tcl`` on the power run's ``layout/final.def`` with the
flow's corner rules (``build/rc/max.rules`` and ``min.rules``), and the typical one from the power run. The check
then read them through a folder laid out as a sign-off run's::

    make check-clock-tree SIGNOFF_OUT=build/tree_check CHECKS=build/checks_tree

The same extraction in the flow's repair stage spread release 2.0's clk sinks over 0.1329 ns, where sign-off's
check read 0.133 ns, so we take the figures as sign-off's. The power tables came from::

    signoff run signoff/rasbora_loc.toml --only power --out build/so_power -j 4    # 880 s
    make power-groups SIGNOFF_OUT=build/so_power CHECKS=build/checks
    make power-table POWER_RUN=build/so_power CHECKS=build/checks

Not run or not met
------------------

* The tree targets at slow: skew, branch means and the out outputs group.
* The 20 % power aim, missed by 0.23 mW. The calibration case and ``make power-shift`` were not run on the trial.
* No equivalence check, no sign-off timing groups (the slack figures are the flow's), no DRC or LVS deck, and no
  gate-level simulation beyond the activity run of the power group.
* The specification's sections Clocks, Clock gating, Profile stage and Scan still describe 33 gates.
* The new bench test of the plan's section Test (enables at the edges of their slots) is not written.

Next
----

The data points at the balance between branches, not at the branches themselves. We would try, one at a time:

* a step after the tree that resizes the root buffers of the earliest and of the latest branches, as
  ``scripts/clock_balance.tcl`` does for the earliest ones in the late kit ECO, with enough steps for about 20
  branches on each side;
* each lockup latch on a leaf shared with flops of its branch, or on a smaller leaf buffer, which takes up to
  54 ps off the early end of the skew.

The power aim needs about 1 mW more. That could come from the logic growth in the lanes once it is understood, or
from the RLS words that the list left out.
