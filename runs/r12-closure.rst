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
