r03: corr through routing and the first full sign-off run
==========================================================

The partition went from placement through the clock tree, global and
detailed routing, fill and GDS, and then through a full ``signoff run``.

.. image:: img/r03-corr-final.png

Stages
------

.. table:: Slack by stage, slow corner setup and fast corner hold

   ============ ============== ============= ===========================================
   stage        setup WNS ns   hold WNS ns   notes
   ============ ============== ============= ===========================================
   placement    +0.18          not timed     ideal clocks (r01)
   clock tree   +0.033         +0.188        2,156 hold buffers, 80 port buffers each way
   global route +0.081         +0.180        no overflow, Metal2 45%, Metal3 43%
   final        +0.255         +0.183        0 router violations after one antenna round
   sign-off     +0.333         +0.039        extracted, every mode and corner
   ============ ============== ============= ===========================================

Global routing ended with no overflow on any layer::

   Metal2          127081         57567           45.30%             0 /  0 /  0
   Metal3          252241        108843           43.15%             0 /  0 /  0
   Total          1114067        253707           22.77%             0 /  0 /  0

The clock tree balanced the history banks' gated clocks to the register
tree, with 1.79 ns of insertion and 0.19 ns of skew at the slow corner.
Hold repair at the fast corner inserted 2,156 buffers. Where they sit has
not been broken down yet, so the R14 figure (repair on the shared data and
mask nets) is still open.

Sign-off
--------

The run gave SIGNOFF FAIL with 28 checks passed and two failed::

   FAIL  electrical   27 of 28 items passed, 125 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: bist_fail[2]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for corr: run once with --record, and commit it

Everything else passed, DRC (0 markers) and LVS among them. The output port
``bist_fail[2]`` also feeds logic inside the partition, so the port buffer
pass skipped it. The record check needs a committed ``runs/signoff.csv``,
written by a run with ``--record`` once the port is buffered.

.. table:: Main figures of the sign-off run

   ====================== ===========================
   figure                 value
   ====================== ===========================
   setup slack            +0.333 ns (func, slow)
   hold slack             +0.039 ns (fast)
   clock skew             0.187 ns
   clock slew             43.1 ps
   utilization            49.7% (taps and macros in)
   placed cells           37,639
   power                  87.7 mW at the workload
   static IR drop         0.04% (block pins as supplies)
   DRC, LVS               0 markers, pass
   ====================== ===========================

The drop is small because the partition is fed at every TopMetal1 pin; the
chip's grid carries the real feed. Density rules were not checked at this
level.

Second run: SIGNOFF PASS
------------------------

The partition's output ports now get a buffer even where the port's net
also feeds logic inside, and the routed database was rebuilt with it. The
second full run, with ``--record``, passed every check::

   PASS  electrical   28 of 28 items passed, 101 s
   PASS  drc          3 of 3 items passed, 1000 s
   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: First and second run

   ====================== ============= =============
   figure                 first         second
   ====================== ============= =============
   verdict                FAIL          PASS
   setup slack            +0.333 ns     +0.288 ns
   hold slack             +0.039 ns     +0.014 ns
   clock skew             0.187 ns      0.187 ns
   placed cells           37,639        37,748
   power                  87.7 mW       87.7 mW
   static IR drop         0.04%         0.07%
   ====================== ============= =============

The hold slack of 14 ps at the fast corner is thin. The chip's flat timing
will show whether the partition keeps it when its boundary is driven by the
chip's own registers. The figures are recorded in the run file of the
sign-off command (``runs/signoff.csv``).

Third run
---------

After the flow changes for the chip's clock tree, ``corr`` was rebuilt from
the same RTL. Its final timing report equalled the second run's, and a full
run passed again, now with the record check comparing its main figures to
the recorded ones::

   PASS  drc          3 of 3 items passed, 969 s
   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
