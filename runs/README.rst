Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.22 ns setup uncertainty; before the
clock tree the clocks are ideal. Area is placed standard-cell area without
fill. A record of each row is in the file that the first column names.

.. table:: Run table

   ============================== ======== ========== ======== ========= ========= ========== =========== ======================
   run                            level    stage      WNS ns   TNS ns    hold ns   overflow   DRC         cell area um2
   ============================== ======== ========== ======== ========= ========= ========== =========== ======================
   r01-corr-place (first)         corr     placement  -0.38    n/a       not run   none       not run     about 510,000
   r01-corr-place (final)         corr     placement  0.00     0.00      not run   none       not run     about 513,700
   r02-chip-place (first)         rangiroa placement  -2.07    -23.18    not run   none       not run     not recorded
   r02-chip-place (final)         rangiroa placement  -0.90    -13.08    not run   none       not run     about 598,000
   r03-corr-route (first)         corr     sign-off   +0.333   0.00      +0.039    0          0           591,308
   r03-corr-route (second)        corr     sign-off   +0.288   0.00      +0.014    0          0           591,583
   r04-chip-cts (attempt 1)       rangiroa clock tree -2.919   -307.5    -37.321   not run    not run     not recorded
   r04-chip-cts (attempt 3)       rangiroa clock tree -1.666   -44.12    -5.339    not run    not run     not recorded
   r04-chip-cts (attempt 5)       rangiroa clock tree +0.063   0.00      +0.064    not run    not run     not recorded
   r05-chip-route (attempt 1)     rangiroa global rt. stopped  n/a       n/a       > 0        not run     not recorded
   r05-chip-route (attempt 2)     rangiroa global rt. stopped  n/a       n/a       6          not run     not recorded
   r05-chip-route (attempt 4)     rangiroa global rt. -0.414   -0.996    +0.047    0          not run     not recorded
   r06-chip-first-signoff         rangiroa sign-off   -3.778   -60.9     -2.916    0          163         694,099
   r07-chip-signoff               rangiroa sign-off   -1.012   -19.79    -0.021    0          76          727,570
   r08-chip-port-registers (4)    rangiroa clock tree -3.969   n/a       n/a       not run    not run     not recorded
   r08-chip-port-registers (7)    rangiroa clock tree -0.394   -0.945    +0.059    7,395      not run     not recorded
   r08-chip-port-registers (8)    rangiroa global rt. +0.135   n/a       -0.152    0          not run     not recorded
   r08-chip-port-registers (fin.) rangiroa global rt. -0.450   -0.469    -0.172    0          not run     not recorded
   r09-corr-resignoff             corr     sign-off   +0.289   0.00      +0.183    0          0           593,660
   r10-chip-signoff               rangiroa sign-off   -1.534   -2.65     see r10   0          see r10     see r10
   r11-r08-layout-checks          rangiroa sign-off   n/a      n/a       n/a       n/a        1           n/a
   r12-closure (trial, grt)       rangiroa global rt. +0.172   0.00      +0.080    0          not run     not recorded
   r12-closure (trial, repair)    rangiroa routed     +0.063   0.00      +0.217    0          not run     not recorded
   r12-closure                    corr     sign-off   +0.413   0.00      +0.183    0          0           593,663
   r12-closure                    rangiroa sign-off   +0.204   0.00      +0.081    0          0           762,759
   r13-clean-make                 corr     sign-off   +0.513   0.00      +0.183    0          0           593,693
   r13-clean-make                 rangiroa sign-off   +0.050   0.00      -0.019    0          0           765,143
   r14-eco-finish                 rangiroa sign-off   +0.279   0.00      +0.083    0          0           765,414
   r15-clean-make                 corr     sign-off   +0.513   0.00      +0.183    0          0           593,693
   r15-clean-make                 rangiroa sign-off   +0.279   0.00      +0.083    0          0           765,414
   r16-clean-make                 corr     sign-off   +0.513   0.00      +0.183    0          0           593,693
   r16-clean-make                 rangiroa sign-off   +0.279   0.00      +0.083    0          0           765,414
   r17-corr-trees (build a)       corr     sign-off   +0.919   0.00      +0.191    0          0           568,990
   r17-corr-trees (build b)       corr     sign-off   +0.903   0.00      +0.191    0          0           569,014
   r17-corr-trees (build c)       corr     sign-off   +0.903   0.00      +0.194    0          0           569,201
   r18-chip-trees (build b)       rangiroa global rt. +0.003   0.00      +0.060    0          not run     not recorded
   r19-release-1.1-build          corr     sign-off   +0.898   0.00      +0.195    0          0           569,206
   r19-release-1.1-build (margin) corr     sign-off   +1.037   0.00      +0.195    0          0           569,206
   r19-release-1.1-build          rangiroa sign-off   +0.015   0.00      +0.031    0          0           711,713
   r20-release-1.1-build          corr     sign-off   +1.037   0.00      +0.195    0          0           569,206
   r20-release-1.1-build (chip)   rangiroa routed rp. stopped  n/a       n/a       0          614 router  not recorded
   r21-clean-make                 corr     sign-off   +1.039   0.00      +0.195    0          0           569,156
   r21-clean-make (chip)          rangiroa routed rp. stopped  n/a       n/a       0          DPL-0033    not recorded
   r22-clean-make                 corr     sign-off   +1.039   0.00      +0.195    0          0           569,156
   r22-clean-make                 rangiroa sign-off   +0.197   0.00      +0.081    0          0           708,681
   r23-chip-finish                rangiroa sign-off   +0.455   -0.002    +0.091    0          not run     not recorded
   r24-clean-make                 corr     sign-off   +1.039   0.00      +0.195    0          0           569,156
   r24-clean-make                 rangiroa sign-off   +0.417   0.00      +0.092    0          0           709,371
   r25-clean-make                 corr     sign-off   +1.039   0.00      +0.195    0          0           569,156
   r25-clean-make (chip)          rangiroa routed rp. not read n/a       n/a       0          0 router    not recorded
   r26-rtl-mend                   corr     sign-off   +0.919   0.00      +0.171    0          0           572,193
   r26-rtl-mend                   rangiroa sign-off   +0.242   0.00      +0.082    0          0           705,130
   r27-clean-make                 corr     sign-off   +0.950   0.00      +0.206    0          0           586,599
   r27-clean-make (chip, 1st)     rangiroa routed rp. stopped  n/a       n/a       0          9 router    not recorded
   r27-clean-make (chip, 2nd)     rangiroa routed rp. stopped  n/a       n/a       0          5 router    not recorded
   r27-clean-make (chip, 3rd)     rangiroa sign-off   +0.239   0.00      +0.101    0          0           704,490
   r29-clean-make                 corr     sign-off   +0.929   0.00      +0.188    0          0           576,605
   r29-clean-make (chip)          rangiroa routed rp. stopped  n/a       n/a       0          not run     not recorded
   r30-clean-make                 corr     sign-off   +0.929   0.00      +0.188    0          0           576,605
   r30-clean-make (chip)          rangiroa routed rp. -0.145   n/a       n/a       0          0 router    not recorded
   r31-pad-ring                   corr     sign-off   +0.929   0.00      +0.188    0          0           576,605
   r31-pad-ring (earlier ring)    rangiroa pad ring   n/a      n/a       n/a       none       27 rules    n/a
   r31-pad-ring (power grid)      rangiroa power grid n/a      n/a       n/a       none       9 rules     not recorded
   r31-pad-ring (routed)          rangiroa det. route n/a      n/a       n/a       0          9 rules     not recorded
   r31-pad-ring (repair round 2)  rangiroa routed rp. -0.299   -0.299    +0.067    0          0 router    not recorded
   r31-pad-ring (clock round)     rangiroa routed rp. -1.000   n/a       -0.339    0          0 router    not recorded
   r32-spare-rows (trial)         rangiroa clock tree +0.226   0.00      +0.088    none       not run     not recorded
   r32-spare-rows                 corr     sign-off   +0.929   0.00      +0.188    0          0           576,605
   r32-spare-rows (routed)        rangiroa det. route -0.430   n/a       +0.212    0          0 router    not recorded
   r32-spare-rows (final GDS)     rangiroa pad ring   n/a      n/a       n/a       0          9 rules     n/a
   r32-spare-rows (chip)          rangiroa sign-off   +0.474   0.00      +0.105    0          not ended   not recorded
   r33-clean-make                 corr     sign-off   +0.929   0.00      +0.188    0          0           576,605
   r33-clean-make (chip)          rangiroa routed rp. +0.396   n/a       +0.088    0          0 router    not recorded
   ============================== ======== ========== ======== ========= ========= ========== =========== ======================

Overflow is the global router's, and "none" means that global routing has
not been run yet; for r08 attempt 7 it is the count of gcells over capacity
in a global route of three congestion iterations, which was then stopped. Timing in the clock tree rows is read one corner at a time
from attempt 5 on. The DRC count of r06 is all density: that layout had no
metal fill. TNS at sign-off is the sum of the missing endpoints' slack. The placer's own congestion estimate is given in each
record.

The DRC column is sign-off's deck; the r16 record also gives two antenna
probes on the chip's GDS that sign-off does not run (the kit's antenna deck:
no marker; a stricter reading of it: 9 inputs over the limit). On the r19
and r22 chips both probes find no gate over the limit, and on the r24 chip
as well; they were not run on the r26 and r27 chips. Run r23's sign-off
was stopped after its timing checks; its TNS is the reset recovery miss.
Run r30's chip row is read after its first routed repair round, on the
flow's extraction, before the setup rounds; the run ended in round 2.
The DRC column of the r31 rows counts the rules that the kit's main and
maximal decks break in the pad ring (``make ring-drc``): on the earlier
floorplan code's ring, and on run r31's chip at its power grid stage
and after its first detailed route, where only the bond pad's recommended rules and the kit's off-grid pin
shapes are left. Its repair round 2 row is the flow's timing (slow and
fast corners, flow Liberty, OpenRCX extraction) read at the start of
round 3; its clock round row is read the same way, setup at the slow
corner and removal at the fast, after which the run was stopped. The
r32 trial and routed rows are the flow's timing on the clock tree
database and on the first detailed route. Its final GDS row counts the
rules that the kit's decks mark in the pad ring: only the bond pads'
recommended rules and the kit's off-grid pin shapes. Its chip row is
sign-off's timing on the final layout; the run ended while sign-off's
DRC ran, so it has no verdict or cell area.
The r33 chip row is the flow's timing at the start of its routed hold
round (slow and fast corners, flow Liberty); the run was stopped later,
in its output port round.
