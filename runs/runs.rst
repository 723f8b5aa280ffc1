Runs
====

One row per run that reached a stage at full size. Figures at the slow corner for setup and the fast corner for hold,
as the flow reports them at that stage. Each run's record is named in the last column.

============ ========== ============ ======= ========= ========= ========== ========= ============ =====================
Date         Commit     Stage        WNS ns  TNS ns    Hold ns   Overflow   DRC       Area mm2     Record
============ ========== ============ ======= ========= ========= ========== ========= ============ =====================
2026-12-24   b0cc09a    synthesis    n/a     n/a       n/a       n/a        n/a       2.212 cells  synth_first.rst
2026-12-24   5fd9521    placement    +0.066  0         +0.35 [1] none [2]   not run   2.556 cells  place_first.rst
2026-12-24   97caaef    sign-off     +0.029  0         +0.071    none [3]   0 [4]     2.704 cells  route_first.rst
2026-12-24   e1cd889    sign-off [5] n/a     n/a       n/a       none [3]   n/a       n/a          signoff_freeze.rst
2026-12-24   2e666fa    sign-off [5] -0.111  -0.228    n/a       none [3]   n/a       n/a          signoff_freeze.rst
2026-12-24   46f0d95    sign-off     +0.092  0         +0.120    none [3]   0 [4]     2.729 cells  signoff_freeze.rst
2026-12-24   047c5bc    late ECO     +0.065  0         +0.094    none [6]   0 [7]     n/a          signoff_freeze.rst
2026-12-24   9bce096    final [8]    +0.203  0         +0.082    none [3]   0 [9]     2.734 cells  signoff_closure.rst
2026-12-24   5a546c1    sign-off     +0.211  0         +0.072    none [3]   0 [4]     2.734 cells  signoff_closure.rst
2026-12-25   5a546c1    ECO sign-off +0.092  0         +0.079    none [6]   0 [4]     2.907 cells  eco_late_kit.rst
2026-12-25   767f827    sign-off     +0.211  0         +0.072    none [3]   0 [4]     2.734 cells  release_1_0.rst
2026-12-25   767f827    ECO sign-off +0.136  0         +0.091    none [6]   0 [4]     2.907 cells  release_1_0.rst
2026-12-25   149bd35    sign-off     +0.211  0         +0.072    none [3]   0 [4]     2.734 cells  release_1_1.rst
2026-12-25   149bd35    ECO sign-off +0.042  0         +0.101    none [6]   0 [4]     2.907 cells  release_1_1.rst
2026-12-25   d00f016    timing [10]  +0.210  0         n/a       none [3]   n/a       2.328 cells  closure_2_0.rst
2026-12-25   348b48c    timing [10]  +0.240  0         +0.092    none [3]   n/a       2.317 cells  closure_2_0.rst
2026-12-25   f0a289c    sign-off     +0.236  0         +0.101    none [3]   0 [4]     2.315 cells  closure_2_0.rst
2026-12-25   2221848    late ECO     +0.040  0         +0.100    none [6]   0 [7]     n/a          closure_2_0.rst
2026-12-25   6581c82    ECO sign-off +0.041  0         +0.101    none [6]   0 [4]     2.491 cells  closure_2_0.rst
2026-12-25   ae7c24a    sign-off     +0.236  0         +0.101    none [3]   0 [4]     2.315 cells  release_2_0.rst
2026-12-25   ae7c24a    ECO sign-off +0.041  0         +0.101    none [6]   0 [4]     2.491 cells  release_2_0.rst
2026-12-26   c8c07bf    sign-off     +0.236  0         +0.101    none [3]   0 [4]     2.315 cells  release_2_0_1.rst
2026-12-26   c8c07bf    ECO sign-off +0.041  0         +0.101    none [6]   0 [4]     2.491 cells  release_2_0_1.rst
2026-12-26   41008f0    final [11]   +0.176  0         +0.097    none [3]   0 [11]    2.291 cells  power_trial_tree.rst
2026-12-26   fdfb408    final [12]   +0.240  0         +0.105    none [3]   0 [12]    2.317 cells  release_2_0_2.rst
2026-12-26   4ff24b8    sign-off     +0.241  0         +0.105    none [3]   0 [4]     2.317 cells  release_2_0_2.rst
2026-12-26   4ff24b8    ECO sign-off +0.048  0         +0.098    none [6]   n/a [13]  2.491 cells  release_2_0_2.rst
2026-12-27   06ca0dd    final [14]   +0.240  0         +0.107    none [3]   0 [14]    2.317 cells  release_2_0_2.rst
2026-12-27   06ca0dd    sign-off     +0.241  0         +0.107    none [3]   0 [4]     2.317 cells  release_2_0_2.rst
2026-12-27   06ca0dd    late ECO     +0.045  0         +0.098    none [6]   0 [7]     n/a          release_2_0_2.rst
2026-12-27   6bad995    ECO sign-off +0.045  0         +0.098    none [6]   0 [4]     2.491 cells  release_2_0_2.rst
2026-12-27   e0a5fb3    sign-off     +0.241  0         +0.107    none [3]   0 [4]     2.317 cells  release_2_0_2.rst
2026-12-27   bb8a17a    ECO sign-off +0.045  0         +0.098    none [6]   0 [4]     2.491 cells  release_2_0_2.rst
============ ========== ============ ======= ========= ========= ========== ========= ============ =====================

[1] Run 8 of the placement record, ideal clocks. [2] Congestion estimate of the placer, no global route.
[3] No gcell edge short of tracks at global route. [4] Router and KLayout DRC of the sign-off run, whose figures
fill the row.
[5] Stopped after the check that failed (crossings, then slack). [6] Incremental global route of the ECO.
[7] Router DRC of the ECO; its figures are the router's extraction with the late rules, not a sign-off run's.
[10] Sign-off's timing groups alone (``--only``), on a trial layout of the area recovery plan with uncommitted RTL
changes (d00f016) and on the first layout of release 2.0's frozen RTL (348b48c), whose clock tree missed its skew
target.
[8] Run 8 of the clock tree attempts; the attempts before it are in the same record. [9] Router DRC; slack from
the router's extraction with the sign-off corners' rules.
[12] The first layout of release 2.0.2's RTL (``final.def`` ``944ea89d``, 532 pins 1.92 um off release 2.0's)
and the second with the column widths fixed; the row gives the second. Router DRC; slack from the flow's final stage.
[13] The ECO's whole run had passed every group but the DRC with the extra rules when the record was written.
[14] The layout with the clock branch means balanced in the repair stage (``final.def`` ``12382a6f``). Router DRC;
slack from the flow's final stage.
[11] Tree trial of the power recovery's word clock gates, not for release. Router DRC; slack from the flow's final
stage on the extraction that sign-off makes.

``signoff.csv`` beside this file is written by the sign-off command's ``--record`` option. The rows of the frozen
layout (``rasbora_loc``) come from the whole run with ``--record`` on commit ``06ca0dd``, and those of the late kit
ECO (``rasbora_loc_eco``) from the whole run with ``--record`` on its layout at commit ``6bad995`` (record
``release_2_0_2.rst``). Release 1.1's rows are the file as it stands at commit ``149bd35``, and release 2.0.1's at
``c8c07bf``. A release run compares the figures with the file and does not write it.
