r07: chip sign-off run on the routed and filled layout
======================================================

The chip was built again with the fixes of run r06, routed with no router
violation after three antenna rounds, filled (the new tiled fill, about two
minutes) and sealed, and given a full ``signoff run``. The routed database
went to sign-off as the router left it: the routed-database repair (ECO
stage) was still in its incremental routing when the run had to start.

.. image:: img/r07-chip-final.png

Result
------

The run gave SIGNOFF FAIL with 26 checks passed::

   FAIL  slack        setup -1.012 ns (func and bist, slow), 57 endpoints; hold -0.021 ns (shift, fast), 9
   FAIL  electrical   slew 7.757 ns at a frame buffer clock gate's SCE (test_mode), 155 pins; 20 over
                      capacitance (530 fF at worst); fanout 16 on clkbuf_0_spi_sclk_muxed
   FAIL  drc          76 markers: Slt.c.TM1 (12) and TM1.b (64), at the four corner cells
   FAIL  gatesim      resets run from the all-ones and seed1 starts: corr's one_transfer_per_slot
   ERROR record       no recorded row, the chip is not signed off
   PASS  lvs, grid, ir, equiv, rtl, clocks, power, routing, macros, crossings, bench, coverage,
         mutants and the rest

.. table:: Main figures

   ====================== =====================================
   figure                 value
   ====================== =====================================
   placed cell area       727,570 um2
   power                  160.9 mW (``corr`` 87.7 mW of it)
   static IR drop         VDD 1.48%, VSS 0.93%
   density                every rule passes after the fill
   DRC markers            76, none of them density
   ====================== =====================================

The DRC markers all lie on the TopMetal1 copies of the pad ring's supply
buses where they cross the corner cells. Drawn as straight bars that meet
in an L, they overlap the corner cells' own buses at other radii, which
leaves notches under 1.64 um and merged areas over 30 um wide without a
slit. The buses must stop at the corner cells or follow their shape.

Equivalence, grid, IR, LVS, clocks, routing and the RTL comparison, which
failed in run r06, now pass, and the density rules pass with the fill.

Timing
------

.. table:: Chip timing by stage, slow setup and worst hold, one corner at a time

   ==================== ============ ============ =========================================
   stage                setup ns     hold ns      notes
   ==================== ============ ============ =========================================
   clock tree           +0.459       +0.031       11 output ports given a delay cell
   global route         +0.004       -0.181       two-corner estimate, no overflow
   routed, extracted    -1.130       +0.245       slow only; TNS -26.9 ns, 73 endpoints
   sign-off             -1.012       -0.021       57 setup endpoints, 9 hold (shift, fast)
   ECO repair           +0.083       +0.081       repair's own estimate
   ECO routed           -1.860       +0.233       slow only, extracted; TNS -22.0 ns
   ==================== ============ ============ =========================================

The setup misses are the frame buffers' read lanes into the streamer's
FIFO (``lane_read`` to ``fifo_data``) and a few BIST collar paths. Each
starts in a pin channel of the frame buffer column and leaves it at the
channel's end, so global routing saw shorter wires than the router drew.
The routed-database repair fixed all 72 endpoints with 7 resized cells and
18 hold buffers, but its incremental global route then ran for over 45
minutes, because it had taken the wires off every net of each touched cell
(3,467 nets, every pin of a macro with one new hold buffer). It now takes
them off only nets whose pins changed or whose cells moved or were resized
(621 nets).

Review runs
-----------

R8, output port timing: the ``out_*`` ports meet setup and hold in func
and bist mode at the slow, typical and fast corners, with no exception, in
this run: setup +3.031 ns and hold +0.584 ns at the slow corner, +4.019 ns
and +0.912 ns at the fast one. The flow needed two changes for it: every buffer in front of an
output pad is an ``sg13g2_buf_8`` (an ``sg13g2_buf_1`` before the
``out_clk`` pad had moved the forwarded clock 1.4 ns late against the
data), and a one-corner session puts a delay cell in front of each port
that still misses hold (11 ports at the slow corner).

R9, output pads into 10 pF: the electrical check passes on every pad's
board pin with the macro-pin reason; its failures in this run are the
``test_mode`` net, long nets and the ``spi_sclk`` root buffer
(``signoff/pending``).

R11, utilization and floorplan: the L-shaped core holds 45.55% at
placement (own floorplan check, target 46% within 3 points), the die is
3.08 mm, and the picture above shows the floorplan.

R12, grid and IR: the grid check passes on all four supply nets, and
static IR drop is 1.48% (VDD) and 0.93% (VSS) at the chip, fed at the six core pads of each
rail; ``corr``'s own run gave 0.074% (VDD) and 0.039% (VSS).

R14, hold buffers: run r04 (attempt 5) has the count after the tree and
its breakdown by the pin that the cells feed. It was not counted again on
this run's database.

Routed-database repair
----------------------

.. table:: ECO stage attempts on the routed database

   ======= ============================= ==========================================================
   attempt nets rerouted                 result
   ======= ============================= ==========================================================
   1       3,467 (every net of a touched incremental global route still running after 45 minutes,
           cell)                         stopped
   2       621 (changed nets only)       DRT-1010 on 41 nets: non-orthogonal wires
   3       621, flipped cells too        DRT-1010 on the same 41 nets
   4       621, extraction apart         routed with 0 violations after 3 antenna rounds; extracted
                                         slow setup -1.860 ns, TNS -22.0 ns (not signed off)
   ======= ============================= ==========================================================

The 41 nets were untouched tie nets at the SRAM pins, whose wires were
orthogonal in the routed database (checked with the wire decoder) and not
in the repair session. The cause is ``extract_parasitics`` in the same
session, which rewrites the router's patches (the sign-off command's notes
say the same). Extraction now runs on its own copy of the database in a
session of its own, and the repair reads its SPEF.

Clock trees
-----------

The project's clock report (``make clock-report``) reads the final
database with its extracted wires, one corner a session. Arrival at the
registers' clock pins, from the ``clk`` pin's edge that each clock follows:

.. table:: Clock insertion delay, ns (run r07 layout)

   ========= ====== ===================== =====================
   clock     sinks  slow: p1, median, p99 fast: p1, median, p99
   ========= ====== ===================== =====================
   clk       6,408  3.444, 3.622, 4.093   1.523, 1.601, 1.896
   adc_clk   235    1.415, 1.574, 1.751   0.583, 0.651, 0.726
   spi_sclk  73     1.142, 1.161, 1.166   0.464, 0.489, 0.495
   out_div   18     12.809 to 12.856      9.856 to 9.880
   ========= ====== ===================== =====================

The ``clk`` extremes (3.339 and 8.973 ns at the slow corner) are the
register tree's earliest leaf and the falling-edge ``out_clk`` divider.
``corr``'s clock pin is reached at 1.382 ns (slow) and 0.626 ns (fast); its
timing view adds 1.49 to 1.80 ns inside at the slow corner, so its registers
sit about 0.4 ns ahead of the chip's median. The ``out_div`` figures count
from the reference edge, one ``clk`` period before the edge they follow.

Attempt 4 shows that repair alone does not close the chip. The repair saw
+0.083 ns, but the buffers it put on the long nets into the pin channels
were routed around the column again, and the worst path moved to the
sample router's write strobe into frame buffer 4 (``wr_valid_reg`` to
``hold_sample[10]_reg``, -1.860 ns). The signals that every frame buffer
takes from outside need a register at each channel's entry, or the column
a different arrangement, before the timing can close.
