===========================
Rangiroa-SYNC BIST and scan
===========================

Rangiroa-SYNC has two test features. A March C- memory BIST tests all twelve
SRAMs on the functional clock after every release of ``rst_n``, and needs no
pin of its own. Eight scan chains run through the flops of both levels and
are shifted from the ADC input pins to the output port pins. The figures
below are from the chip of run r07 and the ``corr`` layout of run r03, and
the final run replaces them.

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
   ``adc_i[7:0]``     in  ADC data                ``scan_in[7:0]``           held
   ``out_data[7:0]``  out stream data             ``scan_out[7:0]``          ``scan_out[7:0]``
   ``bist_done``      out BIST finished           chain state                chain state
   ``bist_fail``      out BIST result             chain state                chain state
   ================== === ======================= ========================== ==========================

With ``test_mode`` at 1, every flop is clocked from ``clk`` through its
clock mux, every reset synchronizer passes the ``rst_n`` pin through, and
every clock gate is enabled through its test enable. ``adc_clk`` and
``spi_sclk`` then reach no flop. Each ``scan_in[k]`` is ``adc_i[k]`` AND
``test_mode``, so the ADC pins reach no chain in functional mode. Every
other input is held at a fixed level in both scan phases. The scan shift
simulation holds ``adc_i[11:8]``, ``adc_q``, ``adc_clk``, ``spi_sclk`` and
``spi_mosi`` at 0 and ``spi_cs_n`` at 1.

``test_mode`` is a static strap. The functional constraints hold it at 0,
so its net is not repaired for slew (7.76 ns at the frame buffers' clock
gates in run r07, open in the sign-off pending list). It must be settled
before the first clock edge of a test and must not change during one.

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
of 12,000 cycles (90.1 us). The chip bench measured exactly 10,267 cycles in
run r07.

``bist_done`` and ``bist_fail`` are 0 from the assertion of ``rst_n``. Both
are set by the same clock edge at the end of the count and hold until the
next reset. ``bist_fail`` is the OR of the twelve macros' fail bits and is
valid once ``bist_done`` is 1. A reset during BIST clears both and starts
BIST again from the beginning.

Both pins are driven from registers. The SDC bounds them to 15 ns from the
``clk`` pin. The chip's timing model (run r07) gives at most 8.74 ns at the
slow corner into the 10 pF board load.

A tester runs BIST as follows:

#. Hold ``test_mode`` and ``scan_en`` at 0 and run ``clk`` at 133.125 MHz.
#. Hold ``rst_n`` low for at least 400 ns, then release it.
#. Wait at least 12,000 ``clk`` cycles, or until ``bist_done`` is 1.
#. Read ``bist_fail``, or ``STATUS`` and ``BIST_MAP`` over SPI.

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

.. table:: Chain lengths (chip run r07, ``corr`` run r03)

   ===== ================= =========== =========== ======= ==================
   chain in                chip flops  corr flops  total   out
   ===== ================= =========== =========== ======= ==================
   0     ``adc_i[0]``      841         460         1,301   ``out_data[0]``
   1     ``adc_i[1]``      842         460         1,302   ``out_data[1]``
   2     ``adc_i[2]``      842         461         1,303   ``out_data[2]``
   3     ``adc_i[3]``      842         460         1,302   ``out_data[3]``
   4     ``adc_i[4]``      841         460         1,301   ``out_data[4]``
   5     ``adc_i[5]``      842         461         1,303   ``out_data[5]``
   6     ``adc_i[6]``      842         460         1,302   ``out_data[6]``
   7     ``adc_i[7]``      842         461         1,303   ``out_data[7]``
   ===== ================= =========== =========== ======= ==================

The chains are 1,301 to 1,303 flops long, 0.15% apart. The scan shift
simulation of run r07 shifted a separate pseudo-random pattern through each
chain of the final netlists of both levels and measured every length as
listed.

The first flop of a segment is the one next to its input. The chip segment's
last flop reaches ``corr`` through a copy of the ``test_mode`` gate, so
``corr`` sees 0 on ``scan_in`` in functional mode.

.. table:: Segment ends (chip run r07, ``corr`` run r03)

   ===== ======== =================================================== ========================================================
   chain segment  first flop                                          last flop
   ===== ======== =================================================== ========================================================
   0     chip     ``u_frame_streamer.out_data[2]_reg``                ``u_frame_streamer.out_data[0]_reg``
   0     ``corr`` ``sample_index[10]_reg``                            ``u_detect.decide_index[11]_reg``
   1     chip     ``u_frame_streamer.out_data[5]_reg``                ``u_frame_streamer.out_data[4]_reg``
   1     ``corr`` ``u_detect.det_index[1]_reg``                       ``u_detect.det_chan[0]_reg``
   2     chip     ``gen_frame[4].u_frame_buffer/read_data_q[63]_reg`` ``u_frame_streamer.out_data[6]_reg``
   2     ``corr`` ``u_detect.det_index[13]_reg``                      ``u_detect.peak[5]_reg``
   3     chip     ``u_frame_streamer.stage_data[7]_reg``              ``u_frame_streamer.out_data[7]_reg``
   3     ``corr`` ``u_detect.det_peak[5]_reg``                        ``u_detect.det_peak[18]_reg``
   4     chip     ``u_channelizer.delay1_i[1]_reg``                   ``gen_frame[7].u_frame_buffer/u_collar.command[12]_reg``
   4     ``corr`` ``u_detect.det_peak[20]_reg``                       ``u_detect.det_power[4]_reg``
   5     chip     ``u_channelizer.comb1_i[5]_reg``                    ``u_channelizer.comb1_q[1]_reg``
   5     ``corr`` ``u_detect.det_power[21]_reg``                      ``u_detect.det_power[20]_reg``
   6     chip     ``u_frame_streamer.queue_index[64]_reg``            ``u_clk_rst.adc_enable_q_reg``
   6     ``corr`` ``thresh[3]_reg``                                   ``u_detect.power[61]_reg``
   7     chip     ``u_bist_ctrl.bist_cmd[1]_reg``                     ``u_frame_streamer.queue_peak[6]_reg``
   7     ``corr`` ``u_detect.root[11]_reg``                           ``thresh[11]_reg``
   ===== ======== =================================================== ========================================================

The full order of each segment is in the scan definition that each level's
placement writes (``scan_chains.json`` in its build folder) and in the
final netlists.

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

#. Set ``test_mode`` to 1 and ``scan_en`` to 1, with ``rst_n`` high. A low
   pulse on ``rst_n`` of at least 400 ns clears every flop, if a known
   start is wanted.
#. Shift 1,303 cycles (the longest chain). The bits of the shorter chains
   are padded at the start of the load, because their first bits leave the
   chain before the shift ends. The bit in a chain's last flop is on its
   ``out_data`` pin before the first shift edge, and the bit in its first
   flop after L - 1 shift edges for a chain of L flops.
#. Set ``scan_en`` to 0 and give one capture edge.
#. Set ``scan_en`` to 1 and shift out the response while the next pattern
   is shifted in.

A load or unload of all chains takes 1,303 cycles, 65.15 us at 20 MHz.
In run r07 the project had no ATPG patterns, and only shift was
simulated.

Timing in shift mode
--------------------

.. table:: Shift mode at sign-off (run r07)

   ====== ========== ========== ===================================================
   corner setup ns   hold ns    note
   ====== ========== ========== ===================================================
   slow   +17.225    +0.072
   typ    +22.239    +0.022
   fast   +24.849    -0.021     9 endpoints, the worst from the ADC reset
                                release to a channelizer scan input, open
   ====== ========== ========== ===================================================

The hold miss at the fast corner is the only scan timing miss, and it is
listed in the sign-off pending list with the chip's slack. The flat timing
across both levels reads -0.042 ns on the same path (run r07).

Not covered in run r07
======================

- The chip bench cannot inject a memory fault from the pins, so the
  ``bist_fail`` pin, ``BIST_MAP`` and IRQ_STATUS bit 2 were exercised only
  by the ``corr`` bench's planted compare failures.
- Every bench run keeps ``test_mode`` at 0. Scan was checked only by the
  shift simulation on the final netlists, and no capture was simulated.
