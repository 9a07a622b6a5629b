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

The die is about 2.65 mm square, with ``sg13g2_Corner`` cells and pad cells
80 um wide and 180 um deep. Each side has 2.29 mm between the corners for at
most 20 pads (1.6 mm), and fillers close the ring. The lower-left corner of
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

.. table:: Bonding diagram

   ====== ============== ====== ============== ====== ============== ====== ==============
   lead   pad            lead   pad            lead   pad            lead   pad
   ====== ============== ====== ============== ====== ============== ====== ==============
   **W**                 **S**                 **E**                 **N**
   1      VDD            21     NC             41     out_data[0]    61     IOVSS
   2      VSS            22     adc_q[0]       42     out_data[1]    62     IOVDD
   3      VDD            23     adc_q[1]       43     out_data[2]    63     bist_fail
   4      VSS            24     adc_q[2]       44     out_data[3]    64     bist_done
   5      IOVDD          25     adc_q[3]       45     out_data[4]    65     irq
   6      NC             26     adc_q[4]       46     out_data[5]    66     VSS
   7      adc_clk        27     adc_q[5]       47     out_data[6]    67     VDD
   8      adc_i[11]      28     adc_q[6]       48     out_data[7]    68     scan_en
   9      adc_i[10]      29     adc_q[7]       49     out_valid      69     test_mode
   10     adc_i[9]       30     adc_q[8]       50     out_clk        70     rst_n
   11     adc_i[8]       31     adc_q[9]       51     IOVSS          71     clk
   12     adc_i[7]       32     adc_q[10]      52     out_frame      72     IOVSS
   13     adc_i[6]       33     adc_q[11]      53     out_data[8]    73     IOVDD
   14     adc_i[5]       34     NC             54     out_data[9]    74     spi_miso
   15     adc_i[4]       35     VDD            55     out_data[10]   75     spi_mosi
   16     adc_i[3]       36     VSS            56     out_data[11]   76     spi_cs_n
   17     adc_i[2]       37     VDD            57     out_data[12]   77     spi_sclk
   18     adc_i[1]       38     VSS            58     out_data[13]   78     VSS
   19     adc_i[0]       39     IOVDD          59     out_data[14]   79     VDD
   20     NC             40     IOVSS          60     out_data[15]   80     NC
   ====== ============== ====== ============== ====== ============== ====== ==============

.. table:: Pads per side

   ====== ===== ============================================================
   side   pads  contents
   ====== ===== ============================================================
   west   18    2 core pairs, IOVDD, ``adc_clk``, ``adc_i[11:0]`` (lower part)
   south  18    ``adc_q[11:0]`` (left part), 2 core pairs, IOVDD, IOVSS
   east   20    19 output port pads, IOVSS
   north  19    IOVSS, IOVDD, BIST and interrupt, 1 core pair, test, reset,
                ``clk``, IOVSS, IOVDD, SPI, 1 core pair
   ====== ===== ============================================================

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
