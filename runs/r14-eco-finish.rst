r14: the chip's last routed repair rounds
=========================================

Run r14 takes the routed database of run r13 through the rounds that
commit 7d82916 adds to the chip's routed repair, and signs the result off.
The three new rounds were run by hand in a copy of r13's build folder, each
with the command line of the ``drt`` recipe at 7d82916 (the scripts of that
commit, ``LEVEL_HOOKS`` pointing at its ``hooks.tcl``). Rounds 1 and 2 are
r13's own. A ``make signoff`` from an empty folder at 7d82916 runs the same
rounds in the same order at the same thread count; it has not been run.

Rounds
------

.. table:: Routed repair rounds, flow's own extraction

   ================== ============ ======== ======== ============================================
   round              corners      setup ns hold ns  changes
   ================== ============ ======== ======== ============================================
   1 (r13)            slow, fast   -1.792   -0.004   36 upsized, 5 buffered, 5 resized for setup,
                                                     28 hold buffers, 647 nets rerouted
   2 (r13)            slow, fast   +0.058   -0.203   10 upsized, 2 buffered, 49 hold buffers, 620
                                                     nets rerouted
   3                  slow, fast   +0.050   -0.018   12 upsized, 2 buffered, 6 hold buffers, 204
                                                     nets rerouted
   clock              slow, fast   +0.055   +0.083   2 registers given a clock buffer, 7 nets
   setup (0.25 ns)    slow, fast   +0.055   +0.083   2 cells resized, 1 pin swap, 6 nets
   hold               fast         +2.106   -0.019   1 hold buffer, 1 net
   ================== ============ ======== ======== ============================================

Setup and hold are read at the start of each round, before its changes.
The fast-only session is the first to see the ``out_div`` hold miss
(-0.019 ns), which the two-corner sessions time with the slow corner's
clock latency. Its setup figure is the fast corner's.

The clock step buffered exactly the two registers that sign-off had
flagged::

   eco: gen_frame[6].u_frame_buffer/read_data_q[19]_reg clock pin at 0.363 ns, buffered
   eco: gen_frame[6].u_frame_buffer/u_collar.sram_bist_en_reg clock pin at 0.250 ns, buffered

Its threshold is the clock slew limit (150 ps, typical corner) applied at
the slow corner as well, so that it can only pick more registers than
sign-off flags.

The setup round sizes to 0.25 ns on sign-off's Liberty. Only two
endpoints were under it, one of them frame buffer 0's BIST compare path,
which read -0.058 ns in the flow's report on the kit's Liberty after the
clock round and +0.173 ns after the setup round (worst endpoint of the
report, slow corner).

Two intermediate layouts were signed off on the way, and both runs were
stopped once the layout after them was ready:

.. table:: Sign-off of the intermediate layouts

   ============================ ================================================= =================
   layout                       result                                            stopped at
   ============================ ================================================= =================
   r13 with round 3             electrical passes; hold -0.019 ns into out_div;   DRC
                                clock slew 307 ps on two registers
   r13 with round 3, clock and  slack, electrical and clocks pass; the flow's     DRC
   hold rounds (no setup round) kit-Liberty report -0.058 ns on the compare path
   ============================ ================================================= =================

Sign-off
--------

.. table:: Sign-off of run r14

   ============ ================================================================ ========
   level        result                                                           verdict
   ============ ================================================================ ========
   chip         every check passes: setup +0.279 ns, hold +0.083 ns in every     PASS
                mode and corner, electrical and clock slew within their limits,
                DRC 0 (3,283 s), LVS, gate simulation 22 of 22, mutants, IR
                1.620% VDD and 1.027% VSS, power 166.1 mW; recorded with
                ``--record``; a ``--release`` run on the same layout also passes
   ``corr``     run r13's layout and its sign-off (PASS, and PASS with           PASS
                ``--release``)
   ============ ================================================================ ========

The verdicts::

   SIGNOFF PASS rangiroa: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rangiroa: 31 passed; not applicable: frozen, rebuilt, faults      (--release)
   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults  (--release, r13)

The ``--release`` runs compare their figures with ``runs/signoff.csv``; the
chip's was started a few minutes after the recorded run, so that the
record it read was the one of this layout.

Own checks
----------

.. table:: Own checks on the layouts of run r14

   ==================== ============================================================ ======
   check                result                                                       state
   ==================== ============================================================ ======
   floorplan, chains    L 46.06%, ``corr`` 45.81%; 1,347 to 1,348 flops a chain      pass
   scan shift           eight chains through both final netlists                     pass
   four-state reset     no control output unknown, final netlists                    pass
   memory BIST          10,267 cycles; maps 0x0008 and 0x0200 for the planted faults pass
   scan capture         8 patterns, no unloaded bit differs and none is unknown;     pass
                        slow and fast SDF, 2 patterns each, the same (1,778 s and
                        1,737 s side by side); 4,276 to 4,549 flops toggle a capture
   TopMetal2 spacing    0 pairs                                                      pass
   flat timing          setup +0.173 ns (func and bist slow, frame buffer 0's BIST   pass
                        compare), hold +0.072 ns (fast), every corner and mode
   SRAM path slack      writes 0.839 ns and more, reads 0.844 ns, BIST writes 1.639  pass
                        ns, BIST compares 0.173 ns (0 needed)
   supply pad current   worst pad at 49.4% of its limit                              pass
   IR split             VDD 1.620% + 0.048%, VSS 1.027% + 0.041%                     pass
   clock report         both corners complete                                        pass
   ==================== ============================================================ ======

The hand-off views of runs r14 (chip) and r13 (``corr``) were built with
``make views`` (24 views, listed with their sha256 in the manifest).
