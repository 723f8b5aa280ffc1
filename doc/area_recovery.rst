Area recovery for release 2.0
=============================

Release 1.1 holds 2.734 mm2 of standard cells after routing and the twelve SRAMs take 0.594 mm2, so the block
places 3.33 mm2 where the requirements estimate about 2.6 mm2 with the SRAMs, or about 2.0 mm2 of cells. The area
record of release 1.1 (``runs/area_release_1_1.rst``) splits those 2.734 mm2 by unit and class. Registers are 43 %
of it once the scan swap has made every flop a scan flop (18,393 flops, 63.5 um2 each), the multipliers 22 %, and
buffers that layout adds 7.5 %.

This plan removes registers and logic at their causes. It changes no function, no arithmetic rule and no output
bit, and it keeps every target of the specification: latency at most 14 cycles (it stays 11, and 13 at six lanes),
the RLS update within 32 cycles (the gain still leaves 24 cycles after the start), one sample every 16 cycles per
lane, full scan, clock gating per lane, and 6 to 12 lanes. The sections of the specification that change are named
with each item.

Changes to the RTL
------------------

Area is at synthesis, for the whole block, measured by synthesizing the changed RTL. Flop counts are exact.

== ===================================================== ======= ========= ==========================================
#  Change                                                Flops   um2       Unit
== ===================================================== ======= ========= ==========================================
1  Lane multiplier in one register stage                 -1,620  -122,200  ``canceller_lane``, ``lane_multiplier``
2  Lanes read c and d from the profile stage registers   -768    -50,100   ``canceller_lane``, ``profile_stage``
3  RLS complex products with three real multipliers      -48     -47,700   ``rls_mac``, ``rls_engine``
4  Output stage without its transport data registers     -384    -18,800   ``output_stage``
5  RLS engine reads taps and lambda where they are held  -144    -13,400   ``rls_engine``
6  One gain copy per update in place of two banks        -147    -12,000   ``gain_distribution``
7  Profile stage forms p as d - (d - p)                  -384    -11,100   ``profile_stage``
8  Gain port driven by the internal gain registers       -144    -9,600    ``rls_engine``
9  One 36-bit operand field from the distribution        -96     -6,100    ``gain_distribution``,
                                                                           ``canceller_lane``
\  all nine                                              -3,735  -285,775  2.214 to 1.929 mm2 (-12.9 %)
== ===================================================== ======= ========= ==========================================

1. **Lane multiplier.** Each of the lane's two real multipliers now forms the exact 24 x 16 product in one stage,
   from the operand registers into a 40-bit product register, in place of two registered partial products (low
   byte and high part of q) and their sum. The operation pipeline loses one stage, so inside the lane every sum,
   weight write and error write comes one cycle earlier: a product started in slot cycle s has its sum in cycle
   s+3, and the weight it changes is written at the end of that cycle. The lane's valid flag is delayed by one
   extra register, so ``out_valid`` and ``out_data`` reach the port at t+11 as before (Pipeline, Lane schedule).
   The schedule rules still hold with the earlier writes. Changes of w1 to w3 from update n (slot n+2, cycles 10 to
   15) are written by cycle 2 of slot n+3 (by cycle 3 before). The older-tap sum of n+3 read those weights in
   cycles 2 to 7 of slot n+2, before the writes, and the sum of n+4 reads them from cycle 4 of slot n+3, after
   them. The change of w0 (slot n+3, cycles 2 and 3) is written at cycles 5 and 6, after the newest-tap product of
   n+3 read w0 at cycles 0 and 1. The error is written by cycle 4 and read by ``me`` at cycles 8 and 9. At 6 lanes
   the same holds for the 32-cycle slot. A weight clear still empties the whole pipeline at the same edge. The
   status saturation pulse comes one cycle earlier. Timing: the lane synthesized alone meets 6.25 ns and 5.8 ns
   with the synthesis margin. If layout cannot close it, the fallback keeps the partial-product registers and drops
   the product register instead (-1,020 flops, -42,000 um2).
2. **Sample copies in the lanes.** The profile stage's difference and data registers load only for an accepted
   sample (``rx_valid`` in a cycle with an accepted reference word) and then hold until the next accepted sample,
   at least 16 cycles later (32 at 6 lanes). The lane reads c for its error up to t+9 (t+11 for the second channel
   at 6 lanes), and d for bypass until the port register takes it, so the lane's own copies (``corrected_q``,
   ``data_q``) go. A stray ``rx_valid`` between samples used to overwrite the profile registers after the
   write-back had read them. Now it is ignored there and still raises the alignment event in the input stage. The
   path from the profile stage to the lane's error register becomes one cycle of wire plus the subtraction and
   saturation (Data path, Profile stage).
3. **Three real multipliers per complex product.** For a = ar + j ai and b = br + j bi each MAC forms k1 = br (ar +
   ai), k2 = ar (bi - br) and k3 = ai (br + bi), with re = k1 - k3 and im = k1 + k2. For conj(a) b it uses ar - ai
   in k1 and re = k1 + k3. The operand sums are kept at full width (25 and 21 bits) and formed ahead of the operand
   registers, so every product and every accumulator holds the same integer as before and no cycle moves (RLS
   engine, Schedule).
4. **Output transport.** The lane holds each output word from its valid cycle until the next sample's newest-tap
   step, at least 14 cycles later at 12 lanes. The port data registers therefore take the word straight from the
   lanes one cycle after the valid flag, and only the valid flags keep the transport stage. ``out_valid`` and
   ``out_data`` stay together at t+11 (Pipeline). The path from the farthest lane to the east port registers
   becomes one cycle of wire.
5. **Taps and lambda.** The engine reads the taps (up to cycle 11) and lambda (cycles 0 and 13) from the tap
   delay line and the input stage's sample settings, which change only at an accepted sample, at least 16 cycles
   after an update starts (32 at 6 lanes). The engine's copies go, and its input contract becomes: taps and lambda
   held for 14 cycles after ``update_start`` (RLS engine, Word widths and Interface behaviour).
6. **Gain copy.** Update n starts at even sample n and delivers its gain 24 cycles later, and the next start comes
   at least 32 cycles after n. The distribution takes one copy of the engine's gain at each update start, which
   then holds gain n, and the lanes read it in slot n+2 (cycles 10 to 15) and slot n+3 (cycles 2 and 3) before the
   next copy at sample n+4. The two banks selected by bit 1 of the sample index go (Lane schedule). When a restart
   aborts an update, the copy may hold an older gain than a bank would have, but the restart has cleared both
   ``me`` registers of every lane, so every change is rnd(0, 11) = 0 as before.
7. **Bin p.** The profile difference register holds d - p exactly in 17 bits, so p = d - (d - p) without rounding,
   and the stage's copy of p goes (Profile stage).
8. **Gain port.** The gain port is sat18 of the internal gain registers k, masked by the discard flags, in place of
   its own output register. The internal gain registers get a reset, so the port is zero before the first update.
   ``gain`` then holds from cycle 24 to cycle 22 of the next update instead of changing only at the end of cycle
   23, and change 6 takes its copy at the start of the next update, before any internal gain changes (RLS engine,
   Interface behaviour).
9. **Operand field.** No lane operation uses a tap and a coefficient at once, so the distribution sends the one
   that the operation needs in one 36-bit field, in place of a 32-bit tap and a 36-bit coefficient (Lane schedule).

Not planned: dropping the lane's operand registers (the operand select alone takes about 5.4 ns), the first
distribution stage (a cleared lane would read its old w0 in the same cycle), one of the two ``me`` registers (the
even slot has no free cycle after the last read of the old one), the profile stage's write data on the falling edge
(misses its half-cycle path by 1.2 ns), and any register that the specification or the port timing requires (bus
pipe, port registers).

Changes to synthesis and layout
-------------------------------

* **Resets in synthesis.** Synthesis found the clock out of reach (missed by 2.04 ns) on the core reset's
  half-period path to the falling-edge SRAM launch registers, a fan-out that layout builds as a buffer tree and
  times as recovery, and then relaxed the whole clock. The synthesis script treats the two reset nets as ideal, so
  that synthesis times the data paths against the real clock. Sign-off times the reset paths as before.
* **Wire length.** The route stage's repair no longer buffers every wire above 400 um whatever its slack. That
  limit put in 5,910 buffers (0.047 mm2) on release 1.1, and the routed slack did not change without it.
* **Clock tree leaves.** The tree's leaves use ``sg13g2_buf_4`` where ``sg13g2_buf_8`` gave a median sink slew of
  47 ps against the builder's aim of 94 ps, if the tree targets and the clock slew limit hold.
* **Flow timing.** The layout stages time as sign-off does: the LEF's via resistance from placement on, and
  OpenROAD's extraction with each corner's rules for the routed repair and the final timing.

Outline and floorplan
---------------------

The outline follows from the rule of the specification (Floorplan, Outline), applied to the new netlist: cells with
every flop at its scan size plus the SRAMs fill 62 % of a 1.6:1 core. With the expected 1.929 mm2 after synthesis,
14,658 flops (0.213 mm2 for the scan swap) and 0.594 mm2 of SRAMs, the core is about 4.41 mm2, about 2657 x
1661 um against 2817.6 x 1761.5 um today. The SRAM columns keep their widths (twice 456.6 um), the four logic
bands of an SRAM column become about 235 um high, the RLS column shrinks with the engine, and the lane strips
(H/12, about 138 um high) take what is left. Pins stay on the same edges and in the same order, and the bus corridor
stays 300 um wide. The supply feed points follow the new grid.

Expected result and budget
--------------------------

With the RTL changes, the scan swap at 14.5 um2 a flop, and layout additions scaled from release 1.1, the routed
cell area is expected at about 2.30 mm2, 16 % below release 1.1's 2.734 mm2. The budget by unit and class in the
area record (``runs/area_release_1_1.rst``, section Budget) sums to the specification's 2.0 mm2 and names what
would close the rest.

Risks
-----

* The one-stage lane multiplier and the one-cycle paths from the profile stages to the lanes and from the lanes to
  the east ports carry the timing risk. They are judged at placement and global route first.
* The smaller core keeps the starting utilization at 62 %, so the utilization after routing should stay near release 1.1's 67 %.
* The changed interface of the RLS engine (taps held, gain from cycle 24 to 22) is covered by the engine's unit
  test.
