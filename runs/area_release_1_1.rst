Area of release 1.1
===================

Release 1.1 holds 184,384 standard cells in 2.734 mm2 after routing (fill, decap and the twelve SRAMs left out),
against 158,078 cells in 2.215 mm2 after synthesis. ``make area-table`` splits the final area by unit and by what
the cells do. It was run on the build of release 1.1 (``synth.v`` and ``reports/synth/units.rpt`` equal to the
release database's, ``final.def`` with MD5 e5295d67), with the table written to this worktree's own build folder.
The script took 19 s and 0.4 GB, and its four agreement checks passed: 158,078 cells at synthesis, 184,384 cells
and 2,734,348 um2 in ``final.def``, and the growth report's final 2.734 mm2.

Table
-----

Area in mm2. The rows for one lane and one profile stage are the twelve divided by 12. The rest row holds the
small units, the top-level glue, the clock gates and the buffers on ``scan_en`` and the resets. Column names:
registers (``regs``, count and area at synthesis), the area that the scan swap added (``scan``), multiplier
partial products (``mult``), operand multiplexers (``opnd``), adders, other logic, buffers by the step that made
them (``b.syn`` synthesis, ``b.tim`` placement and setup repair, ``b.port`` port buffers, ``b.wire`` wire length,
``b.fan`` fanout, slew and capacitance), hold cells (count, count in front of an output port, area), tie cells,
clock tree buffers (``clk.b``), clock gates (``clk.g``), and antenna diodes (``other``).

::

   unit                 regs   regs   scan   mult   opnd  adder  logic  b.syn  b.tim b.port b.wire  b.fan  hold    at   hold    tie  clk.b  clk.g  other  total
                       cells    mm2    mm2    mm2    mm2    mm2    mm2    mm2    mm2    mm2    mm2    mm2 cells  port    mm2    mm2    mm2    mm2    mm2    mm2
   ------------------------------------------------------------------------------------------------------------------------------------------------------------
   one lane              783  0.038  0.011  0.030  0.004  0.003  0.021  0.001  0.005  0.000  0.001  0.001   0.0   0.0  0.000  0.000  0.003  0.000  0.000  0.119
   12 lanes             9396  0.461  0.137  0.356  0.052  0.040  0.252  0.009  0.057  0.000  0.013  0.010     0     0  0.000  0.000  0.038  0.000  0.000  1.425
   one profile stage     266  0.013  0.004  0.000  0.000  0.002  0.008  0.000  0.001  0.000  0.001  0.000   0.0   0.0  0.000  0.001  0.001  0.000  0.000  0.031
   12 profile stages    3192  0.156  0.047  0.000  0.000  0.025  0.090  0.002  0.015  0.000  0.013  0.002     0     0  0.000  0.010  0.013  0.001  0.000  0.373
   RLS engine           2944  0.145  0.043  0.243  0.017  0.069  0.070  0.005  0.031  0.000  0.003  0.005     0     0  0.000  0.000  0.012  0.000  0.000  0.640
   gain distribution     517  0.025  0.008  0.000  0.000  0.000  0.013  0.000  0.003  0.000  0.002  0.000     0     0  0.000  0.000  0.002  0.000  0.000  0.053
   input stage           634  0.031  0.009  0.000  0.000  0.000  0.006  0.000  0.004  0.007  0.007  0.000    10     0  0.000  0.000  0.003  0.000  0.000  0.067
   output stage          792  0.039  0.012  0.000  0.000  0.000  0.000  0.000  0.001  0.003  0.000  0.000   656   656  0.005  0.000  0.003  0.000  0.000  0.063
   bus pipe              516  0.025  0.008  0.000  0.000  0.000  0.000  0.000  0.003  0.006  0.009  0.000   206   206  0.001  0.000  0.002  0.000  0.000  0.055
   rest                  402  0.020  0.006  0.000  0.000  0.000  0.008  0.001  0.007  0.000  0.001  0.003     0     0  0.000  0.000  0.011  0.001  0.000  0.058

The same classes over the whole design, at synthesis and in the final layout:

::

   class                                                 synth     mm2    final     mm2                 basis
   ----------------------------------------------------------------------------------------------------------
   registers (area at synthesis)                         18393   0.902    18393   0.902              measured
   scan swap and lockup latches                              0   0.000       86   0.269              measured
   multiplier partial products                           63636   0.609    61938   0.599      measured by cone
   operand multiplexers                                   7113   0.068     7090   0.068      measured by cone
   adders (product sums, accumulators, differences)      13753   0.135    13658   0.133      measured by cone
   other logic                                           48831   0.445    47774   0.439    measured, the rest
   buffers: synthesis                                     6305   0.055     2316   0.017              measured
   buffers: placement and setup repair                       0   0.000    17757   0.121              measured
   buffers: ports                                            0   0.000     1408   0.016              measured
   buffers: wire length                                      0   0.000     5910   0.047              measured
   buffers: fanout, slew and capacitance                     0   0.000     2540   0.021              measured
   hold cells                                                0   0.000      872   0.006              measured
   tie cells                                                14   0.000     1361   0.010              measured
   clock tree buffers and inverters                          0   0.000     3195   0.084              measured
   clock gates                                              33   0.001       79   0.002              measured
   antenna diodes and other                                  0   0.000        7   0.000              measured
   all                                                  158078   2.215   184384   2.734
   

Every figure is measured from the netlists. Layout-made cells are classed by the names and masters that the layout
steps give them, as the growth report does, and placed in a unit through the cells of synthesis that drive or load
them. The datapath columns rest on one rule of attribution. A cell of synthesis belongs to the multipliers, the
operand multiplexers or the adders when every path forward from it ends in registers of that kind alone. The lane
multiplier and the RLS MAC register their partial products (``low_q``, ``high_q``, ``rr_low`` and so on), and the
reciprocal registers its two products together with the sum that follows each (``error_3``, ``refined_4``), so
those cones hold the multipliers whole. The operand registers are ``a_p_q``, ``a_q_q``, ``b_p_q`` and ``b_q_q`` in
the lanes and ``op_a_*``, ``op_b_*`` in the MACs. The adders are the product sums (``product_q``), the MAC
accumulators (``acc_re``, ``acc_im``) and the profile differences (``difference_q``). Logic that feeds two kinds,
and every other sum, counts as other logic, so the adder column is a lower bound.

As a cross-check, the synthesis estimate's list of operators built whole (area planned before mapping) gives
26,143 um2 for the four products of one lane and 233,565 um2 for the 24 MAC products and the two reciprocal
products. The cones measure 29,700 um2 and 243,000 um2 at their final sizes, 14 % and 4 % above the plan.

Where the area is
-----------------

The twelve lanes take 1.425 mm2, half of the block, and the RLS engine 0.640 mm2. The twelve profile stages follow
with 0.373 mm2, and the other units together take 0.30 mm2. By class, registers hold 0.902 mm2 before the scan swap
and 1.169 mm2 after it, 43 % of the block. The multipliers take 0.599 mm2 (22 %), of which 0.356 mm2 are the 24
lane multipliers and 0.243 mm2 the MACs and the reciprocal of the RLS engine. Buffers made by the layout add up to
0.205 mm2 and the clock tree to 0.086 mm2.

Biggest items
-------------

The growth record named five items. The table confirms four of them and corrects the count of ``sg13g2_a22oi_1``
and where those cells sit.

============================================== ============================ ==========================================
Item                                           Named before                 Measured
============================================== ============================ ==========================================
Scan swap                                      +0.267 mm2                   +0.267 mm2 (266,978 um2), and 53 um2 of
                                                                            later flop sizing and 1,560 um2 of lockup
                                                                            latches
Buffers after timing-driven placement          about 10,000 more            18,151 added and 6,400 buffers and
                                                                            inverters of synthesis removed, so 11,751
                                                                            more (+0.075 mm2)
Wire-length buffers                            5,910 (bus 1,087, profile    5,910 in 0.047 mm2, the same split
                                               stages to lanes 898, lanes
                                               to output stage 804)
Hold cells                                     872, about 862 at output     872, of which 862 sit in front of output
                                               ports                        ports (656 at ``out_data`` and
                                                                            ``out_valid``, 206 at ``bus_out_data``)
``sg13g2_a22oi_1``                             21,032, mostly radix-4       20,487 (the same at synthesis and after
                                               selectors of the multipliers routing), of which 7,384 (36 %) lie in
                                                                            the multipliers
============================================== ============================ ==========================================

Most ``sg13g2_a22oi_1`` cells are two-way selectors in front of registers. In a lane, 5,148 of the 11,712 sit
outside the datapath cones and load the weight, ``older_q``, ``result_q`` and error registers, and in the RLS
engine 1,395 load the P matrix, the gain and the reciprocal's output. 2,562 more select operands and 811 sit in
adders. The multipliers hold the other 7,384.

Buffers from timing repair are the largest layout addition in area (17,757 cells, 0.121 mm2), ahead of the clock
tree buffers (3,195 cells, 0.084 mm2), which are large cells. Synthesis left 6,305 buffers, of which the repair
removed 3,989.

Budget
------

The requirements' size is about 2.6 mm2 as placed with the twelve SRAMs (0.594 mm2), so the aim is 2.0 mm2 of
standard cells after routing, 27 % below release 1.1. The budget splits that aim by unit and by class. The column
"plan" is a trial layout of the nine RTL changes of the area recovery plan (``doc/area_recovery.rst``) together
with the route stage without its wire length limit, on release 1.1's outline: synthesis 1.929 mm2, final 2.328 mm2,
routed setup +0.204 ns and hold +0.112 ns by the router's extraction (``make final`` and ``make area-table`` of a
scratch copy, before the review of the plan). The last column names what the rest of the way to the aim would take.

By unit, mm2 after routing:

=================== ======= ======= ======= ===========================================================
unit                1.1     plan    aim     to reach the aim
=================== ======= ======= ======= ===========================================================
12 lanes            1.425   1.206   1.040   lane operand registers and repair buffers (0.058), a
                                            smaller clock tree; no measure found for the rest
12 profile stages   0.373   0.345   0.310   repair buffers (0.015), tie cells on SRAM pins (0.010)
RLS engine          0.640   0.552   0.440   two MAC units in place of three (about 0.11), if the
                                            schedule closes in 32 cycles
gain distribution   0.053   0.028   0.028
input stage         0.067   0.060   0.055   port buffers
output stage        0.063   0.035   0.032   hold cells at the ports (477)
bus pipe            0.055   0.046   0.045   hold cells at the ports (218)
rest                0.058   0.055   0.050   buffers on scan_en and the resets
total               2.734   2.328   2.000
=================== ======= ======= ======= ===========================================================

By class, mm2 after routing:

====================================== ======= ======= ======= ==================================================
class                                  1.1     plan    aim     to reach the aim
====================================== ======= ======= ======= ==================================================
registers at synthesis size            0.902   0.719   0.640   1,600 more flops, found in no unit yet
scan swap and lockup latches           0.269   0.216   0.195   follows the registers
multipliers, operands, adders [1]      0.800   0.530   0.450   two RLS MAC units in place of three
other logic                            0.439   0.628   0.552   the hold multiplexers in front of registers [2]
buffers: synthesis and timing repair   0.138   0.117   0.060   a synthesis that meets the clock on its own
buffers: ports, wire length, fanout    0.084   0.030   0.030
hold cells and tie cells               0.016   0.015   0.008   hold margin at the ports, tie sharing
clock tree and gates                   0.086   0.074   0.065   smaller leaf buffers
total                                  2.734   2.328   2.000
====================================== ======= ======= ======= ==================================================

[1] The cone rule moves logic between classes when registers change: with the lane multiplier in one stage its
products are read by the product registers, which count as adders, so the plan's datapath and other logic are not
comparable one by one with release 1.1's. [2] 11,950 ``sg13g2_a22oi_1`` remain outside the datapath cones in the
plan, most of them two-way selectors that hold a register's value.

The plan reaches 2.33 mm2, 15 % below release 1.1 and 0.33 mm2 above the aim. No change found so far closes the
rest without a cut in function, numerics or margin.

Not checked
-----------

The cone rule was not tried against a synthesis run with a part removed (a lane synthesized with its multipliers as
black boxes, say), so the split between multipliers, operand selection and the logic around them is only as good
as the register names it rests on. Other sums, such as the lane's error subtraction and the profile stage's
scaling, stay in other logic. The unit report's synthesis area is 774 um2 below the table's because the report
takes the Liberty area of ``sg13g2_a22oi_1`` (10.849 um2) and the LEF outline is 10.886 um2. The release database
has no growth report, so the table was made from the main build, whose layout and synthesis files are the same.
