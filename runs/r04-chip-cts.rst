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

Attempts 4 and 5: one corner at a time
--------------------------------------

Read with one corner loaded, the attempt 3 database had only three real
problems::

   clk          max -0.510  u_clk_rst.u_core_reset.release_q_reg/Q -> u_corr/rst_n
   asynchronous max -0.628  u_clk_rst.u_core_reset.release_q_reg/Q -> ...pulse_result[11]_reg/RESET_B
   out_div      min -0.765  gen_frame[3]...read_data_q[63]_reg/Q -> u_frame_streamer.out_data[4]_reg/SCD

The two setup misses both start at the core reset's release register, right
behind which hold repair had put a 0.71 ns delay cell
(``hold11863``, ``sg13g2_dlygate4sd3_1``). One corner at a time, the paths
it served had 0.11 ns of hold without it, so it was there only for the
0.2 ns margin. The ``out_div`` miss is a scan path from a ``clk`` register
into an ``out_div`` register, live only in shift mode, where both run on
``clk``. The out_clk and out_div hold misses of attempt 3 were not seen with
one corner loaded.

The chip flow now reads its own constraints file on top of the functional
one. It makes the scan data paths between ``clk`` and ``out_div`` false, and
in a session with both corners it leaves the hold of ``out_div`` and
``out_clk`` and the output ports' setup alone. After the tree, the chip
repairs hold at the slow corner and then at the fast corner, each in a
session of its own. The common hold margin is 0.08 ns, and the SRAM clock
pins get 0.17 ns more hold uncertainty in the flow only, for the extracted
wires' effect on the SRAM inputs.

.. table:: Clock tree stage, one corner at a time, placement parasitics

   ===================== ============ ============ ============
   figure                attempt 3    attempt 4    attempt 5
   ===================== ============ ============ ============
   setup, slow           -0.510       +0.058       +0.063
   hold, slow            +0.031       -0.787       +0.136
   hold, fast            +0.039       -0.392       +0.064
   hold buffers (log)    5,389        925          5 + 58 + 0
   ===================== ============ ============ ============

Attempt 4 had the new constraints but no one-corner repair, so the
``stage_data`` to ``out_data`` paths into ``out_div`` were left at -0.79 ns.
In attempt 5 the two-corner repair reported 5 buffers for 5,276 hold
endpoints, nearly all on the scan enable, the slow session 58 and the fast
session none (16 endpoints stay between 0 and the 0.08 ns margin). The
tool's count is of repair moves, so the database was counted too: it holds
1,126 hold cells after the tree.

.. table:: Hold cells after the tree (attempt 5), by the pin that they feed

   ================================== ===============
   first pin reached                  hold cells
   ================================== ===============
   flop scan input (SCD)              413
   SRAM A_DIN                         234
   SRAM A_ADDR                        72
   SRAM A_BM                          71
   SRAM A_WEN                         12
   flop D                             145
   other buffers and gates            rest
   ================================== ===============

This is the chip's R14 figure: about 49 hold cells a frame buffer reach its
macro's inputs, under the flow's 0.30 ns hold target at those pins. In
``corr`` (run r03), 2,184 hold cells sit in the routed database, 2,007 of
them on scan inputs and 11 on SRAM data inputs.

Next
----

- Judge the chip at global route before any detailed routing.
- The reset tree behind the core release register is a chain of twelve
  ``sg13g2_buf_1`` stages and leaves +0.063 ns of recovery slack.
