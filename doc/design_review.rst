=============
Design review
=============

The plan was reviewed twice by reviewers who had only the requirements and
the plan. Each finding below came with a failing case. The first review gave
R1 to R15, the second, on the revised plan, S1 to S5. All are fixed in the
specification. The job plan of release 1.1 (clock trees and power) had a
review of its own, which gave P1 to P5.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At n = 399 (rotation 0) the first read held the 16 newest samples, so
       lane 9 paired x[393] with c[0] and the result was corr(n - 16), one
       sample in 16. At n = 400 lane 15 used m = -1 and lost c[374].
     - high
     - First read at ring position (p + 1) mod 384. Lanes j >= 16 - a use
       m = (t - 1) mod 24.
     - ``corr`` bench +test=align (peak at every n mod 16, bit exact)
   * - R2
     - A reset released through a ``spi_sclk`` synchronizer loses two command
       bits of the first frame. Clearing the request on ``spi_cs_n`` high,
       20 ns after the last edge, loses or repeats a write.
     - high
     - ``spi_cs_n`` resets only the bit counter and shift register. The
       complete request is held until acknowledged. Minimum high time 100 ns.
     - chip bench +test=spi (first frame after reset, ``spi_cs_n`` high
       20 ns after the last edge, sixteen phases)
   * - R3
     - A 0x5555 background left by BIST makes the first 375 slots of every
       channel subtract power that was never added, so the threshold is wrong
       until the next reset.
     - high
     - The last March background is all zero. A fill count holds decisions and
       the subtraction until 375 samples.
     - ``corr`` bench +test=power and +test=bist. Chip bench +test=detect
       (frame right after BIST)
   * - R4
     - A ring position taken from the 16-bit index jumps from 255 to 0 at the
       index wrap (65,536 mod 384 = 256) and scrambles 384 samples.
     - medium
     - ``corr`` and the frame buffers keep their own position counters. The
       index is only reported.
     - ``corr`` bench +test=wrap
   * - R5
     - A live stream longer than 649 samples lets a waiting channel's
       preamble be overwritten.
     - medium
     - L bounded, see S3.
     - chip bench +test=streams (eight hits, L = 960)
   * - R6
     - An ADC-domain reset alone moved the Gray write pointer by three bits,
       and BIST time overflowed the FIFO at every power-up.
     - high
     - One FIFO reset for both sides, empty while either is in reset. ADC
       domain held in reset until the datapath starts.
     - chip bench +test=resets (ADC reset mid-traffic at three phases, no
       overflow after BIST). The FIFO holds at most one entry at an ADC
       reset, because the channelizer never stalls.
   * - R7
     - A registered ready high across a transfer let channel 1 in one cycle
       after channel 0, so one sample was lost every period.
     - high
     - ``smp_ready`` is a one-cycle grant, at most one transfer in 25 cycles.
     - ``corr`` bench +test=workload, and the grant check in every run
   * - R8
     - Output registers on ``clk`` with an enable had -3 ns of slack against
       ``out_clk`` and no defined phase after reset.
     - medium
     - Output registers on ``out_div``, reset with the ``out_clk`` divider.
       Pad rise and fall skew budgeted.
     - run r16: ``out_*`` meet setup (+3.310 ns) and hold (+1.006 ns) at
       worst in func and bist at every corner, with no exception
   * - R9
     - No output pad's Liberty allows 10 pF, so the electrical check fails on
       every output.
     - high
     - ``sg13g2_IOPadOut30mA`` everywhere, its pad pin listed as a macro pin
       with the reason.
     - run r16: the 23 pads' board pins pass the electrical check under the
       macro-pin reason at every corner and mode
   * - R10
     - The boundary registers put the decision at cycle 38, the limit.
     - medium
     - Recount with the boundary registers. The decision register is the
       ``det_`` register. Decision at 36.
     - ``corr`` bench +test=workload, figure ``corr_latency_cycles``
   * - R11
     - 1.88 mm2 of contents in a 2.8 mm die is 37.5%, and four frame-buffer
       pairs below ``corr`` leave 55 um pin channels.
     - medium
     - Die about 2.65 mm from the estimate. Three pairs below ``corr``, one
       above the notch.
     - run r16 (L utilization 46.06%). The pictures in run records r02 and
       r07 show the macro arrangement that it keeps. The die came out at
       3.08 mm after the first synthesis.
   * - R12
     - Metal5 and Metal1 are both horizontal, so 12 of 13 rails got no via
       from Metal5 straps.
     - medium
     - Vertical TopMetal1 straps with via stacks. Metal5 only over macros.
     - run r16 (grid and IR checks pass at both levels)
   * - R13
     - 12 lanes need 32 reads a slot and decide at cycle 43 or later, and do
       not match the bank row.
     - medium
     - LANES fixed at 16.
     - specification, section Lane count
   * - R14
     - Data and mask inputs need about 1 ns of hold. Driven per bit, 128 pins
       on 12 macros need thousands of delay cells.
     - medium
     - Sample replicated on four lanes, four mask groups, narrow BIST
       command, about 20 nets per macro.
     - run r16: 263 of the chip's 1,791 hold cells drive an SRAM input,
       directly or through other hold cells, about 33 a frame buffer.
       ``corr``'s routed repair aims at 0.2 ns of hold on the SRAM inputs
       with sign-off's Liberty, and in run r16 they have +0.193 ns at worst
       at ``corr``'s sign-off and +0.151 ns flat
   * - R15
     - The plan did not keep accesses out of the cycles around an
       ``A_BIST_EN`` change.
     - medium
     - The collars hold both memory enables low in those cycles.
     - RTL assertions on every history bank's pins, active in every ``corr``
       bench run. ``corr`` bench +test=bist.
   * - S1
     - The threshold compared a linear magnitude with power, so a setting
       right at one level is off by 10 for every 20 dB.
     - high
     - Fixed. M is compared with K x sqrt(P) / 16, level independent.
     - ``corr`` bench +test=levels (the same hits at eight signal levels)
       and +test=thresh
   * - S2
     - Near-simultaneous hits lost reports, and streams could not be matched
       to channels.
     - high
     - Fixed. One report queue of depth 8 read by host and streamer in the
       same order. Overflow drops report and stream together.
     - chip bench +test=detect and +test=streams (queue order, ninth hit
       dropped with overflow)
   * - S3
     - The L bound left out the time of the streams in between (L + 12 L /
       213 + overhead <= 1,024).
     - medium
     - Fixed. L <= 960, ``STREAM_LEN`` clamps.
     - chip bench +test=streams (eight hits, L = 960)
   * - S4
     - No reset covered the held SPI request, so a reset could repeat an old
       write.
     - high
     - Fixed. The held request and toggle reset with ``rst_n`` and stay in
       reset until the core has seen ``spi_cs_n`` high.
     - chip bench +test=spi and +test=resets (``rst_n`` 0 to 5 cycles after
       a write's last edge, no repeated write)
   * - S5
     - Scan capture paths between clock domains were never checked for hold.
     - medium
     - Fixed. The shift mode leaves ``scan_en`` free, so capture paths are
       timed.
     - run r16: shift-mode hold +0.083 ns at the fast corner at sign-off,
       +0.072 ns flat
   * - P1
     - The counted tree cells halve while clock gates and test muxes drive
       leaf clusters, weak edges raise the registers' clock pin power and
       delay buffers turn into hold buffers. Total power stays the same.
     - high
     - The clock network is traced by timing analysis from the pad or port
       to the sinks, gates and muxes included (``make clock-power``), the
       chip's total power has a target of 140 mW, and hold cells and the
       registers' clock pin power are reported.
     - run r17: ``corr``'s clock network 23.22 to 8.19 mW, its registers'
       clock pins 17.25 to 16.86 mW, hold cells 2,297 to 2,072, total 87.67
       to 72.10 mW. Run r24 (both levels signed off): chip clock network
       35.75 to 11.09 mW, registers' clock pins 20.95 to 20.47 mW, hold
       cells 1,791 to 1,967 (0.38 to 0.47 mW), total with ``corr`` 166.06
       to 125.59 mW.
   * - P2
     - A new ``corr`` tree moves its insertion delay, and the chip's tree,
       balanced to the old figure, shifts the skew across the boundary.
     - high
     - Every ``corr`` change first, its views rebuilt one corner a session,
       then the chip's tree against them, with boundary skew per corner and
       flat timing in every mode at both corners as a floor.
     - run r17 (``corr`` with all its changes, views per corner), run r18
       (the chip against those views); run r19's flat hold into ``corr``
       (-0.115 ns against +0.031 ns with the view) came from a clock buffer
       that the chip's repair put 1,650 um from ``corr``'s clock pin, fixed
       in run r20; run r24 with the fix, signed off: flat hold across the
       boundary +0.293 ns at the fast corner, boundary skew per corner in
       its clock report (slow: -0.66 to -0.50 ns on setup paths, -0.02 to
       +0.14 ns on hold paths into ``corr``). Flat hold elsewhere stays
       under its floor on one ``out_div`` path (+0.067 ns against +0.072),
       which the single-corner rounds of ea4ef97 target
   * - P3
     - ``corr``'s worst path was the reset recovery, so its functional paths
       could lose 0.4 ns and still pass a floor of +0.513 ns.
     - medium
     - Floors per path class: ``corr`` functional setup +0.90 ns and reset
       recovery +0.90 ns.
     - run r17 build b: functional setup +0.903 ns, recovery +3.094 ns
   * - P4
     - A local reset synchronizer in ``corr`` would put new flops on the
       chains and move ``corr``'s reset release after the BIST controller's.
     - medium
     - A planned buffer tree on the existing ``rst_n`` net, built by a flow
       stage, with no RTL change.
     - run r17: 528 buffers in three levels and a trunk in place of 671
       repair buffers; the RTL is unchanged
   * - P5
     - Shift mode and the forwarded clock were left out of the tree plan:
       flops on ``adc_clk``, ``spi_sclk`` and ``out_div`` take ``clk``
       through test muxes in shift mode, and the two dividers could move
       against each other.
     - medium
     - The branches behind the test muxes are balanced to the register tree,
       both dividers share one leaf, and slack is compared per mode and
       corner.
     - run r18 (divider leaf, shift-mode slack per corner); run r24: the
       out_div tree reaches its 18 sinks within 0.05 ns at each corner, shift
       hold +0.092 ns (fast) at sign-off
