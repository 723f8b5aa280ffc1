RTL comparison of release 2.0: why its proof did not end, and the fix of release 2.0.1
======================================================================================

A release run of release 2.0 (``ae7c24a``) on a slower machine of the same kind (15 cores, 47 GB; 233 minutes for
the whole ``make signoff`` against 161, and 1926 s for the bench group against 665 s) built the same layout
(``final.def`` checksum ``13133237``, ``eco.def`` checksum ``a5a99c0c``) and passed every check but one:

.. code-block:: text

    FAIL  rtl          5 of 6 items passed, 5199 s
            fail registers: 8 of 14824 registers' next states differ from the RTL: u_rls_engine.clear[0],
            u_rls_engine.clear[2], u_rls_engine.g_mac[0].u_mac.op_clear, u_rls_engine.g_mac[0].u_mac.op_valid,
            u_rls_engine.g_mac[2].u_mac.op_clear and 3 more
            note: 10 registers of the RTL have no partner: u_rls_engine.recip_input[9], ... [0]
    SIGNOFF FAIL rasbora_loc (not signed off): 28 passed; failed: rtl; ...

The three others are ``u_rls_engine.g_mac[2].u_mac.op_valid``, ``u_rls_engine.mac_valid[0]`` and
``u_rls_engine.mac_valid[2]``. On that machine the check read the RTL three times (``read_verilog-written`` and
``read_slang-written``, then 49 minutes later ``read_slang-optimised``), and its proof step ended with no result
(``abc.log`` empty, no ``abc.rest.aig``). The ECO's RTL comparison in the same run passed. This record finds the
causes on the sign-off machine of this project and gives the fix of release 2.0.1.

What the check does, as its folder shows
----------------------------------------

Read from the files of ``build/signoff/rasbora_loc/rtl`` and from the processes of the runs below (sampled every 10 s):
the check writes the final netlist from the DEF, reads the RTL (``read_verilog`` fails on the SystemVerilog of
``rtl/canceller_lane.sv``, ``read_slang`` reads it), pairs registers, proves the compare points in two rounds of
SAT sweeping with ABC, at a conflict limit of 100 and then of 3000 (``abc.log.cmd``:
``&fraig -x -C 3000; &sat -a -z -C 3000; &w abc.rest.aig``), and runs 64 random runs of 20,000 cycles for what
is left. ``abc.rest.aig`` is written only when the second round ends; ``points.txt`` lists what is left.

Measured here (one sign-off machine, 15 cores):

======================================== ============== ==========================================================
Run                                      Second round   Result
======================================== ============== ==========================================================
``--only rtl``, patience 4, nothing else  stopped at      PASS, 966 s; 1801 of 46932 points on random runs;
running (07:43)                          480 s          ``abc.log`` empty, no ``abc.rest.aig``
``--only rtl``, patience 1 (a scratch     stopped at      PASS, 613 s; 1801 points on random runs
copy of the configuration, not kept)     120 s
The second round's command alone, on the  735 s (12 min  exit 0, no counterexample; 1795 open outputs before,
release run's ``abc.aig`` (one core)     15 s)          1407 after; ``&fraig`` alone 511 s, ``&sat`` alone 211 s
======================================== ============== ==========================================================

So the proof's time-out is 120 s for each unit of ``patience``, 480 s at the ``patience = 4`` that releases 1.0 to
2.0 used, and the proof of this netlist needs about 735 s. It never ended in any release run: the folders of the
release runs of 1.0 and 2.0 (both configurations) hold no ``abc.rest.aig``, and their ``abc.log`` is empty. Every
release so far passed the check on its random runs alone, for about 1,800 (2.0) or 2,440 (1.0) points.

What the proof cannot settle
----------------------------

With the proof ended (the runs of 2.0.1 below), 1413 points stay undecided, and every one is a product bit:

================================================================ ====== ==============================================
Registers                                                        Points Why
================================================================ ====== ==============================================
``g_lane[*].u_canceller_lane.u_multiplier_a/b.product_q``        816    24 x 16 signed products in one stage, bits 6
                                                                        to 39
``u_rls_engine.g_mac[*].u_mac.{first,second,third}_{low,high}``  531    25 x 10 and 24 x 11 partial products, bits 6
                                                                        and up
``u_rls_engine.u_reciprocal.refined_4`` and ``error_3``          55     the Newton step's two products, bits 6 and up
``u_rls_engine.g_mac[*].u_mac.acc_re`` and ``acc_im``            11     upper bits of the sums of three products
================================================================ ====== ==============================================

Synthesis builds each product from rows of AND gates or radix-4 digits and its own tree of adders, chosen by timing;
the check's reading of ``*`` builds rows of AND gates and a different carry-save tree. The two trees share no inner
points, so each product bit above the sixth is a multiplier equivalence that SAT sweeping cannot settle within 3000
conflicts, and each costs the round its full conflict limit: these points are where the 735 s go. They rest on the
random runs, as sign-off's help says of a restructured multiplier. The profile stages' ``bin0_q`` and
``request_data_q`` bits 15 and 31, and most of the accumulator bits, are among the 1801 points of a stopped proof
but are settled by the whole second round.

The 8 registers that differed
-----------------------------

In the netlist of ``ae7c24a`` each of the 8 registers takes its next state as the RTL gives it
(``g_mac[u].u_mac.op_valid`` from ``mac_valid[u]``, ``op_clear`` from ``clear[u]``; ``clear[1]`` and ``clear[2]``
share one next-state net, as do ``mac_valid[1]`` and ``mac_valid[2]``), and the RTL comparison on this machine proves
all 8 in every run (none is in ``points.txt``). They differed only on the slower machine, in the third reading,
``read_slang-optimised``, which no run on this machine took, so its script was not seen here. What was found:

* The RTL holds registers that are equal in every state that reset leads to: the operand schedule gives units 1 and
  2 of the RLS engine the same valid and clear slots (``clear[1]`` and ``clear[2]``, ``mac_valid[1]`` and
  ``mac_valid[2]``, and behind them the ``op_`` and ``pp_`` control registers of multiply-accumulate units 1 and 2),
  and the gain distribution keeps north and south copies of its operation registers for the layout. Yosys's
  ``opt_merge -share_all`` on the flattened RTL folds each such pair into one register (run on this machine), while
  synthesis keeps every register under its name (``set_keep_registers``), which the check's pairing needs.
* ``recip_input[9:0]`` are never read: the reciprocal shifts its input right by 10 bits or more, so synthesis removed
  the 10 registers, and the check notes them as having no partner. Nothing reads them, so they take no part in any
  difference.

The 8 registers lie on the RLS engine's control path, but the folding does not explain them: unit 0's registers
have other slots than units 1 and 2 and fold with nothing, and the gain distribution's copies fold as well but were
not reported. The mechanism of the third reading's differences was therefore not found. What the record shows is
that the netlist takes these registers' next states as the RTL does, that the proof settles all 8, and that no run
on this machine took a third reading.

The fix: patience from the measured proof time
----------------------------------------------

Release 2.0.1 sets ``patience = 40`` in both sign-off configurations (``signoff/rasbora_loc.toml``,
``signoff/rasbora_loc_eco.toml``): 4800 s for the proof, against its 735 s alone and its time under a release run's
load below, so that it ends with its result within a third of its time-out here and has room on a machine up to
about twice as slow under load. The netlist, the layout and every other file are release 2.0's, so the outline, pins,
feed points and every figure of ``runs/signoff.csv`` stay.

Weighed and left for a change that reopens the netlist (each changes the RTL, so both databases would be closed
again):

* products that the proof settles: each multiplier written as its rows and an explicit carry-save tree of full
  adders, which synthesis keeps as written and the reading builds alike, with one final adder. That would take most
  of the 1413 points and most of the 735 s away, at the cost of synthesis's own choice of rows or digits.
* one register for each set of equal registers in the RLS engine's schedule (units 1 and 2), so that a reading that
  folds equal registers meets the netlist's registers one for one; the gain distribution's north and south copies
  are there for the layout.
* ``recip_input`` and the reciprocal's input 34 bits wide, without the 10 bits that nothing reads.

Runs of the fix
---------------

``signoff run signoff/rasbora_loc.toml --only rtl`` with ``patience = 40``, twice (``--out build/rtl19_loaded`` and
``build/rtl19_loaded2``), each
beside a run of every other check of the same configuration (``--only`` all but ``rtl``, ``-j 5``, its own
``--out``), so that six sign-off jobs ran at once as in a release run (the DRC decks, the LVS, the benches and the
mutants):

=========== ================================ ============ ============== ============ ==================================
Run         Load beside it                   Second round Share of the   Whole check  Result
                                             of the proof 4800 s limit
=========== ================================ ============ ============== ============ ==================================
08:10 UTC   the other checks' first phase:   726 s, ended 15.1 %         1223 s       PASS, 7 of 7; 1413 of 46932 points
            benches, equivalence, structure  with result                              on random runs, 0 differences in
            (load average 4.6)                                                        64 runs of 20,000 cycles
08:33 UTC   DRC decks, LVS, benches          743 s, ended 15.5 %         1252 s       PASS, 7 of 7; 1413 points on
            (load average 5.2, at most 7.4)  with result                              random runs, 0 differences
=========== ================================ ============ ============== ============ ==================================

In the release run of 2.0.1 (``c8c07bf``, ``runs/release_2_0_1.rst``), beside the whole sign-off run, the proof of
the frozen layout ran 746 s (queued 9 minutes for a free job) and that of the ECO 762 s, 15.5 % and 15.9 % of the
time-out; 1413 and 1412 points rested on random runs, with no difference, and both checks passed (3203 s and
3464 s).

The proof thus ends with its result in about a sixth of its time-out, and the time of its second round hardly depends
on the load (one core; 735 s with nothing else running, 726 s and 743 s beside six jobs). The first round and the
pairing took 2 to 3 minutes, the random runs 5. No register differs, and the 8 registers of the slower machine are
proved.

Open:

* 1413 points (every one a product bit) rest on random runs, as above; the structural change that would settle
  them is weighed above and not made in 2.0.1.
* Why the slower machine's third reading found the 8 registers different was not found, and whether a slower machine
  still takes a third reading once the proof ends in time was not tried.
* A time-out of 4800 s applies to every tool of the sign-off run, so a tool that hangs is stopped only after 80
  minutes.
