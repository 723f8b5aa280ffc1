Late kit ECO on the closure layout
==================================

The late kit update of the specification bans ``sg13g2_mux4_1``, ``sg13g2_a22oi_1``, ``sg13g2_a221oi_1`` and the two
longer delay cells, and raises the capacitance of Metal1 to Metal5 by 10 %. ``make eco`` applies it to the frozen
routed database of the closure layout (the same DEF from commit ``9bce096`` on, checksum ``e5295d67``). This record
has three builds of the ECO. Release 1.1 (commit ``149bd35``) times and repairs on OpenROAD's extraction, as sign-off
does, and keeps the tracks beside the clock wires free while it routes. Release 1.0 (``767f827``) added the LEF's
via resistance to the ECO's extraction and moved the one register that set the clock skew, and the first build
(``5a546c1``) came before both. Each build's DEF was the same in every make run of its commit.

Release 1.1 build
-----------------

Lines of the ECO's summary (``build/rasbora_loc_eco/reports/eco/eco_summary.rpt``), the same in the main build, a
worktree and the release run of ``149bd35`` (``eco.def`` checksum ``a8ce689b``)::

    frozen: hold WNS 0.073 ns, TNS 0.00 ns (fast); setup WNS 0.211 ns, TNS 0.00 ns (slow);
    outlying clock sink: u_bus_pipe.south_data_q[58]$_DFF_P_/CLK, 390 um from clkbuf_leaf_72__1940_, clock
      latency 2.395 ns, moved
    replaced: 4 kinds, 46505 new cells for 23285 banned ones (sg13g2_a22oi_1 20487 sg13g2_a221oi_1 2116
      sg13g2_dlygate4sd3_1 617 sg13g2_dlygate4sd2_1 65)
    clock keepout: 47567 blockages on the tracks beside the clock wires while routing
    replaced: hold WNS 0.040 ns, TNS 0.00 ns (fast); setup WNS -0.086 ns, TNS -0.13 ns (slow);
    repair_1: hold WNS 0.101 ns, TNS 0.00 ns (fast); setup WNS 0.041 ns, TNS 0.00 ns (slow);
    antenna violations: 0
    router DRC violations: 0
    unrouted nets: 0
    changes beyond the replacement: 148 added, 0 removed, 5 resized, 0.08 % of 184384 frozen cells
    banned cells left: 0
    macros moved or changed: 0 of 12
    eco: hold WNS 0.101 ns, TNS 0.00 ns (fast); setup WNS 0.041 ns, TNS 0.00 ns (slow);

Every slack figure here is now OpenROAD's extraction of the database at that step, timed by the ECO's session. One
repair round was enough. The repair stops at the setup target of 0, so the ECO's setup slack is +0.041 ns where
release 1.0's repair, working on the router's pessimistic extraction, had left +0.136 ns by sign-off.

The ECO's timer against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.0's ECO the ECO's own extraction read +0.041 ns of setup at slow where sign-off read +0.136 ns, while on
the frozen layout the two agreed. We timed release 1.0's ECO in OpenSTA with both sets of parasitics: sign-off's
SPEF gives +0.136 ns and the router's +0.041 ns, so the gap lies in the parasitics and not in the timers. The router's
worst path (``g_lane[4].u_canceller_lane.b_p_q[2]`` to ``u_multiplier_b.high_q[30]``, 29 stages) has +0.041 ns in the
router's extraction and +0.148 ns in sign-off's. Its nets, at slow (capacitance times 1.12), in fF and ohm:

================================ ============ ============ ============ ============ =========== ===========
Net (``g_lane[4]``)              Total router Total        Ground       Ground       Coupling    Coupling
                                              sign-off     router       sign-off     router      sign-off
================================ ============ ============ ============ ============ =========== ===========
``b_p_q[2]`` (fanout 6, 473 ohm) 26.27        25.74        14.09        21.08        12.18       4.66
``_02726_`` (82 ohm)             1.22         0.95         0.52         0.57         0.70        0.38
``_02730_`` (81 ohm)             0.95         0.69         0.78         0.48         0.17        0.21
``_02731_`` (41 ohm)             0.35         0.25         0.35         0.25         0.00        0.00
``_03484_`` (fanout 8, 708 ohm)  32.89        31.41        10.22        12.76        22.67       18.65
``_03496_`` (fanout 8, 460 ohm)  22.64        21.08        11.60        13.29        11.04       7.79
``_03911_`` (81 ohm)             0.91         0.64         0.47         0.42         0.44        0.22
``_04543_`` (81 ohm)             0.88         0.64         0.74         0.51         0.14        0.13
all 29 nets of the path          181.5        169.4
================================ ============ ============ ============ ============ =========== ===========

The resistance agrees within 1 % on every net. The capacitance does not: the router's extraction reads 0.1 to 0.3 fF
more on every short net, whatever the split into ground and coupling, and the path's nets carry 7 % more in all. Over
the whole database the router reads 2.3 % more than sign-off, on release 1.0's ECO (2173 against 2124 pF) and on the
frozen layout alike (1820 against 1780 pF), and the median net under 2 fF reads 0.18 fF more in both. So the gap
does not come with the late rules. The frozen layout's worst paths are the SRAM reads, whose delay is the macro's own,
and hid it. After the replacement the multipliers' paths of short nets bind, and there it costs up to 107 ps. The
platform's RC script, the router's extraction options (coupling reach 10 tracks, context depth 5, coupling threshold
0.1 fF, resistor limit 50 ohm) and its older extraction engines did not close the gap.

The ECO therefore extracts with OpenROAD's extractor, the one that sign-off runs, on a DEF of the database at each
step (``scripts/extract_spef.tcl``, 80 to 90 s on one core). On release 1.0's ECO it writes the same SPEF as
sign-off's typical corner, apart from the date line. Slow and fast take the late rules' capacitance times 1.12 and
0.88, extracted side by side, and the ECO's session reads them per corner. The repair runs in rounds on these
parasitics (``tools/hooks/eco_repair.tcl``): hold and setup repair with the cells in place, then legalization of the
changed cells with all others locked, a route of every net whose pins changed, and a new extraction. The late kit
timing sessions (``make eco-timing``, ``make check-late-kit-timing``) extract the same way.

On the ECO of release 1.1, ``make eco-timer-table`` in the release run compared the ten worst setup endpoints at slow
and the ten worst hold endpoints at fast of the ECO's timing sessions (late rules) with the slack of sign-off's run
on the same database. Every endpoint agrees within 1.7 ps, and sign-off's own ten worst are among the sessions':

======= ==================================================================== ========= ========= =========
Check   Endpoint                                                             Session   Sign-off  Gap
======= ==================================================================== ========= ========= =========
setup   ``u_rls_engine.g_mac[2].u_mac.ir_high[32]$_DFF_P_/D``                0.0416    0.0422    -0.0006
setup   ``u_rls_engine.clipped$_DFF_PN0_/D``                                 0.0714    0.0731    -0.0017
setup   ``g_lane[7].u_canceller_lane.u_multiplier_b.high_q[30]$_DFF_P_/D``   0.0724    0.0734    -0.0010
setup   ``u_rls_engine.g_mac[2].u_mac.ir_high[27]$_DFF_P_/D``                0.0836    0.0842    -0.0006
setup   ``u_rls_engine.g_mac[2].u_mac.ir_high[19]$_DFF_P_/D``                0.1003    0.1009    -0.0006
setup   ``u_rls_engine.g_mac[2].u_mac.ir_high[26]$_DFF_P_/D``                0.1033    0.1038    -0.0005
setup   ``g_lane[7].u_canceller_lane.u_multiplier_b.low_q[32]$_DFF_P_/D``    0.1056    0.1061    -0.0005
setup   ``g_lane[7].u_canceller_lane.u_multiplier_b.low_q[31]$_DFF_P_/D``    0.1058    0.1062    -0.0004
setup   ``u_rls_engine.g_mac[2].u_mac.ir_high[29]$_DFF_P_/D``                0.1118    0.1124    -0.0006
setup   ``g_lane[10].u_canceller_lane.u_multiplier_b.high_q[30]$_DFF_P_/D``  0.1163    0.1171    -0.0008
hold    ``u_input_stage.rx_data_q[117]$_DFF_P_/D``                           0.1007    0.1008    -0.0001
hold    ``u_input_stage.rx_data_q[204]$_DFF_P_/D``                           0.1008    0.1009    -0.0001
hold    ``u_input_stage.rx_data_q[223]$_DFF_P_/D``                           0.1012    0.1013    -0.0001
hold    ``u_input_stage.rx_data_q[207]$_DFF_P_/D``                           0.1013    0.1013    0.0000
hold    ``u_input_stage.rx_data_q[249]$_DFF_P_/D``                           0.1013    0.1013    0.0000
hold    ``u_input_stage.ref_data_q[28]$_DFF_P_/D``                           0.1013    0.1014    -0.0001
hold    ``u_input_stage.rx_data_q[257]$_DFF_P_/D``                           0.1014    0.1015    -0.0001
hold    ``u_input_stage.ref_data_q[10]$_DFF_P_/D``                           0.1015    0.1016    -0.0001
hold    ``u_input_stage.rx_data_q[209]$_DFF_P_/D``                           0.1016    0.1017    -0.0001
hold    ``u_input_stage.rx_data_q[217]$_DFF_P_/D``                           0.1017    0.1018    -0.0001
======= ==================================================================== ========= ========= =========

Slack in ns. The ECO's own summary, before the sign-off run, read the same worst setup (+0.041 ns) and hold
(+0.101 ns) figures.

Clock branch means on the late kit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 missed one target of the specification: at slow the means of the ``clk`` branches spanned 0.083 ns
against 0.075. Its record named the causes, a lane 4 net rerouted beside the bus branch's first clock net and the
late kit slowing the branches unequally, but none of its three attempts acted on them. Comparing sign-off's
extraction of the frozen layout (capacitance times 1.10 for the late rules) with the ECO's showed how large the first
cause is. In the ECO with the new timer (run 7 below) the clock nets below the gates carried 3.18 pF of coupling,
against 2.36 pF on the frozen layout. The frozen router had left the tracks beside most clock wires free, and the
ECO's router packed the 60,000 nets that it routes again onto them: up to 11 fF more on one net of the bus branch
(``clknet_3_0_0__1940_``, 5.1 to 16.9 fF of coupling), and unequally between branches. The clock nets above the gates
carry the tree's double-spacing rule and gained nothing.

Runs 7 to 10 act on the two causes. Each is measured with ``scripts/check_clock_tree.tcl`` at slow on OpenROAD's
extraction of the ECO with the late rules' capacitance times 1.12 (the extraction that sign-off makes, with the
factor on the rules instead of the SPEF's unit).

==== ================================================ ========== ============ =========== ===================
Run  ECO database                                     clk skew   branch means insertion   changes beyond the
                                                                                          replacement
==== ================================================ ========== ============ =========== ===================
7    release 1.0 with the new timer and repair        0.137 ns   0.079 ns     2.392 ns    158 added,
                                                                                          4 resized
8    as 7, blockages beside every clock wire          0.187 ns   0.130 ns     2.606 ns    770 added,
                                                                                          8 resized
9    as 7, blockages beside the clock wires without   0.127 ns   0.064 ns     2.374 ns    148 added,
     the tree's spacing rule (release 1.1)                                                5 resized
10   release 1.0's ECO with six smaller root buffers  0.140 ns   0.074 ns     2.395 ns    6 clock buffers
     on the earliest branches (``make                                                     resized
     eco-balance-trial``)
==== ================================================ ========== ============ =========== ===================

Run 8 blocked the tracks beside every clock wire, and the blockages fell inside the double spacing of the clock
nets above the gates. The router then rerouted those nets around them: ``clknet_1_0_0_clk`` went from 494 to 785 ohm
and from 0 to 78 fF of coupling, the insertion delay grew by 0.21 ns and the repair added 770 cells. Run 9 leaves
the nets with the spacing rule alone and keeps every blockage the rule's spacing away from their wires. The
coupling of the clock nets below the gates fell to 1.96 pF, below the frozen layout's, and the bus branch's mean
fell by 17 ps to 2.353 ns. The tree stays as frozen, and the branch means span 0.064 ns with 11 ps to spare. The
replacement's setup after the route fell from -0.050 to -0.086 ns, because some rerouted nets now go round the
blocked tracks, and one repair round took it to +0.041 ns.

Run 10 tried the second cause on its own, on release 1.0's ECO (``make eco-balance-trial ECO_TRIAL_DB=...`` with
that build's ``eco.odb``, ``ECO_TRIAL_GOAL=0.060`` and 4 threads). ``scripts/clock_balance.tcl`` picks, step by step
in OpenSTA, the root buffer of one of the six earliest branches, or the gate's own driver, whose smaller size narrows
the span most without delaying the latest sink. It chose ``clkbuf_0__1914_`` (lane 1's profile branch, ``buf_8`` to
``buf_2``), ``clkbuf_0__1920_``, ``clkbuf_0__1912_``, ``clkbuf_0__1924_``, ``clkbuf_0__1917_`` and
``clkbuf_2_1_0__1926_``, and foresaw a span of 0.0665 ns. ``eco/clock_balance.tcl`` resized them in place and
rerouted their 12 nets. The span came to 0.074 ns, 1 ps inside the target. The forecast took the wires of those
12 nets as they were, and the nets routed again account for the 8 ps between the two. Lane 1's and lane 8's profile
branches moved from the earliest to 2.354 and 2.363 ns, next to the bus branch. Skew, port groups and insertion
stayed within 2 ps. Since it changes the clock tree and leaves no margin, release 1.1 does not use it and keeps
``clock_tree`` in the ECO's ``[frozen] keep``.

On sign-off's own parasitics, in the release run of ``149bd35``, the clock tree check of ``make eco-checks`` read
the same figures as run 9: skew 0.127 ns, branch means 0.064 ns, insertion 2.374 ns and port groups within 0.056 ns
(``runs/release_1_1.rst``, which also holds the ECO's sign-off run and its other project checks).

Branch means at slow in runs 9 and 10 against release 1.0's ECO (ns):

==================================== ============ ============ ============
Branch (clock gate)                  Release 1.0  Run 10       Run 9
==================================== ============ ============ ============
``g_lane[0].u_gate_lane``            2.322        2.322        2.322
``g_lane[0].u_gate_profile``         2.314        2.314        2.310
``g_lane[10].u_gate_lane``           2.332        2.332        2.325
``g_lane[10].u_gate_profile``        2.306        2.304        2.302
``g_lane[11].u_gate_lane``           2.324        2.324        2.321
``g_lane[11].u_gate_profile``        2.332        2.329        2.325
``g_lane[1].u_gate_lane``            2.306        2.320        2.300
``g_lane[1].u_gate_profile``         2.290        2.354        2.289
``g_lane[2].u_gate_lane``            2.343        2.343        2.338
``g_lane[2].u_gate_profile``         2.326        2.326        2.317
``g_lane[3].u_gate_lane``            2.330        2.330        2.323
``g_lane[3].u_gate_profile``         2.300        2.341        2.290
``g_lane[4].u_gate_lane``            2.324        2.324        2.320
``g_lane[4].u_gate_profile``         2.311        2.311        2.306
``g_lane[5].u_gate_lane``            2.333        2.333        2.326
``g_lane[5].u_gate_profile``         2.299        2.299        2.293
``g_lane[6].u_gate_lane``            2.314        2.314        2.310
``g_lane[6].u_gate_profile``         2.314        2.312        2.308
``g_lane[7].u_gate_lane``            2.347        2.347        2.341
``g_lane[7].u_gate_profile``         2.322        2.320        2.320
``g_lane[8].u_gate_lane``            2.333        2.333        2.329
``g_lane[8].u_gate_profile``         2.311        2.363        2.306
``g_lane[9].u_gate_lane``            2.329        2.329        2.322
``g_lane[9].u_gate_profile``         2.325        2.322        2.321
``u_gate_bus``                       2.373        2.373        2.353
``u_gate_config``                    2.325        2.325        2.320
``u_gate_distribution``              2.306        2.306        2.304
``u_gate_input``                     2.338        2.338        2.330
``u_gate_output``                    2.326        2.326        2.324
``u_gate_reset``                     2.322        2.320        2.319
``u_gate_rls``                       2.309        2.309        2.297
``u_gate_status``                    2.304        2.314        2.299
``u_gate_taps``                      2.311        2.311        2.311
span                                 0.083        0.074        0.064
==================================== ============ ============ ============

Release 1.0 build
-----------------

ECO run of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Lines of the ECO's summary (``build/rasbora_loc_eco/reports/eco/eco_summary.rpt``)::

    frozen: hold WNS 0.072 ns, TNS 0.00 ns (fast); setup WNS 0.209 ns, TNS 0.00 ns (slow);
    outlying clock sink: u_bus_pipe.south_data_q[58]$_DFF_P_/CLK, 390 um from clkbuf_leaf_72__1940_, clock
      latency 2.375 ns, moved
    outlying clock sink: u_input_stage.sample_valid_q$_DFF_PN0_/CLK, 480 um from clkbuf_leaf_66__1923_, clock
      latency 2.340 ns, kept
    outlying clock sink: u_core_reset_sync.stage1_q$_DFF_PN0_/CLK, 477 um from clkbuf_leaf_2__1941_, clock
      latency 2.312 ns, kept
    outlying clock sinks moved: 1 of 3 single sinks over 300 um from their buffer; latest other clk sink
      g_lane[7].u_canceller_lane.u_multiplier_a.high_q[3]$_DFF_P_/CLK at 2.369 ns
    replaced: 4 kinds, 46505 new cells for 23285 banned ones (sg13g2_a22oi_1 20487 sg13g2_a221oi_1 2116
      sg13g2_dlygate4sd3_1 617 sg13g2_dlygate4sd2_1 65)
    replaced: hold WNS 0.039 ns, TNS 0.00 ns (fast); setup WNS -0.194 ns, TNS -0.34 ns (slow);
    antenna violations: 0
    router DRC violations: 0
    unrouted nets: 0
    changes beyond the replacement: 149 added, 0 removed, 8 resized, 0.09 % of 184384 frozen cells
    banned cells left: 0
    macros moved or changed: 0 of 12
    eco: hold WNS 0.091 ns, TNS 0.00 ns (fast); setup WNS 0.041 ns, TNS 0.00 ns (slow);

The slack figures are the ECO's own extraction with the late rules (slow with the capacitance times 1.12, fast times
0.88) and, since the release build, the via resistance of the technology LEF. On the frozen layout they now agree
with the closure sign-off run (+0.209 against +0.211 ns setup, +0.072 against +0.072 ns hold). The first build read
+0.203 and +0.084 ns there, with the platform's 2 ohm vias. The replacement alone left setup at -0.194 ns on the
multipliers' partial products, where an AND-OR-invert cell became two cells, and the routed repair took that back to
+0.041 ns.

No banned cell is left: ``scripts/count_banned.py --limit 0`` counts 0 of 370,577 instances in ``eco.def`` and 0
of 207,758 in ``eco.v``. ``make eco-equiv`` proves ``eco.v`` equal to the frozen ``final.v`` register by
register (strict mode, ``scan_en`` held at 0), and ``final.v`` is proven equal to the RTL by ``make equiv``.

Clock skew under the late kit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is kept as frozen (``[frozen] keep`` holds ``clock_tree``: its cells, places and sinks), and the late
kit's 10 % of extra wire capacitance slows every clock wire. In the first build the project's clock tree check on the
sign-off run's parasitics read a skew of 0.153 ns at slow against the target of 0.15 ns, with the branch means within
0.071 ns (target 0.075). Against the frozen layout (skew 0.120 ns), the bus branch moved by +0.074 ns, the lane
branches by +0.056 to +0.069 ns and the branches into the SRAM columns by +0.034 to +0.054 ns.

Attempts, each measured with ``scripts/check_clock_tree.tcl`` at slow:

==== ================================================ ======================= ========== ============
Run  ECO database                                     Extraction              clk skew   branch means
==== ================================================ ======================= ========== ============
1    first build (``5a546c1``)                        sign-off run            0.153 ns   0.071 ns
1    same                                             router, 2 ohm vias      0.116 ns   0.049 ns
2    double spacing on the 95 bus branch clock nets,  router, 2 ohm vias      0.177 ns   0.090 ns
     rerouted by hand
3    double width and spacing on the same nets        router, 2 ohm vias      0.210 ns   0.123 ns
4    first build                                      router, LEF vias        0.129 ns   0.056 ns
5    LEF vias in the ECO's extraction, no move        router, LEF vias        0.126 ns   0.054 ns
6    as 5, outlying register moved (release build)    router, LEF vias        0.120 ns   0.063 ns
6    same                                             sign-off, partial run   0.138 ns   0.083 ns
6    same                                             sign-off, release run   0.138 ns   0.083 ns
==== ================================================ ======================= ========== ============

Runs 2 and 3 came out later, not earlier: the rerouted nets took longer paths around the wires already in place,
and 997 um of them had to taper to the pins. Neither went into the ECO.

The gap between the router's 0.116 ns and sign-off's 0.153 ns on the same database had to be found first. The
clock nets carry 3.7 times as much resistance in sign-off's extraction as in the router's, with their capacitance
within 3 %. Sign-off sets the via layers to the technology LEF's resistance (20 ohm on Via1 to Via4), while the
database keeps the platform RC script's 2 ohm from the floorplan on. With the LEF's values (run 4) the resistance
agrees within 0.2 % and the skew reads 0.129 ns. The remaining 24 ps come from the split of the capacitance: sign-off's
extraction puts most of a clock net's capacitance to ground and the router's about half of it into coupling, and each
stage of the bus branch reads 1 to 3 % slower in sign-off. That difference is the extractors' and was not pursued.

Sign-off's per-sink arrivals then showed the cause of the miss. One register, ``u_bus_pipe.south_data_q[58]``,
arrived at 2.408 ns, 19 ps after every other sink (the next was 2.3885 ns). The tree builder had given it a leaf
buffer of its own at the branch point, 390 um away, because the placer had left it at y = 635 um between its data
source and its output buffer, while the other 255 south registers lie below y = 200 um. The skew without it was
0.133 ns. The ECO now moves such registers beside their buffer (the rule is in the specification, section Late kit
update). A run of ``signoff run ... --only frozen`` on a DEF with this register moved found 0 changes in the clock
tree, and run 6 moves it. Its clock latency fell by 43 ps, and the skew went to 0.138 ns on sign-off's extraction.

The branch means, though, now span 0.083 ns. The bus branch's mean rose by 6 ps and that of lane 1's profile branch
fell by 6 ps. Run 5, the same ECO without the move, reads 0.054 ns on the router's extraction, so the rise comes with
the move: the repair that follows it takes other paths and reroutes other nets, and a lane 4 net now runs beside the
bus branch's first clock net (7.8 fF of coupling where run 5 had none). The bound on the branch means is missed by
8 ps, and it stays listed in ``signoff/pending`` after three attempts on the skew. Acting on the coupling would mean a
spacing rule on the bus branch's trunk that reroutes without detours, which runs 2 and 3 did not achieve.

Changes beyond the replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-changes`` counts them again from the two DEFs (``scripts/eco_changes.py``, rule in the specification,
section Replacements and other changes)::

    eco_changes: replacement: 23285 banned cells by 46505 new cells (2116 sg13g2_a221oi_1, 20487 sg13g2_a22oi_1,
      65 sg13g2_dlygate4sd2_1, 617 sg13g2_dlygate4sd3_1)
    eco_changes: other changes: 150 added, 0 removed, 8 resized, 0.09 % of 184384 frozen standard cells (limit 3 %);
      2 other cells moved
    eco_changes: added: 137 sg13g2_buf_1, 8 sg13g2_buf_2, 4 sg13g2_buf_4, 1 sg13g2_antennanp
    eco_changes: resized: 3 sg13g2_inv_1 -> sg13g2_inv_2, 2 sg13g2_a21oi_1 -> sg13g2_a21oi_2, 2 sg13g2_sdfrbpq_1 ->
      sg13g2_sdfrbpq_2, 1 sg13g2_nor2_1 -> sg13g2_nor2_2

The two moved cells are the outlying register (now at 2090.88, 226.80 um, 35 um from its buffer) and an
``sg13g2_xor2_1`` of lane 0 that the repair's legalization shifted by 1.4 um. Two resized inverters beside it also
shifted by 0.5 um.

The ECO script's own count is one lower: it starts counting after the incremental global route, in which the router
inserted one antenna diode. The independent count is the one that holds the 3 % bound. The count script is seen to
fail on planted faults (``tests/eco_changes``: extra resized cells, wrongly named replacement cells, a banned cell
left, a truncated or missing DEF).

Hold without the longer delay cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-report`` on the release build: the ECO added 149 hold buffers (137 ``sg13g2_buf_1``, 8 ``sg13g2_buf_2``,
4 ``sg13g2_buf_4``), all after a delay cell that had become the shorter ``sg13g2_dlygate4sd1_1``: 142 on 96 ends of
the input stage (the ``rx_data``, ``ref_data`` and chirp inputs) and 7 on 6 of the bus's north registers. The report
lists every end. The first build needed 82 buffers on 63 ends. It repaired on the platform's 2 ohm vias, so it saw
less delay on the data wires, whereas hold at fast lost little with the LEF's vias.

========= ======== ============== ============
Corner    Rules    Frozen hold    ECO hold
========= ======== ============== ============
fast      nominal  +0.071 ns      +0.088 ns
fast      late     +0.073 ns      +0.091 ns
typical   nominal  +0.142 ns      +0.174 ns
typical   late     +0.146 ns      +0.174 ns
========= ======== ============== ============

Both modes give the same figures. They come from the timing sessions of ``make eco-timing`` and
``make check-late-kit-timing`` in the release run, on the ECO's extraction with the LEF's vias. Sign-off read
+0.091 ns at fast (``rx_data[0]``).

Project checks on the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-checks`` runs the project's checks on the ECO's netlist, DEF and GDS with the late technology LEF and
cell Liberty, and on the parasitics and supply currents of the ECO's own sign-off run. In the release run:

======================= ======= ==============================================================================
Check                   Result  Figures
======================= ======= ==============================================================================
TopMetal2               PASS    no TopMetal2 shape, no TM2.bR violation
Electromigration        PASS    Metal1 0.590 of 1 mA/um, TopMetal1 0.466 of 15, Via1 to Via4 0.015 of 0.4 mA a
                                cut, TopVia1 0.038 of 1.4
Clock slew              PASS    25,020 clock pins; worst 0.141 ns at slow, 0.094 typical, 0.069 fast
Clock tree              FAIL    slow: clk branch mean skew 0.083 ns over 0.075 ns; insertion 2.395 ns, skew
                                0.138 ns, port groups 0.056 ns at most, utilization 70.5 %; typical and fast pass
Scan shift              PASS    17 chains, every bit of 96 arrived, on ``eco.v``
Four-state              PASS    no control output unknown after reset
Changes                 PASS    0.09 % beyond the replacement
======================= ======= ==============================================================================

The clock tree row is the listed miss described above.

ECO sign-off run
~~~~~~~~~~~~~~~~

The ECO's sign-off run in the release run (``signoff run signoff/rasbora_loc_eco.toml --release``), with the late
kit's LEF, Liberty and rules. Lines of its report::

    PASS  equiv        6 of 6 items passed, 658 s
    PASS  frozen       4 of 4 items passed, 1134 s
    PASS  lvs          10 of 10 items passed, 2782 s
    PASS  slack        39 of 39 items passed, 3230 s
    PASS  drc          3 of 3 items passed, 3271 s
    PASS  power        4 of 4 items passed, 3399 s
    PASS  routing      6 of 6 items passed, 3754 s
    PASS  ir           2 of 2 items passed, 4148 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=2.9074e+06 wire_length_um=1.0458e+07 power_mw=258.57 period_ns=6.25
      setup_slack_ns=0.13577 hold_slack_ns=0.091312 ...
    SIGNOFF PASS rasbora_loc_eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found 0 changes in pins, pin order, outline and the clock tree (cells added 46,654, removed 23,285,
resized 8, moved 4). On the late kit the worst setup at slow is +0.136 ns
(``g_lane[10].u_canceller_lane.u_multiplier_b.high_q[30]``), and the worst hold at fast +0.091 ns (``rx_data[0]``).
The drop is 0.13 % on VDD and 0.20 % on VSS at the same feed points, and the power at the workload 258.6 mW.

The ECO's own extraction reads less setup slack than sign-off does on the same database (+0.041 against
+0.136 ns), while on the frozen layout the two agree. Release 1.0 put it down to the late rules and did not pursue
it. Release 1.1 found the cause in the router's extraction of short nets, on any rules (section The ECO's timer
against sign-off).

The ECO's rows of ``runs/signoff.csv`` were renewed by ``signoff run signoff/rasbora_loc_eco.toml --only
slack,power,frozen,goals --record`` on the same ECO database, so setup, hold, power and the changed cells are the
release build's. Its goals check could not judge the figures of the checks left out, so that partial run ended in
SIGNOFF FAIL as expected. Cell area and wire length in that file are the first build's, 0.02 % and 0.03 % below the
release build's.

First build
-----------

The first build (``5a546c1``) added 83 cells and resized 4 (0.05 %), 82 of them hold buffers on input ports whose
delay cell had become the shorter ``sg13g2_dlygate4sd1_1``. Its sign-off run ended in SIGNOFF PASS at
``rasbora_loc_eco`` (30 checks; setup +0.092 ns at slow, hold +0.079 ns at fast, drop 0.20 % on VSS, 258.5 mW), and
its project checks passed except the clock skew of 0.153 ns above.
