Sign-off at RTL freeze
======================

The RTL was frozen at commit ``65606d4`` and the outline fixed at 2817.60 x 1761.48 um of core. Four routed layouts
followed before a whole sign-off run went through on the layout of commit ``46f0d95``. Every layout stage ran with 8
threads and every sign-off run with 6 cores. This record keeps the runs that decided something, in order.

Runs
----

===== ========== ================================= ============================================================
Run   Commit     Result                            Finding and fix
===== ========== ================================= ============================================================
1     40d420f    CI route check failed: setup      The repair after global route chased ``scan_en`` paths of
                 -0.141 ns after the repair on     half a period into the falling-edge SRAM launch registers.
                 the global routes                 ``scan_en`` changes only in shift mode (40 ns), where the
                                                   shift constraints time it. The flow's view now has no setup
                                                   check from ``scan_en`` (``b6db90e``): +0.231 ns after repair.
2     b6db90e    views read +0.225 ns at slow      The view sessions extracted but never read the SPEF back, so
                                                   their timing had no wires. Fixed in ``932360d``. The route
                                                   check's figures have been extracted ones since.
3     e1cd889    sign-off crossings failed         A scan chain's run of one clock gate ended on the
                                                   acknowledge synchronizer's first stage, so the lockup latch
                                                   after it was a second load there. Fixed in the stitch
                                                   (``2e666fa``). The run was stopped after that check.
4     2e666fa    sign-off slack failed: setup      Sign-off times the slow corner with the rules' capacitance
                 -0.111 ns at slow (5 endpoints,   times 1.12. The flow had repaired on nominal wires. A
                 TNS -0.228 ns)                    routed repair on the 1.12 extraction was added
                                                   (``46f0d95``). The run was stopped after that check.
5     46f0d95    whole sign-off run, see below
===== ========== ================================= ============================================================

Run 4, worst path at the slow corner, from the sign-off report::

    Startpoint: u_gain_distribution.north_kind_q[0]$_DFF_PN0_
    Endpoint: g_lane[5].u_canceller_lane.b_q_q[2]$_DFFE_PP_
         6  110.3720    0.6988    0.6570    6.4323 ^ fanout24112/X (sg13g2_buf_1)
         1   88.7864    0.8741    1.0420    7.4743 v g_lane[5].u_canceller_lane._12148_/Y (sg13g2_nand2_1)
         1   95.5653    0.6073    0.6110    8.7158 ^ max_length39523/X (sg13g2_buf_1)
                                           -0.1107   slack (VIOLATED)

Small cells drive 90 to 110 fF of wire on this path, which the 12 % of extra capacitance slows most. The router's
extraction with the same 1.12 rules read -0.112 ns on that layout, so the flow and sign-off agree to a few ps once
they use the same rules.

==================================== ============== ==============
Figure (slow corner, 1.12 rules)     Run 4          Run 5
==================================== ============== ==============
setup before the routed repair       -0.112 ns      -0.112 ns
setup after the routed repair        no repair      +0.065 ns
cells resized by the repair                         15
hold buffers added by the repair                    603
==================================== ============== ==============

Clock tree
----------

The project's own clock tree check (``make check-clock-tree``) reads the skew of ``clk`` above the targets of the
specification. Three attempts to lower it were made on the layout of ``e1cd889``, each measured with the router's
extraction at the slow corner:

============================================ ========== =================== =====================
Attempt                                      clk skew   spread of the gate  rx, ref, chirp
                                                        branches' means     registers
============================================ ========== =================== =====================
as built (tree skew bound 0.15 ns)           0.222 ns   0.127 ns            0.140 ns
tree skew bound 0.05 ns                      0.202 ns   0.134 ns            0.106 ns
routed tree repair, skew bound 0.10 ns       unchanged  unchanged           unchanged
clock wire estimate from Metal4              unchanged  unchanged           unchanged
============================================ ========== =================== =====================

The routed tree repair left the tree as it was (0.211 ns by the tool's own count), and the tree builder ignores the
clock wire estimate, because it keeps its own wire model.

The tree builder balances the 33 gate branches to about 50 ps on its estimates. After routing the branches of the
profile stages in the SRAM columns arrive 120 to 155 ps earlier than estimated and the others 40 to 90 ps earlier, so
the spread grows. The setup and hold checks of sign-off pass with this skew. The miss stays listed.

Run 5: the whole sign-off run
-----------------------------

``make signoff`` on a clean build of commit ``46f0d95`` (RTL ``65606d4``) took 129 minutes with 6 cores. The
layout is the one that ``make final`` rebuilds at later commits too (same DEF). Lines of the report::

    PASS  slack        39 of 39 items passed, 4400 s
    PASS  drc          3 of 3 items passed, 6867 s
    PASS  mutants      2 of 2 items passed, 5546 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row rasbora_loc:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=1.5808e+05 die_area_um2=5.1638e+06 core_area_um2=4.9631e+06 cell_area_um2=2.7287e+06
      wire_length_um=1.0008e+07 power_mw=234.79 period_ns=6.25 setup_slack_ns=0.092222 hold_slack_ns=0.12016
    SIGNOFF FAIL rasbora_loc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels,
      faults

Every other check passed: lock, design, size, structure, equiv, crossings, antenna, lvs, placement, grid, bench,
power, coverage, parasitics, electrical, corners, slack, ir, macros, rtl, routing, gatesim, mutants, exceptions,
clocks, constrained, sdc, drc and goals. The record check failed because the pending list still held the row for
the missing ``runs/signoff.csv``, which this run wrote. The row was then removed. No whole run has been made since,
so the block is not signed off.

============================================ ==================================================================
Figure                                       Value
============================================ ==================================================================
setup slack, func                            +0.092 ns slow, +1.240 ns typical, +1.483 ns fast
hold slack, func                             +0.369 ns slow, +0.207 ns typical, +0.120 ns fast
setup and hold slack, shift                  +4.804 ns and +0.120 ns (worst corners)
cells                                        158,078 after synthesis, 187,701 placed without fill
area                                         cells 2.729 mm2, SRAMs 0.594 mm2, 66.9 % of the core
outline                                      core 2817.60 x 1761.48 um, die 2857.92 x 1806.84 um
wire length, router violations, DRC          10.01 m, 0, 0
power at the workload                        234.8 mW (clock 55.0 mW), IR drop 0.14 % (1.7 mV)
coverage, mutants                            99.2 % of lines, 97.7 % of branches; 96.7 % of all mutants and
                                             95 % of control mutants caught (the two survivors are proven
                                             unreachable, see the verification document)
============================================ ==================================================================

Project checks
--------------

``make -k checks`` ran after the sign-off run on its output:

=========================== ========= =================================================================
Check                       Result    Figures
=========================== ========= =================================================================
TopMetal2                   PASS      no TopMetal2 shape
Electromigration            PASS      Metal1 0.524 of 1 mA/um, Metal4 and Metal5 0.0005 of 2 mA/um,
                                      Via1 to Via4 0.013 of 0.4 mA a cut, TopVia1 0.033 of 1.4 mA a cut
Clock slew                  PASS      worst 0.160 ns at slow, every corner and mode (the SDC sets no limit)
Clock tree, utilization     FAIL      slow: insertion 3.375 ns, clk skew 0.231 ns, branch means 0.139 ns,
                                      port groups 0.090, 0.047, 0.061 and 0.149 ns (bus outputs),
                                      ring_clk skew 0.012 ns, utilization 66.9 %; typical and fast pass
Scan shift                  PASS      17 chains, 18,393 scan flip-flops, every bit of 96 arrived
Four-state                  PASS      no control output unknown after reset
Late kit timing             recorded  23,317 banned cells (20,487 a22oi_1, 2,116 a221oi_1, 668
                                      dlygate4sd3_1, 46 dlygate4sd2_1); setup at slow +0.066 ns with the
                                      kit's rules, -0.184 ns under the late kit; hold at fast +0.096 ns
                                      under both (router extraction, re-timed at commit ``6c221bd``
                                      with the corner rules)
=========================== ========= =================================================================

The 384 SRAM read registers lie 23 to 44 um from their SRAM pins on this layout (pin shape to cell centre), within the
50 um of the specification.

Late kit ECO
------------

``make eco eco-timing`` on this frozen layout (commit ``047c5bc``, 8 threads, 7 minutes with the rebuild):

==================================== ==============================================================
Figure                               Value
==================================== ==============================================================
banned cells replaced                23,317 by 46,588 allowed cells; 0 left
other changes                        127 added, 0 removed, 482 resized: 0.32 % of 187,701 cells
setup at slow, late rules x 1.12     -0.184 ns frozen, -0.446 ns after the replacement, +0.065 ns
                                     after the repair
hold at fast, late rules x 0.88      +0.106 ns frozen, +0.094 ns after the ECO
routing                              0 router violations, 0 unrouted nets, 0 antenna violations
macros                               none moved
==================================== ==============================================================

The ECO has not been judged by its own sign-off configuration yet.
