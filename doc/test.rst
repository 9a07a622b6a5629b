===========================
Rangiroa-SYNC BIST and scan
===========================

Rangiroa-SYNC has two test features. A March C- memory BIST tests all twelve
SRAMs on the functional clock after every release of ``rst_n``, and needs no
pin of its own. Eight scan chains run through every flop of both levels and
are shifted from the ADC input pins to the output port pins.

The figures below are from the layouts of run r26, both levels, built for
the RTL mends of commit d5985d6 (release notes), where the ``make
signoff`` of that run ran every check on them. Each figure names the run
that gave it; those of release 1.1 (run r24) and release 1.0 (runs r13,
r14 and r16) are in the history of this file.

Pins and straps
===============

``test_mode`` and ``scan_en`` are the only pins used for test alone. The
scan inputs and outputs share the ADC and output port pins.

.. table:: Pins in each mode

   ================== === ======================= ========================== ==========================
   pin                dir func and bist           scan shift                 scan capture
   ================== === ======================= ========================== ==========================
   ``test_mode``      in  0                       1                          1
   ``scan_en``        in  0                       1                          0
   ``clk``            in  core clock, 133.125 MHz scan clock, 20 MHz         scan clock, 20 MHz
   ``rst_n``          in  reset, starts BIST on   1 (0 resets every flop     1
                          release                 directly)
   ``adc_i[7:0]``     in  ADC data                ``scan_in[7:0]``           data input
   ``out_data[7:0]``  out stream data             ``scan_out[7:0]``          ``scan_out[7:0]``
   ``bist_done``      out BIST finished           chain state                chain state
   ``bist_fail``      out BIST result             chain state                chain state
   ================== === ======================= ========================== ==========================

With ``test_mode`` at 1, every flop is clocked from ``clk`` through its
clock mux, every reset synchronizer passes the ``rst_n`` pin through, and
every clock gate is enabled through its test enable. ``adc_clk`` and
``spi_sclk`` then reach no flop. Each ``scan_in[k]`` is ``adc_i[k]`` AND
``test_mode``, so the ADC pins reach no chain in functional mode. In shift,
the other inputs are held at a fixed level. The scan checks hold
``adc_i[11:8]``, ``adc_q``, ``spi_mosi``, ``adc_clk`` and ``spi_sclk`` at 0
and ``spi_cs_n`` at 1. In the capture cycle the data inputs (``adc_i``,
``adc_q``, ``spi_cs_n`` and ``spi_mosi``) may take any value, and the capture
check gives them random ones. ``adc_clk`` and ``spi_sclk`` stay at 0.

``test_mode`` is a static strap. It must be settled before the first clock
edge of a test and must not change during one. Every mode of the constraints
holds it constant (0 in func and bist, 1 in shift), so sign-off never times
its net as a signal. Since run r08 the flow buffers it in a step of its own
after the clock tree. In the released chip the pad drives a tree of 23
buffers to 89 pins: the test enables of 48 clock gates, the selects of 12
clock and reset muxes, 22 other gates, ``corr``'s ``test_mode`` pin and 6
antenna diodes. Its slew, read in OpenSTA on run r24's final database and
slow-corner extraction with ``test_mode`` left free and a 1 ns edge at the
pin, is 1.70 ns at worst (at frame buffer 0's SRAM clock gate), against
the library's limit of 2.51 ns (run r16: 26 buffers, 1.47 ns). It was not
read again on run r26's database.

BIST
====

BIST starts after every release of ``rst_n`` with ``test_mode`` and
``scan_en`` at 0, and runs all twelve macros in parallel, one operation a
cycle. Each macro gets March C- over its 256 words with the backgrounds
0x5555, 0x3333, 0x0F0F and 0x0000. The last background leaves every macro
at zero, which the datapath relies on when it starts.

.. table:: BIST time from the release of ``rst_n`` at the pin

   ============================== ========
   phase                          cycles
   ============================== ========
   core reset synchronizer        2
   enter                          4
   operations, 4 x 2,560          10,240
   drain of the last compares     16
   exit                           4
   result register                1
   total                          10,267
   ============================== ========

The total is 10,267 ``clk`` cycles (77.1 us at 133.125 MHz) against a limit
of 12,000 cycles (90.1 us). The gate-level BIST check of run r26 measured
exactly 10,267 cycles on both final netlists, with and without a planted
memory fault. It counts the rising ``clk`` edges after the release of
``rst_n``, and ``bist_done`` rises with the 10,267th.

``bist_done`` and ``bist_fail`` are 0 from the assertion of ``rst_n``. Both
are set by the same clock edge at the end of the count and hold until the
next reset. ``bist_fail`` is the OR of the twelve macros' fail bits and is
valid once ``bist_done`` is 1. A reset during BIST clears both and starts
BIST again from the beginning. The r26 check asserts ``rst_n`` 6,000 cycles
into BIST and counts the 10,267 cycles from the second release.

Both pins are driven from registers. The functional constraints bound them
to 15 ns from the ``clk`` pin, and sign-off of run r24 gives them the delays
below into the 10 pF board load, with the 5% late derate. They include the
clock tree, 3.05 ns to these registers in the flow's timing of the same
database (release 1.0: 3.87 ns).

.. table:: BIST result pins at the slow corner (sign-off, run r24)

   ============== ================== ============= ==========
   pin            delay from ``clk`` bound         slack
   ============== ================== ============= ==========
   ``bist_done``  8.896 ns           15 ns         +6.104 ns
   ``bist_fail``  8.598 ns           15 ns         +6.402 ns
   ============== ================== ============= ==========

These two delays were not read again for run r26.

A tester runs BIST as follows:

#. Hold ``test_mode`` and ``scan_en`` at 0 and run ``clk`` at 133.125 MHz.
#. Hold ``rst_n`` low for at least 400 ns, then release it.
#. Wait at least 12,000 ``clk`` cycles, or until ``bist_done`` is 1.
#. Read ``bist_fail``, or ``STATUS`` and ``BIST_MAP`` over SPI. With bit 2
   of IRQ_MASK set, ``irq`` rises 2 cycles after ``bist_done`` when BIST
   fails (run r26).

SPI accesses are allowed during BIST. The datapath stays idle until
``bist_done`` rises. Until then the ADC domain is held in reset, ``corr``
grants no sample and no stream starts. A ``CONTROL`` write during BIST takes effect
when the datapath starts.

.. table:: BIST registers

   ====== ============ ====== ======= ================================================
   addr   name         access reset   BIST fields
   ====== ============ ====== ======= ================================================
   0x02   STATUS       RO     0x0000  [0] bist_done, [1] bist_fail
   0x03   IRQ_STATUS   RW1C   0x0000  [2] set when BIST ends with a failure
   0x04   IRQ_MASK     RW     0x0000  [2] passes IRQ_STATUS[2] to ``irq``
   0x05   BIST_MAP     RO     0x0000  [11:0] fail bit per macro: 0 to 7 frame
                                      buffers 0 to 7, 8 to 11 history banks 0 to 3
   ====== ============ ====== ======= ================================================

The full register map is in the interface specification, section
Registers.

Scan
====

Chains
------

The flow stitches eight chains. Chain k enters on ``adc_i[k]``, passes the
chip's own segment, enters ``corr`` at ``scan_in[k]``, passes the ``corr``
segment and leaves ``corr`` at ``scan_out[k]`` for ``out_data[k]``. Both
levels split their flops evenly over the eight segments and order each
segment by location. No segment ends on the first stage of a synchronizer.
The SRAMs are not in the chains, since BIST tests them.

The tables below are generated from the final netlists of run r26 by
``make scan-chain-doc`` (``scripts/scan_chains.py``). It traces each chain
from ``adc_i[k]`` through the chip's netlist into ``corr``'s ``scan_in[k]``,
through ``corr``'s netlist to ``scan_out[k]`` and on to ``out_data[k]``, and
fails if a chain does not reach its output, a flop is on no chain or a link
inverts the data. The first flop of a segment is the one next to its input.

.. include:: generated/scan_chains.rst

The chains are 1,351 to 1,352 flops long, 0.07% apart, and hold all 10,811
flops. The scan shift check of run r26 shifted a separate pseudo-random
pattern through each chain of both final netlists and measured every length
as listed. The floorplan check of run r26 finds the same lengths at
placement, and the segment ends equal the scan definition that each level's
placement writes.

The chip segment's last flop reaches ``corr`` through a copy of the
``test_mode`` gate, so ``corr`` sees 0 on ``scan_in`` in functional mode.
Every link passes its bit uninverted. The full order of every chain, flop
by flop from the scan input, is in ``doc/generated/scan_order.csv``, which
the same target writes.

Tester sequence
---------------

Shift and capture both run on ``clk`` at 20 MHz (50 ns). The tester
changes every input 5 to 20 ns after a rising ``clk`` edge at the pin and
strobes every output 20 ns before the next rising edge. The shift mode
constraints time both phases with these windows at every corner. The flow
times ``scan_en`` with a multicycle of six core periods (45.07 ns), so the
rising ``clk`` edges on either side of a ``scan_en`` change must be at
least that far apart. The 50 ns scan clock meets this, and a capture edge
at the core clock rate is not supported.

#. Set ``test_mode`` to 1 and ``scan_en`` to 1, with ``rst_n`` high.
#. Pulse ``rst_n`` low for at least 400 ns, which clears every flop. The
   SRAMs stay clocked in shift and take their enables and data from chain
   flops, so a first load through unknown flops would write unknown words
   that a later capture reads.
#. Shift 1,352 cycles (the longest chain). The bits of the shorter chains
   are padded at the start of the load, because their first bits leave the
   chain before the shift ends. The bit in a chain's last flop is on its
   ``out_data`` pin before the first shift edge, and the bit in its first
   flop after L - 1 shift edges for a chain of L flops.
#. Set ``scan_en`` to 0 and give one capture edge.
#. Set ``scan_en`` to 1 and shift out the response while the next pattern
   is shifted in.

A load or unload of all chains takes 1,352 cycles, 67.6 us at 20 MHz, and
a pattern with its capture edge 1,353 cycles (67.65 us) when each unload
overlaps the next load.

Timing in shift mode
--------------------

The chip's own sign-off of run r26 and the flat timing check of run r26
(both levels together, each with its own extracted wires) give these slacks
in shift mode:

.. table:: Shift mode slack (run r26)

   ====== ========= ======== ========== =========
   corner setup ns  hold ns  flat setup flat hold
   ====== ========= ======== ========== =========
   slow   +18.346   +0.206   +17.854    +0.157
   typ    +22.855   +0.163   +22.545    +0.133
   fast   +25.189   +0.082   +24.979    +0.064
   ====== ========= ======== ========== =========

Every figure is positive, so shift and capture at 20 MHz meet timing at
every corner.

Not covered on the released layouts
===================================

Both scan phases and BIST are simulated on the final netlists of run r26,
with ``corr``'s final netlist inside the chip's:

- Scan capture loads 8 random states into all chains at 20 MHz, captures
  once with random data inputs and unloads. Every unloaded bit equals the
  capture of the pre-scan netlists, none is unknown, and 4,342 to 4,520
  flops toggle a capture (9,295 of 10,811 at least once). With the slow and
  fast SDF of the layouts, 2 patterns each give the same result.
- The gate-level BIST check plants a stuck cell in frame buffer 3 and in
  history bank 1. BIST flags each on ``bist_fail``, in ``BIST_MAP`` (0x0008
  and 0x0200) and in IRQ_STATUS bit 2, and a clean run reads 0x0000.

What these checks leave open:

- The project has no ATPG patterns. The capture patterns are random
  states, so there is no fault coverage figure and no pattern set for a
  tester.
- Icarus evaluates no timing check in the runs with SDF, so a setup or
  hold violation would show only as a wrong unloaded bit, and only 2
  patterns run at each of the slow and fast corners. The typical corner is
  not simulated.
- The BIST check runs without delays and plants a fault in 2 of the 12
  macros only.
- The functional benches keep ``test_mode`` at 0, and sign-off holds it
  constant, so the slew of its net above comes from a separate OpenSTA
  query and not from a sign-off check.
