r27: both levels rebuilt with the routed repair of commit d69585a
=================================================================

Run r26 laid out the RTL mends of commit d5985d6 and missed some of
release 1.1's floors (``corr`` hold, chip setup and hold, flat timing,
output port setup at the slow and typical corners). Commits ba802b6 and
d69585a change the routed repair of both levels from trials on r26's
routed databases: a last ``corr`` hold round on the kit's Liberty, a
``buf_8`` as the leaf of the chip's shared ``out_div`` divider, the chip's
setup round on the kit's Liberty at 0.35 ns and a step ``hold_pin`` ahead
of the chip's kit Liberty hold rounds. This run lays out both levels with
them and signs them off.

``make signoff SIGNOFF_ARGS=--record`` started at 05:54 UTC in a clean
clone at d69585a, with ``build/`` a link to an empty folder under
``/var/cache`` and the flow's fixed 8 threads.

``corr``
--------

``corr`` reached GDS at 06:46. Its routed repair rounds 1 and 2 ended with
0 routing violations, and the last round, on the kit's Liberty at the slow
and fast corners with 0.215 ns of hold margin and 1.0 ns of setup margin,
read 896 endpoints under the margin at the fast corner and inserted 881
``dlygate4sd3_1`` cells (the repair's own line counts 47 buffers)::

   [INFO RSZ-0046] Found 896 endpoints with hold violations.
       final |       1 |      47 |            0 |    +1.5% |   0.215 |   0.000 | g_lane[0].u_lane.xi_ci[9]_reg/SCD
   eco: 0 routing violations, 1 antenna rounds

Its sign-off (``--record``) passed::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures, from the run's ``report.json``::

   cell_area_um2=586599 wire_length_um=1.9348e+06 power_mw=73.126 clock_power_mw=8.283 setup_slack_ns=0.94993 hold_slack_ns=0.20623 ir_drop_pct=0.041

Worst slack per mode and corner (``scripts/slack_table.py``; bist as
func)::

   mode   corner                      setup      recovery          hold       removal  output setup   output hold
   func   fast_1p32V_m40C            +2.718        +4.035        +0.210        +0.472        +2.637        +0.206
   func   slow_1p08V_125C            +0.950        +2.987        +0.615        +1.060        +1.607        +0.809
   func   typ_1p20V_25C              +2.414        +3.657        +0.365        +0.682        +2.265        +0.414
   shift  fast_1p32V_m40C           +43.044       +46.523        +0.210        +0.472       +45.125        +0.206
   shift  slow_1p08V_125C           +38.256       +45.475        +0.615        +1.060       +44.096        +0.809
   shift  typ_1p20V_25C             +41.301       +46.145        +0.365        +0.682       +44.753        +0.414

``--release`` on the same layout, with its own output folder, after the
recording run::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. table:: ``corr`` against release 1.1 and run r26

   ============================ ============ ============ ============ ============
   figure                       floor        r24          r26          r27
   ============================ ============ ============ ============ ============
   functional setup, slow       +0.90 ns     +1.039 ns    +0.919 ns    +0.950 ns
   reset recovery, slow         +0.90 ns     +3.088 ns    +2.985 ns    +2.987 ns
   hold, fast                   +0.183 ns    +0.195 ns    +0.171 ns    +0.210 ns
   power                        reported     72.10 mW     72.36 mW     73.13 mW
   clock network power          11.61 mW     8.20 mW      8.27 mW      8.28 mW
   cell area                    reported     569,156 um2  572,193 um2  586,599 um2
   final utilization (own)      46% +- 3     48.56%       48.71%       49.45%
   ============================ ============ ============ ============ ============

Every sign-off floor of ``corr`` is met. The last hold round's 881 delay
cells add 14,386 um2 of cell area against run r26, whose RTL is the same;
power rose by 0.77 mW and utilization by 0.74 points. The
floorplan check of the final database reads 49.45%, 0.45 points over the
project's band of 46% +- 3 (at placement it reads as in run r26, within
the band). On the routed database before that round, on the kit's fast
Liberty, 8 endpoints were under +0.183 ns, 30 under +0.19 ns, 274 under
+0.2 ns and 896 under +0.215 ns, so a margin near 0.19 ns would have met
the hold floor with a few dozen cells. The trial that chose 0.215 ns
(commit d69585a) counted the repair's 47 buffers, not the cells.

Chip, first start
-----------------

The chip's detailed route ended at 07:43 with 0 violations. Its first
routed repair round split two clock buffers, upsized 45 drivers, buffered
9 drivers and 3 load pins and inserted 29 hold buffers, and 204 nets lost
their wires. The round's detailed route did not converge and the make run
stopped at 08:42::

   [INFO DRT-0199]   Number of violations = 9.
   eco: 9 routing violations, 2 antenna rounds
   Error: eco.tcl, 301 eco: 9 routing violations remain, see build/rangiroa/eco_drc.rpt

All nine are Metal5 shorts to ``VDD`` and ``VSS`` on the macro grid's
straps over the top edge of frame buffer 4 (y 1189.64 to 1203.64 um), on
three nets: ``gen_frame[1].u_frame_buffer/_414_``, 630 um from a
``nand2`` that the round upsized near frame buffer 1 to a gate in the
channel above frame buffer 4; ``gen_frame[4].u_frame_buffer/net9295``,
whose ``buf_2`` beside two of frame buffer 4's data pins was upsized and
moved 66 um by legalization; and ``eco_buffer_net_10``, a new buffer's
net. The round's incremental global route counts the other nets' first
guides as used, and in the full channel between frame buffers 4 and 5 it
gave these nets guides across the SRAM on Metal2 and Metal3, which the
macro blocks, for example::

   gen_frame\[4\].u_frame_buffer/net9295
   2376000 1188000 2419200 1195200 Metal3

The detailed router then reached the channel from over the macro on
Metal5, across its straps. Two trials on the failed database, at 4
threads each: rerouting the three nets on new incremental guides (once
as they were, once with Metal5 over the SRAMs given no capacity, which
the incremental route did not take up) left 5 shorts after 64 iterations
in both. A full global route of the three nets, in which the routed nets
keep their wires and take no capacity, gave guides inside the channel,
and the detailed router ended with 0 violations in its third iteration.

Commit a1ebfa4 adds this to the chip's flow (``ROUTING RETRY`` in
``flow/rangiroa/hooks.tcl``, ``ECO_ROUTE_RETRIES`` 2): when a detailed
route leaves violations, the signal nets in its report lose their wires,
get a global route of their own and are routed again.

Chip, second start
------------------

The same make target was started again at 15:51 in a new clone at
a1ebfa4 in the same folder. ``corr``'s stages and sign-off were kept,
since none of their inputs had changed. The chip's stages ran again from
synthesis, since ``hooks.tcl`` is among their inputs.

The second start reached the chip's first routed repair round at 16:36
in the same state as the first (the same repairs, 204 nets without
wires). Its detailed route again sat at 5 to 9 violations for 64
iterations, and the retry of a1ebfa4 then routed the three nets again
from a global route in the same session, twice::

   detailed route: retry 1, 3 nets with violations routed again: {gen_frame\[1\].u_frame_buffer/_414_} eco_buffer_net_10 {gen_frame\[4\].u_frame_buffer/net9295}
   [INFO GRT-0018] Total wirelength: 3405 um
   [INFO DRT-0199]   Number of violations = 5.

In the round's session the global route gave the three nets other guides
than in the trial's new session (3,405 um against 3,780 um), and both
retries ended with 5 shorts. The run was stopped at 17:26, before the
round's antenna rounds ended.

Commit eaec6ac replaces the retry: a round that ends with routing
violations falls back on ``flow/common/eco_reroute.tcl`` in a session of
its own, which does what the successful trial did, and the rounds'
detailed routes stop after 16 iterations (``ECO_DRT_END_ITERATION``),
since every detailed route of a converging round in runs r26 and r27
reached 0 within 5 iterations. The Makefile's ``ECO_ENV`` and
``ECO_RETRY`` leave ``corr``'s commands as they were, so ``corr`` was
not built again.

Chip, third start
-----------------

The make target was started a third time at 18:48 in the same clone,
pulled to eaec6ac. The chip's stages ran again from synthesis, since its
configuration file is among their inputs; its detailed route started at
19:06. Its first routed repair round reached the same repairs, and its
detailed route, stopped at 16 iterations, ended with 63 violations after
two antenna rounds. The fallback then routed the four nets of the report
again in a session of its own::

   eco reroute: 4 nets routed again: eco_buffer_net_10 {gen_frame\[1\].u_frame_buffer/_414_} net9073 {gen_frame\[4\].u_frame_buffer/net9295}
   [INFO DRT-0199]   Number of violations = 0.
   eco reroute: 0 routing violations, 0 antenna rounds

Rounds 2 and 3, the clock, setup and both hold rounds on the flow's
Liberty then ended with 0 routing violations each (round 2: 3 cells
upsized and 3 hold buffers; setup round: 7 cells upsized; hold round at
the slow and fast corners: 10 hold buffers). At 20:57, when this was
written, the kit Liberty hold rounds were running, so run r27 has no
chip layout, no chip sign-off and no own check yet. Run r26's layouts
stay the last complete pair.

Chip sign-off
-------------

The kit Liberty hold rounds and the output port round ended with 0
routing violations, the chip reached GDS at 21:16 and its sign-off
(``--record``) passed at 22:07; ``runs/signoff.csv`` takes its figures::

   SIGNOFF PASS rangiroa: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures (``report.json``): cell area 704,490 um2, wire 2.516 m, power
125.81 mW, setup +0.239 ns, hold +0.101 ns. Worst slack per mode and
corner (bist as func)::

   mode   corner                      setup      recovery          hold       removal  output setup   output hold
   func   fast_1p32V_m40C            +1.817        +4.120        +0.101        +0.157        +4.327        +0.936
   func   slow_1p08V_125C            +0.239        +3.672        +0.280        +0.539        +3.350        +1.058
   func   typ_1p20V_25C              +1.332        +4.002        +0.177        +0.292        +4.012        +0.929
   shift  fast_1p32V_m40C           +25.451       +28.864        +0.101        +4.139       +25.108        +2.653
   shift  slow_1p08V_125C           +19.128       +27.616        +0.280        +2.988       +18.343        +6.866
   shift  typ_1p20V_25C             +23.293       +28.425        +0.177        +3.725       +22.775        +4.034

Against release 1.1's floors: chip hold +0.101 ns meets +0.083, and
output port setup meets release 1.0's figures at every corner (+3.350,
+4.012, +4.327 ns against +3.310, +3.953, +4.213). Chip setup +0.239 ns
misses +0.279 (run r26: +0.242), and output port hold (+1.058, +0.929,
+0.936 ns) is under release 1.0's +1.134, +1.006 and +1.064 ns at every
corner; the worst paths were not read before this record was written.
The layout checks of the make run passed: floorplan, scan shift (8
chains of 1,351 to 1,352 flops), four-state reset, memory BIST (10,267
cycles; maps 0x0008 and 0x0200), scan capture and TopMetal2 spacing. The
checks after sign-off passed as well, and the make run ended at 22:18
with ``make signoff: every step passed`` (12,223 s from its third start,
exit status 0):

- flat timing: setup +0.043 ns (func slow, ``u_channelizer.stage3_i[0]``
  to ``comb1_i[24]``), hold +0.086 ns (func fast, frame buffer 6's BIST
  collar into its SRAM's ``A_BIST_DIN[61]``). No negative slack, but the
  setup misses release 1.1's flat floor of +0.173 ns (run r26: +0.160);
  the hold meets +0.072. The path was not analysed before this record.
- clock networks: ``corr`` 8.283 mW (647 cells), chip 10.422 mW (1,380
  cells), both within half of release 1.0's.
- IR: VDD 1.253% + 0.037%, VSS 0.644% + 0.041%; worst pad at 37.1% of its
  limit; SRAM slack, clock report and clock power pass.

The chip's ``--release`` run and the antenna probes were not run on this
layout before the session ended.
