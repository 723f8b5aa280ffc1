Area recovery for release 2.0
=============================

Release 1.1 holds 2.734 mm2 of standard cells after routing and the twelve SRAMs take 0.594 mm2, so the block
places 3.33 mm2 where the requirements estimate about 2.6 mm2 with the SRAMs, or about 2.0 mm2 of cells (the
requirements, Function). The area
record of release 1.1 (``runs/area_release_1_1.rst``) splits those 2.734 mm2 by unit and class. Registers are 43 %
of it once the scan swap has made every flop a scan flop (18,393 flops, 63.5 um2 each), the multipliers 22 %, and
buffers that layout adds 7.5 %.

This plan removes registers and logic at their causes. It changes no function, no arithmetic rule and no output bit,
and it keeps every target of the specification: latency at most 14 cycles (it stays 11, and 13 at six lanes), the
RLS update within 32 cycles (the gain still leaves 24 cycles after the start), one sample every 16 cycles per lane,
full scan, clock gating per lane, and the lane counts of 12 and 6 (the only two that the design builds). The
sections of the specification that change are named with each item.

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
9  One 36-bit operand field from the distribution        -96     -6,100    ``gain_distribution``,
                                                                           ``canceller_lane``
== ===================================================== ======= ========= ==========================================

Each figure is a synthesis of that change alone against release 1.1, at synthesis' relaxed clock (see Changes to
synthesis and layout), so the rows do not add up to a joint run. A joint synthesis of all nine changes of the first
plan, including the gain port change that the review dropped (-144 flops, -9,600 um2), gave 1.929 mm2 and 14,658
flops. The figures of record come from the synthesis of the committed RTL with the reset change in force.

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
   registers, so the real and imaginary parts of every complex product, and so every accumulator, hold the same
   integers as before, and no cycle moves (RLS engine, Schedule). The three products themselves are new integers of
   45 bits. Per MAC the operand registers grow from 88 to 135 bits (+47) and the registered partial products shrink
   from four split products to three (-65), so the RTL has 54 flops fewer in the three MACs. The synthesis of the
   change counted 48 fewer; the difference was not traced.
4. **Output transport.** The lane holds each output word from its valid cycle until the next sample's newest-tap
   step, at least 14 cycles later at 12 lanes. The port data registers therefore take the word straight from the
   lanes one cycle after the valid flag, and only the valid flags keep the transport stage. ``out_valid`` and
   ``out_data`` stay together at t+11 (Pipeline). The path from the farthest lane to the east port registers
   becomes one cycle of wire.
5. **Taps and lambda.** The engine reads the taps (up to cycle 11) from the tap delay line and lambda (cycles 0 and
   13) from the input stage's sample register of the forgetting factor (``sample_lambda_q``), which loads only at an
   accepted sample with the value in effect for that sample. Both change at least 16 cycles after an update starts
   (32 at 6 lanes), so the engine's copies go, and its input contract becomes: taps and lambda held for 14 cycles
   after ``update_start`` (RLS engine, Word widths and Interface behaviour; Data path, Sample acceptance). A strobe
   that changes the forgetting factor changes only the applied configuration, not this register.
6. **Gain copy.** Update n starts at even sample n and delivers its gain 24 cycles later, and the next start comes
   at least 32 cycles after n. The distribution takes one copy of the engine's gain at each update start, which
   then holds gain n, and the lanes read it in slot n+2 (cycles 10 to 15) and slot n+3 (cycles 2 and 3) before the
   next copy at sample n+4. The two banks selected by bit 1 of the sample index go (Lane schedule). When a restart
   aborts an update, the copy may hold an older gain than a bank would have, but the restart has cleared both
   ``me`` registers of every lane, so every change is rnd(0, 11) = 0 as before. The engine's gain port and its
   output register stay as in release 1.1.
7. **Bin p.** The profile difference register holds d - p exactly in 17 bits, so p = d - (d - p) without rounding,
   and the stage's copy of p goes (Profile stage).

9. **Operand field.** No lane operation uses a tap and a coefficient at once, so the distribution sends the one
   that the operation needs in one 36-bit field, in place of a 32-bit tap and a 36-bit coefficient (Lane schedule).

A first version of this plan also drove the gain port from the internal gain registers (-144 flops). The review
showed that the port then changes without ``gain_valid`` after a restart in cycle 22 or 23 and depends on which
update's discard flag masks it, so the change was dropped.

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
* **Clock tree leaves.** Leaves of ``sg13g2_buf_4`` in place of ``sg13g2_buf_8`` saved 0.024 mm2 at the tree on
  release 1.1 but raised the skew at the tree stage to 98.5 ps and came to 0.003 mm2 after routing, so the leaves
  stay as they are.
* **Flow timing.** The layout stages time as sign-off does: the LEF's via resistance from placement on, and
  OpenROAD's extraction with each corner's rules for the routed repair and the final timing.

Outline and floorplan
---------------------

The outline follows from the rule of the specification (Floorplan, Outline), applied to the netlist of the
committed RTL with the reset change in force: cells with every flop at its scan size plus the SRAMs fill 62 % of a
1.6:1 core. With the first plan's 1.929 mm2 after synthesis, 14,658 flops (0.213 mm2 for the scan swap) and 0.594
mm2 of SRAMs, the core is about 4.41 mm2, 2656.8 x 1659.4 um against 2817.6 x 1761.5 um today. The SRAM columns
keep their widths (twice 456.6 um), and the four logic bands of an SRAM column become 235.0 um high. An interior
half-band for one profile stage, inside the 20 um halos, is then (235.0 - 40) / 2 x 456.6 = 44.5k um2 against 50.3k
before. A profile stage of the trial layout took 29k um2 after routing, 65 % of it. The RLS column shrinks with the
engine to about 490 um, and the lane strips (H/12, 138.3 um high) take what is left, about 1174 um.

The pins stay on the same edges and in the same order. The flow spreads each edge's pins evenly over it, so the 431
west pins (12 x 33 receiver pins, 33 reference pins and the two strobes) come at about 3.85 um in place of 4.0 um,
and the 396 east pins at about 4.2 um. The bus corridor stays 300 um wide, and its middle hop shortens to about 1.47
mm. The power grid keeps its pitch, so the supply feed points (the chip's TopMetal2 crossings) are derived again and
there are fewer of them. Sections of the specification that take new figures: Outline, Columns, SRAM columns, Lane
strips and bus corridor, Pins, Power grid (Strap pitch), Clocks (the sink count), Scan (about 905 flops a chain in
place of 1137), Pipeline (rows t+3, t+5 and t+10) and Lane schedule (the gain copy).

The outline is fixed again, by commit, once the RTL is frozen for release 2.0, and the die size goals of the sign-off
configuration follow it. The late kit ECO is then run again on the new frozen database with its own ``[frozen]``
table, and its records of release 1.x (the clock keep-outs, the change count, the late sinks) are measured anew.

New paths of one cycle
----------------------

Three changes turn a register-to-register transport into one cycle of wire with logic, and their distances on the new
outline (from unit centres) are:

================================================================== ===================== ===================
path                                                               release 1.1           length on the new
                                                                                         outline
================================================================== ===================== ===================
profile stage data register, lane output select, port register     three register hops   1.94 to 2.56 mm
(bypass)
profile stage difference register, lane subtraction and the two    wire into the lane's  0.7 to 2.35 mm
saturations, error register                                        copy
input stage ``sample_lambda_q`` to the RLS engine's alpha sum      the engine's copy     at least 0.91 mm
================================================================== ===================== ===================

The specification's only figure for a wire in one period is about 1.5 mm of buffered Metal4, so the bypass path is
the longest in the block. Each of these paths is single-cycle by design and is timed as such, with no multicycle
exception. They are judged at placement and in sign-off's timing of a trial layout before the RTL lands. If the
bypass path does not close, the lane keeps its copy of d (+384 flops), and if the lambda path does not, the engine
keeps its copy of lambda (+16 flops).

The one-stage lane multiplier is the other risk. The specification (Timing, Budgets) asks that stages rich in
Booth selectors keep about 0.4 ns of slack in the frozen layout, because the late kit bans ``sg13g2_a22oi_1`` and
its replacement adds a stage. The lane meets 6.25 and 5.8 ns alone in synthesis, which is no proof of that
margin after layout. The change is kept only if sign-off's timing of the trial layout gives the lane multiplier
paths 0.4 ns of setup slack. Otherwise the fallback keeps the partial-product registers and drops the product
register (-1,020 flops, -42,000 um2).

Expected result and budget
--------------------------

With the RTL changes, the scan swap at 14.5 um2 a flop, and layout additions scaled from release 1.1, the routed
cell area is expected at about 2.30 mm2, 16 % below release 1.1's 2.734 mm2. A trial layout of the first plan on
release 1.1's outline gave 2.328 mm2. As placed with the SRAMs that is about 2.9 mm2, still about 0.3 mm2 above the
requirements' estimate of 2.6 mm2. The budget by unit and class in the area record (``runs/area_release_1_1.rst``,
section Budget) sums to the requirements' 2.0 mm2 of cells and names what would close the rest.
