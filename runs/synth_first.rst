First synthesis
===============

The first synthesis of the full RTL ran on commit ``b0cc09af9f9e`` with ``LANES`` = 12, the slow corner
(1.08 V, 125 C) and the functional constraints. Registers keep their RTL names and polarity, and the large units are
kept as modules so that cells can be counted per unit. The design list of that commit lacked
``rtl/lane_multiplier.sv``, ``rtl/rls_mac.sv`` and ``rtl/rls_reciprocal.sv``, which were added for this run.

Size
----

============================ ============ =============
Figure                       Plan         Measured
============================ ============ =============
Standard cells               110,000      158,881
SRAMs                        12           12
Registers                                 18,381
Standard-cell area                        2.212 mm2
Area with the SRAMs          2.6 mm2      2.806 mm2
============================ ============ =============

The area is before scan, clock tree and repair. Scan flops add about 15 um2 to each of the 18,381 registers
(0.28 mm2), and the tree and repair add another 15 to 20% of the cell area, so the placed area will be near 3.4 mm2
against the plan's 2.6 mm2. The count stays below the specification's ceiling of 220,000 cells.

Units
-----

From the cell-count report (``build/rasbora_loc/reports/synth/units.rpt``), one instance of each unit:

========================== ======= ============== ======= ======== ========
Unit                       Cells   Area (um2)     mux4_1  a22oi_1  a221oi_1
========================== ======= ============== ======= ======== ========
One lane (x12)             7,311   98,568         0       1,130    91
One profile stage (x12)    1,633   25,622         0       134      12
RLS engine                 45,334  548,480        0       5,304    707
Rest                       6,208   173,261        0       560      8
Total                      158,881 2,212,024      0       21,032   1,959
========================== ======= ============== ======= ======== ========

The profile stage's area excludes its SRAM. The rest holds the input and output stages, the reference taps, the gain
distribution, the pass-through bus and the ring side. No delay cell (``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``) is placed by synthesis, and no 4:1 mux was chosen. The late kit's banned cells are therefore
almost all ``sg13g2_a22oi_1`` (13% of all cells), which the multipliers' radix-4 selectors map to. Of these, 13,560 sit
in the lanes and 5,304 in the RLS engine, so the ECO's replacements will fall mostly on multiplier stages, as the
review expected.

Timing estimate
---------------

The estimate of the functional paths is close to the period. The worst lane path (a partial product into
``u_multiplier_b``) has 3 ps of slack. The worst path of the whole design is the release of the synchronized core
reset at the inverted-clock SRAM launch registers of the profile stages (``launch_read_q``, ``launch_write_q`` and
``launch_enable_q``, 36 registers), which have half a period from the rising edge:

::

    Endpoint g_lane[11].g_channel[0].u_profile_stage/launch_read_q/RESET_B, slack -4.6786
      u_core_reset_sync.stage2_q  CLK -> Q            0.2702
      reset net, fanout 1296, not yet buffered        2.0121
      ...                                             7.3796 arrival, 2.7010 required

Synthesis leaves reset nets to the layout's buffering, so this figure only says that the reset tree must reach these
36 registers within about 2.4 ns of the rising edge. The layout must show whether it does; if not, the launch registers
can drop their reset, since they copy reset rising-edge registers half a period later.

Checks
------

The synthesized netlist was proved equal to the RTL (scan outputs removed, ``scan_en`` held at 0, both resets held
for the first cycles) in about one minute. The early sign-off run on this netlist passed the constrained and exception
checks in both modes. Its constraint check failed in shift mode only, because the limits give no port budget for that
mode while the shift constraints keep the functional port delays. Layout, hold and the shift mode's timing were not
run.
