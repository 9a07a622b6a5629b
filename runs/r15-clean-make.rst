r15: make signoff from a clean checkout at the release flow
==========================================================

Run r14 finished the chip by running the last three routed-repair rounds
of commit e3eab15 by hand on run r13's routed database. This run makes the
whole of it by ``make signoff SIGNOFF_ARGS=--record``, once and without
restarts, in a clean clone at commit 053c185 (whose flow is that of
e3eab15; the commits after it change only documents and run records),
with ``build/`` a link to an empty folder under ``/var/cache``. The thread
count is the flow's fixed 8.

The make run
------------

.. table:: Make run r15, wall clock from the start of ``make signoff``

   ============================ ========= ==================================================
   step                         ends at   notes
   ============================ ========= ==================================================
   ``corr`` to GDS and views    0 h 22    then its sign-off beside the chip's build
   ``corr`` sign-off            0 h 44    SIGNOFF PASS, recorded
   chip routed repair rounds    2 h 17    rounds 1 to 3, clock, setup (0.25 ns) and hold
                                          (fast corner), in that order
   chip GDS                     2 h 20    then the layout checks beside the chip's sign-off
   chip sign-off                3 h 05    SIGNOFF PASS, recorded; DRC was its longest
                                          check (2,666 s from the run's start)
   own checks after sign-off    3 h 14    flat timing, SRAM slack, clock report, pad
                                          current, IR split; the scan capture check of
                                          the layout checks ran beside them
   ============================ ========= ==================================================

The run took 11,630 s (3 h 14 min). Every step passed, and the target
still exited with status 2 (see below).

Same layouts as runs r13 and r14
--------------------------------

The flow repeats exactly at a fixed thread count. Against the build folders
of runs r13 and r14:

- ``corr``: the routed database and the final netlist are byte-identical to
  run r13's; the GDS differs only in its time stamps (KLayout's layout
  comparison finds no difference), the SPEF only in its ``*DATE`` line.
- chip: every database up to global routing and the routed database before
  the repair rounds are byte-identical to run r13's; each repair round
  reported the same changes as in run r14 (round 3: 12 upsized, 2 buffered,
  204 nets; clock: the same two frame buffer 6 registers, 7 nets; setup: 6
  nets); the final database and netlist are byte-identical to run r14's and
  the GDS equal in geometry.
- The sign-off figures that ``--record`` wrote equal those already in
  ``runs/signoff.csv`` (the file came out unchanged).

So runs r13 (``corr``) and r14 (chip) are the layouts that this make run
builds from committed files alone.

Sign-off
--------

.. table:: Sign-off of run r15

   ============ ================================================================ ========
   level        result                                                           verdict
   ============ ================================================================ ========
   ``corr``     every check passes; setup +0.513 ns, hold +0.183 ns, power       PASS
                87.7 mW, DRC 0, LVS pass; recorded; a ``--release`` run on the
                same layout also passes
   chip         every check passes: setup +0.279 ns, hold +0.083 ns, DRC 0,      PASS
                LVS, gate simulation, mutants, IR, power 166.06 mW; recorded;
                a ``--release`` run on the same layout also passes
   ============ ================================================================ ========

The verdicts::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rangiroa: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
   SIGNOFF PASS rangiroa: 31 passed; not applicable: frozen, rebuilt, faults          (--release)

Own checks
----------

.. table:: Own checks of run r15

   ==================== ============================================================ ======
   check                result                                                       state
   ==================== ============================================================ ======
   floorplan, chains    every item passes; 1,347 to 1,348 flops a chain, 7,096 of    pass
                        7,096 scan flops on the chains
   scan shift           eight chains through both final netlists                     pass
   four-state reset     no control output unknown, final netlists                    pass
   memory BIST          10,267 cycles; maps 0x0008 and 0x0200 for the planted faults pass
   scan capture         8 patterns, no unloaded bit differs and none is unknown;     pass
                        slow and fast SDF, 2 patterns each, the same; 4,276 to
                        4,549 flops toggle a capture
   TopMetal2 spacing    0 pairs                                                      pass
   flat timing          setup +0.173 ns (func and bist slow, frame buffer 0's BIST   pass
                        compare), hold +0.072 ns (fast), every corner and mode
   SRAM path slack      0.839 ns at worst (``corr`` bank 2 write)                    pass
   supply pad current   worst pad at 49.4% of its limit                              pass
   IR split             VDD 1.620% + 0.048%, VSS 1.027% + 0.041%                     pass
   clock report         both corners complete                                        pass
   ==================== ============================================================ ======

The target's verdict step
-------------------------

After the last check the target printed ``make signoff: 11630 s`` and
exited with status 2 instead of printing its verdict. Its last step listed
the failed steps with ``ls *.failed`` under the Makefile's ``-o pipefail``:
with no failed step the glob matched nothing, ``ls`` returned 2 and the
shell stopped. The passing branch of that step had never run, since runs
r12 and r13 each had a failed step.

Commit ad9dc57 moves the step into a target of its own,
``signoff-verdict``, which lists the marks with ``find``. On the r15 checks
folder it prints ``make signoff: every step passed``; with a planted
``sram-slack.failed`` mark it prints ``make signoff: failed: sram-slack``
and fails, and in a folder with no run it fails with ``no run in
build/checks``.

The verdict step reads no layout and no flow input, and the Makefile is not
among the stages' stamped inputs, so the layouts of a make run at ad9dc57
are those above.

Verdict rerun at ad9dc57
------------------------

``make signoff SIGNOFF_ARGS=--record`` ran again in the same clone at
ad9dc57, on the r15 build folder. The stages' stamps, which hash their
inputs' content, found every stage up to date, so no stage was rebuilt;
the target ran both sign-off runs and every own check again, and ended
with::

   make signoff: 4595 s
   make signoff: every step passed

Both sign-off runs passed again with the same figures (``runs/signoff.csv``
unchanged), and every own check passed with the same results as above. A
``make signoff`` from an empty folder at ad9dc57 has not been run; it
would rebuild the layouts above and differs from this run only in the
verdict step.
