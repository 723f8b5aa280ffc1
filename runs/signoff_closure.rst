Closure on the installed kit
============================

This record follows the review of the layout at RTL freeze (rows F1 to F5 of the design review). The RTL is the one
frozen at commit ``65606d4``; only flow settings, constraints of the sign-off run and project scripts changed. Every
layout stage ran with 8 threads.

Clock tree (F1)
---------------

The freeze record diagnosed the skew: the tree builder balances the 33 clock-gate branches on its own wire estimates,
and after routing the branches in the SRAM columns arrived 120 to 155 ps earlier than it had planned, the others 40
to 90 ps earlier. The estimates came from the platform's clock wire values (2.49 ohm/um and 0.145 fF/um), about 40 %
slower than the extracted clock wires, which run mostly on Metal4 and Metal5. The tree was also 22 to 24 levels deep,
because the builder spaced its buffers about 150 um apart across a 2.8 mm die, so 3.4 ns of insertion sat in front
of every register.

Each attempt below was a full run from placement to the final database (``make final views``), measured with
``scripts/check_clock_tree.tcl`` at slow on the router's extraction with the slow sign-off rules (the views' SPEF).
The first row is the sign-off figure of the freeze layout.

==== ================================================ ======== ======== ================= ========== ======= ======= =======
Run  Change                                           clk skew branch   port groups       insertion  depth   setup   hold
                                                      ns       means ns rx/out/bus in/out ns         levels  slow ns fast ns
==== ================================================ ======== ======== ================= ========== ======= ======= =======
0    freeze layout (``46f0d95``), sign-off SPEF       0.231    0.139    .090/.047/.061/   3.375      22-24   +0.092  +0.120
                                                                        .149
1    routed tree repair of the layout tool, judged    0.231    0.128    bus out .146      3.37       22-24   +0.065  n/a
     by skew alone (bound 0.10 ns)
2    estimates from the slow extraction rules         0.159    0.082    .088/.046/.030/   3.196      22-25   +0.244  +0.102
                                                                        .064
3    as 2, skew bound 0.08 ns                         0.208    0.134    n/a               3.311      23-27   n/a     n/a
4    as 2, no skew on purpose                         0.163    0.078    n/a               n/a        n/a     n/a     n/a
5    as 2, tree built without data path timing        0.161    < 0.075  n/a               n/a        n/a     n/a     n/a
6    as 3, buffers up to 300 um apart                 0.133    0.066    .045/.033/.057/   2.957      18-21   +0.236  +0.120
                                                                        .025
7    as 6, tree built without data path timing        0.158    0.065    .076/.022/.028/   2.728      17-20   +0.213  +0.077
                                                                        .040
8    as 3, buffers up to 450 um apart (kept)          0.116    0.061    .059/.024/.025/   2.245      13-17   +0.203  +0.082
                                                                        .029
==== ================================================ ======== ======== ================= ========== ======= ======= =======

Run 1 acted on the routed tree directly and changed nothing that counts. Run 2 made the builder's estimates agree
with the routed wires and took the branch spread from 0.139 to 0.082 ns. A tighter bound alone (run 3) made the tree
deeper and worse, because the builder spends part of its bound on planned skew and keeps back a reserve for routing
(its own note: 145 ps kept back against a bound of 80). Fewer, longer buffer stages (runs 6 and 8) then removed the
rest: each stage that is not shared adds its own wire and load error, and at 450 um the tree has seven levels fewer.
Run 8 meets every tree target with 34 ps of margin on the skew and 14 ps on the branch means, and its insertion delay
is 1.13 ns lower than at freeze. Its setup slack at slow is lower than run 2's by 41 ps, and its hold slack at fast is
lower than at freeze, but both stay positive on the router's extraction.

Run 8 is ``9bce096``: the estimate hook (``tools/hooks/estimate_rules.tcl``) and the settings in ``flow/cts.tcl`` and
``flow/config.tcl``. Its routed DEF is identical to the one that ``make final`` writes at the later commits of this
record.

Supply feed and drop (F2)
-------------------------

The drop figure at freeze came from feeding every TopMetal1 strap over its whole length. Sign-off now feeds VDD and
VSS only at the crossings of the block's TopMetal1 straps with the chip's assumed TopMetal2 grid (the specification,
section Power grid): 257 points on VDD and 224 on VSS, in ``signoff/rasbora_loc_sources.toml``. A goal holds the drop
to 1 %, the block's share of the 3 % per rail. A trial of the same drop analysis on the freeze layout with these
feed points read 0.14 % on VDD (1.71 mV) and 0.16 % on VSS (1.91 mV), against 0.14 % and 0.11 % when fed over the
whole straps: the drop sits in the Metal1 rails near the clock buffers, not in the straps. The figures of the whole
run are below.

Layout picture and congestion (F3)
----------------------------------

``make picture`` draws the final DEF with the cells coloured by unit, the SRAMs outlined and the pins on the die's
edge (``runs/rasbora_loc.png``, legend in the README). ``make congestion-map`` routes the routed database again to
read the demand and capacity of every gcell, since the database does not keep them, and draws their ratio
(``runs/rasbora_loc_congestion.png``). On the layout of ``9bce096`` the fresh route uses 39.8 % of the horizontal and
40.5 % of the vertical capacity on average. 31 horizontal and 138 vertical gcells are over 100 %, most of them in the
RLS column's dense middle and under the TopMetal1 via stacks, and the flow's own last global route marked 213
overflowing gcells (cyan rings on the map). The detailed router resolved all of them: no router violation remains.

Growth after synthesis (F4)
---------------------------

``make growth`` compares the synthesized netlist with each stage's DEF and classes every added or resized cell by
its name, its master and the stage that added it (``scripts/cell_growth.py``). On the layout of ``9bce096``:

=========== ========= ========== =====================================================================
Stage       Cells     Area mm2   Largest additions
=========== ========= ========== =====================================================================
synthesis   158,078   2.215
floorplan   158,078   2.482      scan swap: 18,393 flops become scan flops, +0.267 mm2
placement   171,276   2.561      timing-driven placement: 6,400 synthesis buffers replaced by 16,711,
                                 tie cells 1,361, lockup latches 86
clock tree  176,529   2.669      clock tree 3,195 buffers (0.084 mm2), port buffers 1,408, hold cells
                                 345, clock gate copies 46
routing     184,384   2.734      wire-length buffers 5,910 (0.047 mm2), fanout buffers 963, hold cells
                                 527, antenna diodes 7
final       184,384   2.734      the routed repair had nothing left to do
=========== ========= ========== =====================================================================

At freeze the final layout held 187,701 cells and 1,543 hold cells. 1,459 of those sat in front of output ports
(out_data, bus_out_data, out_valid): the ports' minimum output delay is counted against the propagated clock, so a
long insertion delay needs a long minimum path to the port. With the tree 1.13 ns shorter, the same ports need 862
hold cells and the layout holds 872 in all. Only 10 hold cells guard register-to-register paths.

The wire-length buffers follow distances that the data flow sets: the pass-through bus crosses the die from north to
south (1,087 buffers, median span 1,695 um), the profile stages in the SRAM columns feed lanes across the RLS column
(898, 1,042 um), and the lanes feed the output stage at the east edge (804, 821 um). The scan swap is the largest
single growth, 0.267 mm2 with no change in count, and is what scan costs on this kit.

Worst paths (F5)
----------------

``make path-classes`` groups every endpoint of the sign-off run's timing by start and end unit
(``scripts/path_classes.py``). On the whole run below (func mode, 40,284 endpoints at slow and fast):

=================== ========= ============== ============== ===============================================
Kind                Endpoints Setup at slow  Hold at fast   Worst class
=================== ========= ============== ============== ===============================================
SRAM to register    384       +0.211 ns      +1.757 ns      SRAM read data into ``read_q`` of the profile
                                                            stages
reset recovery      2,156     +0.401 ns      +0.376 ns      reset synchronizers into the canceller lanes
register to         17,307    +0.404 ns      +0.132 ns      inside the RLS engine (setup), reference taps
register                                                    into the RLS engine (hold)
scan data           18,419    +0.649 ns      +0.126 ns      profile stages into lockup latches (hold)
port to register    813       +0.686 ns      +0.072 ns      ``rx_data`` into the input stage (hold)
register to port    689       +1.287 ns      +0.183 ns
register to SRAM    516       +1.755 ns      +2.861 ns
=================== ========= ============== ============== ===============================================

Setup is bound by the SRAM read: all 384 ``A_DOUT`` to ``read_q`` endpoints lie between +0.211 and +0.345 ns, and
the macro's own clock-to-output (5.43 ns at slow with the derate) is the whole path, with no wire delay to speak of.
The logic classes follow 0.19 ns later. At freeze the canceller lanes' multipliers bound setup at +0.092 ns; with the
shorter tree and the estimates that match the routed wires they now have +0.447 ns. If a later change eats the SRAM
margin, the read registers cannot come closer (they sit 23 to 44 um from the pins) and the access time is the
macro's, so the next fix is skew: clock the SRAM earlier than its read registers, from a shallower point of the
tree. The paths into the SRAM have 1.75 ns of setup slack to give. Hold is bound by the input ports: ``rx_data`` reaches its
register through one delay cell with +0.072 ns, against the port's hold budget of 0.

Whole sign-off run
------------------

``make signoff`` ran on a clean checkout of commit ``5a546c1`` (``build/`` empty, 8 layout threads, 6 sign-off
cores). The flow rebuilt the layout of ``9bce096`` (the same routed DEF) and the sign-off run took 113 minutes.
Lines of its report::

    PASS  bench        15 of 15 items passed, 2390 s
    PASS  slack        39 of 39 items passed, 3189 s
    PASS  ir           2 of 2 items passed, 5479 s
    PASS  mutants      2 of 2 items passed, 5492 s
    PASS  drc          3 of 3 items passed, 6750 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=2.7343e+06 wire_length_um=9.9466e+06 power_mw=251.12 period_ns=6.25
      setup_slack_ns=0.211 hold_slack_ns=0.071519 timed_endpoints=80424
    SIGNOFF PASS rasbora_loc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, structure, equiv, crossings, antenna, bench, grid, placement, lvs,
parasitics, electrical, slack, corners, coverage, rtl, macros, exceptions, constrained, clocks, sdc, routing,
gatesim, power, ir, mutants, drc and goals. The run wrote ``runs/signoff.csv``.

================================== ======================= =======================
Figure                             Freeze (``46f0d95``)    Closure (``5a546c1``)
================================== ======================= =======================
setup at slow, func                +0.092 ns               +0.211 ns
hold at fast, func                 +0.120 ns               +0.072 ns
setup at slow, shift               +4.804 ns               +4.739 ns
recovery at slow, func             n/a                     +0.402 ns
static drop VDD / VSS              0.14 % / 0.11 %,        0.13 % / 0.19 %,
                                   fed over the straps     fed at 257 / 224 points
power at the workload (typical)    234.8 mW                251.1 mW
cells after the final stage        187,701                 184,384
cell area                          2.729 mm2               2.734 mm2
wire length                        10.01 m                 9.95 m
coverage, lines / branches         99.2 % / 97.7 %         99.2 % / 97.7 %
mutants, all / control             96.7 % / 95 %           96.7 % / 95 %
================================== ======================= =======================

The power rose by 16 mW, most of it in the clock tree, whose 3,195 buffers are larger than the 3,601 of the freeze
layout (0.084 against 0.063 mm2). The hold slack is lower because the output ports now need fewer hold cells and the
worst end is an input port (``rx_data[374]`` through one delay cell).

Project checks of ``make signoff`` on the same run's netlist, parasitics and currents:

======================= ======= ==============================================================================
Check                   Result  Figures
======================= ======= ==============================================================================
TopMetal2               PASS    no TopMetal2 shape, no TM2.bR violation
Electromigration        PASS    Metal1 0.599 of 1 mA/um, TopMetal1 0.434 of 15, Via1 to Via4 0.015 of 0.4 mA a
                                cut, TopVia1 0.038 of 1.4
Clock slew              PASS    25,020 clock pins, worst 0.138 ns at slow, 0.092 typical, 0.065 fast
Clock tree              PASS    slow: insertion 2.329 ns, clk skew 0.120 ns, branch means 0.055 ns, port groups
                                0.057, 0.030, 0.030 and 0.034 ns, ring_clk skew 0.010 ns, utilization 67.1 %
Scan shift              PASS    17 chains, 18,393 of 18,393 scan flip-flops, every bit arrived
Four-state              PASS    no control output unknown after reset
Late kit timing record  PASS    23,285 banned cells; no negative slack under the late kit (setup at slow
                                +0.203 ns with either rules, hold at fast +0.084 ns under the late rules)
======================= ======= ==============================================================================

After these, ``make signoff`` went on to the ECO: ``eco-timing`` passed with no negative slack under the late rules,
and ``eco-equiv`` proved the ECO netlist equal to the frozen one register by register. The ECO's sign-off run is in
its own record (``runs/eco_late_kit.rst``).
