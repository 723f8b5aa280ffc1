Power recovery for release 2.1
==============================

Release 2.0.1 draws 196.6 mW at the workload and 182.4 mW in the calibration case (typical corner, the sign-off power
check). The power table of the starting release (``runs/power_table_2_0.rst``) shows where it goes: the flops' clock
pins take 82.9 mW, the clock tree 44.3 mW (28.5 mW of it in the 1,985 leaf buffers), the logic 50.7 mW and the SRAMs
0.45 mW. Two flops in three change in fewer than one cycle in ten, yet every one of them is clocked in every cycle,
because the 33 clock gates of the specification (Rasbora-LOC specification, section Clock gating) are open whenever
a lane is enabled, and a register that holds does so through a selector in front of its D pin.

This plan stops the clock of register words in the cycles in which they hold. It changes no function, no output
bit, no latency, schedule or port, and it keeps full scan, the per-lane gating, the tree targets and release 2.0's
outline, pins and feed points. The aim is the specification's: the workload's power at least 20 % lower on each kit
(at most 157.3 mW installed, 163.2 mW for the ECO), 30 % as the aim, the calibration case lower too, and cell area
at most 1 % above 2.315 mm2.

Budget
------

Figures are mW at the workload, from the power table. A word is one register of the RTL in one lane or channel.

===================================================== ========= ==========================================
Cause                                                 Bound     Taken in this plan
===================================================== ========= ==========================================
Enable registers that change in under 10 % of cycles  60.4      word gates on most of them, less the share
(8,310 bits in 257 words): clock pins and leaf share            of cycles in which a word loads and the
                                                                gates' own power
Registers without an enable that change in under      14.2      the profile stage's launch data only; the
10 % of cycles (1,934 bits in 128 words)                        port words stay on their unit gates (port
                                                                group skew) and the read data too (SRAM
                                                                read path)
Enable registers that change in 10 % of cycles or     10.0      not gated (the lane operand registers load
more, and free registers that change often                      in 81 % of cycles)
Selectors that hold a gated register (logic)          part of   removed by synthesis behind a gate, except
                                                      50.7      where the two parts of a word load apart
Clock tree above the gates                            15.7      counted as unchanged
===================================================== ========= ==========================================

A gated word saves its clock pins and its share of the leaf buffers in every cycle in which it does not load. The
load shares come from the schedules and from the workload's activity (power table). A gate (``sg13g2_slgcp_1``,
30.8 um2) costs about 7 uW at the workload, about the clock pin of one flop, so a word of 16 bits or more pays for
its gate when it loads in under about 90 % of cycles. The plan gates words of 32 bits and more whose load share is
under 50 %.

The load shares measured from the workload's activity (power table, sections Load shares and Budget) settle the
budget. Word gates on the 94 words that save most, 198 gates at one gate for each select, save 40.2 mW after 2.0 mW
for the gates themselves, which brings the workload to 156.4 mW: the 20 % cut with under 1 mW to spare. Every word
whose gate pays, 253 words with 446 gates, saves 56.0 mW (140.6 mW), 3 mW short of the 30 % aim. A gate costs
9.75 uW while closed (its own clock pin and the leaf buffer that feeds it).

So the gates alone reach the 20 % cut only narrowly. The plan therefore also counts on the selectors that the
gates remove (part of the 50.7 mW of logic, not yet measured) and on the launch data enable below, and the tree
trial must show the tree's growth, against which there is no other margin. The 30 % aim needs enables on registers
that load in every cycle today (receive, port and read data, 14.2 mW as a bound), which the review moved out for
the port group skew and the SRAM read path (rows P2, P5 and P6 of ``doc/design_review.rst``), or less toggling in
the idle arithmetic, which is not measured.

Gates
-----

Every ``clk`` register stays behind exactly one gate, so that every branch of the tree keeps the same depth:

* **Word gates.** Each gated word gets a ``clock_gate`` wrapper in the RTL, whose test input is ``scan_en`` and
  whose enable is the word's whole load condition in the RTL today, restart, reload, clear and flush terms included.
  In a lane the enable also holds the lane's enable, so that a disabled lane stops every word (the per-lane gating
  of the requirements). The enable is formed from registers of the cycle before. No enable comes from a port.
* **Parts that load apart.** The I and Q parts of a lane word load in consecutive cycles. Both parts share one gate,
  whose enable is the load of either part, and each part keeps its own load condition as a selector behind the gate.
* **Falling-edge words.** A latch gate passes the falling edge of cycle k only if its enable was high in cycle k-1,
  so the enable of a word on the inverted clock leads its load by one cycle (the profile stage's launch data takes
  the D input of its write flag).
* **Unit gates.** Registers that are not gated as words stay behind the gate of their unit: the lane and profile
  gates on the lane enable, and the tied-high gates of the other units.

The gate list, to be confirmed by the load shares before the RTL is written:

========================================== ====== ===== ======================================================
Words                                      Bits   Gates Enable
========================================== ====== ===== ======================================================
lane weight taps 0 to 3, both parts        2,304  48    weight change of that tap (either part), or a weight
                                                        clear
lane older-tap sums, both parts            1,056  12    older-tap sum of that lane (either part), or a weight
                                                        clear
lane error, scaled error, update error     1,152  36    the word's own write slot (either part), or a weight
                                                        clear
profile stage difference and data          792    12    accepted sample
profile stage bin 0, request data          768    24    write-back of bin 0 / of any bin, or the clear, or a
                                                        prefetch (address)
profile stage launch data                  384    12    write launch, one cycle ahead (falling edge)
RLS engine P matrix, pi, gain              about  about the whole load condition of each word: its schedule
                                           1,400  20    cycles, restart, reload and bound events
========================================== ====== ===== ======================================================

That is about 164 word gates beside the 33 of today, and about 7,900 register bits behind them, close to the 94
words and 198 gates of the measured budget, which counts a gate for each select where this list shares one gate
between the two parts of a word (row P1). The input stage's
receive data, the output stage's port data, the profile stage's read data and the lane operand registers stay on
their unit gates (review rows P2, P5, P6 and P8).

Changes to the RTL
------------------

* ``clock_gate`` instances and their enables in ``canceller_lane``, ``profile_stage`` and ``rls_engine``. The
  registers behind a word gate load on every edge of their gated clock, so their own hold conditions go from the
  RTL, except the per-part conditions above, and synthesis builds no selector for them.
* A new enable where a word loaded in every cycle: the profile stage's launch data.
* No change to the arithmetic, the schedules, the SRAM accesses or the ports.

Changes to the specification (Rasbora-LOC specification), written with the RTL: section Clocks (the gate table),
section Clock gating (each lane's enable now reaches its word gates as well as its two gates), section Profile stage
(launch data behind a gate) and section Scan (the chain order by gate and the lockup latch count).

Scan
----

The word gates pass the clock while ``scan_en`` is 1, so every flop shifts. In capture (``scan_en`` 0) each gate
follows its functional enable, which comes from scan flops, so the gated words capture or hold as the enable says.

The chains are grouped by gate today, with a lockup latch at every passage from one gate's flops to another's on
the same edge. With 1,006 more gates that rule cut the chains 2,104 times in the clock gating attempt of release 2.0
(``runs/area_attempt_clock_gating.rst``). The stitch orders each gate's flops as one run in the chain, so a chain
passes from one gate to the next once per group: about 200 latches in all. Shift timing
at 40 ns is timed by sign-off in shift mode, and the flow repairs its hold.

Clock tree
----------

The gates stand beside their words, so that each gate drives one compact group of 32 to 96 flops. The tree builder
then balances about 200 branches, each behind one gate, in place of today's 33 large ones. No measured run supports
that yet: the clock gating attempt of release 2.0 missed the skew and branch-mean targets with 93 branches (0.196
and 0.112 ns) as with 1,035 (0.327 and 0.184 ns). A leaf level costs about 0.16 ns at slow, twice the 0.075 ns
branch-mean target, so the branches must have the same number of levels below their gates. Before any RTL is
written, a tree trial settles it:

* the planned gates are put into release 2.0.1's synthesized netlist by script, each beside its words, with two
  leaf levels below every gate (padded where a word is small);
* the trial runs the flow to the clock-tree stage, and the project's tree check (skew 0.15 ns, branch means 0.075
  ns, port groups 0.10 ns, insertion 3.75 ns at slow) and the power table judge it;
* if it misses, the 32-bit words go first (about 96 branches, about 13 mW), and the plan's budget is set again.

Test
----

* The locked testbench and vectors, unchanged, on the RTL and both netlists, and the bench's power runs.
* A new bench test that toggles each new enable condition at the edges of its slot: lane enable and disable in
  mid-chirp, bypass, weight clear, forgetting factor change during a chirp, calibration chirps, core reset in the
  middle of a sample. Each must give the model's outputs bit for bit.
* Scan shift simulation through every chain, and sign-off's shift mode.
* The power table of each trial layout, at the clock-tree stage, for the workload and the calibration case, and the
  scan shift estimate (``make power-shift``): every gate is open in shift, so shift power does not fall, and the
  integration notes give it beside the workload's.
