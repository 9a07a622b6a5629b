r09: ``corr`` rebuilt and signed off again
==========================================

``corr`` was built again for three reasons: its ``one_transfer_per_slot``
assertion now waits for the first reset (the chip's gate simulation from
unreset starts failed on it in run r07), its history banks' data inputs had
only 0.014 ns of hold at the fast corner (run r03) and -0.026 ns in flat
timing, and the chip bench's new SRAM model is used at both levels.

Routed repair
-------------

The partition's flow now ends with the routed-database repair that the chip
already had: extraction in a session of its own, repair on the extracted
wires, and routing of the changed nets only. Three things about that repair
were found on the way.

.. table:: Routed repair attempts on ``corr``

   ======= =============================== ====================================================
   attempt repair                          sign-off result
   ======= =============================== ====================================================
   1       repair_design, setup, hold      recovery -0.488 ns (rst_n, 215 endpoints), 48 slew
           (kit Liberty, 0.1 ns margin)    misses up to 1.446 ns on BIST data pins
   2       hold only (kit Liberty)         hold -0.016 ns (``sample_data`` to a bank's
                                           ``A_DIN``), one slew miss (0.615 ns against 0.595)
   3       repair_design, hold (sign-off   recovery -0.696 ns, BIST data pin slew 1.474 ns
           standard-cell Liberty)
   4       upsize, hold, 0.1 ns margin     hold -0.0007 ns, everything else passes
   5       upsize, hold, 0.2 ns margin     every check passes but ``record``
   ======= =============================== ====================================================

- repair_design in that session has only wire-load estimates for the nets
  it buffers (EST-0027). It rebuilt the root of the ``rst_n`` tree with
  small buffers, which no repair checks for recovery, and split the BIST
  data nets badly. The repair now upsizes the driver of each pin over its
  slew or capacitance limit on the extracted wires instead.
- Sign-off times the standard cells with the flow platform's copy of their
  Liberty, an earlier revision than the kit's, which the flow reads (up to
  29% apart in eleven cells). The repair now reads the platform's copy; the
  platform's SRAM view has no capacitance limit on the macro outputs, which
  stops repair (RSZ-0169), so the SRAMs keep the kit's view there.
- With the kit's SRAM view in the repair and sign-off's own copy at sign-off,
  0.1 ns of hold margin left one path 0.0007 ns short. The margin is 0.2 ns:
  the repair found 141 endpoints under it and inserted 18 hold buffers, and
  274 nets were routed again with no violation.

Result
------

The full run (attempt 5) passed every check but ``record``, whose recorded
hold slack (0.014 ns, run r03) the new layout exceeds by more than the
tolerance. The full run with ``--record`` on the same layout then gave::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and renewed the figures in ``runs/signoff.csv``. Its gate simulation (all
starts), mutants (both bars), LVS, DRC and the drop analysis pass with the
bench's new SRAM model.

.. table:: ``corr`` sign-off figures

   ================== =========== ===========
   figure             run r03     this run
   ================== =========== ===========
   setup slack        +0.288 ns   +0.289 ns
   hold slack         +0.014 ns   +0.183 ns
   cell area          591,583 um2 593,660 um2
   power              87.7 mW     87.7 mW
   latency            36 cycles   36 cycles
   ================== =========== ===========

The chip's layout of run r08 was placed and routed against the views of
attempt 3; its GDS carries this run's layout, and its sign-off reads this
run's views. The views differ in the abstract's obstructions and by up to
3 ps in the boundary timing.
