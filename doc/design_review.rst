Design review
=============

This review is an independent reading of the plan against the requirements, made before design work started to
find faults in the plan. Each finding below came with a failing case. A second set of cases (rows S1 to S5) came
from a later reading of the plan and the requirements, a third (rows F1 to F5) from a review of the routed layout
at RTL freeze, a fourth (rows E1 to E5) from a review of release 1.0, a fifth (rows R1 to R11) from a review
of the area recovery plan of release 2.0 (``doc/area_recovery.rst``) against the requirements and the
specification, before its RTL was written, and a sixth (rows P1 to P11) from a review of the power recovery plan of
release 2.1 (``doc/power_recovery.rst``) in the same way, whose failing cases P1 to P4 were run on a scratch copy of
the RTL with the locked testbench. Rows marked "to come" are covered once the RTL of release 2.1 exists, and the
pending list says so. The last column names the testbench run
(``+test=NAME``) or flow run that covers the finding. Where that run does not pass yet, the pending lists say so.

==== ======== ============================================= ================================================= ==========================
Row  Severity Failing case                                  Fix                                               Covered by
==== ======== ============================================= ================================================= ==========================
1    high     Non-default registers, then ``rst_n`` alone:  The configuration is copied to the core           ``core_reset``
              the core falls back to reset values while     continuously, and the core accepts no sample
              the ring reads back the written ones.         before its first copy after the reset.
2    high     Zero or single-tone reference: P grows in     Bounds on P: a discarded update and a reload of   ``bound``, and a model
              an unexcited direction until it overflows,    P = delta I when x^H pi is negative or a          run of 10^5 updates
              alpha can reach zero, and the gain blows up.  diagonal entry is not positive, a reload when a
              Writing lambda 0 asks for 1/0.                diagonal entry reaches the bound, saturation of
                                                            every entry, ``forgetting`` clamped to 0.875 or
                                                            more, a sticky status flag.
3    medium   First sample after ``rst_n``, or an early     Bin 0 is kept in a register. After ``rst_n``      ``calibration``,
              ``chirp_start``: bin 0 not prefetched, so a   each profile stage clears its 256 bins before     ``core_reset``
              late fetch or a stale word is used.           samples are accepted.
4    medium   Calibration at chirp length 1: the prefetch   Write-back first, prefetch after it, in every     ``calibration``
              for sample n+1 reads before the write-back    slot.
              of sample n.
5    high     6 lanes: eight complex products on one        Older-tap products are summed in the previous     ``workload``
              multiplier give 16 cycles of latency.         slot, only the newest-tap product follows the     (latency figure), the
                                                            sample.                                           6-lane simulation
6    medium   Lane disabled at ``chirp_start`` with weight  Enables act at ``chirp_start``, the gate closes   ``lanes``
              updates in flight: they land on cleared       only when the lane is idle, and an enable clears
              weights after re-enable.                      the weights and drops older updates.
7    medium   Ring reset in mid-frame: a data word could    Start marker on the ring; a cut frame is          ``ring``
              be taken as a header.                         forwarded with no effect.
8    high     Two profile stages between face-to-face       Back-to-back SRAM pairs with four logic bands     placement run,
              SRAMs overfill their band.                    per column.                                       floorplan check
9    high     Without a full-adder cell the multipliers     Three-multiply complex products, a wider RLS      first synthesis
              overfill the RLS column and the lane strips.  region, region widths from a trial synthesis.
10   medium   Latency counted on the channel path only:     Tap 0 goes from the port register straight into   ``workload``
              the newest tap arrives one cycle late.        the gain distribution.                            (latency figure)
11   medium   Cells banned by the late kit are about        Stages rich in those cells keep about 0.4 ns of   first synthesis (banned
              0.4 ns slower, and the ECO may touch only     slack, and the updated kit's timing is recorded   cells per unit), every
              3 % of other cells.                           from the first full pass.                         full run
12   medium   Hops between free and gated clock branches    Every ``clk`` register sits behind a gate at the  first full pass (hold
              fail hold at the fast corner.                 same depth; scan chains are ordered by gate with  at fast, hold buffers)
                                                            lockup latches between gates.
13   medium   Calibration at shift 8 with noise: rounding   Round to nearest in the leaky average, and state  ``calibration``
              down leaves each bin about 127 LSB low.       the dead band.
14   medium   Lane enable applied at a ``chirp_start``      The profile gate opens as soon as the new enable  ``lanes``
              that comes with the first sample: the SRAM    reaches the core, and the first sample uses the
              has prefetched nothing.                       bin 0 register.
15   medium   The stage budget left out the scan flop's     Budget of 5.0 ns a stage, and the final RLS       placement run (slack),
              clock-to-output and setup.                    formula that keeps the chain within 32 cycles.    ``workload`` (update
                                                                                                              figure)
S1   high     Single-tone reference: skipping the division  On reaching the bound, P is reloaded with         ``bound``
              by lambda once a diagonal entry passes the    delta I and the weights are kept, so the engine
              bound freezes P for good, and the canceller   keeps tracking; the run changes the coupling
              stops tracking a later coupling change.       after the bound has acted and checks the
                                                            residual.
S2   high     Near-tone reference: an indefinite P with a   A negative x^H pi or a diagonal entry that is     ``bound``
              clamp of x^H pi at zero runs away, and the    not positive discards that update's gain and
              gain takes the wrong sign.                    reloads P = delta I.
S3   medium   Status clear and restart are commands, but    Status is sticky on the ring side, and the core   ``errors``, ``restart``
              the crossings copy levels: a cleared flag     clears only events that a completed handshake
              comes back, and a short restart pulse is      delivered. A restart is a token that the core
              lost.                                         applies once and returns.
S4   medium   Restart or lane enable at ``chirp_start``     A restart or enable at sample n0 makes the        ``restart``, ``lanes``
              while an update runs and while the older-tap  estimate of n0 zero, drops the lane's older
              sums of the next sample are formed.           updates and aborts the running RLS update.
S5   medium   The ring reports a write as done before its   Done moves to data1 and is set only when the      ``ring``
              data has arrived, so a reset in the gap       whole frame has arrived and the write has taken
              loses it silently.                            effect.
F1   medium   At slow the clock tree misses its targets:    The stages from the clock tree on estimate wires  closure record, clock
              ``clk`` skew 0.231 ns against 0.15, spread    from the slow corner's extraction rules, which    tree attempts 1 to 8;
              of the gate branches' means 0.139 against     the routed wires match. The tree is built with    ``make check-clock-tree``
              0.075, bus_out registers 0.149 against 0.10.  buffers up to 450 um apart and a skew bound of    on the closure sign-off
              The builder balanced on clock wires about     0.08 ns, 13 to 17 levels instead of 22 to 24.     run's parasitics
              40 % slower than routed.
F2   medium   The drop of 0.14 % feeds every TopMetal1      Feed points at the crossings with the chip's      closure sign-off run,
              strap over its whole length, more than the    assumed TopMetal2 grid (10 um straps, VDD and     check ``ir`` and goal
              chip gives.                                   VSS alternating every 100.8 um), and a goal of    ``ir_drop_pct``;
                                                            1 %, the block's share of the 3 %.                ``make check-em``
F3   low      The README's picture shows straps and SRAMs   Picture of the routed block with cells coloured   ``make picture``,
              only: no unit or pin can be seen.             by unit, SRAMs outlined, pins drawn and a         ``make congestion-map``
                                                            legend; a congestion map of the global route.
F4   medium   Cells grow 19 % and area 23 % from            Growth broken down by stage, class and unit       ``make growth``, closure
              synthesis to placement, and no record says    (``make growth``, ``make area-table``). The       record, area record of
              what was added.                               shorter tree halved the hold buffers on the       release 1.1
                                                            output ports. Release 2.0 drops the wire-length
                                                            buffers, which routed slack did not need.
F5   medium   Setup at +0.092 ns is thin, and no record     Worst endpoints grouped by class                  ``make path-classes``,
              says which class of path binds.               (``make path-classes``); the closure record names closure record
                                                            the binding class and the next fix.
E1   medium   Under the late kit the ECO's ``clk`` branch   While the ECO routes, blockages keep the free     ECO record, attempts 7
              means span 0.083 ns at slow against 0.075     tracks beside the clock wires below the gates     to 10 (``make
              (release 1.0). The ECO's reroutes put nets    free on Metal3 to Metal5 (``scripts/clock_        eco-balance-trial``);
              on the free tracks beside the clock wires     keepout.py``). Smaller root buffers on the        ``make eco-checks`` on
              (0.8 pF of new coupling, unequal between      earliest branches were tried as well and are not  the release 1.1 run's
              branches), on top of the late kit's unequal   used, so the clock tree stays as frozen.          parasitics
              slowdown of the branches.
E2   medium   The ECO's timer read +0.041 ns of setup at    The ECO and the late kit timing sessions extract  ``make eco-timer-table``,
              slow where sign-off read +0.136 ns, and the   with OpenROAD's extractor, the one that sign-off  ECO record
              ECO's repair decided on it.                   runs. The router's own extraction read 0.1 to
                                                            0.3 fF more on every short net.
E3   low      A release of over 10,000 cells leaves out     Each handed-over DEF passed the extra rules in a  release 1.1 and 2.0
              the kit's extra DRC rules, and no run checks  whole sign-off run (closure run, ECO recording    records, ``make
              density.                                      run; for release 2.0 both recording runs). The    density-report``
                                                            integration notes state that the block carries
                                                            no fill and what the chip's fill must leave
                                                            clear.
E4   low      The ECO's rows of the sign-off record mixed   One whole recording run of the ECO that the       release 1.1 and 2.0
              two builds of the ECO.                        release hands over wrote them (1.1, and 2.0 on    records
                                                            commit 6581c82 before its release run).
E5   low      The first paragraph credited the review to    The paragraph says what was done.                 this document
              engineers who do not exist.
R1   medium   The plan turns three register hops into one   Each path stays single-cycle and is timed as      Trial timing (closure
              cycle: in bypass the profile stage's d        such, with no exception. Sign-off's timing of a   record of 2.0); the whole
              register drives the east port register        trial layout was read for each: bypass to the     sign-off run of f0a289c
              through the lane's output select, 1.94 to     port +1.38 ns, profile difference to the lane's
              2.56 mm on the new outline, where the         error register +0.58 ns at slow. The lane keeps
              specification gives one period for about 1.5  its copy of d if the new outline loses that.
              mm of buffered wire.
R2   medium   The one-stage lane multiplier meets only 5.8  The change stays only with 0.4 ns of setup on the The same trial timing;
              ns in synthesis, but stages rich in Booth     lane multiplier paths in sign-off's timing: the   ``make eco-timing`` of 2.0
              selectors need about 0.4 ns for the late      trial layout gave +0.469 ns. Otherwise the
              kit's replacements.                           partial-product registers stay.
R3   medium   The area figures of the plan come from a      The reset nets are ideal in synthesis, and the    Synthesis of 95f1e62,
              synthesis that relaxed the clock to about     outline is taken from the netlist of the          ``make growth``
              10.3 ns because of the reset path.            committed RTL with that change.
R4   medium   431 west pins at the 4.0 um pitch need 1720   The flow spreads each edge's pins over it, so the ``make check-floorplan``
              um, more than the new core height of 1663 um. pitch becomes about 3.85 um; the pin table gives
                                                            the rule.
R5   medium   The plan shrinks the frozen outline but       Release 2.0 fixes its own outline and die goals   Commit 348b48c; ``make
              redoes neither the freeze nor the late kit    at its RTL freeze, and the late kit ECO runs      eco`` of 2.0
              ECO.                                          again on the new frozen database.
R6   medium   A gain port driven by the internal gain shows That change was dropped. The port keeps its       ``tests/rls``
              a mixed vector without ``gain_valid`` after a register and its release 1.1 behaviour.
              restart in cycle 22 or 23.
R7   low      The register that lambda would be read from   The specification names ``sample_lambda_q``,      ``tests/rls_hold`` (fails
              is not in the specification.                  which loads only at an accepted sample, and a     on lambda taken from the
                                                            bound checker holds the engine's inputs for 14    applied settings)
                                                            cycles.
R8   low      The flop saving of the three-multiplier       The plan gives the breakdown (+47 operand bits,   ``doc/area_recovery.rst``
              change does not follow, and the products are  -65 partial-product bits per MAC) and says that
              not the same integers.                        only re and im are unchanged.
R9   low      The rows of the area table do not sum to its  Each row is a synthesis of one change alone; the  ``doc/area_recovery.rst``
              total, 2.0 mm2 is the requirements' figure,   plan says so, cites the requirements and states
              and 2.9 mm2 as placed stays above 2.6.        the result as placed.
R10  low      Sections of the specification that change are The plan lists them, and the specification takes  ``doc/plan.rst``
              not named (scan chains, pipeline, gain banks, the new figures with release 2.0.
              floorplan, feed points, sinks).
R11  low      The SRAM column bands shrink by 9.7 % with no The plan compares a trial layout's profile stage  ``make check-floorplan``,
              profile stage area against them.              (29k um2) with the 44.5k um2 half-band.           placement of 2.0
P1   high     The I and Q parts of a lane word (weight      Both parts share one gate, whose enable is the    ``workload``, ``lanes``,
              taps, older-tap sums, errors) load in         load of either part, and each part keeps its own  ``restart`` (to come, with
              consecutive cycles. Behind one gate with the  load condition behind it.                         the RTL)
              hold removed, the I cycle writes I's value
              into Q: a scratch RTL failed ``workload``
              from sample 388.
P2   high     Read data gated on the SRAM's read strobe     The read data stays on its unit gate. Its path    ``workload`` (to come)
              loads one edge early, since the SRAM's data   from the SRAM has 0.27 ns of setup, which a
              is valid only in t+5: ``workload`` failed     second branch would put at risk.
              from sample 1.
P3   high     A latch gate passes the falling edge of cycle The enable of a falling-edge word leads its load  ``calibration``,
              k only if its enable was high in k-1, so      by one cycle (the write flag's D input). A        ``core_reset`` (to come)
              launch data gated by the write flag loads     scratch RTL passed ``calibration``,
              after the SRAM's write edge: ``calibration``  ``core_reset`` and ``reset_min``.
              failed at sample 303.
P4   medium   A P matrix gate open only in its schedule's   Every RLS word's enable is its whole load         ``restart``, ``bound`` (to
              write cycles misses the reload of a restart,  condition in the RTL: schedule, restart, reload   come)
              which comes in any cycle: ``restart`` failed  and bound events.
              at sample 304.
P5   low      Receive data gated on the ``rx_valid`` port   Receive data stays on its unit gate.              this plan
              breaks the plan's rule that no enable comes
              from a port and that capture enables come
              from scan flops.
P6   medium   The west and east port groups, each on one    Receive and port data stay on their unit gates    ``make check-clock-tree``
              branch today, would spread over 12 word       (5.4 mW not taken).                               on the tree trial (to
              branches: 0.075 ns between branch means and                                                     come)
              0.064 ns inside a branch reach 0.139 ns
              against the 0.10 ns port group target (the
              clock gating attempt's run 3: 0.119 ns).
P7   high     About 260 gate branches against skew 0.15 ns  A tree trial before the RTL: the planned gates    tree trial (to come)
              and branch means 0.075 ns: no run supports it put into the synthesized netlist, the same levels
              (93 branches gave 0.196 and 0.112 ns, 1,035   below every gate, the tree check and the power
              gave 0.327 and 0.184 ns), and a leaf level    table at the clock-tree stage. If it misses, the
              more or less below a gate costs about 0.16    32-bit words go first.
              ns.
P8   low      The lane operand registers load whenever an   Dropped from the gate list.                       this plan
              operation is under way, 81 % of cycles, for
              about 1.3 mW and 12 more branches.
P9   low      The 30 % aim holds by only 1.6 mW on the      The plan takes the measured load shares of the    this plan; power table of
              first list, which any growth of the tree      power table: 198 gates reach the 20 % cut with    the tree trial (to come)
              takes, and the list held 212 gates, not about under 1 mW to spare, and all 446 paying gates
              230.                                          save 56 mW, 3 mW short of the 30 % aim.
P10  low      Every gate is open in scan shift, which is    ``make power-shift`` on each trial, and the       ``make power-shift`` (to
              estimated at 161 mW, above the 157.3 mW that  integration notes give shift power beside the     come)
              the workload is to reach, while the static    workload's.
              drop analysis takes the workload's activity.
P11  low      Sections of the specification that become     The plan lists them, and the specification        this plan
              false are not named (Clocks, Clock gating,    changes with the RTL.
              Profile stage, Scan).
==== ======== ============================================= ================================================= ==========================
