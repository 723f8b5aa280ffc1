Late kit ECO on the closure layout
==================================

The late kit update of the specification bans ``sg13g2_mux4_1``, ``sg13g2_a22oi_1``, ``sg13g2_a221oi_1`` and the two
longer delay cells, and raises the capacitance of Metal1 to Metal5 by 10 %. ``make eco`` applies it to the frozen
routed database of the closure layout (commit ``9bce096``, the same DEF at ``5a546c1``, on which the closure
sign-off ran). The ECO's DEF is identical in every build of this record (same checksum in three builds).

ECO run
-------

Lines of the ECO's summary (``build/rasbora_loc_eco/reports/eco/eco_summary.rpt``)::

    frozen: hold WNS 0.084 ns, TNS 0.00 ns (fast); setup WNS 0.203 ns, TNS 0.00 ns (slow);
    replaced: 4 kinds, 46505 new cells for 23285 banned ones (sg13g2_a22oi_1 20487 sg13g2_a221oi_1 2116
      sg13g2_dlygate4sd3_1 617 sg13g2_dlygate4sd2_1 65)
    replaced: hold WNS 0.049 ns, TNS 0.00 ns (fast); setup WNS -0.171 ns, TNS -0.30 ns (slow);
    antenna violations: 0
    router DRC violations: 0
    unrouted nets: 0
    changes beyond the replacement: 82 added, 0 removed, 4 resized, 0.05 % of 184384 frozen cells
    banned cells left: 0
    macros moved or changed: 0 of 12
    eco: hold WNS 0.091 ns, TNS 0.00 ns (fast); setup WNS 0.031 ns, TNS 0.00 ns (slow);

The slack figures are the router's extraction with the late rules (slow with the capacitance times 1.12, fast times
0.88). The replacement alone left setup at -0.171 ns, on the multipliers' partial products, where an AND-OR-invert
cell became two cells; the routed repair took that back to +0.031 ns with four resized cells, and added 82 hold
buffers.

No banned cell is left: ``scripts/count_banned.py --limit 0`` counts 0 of 370,561 instances in ``eco.def`` and 0
of 207,691 in ``eco.v``. ``make eco-equiv`` proves ``eco.v`` equal to the frozen ``final.v`` register by register
(strict mode, ``scan_en`` held at 0), and ``final.v`` is proven equal to the RTL by ``make equiv``.

The ECO's hand-off views (``make eco-views``) pass their read-back check (``make check-eco-views``): 1419 pins,
16,956 port times within 6.4 ps of the extracted ECO, and the views' own timing of the ECO on the late rules reads
setup +0.031 ns at slow and hold +0.092 ns at fast.

Changes beyond the replacement
------------------------------

``make eco-changes`` counts them again from the two DEFs (``scripts/eco_changes.py``, rule in the specification,
section Replacements and other changes)::

    eco_changes: replacement: 23285 banned cells by 46505 new cells (2116 sg13g2_a221oi_1, 20487 sg13g2_a22oi_1,
      65 sg13g2_dlygate4sd2_1, 617 sg13g2_dlygate4sd3_1)
    eco_changes: other changes: 83 added, 0 removed, 4 resized, 0.05 % of 184384 frozen standard cells (limit 3 %)
    eco_changes: added: 63 sg13g2_buf_1, 11 sg13g2_buf_2, 8 sg13g2_buf_4, 1 sg13g2_antennanp

The ECO script's own count is one lower: it starts counting after the incremental global route, in which the router
inserted one antenna diode. The independent count is the one that holds the 3 % bound. The count script is seen to
fail on planted faults (``tests/eco_changes``: extra resized cells, wrongly named replacement cells, a banned cell
left, a truncated or missing DEF).

Hold without the longer delay cells
-----------------------------------

The ECO added 82 hold buffers (63 ``sg13g2_buf_1``, 11 ``sg13g2_buf_2``, 8 ``sg13g2_buf_4``), all on input ports
whose delay cell became the shorter ``sg13g2_dlygate4sd1_1``: 78 on 59 ``rx_data`` and ``rx_valid`` bits into the
input stage, and 4 on ``bus_in_data`` bits into the bus's north registers. In the frozen layout 61 of these ends had
a ``sg13g2_dlygate4sd2_1`` and 2 a ``sg13g2_dlygate4sd3_1``. ``make eco-report`` lists every end.

========= ======== ============== ============
Corner    Rules    Frozen hold    ECO hold
========= ======== ============== ============
fast      nominal  +0.082 ns      +0.087 ns
fast      late     +0.084 ns      +0.092 ns
typical   nominal  +0.154 ns      +0.178 ns
typical   late     +0.158 ns      +0.177 ns
========= ======== ============== ============

Both modes give the same figures. They come from the timing sessions of ``make eco-timing`` and
``make check-late-kit-timing`` on the router's extraction.

Project checks on the ECO
-------------------------

``make eco-checks`` runs the project's checks on the ECO's netlist, DEF and GDS with the late technology LEF and
cell Liberty, and on the parasitics and supply currents of the ECO's own sign-off run. A first run used a partial
sign-off run (parasitics, power and drop only) on the same ECO database:

======================= ======= ==============================================================================
Check                   Result  Figures
======================= ======= ==============================================================================
TopMetal2               PASS    no TopMetal2 shape, no TM2.bR violation
Electromigration        PASS    Metal1 0.592 of 1 mA/um, TopMetal1 0.465 of 15, Via1 to Via4 0.015 of 0.4 mA a
                                cut, TopVia1 0.038 of 1.4
Clock slew              PASS    25,020 clock pins; worst 0.141 ns at slow, 0.094 typical, 0.069 fast
Clock tree              FAIL    slow: clk skew 0.153 ns over 0.150 ns; insertion 2.408 ns, branch means 0.071 ns,
                                port groups 0.055 ns at most, utilization 70.5 %; typical and fast pass
Scan shift              PASS    17 chains, 18,393 scan flip-flops
Four-state              PASS    no control output unknown after reset
Changes                 PASS    0.05 %
======================= ======= ==============================================================================

The clock tree is kept as frozen (``[frozen] keep`` holds ``clock_tree``), and the late kit's 10 % of extra wire
capacitance slows every clock wire. The latest sink (``u_bus_pipe.south_data_q[58]``, at the south edge) moves
further than the earliest (an SRAM clock pin of lane 3), and the skew goes 3 ps over the target. This miss is listed.

Against the closure run's own check on the frozen layout (sign-off parasitics, skew 0.120 ns), every branch of the
tree arrives later under the late kit, by different amounts:

================================================ ==================== ====================
Branches                                         Shift of the mean    Mean, ECO
================================================ ==================== ====================
``u_gate_bus`` (bus registers, north and south)  +0.074 ns            2.367 ns
lane gates (``g_lane[*].u_gate_lane``)           +0.056 to +0.069 ns  2.303 to 2.348 ns
profile gates in the SRAM columns                +0.036 to +0.054 ns  2.296 to 2.328 ns
``u_gate_status``, ``u_gate_config``             +0.034, +0.042 ns    2.303, 2.324 ns
================================================ ==================== ====================

The branches with the longest clock wires, out to the bus registers at the south edge and along the lane strips,
slow the most, and the branches into the SRAM columns the least. The frozen tree's 30 ps of margin on the skew is
not enough for that spread. Two fixes act on this cause and are left for the next ECO round: a spacing rule on the
clock nets of the bus and lane branches, rerouted by the ECO (the tree's cells, places and sinks, which the
``[frozen]`` table keeps, stay as they are), or a frozen tree built with more margin.

The first of these was tried by hand on the ECO database, outside the flow, on the 95 clock nets below
``u_gate_bus``, with the router's extraction at slow (late rules, capacitance times 1.12):

============================================== ========== ============ =====================
ECO database                                   clk skew   branch means ``u_gate_bus`` mean
============================================== ========== ============ =====================
as built                                       0.116 ns   0.049 ns     2.270 ns
double spacing on the bus branch, rerouted     0.177 ns   0.090 ns     2.311 ns
double width and spacing, rerouted             0.210 ns   0.123 ns     2.344 ns
============================================== ========== ============ =====================

Both rerouted branches came out later, not earlier: the rerouted nets took longer paths around the wires already
in place, and 997 um of them had to taper to the pins. Neither is in the ECO. The table also shows that the router's
extraction reads the ECO's skew at 0.116 ns, where the sign-off extraction reads 0.153 ns. On the frozen layout the
two agreed within 4 ps (0.116 and 0.120 ns). A clock net at the bus registers carries 0.078 pF in the sign-off
extraction and 0.074 pF in the router's, so the difference lies in the extraction of the late kit and is to be
found before the next attempt.

ECO sign-off run
----------------

The same ``make signoff`` on a clean checkout of ``5a546c1`` that signed off the frozen layout went on to
``eco-timing`` (no negative slack under the late rules), ``eco-equiv`` (strict pass) and the ECO's own sign-off run
with the late kit's LEF, Liberty and rules, which took 111 minutes. Lines of its report::

    PASS  slack        39 of 39 items passed, 1433 s
    PASS  frozen       4 of 4 items passed, 2930 s
    PASS  ir           2 of 2 items passed, 5080 s
    PASS  drc          3 of 3 items passed, 6670 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=2.9069e+06 wire_length_um=1.0455e+07 power_mw=258.54 period_ns=6.25
      setup_slack_ns=0.091575 hold_slack_ns=0.079066 timed_endpoints=80424 ... eco_cells_changed=69876
    SIGNOFF PASS rasbora_loc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes in pins, pin order, outline and the clock tree. On the late kit the worst setup at
slow is +0.092 ns (``g_lane[0].u_canceller_lane.b_q_q[10]``), against +0.211 ns for the frozen layout on the
installed kit, and the worst hold at fast is +0.079 ns (``rx_data[9]``). The drop is 0.13 % on VDD and 0.20 % on VSS
at the same feed points, and the power at the workload 258.5 mW. The make run ended with exit code 0 after 245
minutes in all. ``eco_cells_changed`` counts every instance that differs from the frozen layout, the replacements
included.

``make eco-checks`` was not yet part of ``make signoff`` at ``5a546c1``. Its checks were run right after, from a
later commit of the Makefile, on the ECO database and the sign-off outputs of that run:

======================= ======= ==============================================================================
Check                   Result  Figures
======================= ======= ==============================================================================
TopMetal2               PASS    no TopMetal2 shape, no TM2.bR violation
Electromigration        PASS    Metal1 0.592 of 1 mA/um, TopMetal1 0.465 of 15, Via1 to Via4 0.015 of 0.4 mA a
                                cut, TopVia1 0.038 of 1.4
Clock slew              PASS    all corners and modes
Clock tree              FAIL    slow: clk skew 0.153 ns over 0.150 ns (typical and fast pass)
Scan shift              PASS    17 chains, every scan flip-flop of ``eco.v``
Four-state              PASS    no control output unknown after reset
Changes                 PASS    0.05 % beyond the replacement
======================= ======= ==============================================================================

The ECO is therefore signed off by the sign-off command on the updated kit, and misses one target of the project's
own checks, the clock skew at slow, which stays listed.
