r01: corr placement at 7.5117 ns
================================

The partition was synthesized (22,852 cells from Yosys, SRAMs as black
boxes), given scan flops, floorplanned at 46% and placed with its eight
chains stitched by location. Five runs led to the final figure.

.. image:: img/r01-corr-place.png

Cause and fix
-------------

- The scan enable net was not buffered in the first run, with a 49 ns slew
  on the flop pins (WNS -0.06 ns, the enable itself not yet timed). The
  flow now buffers it like any other net.
- The SRAM read path had 0.376 ns of slack because the resizer put four wire
  buffers between each A_DOUT pin and its read register. The read registers
  are now placed at the macro pins before global placement, which gave
  1.535 ns.
- With the scan enable timed at functional speed from a 4 ns input delay,
  WNS was -0.38 ns. In the flow the enable is free, so that shift paths get
  hold repair, and its paths carry a six-cycle setup and five-cycle hold
  multicycle, because the tester holds it for six core cycles around every
  shift. Sign-off times the enable in shift mode at 50 ns, where no such
  exception exists.
- Timing-driven global placement took the last -0.21 ns to 0.00 ns.

Figures
-------

.. table:: Before and after

   ====================== ========== ==========
   figure                 first      final
   ====================== ========== ==========
   WNS (ns)               -0.38      0.00
   worst slack (ns)       -0.38      +0.18
   SRAM read slack (ns)   0.376      1.535
   utilization            44.0%      45.8%
   placed cells           ~34,000    34,393
   ====================== ========== ==========

The worst path of the final run, from the report::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_rotator.coarse_q[29]_reg
                                        0.184   slack (MET)

The placer's congestion estimate was 1.04. Not run: clock tree, routing and
every sign-off check after placement. The runs repeat exactly at eight
threads.
