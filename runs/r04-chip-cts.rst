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
- Attempt 2 ran out of hold buffers (RSZ-0060 after 5,666). The clock
  gates hang on the tree builder's macro tree (45 sinks, 4 to 5 levels),
  while the plain flops are on the register tree (2,974 sinks, 15 to 16
  levels) behind 9 delay buffers that match the insertion delay that
  ``corr`` publishes. The first reading of 2.8 ns between gated and plain
  flops was wrong: it set the fast corner's minimum (1.57 ns) against the
  slow corner's maximum (4.36 ns) in a session with both corners loaded.
  With one corner loaded, gated flops arrived at 3.34 to 4.36 ns and plain
  flops at 4.04 to 4.20 ns at the slow corner, about 0.9 ns of spread.

After attempt 1, with clocks propagated on the tree database, the output
port showed +3.79 ns setup and +0.167 ns hold on ``out_data``
against ``out_clk``, so the -0.90 ns of run r02 was the ideal-clock view.

Attempt 3: gates on the register tree
-------------------------------------

A chip-only step after the tree build moves each of the 48 clock gates'
clock pins from the macro tree to the register-tree net whose arrival best
matches the plain flops', and removes the macro-tree buffers left without
loads. Repair then finished, with 5,389 hold buffers.

.. table:: Slow-corner clock arrival of clk flops before repair

   =========== ============================ ============================
   flops       attempt 2                    attempt 3
   =========== ============================ ============================
   gated       3.34 to 4.36 ns, mean 4.00   3.80 to 4.47 ns, mean 4.29
   plain       4.04 to 4.20 ns, mean 4.20   4.05 to 4.22 ns, mean 4.23
   =========== ============================ ============================

The hold buffers are not caused by the gates. About 2,750 sit in the
channelizer, mostly on scan shift inputs, where repair pushes direct
flop-to-flop shift paths up to the 0.2 ns hold margin. The scan enable's
4,206 hold misses were fixed by 11 delay cells near its root.

.. table:: Slack at the clock tree stage, attempt 3 (placement parasitics)

   ============ ============ ============ ============ ============
   group        setup slow   hold slow    setup fast   hold fast
   ============ ============ ============ ============ ============
   clk          -0.510       +0.031       +1.879       +0.039
   asynchronous -0.628       +1.118       +3.033       -1.848
   out_clk      -1.666       -2.282       +1.791       -5.339
   out_div      +2.302       -1.016       +6.133       -3.047
   ============ ============ ============ ============ ============

The hold misses on ``out_clk``, ``out_div`` and the asynchronous group come
from the generated clocks in a session with two corners loaded, which mixes
the corners' latencies. They must be read again with one corner loaded, as
sign-off does. The clk setup miss starts at the core reset's release
register.

Next
----

- Read the generated clocks one corner at a time before repairing them.
- Give the channelizer's six gates matched taps, and lower the hold margin
  on shift paths only if sign-off's fast corner still passes.
- Judge the chip at global route before any detailed routing.
