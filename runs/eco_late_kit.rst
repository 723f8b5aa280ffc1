Late kit ECO on the closure layout
==================================

The late kit update of the specification bans ``sg13g2_mux4_1``, ``sg13g2_a22oi_1``, ``sg13g2_a221oi_1`` and the two
longer delay cells, and raises the capacitance of Metal1 to Metal5 by 10 %. ``make eco`` applies it to the frozen
routed database of the closure layout (the same DEF from commit ``9bce096`` on, checksum ``e5295d67``). This record
has two builds of the ECO: the first one, signed off from a clean checkout of ``5a546c1``, and the release build
from a clean checkout of ``767f827``, which adds the LEF's via resistance to the ECO's extraction and moves the one
register that set the clock skew. Each build's DEF was the same in every make run of that commit.

ECO run of the release build
----------------------------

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
-----------------------------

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
------------------------------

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
-----------------------------------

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
-------------------------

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
----------------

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
+0.136 ns), while on the frozen layout the two agree. The difference lies with the late rules in one of the two
extractions and was not pursued. It is on the safe side for the repair.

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
