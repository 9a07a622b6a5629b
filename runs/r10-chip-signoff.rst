r10: chip sign-off of the r08 layout
====================================

The chip of run r08 (frame buffer port registers, no fences, the pad ring
corners redrawn, the ``test_mode`` tree, shift-mode hold repair and the
routed repair on sign-off's standard-cell Liberty) went through a full
``signoff run``. The run started while ``corr``'s record run (r09) was
emptying ``build/signoff/corr``, so the chip's ``lvs`` and ``levels`` could
not find a signed ``corr``; they were run again on their own once ``corr``
had passed (``--only lvs,levels``, own output folder).

Timing
------

Setup misses at the slow corner, func and bist mode alike::

   gen_frame[3].u_frame_buffer/u_sram_clock_gate.u_cell/GATE   -1.5341
   gen_frame[3].u_frame_buffer/u_sram.u_macro/A_BIST_MEN       -1.1133

Every other path meets its constraint; the next worst at the slow corner
has +0.130 ns, and hold is met at every corner in every mode (fast
shift +0.070 ns). The frame buffer paths of run r07 (lane reads into the
streamer, the router's write strobe) now start or end at a port register
and have over 1 ns to spare.

Both misses run through one net of frame buffer 3's collar::

   u_collar.enable_early_reg/Q (sdfrbpq_2)            0.465   4.210
   _855_/Y (nand3_1)      410 fF   5.515 slew         4.208   8.418
   _856_/Y (a21oi_1)                                  2.852  11.270
   _867_/Y (nand2b_2)                                 0.625  11.896
   u_sram_clock_gate.u_cell/GATE                             11.896

The ``nand3_1`` drives 410 fF of routed wire, and the clock gate's clock is
taken 1.94 ns before the launching register's at the end of its branch, the
most skew of any of the 100 worst ``clk`` setup paths (clock report below).
The routed repair could not mend it: the kit has no stronger ``nand3`` to
upsize to, and its setup repair may only size, since buffering along the
stored global routes stopped on this very net (RSZ-0074). A buffer on the
net, placed by hand in the routed-database repair, is the next step.

Electrical
----------

Besides the frame buffer 3 net (5.5 ns of slew), the electrical reports of
the run show seven read-register outputs at the macro pins over their
300 fF limit (up to 353 fF), about ten buffers and lane selects over the
fanout limit of 8 (up to 25), and a few SRAM input pins just over their
0.595 ns slew limit (up to 0.621 ns). The routed repair found 51 drivers
over a limit and could upsize 5; it has no buffering step, since
repair_design there works from wire-load estimates (run r09). A routed
repair that buffers on the extracted wires is the next step.

Clock trees
-----------

The project's clock report (``make clock-report``, sign-off netlists and
parasitics, flat) at the slow corner:

.. table:: Skew on the worst 100 paths of each clock, slow corner, ns

   ======== ====== ============================= ===================== ==========
   clock    check  skew min, median, max         paths it hurts, sum   CRPR sum
   ======== ====== ============================= ===================== ==========
   clk      setup  -1.942, -0.411, -0.008        100, 49.07            25.07
   clk      hold   +0.302, +0.503, +0.902        100, 52.16            31.52
   adc_clk  setup  -0.512, -0.504, -0.156        100, 40.26            12.45
   spi_sclk setup  -0.154, -0.149, -0.131        100, 14.54            10.22
   out_div  hold   +0.603, +1.929, +2.192        36, 60.25             13.82
   ======== ====== ============================= ===================== ==========

``clk`` reaches 10,477 sinks (``corr``'s included) at a median of 3.587 ns
(p1 3.110, p99 4.256); the pad takes 0.242 ns of it (6.7%). The tree is up
to 31 levels deep, almost all ``sg13g2_buf_16``: the root's long wires get
a buffer every 100 um (``CTS_BUF_DISTANCE``), and the leaves are clusters of
at most 8. Skew costs setup on every one of the 100 worst paths (49 ns in
all), but only the two frame buffer 3 endpoints miss, and there the clock
gate's early clock is inherent to gating; the net above is the fix. The
fast-corner half of the report stopped on a count mismatch in the script
(254 paths reported, 255 found for ``adc_clk`` hold), a miss of the script
itself that is listed in the verification notes.

Own checks
----------

.. table:: Own checks on the layouts of runs r08 and r09

   ==================== ============================================================ ======
   check                result                                                       state
   ==================== ============================================================ ======
   floorplan, chains    L 46.05%, ``corr`` 45.81%; 1,347 to 1,348 flops a chain      pass
   scan shift           eight chains shifted through both final netlists             pass
   four-state reset     no control output unknown, final netlists                    pass
   memory BIST          10,267 cycles on the final netlists; faults in frame buffer  pass
                        3 and history bank 1 give maps 0x0008 and 0x0200
   flat timing          setup -1.578 ns (the two endpoints above, func and bist      fail
                        slow); hold +0.024 ns at worst (func fast), inside ``corr``
                        and across its edge positive at every corner
   SRAM path slack      reads 1.21 to 1.37 ns; frame buffer 3 BIST write -1.166 ns   fail
                        (the path above); ``corr`` bank 0 write 0.208 ns
   scan capture         8 patterns at 20 MHz without delays, no unloaded bit differs pass
                        from the pre-scan netlists; 4,320 to 4,480 flops toggle a
                        capture, 9,224 of 10,779 at least once; scan_en check passes
   TopMetal2 spacing    0 pairs                                                      pass
   clock report         slow corner complete; fast corner stopped on the script's    fail
                        own path count
   ==================== ============================================================ ======

The flat hold figure answers run r07's -0.026 ns inside ``corr``: its SRAM
data inputs now keep their margin flat as well. The write slack of
``corr``'s bank 0 fell from 1.205 ns to 0.208 ns because the routed hold
repair's buffers at 0.2 ns of margin sit on those paths.
