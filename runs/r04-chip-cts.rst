r04: chip clock tree, first attempts
====================================

The chip was taken from placement, now around the routed ``corr`` views,
into the clock tree. Three attempts failed, and the chip has no routing yet.

Attempts
--------

.. table:: Clock tree attempts

   ======= ================== =============== ============ =============== =====================
   attempt stage reached      setup WNS ns    TNS ns       hold WNS ns     hold buffers
   ======= ================== =============== ============ =============== =====================
   0       tree build         stopped         n/a          n/a             0
   1       tree and repair    -2.919          -307.5       -37.321 (fast)  2,706
   2       tree and repair    stopped         n/a          n/a             5,666 (RSZ-0060)
   ======= ================== =============== ============ =============== =====================

- Attempt 0 stopped with ODB-0372: the tree builder tried to disconnect the
  ``clk`` pad's board-side net, which is dont_touch. The flow now moves each
  port clock to its pad's core-side pin for the build and reads the SDC
  again once the tree stands.
- Attempt 1 showed a -37.3 ns hold miss from ``scan_en`` to the SCE pin of an
  output register on ``out_div``::

     u_frame_streamer.out_data[8]_reg/SCE (sg13g2_sdfrbpq_2)
                                         -37.321   slack (VIOLATED)

  The flow's own six-cycle setup and five-cycle hold multicycle on the free
  scan enable was counted in ``out_div`` periods, and hold repair strung
  dozens of delay cells on the enable. The multicycle now applies to paths
  into ``clk`` only, and the enable's paths to other clocks are false in the
  flow, because in shift mode every register runs on ``clk``. Sign-off
  times the enable in shift mode at 50 ns, with no such exception.
- Attempt 2 ran out of hold buffers. The clock gates hang on the tree
  builder's macro tree (45 sinks, 4 to 5 levels), while the plain flops are
  on the register tree (2,974 sinks, 15 to 16 levels) behind 9 delay buffers
  that match the insertion delay that ``corr`` publishes. The flops behind
  the gates are clocked at about 1.57 ns and the plain flops at up to 4.36 ns
  at the slow corner, 2.79 ns apart, so hold repair needs thousands of
  buffers.

The output port, once clocks are propagated on the tree database, shows
+3.79 ns setup and +0.167 ns hold on ``out_data`` against ``out_clk``, so the
-0.90 ns of run r02 was the ideal-clock view that the record expected.

Next
----

The clock gates' clock pins must leave the macro tree before the build and
join the register tree after it, the treatment that SRAM clock pins get,
so that gated and plain flops see the same insertion. Only
then is hold repair judged again.
