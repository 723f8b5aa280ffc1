Rasbora-LOC specification
=========================

Rasbora-LOC removes LO feedthrough and TX-to-RX coupling from the twelve receive channels of the cascaded radar
master chip, on IHP SG13G2 at 160 MHz. The master sends one LO to itself and to two slave transceivers, and its
leakage shows up in every receive channel, correlated with the digitized shared-LO reference. Each channel first
loses a chirp-synchronous coupling profile, kept in its own 256x32 SRAM. What is left is cleaned by an adaptive
canceller that estimates the coupling from four taps of the reference. One RLS engine tracks the reference's inverse
correlation matrix and hands the same gain vector to every lane. The block also carries the range FFT's 256-bit
result bus from its north edge to its south edge in two register stages.

There is one instance per chip. The ports, the registers and the ring protocol are in the interface document
(Rasbora-LOC interface). This document gives the function in full, the pipeline, the clocking and the floorplan.

The RTL is frozen at commit 65606d4. From here on an RTL change needs a reason from a report, a review finding or a
failing test, and its commit names that reason. The outline is fixed at the same point (section Outline).

Level and names
---------------

The design is one flat level, ``rasbora_loc``, with about 110,000 cells, which the sign-off tool handles in one
level at 130 nm. No partition is hardened.

===================================== =========================================================================
Item                                  Name
===================================== =========================================================================
Top module and level                  ``rasbora_loc``
Sizing parameter                      ``LANES`` = 12 (6 is the other legal value, and elaboration stops on any
                                      other)
Core clock, ring clock                ``clk`` (6.25 ns), ``ring_clk`` (40 ns), asynchronous to each other
Modes                                 ``func`` (both clocks at speed), ``shift`` (scan shift, both at 40 ns)
Resets                                ``rst_n`` (core), ``ring_rst_n`` (ring), active low, asynchronous
                                      assertion, synchronous release
SRAM                                  ``RM_IHPSG13_1P_256x32_c2_bm_bist``, twelve instances, one per channel
===================================== =========================================================================

Data flow
---------

=========================== ========= =======================================================================
Unit                        Instances Job
=========================== ========= =======================================================================
``input_stage``             1         West port registers, sample acceptance, chirp position, applying the
                                      configuration at ``chirp_start``, status events
``profile_stage``           12        Prefetch of the chirp position's bin, subtraction with saturation,
                                      leaky average on calibration chirps, bin 0 copy, clear after reset
``profile_ram``             12        Wrapper of the SRAM
``reference_taps``          1         Four-tap complex delay line of the reference
``rls_engine``              1         Inverse correlation update and gain vector, once per two samples
``gain_distribution``       1         One copy of the gain vector per update, and two register stages that
                                      carry it and the taps to the
                                      lanes, north and south
``canceller_lane``          ``LANES`` Estimate, subtraction, saturation and weight update
``output_stage``            1         East port registers
``bus_pipe``                1         Two register stages of the 258-bit pass-through bus
``ring_slave``              1         Register ring protocol
``register_file``           1         The registers, on ``ring_clk``
``config_crossing``         1         Four-phase copy of the registers to the core
``status_crossing``         1         Four-phase copy of status events back to the ring side
``clock_gate``              many      Wrapper of ``sg13g2_slgcp_1``
``sync_cell``               several   Two-flop synchronizer
``reset_sync``              2         Reset synchronizer with scan bypass
=========================== ========= =======================================================================

A sample of channel c at index n takes this path. The input stage registers it together with the reference sample
r(n). The profile stage subtracts the bin of the current chirp position, p(pos), and the canceller lane subtracts
its estimate of the coupling, w(n)^H x(n), where x(n) = [r(n), r(n-1), r(n-2), r(n-3)] are the reference taps and
w(n) the lane's four complex weights. The difference, saturated to 16 bits, is the output. On every even n the RLS
engine computes the gain vector k(n) from x(n), and each lane adds mu k(n) e(n)* to its weights, where e(n) is its
own error and mu the learn rate.

Arithmetic
----------

All arithmetic is integer and two's complement. ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s``, a shift that rounds
half up, and ``satN(v)`` clamps v to the range of N signed bits. A complex value has an I and a Q part, each
computed on its own.

=================================== ====== ======== ===========================================
Quantity                            Bits   Scale    Note
=================================== ====== ======== ===========================================
Samples d, reference r, bins p,     16     2^-15
outputs
Weights w_i (i = 0 to 3)            24     2^-20    complex
Gain k_i                            18     2^-16    complex, from the RLS engine
Learn rate mu                       16     2^-16    unsigned, ``learn_rate`` register
Forgetting factor lambda            16     2^-16    unsigned, 0xE000 to 0xFFFF
=================================== ====== ======== ===========================================

For each enabled channel with a sample d at index n and chirp position pos:

1. Profile. ``c = sat16(d - p[pos])``. On a calibration chirp the bin becomes ``p[pos] + rnd(d - p[pos], shift)``
   with a 17-bit difference, where shift is ``profile_shift``. The result always fits 16 bits. Because of the
   rounding, a bin does not move while ``d - p`` lies in the dead band from ``-2^(shift-1)`` to ``2^(shift-1) - 1``,
   which is -128 to 127 LSB at a shift of 8.
2. Taps. ``x(n) = [r(n), r(n-1), r(n-2), r(n-3)]``. Taps from before the first sample after a core reset are zero.
3. Estimate. ``acc`` is the exact sum of ``conj(w_i) x_i``, where ``conj(w) x = (wI xI + wQ xQ) + j (wI xQ - wQ xI)``,
   and ``y = rnd(acc, 20)`` per part.
4. Output. ``e = sat16(c - y)``. The output is e, or d unchanged while ``bypass`` is set. A clipped e sets
   ``status.saturation``.
5. Weight update, on every even n whose sample was present. ``me = rnd(mu e, 16)`` per part, and then for each tap
   ``w_i = sat24(w_i + rnd(k_i conj(me), 11))`` with ``k conj(me) = (kI meI + kQ meQ) + j (kQ meI - kI meQ)``. The
   change from update n is used from sample n+4 on. Samples n+1 to n+3 still see the weights from before it.
6. Weight clear. A core reset, an RLS restart applied at sample n0 and a lane enable applied at n0 clear the lane's
   weights. Sample n0 then has an estimate of zero, and no change from an update before n0 lands later.

The learn rate of update n and the forgetting factor given to the RLS engine for update n are those in effect at
sample n. A missing sample contributes no update. The RLS engine's own numerics follow.

RLS engine
----------

The RLS engine keeps the inverse correlation matrix P of the four reference taps and turns it into one gain vector
per even sample. It runs the exponentially weighted update

.. code-block:: text

   pi    = P x
   alpha = lambda + x^H pi
   k     = pi / alpha
   P'    = P / lambda - k (pi / lambda)^H

on a fixed schedule of 31 cycles. Three complex multiply-accumulate units do every product, and one pipelined
reciprocal unit gives 1/lambda early in the update and 1/alpha later. P is Hermitian, so we store its four real
diagonal entries and the six complex entries above the diagonal, and read an entry below the diagonal as the
conjugate of its mirror.

Every step is integer arithmetic with a stated rounding, so the engine and the model (``model/rls_numerics.py``)
give the same bits. ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s`` and ``satN(v)`` clamps to the range of N signed bits.

Word widths
~~~~~~~~~~~

=============================== ======== ======== ==============================================================
Quantity                        Bits     Scale    Rule
=============================== ======== ======== ==============================================================
taps x                          16       2^-15    input, held from ``update_start`` for 14 cycles
P entries                       24       2^-16    diagonal real, upper triangle complex
pi = P x                        24       2^-16    ``sat24(rnd(sum, 15))`` of the exact sum of products
s = x^H pi                      exact    2^-31    real part of the sum of ``conj(x_i) pi_i``
alpha = lambda + s              44       2^-31    ``(lambda << 15) + s``, unsigned
1/lambda, 1/alpha               19       2^-18    unsigned, from the reciprocal unit
k (internal)                    20       2^-16    ``sat20(rnd(pi_i g, 18))`` with g = 1/alpha
gain (output)                   18       2^-16    ``sat18`` of the internal k, or zero for a discarded update
pil = pi / lambda               24       2^-16    ``sat24(rnd(pi_i linv, 18))``
P / lambda                      24       2^-16    ``sat24(rnd(P linv, 18))``, written back into P
P'                              24       2^-16    ``sat24(P/lambda - rnd(k_i conj(pil_j), 16))``
=============================== ======== ======== ==============================================================

For a diagonal entry of P' only the real part of ``k_i conj(pil_i)`` is used. Off the diagonal, entry (i, j) with
i < j is formed from ``k_i`` and ``pil_j``. The restart value is ``delta = 16`` (``0x100000``) on the diagonal and
zero elsewhere, and the bound on the diagonal is 64 (``0x400000``).

Reciprocal
~~~~~~~~~~

The unit takes an unsigned value v at scale 2^-31 that is at least 2^30 and returns G = 2^49 / v, which is 1/v at
scale 2^-18. It has five register stages:

1. The leading one ``msb`` (30 to 43) is found and the value is normalized to a mantissa m of 21 bits, Q1.20,
   by ``m = v >> (msb - 20)``.
2. A seed ``y0 = seed[m[19:12]]`` of 12 bits (scale 2^-12) is read from a table of 256 entries,
   ``seed[i] = (2^22 + d) / (2 d)`` with ``d = 513 + 2 i`` in integer division, which is 1/m at the middle of the
   interval, rounded.
3. The error of the seed is ``e = 2^32 - m y0`` (25 bits, signed).
4. One Newton step gives ``y1 = (y0 << 32) + y0 e``, which is 1/m at scale 2^-44.
5. ``G = rnd(y1, msb - 5)``.

For 1/lambda the input is ``lambda << 15``. Over all 8192 legal values of lambda the result is within 0.91 LSB of
2^34/lambda and always above 2^18, so P never shrinks where the reference gives no data. The effective forgetting
factor is therefore 2^18/G rather than lambda itself, a difference below 2^-18. For 1/alpha the relative error is
below 1.3e-4 while alpha is below 64, and G keeps at least 12 significant bits for alpha up to 64.

Bound rules
~~~~~~~~~~~

An update is discarded when a diagonal entry of P is zero or negative at its start, or when s is negative. Its
``gain_valid`` still comes, with a gain of all zeros, and P is reloaded with delta I at the end of the update.
After an update that is not discarded, P is reloaded with delta I when any diagonal entry of P' is at or above the
bound, and the gain of that update stays in use. ``bound_event`` is pulsed once at the end of an update in which an
update was discarded, P was reloaded by the bound, or any saturation above acted (pi, pil, P/lambda, P', or the
gain, including the 18-bit output clamp).

With a zero reference P grows by 1/lambda per update, so at lambda = 0.875 the bound reloads P every 11 updates.
With a single tone it is every 13 updates. A model run of 100,000 updates of each at lambda = 0.875 kept every
diagonal entry below the bound and discarded no update. In random tests a discard was only reached from a P that
the testbench wrote directly, because rounding keeps the stored P positive definite in every run that we tried.

Interface behaviour
~~~~~~~~~~~~~~~~~~~

The cycle of ``update_start`` is cycle 0. ``gain`` changes only at the end of cycle 23, and ``gain_valid`` is high
in cycle 24, so ``update_cycles`` reads 24. P is final at the end of cycle 30 and ``bound_event`` is high in cycle
31. A new ``update_start`` can follow 32 cycles after the last one, and one that comes while an update runs is
ignored. The engine keeps no copy of its inputs: the taps and lambda must hold from ``update_start`` for 14 cycles
(the taps are read up to cycle 11 and lambda at cycles 0 and 13). Lambda comes from the input stage's register of
the sample's forgetting factor (``sample_lambda_q``), which loads only at an accepted sample, and the taps from the
delay line, which shifts only then, so both hold for at least 16 cycles (32 at 6 lanes).

``restart`` loads delta I into P at the end of its cycle and stops a running update. If it comes before cycle 24
the update delivers no gain, and from cycle 24 on its gain has already been delivered but the rest of the update
is dropped with no ``bound_event``. With ``update_start`` in the same cycle the restart acts first and the new
update starts from delta I. The core reset also loads delta I.

Schedule
~~~~~~~~

Each unit forms one complex product per cycle, as three real products of full-width operand sums (k1 = br (ar +
ai), k2 = ar (bi - br) and k3 = ai (br + bi), with re = k1 - k3 and im = k1 + k2, or ar - ai in k1 and re = k1 + k3
for conj(a) b) from a 24-bit A operand and a 20-bit B operand,
and either starts a new sum with a rounding constant or adds to its accumulator. The operand selects are registered
one cycle ahead of the operand registers. A product started in cycle c is in the accumulator in cycle c + 2.

===== ================================ ================================ ================================ =============================
Cycle Unit 0                           Unit 1                           Unit 2                           Other
===== ================================ ================================ ================================ =============================
0                                                                                                        taps and lambda held
1                                                                                                        1/lambda starts, check P
2     P00 x0                           conj(P01) x0                     conj(P02) x0
3     P01 x1                           P11 x1                           conj(P12) x1
4     P02 x2                           P12 x2                           P22 x2
5     P03 x3                           P13 x3                           P23 x3
6                                      conj(P03) x0                     conj(P23) x2                     1/lambda ready
7                                      conj(P13) x1                     P33 x3                           pi0, pi1, pi2
9     conj(pi0) x0                     conj(pi1) x1                     conj(pi2) x2                     pi3 from units 1 and 2
10    pi0 linv                         pi1 linv                         pi2 linv
11    conj(pi3) x3                     pi3 linv                         (P00, P11) linv                  s of rows 0 to 2
12    (P22, P33) linv                  P01 linv                         P02 linv                         pil0, pil1, pil2
13    P03 linv                         P12 linv                         P13 linv                         alpha, 1/alpha starts
14    P23 linv                                                                                           P/lambda written 13 to 16
19                                                                                                       1/alpha ready
20    pi0 g                            pi1 g                            pi2 g
21    pi3 g
22                                                                                                       k0, k1, k2
23                                                                                                       k3, gain registers
24    k0 conj(pil1)                    k0 conj(pil2)                    k1 conj(pil2)                    ``gain_valid``
25    k0 conj(pil0)                    k1 conj(pil1)                    k2 conj(pil2)
26    k0 conj(pil3)                    k1 conj(pil3)                    k2 conj(pil3)                    P01, P02, P12 written
27    k3 conj(pil3)                                                                                      P00, P11, P22 written
28                                                                                                       P03, P13, P23 written
29                                                                                                       P33 written
30                                                                                                       reload, ``bound_event``
===== ================================ ================================ ================================ =============================

Products with ``linv`` or ``g`` take the reciprocal register as a real B operand, and a pair such as (P00, P11)
places two diagonal entries in the real and imaginary halves of A so that one unit scales both. The serial chain
runs through ``P x``, the last row of pi, ``x^H pi``, the reciprocal and the gain, and takes 24 cycles. The P'
products follow the gain, so they add six cycles after it but stay within the 32 cycles between updates.

Derivation of the widths
~~~~~~~~~~~~~~~~~~~~~~~~

In steady state ``P`` is about ``(1 - lambda) / sigma^2`` for a reference of power ``sigma^2`` per tap. At
lambda = 0.875 and an amplitude of 0.05 that is 50, so the diagonal needs values up to the bound of 64, and P'
before the bound check can reach 64/0.875 = 73. With 24 bits this leaves 2^-16 as the resolution. Near lambda = 1
the steady value falls below that resolution, and P then settles where the decrement of one update is about one
LSB, near ``2^-8 / sigma``. This acts like an effective forgetting factor of about ``1 - 2^-8 sigma`` and limits
only how slowly the canceller can track, not whether it converges.

The gain ``k = pi / alpha`` is bounded by ``sqrt(P_ii / lambda) / 2``, which is 4.3 at the bound, so the internal
gain has 20 bits at 2^-16 and the P' products stay inside 24 x 20 multipliers. The output clamp at 18 bits (plus
or minus 2) only acts for small references at small lambda, where a gain above 2 would be used by the lanes
anyway with a learn rate of at most 1.

pi is kept at the scale of P. In the transient after a restart pi reaches ``delta |x|``, at most 16 per part, and
alpha reaches ``1 + delta |x|^2``, about 53 for a reference at 0.9 of full scale, where G still has 12 significant
bits. An error of 2^-12 in g changes P' by at most 2^-12 of the part of P that the update removes, far less than
the margin that keeps P' positive.

Accuracy against floating point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the fixed-point engine and a floating-point RLS side by side in one lane, with a random complex 4-tap
coupling, noise at -51 dBFS, the same delayed weight update as the lanes, and 3000 samples per point. Output power
in dBFS over the last 500 samples:

========== ============= ========== ========== ========== ==========
Amplitude  Learn rate    lambda     Fixed      Floating   Noise
========== ============= ========== ========== ========== ==========
0.05       1             0xFC00     -50.8      -50.8      -51.0
0.05       1             0xFFFF     -50.9      -50.9      -51.0
0.3        0.5           0xFF00     -50.8      -50.8      -51.0
0.9        1             0xFC00     -50.8      -50.8      -51.0
0.9        1             0xFFFF     -50.9      -50.9      -51.0
0.9        0.5           0xE000     -50.4      diverges   -51.0
0.3        0.5           0xF000     -50.7      diverges   -51.0
========== ============= ========== ========== ========== ==========

At lambda of 0xF000 and below the floating-point update diverges, because its window of a few updates with the
delayed weight change is unstable. The fixed-point engine stays at the noise floor there, since its saturation and
bound reload keep P in range. At a learn rate of 0.5 and lambda near 1 the weights converge slowly (the gain falls
as 1/n), so those runs need more than 3000 samples to reach the floor.

Unit test
~~~~~~~~~

The testbench in ``tests/rls`` drives the engine with taps and lambda sequences and compares every gain vector and
every ``bound_event`` with the model. The sequences mix noise, single tones, zero and full-scale references,
lambda from 0xE000 to 0xFFFF, update spacings of 32 to 64 cycles, restarts at cycle 0, 1, 5, 13, 14, 19, 23, 24,
25, 29, 30 and 31 of an update, and P matrices written by the testbench (negative diagonal, indefinite, near full
scale) to reach the discard and saturation rules.

===== ======== ============ ============ ========== ========= ============== ======
Seeds Gains    Discarded    Bound events Aborted    Late      Written P      Errors
===== ======== ============ ============ ========== ========= ============== ======
1-3   5830     173          326          170        148       241            0
4-11  38840    1084         2138         1160       1019      1660           0
===== ======== ============ ============ ========== ========= ============== ======

Every gain vector and event matched bit for bit, and ``update_cycles`` read 24.

Synthesis estimate
~~~~~~~~~~~~~~~~~~

A trial synthesis of the engine alone for the slow corner (1.08 V, 125 C) with a 6.25 ns clock gave 45,005 cells,
of which 2,925 are registers, and 0.544 mm2 of cell area. Static timing of that netlist without wires showed 1.33 ns
of setup slack, on the accumulator of a multiply-accumulate unit. Synthesis at 5.8 ns also met timing, so every stage has at
least 0.45 ns of margin at the slow corner. The engine holds 5,510 ``sg13g2_a22oi_1``, 418 ``sg13g2_a221oi_1`` and one
``sg13g2_mux4_1`` cell, nearly all in the multiplier partial products, which the late kit update bans. These figures have no
placement, clock tree or scan flops.

With the three-multiplier products and without the copies of the taps and lambda (release 2.0), the engine
synthesizes to 41,577 cells and 0.505 mm2 in the whole block's synthesis of commit 95f1e62.

Data path
---------

The data path takes one reference sample and up to twelve channel samples per accepted strobe, removes the
chirp-synchronous profile of each channel, cancels what the reference taps predict and hands the corrected samples
to the east edge. All of it runs on ``clk``. The units are ``input_stage``, one ``profile_stage`` with its
``profile_ram`` per channel, ``reference_taps``, ``gain_distribution``, ``LANES`` instances of ``canceller_lane``
and ``output_stage``. The RLS engine sits beside the taps and is described in its own section.

Sample acceptance
~~~~~~~~~~~~~~~~~

The core is ready once the synchronized core reset is released, every profile stage has cleared its 256 bins, and
the first configuration copy since the core reset has arrived. At that point the received copy is applied as if a
chirp had started, except that no restart is made, no ``chirp_cal`` is read (the chirp is no calibration chirp) and
the applied restart token simply takes the received value.
The next accepted sample then has position 0.

A reference word is accepted when the core is ready and at least 16 * (12 / LANES) cycles have passed since the
previous accepted one (16 cycles at 12 lanes, 32 at 6 lanes). Accepted samples are numbered from 0 after every core
reset. Receiver words count only in a cycle with an accepted reference word.

``chirp_start`` is sampled in every cycle while the core is ready, also in cycles without a sample. It applies the
received configuration, latches ``chirp_cal`` as the calibration flag of the chirp, and gives the next accepted sample
(in the same cycle or later) position 0. If several strobes come before a sample, the last one counts. Without a
strobe the position advances by one and wraps at the chirp length that is in effect. A restart is due when the
received copy carries the restart request flag and a token that differs from the applied one at a strobe (see Restart
request), and it acts at the next accepted sample. A lane that
is enabled at a sample but was disabled at the previous one has its weights cleared at that sample, and so has every
lane at a restart.

The settings used for sample n are those in effect when it is accepted. In particular, the learn rate of the weight
update from sample n and the forgetting factor of the RLS update from sample n are the values in effect at sample n,
even if a later strobe changes them before the weights change.

The status events are one-cycle pulses into the status crossing, two cycles after the port cycle that caused them
(saturation about nine cycles later).

========== ==========================================================================================
event      condition
========== ==========================================================================================
spacing    ``ref_valid`` while ready but too close to the previous accepted sample (the word is dropped)
alignment  ``rx_valid[c]`` in a cycle without an accepted reference word, also before ready, or
           ``rx_valid[c]`` low for a channel of an enabled lane in an accepted cycle
saturation the error of a present sample of an enabled lane was clipped to 16 bits (also in bypass),
           one pulse per clipped part
dropped    ``ref_valid`` while the core is not ready
========== ==========================================================================================

A channel whose ``rx_valid`` is low in an accepted cycle has a missing sample: it gives no output, leaves its
profile alone and contributes an error of zero to the weight update. Lanes that are disabled give no output.

Pipeline
~~~~~~~~

Port cycle t is the cycle in which the accepted strobe is at the ports. The table gives the cycle in which each
register holds the sample at 12 lanes. Each lane forms one part of a complex product per cycle, I first, so the Q
part runs one cycle behind.

====== ================================================= ============================================
cycle  channel path                                      reference path
====== ================================================= ============================================
t      ``rx_valid``, ``rx_data`` at the ports            ``ref_valid``, ``ref_data`` at the ports
t+1    port registers, bin selected and subtracted       port register, acceptance decided
t+2    profile stage registers (d - p, d), loaded only   taps hold x(n), distribution stage 1, RLS
       for an accepted sample and held until the next    update starts for even n
t+3    the lane reads c and d from the profile stage     distribution stage 2, I part of the newest
                                                         product started (slot cycle 0)
t+4    lane operand registers (I), Q part started
t+5    products (I)
t+6    estimate of I with the older-tap sum, rounded
t+7    error of I, saturated, estimate of Q
t+8    error of Q
t+9    lane output valid
t+10   output transport valid, port data registers load
t+11   output port register, ``out_valid`` at the port
====== ================================================= ============================================

The newest tap r(n) goes from the reference port register straight into the first distribution stage, so it reaches
the lanes in cycle t+3 together with the corrected channel sample. The latency from ``rx_valid`` at the port to
``out_valid`` at the port is 11 cycles at 12 lanes. At 6 lanes the second channel of a lane runs two cycles behind
the first, and both channels leave together after 13 cycles. Bypass has the same latency. ``out_data`` is defined
only in cycles with ``out_valid``.

Lane schedule
~~~~~~~~~~~~~

The gain distribution holds the only sequencer. It starts at every accepted sample and sends one operation per cycle
with its tap or coefficient in one 36-bit operand field to all lanes, so each lane runs the same slot. A lane has
two real multipliers, each one register stage deep. A product started in slot cycle s has its sum in cycle s+3, and
a weight that it changes is written at the end of that cycle. The lane's valid flag waits one register more, so that
the port latency is 11 cycles.

====== ================================== =====================================
slot   even sample n                      odd sample n
====== ================================== =====================================
0, 1   newest tap, w0 r(n)                newest tap, w0 r(n)
2-7    older taps for sample n+1          change of w0 from update n-3 (2, 3),
                                          then older taps for n+1 (4-9)
8, 9   me = rnd(mu e(n), 16)
10-15  changes of w1 to w3 from update
       n-2
====== ================================== =====================================

At 6 lanes the slot has 32 cycles and every group is done for the first channel and then for the second:
newest taps in 0 to 3, and in even slots older taps in 4 to 15, ``me`` in 16 to 19 and weight changes in 20 to 31,
in odd slots changes of w0 in 4 to 7 and older taps in 8 to 19.

The older-tap sum of sample n+1 is the exact sum of conj(w_i) x_i for taps 1 to 3 plus the rounding constant 2^19,
formed in slot n. Only w0 r(n+1) is added when sample n+1 arrives. The change from update n must reach sample n+4
and no earlier sample. Its weights 1 to 3 change in slot n+2, after that slot has formed the older-tap sum of n+3,
and they are written by cycle 2 of slot n+3, before the older-tap sum of n+4 reads them from cycle 4 on. Weight 0
changes in slot n+3 (written at cycles 5 and 6) after the newest-tap product of n+3 has read it at cycles 0 and 1. The error scaled by mu (``me``) of update n is
formed in slot n and copied at the start of slot n+2 into the register that both steps read.

The gain of update n is read in slots n+2 and n+3. The gain distribution takes one copy of the engine's gain at
every update start: at the start of update n+2 the engine still holds gain n, because it delivers a gain 24 cycles
after its start and the next start comes at least 32 cycles later. The copy is read in slots n+2 and n+3, before the
next copy at sample n+4. When a restart aborts an update, the copy may hold another gain than the update's, but the
restart has cleared both ``me`` registers, so every change is zero. A
weight clear at sample n0 zeroes the weights, the older-tap sum and both ``me`` registers of the lane and empties its
pipeline, so no change from an update before n0 lands afterwards.

Profile stage
~~~~~~~~~~~~~

Each channel has its own stage and SRAM of 256 words {Q, I}. The SRAM is clocked by the lane's gated clock. Its
address, data and enables come from registers on the falling edge, fed directly by rising-edge request registers,
which gives half a period of hold at the SRAM pins. The read data goes straight into a free-running register,
because the SRAM output keeps the last word read.

===== ==========================================================================================
cycle profile stage, sample at position p
===== ==========================================================================================
t+1   bin p is taken from the bin 0 register when p = 0, else from the prefetched word, d - p
t+2   d - p (17 bits) and d registered, held for the lane until the next accepted sample; the new
      bin is formed as p + rnd(d - p, shift) with p = d - (d - p)
t+3   write request for bin p on calibration chirps, written at the end of t+3; the bin 0 register
      follows every write of bin 0
t+4   read request for the next position, read at the end of t+4
t+6   the prefetched word is in the read register
===== ==========================================================================================

The write-back comes first, so even at chirp lengths 1 and 2 the next sample sees the new bin. A sample at position
0 never waits for the SRAM, which covers a strobe that arrives early or together with the first sample. The
corrected sample is sat16(d - p). A missing sample writes nothing, and the stage of a disabled lane neither writes nor
prefetches.

After the core reset each stage writes zero to bins 0 to 255, one per cycle, and clears the bin 0 register. The core
is ready about 259 cycles after ``rst_n`` rises, or one cycle after the first configuration copy if that arrives
later.

Clock gating
~~~~~~~~~~~~

Every ``clk`` register sits behind a ``clock_gate`` cell (``sg13g2_slgcp_1``) whose test input is ``scan_en``. Each
lane has one enable and two gates, one for its profile stages and SRAMs and one for its canceller. Every other unit
has a gate of its own with the enable tied high, so all branches of the tree have the same depth.

A lane's enable is high while any of these holds:

* the profile clear after a core reset is running (from the reset on);
* the received configuration enables the lane, so a lane enabled at a strobe is already clocked;
* the applied configuration enables the lane;
* the lane was enabled at the last accepted sample and fewer than 48 cycles have passed since, which covers the weight
  changes that an even slot leaves in flight.
* the settings of a sample are reaching the lanes in this cycle and the lane was enabled at the sample before, so
  that a lane always sees the sample that disables it. Without this, a copy that re-enables the lane while such a
  sample is in flight opened the gate halfway through it, and the lane gave a stale output for a sample of a
  disabled lane.

Register ring, registers and clock crossings
--------------------------------------------

The registers of the block live on ``ring_clk``, next to the ring pins on the north edge. The ring slave
(``ring_slave``) takes frames off the ring and reads or writes the register file (``register_file``). A
configuration crossing (``config_crossing``) copies all settings to the core over and over, and a status crossing
(``status_crossing``) brings the core's events, its applied restart token and the RLS cycle count back. Both
crossings are four-phase handshakes built from two-flop synchronizers (``sync_cell``). Each reset input goes through
its own reset synchronizer (``reset_sync``).

In the figures below ``Tc`` is the ``clk`` period (6.25 ns) and ``Tr`` the ``ring_clk`` period (40 ns). Bounds are
given for any ratio of the two clocks and then in cycles at the nominal clocks.

Restart request
~~~~~~~~~~~~~~~

The register file keeps a pending bit, which ``control[1]`` reads. A write of 1 sets it when it is clear, and a write
while it is set is ignored, even in the cycle in which the pending request completes. The register file also keeps a
base token, the token that the core holds while no request is pending. Every snapshot carries a request flag and a
token. The flag is set while a request is pending and the ring side is in step with the core (see below), and the
token is the base token, inverted while the flag is set.

The core keeps an applied token. It restarts at ``chirp_start`` when the received copy has the flag set and a token
that differs from the applied one, and then copies the token. A copy without the flag never restarts the core. Its
token becomes the applied token as soon as the copy arrives, so the core follows the ring side's base token. At
ready the core copies the received token and makes no restart.

Each status word carries the applied token and whether the core is ready. While a request is pending, a returned
token of a ready core that differs from the base token clears the pending bit and becomes the new base token. The
pending bit and the base token change on the same ``ring_clk`` edge, so the token field of the snapshot stays the
same across it, and no later copy asks for a second restart. While no request is pending the returned token is not
used.

A core reset can meet a pending request. The core becomes ready with the token of the copy that it holds, which may be
a flagged one, and it starts from a restarted state anyway. A request that is pending when the core becomes ready is
therefore either met by that start or applied at the first ``chirp_start`` after it, once.

After a ring reset the base token is 0, and the two sides are out of step for a while. The core may still hold a
flagged copy from before the reset and apply that request once at a ``chirp_start``, and the status crossing may
deliver a word that was loaded before the reset, or before that restart. The ring side therefore sets no flag until
the core has taken a copy made after the reset and two status words have arrived since. The second of those was
loaded after the core had taken the copy and its token, and so was every later word. A request that is written in
that time stays pending and is flagged afterwards. The copy made after the reset carries no flag, so the core takes
its token without a restart, whatever the token that it held.

Configuration copy
~~~~~~~~~~~~~~~~~~

The snapshot has 60 bits: [0] bypass, [1] restart token, [13:2] ``lane_enable`` (bits above ``LANES``-1 zero),
[29:14] ``forgetting``, [45:30] ``learn_rate``, [54:46] ``chirp_length``, [58:55] ``profile_shift``, [59] restart
request flag.

The ring side loads the snapshot into a holding register and raises a request in the same cycle. The core side sees
the request through a synchronizer, takes the held word into ``received`` and raises its acknowledge. When the
request has fallen and the acknowledge has followed it, the ring side loads the next snapshot at once, so copies
run back to back. ``received_valid`` rises with the first copy after a core reset. The holding register is loaded
only from a flip-flop that the reset clears, so a ring reset never changes a word that the core may be taking.

After a ring reset the ring side starts no copy until the status crossing has delivered once (``snapshot_valid``).

============================================================ ========================= ===========================
Figure                                                       Bound                     At nominal clocks
============================================================ ========================= ===========================
Time between two copies                                      6 Tc + 8 Tr               357.5 ns, 58 clk cycles
From a write's done to the core holding it                   10 Tc + 8 Tr              382.5 ns, 62 clk cycles
From a ring reset's release to the first flagged copy        24 Tr + 25 Tc             1116 ns, 179 clk cycles
============================================================ ========================= ===========================

A handshake takes up to 3 ``Tc`` for the core to take the word, 3 ``Tr`` for the ring side to see the acknowledge,
3 ``Tc`` for the core to see the request fall and 5 ``Tr`` for the ring side to see the acknowledge fall and load
the next word. A write misses at most the word that is already held, so it waits one handshake and the capture of
the next word (4 ``Tc``).

A restart request written after a ring reset is flagged no earlier than the ring side is in step with the core
again. That takes the first copy after the release (8 ``Tr`` + 9 ``Tc``, see Time to the first copy), 3 ``Tr`` for
the ring side to see the core take it, two status words of up to 6 ``Tr`` + 8 ``Tc`` each and a ``Tr`` for the last
capture. The request then takes effect within the write bound above, counted from the first flagged copy.

Status return
~~~~~~~~~~~~~

Core events (spacing, alignment, saturation, rls_bound, dropped) are pulses. They collect in pending bits in the
core. Each handshake moves the pending bits, together with the applied token, the core's ready flag and
``update_cycles``, into the holding
register and clears them, and an event of that very cycle goes straight into the held word. The ring side raises
``event_delivered`` for one cycle with the held bits when it takes the word, and the register file ORs them into
``status``. Every event is thus delivered exactly once, and events on one bit between two loads are merged.

From an event to its flag in ``status`` takes at most 10 Tc + 12 Tr (542.5 ns, 87 ``clk`` cycles).

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` each reset their own domain. Each goes through a ``reset_sync``: asynchronous assertion,
release after the second rising edge of its clock, and with ``scan_mode`` = 1 the raw reset passes straight through.

================ ================================================================================================
Reset            Effect on this part
================ ================================================================================================
``rst_n`` alone  The core drops its copy (``received_valid`` low) and takes a new one after the release. Events in
                 the core's pending bits are discarded. An event already in the holding register is delivered if
                 the ring side has seen the request, and is lost otherwise. Registers, ``status`` and the ring are
                 not touched. The bus pipe clears its valid and last stages.
``ring_rst_n``   All registers return to their reset values and ``status`` is cleared. ``ring_out_valid`` is low
alone            and the ring inputs are ignored. The core keeps its copy and its ``received_valid``. Events that
                 the ring side had not yet taken are delivered after the release. An event taken just before the
                 reset is cleared with ``status``, and if the core had not yet seen the acknowledge it is delivered
                 once more after the release. A pending restart request is dropped. A request that the core
                 already holds in its copy is applied once at a ``chirp_start`` before the first copy made after
                 the reset arrives, or dropped if that copy comes first. No other restart is caused by the reset.
                 The reset values reach the core within the bound below and are applied at the next
                 ``chirp_start``.
Both             Both sides start from idle. Copies resume in both directions after the later release.
================ ================================================================================================

Minimum length
^^^^^^^^^^^^^^

Each reset must be held low for at least four cycles of the slower clock, alone or together with the other. At the
nominal clocks that is 160 ns for both, which is 4 ``ring_clk`` and 26 ``clk`` cycles.

The bound comes from the sending side of a crossing. Its reset drops the request at once, and the receiving side may
still be about to act on it. Let ``Ts`` be the sender's period and ``Tr'`` the receiver's.

* The receiver captures at most 3 ``Tr'`` after the request falls (two synchronizer stages and the capture edge). The
  sender reloads its holding register no earlier than three of its own cycles after the reset's release (reset
  synchronizer, load enable, load). A reset of length ``L`` keeps the held word still while it can be taken if
  ``L`` is at least 3 ``Tr'``.
* The request must stay low long enough for the receiver to see it low. Otherwise the next request looks like the
  old one, is never acknowledged afresh, and its copy is lost. That needs at least 2 ``Tr'``.

For the status crossing the core sends, so ``rst_n`` needs 3 ``Tr`` (120 ns). For the configuration crossing the
ring sends, so ``ring_rst_n`` needs 3 ``Tc``. A reset of the receiving side is safe from four of its own cycles on.
Four cycles of the slower clock cover all these cases with a cycle to spare.

Time to the first copy
^^^^^^^^^^^^^^^^^^^^^^

================================================= ============================ =========================
Case                                              Bound after the release      At nominal clocks
================================================= ============================ =========================
``rst_n`` alone, ring side running                max(6 Tc, Tr + 4 Tc)         65 ns, 11 clk cycles
Both resets, or ``ring_rst_n`` alone              8 Tr + 9 Tc, from the later  376 ns, 61 clk cycles
                                                  release
================================================= ============================ =========================

With ``rst_n`` alone the ring side raises a request within 5 Tr of the assertion, so after a reset of the minimum
length the request is up at the release or within one ``Tr`` of it. The core needs up to 3 ``Tc`` for its reset
synchronizer and 3 ``Tc`` to take the word. With both resets the core first sends a status copy (up to 6 ``Tr`` after
the later release), the ring side then starts a copy (2 ``Tr``) and the core takes it (4 ``Tc``). Both bounds are far
below the 256 cycles of the profile clear, so the profile clear sets the time to ready.

Pass-through bus
~~~~~~~~~~~~~~~~

``bus_pipe`` holds two register stages. The first stage (``north_*``) is placed along the north edge and the second
(``south_*``) along the south edge. The valid and last flip-flops are reset by the synchronized core reset, and the
data flip-flops have no reset. ``bus_out_*`` is ``bus_in_*`` of two ``clk`` cycles earlier, and valid and last are
low during the reset and for two cycles after its synchronized release.

Timing
------

Clocks and modes
~~~~~~~~~~~~~~~~

======== ============ =================== ===========================================================
Mode     clk          ring_clk            Case analysis
======== ============ =================== ===========================================================
func     6.25 ns      40 ns               ``scan_en`` = 0, ``scan_mode`` = 0
shift    40 ns        40 ns               ``scan_mode`` = 1 (``scan_en`` is timed)
======== ============ =================== ===========================================================

``clk`` and ``ring_clk`` are asynchronous. Every signal that crosses between them goes through a two-flop
synchronizer, or is held data that a synchronized request or acknowledge qualifies. Those paths are bounded with a
maximum delay of one ``clk`` period (6.25 ns) that ignores clock latency, and have no hold check. The resets are
asynchronous inputs, bounded the same way up to their synchronizers. Uncertainty is 190 ps for setup and 50 ps for
hold, and 5 % derates apply early and late to cells and nets at every corner.

In shift mode ``scan_en`` switches between the shift and the capture cycles, so it is timed there at every corner,
for setup and hold, with an input delay of 2.5 ns (the budget of the west inputs) against each clock. Each delay
times the registers of its own clock. The paths from one clock's delay to the other clock's registers are bounded
by one shift period (40 ns) and have no hold check, because the ``scan_en`` tree is longer than the 6.25 ns bound of
the crossings. Its net reaches every scan flop and the test enable of every clock gate, and the falling-edge SRAM
launch registers take it half a shift period after the edge that launched it.

The layout flow times one view only, the functional constraints with ``scan_en`` left live so that the shift paths
get hold repair. In that view ``scan_en`` has no setup check: it changes only in shift mode, where the shift
constraints time it against the 40 ns clock, and at 6.25 ns its half-period paths into the falling-edge SRAM launch
registers would only make the repair chase paths that never switch at that rate.

Budgets
~~~~~~~

The slow corner (1.08 V, 125 C) sets every setup budget. A register-to-register stage has the period less the
setup uncertainty (0.19 ns), the scan flop's clock-to-output (0.30 ns for ``sg13g2_sdfrbpq_1`` at a small load) and
setup time (about 0.25 ns through its scan multiplexer), and the 5 % derate on the rest (about 0.27 ns). That leaves
about 5.2 ns, and the RTL is pipelined for 5.0 ns of logic and wire per stage. Synthesis aims 0.18 ns and 5 % tighter
than sign-off, so that the scan flops and wires that it does not see fit in.

==================================== ===================================================================
Path                                 Budget at the slow corner
==================================== ===================================================================
Register to register                 about 5.0 ns of logic and wire
Receiver, reference and strobe       6.25 - 2.5 ns input delay, about 3.3 ns to the port register
inputs
Outputs to the range FFT             6.25 - 2.8 ns output delay, about 3.1 ns from the port register
Pass-through bus, each port          6.25 - 3.1 ns, about 2.9 ns to or from the stage register
Pass-through bus, middle hop         one period for about 1.5 mm of buffered Metal4
Ring ports                           40 - 16 ns each way
SRAM read                            5.2 ns clock-to-output into a register within 50 um, about 0.3 ns
                                     of slack
SRAM inputs                          launched on the falling edge, half a period of setup and of hold
Core reset to the falling-edge SRAM  half a period from the rising edge of the synchronizer
launch registers
==================================== ===================================================================

Port budgets count from the mean clock arrival at the registers, so the port registers must lie close in the tree.
Hold uses 50 ps of uncertainty at the slow and fast corners (fast: 1.32 V, -40 C).

The kit gives one set of extraction rules, at nominal RC. Sign-off times the slow corner with every capacitance of
those rules times 1.12 and the fast corner with 0.88. The flow derives both copies at build time
(``scripts/rc_corners.py``), repairs the routed block once more on the 1.12 extraction, and extracts each corner of
the hand-off views with the rules that sign-off uses for it. On the first routed layouts the 1.12 extraction read
about 0.25 ns less setup slack than the nominal one, mostly on small cells that drive long wires.

Via resistance needs care. The platform's RC script sets every via layer to 2 ohm, a tenth of the 20 ohm that the
technology LEF gives Via1 to Via4, and the database keeps that value from the floorplan on. Sign-off extracts with
the LEF's values. The hand-off views, the late kit timing check and the ECO therefore put the LEF's values back before
they extract (``scripts/cut_resistance.tcl``). On a clock net with many via stacks the difference is large: the
clock nets of the frozen layout carry 3.7 times the resistance in sign-off's extraction that they carry in the
database's. With the LEF's values, the ECO's extraction of the frozen layout reads setup +0.209 ns and hold +0.072 ns,
where sign-off read +0.211 and +0.072 ns. The frozen layout's own stages keep the platform's value, because that
layout is frozen.

Stages rich in cells that the late kit bans (the Booth selectors of the multipliers, which map to
``sg13g2_a22oi_1``) should keep about 0.4 ns of slack in the frozen layout, because their replacements are slower and
the ECO may touch only 3 % of the other cells.

Floorplan
---------

The block is one flat level on a rectangular core, 1.6 times as wide as it is high, with the long side east-west.
The data flows from west to east: receivers and reference enter on the west edge, the profile stages sit next to
their SRAMs in two columns, the RLS engine takes the middle, the twelve lane strips follow, and the corrected
samples leave on the east edge. The pass-through bus crosses the lane strips from north to south in a corridor of
its own.

Outline
~~~~~~~

The flow sizes the core from the synthesized netlist, with every flop counted at the size of its scan flop, so
that the area after the scan swap fills 62 % of the core:

.. math::

   A_{core} = \frac{A_{cells} + A_{SRAM}}{0.62}, \qquad W = \sqrt{1.6\,A_{core}}, \qquad H = W / 1.6

Width and height are rounded to the 0.48 um site and the 3.78 um row. The die adds 20.16 um on the east and west
sides and 22.68 um on the north and south sides (the flow's 20 um margin, rounded up to whole sites and rows). At
RTL freeze the outline is fixed with the core size setting of the flow, so that later netlists keep it.

The first full netlist gave these figures (RTL of commit a18b23e):

=====================================  ===================
quantity                               value
=====================================  ===================
cells with scan flops                  2.457 mm2
twelve SRAMs                           0.594 mm2
core                                   2805.6 x 1753.9 um (4.92 mm2)
die                                    2845.9 x 1799.3 um
=====================================  ===================

Note that this is 3.05 mm2 at the start of placement, where the requirements estimate about 2.6 mm2 as placed.

At RTL freeze (netlist of commit b6db90e, RTL of 65606d4) the same rule gave the outline that the flow now keeps:

=====================================  ===================
quantity                               value
=====================================  ===================
cells with scan flops                  2.482 mm2
twelve SRAMs                           0.594 mm2
core                                   2817.60 x 1761.48 um (4.96 mm2)
die                                    2857.92 x 1806.84 um (5.16 mm2)
=====================================  ===================

Release 2.0 removed registers and logic (``doc/area_recovery.rst``), and its RTL freeze (commit 95f1e62, outline
fixed in 348b48c) gave the outline that the flow now keeps:

=====================================  ===================
quantity                               value
=====================================  ===================
cells with scan flops                  2.154 mm2
twelve SRAMs                           0.594 mm2
core                                   2663.04 x 1663.20 um (4.43 mm2)
die                                    2703.36 x 1708.56 um (4.62 mm2)
=====================================  ===================

Columns
~~~~~~~

From west to east the core is cut into these columns. Widths that follow a unit's area are taken at 62 % of the
column's rows, and the lane strips get what is left.

=================  ==============================  =============================================  ===========
column             holds                           width                                          first netlist
=================  ==============================  =============================================  ===========
input band         input_stage                     its area at 62 %, at least 40 um               40 um
SRAM column 0      SRAMs and profile stages of     416.64 um SRAM plus a 20 um halo on each side   456.6 um
                   channels 0, 2, 4, 6, 8, 10
SRAM column 1      channels 1, 3, 5, 7, 9, 11      the same                                       456.6 um
RLS column         rls_engine, reference_taps,     their area at 62 %, at least 300 um             553 um
                   gain_distribution
lane strips        canceller_lane 0 to 11          the rest                                       1259 um
output band        output_stage                    its area at 62 %, at least 40 um               40 um
=================  ==============================  =============================================  ===========

On release 2.0's outline the same rules give 40 um for the input band, SRAM columns from x = 60 and 516 um, the RLS
column from 953 to 1473 um (520 um), the lane strips from 1473 to 2623 um (1150 um) and 40 um for the output band.

SRAM columns
~~~~~~~~~~~~

Each column holds three back-to-back pairs of RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 x 118.78 um, signal pins
along one long edge). The upper SRAM of a pair is mirrored (MX) so that its pins face north, the lower one is
unmirrored with its pins facing south. The two are 2.18 um apart, which puts both on the row grid, so a pair is
239.74 um high. The four logic bands of a column (at the north edge, between the pairs, and at the south edge) share
the rest of the height:

.. math::

   b = \frac{H - 3 \times 239.74\ \mu m}{4} = 258.7\ \mu m \quad (H = 1753.9\ \mu m)

and 236.0 um on release 2.0's outline (H = 1663.2 um).

The SRAM of channel c sits in row c/2 (row 0 at the north) and column c mod 2. Its profile stage is guided into the
half of the band that its pins face, or into the whole band at the north and south edges:

====================  ====================  =====================
band                  column 0              column 1
====================  ====================  =====================
north edge            channel 0             channel 1
between pairs 1, 2    channels 2 and 4      channels 3 and 5
between pairs 2, 3    channels 6 and 8      channels 7 and 9
south edge            channel 10            channel 11
====================  ====================  =====================

The registers on an SRAM's pins (the read data registers and the inverted-clock launch registers) have a strip of
their own, 25 um deep, right beside the halo on the pin side. The SRAM's clock-to-output leaves the read path about
0.3 ns, so the strip stays in force through the timing-driven placement, which would otherwise pull the read
registers towards their loads. On the first netlist the worst read path had 0.28 ns of slack after placement.

Rows are cut 20 um around every SRAM, so no cell lands within 20 um of an SRAM and the 40 um between the two
columns stays free for wires between the bands. Nothing crosses a memory on Metal1 to Metal4. The SRAM columns with
their halos span x = 40 to 953 um of the core.

RLS column and north-edge logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RLS engine, the reference taps and the gain distribution registers fill the RLS column. Its north end, below
the ring pins, holds the ring slave, the register file, both crossings and the top-level glue, in a box sized for
their area at 62 %. The core reset synchronizer and its scan bypass multiplexer sit at half height on the column's
west side, next to the SRAM columns, because the reset release must reach the inverted-clock launch registers of
all twelve SRAMs within half a period. With the synchronizer at the north end those recovery checks failed by up to
0.72 ns after placement.

Lane strips and bus corridor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane l has a strip of H/12 = 146 um (138.6 um on release 2.0's outline) at the height of its channel's input and
output pins, lane 0 at the north. At
LANES = 6 each strip is H/6 high.

The bus corridor is 300 um wide and centred on the lane strips (x = 1986 to 2286 um on the first netlist, 1898 to
2198 um on release 2.0's outline). The
first register stage of the bus (the flops behind bus_in_*) is guided into a box along the north edge of the
corridor, the second stage (the flops in front of bus_out_*) along the south edge. Each box is

.. math::

   d = \frac{258 \times 70\ \mu m^2}{300\ \mu m \times 0.62} = 97\ \mu m

deep, so the middle hop has a whole period for about 1.5 mm of buffered wire. No SRAM lies in the corridor.

Guides
~~~~~~

Each unit's box is a placement region for the first global placement only. The regions tile the core and every
cell belongs to one, because the placer keeps all other cells out of a region. After that placement the scan chains
are stitched, the regions are removed (the SRAM port strips after the next pass), and a timing-driven placement goes
on from the cells' places, so clock tree and repair buffers are never fenced and units may cross their borders
where timing wants it.

Pins
~~~~

==========================================  =========  =========  ==================================================
ports                                       edge       layer      order
==========================================  =========  =========  ==================================================
rx_valid, rx_data, ref_*, chirp_*           west       Metal3     channel 0 at the north, each channel's valid then
                                                                  data bits 0 to 31; reference and strobe between
                                                                  channels 5 and 6; spread evenly (3.85 um pitch on release 2.0's outline)
out_valid, out_data                         east       Metal3     lane order from the north, as on the west edge
bus_in_valid, bus_in_last, bus_in_data      north      Metal4     across the corridor, valid, last, then bits 0 to
                                                                  255 (1.16 um pitch)
bus_out_valid, bus_out_last, bus_out_data   south      Metal4     straight below the matching bus_in pin
ring_*, clk, rst_n, scan_en, scan_mode      north      Metal4     over the RLS column, 2 um pitch, 40 um from its
                                                                  west side
scan_in[i], scan_out[i]                     north      Metal4     in pairs by chain, chains 0 to 7 west of the ring
                                                                  pins, 8 to 16 east of the corridor
VDD, VSS                                    TopMetal1             the grid's straps
==========================================  =========  =========  ==================================================

Signals use Metal2 to Metal5 only.

Power grid
----------

The grid has three parts:

* Metal1 rails, 0.44 um wide, on every row.
* TopMetal1 straps, 4.0 um wide, running north-south with a VSS and a VDD strap in every 100.8 um (VSS at 20 um
  from the core's west edge, VDD 50.4 um further). They are the block's supply pins and land on every rail they
  cross through a via stack. Three short VDD pieces at 11 um from the core's west edge lie beside the SRAM pairs.
* Over every SRAM, Metal5 straps 2.0 um wide, running east-west, VDD and VSS alternating every 7.56 um. They join
  the SRAM's Metal4 VDD!, VDDARRAY! (both on VDD) and VSS! pins below and the TopMetal1 straps above.

The block draws nothing on TopMetal2, which is the chip's.

The chip feeds the block from its own TopMetal2 straps. We assume straps 10 um wide running east-west, with VDD and
VSS alternating every 100.8 um (each net every 201.6 um, the first VDD centre line 75.6 um and the first VSS centre
line 176.4 um above the die's south edge). Lines 90.8 um apart keep the kit's TM2.bR spacing with room to spare. The
block is fed only where these straps cross its TopMetal1 straps of the same net: 212 points on VDD and 216 on VSS
on release 2.0's outline (257 and 224 on release 1.x's).
``scripts/supply_sources.py`` derives the points from the placed straps into ``signoff/rasbora_loc_sources.toml``,
which both sign-off configurations include, and ``make check-floorplan`` fails when that file no longer matches the
straps. The settings are in ``flow/config.tcl``.

Metal5 carries supply only over the SRAMs. Over the cell rows a Metal5 strap runs along the rails and could reach
them only through vias along its whole length, which would close Metal2 to Metal4 to vertical wires; the power grid
generator also fails on such straps (PDN-0179).

Strap pitch
~~~~~~~~~~~

The requirement is a static drop of at most 3 % (36 mV) per rail at the typical corner. The chip's own grid above
the block's pins takes part of that, so we hold the block to about a third, 12 mV. Sign-off holds the block to this
share with a goal of 1 % on its drop figure, measured at the feed points above.

The placed design draws about 210 mW at the typical corner with 15 % switching activity (175 mA). Over the
4.92 mm2 core that is 0.036 uA/um2 on average; we allow three times that in dense logic. A VDD rail serves one row
pitch of cells, so it carries

.. math::

   i = 3 \times 0.036\ \mathrm{uA/\mu m^2} \times 3.78\ \mu m = 0.40\ \mathrm{uA/\mu m}

A rail of 0.44 um Metal1 (0.135 ohm per square) has r = 0.31 ohm/um. Fed from both ends over a span P, its drop in
the middle is

.. math::

   \Delta V = \frac{i\,r\,P^2}{8}

which reaches 12 mV only at P = 880 um. Each via stack from Metal1 to TopMetal1 has about 9 cuts per layer under a
4 um strap, about 10 ohm in all, and carries i P = 40 uA at P = 100.8 um, which is 0.4 mV. The pitch is therefore
set by other limits: a VDD strap every 100.8 um keeps the rail drop at 0.16 mV, keeps the current of each rail near
a clock buffer well below Metal1's 0.44 mA per rail, and blocks about 8 % of the vertical tracks with via stacks.

The grid analysis of the placed design (typical corner, 15 % activity, fed at the TopMetal1 pins) found a worst drop
of 4.5 mV (0.38 %) on VDD and 4.4 mV on VSS away from the clock gates. Before the clock tree each clock gate still
drives all of its registers alone, which shows as a local drop of up to 130 mV at the RLS engine's gate. That figure
is repeated after the clock tree.

Clocks
------

clk enters at the north edge over the RLS column and feeds one tree. Every clk register sits behind a clock gate
(sg13g2_slgcp_1, test enable on scan_en), so that gated and free-running branches have the same depth:

=====================================  ===========  =====================================================
gate instances                         count        enable
=====================================  ===========  =====================================================
g_lane[l].u_gate_profile               12           lane enable; also clocks the lane's SRAMs
g_lane[l].u_gate_lane                  12           lane enable
u_gate_reset, u_gate_input,            9            tied high
u_gate_taps, u_gate_distribution,
u_gate_rls, u_gate_output,
u_gate_bus, u_gate_config,
u_gate_status
=====================================  ===========  =====================================================

The SRAM's address, data and enables come from registers on the inverted gated clock, an inverter in front of a
rising-edge flop, because the kit has no falling-edge flop. ring_clk enters at the north edge next to the ring pins
and clocks the ring slave, the register file and the ring side of both crossings without a gate.

Tree targets
~~~~~~~~~~~~

The tree builder balances the gated branches against each other, and the port budgets count from the mean arrival,
so the tree is held to these figures on the routed layout at the slow corner, with extracted wires:

=========================================================  ==========
quantity                                                   target
=========================================================  ==========
clk insertion delay, port to the latest register or SRAM   3.75 ns
clk skew over all registers and SRAMs                      0.15 ns
spread of the mean arrivals of the clock-gate branches     0.075 ns
skew among the registers of one port group                 0.10 ns
ring_clk skew                                              0.15 ns
=========================================================  ==========

The insertion delay is bounded to keep the tree's power down and the branches that launch and capture do not share
short, since the 5 % derates act on those. Utilization of the final core (cells without fill, plus the SRAMs) must stay between 55 % and 75 %.

Tree construction
~~~~~~~~~~~~~~~~~

The tree builder balances branches on its own wire estimates, so those estimates must match the routed wires. From
the clock tree on, every layout stage estimates wires from the slow sign-off corner's extraction rules (the kit's
rules with the capacitance times 1.12). With the platform's default wire values the builder saw clock wires about
40 % slower than the extraction of the routed block, so the long branches to the SRAM columns came out 120 to 155 ps
earlier than it had planned, and the branches spread apart.

The builder may also place its buffers far apart. At 150 um the tree to release 1.x's 18,260 ``clk`` sinks was 22
to 24 levels deep and took 3.4 ns at slow, and at 450 um it was 13 to 17 levels deep, about 2.2 ns. The skew bound
given to the builder is 0.08 ns, about half the target, because the builder keeps part of its bound back for
routing. The attempts that led to these settings are in the closure record (``runs/signoff_closure.rst``).

On release 2.0's netlist (14,670 ``clk`` sinks) the same settings gave a routed skew of 0.173 ns. Built without
regard to the data paths the tree came to 0.172 ns at 450 um and 0.156 ns at 300 um between buffers, with 0.24 ns
of setup left, so the builder now works that way at 300 um (insertion about 3.05 ns at slow, under the 3.75 ns
target). The repair stage then trims the tails on the extracted wires: while the ``clk`` sinks span more than
0.125 ns at slow, the leaf or parent buffer of the earliest sink is made one size smaller or that of the latest one
size larger, one cell a step, where that pulls the sinks outside a window around the median in
(``flow/trim_clock.tcl``). On release 2.0 two parent buffers went from ``sg13g2_buf_4`` to ``sg13g2_buf_8``, and
the routed skew came to 0.133 ns.

The same step then balances the means of the ``clk`` branches, the sinks behind each clock gate, which the
specification holds within 0.075 ns and the builder does not look at. While the means span more than 0.060 ns at
slow, each root buffer of the earliest and of the latest branch (the gate's first two buffer levels, and the leaf
that drives the gate) is tried one size up and one size down, and the resize that narrows the span of the means most
is kept, if the sinks' span does not grow. On release 2.0.2's netlist the builder and the sink trim left the means
0.107 ns apart, with the output stage's branch earliest and the core reset synchronizer's 3-flop branch latest. Seven
resizes (the output stage's first buffer and five lane roots from ``sg13g2_buf_8`` to ``sg13g2_buf_4``, the reset
branch's second buffer from ``sg13g2_buf_8`` to ``sg13g2_buf_16``) took them to 0.060 ns and the sinks' span from
0.139 to 0.128 ns, as the repair stage reads them before rerouting the touched nets.

Scan
----

After the floorplan, and before the power grid, every flop is rebuilt on its scan twin (sg13g2_dfrbp_1,
sg13g2_dfrbpq_1 and sg13g2_dfrbpq_2 become sg13g2_sdfrbp_1, sg13g2_sdfrbpq_1 and sg13g2_sdfrbpq_2) with SCE on
scan_en. After the first global placement the flops are stitched into 17 chains:

* Chains 0 to 15 hold the clk registers, chain 16 the ring_clk registers.
* The clk flops are grouped by clock gate. The groups are ordered along the die in four vertical stripes, north to
  south and back, and each group's flops in 40 um rows, west to east and back. That order is cut into 16 chains of
  equal length (1137 or 1138 flops on the first netlist, 913 or 914 on release 2.0 and 2.0.2).
* Within a chain, the flops on the inverted clock go first.
* Where a chain passes from one gate's flops to another's on the same clock edge, a lockup latch (sg13g2_dllrq_1,
  RESET_B tied high, open while the clock of the flop before it is low) is put between them. No latch is needed from
  an inverted-clock flop to a rising-edge one. The first netlist needed 40 latches.
* No chain ends on a synchronizer's first stage: a flop whose data comes straight from the other clock's register,
  or that holds a constant one behind a reset port, is moved away from the end of its chain.
* scan_in[i] feeds the first flop of chain i, and the last flop drives scan_out[i], which the RTL ties low.

=======  ==========  ============  ==============
chain    clock       flops         lockup latches
=======  ==========  ============  ==============
0 - 15   clk         913 or 914    0 to 8 each
16       ring_clk    192           0
=======  ==========  ============  ==============

Floorplan check
---------------

A script holds the placed DEF and the flow's settings to these rules and fails on any miss:

* core aspect 1.6 within 0.01, utilisation between 61 % and 70 % after placement;
* twelve SRAMs in two columns, orientations MX, R0, MX, R0, MX, R0 from the north, channel c in row c/2 and column
  c mod 2;
* no cell within the halo of an SRAM, and no SRAM in the bus corridor;
* every signal pin on its edge and layer as in the pin table, rx_data and out_data in channel order;
* signal pins and wires on Metal5 or below, nothing on TopMetal2, supply pins on TopMetal1;
* scan_en reaches every scan flop's scan enable, every scan flop is on a chain, chain i runs from scan_in[i] to
  scan_out[i] on the right clock, and no chain ends on a synchronizer's first stage.

tests/floorplan/run.sh shows that it passes on the placed DEF and fails on a copy with one SRAM turned (the north
SRAM of channel 0 in R0) and on a copy with bus_out_valid on the north edge.

Late kit update
---------------

A build-time script derives the late kit update from the installed PDK. It bans ``sg13g2_mux4_1``,
``sg13g2_a22oi_1``, ``sg13g2_a221oi_1``, ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``, and raises the
capacitance per unit length of Metal1 to Metal5 by 10 % in the technology LEF and the extraction rules. The ECO
starts from the frozen routed database, replaces every banned instance with allowed cells, repairs timing, and
reroutes only what it touched. Apart from the replacements, at most 3 % of the standard-cell instances may be added,
removed or resized, and macros, pins and outline stay as they are. The ECO has its own sign-off configuration with
the same limits.

The first synthesis holds about 24,000 banned instances, nearly all ``sg13g2_a22oi_1`` in the multipliers' partial
products (see the run record of the first synthesis). The SRAM inputs meet hold by construction and the gated and free branches of the
clock tree have the same depth, so little hold repair is expected without the two delay cells.

``make eco`` runs ``eco/late_kit.tcl`` on the frozen ``final.odb`` with the late kit's Liberty and estimates. Each
banned cell is rebuilt from allowed ones at its own place, with the added stage on the input pair that has more setup
slack:

=========================  ===============================================
banned cell                replacement
=========================  ===============================================
``sg13g2_a22oi_1``         ``sg13g2_and2_1`` into ``sg13g2_a21oi_1``
``sg13g2_a221oi_1``        ``sg13g2_a21o_1`` into ``sg13g2_a21oi_1``
``sg13g2_dlygate4sd2_1``   ``sg13g2_dlygate4sd1_1``
``sg13g2_dlygate4sd3_1``   two ``sg13g2_dlygate4sd1_1`` in series
``sg13g2_mux4_1``          three ``sg13g2_mux2_1``
=========================  ===============================================

The tree builder gave a few registers far from any cluster a leaf buffer of their own at the branch point. One of
them (``u_bus_pipe.south_data_q[58]``, 390 um from its buffer) was the latest sink of the frozen tree by 19 ps at
the slow corner, and under the late kit it alone took the clock skew over 0.15 ns. Before the replacement, the ECO
therefore looks for registers that are the only sink of a leaf buffer, lie more than 300 um from it, and arrive later
than every other sink of ``clk``. Each one moves to its buffer's place and is legalized with the new cells. This
leaves the tree's cells, places and sinks as they are, and the register's nets are rerouted with the touched ones.

Every other cell stays locked while the new ones are legalized. The touched nets are rerouted incrementally, and the
routed repair then works on the late rules at the sign-off corners' capacitance (1.12 for setup at slow, 0.88 for
hold at fast). The script counts cells added, removed and resized beyond the replacement against the 3 % bound, and
fails on a banned cell left, a moved macro, a router violation or an unrouted net.

The ECO times and repairs on parasitics from OpenROAD's extractor, the one that sign-off runs, on a DEF of the
database at hand (``scripts/extract_spef.tcl``). The router's own extraction reads 0.1 to 0.3 fF more than sign-off's
on every short net, on the frozen layout as on the ECO. The frozen layout's setup is bound by the SRAM reads and
hardly sees it, but after the replacement the multipliers' paths bind, and there the router's extraction read 95 ps
less setup slack than sign-off. Each repair round repairs hold and then setup on the latest extraction, legalizes the
changed cells with all others locked, reroutes every net whose pins changed and extracts again, three rounds at
most. The cells stay where they are and the clock tree as it is.

The frozen router left the tracks beside most clock wires free, but the ECO's router packs the nets that it routes
again onto them. In the first ECO this added 0.8 pF of coupling to the clock nets below the clock gates, unequally
between branches, and took the spread of the branch means at slow from 0.055 to 0.079 ns. Before the touched nets
are routed, the ECO therefore blocks the free stretches of the tracks next to every clock wire on Metal3 to Metal5
(``scripts/clock_keepout.py``), and removes the blockages once the ECO's routing is done. Each blockage keeps the
layer's spacing to every shape in place. The clock nets above the gates carry the tree's own double-spacing rule
and get no blockages, because a blockage inside that spacing makes the router reroute the clock net itself. With
the blockages the branch means span 0.064 ns at slow, against the target of 0.075, and the tree stays as frozen. The
other remedy, smaller root buffers on the earliest branches (``make eco-balance-trial``), reached 0.074 ns on
release 1.0's ECO and would change the tree, so the ECO does not use it (see the late kit ECO record). ``signoff/rasbora_loc_eco.toml``
signs the result off with the late kit's LEF, Liberty and rules, and a ``[frozen]`` table for pins, pin order,
outline and the clock tree, which the ECO leaves as it is.

Replacements and other changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 3 % bound counts the frozen layout's standard cells, which are all core cells other than fill and decap cells,
so antenna diodes count. A banned instance that is gone from the ECO counts as replaced when the ECO holds new cells
named after it with the suffix of its replacement:

=========================  ===============================
banned cell                suffixes of its replacement
=========================  ===============================
``sg13g2_a22oi_1``         ``_and``, ``_aoi``
``sg13g2_a221oi_1``        ``_ao``, ``_aoi``
``sg13g2_mux4_1``          ``_low``, ``_high``, ``_mux``
``sg13g2_dlygate4sd2_1``   ``_delay``
``sg13g2_dlygate4sd3_1``   ``_delay``, ``_delay2``
=========================  ===============================

Every other difference is a change: a new cell of any other name (hold and repair buffers, diodes that the router
inserts), a frozen cell that is gone, a replacement cell that the repair removed again, and any cell whose master
differs, a resized replacement cell included. Moved cells do not count. The ECO script counts these changes in its
summary, and ``make eco-changes`` (part of ``make eco-checks``) counts them again from the two DEFs with
``scripts/eco_changes.py``.

Project checks
--------------

Beside the sign-off command, the project runs a few checks of its own on the final layout, and it derives the late
kit update from the installed PDK at build time. Every check below fails when it cannot run: a missing input, a line
that does not parse or a crash all give a non-zero exit. Each one has a test that builds a faulty input and shows the
check failing on it (``make checks-test``).

Derivation of the late kit
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make late-kit`` runs ``scripts/late_kit.py``, which writes the updated kit into ``build/late_kit/``. It starts from
the files that the flow reads (the technology LEF, ``setRC.tcl`` and the cell Liberty files of the platform, and the
extraction rules of the PDK) and changes only what the update asks for.

==================================== ===================================================================
File                                 Change
==================================== ===================================================================
``sg13g2_tech.lef``                  ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of Metal1 to
                                     Metal5 raised by 10 % (10 values)
``IHP_rcx_patterns.rules``           Coupling and fringe capacitance of every Metal1 to Metal5 table
                                     raised by 10 % (838 non-zero values). The resistance column and
                                     the ``RESOVER`` tables, which hold resistance only, are kept.
``setRC.tcl``                        ``set_layer_rc -capacitance`` of Metal1 to Metal5 and both
                                     ``set_wire_rc`` averages raised by 10 % (7 values)
``sg13g2_stdcell_*.lib`` (3 files)   ``dont_use : true ;`` on the five banned cells
``banned_cells.txt``                 The banned cells, one per line
==================================== ===================================================================

The banned cells are ``sg13g2_mux4_1``, ``sg13g2_a22oi_1``, ``sg13g2_a221oi_1``, ``sg13g2_dlygate4sd2_1`` and
``sg13g2_dlygate4sd3_1``. The wire averages of ``setRC.tcl`` are raised as well because every signal and clock wire
of the block lies on Metal1 to Metal5. In an extraction rules row (distance, coupling, fringe, resistance) only the
two middle columns are capacitances.

After writing, the script reads every copy back and compares it with its source. Exactly the targeted non-zero values
may differ, each by a factor of 1.1, and the Liberty copies may differ only by the added ``dont_use`` lines. Any
other difference fails the run. ``scripts/count_banned.py`` counts banned instances per top-level unit in a flat
netlist or DEF (``make count-banned`` takes the latest of them), and ``--limit 0`` turns it into the ECO's exit
check.

TopMetal2
~~~~~~~~~

TopMetal2 (GDS layer 134) belongs to the chip. ``make check-tm2`` runs ``scripts/check_tm2.py`` on
``build/rasbora_loc/final.gds`` and fails on any TopMetal2 shape of any datatype, texts aside, outside the kit's I/O
cells. On whatever TopMetal2 there is, it also checks the kit's TM2.bR rule: lines at least 5 um apart where one of
them is wider than 5 um and they run side by side for more than 50 um. We find the wide parts the way the kit's deck
does (an undersize and oversize by 2.5 um). The block has no inductor, so the rule's exception inside IND regions is
not modelled.

Supply electromigration
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run writes the current of every segment of each supply net's grid into
``build/signoff/rasbora_loc/ir/NET.current.csv`` (amperes). ``make check-em`` runs ``scripts/check_em.py`` on the
tables of VDD and VSS after the sign-off run, because that run empties its folder when it starts. The script reads the
supply shapes of ``build/rasbora_loc/final.def`` (straps, rails, via pads and the SRAM supply pins) through openroad
and judges each segment against the DC current limits (``DCCURRENTDENSITY AVERAGE``) of the technology LEF.

=================== ============================================================================================
Segment             Judged as
=================== ============================================================================================
Same layer          Current over the width of the widest supply shape that holds both ends, against the
                    layer's limit in mA/um (1 on Metal1, 2 on Metal2 to Metal5, 15 on TopMetal1)
Two layers          Current summed over the segments that land on one via, over its number of cuts, against
                    the cut layer's limit in mA per cut (0.4 on Via1 to Via4, 1.4 on TopVia1)
On no supply shape  Segments that run into a standard cell's own pin shapes, judged at the layer's minimum
                    width or as a single cut. More than half the segments here means that the DEF is not the
                    analysed layout, and the check fails.
=================== ============================================================================================

Clock slew
~~~~~~~~~~

``make check-clock-slew`` runs ``scripts/check_clock_slew.tcl`` in OpenSTA for each corner (slow, typ, fast) and each
mode (``func``, ``shift``), on the sign-off run's netlist (``layout/final.v``) and parasitics
(``parasitics/CORNER.spef``). It reads the slew at every pin in the clock network (buffers, clock gates, the inverters
of the falling-edge registers, and the clock pins of registers and SRAMs) with propagated clocks. Where the mode's
SDC sets ``set_max_transition -clock_path``, any pin above the limit fails. Where it does not, the script prints the
worst slew of the corner and passes, saying that no limit is set. A clock net that has no parasitics in the SPEF also
fails the check, so that a stale or foreign SPEF cannot pass with ideal wires.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``make check-scan`` runs ``scripts/scan_shift_sim.py`` on ``build/rasbora_loc/final.v``, or on the placed and
stitched ``place.def`` until the final netlist exists, and then simulates the testbench that the script writes.
The script follows each of the 17 chains from ``scan_in[i]`` through buffers, inverters, lockup latches and scan
flip-flops (SCD to Q) to ``scan_out[i]``, and fails on a chain that breaks, branches or loops, and on a scan
flip-flop that is on no chain.

The expected number of shift cycles of each chain comes from the clock edge of its elements. A flip-flop on the
inverted clock at the head of a chain and the following rising-edge flip-flop capture in the same cycle, and a
lockup latch adds no cycle. The testbench holds ``scan_mode`` and ``scan_en`` at 1 and the resets inactive, runs
both clocks at 40 ns, drives 96 random bits into every chain and checks that each bit arrives at ``scan_out[i]``
after exactly that many cycles, neither lost nor inverted.

The cell models of this simulation are built from the typical Liberty file (Yosys ``read_liberty``), with a hand
model of the clock gate, because the kit's primitive-based flip-flops update in the active region and lose bits behind
a clock tree in a zero-delay simulation.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``make check-xprop`` simulates ``scripts/xprop_sim.sv`` with the kit's cell models, in four states from X, on the
final netlist or else the synthesized one. Both resets are held low for 200 ns, released, and the block then runs 400
idle cycles, a read of ``id`` and a write of ``forgetting`` on the ring, 24 samples on all twelve channels with two
chirp starts, and bus bursts. Data inputs are X whenever their valid is low. From the end of the reset's minimum
length onward, ``out_valid``, ``bus_out_valid``, ``bus_out_last`` and ``scan_out`` are sampled on every falling edge
of ``clk``, and ``ring_out_valid`` and ``ring_out_start`` on every falling edge of ``ring_clk``. Any unknown value
fails.

Clock tree and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-clock-tree`` runs ``scripts/check_clock_tree.tcl`` in OpenSTA once for each corner, on the sign-off
run's netlist, parasitics and DEF, with propagated clocks. It takes the late arrival at every register, latch and
SRAM clock pin (from the falling edge for the inverted-clock registers), and reports the insertion delay, the skew
over all sinks, the mean arrival of each clock-gate branch, and the skew inside each port group (the registers on
the west inputs, on ``out_*``, on ``bus_in_*`` and on ``bus_out_*``). Utilization is the cell area without fill and
antenna diodes, plus the SRAMs, over the core. The targets of section Tree targets hold at the slow corner. A clock
net without parasitics, a DEF that lacks a cell of the netlist, or an unreadable input fails the check.

Late kit timing record
~~~~~~~~~~~~~~~~~~~~~~

``make check-late-kit-timing`` derives the late kit, then extracts the routed database once with the kit's rules and
once with the raised ones, and times each in ``func`` and ``shift`` at the slow, typical and fast corners, one corner
and rules file per session (``scripts/late_kit_timing.tcl``). The extraction is OpenROAD's, as in sign-off
(``scripts/extract_spef.tcl``). ``scripts/late_kit_report.py`` collects the twelve summaries and the banned instances
of the routed DEF into one table. Negative slack under the late kit is recorded and does not fail the check, because
the ECO repairs it. A missing or unreadable summary fails. ``make eco-timing`` runs the same sessions on the ECO.

ECO timer against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-timer-table`` (part of ``make eco-checks``) takes the ten worst setup endpoints of the ECO's slow
functional session and the ten worst hold endpoints of its fast one, with the late rules, and looks up sign-off's
slack at each in the ECO's sign-off run (``scripts/timer_table.py``). Each must agree within 10 ps, and sign-off's own
ten worst endpoints must be among the sessions' worst, so that the ECO's repair decides on the figures that sign-off
will read.

Runs
~~~~

===================================== =========================================================================
Check                                 Run and result
===================================== =========================================================================
Late kit                              On the installed kit: 10 LEF, 838 rules and 7 setRC values raised,
                                      5 cells marked in each of 3 Liberty files, self check passed.
                                      openroad reads the LEF, the Liberty files and the rules.
TopMetal2                             Test layouts (one shape in the block, 3 um lines over 60 um) fail as
                                      they should. The block's GDS of commit 5a546c1 has no TopMetal2 shape.
Electromigration                      Hand-made grid passes, 2.5 mA/um on a Metal5 strap fails. On the block
                                      of commit 5a546c1, fed at the TopMetal2 crossings, the worst are Metal1
                                      at 0.60 of 1 mA/um and Via1 to Via4 at 0.015 of 0.4 mA a cut.
Clock slew                            Hand-written netlist and SPEF: no limit, a loose limit and a tight one
                                      behave as specified. On the block of commit 5a546c1 the worst slew is
                                      0.138 ns at slow, and the SDC sets no limit.
Clock tree and utilization            A planted late branch, a late port register, a slow root, a missing
                                      SPEF and a stale DEF fail. On the block of commit 5a546c1 it passes at
                                      slow: insertion 2.329 ns, skew 0.120 ns, branch means 0.055 ns, port
                                      groups 0.057 ns at most, utilization 67.1 %. At 46f0d95 it failed
                                      (skew 0.231 ns, branch means 0.139 ns).
Late kit timing record                Missing, cut and swapped summaries fail. On the block of the release
                                      commit 149bd35, with OpenROAD's extraction: 23,285 banned cells, setup at
                                      slow +0.211 ns under the late kit as with the kit's rules (sign-off:
                                      +0.211 ns), hold at fast +0.073 ns.
Via resistance                        A LEF without via resistance, a layer that the database lacks and a
                                      missing LEF fail. The kit's LEF sets 20 ohm on Via1 to Via4.
Scan shift                            Placed and stitched DEF: 17 chains, 18,381 flip-flops, 1,136 to 1,138
                                      cycles on the clk chains and 188 on the ring chain, every bit arrived.
                                      A cut link and an inverted link fail. The final netlist of commit
                                      5a546c1 (18,393 flip-flops) passes.
Four-state                            Synthesized netlist passes. With the core reset synchronizer's reset
                                      tied to X, out_valid and the bus outputs go unknown. The final netlist of
                                      commit 5a546c1 passes.
Feed points                           A moved strap changes the points and a DEF without VSS straps fails.
                                      The committed points match the placed straps of commit 5a546c1.
Hand-off views                        A dropped LEF pin, a removed Liberty arc, a shifted port time, a
                                      missing GDS and an empty timing report fail. The views of the release
                                      commit 767f827 pass: 1419 pins, 16,956 port times within 5.7 ps (ECO:
                                      6.3 ps).
ECO changes                           Extra resized cells, misnamed replacement cells, a banned cell left
                                      and truncated or missing DEFs fail. The ECO of the release commit
                                      149bd35 passes with 0.08 % of other changes (767f827: 0.09 %).
Timer against sign-off                A gap over 10 ps, an endpoint that sign-off lacks, a worse sign-off
                                      endpoint that the sessions lack, a short line and a missing file fail.
                                      On the ECO of the release commit 149bd35 the ten worst setup and hold
                                      endpoints lie within 1.7 ps of sign-off's slack.
===================================== =========================================================================
