r06: first chip sign-off run
============================

The first routed chip (run r05's placement with the strengthened reset
trees, before any routed-database repair) was streamed with its seal ring
but without metal fill, copied aside, and given a full ``signoff run`` while
the next build went on. It showed what the flow had not yet met.

.. table:: Result by check (failed checks only; 18 others passed)

   ============ ===================================================================================
   check        first failure and cause
   ============ ===================================================================================
   equiv        8 of corr's 2,344 inputs differ: ``u_corr/scan_in[0..7]``. The stitcher ended each chip
                chain on corr's pin, which the RTL gates with ``test_mode``.
   electrical   slew 8.78 ns at the frame buffers' clock gate SCE pins: the test_mode buffers had been
                kept from repair with the reset nets. Capacitance up to 466 fF on long nets, and fanout
                16 on the ``spi_sclk`` tree's root buffer.
   grid, ir     VDD, VSS, IOVDD and IOVSS in pieces: the pads, fillers and corners join their buses by
                abutment, which neither the grid check nor LVS follows; IOVDD and IOVSS had no feed.
   slack        setup -3.78 ns (func, slow) from one frame buffer's BIST collar register to another
                buffer's fail flag, 92 endpoints; hold -1.24 ns on scan inputs of the ``out_div``
                registers, which the flow had wrongly made false.
   clocks       port skew 2.75 ns in shift mode: the registers behind the test clock muxes arrive
                late, since each mux's ``clk`` input hung at the end of the register tree.
   routing      55 nets above Metal5: the ports' pins lay on TopMetal2 over the bond pads.
   gatesim      the chip bench's ``resets`` run from the all-ones start: ``corr``'s assertion
                ``one_transfer_per_slot`` fires in the first cycle, before any reset has acted.
   rtl          304 registers and 548 macro inputs differ from the RTL, most of them because flat
                synthesis had merged the eight frame buffers' identical BIST and counter registers.
   lvs          4 opens: the same supply pieces as the grid check.
   ============ ===================================================================================

Merged frame buffer registers
-----------------------------

The worst setup path ran from ``gen_frame[6]``'s collar to ``gen_frame[0]``'s
fail flag, across the die. Synthesis flattens the chip, and the eight
frame buffers' BIST command, expected-data and enable registers are
identical, so one set in ``gen_frame[7]`` drove all eight macros::

   0 135   1 135   2 135   3 135   4 135   5 135   6 151   7 167    (flops per frame buffer)

Each frame buffer instance now keeps its hierarchy through synthesis
(``keep_hierarchy`` on the instance), which gives each its own registers.
This is an RTL change after freeze; its reason is this report.

Fixes that followed
-------------------

- The last flop of each chip chain reaches ``corr`` through a copy of the
  RTL's ``test_mode`` gate, so ``corr`` sees 0 outside test mode.
- Only nets from a release register are kept from hold repair; those from
  pads are repaired again.
- The flow draws the pad ring's supply buses again on TopMetal1 over the
  pads' bus pins, and each supply net is fed at its pads.
- The scan data paths between ``clk`` and ``out_div`` are timed in the
  flow again, and a one-corner session delays any output port that still
  misses hold.
- Each test clock mux's ``clk`` input is moved to the register-tree tap
  whose arrival, plus the mux branch, meets the plain flops' mean.
- Every buffer in front of an output pad is an ``sg13g2_buf_8``.
- Port pins lie on Metal5.
- The routed database gets its own repair with its extracted wires (ECO
  stage).

The gatesim miss stays open: the fix is a guard on the assertion in
``corr``, whose RTL and layout would then have to be rebuilt and signed off
again.
