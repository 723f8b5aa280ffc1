First routed layout
===================

The first full-size run through clock tree, routing, GDS and hand-off views, on the RTL of commit 3af4041 with the
scan stitch of 701e3e5 and the layout scripts of 97caaef. Every stage ran with 8 threads. The layout was judged by a
whole sign-off run, whose figures are below.

Results
-------

============================= ================================================================================
quantity                      value
============================= ================================================================================
stage reached                 GDS (``build/rasbora_loc/final.gds``) and views (``build/rasbora_loc/views``)
cells                         170,899 after placement, 348,729 instances in the final DEF with fill
cell area after placement     2.563 mm2 with 0.594 mm2 of SRAM, 63.8 % of the core
utilisation after routing     66.9 % of the rows (detailed placement, before fill)
setup, sign-off               +0.029 ns (func, slow corner), TNS 0
hold, sign-off                +0.071 ns (worst over modes and corners)
global route                  no edge short of tracks; 393 gcell edges over the adjusted capacity, tightest
                              area 113 % at (2174, 965) um in the bus corridor
router DRC                    0 violations, 0 antenna violations (7 diodes, 283 jumpers)
wire length                   12.45 m (global route)
clock tree (clk)              3412 buffers, 24 to 28 levels, latency 3.16 to 3.30 ns at slow, tree skew 138 ps
clock tree (ring_clk)         30 buffers, 4 levels, latency 0.61 ns, skew 4 ps
hold buffers                  386 (112 after the tree, 274 on the global routes)
late-kit cells                25,725, of which 1,196 are hold delay cells (220 dlygate4sd2, 976 dlygate4sd3)
run time                      about 2 minutes from placement to GDS, 30 s for the views
============================= ================================================================================

The layout picture is ``runs/rasbora_loc.png`` (``make picture`` on the final DEF, 800 pixels wide). With fill in
every row and signal wires hidden it shows the SRAM columns and the TopMetal1 straps only.

Clock tree
----------

The tree is deep because one clock serves 18,250 sinks behind 33 gates spread over the whole core, and the kit's
fanout limit of 8 holds at every level. Gated branches are balanced against each other to 45 ps (means of each
gate's registers). The registers on port paths sit within 40 ps of each other for each interface, and the SRAM clocks
arrive within 100 ps of their launch and capture registers. The read path has 0.25 to 0.32 ns of setup slack after the
tree and the SRAM input hold 1.77 ns. Sign-off's clock check passed all 16 items.

Cause and fix
-------------

Three layouts were judged by sign-off's slack and electrical checks before they passed:

============================================= ========= ======== ======================================
run                                           setup ns  hold ns  sign-off items that failed
============================================= ========= ======== ======================================
1: repair only where the routes lose timing  -0.106    +0.015   setup (8 ends), port_buffers (45 ports)
2: port buffers, setup margin 0.35 on routes  -0.007    +0.073   setup (2 ends)
3: wires over 400 um buffered on the routes   +0.029    +0.071   none of slack and electrical
============================================= ========= ======== ======================================

The failing ends of run 1 sat at the end of long nets on small drivers inside the lane strips, whose cells straddle
the bus corridor. A nor2_1 drove 114 fF there with a slew of 1.46 ns:

::

    3  114.7194    1.4650    1.1369    6.9470 ^ g_lane[8].u_canceller_lane._08456_/Y (sg13g2_nor2_1)
    -0.1059   slack (VIOLATED)

The router's own extraction, with the nominal rules, gave +0.25 ns on the same layout. Sign-off extracts the slow
corner at 1.12 times the nominal capacitance, so such nets lose about 0.35 ns there. Repair on the global routes now
aims at 0.35 ns of setup slack and buffers every wire over 400 um first (8,934 buffers in 6,131 nets).

Ports had no buffer because placement does not add any. The tree stage now puts a buffer on every switching port
before the tree is built (721 inputs, 689 outputs).

Port delays count from the register nearest the mean clock arrival, which the constraints pick when they are read. The
tree stage and the route stage read them again once the wires are estimated, and the view sessions read them after
extraction, so that the reference register is picked with real wire delays.

Scan chain tails
----------------

The four-state simulation of the netlist found ``scan_out`` unknown after reset in functional mode, because chains
could end on data flops without a reset. The stitch now ends every chain on a rising-edge flop with a reset (none of
them a synchronizer's first stage). Both netlists were written from the placed database of the same flow:

==================== ==============================================================
stitch               ``make check-xprop``
==================== ==============================================================
before (666e687)     FAIL, ``scan_out is unknown at 200000``, unknown in 1764 samples
after (701e3e5)      PASS, also on ``build/rasbora_loc/final.v`` of run 3
==================== ==============================================================

Sign-off
--------

The whole sign-off run on layout 3 took 90 minutes with 6 cores. Every check of the layout passed: placement, macros,
grid, antenna, routing, parasitics, slack, corners, clocks, electrical, power (231.8 mW), ir, drc and lvs, as did
equiv, rtl, gatesim, crossings, sdc, constrained and exceptions. It failed on bench, structure, mutants and record.

::

    PASS  slack        39 of 39 items passed, 551 s
    PASS  drc          3 of 3 items passed, 5365 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
    figures: ... die_area_um2=5.1452e+06 core_area_um2=4.9449e+06 cell_area_um2=2.7038e+06 wire_length_um=9.6168e+06
      power_mw=231.83 period_ns=6.25 setup_slack_ns=0.028765 hold_slack_ns=0.070587
    SIGNOFF FAIL rasbora_loc (not signed off): 26 passed; failed: bench, mutants, structure, record

The project checks ran after it on its output: TopMetal2, clock slew (worst 0.109 ns at slow), scan shift and the
four-state simulation passed. The supply electromigration check stopped while reading the SRAM pin shapes
(``dbBox_getBox`` takes no plain call in this database's Python), so it gave no figure.

What failed or was not checked
------------------------------

* Sign-off's record check fails because runs/signoff.csv has no row yet (a run with ``--record``).
* The supply electromigration check did not run to the end (see above).
* Inside the SRAMs the kit's well deck marks 1,560 NW.b1 spacings. Sign-off treats the SRAM as a black box and does
  not count them.
* Sign-off's structure check fails on the 45 lockup latches of the scan chains, which the configuration does not
  list under ``[[allow]]`` with ``what = "latch"``.
* Sign-off's bench check fails on a pending row for the lanes run that no longer fails, and the mutant check reaches
  73 % against 85 %. Neither depends on the layout.
* The router's extraction with the nominal rules shows hold of -0.003 ns at the fast corner on the views of run 3,
  where sign-off reads +0.071 ns.
* The global route goes over the capacity that the layer adjustments leave on 393 gcell edges. Every one of them
  still has free tracks, and detailed routing closed with no violation.
* The timing models are written from one extraction with the nominal rules for every corner.
