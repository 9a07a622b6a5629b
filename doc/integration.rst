=========================
Rangiroa-SYNC integration
=========================

Rangiroa-SYNC is an 80-lead QFN part with a 1.2 V core and 3.3 V pads. The
correlator partition ``corr`` is placed in the chip as a hardened block. Pin
timing and registers are in the interface specification.

Supplies
========

.. table:: Supplies

   ========== ========= ===== ===================================================
   net        nominal   pads  feeds
   ========== ========= ===== ===================================================
   VDD / VSS  1.2 V     6 + 6 core logic and SRAMs, through the core ring
   IOVDD /    3.3 V     4 + 4 pad ring drivers and receivers
   IOVSS
   ========== ========= ===== ===================================================

Timing is signed off at 1.08 V, 125 C (slow) and 1.32 V, -40 C (fast) for the
core. Inputs and outputs are 3.3 V CMOS. The 19 outputs of the east edge
switch together into 10 pF each, so one IOVSS sits in the middle of that edge
and an IOVDD and IOVSS pair at each end of it, on the north and south edges.

Pad ring
========

The die is 3.08 mm square, with ``sg13g2_Corner`` cells and pad cells
80 um wide and 180 um deep, and a 70 um bond pad outside each pad. Each side
takes at most 20 pads, and fillers close the ring. The lower-left corner of
the core is kept free for the ADC of the next revision. The ADC pads flank it
on the west and south edges, the output port takes the east edge and the
host side takes the north edge. Signal pads are instances ``u_pad_<pin>`` in
the RTL. Supply pads and corners are placed by the floorplan script.

Package
=======

The package is an 80-lead QFN. 75 leads are bonded, one to each pad, and five
are not connected. Leads are numbered counter-clockwise from lead 1 at the
top of the west side: west 1 to 20 (top to bottom), south 21 to 40 (left to
right), east 41 to 60 (bottom to top) and north 61 to 80 (right to left).
Every pad is bonded to the lead on its own side, in the same order, with no
crossing wires.

.. include:: generated/bonding.rst

.. table:: Pads per side

   ====== ===== ============================================================
   side   pads  contents
   ====== ===== ============================================================
   west   17    ``adc_clk``, ``adc_i[11:0]`` (lower part), 2 core pairs
   south  19    ``adc_q[11:0]`` (left part), 2 core pairs, 2 IOVDD, IOVSS
   east   20    19 output port pads, IOVSS
   north  19    core pair, IOVDD and IOVSS, core pair, test, SPI, interrupt,
                BIST, ``clk``, ``rst_n``, IOVDD and IOVSS
   ====== ===== ============================================================

``clk`` and ``rst_n`` sit on the north edge east of ``corr``, so that their
nets reach the logic below ``corr`` without crossing it.

Clocks
======

- ``clk``: 133.125 MHz from the board, on the north edge. The same pin is the
  scan clock (20 MHz).
- ``adc_clk``: 10 MHz from the ADC, asynchronous to ``clk``. ``adc_i`` and
  ``adc_q`` are taken on its rising edge, 5 to 45 ns after it.
- ``spi_sclk``: up to 25 MHz, only inside a frame.
- ``out_clk``: ``clk`` / 2 (66.5625 MHz), forwarded with the output data.
  The board takes ``out_data``, ``out_valid`` and ``out_frame`` on its rising
  edge. It runs whenever ``rst_n`` is released.

BIST and scan pins
==================

.. table:: Pins by mode

   ================== ============================ =========================== ==========================
   pin                func                         bist (after each reset)     shift and capture
   ================== ============================ =========================== ==========================
   ``test_mode``      0                            0                           1
   ``scan_en``        0                            0                           1 shift, 0 capture
   ``clk``            core clock                   core clock                  scan clock, 20 MHz
   ``rst_n``          reset                        low then high starts BIST   drives every flop reset
   ``adc_i[7:0]``     ADC data                     ignored                     ``scan_in[7:0]``
   ``adc_clk``        ADC clock                    ignored                     ignored (flops on ``clk``)
   ``spi_sclk``       SPI clock                    SPI clock                   ignored (flops on ``clk``)
   ``out_data[7:0]``  stream data                  0                           ``scan_out[7:0]``
   ``bist_done``      1                            0 while running, then 1     chain-internal state
   ``bist_fail``      BIST result                  0, result at the end        chain-internal state
   ================== ============================ =========================== ==========================

BIST needs no pin of its own. It runs after every release of ``rst_n``, takes
10,267 ``clk`` cycles (77 us) and leaves the result on ``bist_done``
and ``bist_fail`` and in ``STATUS`` and ``BIST_MAP``. A tester holds
``test_mode`` low, releases ``rst_n`` and waits at least 12,000 cycles for
``bist_done``.

For scan, ``test_mode`` is held at 1 for the whole test. Chain k enters on
``adc_i[k]`` and leaves on ``out_data[k]``. With the placed design (run r02)
the chains hold 1,257 to 1,259 flops, of which 460 or 461 are in ``corr``.
The shift simulation confirmed every length, so a tester shifts 1,259 cycles
to load or unload all chains.

The ``corr`` partition
======================

``corr`` is delivered as a hardened block with these views:

.. table:: Views of ``corr``

   ============= ==========================================================
   view          use at the chip
   ============= ==========================================================
   LEF           outline about 1.64 x 1.0 mm, pins, blockages, TopMetal1
                 supply straps as pins
   Liberty       timing at slow, typical and fast, with the clock insertion
                 delay that the chip tree balances to
   netlist       with scan chains, for chip simulation and LVS
   SPEF          for flat timing across the boundary
   SDC           the block constraints by mode
   GDS           for the chip merge
   ============= ==========================================================

Every ``corr`` port is registered inside, so the chip sees flop-to-flop paths
with one crossing. The chip's TopMetal2 straps cross the ``corr``
TopMetal1 straps and connect to them. The chip grid holds 2% of static IR
drop and ``corr`` 1%. Signals inside and over ``corr`` stay on Metal1 to
Metal5.
