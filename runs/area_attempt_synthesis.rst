Synthesis for area
==================

Release 2.0 holds 2.315 mm2 of standard cells after routing, and the aim in the area record of release 1.1 (Area of
release 1.1, section Budget) is about 2.0 mm2. Synthesis still aims at a tighter setup than sign-off (uncertainty
0.37 ns, late cell derate 1.10, see Synthesis margin) and weighs area and timing evenly. Now that the layout stages
time as sign-off does, we tried to hand the layout a smaller netlist in two ways: the synthesis goal that pays less
for a missed clock, and sign-off's own margin (uncertainty 0.19 ns, late derate 1.05). Both were measured with the
full flow (``make final``, then ``make growth``, ``make area-table`` and the clock tree check on the flow's own
extraction at slow). The baseline is the release 2.0 build of commit ``f0a289c``. The changes to the synthesis script
stayed out of the repository.

Synthesis alone
---------------

Cell area from the synthesis reports (Liberty areas, SRAMs left out), and synthesis' own estimate of the clock miss
after layout:

============================================ =========== ========= =============
Run                                          Cells       mm2       Clock miss ns
============================================ =========== ========= =============
Release 2.0 (balanced, 0.37 ns and 1.10)     143,757     1.938     0.54
Area goal, 0.37 ns and 1.10                  143,572     1.934     0.93
Balanced, 0.19 ns and 1.05                   143,269     1.925     0.41
Area goal, 0.19 ns and 1.05                  141,992     1.917     0.73
============================================ =========== ========= =============

The area goal alone saves 0.25 % and the relaxed margin 0.7 %. Together they save 21,300 um2 (1.1 %). The last two
were laid out.

Full flow
---------

Area by stage from the growth report (LEF outlines), and the flow's routed timing after the clock tail trim:

================================ ============ ============ ============
Figure                           Release 2.0  Area goal,   Balanced,
                                              0.19 / 1.05  0.19 / 1.05
================================ ============ ============ ============
synthesis, mm2                   1.939        1.918        1.926
floorplan (scan swap), mm2       2.154        2.133        2.141
placement, mm2                   2.232        2.238        2.248
clock tree, mm2                  2.301        2.295        2.314
final, mm2                       2.315        2.325        2.326
final cells                      161,310      161,408      164,130
setup WNS at slow, ns            +0.236       +0.218       +0.172
hold WNS at fast, ns             +0.101       +0.097       +0.089
clk skew, ns (target 0.15)       0.133        0.187        0.146
branch means span, ns (0.075)    0.064        0.095        0.095
clk insertion, ns                3.046        3.379        3.119
clock tree check                 PASS         FAIL         FAIL
================================ ============ ============ ============

From the area table, the smaller netlist comes back at placement. The area goal run saves 0.015 mm2 of adders and
other logic, and the placement and setup repair puts in 0.134 mm2 of buffers against 0.105 mm2 in release 2.0. The
balanced run adds 0.125 mm2 of repair buffers and 0.013 mm2 more for fanout and slew. Both layouts still meet setup,
with less slack to spare, and both fail the clock tree targets of the specification (Rasbora-LOC specification,
section Tree targets)::

    check_clock_tree: FAIL slow: clk skew 0.187 ns over 0.150 ns; clk branch mean skew 0.095 ns over 0.075 ns
    check_clock_tree: FAIL slow: clk branch mean skew 0.095 ns over 0.075 ns

We take the tree misses to come from the tree builder and its trim on another netlist rather than from the margin,
but did not check that. In the first run the twelve canceller branches arrive 0.05 ns earlier than the rest. We did not tune the tree for these netlists,
because neither saves area after routing.

Result
------

The synthesis margin costs less than the repair that replaces it. With the release 2.0 outline and flow, each um2
saved in synthesis cost 1.5 um2 (area goal) and 1.9 um2 (balanced) in the layout, mostly in placement buffers. Neither
change goes into a release.

Not checked
-----------

No sign-off run was made on either layout, so the slack figures are the flow's own (sign-off's extractor, the flow's
timing). The area goal at the release margin was only synthesized. Equivalence and the scan shift were not run on
these netlists. Each setting was laid out once, so the spread from run to run of the tree figures is not known.
