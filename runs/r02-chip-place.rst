r02: chip placement at 7.5117 ns
================================

The chip was placed with the pad ring, the L-shaped core around the ADC
notch, the twelve SRAMs and corr as a macro read through its
placement-stage views.

.. image:: img/r02-chip-place.png

Cause and fix
-------------

- The first runs stopped in detailed placement, because a buffer landed on
  a pad's board-side net out in the pad ring. The pads' outside nets are now
  kept out of repair.
- At -2.07 ns the corr timing view published a 7.1 ns clock insertion from
  its unbuffered clock net. The views are now written through the
  constraints' view hook, without the clock driver, which gave -1.92 ns.
- Timing-driven global placement gave -0.90 ns.

What is left
------------

The remaining -0.90 ns is the output port group. The pad drives 10 pF in
4.34 ns, and with ideal clocks the forwarded ``out_clk`` does not yet carry
the same pad delay::

   u_pad_out_data_0/pad (sg13g2_IOPadOut30mA)   4.340   12.658 ^
                                                -0.899   slack (VIOLATED)

With propagated clocks the capture edge moves by the clock pad's own delay,
and a rough propagated check gave +1.58 ns, so the group is judged after the
clock tree. The core clock group has +0.272 ns, the reset recovery group
-0.013 ns on a frame buffer read register, which repair after the clock
tree must take. The placer's congestion estimate was 1.18 around the frame
buffers, so global routing is the next point to watch.

.. table:: Figures of the final run

   ======================== ================================
   figure                   value
   ======================== ================================
   die                      3078 x 3077 um
   core bounding box        2358 um, notch 800 x 801 um
   utilization of the L     45.0%
   placed cells             25,887 (6,382 scan flops)
   scan chains              1,257 to 1,259 flops each
   SRAM read slack          1.535 ns
   ======================== ================================

The die is larger than the plan's 2.65 mm because the RTL came out at about
twice the planned cell count and the bond pads and seal ring take 140 um a
side. Not run: clock tree, routing and every sign-off check after placement.
