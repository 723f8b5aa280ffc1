Verification
============

The design is checked at three levels: unit benches of the RLS engine, the data path and the ring side against the
model's rules, the self-checking top-level testbench that the sign-off tool runs, and the project's own checks of the
netlist and layout (scan shift, four-state simulation, TopMetal2, electromigration, clock slew), which the
specification describes under Project checks.

Top-level testbench
-------------------

The top-level testbench (``tb/rasbora_loc_tb.sv``, module ``rasbora_loc_tb``) checks ``rasbora_loc`` at its ports
only, from the interface document and the specification. It was written without reading the RTL. Each run is chosen
with ``+test=NAME`` and takes ``+period_ns`` for ``clk`` (``ring_clk`` runs at 40 ns with a phase drawn from
``+seed``). A run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and ``$error``, and a watchdog ends a run that hangs.
Only the workload run prints figures.

How it checks
~~~~~~~~~~~~~

Expected outputs come from the model. ``model/make_cases.py`` writes one vector file per scenario into
``tests/cases/``, and the bench replays it: ``C`` lines are written over the ring while the core is held in reset,
``S`` lines are driven as accepted samples with their ``chirp_start`` and ``chirp_cal``, ``W`` lines are written
beside the traffic, and ``R`` and ``Q`` become a core reset or a ring reset in mid-traffic. Register writes are
settled two samples ahead of the ``chirp_start`` that applies them, so the samples around that strobe still come at
the normal spacing. This matters for the restart case, where the restart must land while an RLS update is running.

The bench is built from a few parts that run all the time:

* The sample driver keeps the spacing of 16 cycles and passes a tag with each sample that tells the scoreboard which
  channels must give an output and what it must be.
* The scoreboard keeps one queue per channel. Every ``out_valid`` is matched in order against the queue and compared
  bit for bit. An output with an empty queue fails, and so does a sample whose output does not come in time. The
  latency of each channel must stay the same for every sample, and it must not exceed 14 cycles.
* The ring monitor predicts every word that the block forwards one ``ring_clk`` cycle later, with read data, done
  and error filled in for frames of node 1. It keeps a copy of the registers, applies the clamps on writes, and
  returns them to their reset values on a ring reset. Read bits that depend on core timing (the restart request,
  ``status`` and ``update_cycles``) are left to the tests.
* The bus checker drives random traffic on the pass-through bus in every run and compares ``bus_out_*`` with
  ``bus_in_*`` two cycles earlier. Valid and last must be low while ``rst_n`` is low and until two cycles after the
  synchronized release.
* ``status`` is read after each scenario. The flags must be exactly those named on the vector file's last status
  line plus those that the bench caused on purpose (spacing, alignment, dropped).

Some cases need traffic that no vector file holds, such as the lane enable that meets the configuration copy. For
these the bench sends a zero reference. After four such samples every tap is zero, so the estimate is zero and each
output is the channel sample less its profile bin. The bench keeps its own copy of the profiles for this, including
the leaky average of calibration chirps. In bypass the output is the input.

Inputs change 1 ns after a clock edge and resets a quarter period after one, so every edge sees settled levels in
both the two-state and the four-state simulator.

Runs
~~~~

======== ======================================================= ======================================================= ==========
Run      What it covers                                          What it checks                                          Review
======== ======================================================= ======================================================= ==========
workload All twelve channels and the reference at one sample     Every output against ``workload.vec``, status, and the  5, 10, 15
         every 16 cycles for the whole run, calibration chirps   figures ``cycles_per_sample``, ``latency_cycles`` and
         with the reference off, then normal chirps, with        ``update_cycles`` (read over the ring after the
         random traffic on the bus                               traffic). It gives the activity for power.
calibr-  ``calibration.vec``: noisy input at profile_shift 8,    Outputs, status                                         3, 4, 13
ation    chirp lengths 1 and 2, ``chirp_start`` with the first
         sample. Half of the strobes are sent up to three
         cycles early, some after a strobe with the other
         ``chirp_cal``
ring     Reset values of all registers, writes with clamps,      Every forwarded word, done and error, read-back         7, S5
         unused bits, read-only and unknown addresses, frames    values, the restart request bit, status flags set by
         for the other 15 nodes, data words without a header,    core events and cleared one at a time
         words after data1, frames cut by a new start in each
         word, gaps, frames cut by a ring reset after each word,
         a frame sent in each of the first three cycles after a
         ring reset (only the third is taken), restart request
         merge, write one to clear
lanes    ``lanes.vec``: enables and disables at ``chirp_start``  Outputs and status. In the sweep, the outputs of the     6, 14, S4
         in mid-traffic, bypass. Then twelve trials that enable  lane must start or stop exactly once, at a sample
         or disable one lane while ``chirp_start`` is held high  boundary, with the right data from the first sample on
         in every cycle, so that the new copy applies in the
         cycle it arrives, with random sample spacing, after a
         calibration at chirp length 1; bypass on and off
bound    ``bound_zero.vec`` and ``bound_tone.vec`` at lambda     Outputs, including the cancelling after the coupling    2, S1, S2
         0.875 until the bound acts, then a coupling change      change, and ``status.rls_bound``
restart  ``restart.vec``: restarts applied at an odd and an      Outputs, status, then the restart request bit: reads    S3, S4
         even sample while an update runs, and two requests      one until a ``chirp_start`` applies it, a second
         that merge                                              request while one is pending changes nothing
core\_   ``core_reset.vec``: non-default registers, ``rst_n``    Outputs from the first accepted sample after the reset, 1, 3
reset    alone a few cycles after a sample, so that outputs are  no ``out_valid`` during the reset, the lost outputs,
         in flight. A sample and a ring read in the first cycle  ``status.dropped``, the ring read
         after the release
ring\_   ``ring_reset.vec``: non-default registers,              Outputs (reset values apply at the next                 7
reset    ``ring_rst_n`` alone beside the traffic, and a read in  ``chirp_start``), the read returns the reset value with
         the first ring cycle in which the slave takes words     done
reset\_  Both resets together at their minimum length from a     Register reset values, outputs of the replayed vectors, 1, S3
min      random point in the traffic; ``rst_n`` alone at its     outputs of the generated traffic with the current
         minimum length, 0 to 31 cycles after a write, stepped   register values, a status event after the last ring
         across a configuration copy; ``ring_rst_n`` alone at    reset
         its minimum length, stepped across a status copy
bus      Random valid, last and data in every cycle, eight core  Two-cycle latency, no transfer from a valid that        none
         resets of random length in mid-traffic                  arrives during reset, valid low until two cycles after
                                                                 the synchronized release
errors   Samples during the profile clear after ``rst_n``,       ``status.dropped``, ``spacing`` and ``alignment`` set   S3
         ``errors.vec`` with missing channel words, reference    and then cleared one flag at a time, outputs of the
         words 2 to 15 cycles after an accepted one, channel     accepted samples
         words without a reference, references a cycle late
======== ======================================================= ======================================================= ==========

The six-lane build is checked outside this bench, since the sign-off bench must not override parameters.
``tests/lanes6/run.sh`` builds ``rasbora_loc`` with ``LANES`` = 6 inside ``tests/lanes6/lanes6_tb.sv`` and replays
``workload.vec`` at one sample every 32 cycles. It compares every output with the vector file and prints the latency
of each channel (review row 5).

Bound checkers
~~~~~~~~~~~~~~

Since release 2.0 several units read registers of another unit in place of their own copies, and the port checks
of the bench can miss a hold that breaks by a cycle. ``tb/rasbora_loc_checks.sv`` binds small checkers into the
engine, the gain distribution and the lanes for these holds. ``make bench`` and ``make lanes6`` add them to every run.
The sign-off bench runs without them, because sign-off counts a ``bind`` as the bench reaching inside the design.

========================== ================================================= =====================================
Checker                    Hold                                              Fault it fired on
========================== ================================================= =====================================
``rls_input_hold_check``   ``taps`` and ``lambda`` of the engine keep their  ``lambda`` taken from the applied
                           values from an accepted update start through      configuration in place of
                           cycle 13, unless ``restart`` or the core reset    ``sample_lambda_q``
                           comes first
``rls_gain_hold_check``    ``gain`` keeps its value from ``gain_valid`` to   ``gain`` also written in cycle 27
                           the next update start or restart
``gain_copy_check``        The gain distribution's copy equals the engine's  Copy taken a cycle late
                           ``gain`` of the update start cycle
``lane_sample_hold_check`` The lane's ``corrected`` and ``sample_data`` hold Profile registers loaded on every
                           from ``sample_valid`` through 8 cycles later at   ``rx_valid``
                           12 lanes and 10 at 6 lanes, and the lane's valid
                           flag comes one cycle before that end
========================== ================================================= =====================================

The bench never applies a new forgetting factor inside an update, and its stray ``rx_valid`` words come only in the
ring and errors runs. ``tests/rls_hold/rls_hold_tb.sv`` is a short directed test that does both: a ``chirp_start``
with a new factor in update cycle 6 of an even sample, and a stray ``rx_valid`` 4 cycles after a strobe.
``tests/rls_hold/run.sh`` (in ``make checks-test``) runs it on the RTL, which must pass, and on four copies of the
RTL with the faults of the table, each of which must fire its checker.

What is not checked
~~~~~~~~~~~~~~~~~~~

* No vector file names a bound on the residual error, so the bench compares outputs bit for bit and checks no
  residual figure. The model reports residuals when it writes the files.
* The scan ports are tied off. Scan shift is covered by the project's own shift simulation.
* ``out_data`` is not checked while ``out_valid`` is low, because the interface leaves it undefined there.

Surviving mutants
~~~~~~~~~~~~~~~~~

Three mutants of the sign-off mutant check pass every run of the locked bench. Two of them cannot change a port
under any input that the interface allows, so the bench has no test for them. We proved both properties in the
table with SymbiYosys and ABC's ``pdr`` engine, and saw each one fail where the mutant does show. The equivalence
check gave no answer on either unit, because the mutated register holds a value of its own in some cycles.

The third, ``u_status_crossing.received_valid_q`` stuck at 1, lets the ring side load copies after a ring reset
before any status word has come back. Since the restart request carries its own flag, those early copies start no
restart, and the locked bench's runs do not see the earlier copy. ``tests/restart_reset`` has a check for it: no
copy may be loaded after a ring reset before the status crossing has delivered a word. It passes on the RTL and
fails on a copy with that register reset to 1 (``tests/restart_reset/early_copy.patch``).

============================== ==================================================== ===============================================
Mutant                         Why no port sees it                                  Proof
============================== ==================================================== ===============================================
``rls_engine``: bit 24 of      The register holds through its own output, so the    A shadow of the mutated register in the engine
``s_partial`` inverted at the  inverted bit flips back in every cycle that it       equals ``s_partial`` in cycle 13 of every update
register output                holds. ``s_partial`` is loaded in cycle 11 of an     after reset, with the multiply-accumulate units
                               update and read only in cycle 13 (alpha and the      and the reciprocal left free. In cycle 12 it
                               sign of s), where the flip has cancelled.            differs, as expected.
``status_crossing``: second    The stage copies the first stage, which the core     The status crossing with both reset
stage of the acknowledge       reset clears, on every ``clk`` edge, and the reset   synchronizers equals its mutated copy at every
synchronizer not reset         synchronizer keeps the core in reset for two ``clk`` step, with both clocks and both resets free and
                               edges after ``rst_n`` rises. The stage is zero       ``scan_mode`` = 0. With ``scan_mode`` = 1,
                               before the core leaves reset, and during the reset   where ``rst_n`` passes straight through, a
                               it reaches only registers that the reset holds.      reset with no ``clk`` edge leaves the stage at
                                                                                    its power-up value and the delivered status
                                                                                    differs.
============================== ==================================================== ===============================================

``sh tests/mutants/run.sh`` rebuilds both proofs and both failing cases from the current RTL and runs them in about
ten seconds.

Unit benches
------------

================================= ==================================================================================
Bench                             What it checks
================================= ==================================================================================
``tests/rls/run.sh``              Every gain vector and bound event of the RLS engine against the model, with
                                  restarts in every cycle of an update, discarded updates and reloads (11 seeds)
``tests/unit/run_datapath.sh``    The data path against the arithmetic rules at 12 and 6 lanes: calibration,
                                  chirp lengths 1 and 2, saturation, enables, missing samples, resets and restarts
``tests/ring/run.sh``             Ring framing, registers and both crossings at random clock ratios with resets of
                                  either side at the minimum length, the restart request flag and the register
                                  file's steps back into step after a ring reset, the crossings' copy_taken,
                                  received_new and token valid flag, the pass-through bus, a four-state run
``tests/restart_reset/run.sh``    RLS restart requests across a reset of one side at the top level (LANES 12): a
                                  ring reset while the core holds a request (chirp_start 0 to 100 cycles after the
                                  release), a ring reset 0 to 108 cycles after a requested restart, a core reset at
                                  ``ring_clk`` of 40 to 400 ns, 725 points in all, and six seeds of random resets of
                                  either side, requests and ``ring_clk`` periods of 4.1 to 400 ns against a reference
                                  count of requests. Each accepted request must give one restart at most, and a due
                                  one exactly one, and nothing else may restart the core. Restarts are counted at the
                                  input stage's sample bundle through the hierarchy, because the ports show no sound
                                  sign of a second restart while the weights are still zero. It must fail on a copy
                                  of the RTL with the old restart path and on one whose ring side never gets back in
                                  step (``make checks-test``)
``tests/lanes_param/run.sh``      ``LANES`` 7 to 11 must stop elaboration in synthesis's front end, in the
                                  simulator and in Verilator's lint, and 12 and 6 must pass (``make checks-test``)
``tests/restart_proof/run.sh``    Proof by PDR (SymbiYosys) of the restart request path: the register file, both
                                  crossings, the input stage and both reset synchronizers, at any ratio of the
                                  clocks, with both resets free but each held for four edges of both clocks. No
                                  restart without an outstanding request, at most one restart per request, the
                                  pending bit clears only for a met request, and an owed request restarts at the
                                  first ``chirp_start`` after two copies (five after a ring reset). Release 2.0.1's
                                  restart path fails the first property in 30 steps. A ring reset of four
                                  ``ring_clk`` edges with no ``clk`` edge breaks the third, which is why the reset
                                  must last four cycles of the slower clock (``make checks-test``)
================================= ==================================================================================
