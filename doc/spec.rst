======================================
Rangiroa-SYNC specification (the plan)
======================================

Design
======

Rangiroa-SYNC finds LDACS frames on eight channels at once and measures the
occupancy of the DME band. It is a full chip on IHP SG13G2 with a pad ring,
clocked at 133.125 MHz.

An external dual 12-bit ADC delivers complex samples at 10 MSps with its own
forwarded clock, and they cross into the core clock domain through an
asynchronous FIFO. A time-multiplexed channelizer mixes the eight channels of the
1 MHz raster to baseband, decimates each by 16 to 625 kSps and scales it to
8-bit I and Q. The correlator matches every channel against the 375-sample
synchronization pattern once per sample, without multipliers. A
power-scaled threshold and a peak tracker turn the correlation into
detections, which are queued for the host and stream the detected frame
from its preamble out of a 16-bit port. A spectrum sensor keeps per-channel
power and a pulse count, and an SPI port holds configuration and status.
Twelve 256x64 SRAMs hold the correlation history and the frame buffers and
are tested by a March BIST after every reset.

Levels
======

The chip ``rangiroa`` holds the pad ring, the core logic, the eight frame
buffers and one instance ``u_corr`` of the partition ``corr``, which holds
the correlator and its four history banks. ``corr`` is hardened on its own
because it is half of the cells and the wire-bound part of the design. It
registers every input and output at its boundary, so every path across its
edge is flop to flop. It has a testbench of its own at its ports, since the
slot timing can only be observed there.

Clocks and modes
================

.. table:: Clocks

   ============ ============================================ ============== ==========================
   SDC name     source                                       period         domain
   ============ ============================================ ============== ==========================
   ``clk``      pad ``clk``                                  7.5117 ns      core, BIST
   ``clk``      pad ``clk`` (shift mode)                     50 ns          every flop, scan shift
   ``adc_clk``  pad ``adc_clk``                              100 ns         ADC capture, FIFO write
   ``spi_sclk`` pad ``spi_sclk``                             40 ns          SPI frame logic
   ``out_clk``  ``clk`` / 2 on the falling edge, port        15.0235 ns     forwarded to the board
   ``out_div``  ``clk`` / 2 on the rising edge               15.0235 ns     output registers
   ============ ============================================ ============== ==========================

``adc_clk`` and ``spi_sclk`` are asynchronous to ``clk``, and every crossing
goes through a ``sync_2ff`` or the Gray-coded FIFO pointers. Uncertainty is
0.22 ns for setup and 0.05 ns for hold on every clock.

.. table:: Modes

   ========= =========== ========= ===============================================
   mode      test_mode   scan_en   clocks
   ========= =========== ========= ===============================================
   ``func``  0           0         all five functional clocks
   ``bist``  0           0         functional clocks while the March test runs
   ``shift`` 1           free      every flop on ``clk`` at 20 MHz
   ========= =========== ========= ===============================================

In test mode every flop is clocked from ``clk`` through a ``clock_mux``,
every reset synchronizer passes the ``rst_n`` pad through, and every clock
gate is enabled through its test enable. Every input is constrained with a
1.0 ns transition (board edge rate), and every output drives 10 pF.

Output port timing
------------------

Both dividers are reset together and released after a rising ``clk`` edge,
so ``out_clk`` rises first and ``out_div`` a quarter of the output period
later. Data changes 3.756 ns after each ``out_clk`` rise and is captured by
the board at the next rise, with no multicycle exception. That leaves
15.0235 - 3.756 - 6.8 = 4.47 ns of setup margin and 3.756 - 1.5 = 2.26 ns of
hold margin. The ``clk`` pad's rise and fall delays differ by about 1 ns at
the slow corner and move ``out_clk`` against the data in either direction,
which leaves 3.25 ns and 1.21 ns after the uncertainties. Data and
``out_clk`` leave through the same pad cell into the same load.

Datapath
========

ADC capture and FIFO
--------------------

``adc_i`` and ``adc_q`` are registered on the rising edge of ``adc_clk``
(input delay 5 to 45 ns) and written into an 8 x 24 bit FIFO with Gray
pointers and two-flop synchronizers. One FIFO reset clears both pointers and
all their synchronizers, and the FIFO reads as empty while either side is in
reset. The ADC domain is in reset while ``rst_n`` is low, while
``CONTROL.adc_reset`` is 1 and until the datapath starts after BIST, so no
sample is taken and no overflow is flagged during BIST.

A write into a full FIFO drops the sample and sets an overflow flag, sticky
until the next FIFO reset and shown in ``STATUS`` and ``IRQ_STATUS``. The channelizer takes an input sample every 8 cycles at
most, against 13.3 available, and is never stalled, so an overflow means an
``adc_clk`` faster than specified.

Channelizer
-----------

One complex sample (12-bit I and Q) per input sample is processed for the
eight channels, one channel a cycle. Channel k (0 to 7) sits at
(2k - 7) x 0.5 MHz from the ADC centre.

- Phase: index ph_k in 0 to 19, 0 when the datapath starts. It is used, then
  stepped by (2k - 7) modulo 20 on every input sample.
- Table: C[m] = round(511 cos(2 pi m / 20)) and S[m] = round(511 sin(2 pi m /
  20)), rounded half away from zero (C = 511, 486, 413, 300, 158, 0, ...).
- Mix down: yi = (I C + Q S) >>> 9 and yq = (Q C - I S) >>> 9, arithmetic
  shift (floor). The products are at most 2048 x 511 x sqrt(2), so yi and yq
  fit 13 bits signed.
- CIC: order 3, R = 16, M = 1, 25-bit two's complement with wrapping. The
  gain is 16^3 = 2^12, so 13 + 12 = 25 bits hold every output. Integrators
  run on every input sample, the comb on input samples 15, 31, ... counted
  from 0. Each integrator adds the new output of the stage before it in the
  same input sample, and each comb subtracts its input of the previous
  decimated sample from its present input.
- Scaling: out = saturate_8(cic >>> SCALE), SCALE 0 to 31, reset value 14.
  At 14 an in-channel tone saturates above about 508 ADC LSB, 12 dB below
  ADC full scale, and SCALE = 17 passes a full-scale tone.

The eight outputs of one decimation go to the router, channel 0 first. Every
16 input samples give one output per channel, that is 16 x 13.3125 = 213
``clk`` cycles per sample period (625 kSps).

Sample router
-------------

The router holds up to 16 samples (two periods) in order and hands each to
``corr`` (one per grant, ``smp_valid`` held until granted), to its
channel's frame buffer and to the spectrum sensor. The frame buffer and the
spectrum sensor take the sample in the cycle after the channelizer delivers
it, whether or not ``corr`` has taken it. It keeps a 16-bit sample
index that the eight channels of one period share, 0 for the first period
after the datapath starts, wrapping freely and only reported. Every ring
keeps its own position counter (modulo 384 in ``corr``, modulo 1,024 in the
frame buffers), because 384 divides no power of two.

With ``CONTROL.run`` = 0 the correlator grants nothing, the router keeps
the two oldest waiting periods and drops later ones, and the frame buffers,
the spectrum sensor and the index carry on. When ``run`` returns to 1,
``corr`` takes the kept periods first, and a period that starts while more
than 8 samples still wait is dropped. The correlator never sees part of a
period.

Correlator
----------

The model and the RTL agree bit for bit. A sample x = (i, q) has 8-bit
parts and the pattern c[0..374] 4-bit parts (-8 to 7), two's complement.
The pattern follows the LDACS OFDM numerology (five symbols of 64 + 11
samples, the first two shaped like the synchronization symbols) with
subcarrier values of our own choice, and the pattern generator script writes
its tables. Its energy, the sum of cr^2 + ci^2, is E_c = 6,386.

The correlation of the sample at n is::

   C[n] = sum_{k=0}^{374} x[n-374+k] conj(c[k])
   re   = sum (xi cr + xq ci)
   im   = sum (xq cr - xi ci)

Each term is at most 2 x 128 x 8 = 2,048, so abs(re) and abs(im) stay below
375 x 2,048 = 768,000 < 2^21 and fit 22 bits signed. Positions never written
since reset hold zero (BIST leaves zeros), so early sums run over what
exists.

History ring
~~~~~~~~~~~~

Each channel c has a ring of 384 positions. The position counter p_c names
the newest sample. It is 383 after reset, and on every accepted sample
p_c becomes (p_c + 1) mod 384 before the sample is written there.

Position s is stored at row r = s / 16 (0 to 23), bank b = (s mod 16) / 4 and
lane l = s mod 4. The address is c x 24 + r (0 to 191). The bank word holds
the sample as {i, q} in bits [16l+15 : 16l]. A write drives the 16-bit sample
on all four lanes of the data input and selects lane l with the bit mask.

Reads and rotator
~~~~~~~~~~~~~~~~~

The oldest retained sample x[n-383] sits at q0 = (p + 1) mod 384. Read t
(t = 0 to 23) fetches row (q0 / 16 + t) mod 24 from all four banks, 256 bits,
with row sample k in bits [16k+15 : 16k]. The rotator shifts by a = q0 mod 16,
so lane j (0 to 15) takes row sample (j + a) mod 16, and its offset from the
oldest sample is:

.. table:: Lane offsets

   ============== ================================ =====================================
   lane           offset o at read t               coefficient
   ============== ================================ =====================================
   j < 16 - a     16 t + j                         c[16 t + j - 9]
   j >= 16 - a    16 ((t - 1) mod 24) + j          c[16 ((t - 1) mod 24) + j - 9]
   ============== ================================ =====================================

Offset o pairs with coefficient o - 9, and offsets 0 to 8 add nothing. Each
lane holds its own 24-entry table and picks entry m = t or m = (t - 1) mod 24.

Lanes, tree and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tap lane forms the multiples 1x to 8x of I and of Q once by shift and add
(3 = 2 + 1, 5 = 4 + 1, 6 = 4 + 2, 7 = 8 - 1) and selects and negates them by
the real and imaginary coefficient, so one set of multiples serves both
products. A lane term fits 13 bits, the 16-to-1 complex adder tree adds 4 bits
and the accumulator over 24 reads adds 5, which gives the 22 bits above.

Detection
---------

Magnitude
~~~~~~~~~

With u = max(abs(re), abs(im)) and v = min(abs(re), abs(im))::

   M = u + (v >> 2) + (v >> 3)

M is unsigned, 22 bits, with truncating shifts. Against the true magnitude,
with t = v / u in 0 to 1, the ratio is (1 + 0.375 t) / sqrt(1 + t^2). It is 1
at t = 0, has its maximum sqrt(1 + 0.375^2) = 1.068 at t = 0.375 and falls to
1.375 / sqrt(2) = 0.972 at t = 1. The error is therefore -2.8% to +6.8%
(plus up to 2 LSB from the truncation).

Window power and square root
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample power is e = xi^2 + xq^2 (at most 32,768). The window power P_c
is the running sum over the last 375 samples, the same window as the
correlation::

   P_c <= P_c + e(x[n]) - e(x[n-375])

The fill count f_c counts accepted samples since reset and saturates at 375.
The subtraction happens only when f_c was already 375 before the sample.
x[n-375] is the sample at offset 8, which the window loses. P_c is at most
375 x 32,768 = 12,288,000 < 2^24, so 24 bits. R = floor(sqrt(P_c)) is exact,
at most 3,505, 12 bits, computed bit-serially within the slot.

Threshold
~~~~~~~~~

With K = ``THRESH`` (12 bits unsigned, 4 fractional bits)::

   T = (K x R) >> 4                       (at most 20 bits)
   A = (M >= T) and (f_c = 375 after this sample) and CHAN_EN[c] and (K != 0)

The slot takes K and CHAN_EN[c] once, in its transfer cycle, and keeps them
through the product and the decision. The product is formed by shift and add
within the slot. The test M >= K R / 16 is M / sqrt(P) >= K / 16, and both
sides of the ratio scale linearly with the signal amplitude g (M is
proportional to g, P to g^2, so R to g). One K therefore holds at every
level, as long as the 8-bit samples are neither saturated nor dominated by
rounding. A threshold against P itself (the first form of the plan) moved by
a factor of 10 for every 20 dB of level.

For a reference, in white noise M / R has a Rayleigh distribution with
sigma^2 = E_c / 750, and a clean frame at the peak gives M / R = sqrt(E_c
SNR / (1 + SNR)) (80 at high SNR).

.. table:: Threshold factor, true magnitude

   ========= ======= ================================= ================================
   THRESH    K / 16  white noise, samples over T       SNR where the mean peak equals T
   ========= ======= ================================= ================================
   0x0C0     12.0    2.1e-4                            -16.4 dB
   0x100     16.0    3.0e-7                            -13.8 dB
   0x140     20.0    6.3e-11                           -11.8 dB
   ========= ======= ================================= ================================

The host chooses K for its false-alarm rate. The magnitude approximation
reads up to 6.8% high, which lowers the effective threshold by that much.

Peak tracking
~~~~~~~~~~~~~

Each channel keeps a tracking flag, the peak PK, its index PI and an age G.
HOLDOFF is 16 samples.

- Not tracking: when A, start tracking with PK = M, PI = index(n), G = 0.
- Tracking: when M > PK, take the new peak and clear G. Otherwise G counts
  up. When G reaches 15 and this sample does not raise the peak, report the
  hit (PI, PK) and stop tracking. The report comes 16 samples after the peak.
- A only starts tracking. New maxima are taken regardless of A, and clearing
  ``CHAN_EN[c]`` does not cancel a running track.

Every slot gives one decision on ``det_*``: ``det_valid`` for one cycle with
the channel, the window power after the update, and either the hit (peak
index and peak) or this sample's index and magnitude.

Budgets
=======

Sample period
-------------

A slot is 25 cycles: the transfer, the write, 24 reads. The history port is
busy in every cycle of the slot, because the next slot's write (cycle 26)
follows the last read (cycle 25). Eight slots take 8 x 25 = 200 of the 213
cycles of a sample period, which leaves 13 cycles (6%) for the phase of the
router against the grants.

Decision latency
----------------

Slot cycle 0 is the transfer cycle, in which ``smp_valid`` and ``smp_ready``
are both high at the ``corr`` ports.

.. table:: Slot pipeline

   ========= ===========================================
   cycle     stage
   ========= ===========================================
   0         transfer, boundary input register
   1         history write (one bank, one lane)
   2 to 25   24 reads, oldest row first
   26        SRAM read register at the macro pins
   27 to 28  rotator
   29 to 30  tap lanes
   31 to 32  adder tree
   33        accumulator
   34 to 35  magnitude and threshold compare
   36        decision register (the ``det_`` output register)
   ========= ===========================================

``det_valid`` rises in cycle 36 against the limit of 38. Any stage added in
closure is taken from these two cycles.

SRAM read path
--------------

Clock to data out of the macro is 5.22 ns at the slow corner. Every data
output is captured by a register at its pin, with no logic before it and no
other load. The path then has 7.5117 - 0.22 - 5.22 = 2.07 ns for the flop's
setup, a short wire and clock skew, against a required setup slack of
0.3 ns. Write paths start at registers too. BIST uses the separate
``A_BIST_*`` pins, so no BIST mux sits on a functional path.

Lane count
----------

LANES is fixed at 16. With 12 lanes a slot needs 384 / 12 = 32 reads and one
write, 33 cycles. Eight channels would take 264 cycles against 213 (six
channels fit), and the decision would come at cycle 43 or later against 38.
A 12-sample lane row also does not match the 16-sample bank row or a
power-of-two rotator.

Memories
========

All twelve macros are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x
118.78 um, pins on the bottom edge, Metal1 to Metal4 blocked), each behind a
``sram_256x64`` wrapper with ``A_DLY`` tied to 1. ``A_CLK`` and
``A_BIST_CLK`` take the same gated ``clk``. The four history banks are in
``corr`` (layout above, addresses 192 to 255 unused). The eight frame
buffers are in the chip, one per channel, with position = index mod 1,024 at
word position / 4 and lane position mod 4. A frame buffer read takes the
macro first and a write waits at most one cycle, since reads come at most
every other cycle.

Every signal between a frame buffer and the rest of the chip passes a port
register at the open end of the buffer's pin channel: the write strobe and
sample, the read request and position, the read sample, the written count,
and the BIST command and fail bit. The BIST command register and the write
hold register serve as port registers, so only the read and count paths and
the fail bit gain a cycle. A read returns its sample five cycles after the
request (three before the port registers), and the streamer sees the
written count two cycles after the write enters the macro's input
registers, which only delays a read.

Both layouts write the sample on all four lanes and select one with the
mask, so 16 data nets and 4 mask nets reach the 128 input pins. The data and
mask inputs need about 1 ns of hold at the slow corner, and the repair acts
on these 20 nets and not on every pin. The datasheet allows no access in the
cycle before and after ``A_BIST_EN`` changes, so the collars hold ``A_MEN``
and ``A_BIST_MEN`` low in those cycles.

Streaming and the report queue
==============================

Every hit is pushed into one queue, and an entry holds the channel, the peak
index and the peak. The streamer and the host read the queue in the same
order. The streamer consumes an entry when its stream starts, and the host
reads the head through ``REPORT_*`` and consumes it with ``REPORT_POP``. An
entry leaves the storage once both have consumed it, and the queue is full
when 8 entries wait on either side. A hit that finds it full is dropped with
its stream and sets the sticky report overflow. Reports and streams are
dropped together and never reordered, so the k-th ``out_frame`` belongs to
the k-th report. Hits of one sample period are pushed in channel order. A
host that stops popping stops the queue after 8 hits.

A stream starts at s = PI - 374 (modulo 65,536) and carries L =
``STREAM_LEN`` samples (taken at the start), one per ``out_clk`` period or
two ``clk`` cycles, with ``out_valid`` on every sample and ``out_frame`` on
the first. It reads the frame buffer at port speed and waits, with
``out_valid`` low, for samples not yet written, so it follows the live data
once it catches up.

Stream length bound
-------------------

The stream side releases an entry when its stream starts, so a new hit can
find up to eight entries ahead of it (the running stream and seven waiting).
The frame buffer holds samples N - 1023 to N after sample N is written, and a
stream must read its first sample, x[n_p - 374], before sample n_p + 650
overwrites it. Streams read stored samples at 2L / 213 periods each and
follow the live data once they catch up.

- Eight hits in one period, all with peak n_p, reported at n_p + 16. For L
  up to 390 the eighth stream starts within 7 x 2L / 213 periods of the
  report, by n_p + 42. For longer L the first stream catches up and ends
  with the live sample n_p - 375 + L, streams two to seven take 2L / 213
  each, and the eighth starts at n_p - 375 + L (1 + 12/213). It must start
  by n_p + 649, so L (1 + 12/213) <= 1,024.
- A ninth entry in line. Nine entries from eight channels include two of
  one channel, whose peaks are at least 17 samples apart (a channel starts
  a new track only after its report). The oldest entry ahead therefore
  peaked at least 17 periods before the new one, and the condition becomes
  L (1 + 16/213) <= 1,024 + 17.

We allow one period for queue hand-over and the read pipeline, which gives
L <= 968 from the first case and L <= 967 from the second. We fix the
maximum at 960. At 960 the eighth stream of a batch starts at n_p + 639 (10
periods to spare), and a ninth entry in line has 8 periods to spare.
``STREAM_LEN`` clamps writes to 1 to 960.

Spectrum sensor
===============

The window is W = 2^SPEC_WINDOW samples per channel (4 to 15, reset 10).
Every sample adds e = i^2 + q^2 to the channel's sum (at most 2^15 x 2^15,
31 bits) and counts it when e > ``PULSE_THRESH``. At the window end
``SPEC_POWER[c]`` = sum >> SPEC_WINDOW (16 bits) and ``SPEC_PULSES[c]`` takes
the count, saturated at 65,535. Windows end where the low SPEC_WINDOW bits
of the period count are all ones, so they are aligned to multiples of W
since the datapath started, and a new ``SPEC_WINDOW`` ends the window in
progress at the next boundary of the new size. The window that a
``SPEC_WINDOW`` write ends is not of the new size. Its ``SPEC_POWER`` is no
mean power and keeps the low 16 bits of sum >> SPEC_WINDOW.

SPI and registers
=================

SPI is mode 0, MSB first. A frame starts with an 8-bit command {rw,
addr[6:0]}. A write carries 16 data bits (24 clocks), a read 8 dummy clocks
and then 16 data bits on ``spi_miso`` (32 clocks). The registers are 16 bits
wide at 7-bit addresses, and the interface specification has the full map
and frame timing. Configuration and status sit at 0x00 to 0x0B, the
head report and its pop at 0x10 to 0x14, the spectrum results at 0x20 to
0x2F.

Resets
======

Every register has an asynchronous reset. Each reset asserts asynchronously
and is released synchronously in its own domain (``reset_sync``, bypassed in
test mode). No port accepts a transfer while the logic behind it is in
reset.

.. table:: Resets, each alone

   ================== ========================================== ================
   reset              effect                                     minimum length
   ================== ========================================== ================
   ``rst_n`` low      every domain to reset values, queue and    400 ns
                      stream cleared, SPI frame and held request
                      cleared, ADC domain held until the
                      datapath starts again after BIST
   ``adc_reset`` = 1  capture register, FIFO pointers, storage,  4 adc_clk
                      synchronizers and overflow flag cleared,   periods (400 ns)
                      FIFO empty, core state kept
   ``spi_cs_n`` high  bit counter and shift register only, a     100 ns
                      held request is still executed
   ================== ========================================== ================

Entering reset needs no clock edge, only the flops' pulse width and the
spread of the reset tree. We still require every reset to span two complete
periods of the slowest clock that it clears, so that each release
synchronizer and handshake register would clear even under a synchronous
reset. A pulse of three ``adc_clk`` periods always contains two complete
ones, and we round up to four (400 ns, 53 ``clk`` cycles) for a slow or
starting ADC clock. ``CONTROL.adc_reset`` reaches both FIFO sides through
one ``clk`` register and their own ``reset_sync``. Setting and clearing it
takes two SPI writes, at least 1,060 ns apart, so a host meets the length
without counting. The core side leaves reset two ``clk`` cycles after the
bit clears and the ADC side two ``adc_clk`` edges after, and the FIFO reads
empty in between.

``spi_cs_n`` stays high at least 100 ns between frames. A request is
complete at the last rising ``spi_sclk`` edge of its frame. The core sees
its toggle after two synchronizer stages and up to one cycle of phase,
executes it in the next cycle and acknowledges in the one after, 5 cycles or
38 ns. The SPI side takes a new request only after it has synchronized that
acknowledge, on the first rising edges of the next frame. With 100 ns high,
plus the half period before and the setup after, the acknowledge waits at
the synchronizer before the next frame starts, with more than twice the
turnaround to spare. The core also needs ``spi_cs_n`` high for 2 cycles
(15 ns) to see it after a reset.

After ``rst_n`` the SPI frame logic and the held request stay in reset until
the core, after its own release, has seen ``spi_cs_n`` high. A frame running
at the release is ignored, and no write is repeated or invented. The first
frame may start 8 ``clk`` cycles (60 ns) after the release of ``rst_n``:
the core reset synchronizer takes 2 cycles, the ``spi_cs_n`` synchronizer 2
more and the release register 1, which leaves 3 cycles of margin.

BIST
====

BIST starts after every release of ``rst_n`` and runs all twelve macros in
parallel, one operation per cycle, March C- with N = 256::

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

That is 10N = 2,560 operations for each of the backgrounds 0x5555, 0x3333,
0x0F0F and 0x0000 (over 64 bits, "w1" writes the inverse). The last is all
zero, so every macro holds zeros when the datapath starts, which the history
and the window power rely on.

``bist_ctrl`` registers a 16-bit command (address, read, write, polarity,
background, compare valid) and broadcasts it. The frame buffers and the
``corr`` boundary add one register stage, and each collar one more. A collar
expands the background to 64 bits with all mask bits set and compares the
owner's read register at the macro pins with the expected word two cycles
after the read, with a sticky fail bit. It delays ``A_BIST_EN`` by two
stages and blocks both ports in the cycle before and after the change.

- Cycles: 2 for the reset synchronizer, 4 to enter, 4 x 2,560 = 10,240
  operations, 16 to drain the last compares, 4 to exit and 1 for the result,
  10,267 ``clk`` cycles from the ``rst_n`` pad against 12,000 (15% margin).
- Results: ``bist_done`` rises after the last compare, ``bist_fail`` is the
  OR of all fail bits, and ``BIST_MAP`` has one bit per macro (0 to 7 frame
  buffers, 8 to 11 history banks). A failure sets ``IRQ_STATUS`` bit 2.
- Then the datapath starts: the ADC domain is released, the channelizer and
  router start, and ``corr`` sees ``cfg_run`` = ``CONTROL.run``.

Scan
====

The flow inserts eight chains. Chain k runs from ``adc_i[k]`` through a chip
segment, into ``corr`` at ``scan_in[k]``, through a ``corr`` segment, out of
``scan_out[k]`` to ``out_data[k]``. Both levels split their flops evenly over
the eight segments and stitch them by location, so the chains are within 5%
of each other. No chain ends on the first stage of a synchronizer. In the
released layouts the chains hold 1,351 to 1,352 flops, 0.07% apart (run
r26).

Shift runs at 20 MHz. The shift mode leaves ``scan_en`` free, so the capture
paths between flops of the former ``adc_clk``, ``spi_sclk``, ``out_div`` and
``clk`` domains, which reach their clock pins through different muxes, are
timed for hold at the fast corner.

Floorplan
=========

Utilization is the placed standard-cell area of both levels (no fill, decap
or tap cells) plus the twelve macros, over the L-shaped core area. ``corr``
is sized to 46% of its own contents in the same way.

.. table:: Size estimate, about 24 um2 a cell

   ================== ================== ==============
   item               chip               ``corr``
   ================== ================== ==============
   cells              32,000             16,000
   cell area          0.768 mm2          0.384 mm2
   macros             12 x 0.0932 mm2    4 x 0.0932 mm2
   contents           1.886 mm2          0.757 mm2
   area at 46%        4.10 mm2           1.65 mm2
   outline            L in 2.2 x 2.2 mm  1.64 x 1.0 mm
   ================== ================== ==============

The L is a 2.2 mm square less the 0.8 x 0.8 mm notch at the lower left,
4.20 mm2, or 45% at the estimate. The pad ring adds 180 um a side and the
core ring about 45 um, so the die is about 2.65 mm.

The first synthesis came in well above the estimate, so the sizes follow the
measured contents. Nothing was padded or cut, and the lane count stays at
16. The plan is corrected to the measured logic: 30,100 cells for ``corr``
and 22,500 for the rest of the chip, 52,600 in all, counted without the
synthesis buffers, ties and pads. The outline was fixed at RTL freeze from
the placements of runs r01 and r02 (below) and stays as it is.

.. table:: Measured at first synthesis and placement (runs r01 and r02)

   ====================== ===================== ======================
   item                   chip                  ``corr``
   ====================== ===================== ======================
   synthesized cells      18,106 (``corr`` out)  22,852
   placed cells           25,887                34,393
   placed cell area       about 0.60 mm2        about 0.51 mm2
   outline                die 3.08 x 3.08 mm    1.649 x 1.213 mm
   core                   L in 2.36 x 2.36 mm   1.629 x 1.191 mm
   utilization            45.0%                 45.8%
   ====================== ===================== ======================

The synthesized counts of runs r01 and r02 came from a synthesis script
that preceded the first committed flow (commit 6725557) and is not in the
history. That commit's synthesis gives 39,179 cells for ``corr`` and 22,617
for the chip as sign-off's size check counts them (macros and ``corr``
aside), with 9,138 and 1,333 buffers from the delay-driven ABC script.
The netlist stage removes those buffers before placement, so the placed
counts above already follow the larger netlist.

.. table:: Cell counts of release 1.0 (run r16)

   ============================================= ========= ========= =========
   count                                         chip      ``corr``  both
   ============================================= ========= ========= =========
   sign-off's size check (synthesized netlist)   23,768    39,225    62,993
   buffers from synthesis                        1,238     9,112     10,350
   logic (no synthesis buffers, ties or pads)    22,465    30,111    52,576
   registers                                     7,096     3,683     10,779
   placed standard cells at release              31,663    37,857    69,520
   antenna diodes at release                     543       83        626
   ============================================= ========= ========= =========

Sign-off's size check limits each level to 48,000 cells without buffers
and ties. The chip's count also leaves out its 55 signal pads. Synthesis of
each commit since 6725557 shows where the counts grew:

.. table:: Growth since the first committed synthesis

   ======== ===================================================== =========== ===========
   commit   change                                                chip        ``corr``
   ======== ===================================================== =========== ===========
   6725557  first committed flow                                  22,617      39,179
   d7698a7  each frame buffer keeps its hierarchy, so their BIST  +749        0
            registers are no longer merged (registers 6,382 to
            6,734)
   2604d90  port registers at each frame buffer's channel mouth   +402        +46
            and the streamer's return pipeline (registers 6,734
            to 7,096); ``corr``'s assertion waits for the first
            reset, and ABC maps the changed netlist with 72 more
            logic cells and 26 fewer buffers
   ======== ===================================================== =========== ===========

No later commit changes either synthesized netlist. Placement, the clock
tree and the repairs add the rest of the placed count. The final databases
hold 1,790 (chip) and 2,296 (``corr``) hold delay cells
(``sg13g2_dlygate4sd3_1``) and 1,852 and 845 ``sg13g2_buf_16``, the clock
trees' cell.

RTL freeze and outline
----------------------

The RTL is frozen at commit 65062e6. Later RTL changes need a reason from a
report, a review or a failing test. The outline below is fixed from here on.

.. table:: RTL changes after freeze

   ============================================= ==========================================
   change                                        reason
   ============================================= ==========================================
   each frame buffer instance keeps its          run r06: flat synthesis merged the eight
   hierarchy through synthesis                   buffers' identical BIST registers into one
                                                 set that crossed the die (-3.78 ns)
   port registers at each frame buffer's         run r07: the read lanes into the streamer's
   channel mouth (read latency 3 to 5 cycles,    FIFO and the router's write strobe ran both
   written count one cycle later, fail bit one   along a pin channel and across the chip
   cycle later); the streamer's return pipeline  (-1.012 ns at sign-off, -1.860 ns after the
   follows with six stages                       routed repair)
   ``corr``'s ``one_transfer_per_slot``          run r07 gatesim: from the all-ones and
   assertion waits for the first reset           seeded starts the assertion fired before
                                                 any reset had acted
   ``corr_detect`` takes K and the channel's     ``corr`` bench run flip: a ``THRESH``
   enable once per slot, in its transfer cycle,  write from 0 to a nonzero K inside a slot
   and carries them to the product and the       gave T = 0 with K != 0 at the decision,
   decision                                      and noise started a false track
   the spectrum sensor carries the window's      chip bench run specwindow: a
   shift with its end flag to the result         ``SPEC_WINDOW`` write one or two cycles
                                                 after a window-ending sample divided that
                                                 window by the new size
   ============================================= ==========================================

The floorplan script sizes the core square from both constraints and takes
the larger side:

- Area: the chip's synthesized cell area times 1.08 for placement growth
  (0.589 mm2), the placed ``corr`` cells (0.516 mm2) and twelve macros of
  0.0932 mm2 make 2.223 mm2 of contents. At 46% that is 4.833 mm2 of L, so
  a square of 2.339 mm less the 0.8 mm notch.
- Stack: ``corr`` (1.213 mm high) with its 20 um halo, one frame-buffer pair
  (0.295 mm) with its halos, and the 0.8 mm notch need 2.358 mm of height.

The stack wins, so the core is the L in a square of 2.358 x 2.359 mm,
4.921 mm2, and the planned utilization is 45.2%. These are the figures of
runs r01 and r02 that fixed the outline at RTL freeze. The released layouts
place at 46.06% of the L and 45.81% of ``corr``'s core (run r16). The pad ring, bond pads
and seal ring add 360 um a side.

The pad cells, I/O fillers and corner cells of a side join their wells,
implants and supply buses only by abutment, so each side of the ring between
its two corners is a whole number of the kit's 1 um I/O sites and every pad
starts on that grid. The die is the outline at RTL freeze cut down to that,
with the core where it was.

.. table:: Outline at RTL freeze

   ==================== ================================
   item                 value
   ==================== ================================
   outline at freeze    3078.24 x 3076.92 um (9.471 mm2)
   die                  3078.00 x 3076.00 um (9.468 mm2),
                        on whole I/O sites
   core square          2358.24 x 2358.72 um
   notch (lower left)   800.16 x 801.36 um
   L-shaped core        4.921 mm2
   ``corr`` outline     1649.28 x 1213.38 um
   planned utilization  45.2%
   ==================== ================================

- ``corr`` sits at the top left. Two history banks stand side by side at its
  top edge (R0, pins down) and two at its bottom edge (MX, pins up), with
  the rotator, lanes, tree and detection in the band between. Read registers
  sit at the bank pins, and no rotator stage crosses more than half the band.
- Frame buffers stand in facing pairs (R0 and MX) around their pin channels,
  whose width the floorplan sets from the 2 x 64 read registers and two
  collars they hold. Three pairs form a column below ``corr`` near the east
  edge, with the streamer and output registers toward the east pads. The
  pairs stand back to back with only their halos between them, because a
  macro blocks Metal1 to Metal4 and a cell between two pairs could reach its
  pin channel only around the end of the column. The
  fourth pair sits in the 0.4 mm strip between the notch and ``corr``,
  because the 0.56 mm beside ``corr`` is narrower than a macro.
- FIFO, channelizer, router and spectrum sensor sit at the inner corner of
  the L next to the ADC pads. Register file, SPI, BIST controller and
  interrupt logic sit to the right of ``corr``.
- The notch is a hard placement and routing blockage with no power grid.
  Every macro has a halo.

The frame buffers have no placement fences. Run r08 tried three fence
layouts, and each failed: global placement did not converge with regions,
fences created at legalization broke setup by 3 to 4 ns, and fences round
the port registers overflowed global routing. The port registers at each
channel mouth closed the read and write paths without fences in release
1.0, so the flow no longer has fence code.

Pads are at most 20 a side: the 19 output pads and one IOVSS on the east
edge, ``adc_clk`` and ``adc_i`` on the west and ``adc_q`` on the south edge
beside the notch, and SPI, clock, reset, test and BIST pins on the north
edge. Core supply pairs go two each on north, west and south, away from the
notch. The integration notes list the pads per side. One clock tree from the
``clk`` pad on the north edge reaches the ``corr`` clock pin, the frame
buffers and the chip flops, balanced to the insertion delay that the
``corr`` timing view publishes.

Power grid
==========

- A core ring on TopMetal1 and TopMetal2, fed from the six core supply pairs.
  The grid generator joins the ring to the pads of the east and west edges.
  Each core supply pad on the north and south edges gets a strap of its own
  to its ring, on TopMetal2 for VDD (the outer ring) and on TopMetal1 for
  VSS, which passes under the VDD ring.
- Metal1 rails, with vertical TopMetal1 straps and via stacks down to the
  rails. Metal1 and Metal5 are both horizontal, so Metal5 straps could feed
  only the rail below them.
- Horizontal TopMetal2 straps across the TopMetal1 straps.
- Over every macro, Metal5 straps cross its Metal4 supply pins and tie up to
  TopMetal1. Metal5 is otherwise left to signals, which use Metal1 to Metal5.
- ``corr`` has the same structure up to TopMetal1, whose straps are its
  supply pins. The chip's TopMetal2 straps cross them.
- Static IR drop is 3% per rail, split as 2% for the chip grid and 1% inside
  ``corr``, at the activity of the sustained run.
- TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
  for over 50 um (TM2.bR), straps and rings included. We measure this on the
  layout ourselves.
- Decoupling cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) take half of
  each run of free sites in both cores, placed before detailed routing so
  that the router sees their Metal1. The other half stays free for the
  routed repair and then takes plain fill.

Antenna protection
==================

The SRAM's LEF gives each input's gate area but not the metal inside the
macro behind the pin, which carries up to 70 of the ratio limit of 200 on
the address pins, 22 on the controls and 10 on data and mask. A routed
micron adds about 1.0 to the ratio (0.2 um wires on a gate area of
0.20085 um2). Before global routing, each SRAM input whose net spans more
than 50 um (address pins), 95 um (controls) or 110 um (data and mask) in
half perimeter gets a diode beside the pin, which keeps the unprotected
net under 120, 60% of the limit. The router's own antenna check leaves out
each input's own Metal1, up to 3.9 of the ratio in the kit's cells, so the
routing stages repair to a limit of 196.

Clock and reset trees
=====================

Release 1.0 took the tree builder's defaults, which chain a buffer every
100 um of trunk and use the strongest buffer (``sg13g2_buf_16``) for every
cell: 14 levels of ``buf_16`` at fanout 1 or 2 in ``corr``, 1,850 of them at
the chip with 404 dummy loads and chains of delay buffers that reached no
sink. Release 1.1 sizes each tree from its sinks and the floorplan.

- Leaves: clusters of at most 8 clock pins (the kit's fanout limit) within
  100 um, about 40 fF with their wire, each driven by an ``sg13g2_buf_2``.
- Trunk: ``sg13g2_buf_4`` and ``sg13g2_buf_8``, a buffer every 300 um in
  ``corr`` (1.65 x 1.21 mm) and every 400 um at the chip, from a root of
  ``sg13g2_buf_16`` in ``corr`` and ``sg13g2_buf_8`` at the chip. The
  balancing delay buffers take the root's cell.
- No dummy loads. A buffer whose output reaches no sink is removed once
  the tree stands.
- ``corr``'s register tree has 6 buffers from the port to every leaf, where
  release 1.0 had 12 to 13.
- At the chip, each clock gate and test clock mux hangs on the register
  tree net whose arrival, with the gate's own branch, best meets the plain
  flops' mean arrival. In shift mode every flop takes ``clk`` through its
  test clock mux, so the branches behind the muxes arrive with the register
  tree in both modes.
- The two output clock dividers share one leaf: a buffer beside the
  ``out_div`` divider drives its clock pin and the inverter in front of the
  ``out_clk`` divider's clock mux. In release 1.0 the inverter hung on the
  macro tree and its divider took its clock 1.6 ns after the other.
- The latest ``clk`` sink in the clock report, 9.2 ns at the slow corner in
  release 1.0 (9.243 ns, run r16) and run r19 (9.197 ns), is the
  ``out_clk`` divider ``u_clk_rst.out_clk_q_reg``, the one register that
  ``clk``'s falling edge clocks (through the inverter and its clock mux).
  The report counts every arrival from the rising edge, so 3.756 ns of it
  is the half period. The clock pad passes the falling edge in 1.448 ns at
  the slow corner against 0.242 ns for the rising edge, and the rest, 3.99
  ns, is the tree that the ``out_div`` divider shares (4.214 ns with its
  own leaf buffer, run r19). The tree does not reach it late.
- The routed repair's clock-slew round gives a register whose clock pin is
  over 150 ps at the typical corner a buffer of its own. A block's buffer
  stands outside the block's edge level with its clock pin: ``corr``'s
  clock pin is on its east edge, and in run r19 a buffer put at ``corr``'s
  origin drove 1,650 um of wire to it (0.78 ns of slew at the fast corner).
- The output port's window: the placement-stage hold repair gives each
  output whose hold it reads short a delay cell in front of its pad. At
  the slow corner it reads the long net from the ``out_clk`` divider to its
  pad with 0.6 ns of wire delay and 1.5 ns of slew, which routing does not
  bear out, so in run r19 every output took a ``dlygate4sd3_1`` that cost
  0.7 to 0.8 ns of setup. A last round of the routed repair times each such
  cell, and the buffer in front of it where that buffer drives it alone,
  with each candidate cell at each corner in a session of its own, and
  keeps the pair whose worst margin over release 1.0's output port slack
  (setup and hold per corner) is largest.

Each reset gets a planned buffer tree on its existing net, built by the
clock tree stage with no RTL change. The repair buffers below the reset's
root (``corr``'s ``rst_n`` port, or at the chip each release register or
test bypass mux) are removed, the sinks are split by recursive bisection
into clusters of at most 8, each cluster gets a buffer at its centre sized
for its load, and the same is done with those buffers up to one trunk
buffer. In ``corr`` that gives 528 buffers in three levels and a trunk for
3,683 reset pins, where release 1.0 had chains of up to eleven ``buf_1``
and ``buf_2``. A hardened block's reset pin, and the ``out_clk`` divider's,
whose recovery is checked on a half period, take the root directly.

A reset tree's buffers feed many reset pins, so the routed hold repair can
mend a removal check only at a buffer that delays all of them: in run r23
it put a delay cell in front of the chip's trunk, and recovery fell to
-0.002 ns at the slow corner. The frame streamer's output registers are
clocked by ``out_div``, which comes from its divider's clock-to-output
after ``clk``, while their reset is released from ``clk``; their removal
check was the chip's worst hold figure in run r22 (+0.081 ns at sign-off,
+0.033 ns flat with the kit's Liberty). The fast corner's last hold round
therefore ends with a step of its own: each reset pin whose removal slack
is under 0.15 ns, and whose recovery slack is over 2.0 ns, gets a delay
cell (``sg13g2_dlygate4sd1_1``, 0.08 ns at the fast corner and 0.18 ns at
the slow one into one pin) beside the pin, and no other reset pin is
delayed. On run r22's routed database it took the 11 output registers
of ``out_data[7]`` to ``[15]``, ``out_frame`` and ``out_valid``; their
recovery at the slow corner is over 5.8 ns. Run r24, ``make signoff``
from an empty folder, delayed the same 11 pins, and the removal check into
``out_data[10]`` reads +0.166 ns at sign-off and +0.116 ns flat.

The same registers bound the last hold rounds in another way. With more
than one corner loaded in a session, the flow's timer times no path that
``out_div`` captures (a query to such a register's data pin finds no path,
and there is no ``out_div`` path group), which is why the fast corner's
hold round has always loaded that corner alone. The round on the kit's
Liberty, which flat timing reads, loaded the slow and fast corners
together, so in run r24 flat hold stayed at +0.068 ns (fast) and +0.067
ns (typical) on the scan input of ``out_data[14]``, launched by ``clk``
through a clock gate and captured by ``out_div``, under the flat floor of
+0.072 ns. That round is now followed by one on the kit's Liberty at the
fast corner alone and one at the typical corner alone, each to 0.08 ns.
On run r24's database before its output port round, at 4 threads, they
added one hold buffer each, routed clean, and the flow's timing on the
kit's Liberty then read +0.081 ns (fast) and +0.106 ns (typical) at worst.

Verification
============

The testbenches are self-checking against the Python reference model and are
written from this specification and the interface specification.

- ``corr`` bench: bit-exact decisions against the model, peaks at every n
  mod 16, index wrap, one transfer per grant, window power from the first
  sample, the same hits at several signal levels, latency and sustained
  rate.
- Chip bench: ADC to detection to stream, reports and streams in order,
  eight simultaneous hits at L = 960, SPI frames, every reset alone and
  together at its minimum length and in each cycle of a crossing, BIST, and
  a sustained run that gives the activity for power.
- Scan shift simulation through every chain on the netlist, and a four-state
  simulation (Icarus) in which no control output is unknown after reset.

.. table:: Figures

   ============================ ======= ======= ======= ==========================
   figure                       level   limit   plan    RTL
   ============================ ======= ======= ======= ==========================
   ``corr_cycles_per_period``   corr    213     200     200 (``corr`` bench, all runs)
   ``corr_latency_cycles``      corr    38      36      36 (``corr`` bench, all runs)
   ``bist_cycles``              chip    12,000  10,267  10,267 (chip bench, every run)
   ============================ ======= ======= ======= ==========================
