r12: closure rebuild of both levels
===================================

Run r10 left the chip with two setup misses on one frame buffer 3 net and
with electrical misses; run r11 added a Metal3 density window over
``corr`` and a ``corr`` assertion that fired in the chip's gate simulation.
This run fixes each at its cause and builds both levels again with
``make signoff``.

Causes and fixes
----------------

Frame buffer 3 collar net. The ``nand3_1`` of run r10 drove a net whose
global route, made after hold repair, went east along the channel, over
frame buffers 3 and 4 on Metal5 and back west into the next channel, to a
``nor3`` placed beside ``check_macro_reg``. Placement saw 95 fF and global
routing 4.4 ns of slew, but the stage's only electrical repair ran before
hold repair and the incremental route that sent the net round. The chip's
global-route stage (``flow/rangiroa/grt_repair.tcl``) now repeats
repair_design on the final global routes, up to three rounds with
antenna repair after each, with ``test_mode`` freed so that the gates it
holds constant are repaired too.

Electrical misses after routing. The routed repair looked cells up in the
database by their timing names, which lack the database's escapes for
brackets, so it upsized only 3 of 55 drivers over a limit and missed every
frame buffer cell. With the lookup fixed it upsized 26. The rest were the
frame buffers' ``a22oi_1`` read muxes, which the kit has in one size: a new
step, ``buffer``, puts a buffer beside each driver still over a limit and
gives it all the loads. Nets that the repair reroutes can take detours of
their own through the channels, and a round's hold buffers are judged only
in the next round, so the chip repairs twice.

``corr``'s SRAM write slack. The routed hold repair (0.2 ns margin) put a
delay cell on history bank 0's ``A_ADDR[6]`` path, leaving 0.208 ns of the
0.3 ns that SRAM paths need. ``corr``'s routed repair now sizes for setup
after hold, with 0.35 ns of margin.

Metal3 density over ``corr`` and the ``corr_hist`` assertion: run r11.
The assertion guard first went into the RTL under ``SYNTHESIS``; ``corr``'s
sign-off in this run failed its design check on it (rtl/tool_switches),
and the guard moved to the chip bench.

Trial at global route and after the routed repair
-------------------------------------------------

The chip was first built with the new global-route stage against the r09
``corr`` views, and its routed database was used to try the routed repair.
Figures are the flow's own, slow corner with extracted wires.

.. table:: Chip trial, slow corner

   ================================== ========= ========= ======================================
   step                               setup ns  hold ns   electrical misses (pads left out)
   ================================== ========= ========= ======================================
   r08, global route                  -0.450    -0.172    FB3 net 4.39 ns slew
   trial, global route                +0.172    +0.080    none (rounds: 28, 10, 0 pins)
   trial, routed, before repair       -1.450    -0.060    55 drivers over a limit
   repair as in r10 (3 upsized)       -0.110    +0.217    20 slew, 17 capacitance
   lookup fixed (26 upsized)          -0.171    +0.218    13 slew, 2 capacitance
   with buffering (7 buffered)        -0.108    +0.218    10 SRAM input slews (to 1.45 ns), 3 cap.
   second round (5 upsized, 2 buf.)   +0.063    +0.217    one pin at its 300 fF limit
   ================================== ========= ========= ======================================

Fanout misses in the flow's report count antenna diodes as loads, which
sign-off does not; sign-off's fanout check passed in run r10.

Global-route stage, chip trial::

   grt: round 1, 28 pins over a slew, capacitance or fanout limit
   grt: round 2, 10 pins over a slew, capacitance or fanout limit
   grt: round 3, 0 pins over a slew, capacitance or fanout limit

The first chip built against the new ``corr`` views stopped at global
route: a hold buffer in a full frame buffer channel found no site within
the displacement limit (DPL-0036). The chip's legalization now tries once
more with three times the limit.

The make run
------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone whose
``build/`` linked to an empty folder under ``/var/cache``. It started at
commit 91a6a51 and was restarted four times as fixes landed: 1dd9e5c (the
chip's buffering step), b5857f6 (the ``.PHONY`` rule that kept the logged
targets from running), 214b083 (the chip's legalization at global route)
and edfb169 (the assertion guard). Each restart reran only the stages whose inputs had
changed in content: ``corr`` was built once, from the empty folder at
91a6a51, with inputs that produce the same netlist and layout at edfb169;
the chip was built from synthesis at 1dd9e5c and b5857f6 and from global
route on at 214b083. The run took from 13:53 to about 18:30, with the
failed attempts. The last restart, at edfb169, found both layouts up to date and
ran the two sign-off runs and the own checks. A single run without
restarts has not been made.

.. table:: Sign-off of run r12

   ============ ================================================================ ========
   level        result                                                           verdict
   ============ ================================================================ ========
   ``corr``     every check passes; setup +0.413 ns, hold +0.183 ns, power       PASS
                87.7 mW, IR 0.048%, DRC 0, LVS pass; recorded
   chip         timing met in every mode and corner (setup +0.204 ns, hold       FAIL
                +0.081 ns); DRC 0 markers, LVS, gate simulation (22 of 22),
                mutants, IR (VDD 1.617%), power 165.8 mW pass; electrical open
                on two pins; slack, drc and record fail only because their
                pending rows excused nothing
   ============ ================================================================ ========

The electrical item, slow corner, every mode::

   fail capacitance/func/slow_1p08V_125C: 2 pins over;
        gen_frame[1].u_frame_buffer/read_data_q[15]_reg/Q 303.4 fF (at most 300),
        gen_frame[0].u_frame_buffer/read_data_q[27]_reg/Q 301.3 fF (at most 300)

Both are ``sdfrbpq_1`` port registers. The routed repair judges a pin at
its limit exactly, and the nets that its second round rerouted coupled
these two just over it. A margin in the repair's check is the fix; it was
not built in this run. The stale pending rows are removed, so the next run
of the same layout reads OPEN on electrical alone.

The routed repair's second round on the chip (``eco2.log``)::

   worst slack max -0.430
   eco: 23 drivers over a slew or capacitance limit, 0 upsized
   eco: 23 drivers still over a slew or capacitance limit, 0 buffered
   [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT

The 23 drivers are pad cells, whose board-side pins sign-off does not
judge. The repair's count of rerouted nets reads 0 in this round although
seven cells were resized: their wires were already gone when the count was
taken, and detailed routing routed them again (LVS passes).

Own checks
----------

.. table:: Own checks on the layouts of run r12

   ==================== ============================================================ ======
   check                result                                                       state
   ==================== ============================================================ ======
   floorplan, chains    L 46.05%, ``corr`` 45.81%; 1,347 to 1,348 flops a chain      pass
   scan shift           eight chains shifted through both final netlists             pass
   four-state reset     no control output unknown, final netlists                    pass
   memory BIST          10,267 cycles; faults in frame buffer 3 and history bank 1   pass
                        give maps 0x0008 and 0x0200
   flat timing          setup +0.034 ns (func and bist slow, a spectrum power        pass
                        register), hold +0.065 ns (fast), every corner and mode
   SRAM path slack      reads 1.25 to 1.40 ns, writes 0.83 ns and more, BIST writes  fail
                        1.62 ns and more, except ``corr`` bank 0 ``A_ADDR[6]`` at
                        0.232 ns (the repair saw 0.377 ns with sign-off's Liberty)
   scan capture         no unloaded bit differs without delays (8 patterns) or with  fail
                        the slow- and fast-corner SDF (2 patterns each); 4,315 to
                        4,601 flops toggle a capture; 48 bits of the pre-scan
                        reference's first pattern are unknown
   TopMetal2 spacing    0 pairs                                                      pass
   supply pad current   worst pad at 49.4% of its DC limit                           pass
   IR split             VDD 1.617% + 0.048%, VSS 0.926% + 0.041%, within 2%, 1%, 3%  pass
   clock report         both corners complete                                        pass
   ==================== ============================================================ ======

The scan capture check compares each unloaded bit with the capture of the
pre-scan netlists from the same loaded state. In run r12 the reference
simulation left 12 hexadecimal digits (48 flops) of its first pattern
unknown, and none in the seven others; the check counts an unknown bit as a
failure, in the run without delays and in both SDF runs, since all three
compare with that reference. In run r10 the same check found none. The
chains of the new layout run through the flops in another order, so the
random loaded states differ; which state leaves those flops unknown was not
found in this session.

``make signoff`` reported, after 7,828 s from its last restart::

   make signoff: failed: final-scan-capture signoff_rangiroa sram-slack

Flat setup (+0.034 ns) is below the chip's sign-off figure (+0.204 ns)
because the flat check reads the kit's standard-cell Liberty and sign-off
the flow platform's earlier copy.
