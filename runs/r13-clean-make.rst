r13: make signoff from a clean checkout
=======================================

Run r12 left three misses: two chip port registers just over their 300 fF
limit, ``corr``'s history bank 0 ``A_ADDR[6]`` write at 0.232 ns of SRAM
slack, and 48 unknown bits in the scan capture check. This run fixes each
at its cause and then runs ``make signoff SIGNOFF_ARGS=--record`` once,
without restarts, in a clean clone at commit edd99a7 whose ``build/`` is a
link to an empty folder under ``/var/cache``.

Causes and fixes
----------------

Electrical margin. The routed repair judged a pin over its limit only when
it was over it, and the routing of the last round moved wires after that
check. A pin within 5% of its slew or capacitance limit
(``ECO_ELECTRICAL_MARGIN``) now counts as over it, at both levels. The
check reads ``report_check_types`` at four digits, since its default two
digits rounded 0.57 ns against 0.6 ns to a slack of 0.03 ns.

SRAM write margin. ``corr``'s routed repair times with sign-off's copy of
the standard-cell Liberty (revision 0.1.3), and the SRAM slack check with
the kit's (0.1.4), which gave the r12 path 0.145 ns less. The repair's
setup margin is now 0.5 ns. In this run it brought 39 endpoints from
0.276 ns to 0.572 ns with three cells resized::

   final |  0 |  3 |  0 |  0 |  0 | +0.0% | 0.572 | -17.6 | 0.0 | 0 | g_lane\[0\].u_lane.xi_cr\[4\]_reg/RESET_B

Scan capture. The 48 unknown bits were 16 flops, frame buffer 5's read-data
port registers (the check counts by hex digit). The capture bench never
pulsed ``rst_n``, so the first load shifted unknown flops into the macros'
enables and data while test mode kept the macros clocked. A write-through
left an unknown lane in the macro's output register, and the port
registers captured it. The bench now holds ``rst_n`` low for 400 ns before
the first load, as the tester sequence allows. On the r12 netlists, 8
patterns then give 0 unknown bits and 0 mismatches, and a new planted fault
(an unknown macro lane at capture, ``--plant unknown``) gives 112 unknown
bits and fails the check.

Run time. The slow and fast SDF simulations of the scan capture check now
run side by side, and the checks that read the chip's sign-off run start as
soon as it ends.

The make run
------------

``corr`` took 26 minutes from synthesis to GDS and signed off while the
chip was built. The chip reached GDS about two hours after the start.

.. table:: Sign-off of run r13

   ============ ================================================================ ========
   level        result                                                           verdict
   ============ ================================================================ ========
   ``corr``     every check passes; setup +0.513 ns, hold +0.183 ns, power       PASS
                87.7 mW, DRC 0, LVS pass; recorded; a ``--release`` run on the
                same layout also passes
   chip         electrical, slack (hold) and clock slew fail; the rest below     FAIL
   ============ ================================================================ ========

The chip's misses, all from its routed repair::

   fail slew/func/slow_1p08V_125C: 14 pins over; worst gen_frame[3].u_frame_buffer/_870_/B1 3.694 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst gen_frame[3].u_frame_buffer/_531_/Y 396 fF (at most 300),
        place9076/X 628.6 fF (at most 600)
   fail hold/func/fast_1p32V_m40C: -0.018828 ns, u_frame_streamer.stage_frame_reg/Q to u_frame_streamer.out_frame_reg/D
   fail slew/func/typ_1p20V_25C: 307.32 ps (at most 150), gen_frame[6].u_frame_buffer/read_data_q[19]_reg/CLK; 2 of 7096 pins over

- The repair's second round started from -0.203 ns of hold, which the
  first round's rerouting had left, inserted 49 hold buffers and rerouted
  620 nets. No round came after it, and one frame buffer 3 net came out
  with 396 fF of wire.
- Clock tree synthesis hung 32 registers on nets that also drive clock
  buffers. Two of them in frame buffer 6, 645 um and 478 um from their
  driver, had 307 ps and 205 ps of clock slew at the typical corner.
- The hold miss is into ``out_frame_reg``, clocked by the generated clock
  ``out_div``. The clock tree stage repairs those paths one corner at a
  time because they are timed right only with one corner loaded; the
  routed repair loads both, and its rounds saw no miss there.

The fixes are in run r14.

The make run ended after 12,150 s (3 h 23 min) with::

   make signoff: failed: flat-timing signoff_rangiroa sram-slack

.. table:: Own checks of run r13

   ==================== ============================================================ ======
   check                result                                                       state
   ==================== ============================================================ ======
   floorplan, chains    every item passes; 1,347 to 1,348 flops a chain              pass
   scan shift           eight chains through both final netlists                     pass
   four-state reset     no control output unknown, final netlists                    pass
   memory BIST          10,267 cycles; maps 0x0008 and 0x0200 for the planted faults pass
   scan capture         8 patterns, no unloaded bit differs and none is unknown;     pass
                        slow and fast SDF, 2 patterns each, the same; 4,276 to
                        4,549 flops toggle a capture, 9,298 of 10,779 at least once
   TopMetal2 spacing    0 pairs                                                      pass
   flat timing          setup -0.063 ns (frame buffer 0 BIST compare into its        fail
                        collar's fail register), hold -0.042 ns (the ``out_div``
                        path above)
   SRAM path slack      ``corr`` bank 0 ``A_ADDR[6]`` 0.851 ns (was 0.232 ns);       fail
                        frame buffer 0 BIST compare -0.063 ns
   supply pad current   worst pad at 49.4% of its limit                              pass
   IR split             VDD 1.620% + 0.048%, VSS 0.960% + 0.041%                     pass
   clock report         both corners complete                                        pass
   ==================== ============================================================ ======

The frame buffer 0 compare path reads -0.063 ns with the kit's standard-cell
Liberty and met timing at sign-off, whose copy of that Liberty is older.
The routed repair had left it at +0.033 ns on sign-off's copy, under its
0.05 ns margin. Run r14 adds a sizing round for it.
