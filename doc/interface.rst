==============================
Rangiroa-SYNC interface
==============================

Rangiroa-SYNC connects to the board through 55 signal pins: the ADC input,
the output port, an SPI target, and clock, reset, test and status pins. The
``corr`` partition connects to the chip through registered ports on ``clk``.
Clock periods, modes and the algorithms behind the values are in the
specification.

Chip pins
=========

``rangiroa`` has 55 signal pins. Each goes through its own pad cell,
instance ``u_pad_<pin>`` (bus bit ``u_pad_adc_i_3``). Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``. Input delays are to
the rising edge of the named clock, output delays to the rising edge of the
clock at the board.

.. table:: Signal pins

   ================== === ===================== ========================================
   pin                dir pad cell              timing
   ================== === ===================== ========================================
   ``clk``            in  IOPadIn               7.5117 ns (func, bist), 50 ns (shift)
   ``rst_n``          in  IOPadIn               asynchronous, low at least 400 ns
   ``test_mode``      in  IOPadIn               static, 1 = scan test
   ``scan_en``        in  IOPadIn               shift enable, 50 ns clock
   ``adc_clk``        in  IOPadIn               100 ns, asynchronous to ``clk``, may
                                                pause and restart, no sample is lost
   ``adc_i[11:0]``    in  IOPadIn               5 to 45 ns from ``adc_clk``
   ``adc_q[11:0]``    in  IOPadIn               5 to 45 ns from ``adc_clk``
   ``spi_sclk``       in  IOPadIn               40 ns, only inside a frame
   ``spi_cs_n``       in  IOPadIn               18 ns from ``spi_sclk``
   ``spi_mosi``       in  IOPadIn               18 ns from ``spi_sclk``
   ``spi_miso``       out IOPadOut30mA          16 ns from ``spi_sclk``
   ``out_clk``        out IOPadOut30mA          15.0235 ns, forwarded
   ``out_data[15:0]`` out IOPadOut30mA          6.8 ns max, -1.5 ns min to ``out_clk``
   ``out_valid``      out IOPadOut30mA          as ``out_data``
   ``out_frame``      out IOPadOut30mA          as ``out_data``
   ``irq``            out IOPadOut30mA          level, active high, from a register
   ``bist_done``      out IOPadOut30mA          level, from a register
   ``bist_fail``      out IOPadOut30mA          level, from a register
   ================== === ===================== ========================================

In test mode ``adc_i[7:0]`` carry ``scan_in[7:0]`` and ``out_data[7:0]``
carry ``scan_out[7:0]``. Every output drives a 10 pF board load in every mode,
and every input has a 1.0 ns edge.

``corr`` ports
==============

Every input is registered at the boundary and every output comes from a
register. All ports are on ``clk``.

.. table:: Partition ports

   ==================== === ==== =====================================================
   port                 dir bits meaning
   ==================== === ==== =====================================================
   ``clk``              in  1    core clock
   ``rst_n``            in  1    core reset, asynchronous assert, released on ``clk``
   ``test_mode``        in  1    scan test
   ``scan_en``          in  1    scan shift enable
   ``scan_in``          in  8    chain inputs
   ``scan_out``         out 8    chain outputs (0 in RTL, chains inserted by the flow)
   ``smp_valid``        in  1    sample offered, held until granted
   ``smp_ready``        out 1    one-cycle grant
   ``smp_chan``         in  3    channel
   ``smp_i``            in  8    I, two's complement
   ``smp_q``            in  8    Q, two's complement
   ``smp_index``        in  16   sample index, reported only
   ``cfg_run``          in  1    0 holds the slot scheduler idle
   ``cfg_thresh``       in  12   K, 4 fractional bits
   ``cfg_chan_en``      in  8    detection enable per channel
   ``det_valid``        out 1    one cycle per slot
   ``det_hit``          out 1    this decision reports a peak
   ``det_chan``         out 3    channel of the slot
   ``det_index``        out 16   hit: peak index, else this sample's index
   ``det_peak``         out 22   hit: peak magnitude, else this sample's magnitude
   ``det_power``        out 24   window power after this sample
   ``bist_en``          in  1    BIST owns the macros
   ``bist_cmd``         in  16   registered broadcast command
   ``bist_fail``        out 4    sticky fail per history bank
   ==================== === ==== =====================================================

Sample handshake
----------------

A sample transfers in the cycle in which ``smp_valid`` and ``smp_ready`` are
both high at the ports (slot cycle 0). ``smp_ready`` is high for exactly one
cycle per slot opportunity. When ``smp_valid`` is low in that cycle, the
grant is offered again two cycles later, because the boundary register tells
``corr`` one cycle late whether a grant was taken. After a transfer ``smp_ready``
stays low for 24 cycles, so two transfers are at least 25 cycles apart.
``smp_ready`` is low while ``rst_n`` is low, after the release until
``cfg_run`` is seen high, whenever ``cfg_run`` is 0, and while ``bist_en`` is
high and for four cycles after it falls.

The decision of a slot has ``det_valid`` high exactly once, at most 38 cycles
after the transfer (36 by design). Decisions leave in transfer order.
Between decisions the ``det_`` outputs hold the last decision. While
``rst_n`` is low every output of ``corr`` is 0, and a ``bist_en`` level seen
during reset starts no BIST, so the first grant follows the release by two
cycles.

BIST command
------------

.. table:: ``bist_cmd``

   ======== ===========================================================
   bits     field
   ======== ===========================================================
   [7:0]    address
   [8]      read
   [9]      write
   [10]     data, 0 = background, 1 = inverted background
   [12:11]  background (0x5555, 0x3333, 0x0F0F, 0x0000)
   [13]     compare valid, for reads
   [15:14]  reserved, 0
   ======== ===========================================================

Registers
=========

Registers are 16 bits wide at 7-bit addresses. Unmapped reads return 0 and
unmapped writes are ignored. Reserved bits read 0.

.. table:: Register map

   ====== ================= ====== ========= ================================================
   addr   name              access reset     fields and side effects
   ====== ================= ====== ========= ================================================
   0x00   ID                RO     0x5259
   0x01   CONTROL           RW     0x0001    [0] run: after BIST, ``corr`` takes samples.
                                             At 0 the router keeps the two oldest
                                             waiting periods and drops later ones.
                                             [1] adc_reset: holds the ADC domain in reset
   0x02   STATUS            RO     0x0000    [0] bist_done, [1] bist_fail,
                                             [2] fifo_overflow (sticky),
                                             [3] report_overflow (sticky),
                                             [7:4] reports not yet popped (0 to 8),
                                             [8] stream busy, set when a stream takes
                                             its queue entry, cleared when its last
                                             sample leaves the streamer for the output
                                             register, a few ``clk`` cycles before that
                                             sample's ``out_valid``
   0x03   IRQ_STATUS        RW1C   0x0000    [0] report pushed, [1] FIFO overflow,
                                             [2] BIST fail, [3] report overflow
   0x04   IRQ_MASK          RW     0x0000    [3:0] enables for IRQ_STATUS
   0x05   BIST_MAP          RO     0x0000    [11:0] fail per macro: 0 to 7 frame
                                             buffers, 8 to 11 history banks
   0x06   SCALE             RW     0x000E    [4:0] channelizer shift
   0x07   THRESH            RW     0x00C0    [11:0] K (12.0)
   0x08   STREAM_LEN        RW     0x03C0    [9:0] L, clamped on the field: 0 gives 1,
                                             above 960 gives 960. Bits [15:10] are
                                             ignored
   0x09   SPEC_WINDOW       RW     0x000A    [3:0] log2 of the window, field clamped
                                             4 to 15. Bits [15:4] are ignored
   0x0A   PULSE_THRESH      RW     0x4000    [15:0] pulse threshold on i^2 + q^2
   0x0B   CHAN_EN           RW     0x00FF    [7:0] detection enable per channel
   0x10   REPORT_CHAN       RO     0x0000    [2:0] channel of the head report,
                                             [15] valid (a report is waiting)
   0x11   REPORT_INDEX      RO     0x0000    peak index of the head report
   0x12   REPORT_PEAK_HI    RO     0x0000    [5:0] peak[21:16]
   0x13   REPORT_PEAK_LO    RO     0x0000    peak[15:0]
   0x14   REPORT_POP        WO               any write removes the head report,
                                             no effect when empty
   0x20+c SPEC_POWER c      RO     0x0000    mean power of channel c, last window
   0x28+c SPEC_PULSES c     RO     0x0000    pulse count of channel c, last window
   ====== ================= ====== ========= ================================================

``report_overflow`` clears only by ``rst_n``. ``fifo_overflow`` clears with
every FIFO reset (``rst_n`` or ``CONTROL.adc_reset``). Reports queued
counts the entries that the host has not popped. The ``REPORT_*`` registers
show the head report while REPORT_CHAN[15] is 1 and read 0 otherwise.
Clamped registers read back the clamped value. A write takes effect in the
cycle after the core executes it. ``THRESH`` and ``CHAN_EN`` apply from the
next slot, ``SCALE`` from the next decimator output and ``STREAM_LEN`` from
the next stream start. ``SPEC_WINDOW`` applies at once, and the window in
progress ends at the next multiple of the new size.

Interrupt
---------

``irq`` = OR of (IRQ_STATUS and IRQ_MASK). A status bit is set by its event
(a report pushed, the FIFO overflow flag rising, a BIST failure at the end
of BIST, a report dropped) and cleared by writing 1 to it. An event in the
same cycle as the clearing write sets the bit again. ``irq`` follows the
status and mask registers one cycle later and falls in the cycle after the
last enabled bit clears. Because the FIFO overflow flag is sticky, its interrupt comes once
per FIFO reset.

SPI frame
=========

SPI is mode 0 (clock idles low, data sampled on the rising edge), MSB first.

.. table:: Frames

   ====== ================================================= ==========
   frame  bits on ``spi_mosi`` / ``spi_miso``               clocks
   ====== ================================================= ==========
   write  command {0, addr[6:0]}, data[15:0]                24
   read   command {1, addr[6:0]}, 8 dummy, data[15:0] out   32
   ====== ================================================= ==========

- ``spi_cs_n`` falls at least 18 ns before the first rising ``spi_sclk``
  edge. ``spi_mosi`` is set up 18 ns before each rising edge.
- ``spi_miso`` changes after a rising edge and is sampled by the controller
  at the next rising edge, within 16 ns. In a read, data bit 15 appears after
  rising edge 16 and bit 0 is sampled at edge 32. ``spi_miso`` is 0 outside
  read data.
- A write is complete at rising edge 24 and a read request at edge 8. A
  frame that ends earlier has no effect. Extra clocks after a complete frame
  are ignored.
- ``spi_cs_n`` stays high at least 100 ns between frames. It resets the bit
  counter and shift register while high.
- The first frame may start in the first cycle after the SPI logic leaves
  reset. After ``rst_n`` this is once the core has released and seen
  ``spi_cs_n`` high. A frame already running at that moment is ignored.

A read is executed in the core at most 5 ``clk`` cycles (38 ns) after edge
8, and its acknowledge is synchronized on ``spi_sclk`` by edge 11. The data
is loaded into the shift register at edge 16, so the crossing has five
``spi_sclk`` periods of margin. A request is accepted only when the previous
one has been acknowledged, which the minimum ``spi_cs_n`` high time
guarantees.

Output port
===========

A stream sends one sample per ``out_clk`` period on ``out_data`` =
{i[7:0], q[7:0]}, with ``out_valid`` high for every sample and ``out_frame``
high with the first sample only. The outputs change a quarter period
(3.756 ns) after ``out_clk`` rises, and the board captures them on the next
rising edge of ``out_clk``. ``out_clk`` runs whenever the chip is out of
reset. Between samples that are not yet written, and between streams,
``out_valid`` and ``out_frame`` are 0 and ``out_data`` holds the last sample
sent, so the pads do not switch. A stream of L samples
therefore has exactly L periods with ``out_valid`` high, the first of them
with ``out_frame``.

The frame buffers' port registers add three ``clk`` cycles between a
stream's start and its first sample at the output staging register, two on
each read and one on the written count, which applies only while the stream
waits for live samples. The first ``out_valid`` of a stream therefore comes
at most two ``out_clk`` periods later than without them, and a stream that
follows the live data runs three ``clk`` cycles further behind the newest
sample.

Meeting requests
================

.. table:: Outcomes where requests meet

   =========================================== =======================================================
   case                                        outcome
   =========================================== =======================================================
   hits on several channels in one period      queued in channel order, and across periods in
                                               detection order. Each pushes a report and a stream
   hit while the queue is full                 dropped with its stream, report overflow set, no
                                               other entry changes. Full is 8 entries waiting for
                                               the host or 8 waiting for a stream
   REPORT_POP during a stream                  pops only the report side. The stream runs to its
                                               end, and the entry leaves once both sides are done
   other SPI access during a stream            no effect on the stream
   STREAM_LEN written during a stream          the running stream keeps its length
   REPORT_POP and a push in one cycle          both happen, and the count does not change
   SPI write and the same register's event     for IRQ_STATUS the event wins and the bit stays
                                               set. STATUS cannot be written
   functional traffic during BIST              none until ``bist_done``. The ADC domain is in
                                               reset, and there are no grants and no streams
   SPI access during BIST                      every register is accessible. CONTROL writes take
                                               effect when the datapath starts
   ``rst_n`` during an SPI frame               frame aborted, a request not yet executed is lost
   ``rst_n`` during an ADC transfer            the sample in flight is lost, FIFO empty
   ``rst_n`` during a stream                   stream abandoned, ``out_valid`` low from the reset
   ``adc_reset`` during an ADC transfer        the sample in flight is lost and the FIFO empties.
                                               Samples already in the core are processed
   ``spi_cs_n`` high in a frame                the partial frame is dropped, and a held complete
                                               request is still executed
   two registers written in successive frames  executed in frame order
   frames closer than 100 ns                   not allowed. The later request may be refused (a
                                               write is lost, a read returns 0)
   =========================================== =======================================================

Where a case is not listed, only one request can reach the resource in a
cycle, or the order is free.
