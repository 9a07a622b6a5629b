r11: the checks that run r10 left unfinished
=============================================

Run r10 ended with the chip's DRC, IR, gate simulation and mutants still
running. Each was run again on the same layouts (chip of run r08, ``corr``
of run r09) with ``signoff run --only`` and an output folder of its own,
from copies of the r08 results, so that a rebuild of the chip could go on
beside them. The clock report was run again once its script was mended.

DRC
---

The kit's decks on the sealed and filled chip GDS, ``--only drc`` (44
minutes): one marker, and none at the pad ring corners.

::

   fail rule/M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any
        800.0 x 800.0 um2 chip area: 25.00
   window_bbox_um : (1200.000,1600.000) - (2000.000,2400.000)
   ratio_percent  : 24.981

The window lies over ``corr``, whose own windows (counted from its own
origin) pass. The chip's Metal3 fill now takes the same passes as Metal2
(larger first squares, then small squares on grids shifted by half a
pitch). The 988 markers where a bond pad meets its I/O cell (``Pad.fR_*``)
lie inside the kit's cells and are not counted by sign-off.

Gate simulation
---------------

``--only gatesim`` failed 2 of 22 items: the resets test from the all-ones
start, on the synthesized and on the final netlist alike::

   [4000] %Error: corr_hist.sv:103: Assertion failed in
          rangiroa_tb.dut.u_u_corr.u_hist.g_bank[1].quiet_around_bist_en

The chip's gate simulation runs ``corr`` from its RTL, and at the all-ones
start its reset synchronizer reads as released before any reset has acted,
so the assertion judged history bank 1's random start state. This is the
same cause as run r07's ``one_transfer_per_slot``. A guard in the RTL under
``SYNTHESIS`` left both netlists unchanged but failed sign-off's design
check (code that one tool reads and another does not), so the chip bench
now turns assertions off at time zero and on once its power-on resets have
acted, where its own output checks start; ``corr_hist`` stays as frozen.
Every other test (bist, collide, detect, the three fault cases, spi,
streams, window, workload) passed from the all-ones start and three seeds
on both netlists.

Static IR drop
--------------

``--only ir`` passed, now with ``corr``'s own power counted at the chip:

.. table:: Static IR drop, chip of run r08

   ====== ========== =========================== ====================
   rail   drop       worst point                 limit
   ====== ========== =========================== ====================
   VDD    1.609%     19.3 mV at ``u_corr``       2% (chip share)
   VSS    1.123%     13.5 mV in the ADC notch    2% (chip share)
   ====== ========== =========================== ====================

With ``corr``'s own drop of run r09 added (``make ir-split``), VDD comes to
1.657% and VSS to 1.164% against the 3% budget: pass. The supply pad
current check needs the power figures of a full run and was not run here.

Clock report
------------

The fast-corner half of ``make clock-report`` stopped in run r10 because the
script paired the JSON report's paths with the path search by position, and
the two listed 254 and 255 ``adc_clk`` hold paths. Each reported path now
takes the capture latency of its own start and end in the search, and a
reported path that the search lacks fails the check. On the r10 sign-off
run both corners complete (CLOCK SKEW PASS). Fast corner:

.. table:: Skew on the worst 100 paths of each clock, fast corner, ns

   ======== ====== ============================= ===================== ==========
   clock    check  skew min, median, max         paths it hurts, sum   CRPR sum
   ======== ====== ============================= ===================== ==========
   clk      setup  -1.258, -0.241, +0.748        99, 28.64             9.07
   clk      hold   +0.230, +0.401, +0.598        100, 41.59            10.32
   adc_clk  hold   +0.080, +0.090, +0.204        100, 10.76            4.97
   spi_sclk hold   +0.046, +0.068, +0.092        100, 6.74             5.71
   out_div  hold   +0.290, +0.859, +1.028        36, 27.06             6.78
   ======== ====== ============================= ===================== ==========

``clk`` reaches its 10,477 sinks at a median of 1.584 ns at the fast corner
(p1 1.449, p99 1.987). Hold is met on every one of these paths (worst
+0.032 ns on ``clk``).

Not run
-------

Mutants were not run again: they read only the RTL and benches, which CI
runs on every commit (``--only mutants`` at both levels).
