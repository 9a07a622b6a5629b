r20: release 1.1 built by make signoff with the fixes of run r19
=================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone, with ``build/`` a
link to an empty folder under ``/var/cache`` and the flow's fixed 8
threads. The run was started three times in the same folder, each time at
a newer commit, and each later start redid only the stages whose inputs'
content had changed:

.. table:: Starts of make run r20

   ======== ======== ================================================================
   start    commit   what happened (start time after start 1)
   ======== ======== ================================================================
   1, 0:00  b6a6d22  ``corr`` built to GDS and views in 48 minutes (byte-identical
                     final netlist and DEF to run r19's margin build); the chip
                     reached its global route stage. Stopped by hand to take
                     ba8c0b1, the output port round found on run r19's data
                     meanwhile.
   2, 1:02  ba8c0b1  ``corr`` up to date. The chip from synthesis (its level
                     settings changed); it stopped in the global route stage on
                     GRT-0116 after the first repair's 121 hold buffers.
   3, 1:24  4f4c803  The chip from its global route stage. ``corr``'s sign-off,
                     which make starts each time, was stopped with starts 1 and
                     2 and passed at start 3. The chip's detailed route ended
                     with 0 violations; its first routed repair round (hold
                     margin 0.12 ns) did not converge and was stopped at 2:49
                     in its 18th iteration (227 violations).
   ======== ======== ================================================================

So this is not a make run from a clean checkout at one commit: ``corr``
was built at b6a6d22 and the chip at 4f4c803. ``corr``'s inputs are the
same at every commit up to e2357e0 (its stages were up to date by content
at each start).

The chip was then finished by hand from the main detailed route's database
(``drt_routed.odb`` of start 3) in a folder of its own, each step with the
flow recipe's command line and the scripts of 4f4c803, with the routed
repair's hold margin at 0.08 ns (``ECO_HOLD_MARGIN=0.08``, which commit
e2357e0 makes the flow's setting again): the first round at 7 threads, the
rest at the flow's 8, then fill, final and GDS by ``make``. The first
round's thread count differs from the flow's, so a make run at e2357e0
will not give this layout exactly. Beside it, the same first round at 0.12
ns ran in another folder up to 8 iterations for its violation report:

.. table:: The chip's first routed repair round at two hold margins

   ========================= ======================= =======================
   figure                    0.12 ns                 0.08 ns
   ========================= ======================= =======================
   hold buffers              112                     28
   nets rerouted             1,004                   615
   violations, iteration 0   7,127                   4,446
   violations, iteration 3   262                     4
   violations, iteration 8   203                     0 at iteration 4
   at the round's end        374, after 2 antenna    0, after 2 antenna
                             rounds                  rounds
   ========================= ======================= =======================

At 0.12 ns, 352 of the 374 were Metal4 shorts with VDD or VSS and 20
Metal4 spacing violations, at x 1,900 to 2,200 um and y 1,000 to 1,300 um:
the SRAM inputs of frame buffers 4 and 5, where the new hold buffers' nets
could only pass over the SRAMs' Metal4 supply pins.

The hand-finished chip then went through the second round (7 hold
buffers, 1 driver buffered, 285 nets rerouted; 2,259 violations after the
first iteration, 15 from the 9th to the 14th, 0 after the 36th, then one
antenna round, 0), and stopped in the third: 4 hold buffers, 3 drivers
buffered, 291 nets rerouted, and 4,045, 1,070, 952, 738, 683, 654, 614,
603, 568 and 565 violations in its first ten iterations. It was stopped
there (1 h 08 min after the hand finish began), since neither it nor the
sign-off after it could end before this session's landing. No chip of
run r20 reached fill, GDS or sign-off.

The third round's input database, rerouted once more in a folder of its own
at 7 threads for 6 iterations without antenna rounds, took the same path
(4,045, 1,070, 952, 738, 683, 654, 614) and reported its 614 violations:
527 Metal4 shorts and 47 Metal4 spacing violations, 25 Metal5 shorts, 10
Metal5 spacing and 5 Via4 cut spacing, 548 of them against VDD or VSS, all
at x 1,800 to 2,100 um and y 400 to 700 um, over the SRAMs of frame
buffers 0 and 1, on nets of those frame buffers and on new repair nets. In
both stalled rounds the repair's rerouted nets were taken over an SRAM's
Metal4 supply pins, which the router can only leave by detours through
full channels. Those nets were rerouted because the legalization after
the repair shifted neighbouring cells in the full SRAM pin channels, and
every net on a moved cell loses its wires: 291 nets for 11 new cells.

Fix (commit a49c75d, ``eco.tcl``): the routed repair locks every cell
that its steps left unchanged while it legalizes the new and resized ones.
The same third-round input, rerouted with it (14 threads, a test folder):
32,435 cells held, 51 nets rerouted in place of 291, violations 544, 19,
12, 1, 1, 0 by the 5th iteration, one antenna round, 0 violations, about
10 minutes. The fix is not yet built through a whole chip. It applies to
``corr``'s routed repair as well, whose signed-off layout above was built
without it.

Causes and fixes
----------------

- ``corr``'s clock pin slew at the chip (commit b6a6d22). The clock-slew
  round of the chip's routed repair gives a register whose clock pin is
  over 150 ps a buffer of its own, placed at the register's origin. For
  ``corr`` that origin lies 1,650 um from its clock pin (east edge), and in
  run r19 its ``buf_4`` drove 430 fF of wire to the pin: 0.78 ns of slew at
  the fast corner, far outside the slew at which ``corr``'s view is
  written, which made the paths into ``corr`` read 0.115 ns of hold less
  flat than with the view, and put the chip's worst hold at sign-off at
  ``corr``'s inputs (+0.031 ns). A block's buffer now stands outside its
  edge level with its clock pin (run r19's final database, the round at
  the typical corner: ``corr``'s pin at 0.964 ns, its buffer placed 25 um
  east of the pin).
- Hold margin of the chip's routed repair 0.08 to 0.12 ns (b6a6d22): flat
  timing reads the kit's Liberty, 0.039 ns below sign-off's on the worst
  path into ``corr`` in run r19. Taken back in e2357e0 (see below).
- Output port window (ba8c0b1). See below.
- Congested incremental global route at the chip's global route stage
  (4f4c803): as the routed repair since 115264e, the stage's incremental
  routes and antenna repair now finish with congestion (GRT-0115, a
  warning) and leave the gcells to the detailed router, whose violations
  still stop the flow. With ``corr``'s final views (2 cells resized since
  run r19), the first repair's 121 hold buffers left the incremental route
  congested where run r19's had not been. The stage wrote no congestion
  report for the incremental route.

Output port window
------------------

In run r19 the output port's setup fell below release 1.0's at every
corner (slow +2.868 against +3.310 ns) while its hold rose above it. The
cause: the placement-stage hold repair at the slow corner gave all 18
outputs a ``dlygate4sd3_1`` in front of the pad (``port_hold_func_slow_*``,
0.72 to 0.83 ns at the slow corner). It read hold -0.4 ns there because the
placement estimate of the net from the ``out_clk`` divider's buffer to its
pad gave 0.6 ns of wire delay and 1.5 ns of slew at the pad input
(``u_pad_out_clk`` 5.665 ns against 4.61 ns at sign-off); at sign-off the
same ports had +1.639 ns of hold. Release 1.0 had no such cells.

On run r19's final database, each of the 18 cells in turn replaced by a
smaller delay cell or a buffer, one corner a session: no single cell puts
every port over both of release 1.0's figures at all three corners, since
the window is only 12 to 18 ps wider than release 1.0's and a cell's delay
at the slow corner is 2.4 times that at the fast corner, where the shift
needed is 4.6 to 5.7 times. Per port, 17 of the 18 have a cell that meets
both; ``out_data[13]`` has none (-0.007 ns at the fast corner's hold with
``dlygate4sd2_1``). With the buffer in front of the delay cell (it drives
the delay cell alone) sized or made a delay cell too, every port has a
pair, and the new last round of the routed repair (``port_window.tcl``
and the step ``port``) picks for each port the pair whose worst margin over
the six figures is largest. On run r19's routed database the round changed
32 cells, rerouted 50 nets with 0 violations, and the flow's timing on the
new wires read::

   corner  output setup  output hold   release 1.0
   slow    +3.315        +1.422        +3.310 / +1.134
   typ     +4.002        +1.160        +3.953 / +1.006
   fast    +4.340        +1.086        +4.213 / +1.064

The flow's timing read the r19 ports within 1 ps of sign-off (hold
+1.6386 against +1.6387 ns at the slow corner) on an extraction of the
routed database with sign-off's Liberty.

``corr``
--------

``corr``'s sign-off of start 3 passed and was recorded, and a ``--release`` run on the same layout
passes::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

Worst slack per mode and corner (``scripts/slack_table.py``)::

   mode   corner                      setup      recovery          hold       removal  output setup   output hold
   func   fast_1p32V_m40C            +2.698        +4.071        +0.196        +0.477        +2.672        +0.195
   func   slow_1p08V_125C            +1.037        +3.090        +0.562        +1.069        +1.720        +0.773
   func   typ_1p20V_25C              +2.388        +3.719        +0.338        +0.689        +2.328        +0.397
   shift  fast_1p32V_m40C           +42.925       +46.560        +0.196        +0.477       +45.161        +0.195
   shift  slow_1p08V_125C           +38.183       +45.579        +0.562        +1.069       +44.209        +0.773
   shift  typ_1p20V_25C             +41.188       +46.207        +0.338        +0.689       +44.817        +0.397

The bist mode gives the func mode's figures. Release 1.1's floors for
``corr`` (functional setup +0.90 ns, reset recovery +0.90 ns, hold +0.183
ns) are met. Power 72.107 mW, 39,947 decaps (25,508 ``decap_8``, 14,439
``decap_4``, 1,164 pF), 613 SRAM diodes.

Not a release
-------------

``corr`` is signed off and passes ``--release`` with every release 1.1
floor of its own met. The chip has no layout of this run's flow; the
routed repair's stall over the SRAMs' Metal4 supply pins has a fix that
routed the stalled round clean (above) but has not been built through.
Release 1.1 needs one ``make signoff`` from an empty folder at one commit
with it.
