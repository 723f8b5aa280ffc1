Rasbora-LOC interface
=====================

Rasbora-LOC takes the twelve receive channels of the radar master chip and the digitized shared-LO reference, removes
the chirp-synchronous coupling profile and the adaptive LO feedthrough from each channel, and passes the corrected
samples east to the range FFT. It also carries the range FFT's 256-bit result bus from its north edge to its south
edge. The block is configured over the register ring, which runs on its own clock. This document gives what a user
sees at the ports and in the registers. The arithmetic and the internal pipeline are in the specification (the
design plan, sections Arithmetic and Pipeline).

Parameters
----------

============= ======== ===============================================================================
Parameter     Default  Meaning
============= ======== ===============================================================================
``LANES``     12       Canceller lanes. 12 gives one channel per lane. 6 gives two channels per lane,
                       and the sample rate is then at most 5 MSPS (one sample every 32 cycles). At 6
                       lanes, lane l serves channels 2l and 2l+1, and ``lane_enable`` bit l enables
                       both. Elaboration stops with an error for any other value.
``RING_NODE`` 1        Node number of this block on the register ring (0 to 15).
============= ======== ===============================================================================

Ports
-----

All data ports except the ring belong to ``clk``. Channel ``c`` uses bits ``[32c+15:32c]`` for I and
``[32c+31:32c+16]`` for Q, in two's complement with a scale of 2^-15 (full scale is 1.0).

================================= ===== ===== ====== ======================================================
Port                              Dir   Width Edge   Description
================================= ===== ===== ====== ======================================================
``clk``                           in    1     north  Core clock, 160 MHz
``rst_n``                         in    1     north  Core reset, active low, asynchronous assertion
``ring_clk``                      in    1     north  Register ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``                    in    1     north  Ring reset, active low, asynchronous assertion
``rx_valid``                      in    12    west   One bit per channel, marks a sample on ``rx_data``
``rx_data``                       in    384   west   Receive samples, 32 bits per channel
``ref_valid``                     in    1     west   Marks a reference sample on ``ref_data``
``ref_data``                      in    32    west   Reference sample, I in [15:0], Q in [31:16]
``chirp_start``                   in    1     west   Start of a chirp
``chirp_cal``                     in    1     west   Marks a calibration chirp, read with ``chirp_start``
``out_valid``                     out   12    east   One bit per channel, marks a corrected sample
``out_data``                      out   384   east   Corrected samples, saturated, packed as ``rx_data``
``bus_in_valid``, ``bus_in_last`` in    1, 1  north  Pass-through bus from the range FFT
``bus_in_data``                   in    256   north
``bus_out_valid``,                out   1, 1  south  The same, two ``clk`` cycles later
``bus_out_last``
``bus_out_data``                  out   256   south
``ring_in_valid``,                in    1, 1  north  Register ring input words (``ring_clk``)
``ring_in_start``
``ring_in_data``                  in    16    north
``ring_out_valid``,               out   1, 1  north  Register ring output words (``ring_clk``)
``ring_out_start``
``ring_out_data``                 out   16    north
``scan_en``                       in    1     north  Scan shift enable, 0 in functional mode
``scan_mode``                     in    1     north  Scan mode, bypasses the reset synchronizers, 0 in functional mode
``scan_in``                       in    17    north  Scan chain inputs, chains 0 to 15 on ``clk``, 16 on ``ring_clk``
``scan_out``                      out   17    north  Scan chain outputs
================================= ===== ===== ====== ======================================================

Port timing
~~~~~~~~~~~

====================================== ==============================================================
Interface                              Budget at the port (from the mean clock arrival at the registers)
====================================== ==============================================================
``rx_*``, ``ref_*``, ``chirp_*``       input delay 2.5 ns
``out_*``                              output delay 2.8 ns
``bus_in_*``, ``bus_out_*``            3.1 ns each way
``ring_*``                             16 ns each way on ``ring_clk``
Every port                             driven by ``sg13g2_buf_2``, loaded with 20 fF
====================================== ==============================================================

Every input and output of the data interfaces is registered at the port.

Sample streams
--------------

Samples arrive as valid-only streams. The twelve ADCs and the reference ADC are sampled together, so a sample of each
enabled channel comes in the same cycle as a reference sample. A reference sample with ``ref_valid`` high is
*accepted* when the block is ready and at least 16 cycles have passed since the previous accepted one (32 cycles
with ``LANES`` = 6). Accepted samples are numbered n = 0, 1, 2 and so on from the first one after each core reset.

``rx_valid[c]`` is read only in a cycle with an accepted reference sample. A sample of an enabled channel gives one
corrected sample on ``out_valid[c]`` and ``out_data`` exactly L cycles later, where L is the latency given in the
specification (at most 14). Output samples of a channel come in the order of their inputs, at most one every 16
cycles, and ``out_valid`` is never asserted otherwise. ``out_data`` is undefined while ``out_valid`` is low.

``chirp_start`` is read in every cycle while the block is ready. The next accepted sample, in the same cycle or
later, is the first of the chirp and uses profile bin 0. Each later sample takes the next bin, and after
``chirp_length`` samples the bin index wraps to 0 even without a new ``chirp_start``. ``chirp_cal`` is read in the
cycle of ``chirp_start`` and marks every sample up to the next ``chirp_start`` as part of a calibration chirp, whose
samples refresh the profile. The block applies the configuration that it holds from the register ring at
``chirp_start``, so every chirp is processed with one set of registers.

Startup
~~~~~~~

After ``rst_n`` is released, every profile stage writes zero to its 256 bins, and the core waits for a copy of the
registers from the ring side. Only then is the block ready. Until then reference samples are dropped and
``status.dropped`` is set. The specification gives the worst-case time to ready. A source that waits 1024
``clk`` cycles after ``rst_n``, and at least 8 ``ring_clk`` plus 9 ``clk`` cycles after the later release of
``rst_n`` and ``ring_rst_n``, is always safe. Until the first ``chirp_start``, the samples after ready form a
chirp from bin 0 that is not a calibration chirp.

Pass-through bus
----------------

``bus_out_valid``, ``bus_out_last`` and ``bus_out_data`` are ``bus_in_valid``, ``bus_in_last`` and ``bus_in_data``
delayed by exactly two ``clk`` cycles. ``bus_out_data`` is defined only while ``bus_out_valid`` is high. The bus has
no flow control. The core reset clears the valid and last stages, so a transfer that is in the pipe or arrives while
``rst_n`` is low is lost, and ``bus_out_valid`` is low from the assertion of the reset until two cycles after its
release. The data stages are not reset.

Register ring
-------------

The ring carries 16-bit words with a valid on ``ring_clk``. A transfer is a frame of three words: a header, marked by
``ring_in_start``, and two data words. Words may have gaps (cycles with ``ring_in_valid`` low) between them.
``ring_in_start`` counts only together with ``ring_in_valid``.

========== ========= ==================================================================================
Word       Bits      Meaning
========== ========= ==================================================================================
header     [15]      1 for a write, 0 for a read
header     [14:11]   Node number
header     [10:4]    Reserved, ignored and forwarded unchanged
header     [3:0]     Register address
data0      [15:0]    Write value, or the read value filled in by the addressed node
data1      [15]      Done, set by the addressed node when the access has taken effect
data1      [14]      Error, set together with done for an unknown address or a write to a read-only
                     register. The addressed node writes both bits, whatever data1 brings
data1      [13:0]    Forwarded unchanged
========== ========= ==================================================================================

The block forwards every valid word exactly one ``ring_clk`` cycle later on ``ring_out_*``, with its start marker.
It changes only the frames whose header carries its own node number:

* On a read, data0 leaves with the register value.
* On a write, the register is written when data1 arrives, and data1 leaves with done set.
* In both cases done (and error where it applies) is set only when the whole frame (header, data0, data1) has
  been received with no new start in between. Done therefore means that the access has taken effect.

A master that sends a frame gets the same three words back after the ring has passed them on. A frame that comes
back without done has had no effect and can be repeated.

Frames out of the ordinary
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================== =====================================================================
Case                                            Outcome
=============================================== =====================================================================
Frame for another node                          Forwarded unchanged
Frame cut by a new start                        No effect and no done. The data0 of a read that has already left
                                                carries the register value. The new header starts a new frame
Frame cut by a ring reset                       Words during the reset are lost; later words of the cut frame have no
                                                start before them, so they are forwarded unchanged with no effect. The
                                                data0 of a read that has already left carries the register value
Data word with no header before it              Forwarded unchanged, no effect
Words after data1 and before the next start     Forwarded unchanged, no effect
Read of an unknown address                      data0 forwarded unchanged, data1 gets done and error
Write to an unknown address or to ``id`` or     No effect, data1 gets done and error
``update_cycles``
=============================================== =====================================================================

While ``ring_rst_n`` is low, ``ring_out_valid`` is low and the ring inputs are ignored. The first word after the
release of the synchronized reset is accepted.

Registers
---------

==== =================== ============ ========== ================================================================
Addr Name                Bits         Reset      Description
==== =================== ============ ========== ================================================================
0    ``control``         [0] bypass   0          Read and write. Bypass passes each input sample to the output
                                                 unchanged, with the same latency
0    ``control``         [1] restart  0          Write 1 to request one RLS restart. Reads 1 until the core has
                                                 applied it. Writing 0 has no effect
1    ``lane_enable``     [LANES-1:0]  all ones   One bit per lane
2    ``forgetting``      [15:0]       0xFF00     Forgetting factor lambda = value / 2^16. A write below 0xE000
                                                 (0.875) stores 0xE000
3    ``learn_rate``      [15:0]       0x8000     Learn rate mu = value / 2^16
4    ``chirp_length``    [8:0]        256        Samples per chirp. A write of 0 stores 1, above 256 stores 256.
                                                 The clamp acts on the whole 16-bit value written
5    ``profile_shift``   [3:0]        4          Leak of the profile average. A write of 0 stores 1, above 8
                                                 stores 8. The clamp acts on the whole 16-bit value written
6    ``status``          [4:0]        0          Sticky error flags, write one to clear (see below)
7    ``id``              [15:0]       0x4C01     Block and version, read only
8    ``update_cycles``   [5:0]        0          Cycles of the last completed RLS update, from its start to the
                                                 finished gain vector, read only. 0 from the first status copy
                                                 after a core reset until an update completes, and after a ring
                                                 reset until the next status copy
==== =================== ============ ========== ================================================================

Bits that the table does not name read as zero and ignore writes.

=== ============== ==============================================================================================
Bit Status flag    Set when
=== ============== ==============================================================================================
0   spacing        A reference sample came less than 16 cycles (32 with 6 lanes) after the previous accepted one
1   alignment      An ``rx_valid`` came without an accepted reference sample, or an enabled channel had no sample
                   in an accepted cycle
2   saturation     The error e of a present sample of an enabled lane was clipped to 16 bits, also in bypass.
                   A clipped d - p alone does not set it
3   rls_bound      The RLS engine reloaded or saturated its inverse correlation matrix, or discarded an update
4   dropped        A reference sample came while the block was not ready
=== ============== ==============================================================================================

How settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~

The registers live on ``ring_clk``. The core receives a copy of all of them over and over, one handshake after
another, and applies the copy that it holds at each ``chirp_start``. A write therefore takes effect at the first
``chirp_start`` that comes at least two copies after the write's done, which is under 2 us (the specification gives
the bound in cycles; a restart request written soon after a ring reset waits longer, see Resets). Lane enables and
disables, bypass and restarts all take effect with the first sample of a chirp:

* Enable: ``out_valid`` starts with that sample, and the lane starts from zero weights.
* Disable: that sample and later ones give no output. The lane's clock stops once it is idle.
* Restart: the inverse correlation matrix is reloaded, every lane's weights are cleared, and the RLS update that
  is running is dropped.

Requests that meet
------------------

=============================================================== ==================================================
Case                                                            Outcome
=============================================================== ==================================================
A ring write while the core applies a copy at ``chirp_start``   The copy holds either the old or the new value of
                                                                each register, never a mix within one register.
                                                                Which copy the write lands in is free; it is
                                                                applied at the latest two copies later
Two writes to one register                                      The later one stands
``chirp_start`` in the same cycle as a sample                   That sample is the first of the chirp (bin 0)
``chirp_start`` some cycles before the first sample             The next sample is the first of the chirp
Several ``chirp_start`` before one sample                       The last one counts, with its ``chirp_cal``
``chirp_length`` of 1 on a calibration chirp                    Every sample reads bin 0 as written by the sample
                                                                before it
A sample during the profile clear after ``rst_n``               Dropped, ``status.dropped``
Lane enable at ``chirp_start``                                  Output and adaptation start from zero weights with
                                                                the first sample of the chirp
RLS restart during an RLS update                                The running update is dropped and its gain never
                                                                reaches the lanes
A second restart request while one is pending                   Merged into the pending one
Samples closer than 16 cycles                                   The later reference sample and its channel samples
                                                                are dropped, ``status.spacing``
Channel sample without a reference sample (reference missing    The channel sample is dropped,
or late)                                                        ``status.alignment``
Reference sample without an enabled channel's sample            That channel gives no output for the sample, and
                                                                its weights are not adapted from it,
                                                                ``status.alignment``
``bus_in_valid`` during core reset                              The transfer is lost
A status event delivered in the same ``ring_clk`` cycle         The flag stays set, since setting wins over
as a write of one to its flag                                   clearing
=============================================================== ==================================================

Resets
------

``rst_n`` resets the core domain only and ``ring_rst_n`` the ring domain only. Each is synchronized inside the
block (asynchronous assertion, release after two cycles of its own clock). Each must be held low for at least four
cycles of the slower of the two clocks (four ``ring_clk`` cycles, 160 ns, at the nominal clocks), alone or together,
because a reset of one side of a clock-domain crossing must last until the other side can no longer be capturing
the data that it holds.

================ =========================================================================================
Reset            Effect
================ =========================================================================================
``rst_n`` alone  Every core register returns to its reset value. Profiles are cleared, the weights are zero,
                 the RLS restarts and the core samples nothing until it is ready again. The registers on the
                 ring side keep their values, and the core receives them with its first copy after the reset.
                 The pass-through bus loses what it carries.
``ring_rst_n``   Every register returns to its reset value and a ring frame in progress is lost. The core goes
alone            on with the copy that it holds until the next ``chirp_start`` after new copies arrive, then
                 applies the reset values. Status events that the core had not yet delivered are kept and
                 delivered after the reset.
Both             The block starts as after power-up.
================ =========================================================================================

A restart request that is pending on the ring side when the ring is reset is dropped, and ``control[1]`` reads 0.
If the core already holds a copy with that request, the request is applied once at a ``chirp_start`` that comes
before the first copy sent after the reset, and dropped otherwise. Which of the two happens is free. A reset of
either side never restarts the RLS by itself, apart from the restart that a core reset is. A request that is pending
when the core is reset is met by that reset, or applied once at the first ``chirp_start`` after the core is ready.
After a ring reset a new request waits, with ``control[1]`` reading 1, until the core has taken a copy sent after
the reset and two status copies have come back since. It then takes effect as any other write.

Scan
----

In scan mode (``scan_mode`` = 1) the reset synchronizers pass ``rst_n`` and ``ring_rst_n`` straight through, so
scan controls every reset. With ``scan_en`` = 1 every flip-flop shifts along its chain from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 15 hold the ``clk`` registers and chain 16 the ``ring_clk`` registers. Both clocks run
at 25 MHz during shift. The specification gives the chain lengths.
