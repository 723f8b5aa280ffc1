Power of release 2.0
====================

Release 2.0 (commit ``ae7c24a``, frozen layout ``final.def`` checksum ``13133237``) draws 196.6 mW at the
workload. That is the sign-off power check of its release run (``runs/release_2_0.rst``): typical corner, the
layout's own parasitics, and pin activity from a simulation of the final netlist running the bench's
``+test=workload``. The power recovery of release 2.1 starts from this record. We split the 196.6 mW by unit and
group, look at what the registers do with their clock and measure how often each enable register loads. Then we
add the calibration case and scan shift, and work out a budget against the recovery's aims.

Every table of the workload comes from the release run's instance table and activity
(``build/signoff/rasbora_loc/power/instances.tsv`` and ``activity/activity.tcl`` of its clean clone) read by
``make power-table``, with the netlist of the same run and the kit's typical cell Liberty::

    make power-table CHECKS=build/checks POWER_RUN=RELEASE/build/signoff/rasbora_loc \
      POWER_COMPARE="calibration=build/power_cal/power/instances.tsv shift=build/checks/power_shift/instances.tsv"

``RELEASE`` is the release run's clone. The report's check lines::

    power_table: ok workload: 196.60 mW in the rows, 196.60 mW in its table
    power_table: ok calibration: 182.37 mW in the rows, 182.37 mW in its table
    power_table: ok shift: 161.05 mW in the rows, 161.05 mW in its table
    power_table: ok 14802 flops and 44 latches annotated, 33 clock gates
    power_table: ok 9915 enable flops: hold gates on one net 9356, on two nets 358, not found 201
    power_table: PASS 196.60 mW at the workload

It runs in 46 s and takes 0.8 GB.

Power by unit
-------------

Units are those of the layout picture (``flow/picture.py``), with the RLS engine on a row of its own. Groups are
those of ``make power-groups``. A cell that the layout added (repair, hold and port buffers, lockup latches) goes
with the unit of the cell that drives it, and the clock tree buffers, which carry no unit in their names, have a
line of their own. The last column adds to each unit the clock buffers whose every sink lies in it, found by
tracing each clock pin of ``final.v`` back through the tree.

===================================== ====== ========= ====== ===== ======= ===============
Unit, mW at the workload              Clock  Registers Logic  SRAMs Total   With its buffers
===================================== ====== ========= ====== ===== ======= ===============
input stage                           0.01   3.82      0.20   0.00  4.03    5.82
profile stages and SRAM wrappers      0.09   16.80     1.12   0.45  18.45   27.23
RLS engine                            0.01   19.21     10.86  0.00  30.07   37.78
reference taps and gain distribution  0.01   2.62      0.29   0.00  2.92    4.22
canceller lanes                       0.09   47.85     33.74  0.00  81.68   101.84
output stage                          0.01   2.30      0.08   0.00  2.39    3.46
pass-through bus registers            0.01   7.52      3.96   0.00  11.48   13.00
ring slave, register file, crossings  0.01   0.79      0.01   0.00  0.82    1.33
top-level logic and core reset        0.01   0.02      0.26   0.00  0.29    0.47
ports, no unit                        0.00   0.00      0.21   0.00  0.21    0.21
clock tree                            44.27  0.00      0.00   0.00  44.27   1.23
all                                   44.50  100.92    50.73  0.45  196.60  196.60
===================================== ====== ========= ====== ===== ======= ===============

The clock column of a unit is its clock gates. Of the tree's 44.27 mW, 43.04 mW sits below a single unit. The
1.23 mW left on its line feeds more than one unit, and 0.15 mW of it is in leaf buffers whose sinks lie in several
units. By level, the 1,985 leaf buffers that drive the sinks draw 28.52 mW, the 589 buffers between a clock gate
and its leaves 14.13 mW, and the 71 buffers of the trunk 1.61 mW.

The lanes draw 52 % of the block with their tree, and in every unit but the top-level logic the registers draw more
than the logic. Of the 50.73 mW of logic, 13.74 mW is in cells that the layout added: 6.89 mW in the lanes,
3.96 mW of wire buffers along the bus registers' corridor and 1.74 mW in the RLS engine.

Registers
---------

The block has 14,802 scan flip-flops (``sg13g2_sdfrbpq_1`` and ``_2``) and 44 lockup latches. For each flop, the
toggles per second of its Q pin over its own clock's frequency (160 MHz, or 25 MHz for the 188 flops on
``ring_clk``) give the share of cycles in which it changes. A load of the value that a flop already holds does not
toggle, so this share is a lower bound of the share of cycles with a load. "Enable" counts the flops that have an
enable in the RTL, as the names from synthesis show (``$_DFFE_`` and ``$_SDFFE_``).

===================================== ===== ====== ========= ========== ============= ========== ========
Unit                                  Bits  Enable Changes a Bits under Behind a live Clock pins Internal
                                                   cycle     10 %       gate          mW         mW
===================================== ===== ====== ========= ========== ============= ========== ========
input stage                           632   193    0.023      613       0             3.57       3.72
profile stages and SRAM wrappers      2808  1848   0.016      2748      2808          15.88      16.51
RLS engine                            2752  1470   0.102      1353      0             15.59      18.08
reference taps and gain distribution  404   386    0.060      284       0             2.28       2.44
canceller lanes                       7008  5796   0.092      4595      7008          39.70      45.18
output stage                          408   0      0.031      384       0             2.31       2.29
pass-through bus registers            516   0      0.498      0         0             2.92       5.37
ring slave, register file, crossings  272   222    0.009      265       0             0.64       0.77
top-level logic and core reset        2     0      0.000      2         0             0.01       0.01
all                                   14802 9915   0.086     10244      9816          82.90      94.37
===================================== ===== ====== ========= ========== ============= ========== ========

Two flops in three change in fewer than one cycle in ten, and the mean is 0.086. The 33 clock gates are the nine of
the free-running units, whose enable is tied high, and the two of each lane on the lane enable. Every flop on
``clk`` sits behind one of them, but at the workload each gate passed 100.0 % of the clock's cycles, and so did
each in the calibration case. Today's gates save nothing while all twelve lanes run.

The internal column is the flops' internal power from the instance table. Its part at the clock pin comes from a fit
over all flops of a kind: internal power against clock cycles and output changes per second. For
``sg13g2_sdfrbpq_1`` that gives 35.3 fJ a clock cycle and 56.4 fJ a change, with 0.50 uW r.m.s. left over a
flop. The calibration run's activity gives 34.3 fJ a cycle, so the clock pin figures hold to about 3 %. At 82.90
mW, the flops' clock pins alone are 42 % of the block, and with the 28.52 mW of leaf buffers that drive them,
more than half.

By enable and change, with each flop's even share of its leaf buffer. "Unchanged" is the most that gating could
save: clock pin and leaf share times the share of cycles without a change. A word is one register of the RTL in
one lane or channel.

=============================== ==== ===== ========== ====== =========
Flops at the workload           Bits Words Clock pins Leaves Unchanged
                                           mW         mW     mW
=============================== ==== ===== ========== ====== =========
enable, under 10 % changes      8310 257   46.27      15.18  60.44
enable, 10 % changes or more    1605 73    9.17       3.05   10.00
no enable, under 10 % changes   1934 128   10.78      3.69   14.20
no enable, 10 % changes or more 2953 242   16.69      5.54   16.08
=============================== ==== ===== ========== ====== =========

The registers with the most clock pin power in cycles without a change, summed over the lanes and channels:

========================================================= ==== ====== ========= ========== =========
Register                                                  Bits Enable Changes a Clock pins Unchanged
                                                                      cycle     mW         mW
========================================================= ==== ====== ========= ========== =========
``g_lane[N].u_canceller_lane.weight_q``                   2304 yes    0.004     13.02      12.97
``g_lane[N].u_canceller_lane.older_q``                    1056 yes    0.056     5.97       5.63
``g_lane[N].g_channel[M].u_profile_stage.difference_q``   408  yes    0.026     2.31       2.25
``g_lane[N].g_channel[M].u_profile_stage.bin0_q``         384  yes    0.000     2.17       2.17
``g_lane[N].g_channel[M].u_profile_stage.launch_data_q``  384  no     0.005     2.17       2.16
``g_lane[N].g_channel[M].u_profile_stage.request_data_q`` 384  yes    0.005     2.17       2.16
``g_lane[N].u_canceller_lane.update_error_q``             384  yes    0.013     2.17       2.14
``g_lane[N].u_canceller_lane.scaled_error_q``             384  yes    0.013     2.17       2.14
``g_lane[N].g_channel[M].u_profile_stage.read_q``         384  no     0.019     2.17       2.13
``g_lane[N].g_channel[M].u_profile_stage.data_q``         384  yes    0.026     2.17       2.12
``u_input_stage.rx_data_q``                               384  no     0.026     2.17       2.12
``g_lane[N].u_canceller_lane.error_q``                    384  yes    0.026     2.17       2.11
``u_output_stage.port_data_q``                            384  no     0.026     2.17       2.11
========================================================= ==== ====== ========= ========== =========

Load shares
-----------

A change is only a lower bound of a load, and the budget needs the loads themselves. Synthesis builds the enable
of a register as a hold gate in front of D, one of whose inputs is the flop's own output. In this netlist that is
an and-or-invert gate with an inverter (``sg13g2_a22oi_1``), an ``o21ai``, an ``a21o`` or a ``nand2``, and in a
few places a multiplexer (``sg13g2_mux2``), with the select decoded over one to three more levels. ``make
power-table`` finds the select net of every enable flop in the netlist, without a new simulation
(``scripts/load_share.py``). It evaluates the cells in front of D with the functions of the typical Liberty over
every value of their inputs, back to Q through up to four levels and into the select logic through up to three.
A net is the select if D equals Q in every row where the net has one value. The share of time at the other
value, from the duty figure of the activity file, is the flop's load share. In a simulation without delays, a
select driven by registers of the flop's own clock changes only at that clock's edges, so its share of time is
its share of cycles. A net that never toggled at the workload keeps its value in the evaluation.

==================================== ====== ======= ======== ========= ========= ======== ======
Enable flops by unit                 Enable One net Two nets Not found Changes a Loads a  Saving
                                                                       cycle     cycle    mW
==================================== ====== ======= ======== ========= ========= ======== ======
input stage                          193    186     6        1         0.007     0.045    1.39
profile stages and SRAM wrappers     1848   1836    12       0         0.014     0.044    13.28
RLS engine                           1470   1097    222      151       0.041     0.130    8.65
reference taps and gain distribution 386    344     6        36        0.042     0.191    2.15
canceller lanes                      5796   5686    110      0         0.056     0.189    35.21
ring slave, register file, crossings 222    207     2        13        0.002     0.059    0.70
all                                  9915   9356    358      201       0.043     0.148    61.39
==================================== ====== ======= ======== ========= ========= ======== ======

Changes and loads are means over the flops with a hold gate found. "Saving" is their clock pins and leaf shares
times the share of cycles without a load, before the cost of any gate. The 358 flops under "Two nets" hold only
while two nets both have their hold value, for example an enable beside a synchronous clear, and their load share is
taken as the sum of the two shares, an upper bound. The 201 flops under "Not found" are these:

* ``p_re``, ``p_im`` and ``p_diag`` of the RLS engine (151 flops), which load a clamped product on one count or a
  restart value, and ``operand_q`` of the gain distribution (36 flops), whose hold synthesis merged into the
  multiplexer of its tap and gain sources. No net held them within the 16 inputs that the evaluation takes.
* The register file's 12 lane enables and its bypass bit were never written at the workload. Their select nets
  never toggled, so D equals Q in every row and no net stands out as the select.
* Bit 0 of the input stage's ``since_q``, which synthesis merged with its clear into one gate that holds only a 0.

They draw 1.46 mW of clock pins and leaves, which the budget leaves out.

The enable flops load in 0.148 of the cycles, 3.4 times as often as they change. The lanes' operand registers
(``a_p_q``, ``b_p_q``, ``a_q_q`` and ``b_q_q``) load with every operation, in 0.734 of the cycles, although
``a_p_q`` changes in only 0.134. The weights load in 0.029 of the cycles and change in 0.004. Three words checked
against the RTL:

* ``weight_q`` of lane 0 has a select of its own for each of its eight words (four taps, two parts), each at 1 in
  0.0283 of the cycles. The RTL writes a weight part in the change step of its tap, once every second sample, and
  on a flush. Samples are valid in 0.0564 of the cycles (``sample_valid_q``), and half of that is 0.0282.
* ``older_q`` of lane 0 has one select for each part, at 0.1694, three times 0.0564, which is the three older
  taps of each part in every sample.
* ``bin0_q`` of lane 0, channel 0, has one select at 0.0216. The RTL loads it while ``clearing_q`` is set, from
  the reset through the clearing of the 256 bins at the start of the run (0.0213), and on a write-back at
  ``sample_pos`` 0 (0.0002, six cycles), two disjoint cases that add up to 0.0216. The activity window starts at
  time 0, so every register that loads in the reset or the clearing carries those 0.021. In a longer run
  ``bin0_q`` would load in 0.0002 of the cycles.

The registers whose word gates would save the most, over the lanes and channels. "Gates" counts one gate for each
select net of a word that gains, or one gate for the whole word on the sum of its selects where that saves more.
"Saving" is after the cost of the gates, which the budget derives.

========================================================= ==== ===== ========= ======== ===== ======
Register                                                  Bits Gates Changes a Loads a  Clock Saving
                                                                     cycle     cycle    mW    mW
========================================================= ==== ===== ========= ======== ===== ======
``g_lane[N].u_canceller_lane.weight_q``                   2304 108   0.004     0.029    17.19 15.45
``g_lane[N].u_canceller_lane.older_q``                    1056 24    0.056     0.169    7.94  6.35
``g_lane[N].g_channel[M].u_profile_stage.difference_q``   408  19    0.026     0.056    3.09  2.70
``g_lane[N].u_canceller_lane.update_error_q``             384  12    0.013     0.028    2.88  2.68
``g_lane[N].g_channel[M].u_profile_stage.request_data_q`` 384  12    0.005     0.036    2.88  2.66
``g_lane[N].g_channel[M].u_profile_stage.bin0_q``         384  17    0.000     0.022    2.89  2.64
``g_lane[N].g_channel[M].u_profile_stage.data_q``         384  22    0.026     0.056    2.89  2.49
``g_lane[N].u_canceller_lane.scaled_error_q``             384  12    0.013     0.113    2.87  2.42
``g_lane[N].u_canceller_lane.error_q``                    384  48    0.026     0.056    2.84  2.21
``g_lane[N].u_canceller_lane.result_q``                   288  12    0.125     0.339    2.20  1.33
``u_gain_distribution.held_gain_q``                       144  1     0.010     0.028    1.08  1.04
``u_rls_engine.gain``                                     144  4     0.010     0.051    1.12  1.00
========================================================= ==== ===== ========= ======== ===== ======

"Clock" is the clock pins and leaf shares. ``scaled_error_q`` shows 0.113 because each of its words is gated as a
whole on the sum of its four selects, at about 0.028 each, which costs less than four gates.

Calibration case
----------------

The calibration case ran through the same power check. A copy of ``signoff/rasbora_loc.toml`` outside the
repository added ``workload = "test=calibration"`` to its ``[power]`` table, which ``signoff validate`` accepted
beside the ``[power]`` table of the included sources file, and ``signoff run COPY --only power --out
build/power_cal -j 4`` built the activity simulation, extracted the layout of ``final.def`` (checksum
``13133237``) and ran the power check in 875 s, at most 4.4 GB. Its simulation ran ``+test=calibration``, and its
report::

    PASS  power        4 of 4 items passed, 875 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=182.37

The committed configuration, run the same way into ``build/power_work`` (949 s, 4.4 GB at most), passed with
``power_mw=196.6``, and its instance table and activity file equal the release run's to the last digit. Both runs
were made on a branch of ``c8c07bf``, whose RTL, bench, constraints and layout are those of ``ae7c24a``, so the
columns below compare like for like.

=================== ======== =========== ======
Group, mW           Workload Calibration Shift
=================== ======== =========== ======
clock network       44.50    44.50       7.06
registers           100.92   96.72       54.08
logic               50.73    40.74       95.34
SRAMs               0.45     0.41        4.57
all                 196.60   182.37      161.05
=================== ======== =========== ======

Calibration draws 14.2 mW less than the workload, most of it in the lanes (71.76 mW against 81.68) and the RLS
engine (27.05 against 30.07). Its flops change in 0.075 of the cycles against 0.086, and 6,235 change in under
1 % of them against 4,296. The clock network is the same, because no gate closes in either case.

Scan shift
----------

No bench test shifts, so we set the activity ourselves in ``make power-shift`` (``scripts/shift_power.tcl``).
OpenROAD reads ``final.def`` with the kit's typical cell and SRAM Liberty and the release run's typical SPEF,
and times ``constraints/shift.sdc`` with propagated clocks (40 ns on ``clk`` and ``ring_clk``, ``scan_en`` and
``scan_mode`` at 1). The assumptions:

* Every register output, SRAM outputs included, toggles in half the shift cycles (0.5 a cycle, duty 0.5), as
  random scan data would. The scan inputs do the same, and the functional inputs are held.
* Every clock gate is open, so each gate output gets the clock's two edges a cycle. The timer's own propagation
  passed the gates whose enable is tied high at about half the clock's rate, which took 1 mW off the tree.
* The logic and the SRAM pins take the activity that the timer propagates from the registers, without
  simulation. The SRAMs, whose enables come from scan flops, are enabled at random.

Shift draws 161.05 mW: clock network 7.06, registers 54.08, logic 95.34 and SRAMs 4.57 mW. To see how far the
propagated activity can be trusted, we ran the same script in functional mode (``constraints/func.sdc``) with
every register at the workload's mean of 0.086 changes a cycle. It gave 44.52 mW of clock network against the
simulation's 44.50, but 126.71 mW of registers against 100.92, 106.49 mW of logic against 50.73 and 27.00 mW of
SRAMs against 0.45. The clock figure of shift is therefore firm, and the logic and SRAM figures are high. We expect
the gap to be smaller in shift, since random scan data is closer to the timer's model of independent inputs than
real samples are, but that was not measured.

Shift at 25 MHz draws less than the workload today. Clock gating does not lower it, because every gate is open in
shift, so a recovery that reaches the 20 % aim by gating leaves shift (161.05 mW and the new gates) above the
workload.

The commands, about a minute and 1.7 GB each::

    make power-shift CHECKS=build/checks POWER_RUN=RELEASE/build/signoff/rasbora_loc
    TOGGLES=0.086 SDC=constraints/func.sdc OUT=build/checks/power_vectorless LEF=... DEF=... LIBERTY=... SPEF=... \
      openroad -no_splash -no_init -threads 4 -exit scripts/shift_power.tcl

The second takes the same files as the first.

Budget
------

The aims are 20 % below 196.60 mW, at most 157.3 mW, which means 39.3 mW to save, and 30 %, at most 137.6 mW,
which means 59.0 mW. The table lists the causes and what each gives. For the registers, "today" is the clock pin
power and leaf share from the tables above, with the bus registers' own tree (1.52 mW) added. For the logic it is
all the logic, of which the idle part is not known.

====================================== ===== ======= ===========================================
Cause                                  Today Saving  Needs
                                       mW    mW
====================================== ===== ======= ===========================================
enable registers, hold gate found      72.20 55.97   446 word clock gates on the RTL enables,
                                                     253 words
enable registers, hold gate not found  1.46  unknown their selects counted in a simulation
registers without enable, under 10 %   14.47 14.20   an enable in the RTL, then gates,
                                                     128 words
bus registers, loaded every cycle      4.44  1.1     an enable on the bus valid (75 % of cycles)
clock tree above the leaves            15.74 none    a tree with fewer buffers, a layout trial
logic toggling in idle arithmetic      50.73 unknown toggle counts for each arithmetic cone
SRAM enables                           0.45  0.45    nothing, too small to pursue
====================================== ===== ======= ===========================================

The first row is measured, with the load shares above and the cost of each gate. The third row is still a bound from
changes, because those registers have no enable to measure yet, and the fourth takes the bus valid's share of cycles
as the load share.

A word gate saves the clock pins and leaf shares of its flops times the share of cycles without a load. The gated
flops get leaf buffers of their own below the gate, which run only in the cycles that the gate passes, so we count
them as the flops' leaf shares times the load share. For the 15 of the 198 gates below that drive only 2 to 11
flops, that undercounts at most a leaf buffer running in 6 % of the cycles, under 0.5 uW a gate. Against the saving,
each gate costs:

* Its own energy, from the typical Liberty of ``sg13g2_slgcp_1`` at 0.1 ns of clock slew and 0.02 pF of load:
  14.55 fJ at its clock pin every cycle, 2.33 uW at 160 MHz, and 14.60 fJ more in each cycle that it passes. An
  open gate therefore draws 4.66 uW, and today's 33 gates, open all the time, draw 4.70 to 4.78 uW of internal
  power in the instance table.
* A leaf buffer that feeds it on every cycle. A fit of the 1,664 ``sg13g2_buf_4`` leaf buffers on ``clk`` gives
  6.51 uW and 0.906 uW a sink, so 7.42 uW for one buffer with one gate.

A closed gate thus costs 9.75 uW. A word gets one gate for each select net whose gate saves more than it costs,
or one gate on all its selects, at the sum of their shares, where that saves more.

Taking the words with the most saving for each gate first, the 20 % aim is reached with 94 words and 198 gates.
They save 40.18 mW after 1.96 mW of gates, which brings the workload to 156.42 mW:

========================================================= ===== ===== ==== ======== ======
Registers of the first 94 words                           Words Gates Bits Loads a  Saving
                                                                           cycle    mW
========================================================= ===== ===== ==== ======== ======
``g_lane[N].u_canceller_lane.weight_q``                   10    90    1898 0.029    12.91
``g_lane[N].u_canceller_lane.older_q``                    12    24    1056 0.169    6.35
``g_lane[N].u_canceller_lane.update_error_q``             12    12    384  0.028    2.68
``g_lane[N].g_channel[M].u_profile_stage.request_data_q`` 12    12    384  0.036    2.66
``g_lane[N].u_canceller_lane.scaled_error_q``             12    12    384  0.113    2.42
``g_lane[N].g_channel[M].u_profile_stage.bin0_q``         10    10    319  0.022    2.26
``g_lane[N].g_channel[M].u_profile_stage.difference_q``   5     5     166  0.056    1.13
``g_lane[N].g_channel[M].u_profile_stage.data_q``         2     2     62   0.056    0.42
RLS engine, 15 registers                                  15    26    1056 0.142    6.55
gain distribution, reference taps, input stage, crossing  4     5     390  0.033    2.80
========================================================= ===== ===== ==== ======== ======

The RLS engine's rows are ``gain``, ``pi_re``, ``pi_im``, ``pil_re``, ``pil_im``, ``k_re``, ``k_im``, ``s_partial``,
``recip_input`` and the six accumulators of the multiply-accumulate units, which load in 0.42 to 0.45 of the cycles
but gain for their 48 bits a gate. The last row is the gain distribution's ``held_gain_q``, the reference taps'
``taps_q``, the input stage's ``applied_q`` and the configuration crossing's ``received_q``. Ten of the twelve
lanes' weights are among them, with nine gates a lane: one for each of its eight words and one for the few bits that
hold on two nets.

The 30 % aim is not reached by the first row. All 253 words whose gates gain give 55.97 mW with 446 gates, 3.0 mW
short of 59.0. The rest has to come from registers without an enable in the RTL, whose 1,934 flops under 10 %
changes draw 14.47 mW of clock pins and leaves. The largest are the profile stages' ``read_q`` and
``launch_data_q``, the input stage's ``rx_data_q`` and the output stage's ``port_data_q``, 384 bits and 2.17 mW of
clock pins each, changing in 0.5 to 2.6 % of the cycles. ``launch_data_q`` runs on the falling edge, which the kit's
gate cell, a latch for the rising edge, does not gate as it stands. How often these registers would load can only be
measured once they have an enable.

The lane operand registers load in 0.734 of the cycles, so the lane multipliers hold their inputs in only a
quarter of the cycles. The bus registers give 25 % of their 2.92 mW of clock pins and 1.52 mW of own tree at most.
The tree above the leaves keeps running for every register gate, and the lane logic is not split from the table
into useful and idle toggles, so we budget nothing for either.

The record of the clock gate attempt on 2.0 (Clock gates in place of hold multiplexers, sections Runs and Clock
tree) adds costs that the table leaves out. With 1,006 and 1,763 gates, that attempt missed the skew and branch
targets, and each passage of a scan chain from one gate's flops to another's took a lockup latch. Today's lockup
latches draw 6.3 uW each at the workload on a running clock, so the 2,104 of that attempt's run 3 would draw 13 mW
where their gates are open. The recovery therefore has to gate whole words, as the budget assumes, and keep the
chains grouped by gate.

What was not measured
---------------------

* The load shares of 201 enable flops, whose hold gate was not found, and of the registers without an enable.
  The 358 flops that hold on two nets have an upper bound only.
* Loads in a steady run. The activity window starts at time 0, so the reset and the clearing of the bins add
  about 0.021 to the load share of a register that loads in them, as ``bin0_q`` shows.
* The leaf buffers of the gated words. The budget keeps each flop's share of today's leaves and adds one feeding
  buffer a gate, but no tree was built with the gates.
* Glitch power. The sign-off activity comes from a simulation without cell delays, as its note says, so every
  logic figure here is low by the glitches.
* Scan shift by simulation. Its activity is set, not simulated, and no tester pattern was run. The static drop
  of sign-off takes the workload's power, not shift's.
* Other corners. Every figure is typical.
