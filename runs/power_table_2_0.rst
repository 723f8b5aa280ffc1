Power of release 2.0
====================

Release 2.0 (commit ``ae7c24a``, frozen layout ``final.def`` checksum ``13133237``) draws 196.6 mW at the
workload. That is the sign-off power check of its release run (``runs/release_2_0.rst``): typical corner, the
layout's own parasitics, and pin activity from a simulation of the final netlist running the bench's
``+test=workload``. The power recovery of release 2.1 starts from this record. We split the 196.6 mW by unit and
group and look at what the registers do with their clock. Then we add the calibration case and scan shift, and
work out a budget against the recovery's aims.

Every table of the workload comes from the release run's instance table and activity
(``build/signoff/rasbora_loc/power/instances.tsv`` and ``activity/activity.tcl`` of its clean clone) read by
``make power-table``, with the netlist of the same run::

    make power-table CHECKS=build/checks POWER_RUN=RELEASE/build/signoff/rasbora_loc \
      POWER_COMPARE="calibration=build/power_cal/power/instances.tsv shift=build/checks/power_shift/instances.tsv"

``RELEASE`` is the release run's clone. The report's check lines::

    power_table: ok workload: 196.60 mW in the rows, 196.60 mW in its table
    power_table: ok calibration: 182.37 mW in the rows, 182.37 mW in its table
    power_table: ok shift: 161.05 mW in the rows, 161.05 mW in its table
    power_table: ok 14802 flops and 44 latches annotated, 33 clock gates
    power_table: PASS 196.60 mW at the workload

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
which means 59.0 mW. The table lists the causes and what each could give at most. For the registers, "today" is
the clock pin power and leaf share from the tables above, with the bus registers' own tree (1.52 mW) added. For the
logic it is all the logic, of which the idle part is not known.

====================================== ===== ======= ===========================================
Cause                                  Today At most Needs
                                       mW    mW
====================================== ===== ======= ===========================================
enable registers, under 10 % changes   61.45 60.44   word clock gates from the RTL enables,
                                                     257 words
registers without enable, under 10 %   14.47 14.20   an enable in the RTL, then gates,
                                                     128 words
enable registers, 10 % changes or more 12.22 10.00   gates, but these load often
bus registers, loaded every cycle      4.44  1.1     an enable on the bus valid (75 % of cycles)
clock tree above the leaves            15.74 none    a tree with fewer buffers, a layout trial
logic toggling in idle arithmetic      50.73 unknown toggle counts for each arithmetic cone
SRAM enables                           0.45  0.45    nothing, too small to pursue
====================================== ===== ======= ===========================================

The first row alone reaches the 20 % aim if its words load in at most a third of the cycles. With 257 gates at
7.2 uW each, the mean of today's 33, the saving is (1 - L) x 61.45 - 1.9 mW for a load share L, and that is 39.3 mW
at L = 0.33. The 30 % aim needs the first two rows together, with 385 gates (2.8 mW) and loads in at most 19 % of
the cycles: (1 - L) x 75.92 - 2.8 = 59.0 at L = 0.186. The weights of the lanes, which change in 0.4 % of the cycles
and draw 13.02 mW at their clock pins, are the largest single register in both. The bus registers give 25 % of
their 2.92 mW of clock pins and 1.52 mW of own tree at most. The tree above the leaves keeps running for every
register gate, and the lane logic is not split from the table into useful and idle toggles. The lane operand
registers load only with an operation (``a_p_q`` changes in 13 % of the cycles), so the lane multipliers already
hold between operations, and we budget nothing there until a count per cone exists.

The costs come from the record of the clock gate attempt on 2.0 (Clock gates in place of hold multiplexers,
sections Runs and Clock tree). With 1,006 and 1,763 gates, that attempt missed the skew and branch targets, and
each passage of a scan chain from one gate's flops to another's took a lockup latch. Today's lockup latches draw
6.3 uW each at the workload on a running clock, so the 2,104 of that attempt's run 3 would draw 13 mW where their
gates are open. The recovery therefore has to gate whole words, as the first rows assume, and keep the chains
grouped by gate.

What was not measured
---------------------

* The share of cycles with a load. The tables give changes, a lower bound, and the budget's load shares are
  break-even points, not measurements. The enables themselves have to be counted in a simulation of the workload.
* Glitch power. The sign-off activity comes from a simulation without cell delays, as its note says, so every
  logic figure here is low by the glitches.
* Scan shift by simulation. Its activity is set, not simulated, and no tester pattern was run. The static drop
  of sign-off takes the workload's power, not shift's.
* Other corners. Every figure is typical.
