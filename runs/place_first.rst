First placement at full size
============================

The full-size netlist (RTL of commit ``a18b23e``, synthesis aimed 5 % tighter than sign-off as in the record of the
synthesis margin) was placed with the scripts of commit ``5fd9521`` and the synthesis settings up to ``7b5c11f``, at
8 threads. The picture is ``place_first.png`` beside this file.

Runs that decided the floorplan
-------------------------------

Earlier placements used a throwaway netlist to bring the scripts up, then the real one. The ones that changed the
floorplan:

==== ================================================== ========= ========= ============================================
Run  Guides                                             WNS (ns)  TNS (ns)  Finding
==== ================================================== ========= ========= ============================================
2    units seeded near their box centres                -1.19     -134.6    Units scattered, profile stages far from
                                                                            their SRAMs, 369 endpoints from the input
                                                                            stage into the profile stages
3    regions tiling the core for the first pass         -0.185    -1.5      Core reset synchronizer at the north end,
                                                                            9 recovery misses into the falling-edge
                                                                            SRAM launch registers
5    reset synchronizer and its scan multiplexer at     +0.212    0
     half height
8    SRAM port registers kept in a 25 um strip beside   +0.014    0         SRAM read slack from +0.19 to +0.28 ns
     the SRAM pins
9    as 8, synthesis 5 % tighter                        +0.066    0         Final placement of this record
==== ================================================== ========= ========= ============================================

Run 2 showed that soft seeds are not enough: the placer spread every unit over the die. Fencing every cell into a
region for the first global placement, stitching the chains, and then dropping the regions for the timing-driven
pass kept units together and met timing. Run 3's misses came from the core reset, which must reach all 36 launch
registers of the SRAMs within half a period, while its synchronizer sat at the ring pins on the north edge. We moved
it, with its scan bypass multiplexer, to half height beside the SRAM columns.

Figures of run 9
----------------

=================================== ===================================
Figure                              Value
=================================== ===================================
Core                                2810.9 x 1757.7 um
Cells after placement               170,106
Cell area                           2.556 mm2 (SRAMs 0.594 mm2)
Utilization                         63.7 % of the core, 61.4 % of rows
Setup WNS, TNS at slow              +0.066 ns, 0 ns
Worst hold at fast (run 8, ideal)   +0.35 ns
Congestion estimate                 tightest cell of the grid 115 %, none of the die above 100 %
Floorplan check                     pass
=================================== ===================================

The setup figure uses ideal clocks, 5 % derates and 190 ps of uncertainty. The worst asynchronous path is the
release of the core reset into a falling-edge launch register of the channel 11 SRAM:

::

    Startpoint: u_core_reset_sync.stage2_q$_DFF_PN0_
    Endpoint: g_lane[11].g_channel[0].u_profile_stage.launch_enable_q$_DFF_NN0_
              (recovery check against rising-edge clock clk')
                                      0.36   slack (MET)

Open after this run
-------------------

* The read registers of the SRAMs lie 44 to 123 um from the SRAM pins, where the plan asks for 50 um. Their timing
  passes with 0.28 ns of slack, but the rule is not met.
* A grid analysis before the clock tree showed up to 130 mV of drop at the clock gate of the RLS engine, which then
  drives every register of the engine alone. Away from the gates the worst drop was 4.5 mV (0.38 %). This must be
  measured again after the clock tree.
* The placed area at the start of placement is 3.05 mm2, against the 2.6 mm2 of the plan.
* Clock tree, routing and hold repair were not run.
