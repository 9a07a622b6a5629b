r05: chip global routing
========================

The chip from run r04's clock tree went into global routing, which ran 50
extra iterations without clearing its overflow, started 50 more, and was
stopped.

Cause
-----

A probe with ten congestion iterations left over 5,000 overflowing gcell
edges, nearly all of them with no capacity at all. The router had been made
to cross objects that block Metal1 to Metal4 (the frame-buffer macros) or
every routing layer (the notch), or most of them (``corr``)::

   srcs: net:net7427
   comment: capacity:0 usage:1 overflow:1
   bbox = (1922.4000, 871.2000) - (1929.6000, 878.4000) on Layer -

   PIN net7427 place7427 sg13g2_buf_2 X 2169.188 920.12
   PIN net7427 _31329_ sg13g2_o21ai_1 A2 2166.7 561.5

About 130 nets did so, in three groups:

- Cells in the 60 um gaps between back-to-back frame-buffer pairs in the
  east column. Those gaps have no pins, but the placer filled them with the
  pairs' own logic, whose nets then had to reach a pin channel across a
  macro or around the end of the 784 um column.
- The ``clk`` and ``rst_n`` pads on the north edge above ``corr``, whose
  loads sit below it (``clk_pad`` from (1112, 2762) to the tree's first
  buffer at (1345, 1479)).
- The board side of every pad, which joins its bond pad by abutment but was
  handed to the router (GRT-0034) and given a gcell inside the pad.

Fix
---

- The column's pairs now stand back to back with only their 10 um halos
  between them, and the spare height goes below and above the column.
- ``clk`` and ``rst_n`` moved to the north edge east of ``corr``. The north
  slots above ``corr`` hold supplies, test pins and SPI, whose nets reach
  the logic along the strip above ``corr``. The bonding diagram is now
  generated from the pad list.
- The board side of each pad is a special net.
- The chip's layer adjustments were lowered, since its logic is sparse.

.. table:: Global routing of the chip

   ================================ ================== ===========================
   attempt                          overflow           result
   ================================ ================== ===========================
   1, adjustments 0.65/0.5/0.15     not cleared        stopped in the second
                                                       50 rounds
   probe, old floorplan, 3 rounds   5,966              capacity-0 detours
   probe, new floorplan, 10 rounds  27
   2, adjustments 0.4/0.3/0.1/0.1   6                  GRT-0116, six gcells of a
                                                       pin channel
   3, adjustments 0.3/0.15/0.1/0.05 0                  -0.596 ns on the reset tree
   ================================ ================== ===========================

Reset trees and pad straps
--------------------------

With no overflow left, global routing read -0.596 ns of setup on the
asynchronous group. The path runs from the core reset's release register
through the reset test mux and a chain of seven ``sg13g2_buf_1`` stages that
placement had strung along the reset net::

   2    0.024    2.864    0.377    4.896 ^ _31544_/Y (sg13g2_o21ai_1)
   7    0.190    1.197    0.996    6.869 ^ place7462/X (sg13g2_buf_1)
   7    0.159    1.005    1.049    7.918 ^ place7461/X (sg13g2_buf_1)
                                 10.801   data arrival time
                                 -0.596   slack (VIOLATED)

The mux's 2.86 ns output slew comes from its other input, the ``rst_n``
pad's long wire. The chip's tree step now makes every buffer between a
reset synchronizer and the reset pins at least an ``sg13g2_buf_4`` (1,028 of
1,031 buffers on seven reset roots) and puts a buffer beside each reset mux
on its pad input. On the clock tree database this took the asynchronous
group from +0.119 ns to +2.7 ns at the slow corner.

The run also showed that the grid generator had joined the core ring only
to the pads of the east and west edges, so the four core supply pairs of
the north and south edges fed the ring only through the pad ring's own
buses. Those eight pads now get straps of their own to their rings.
