Verification status
===================

Both benches are self-checking against the Python reference model and run
under Verilator, as the sign-off command runs them. The figures below come
from ``signoff run --only lock,design,bench,coverage,mutants`` on the commit
that the README names.

Benches
-------

.. table:: Bench runs

   ========== ============ ==========================================================
   level      run          what it shows
   ========== ============ ==========================================================
   ``corr``   align        peaks at every n mod 16, bit-exact decisions (R1)
   ``corr``   wrap         peaks before, on and after the index wrap (R4)
   ``corr``   power        window power from the first sample, reset without BIST (R3)
   ``corr``   levels       the same hits at eight signal levels (second review, case 1)
   ``corr``   thresh       every threshold and enable bit, hits at exactly M = T
   ``corr``   bist         March C- with planted compare failures per bank
   ``corr``   workload     sustained traffic on eight channels, figures, power activity
   chip       bist         BIST exactly 10,267 cycles, a reset mid-BIST, status and map
   chip       spi          every register at sixteen clock phases, second reads (R2)
   chip       detect       detection, reports, interrupt, stream of L = 32, FIFO burst
   chip       streams      eight simultaneous detections at L = 960 (R5, case 3)
   chip       resets       each reset alone and together, mid-traffic (R6)
   chip       workload     sustained traffic, spectrum windows, power activity
   ========== ============ ==========================================================

Mutant survivors
----------------

Every survivor was examined. Those below change no port of ``corr`` in any
cycle, so no bench can catch them. The reasoning was checked by running the
original and the mutated design side by side over 300,000 random cycles with
mid-slot resets and BIST sessions. That is evidence, not a proof, because a
formal check did not finish.

.. table:: Surviving mutants of ``corr``

   ================================================ ===========================================================
   mutant                                           why no port changes
   ================================================ ===========================================================
   history clock gate SCE stuck at 1                the gate opens in extra cycles, where no memory enable is set
   history gate enable ``men | bist_men`` at 1      same as above
   ``read_rotate`` not reset                        loaded at every slot start before any valid read
   ``read_number`` not reset                        loaded at every slot start before any valid read
   ``power_update`` stuck at 1                      extra writes of the same channel's power are overwritten
                                                    before it is read at the channel's next slot
   ``mid_valid`` stuck at 1                         row number 24 between slots keeps every consumer idle
   square counter bit 0 stuck at 1                  the shifted multiplier is zero after eight steps
   square energy enable stuck at 1                  adds zero while the count is zero
   collar ``command[9]`` at 1 in ``access``         raises the BIST memory enable in idle cycles only
   BIST read enable pin stuck at 1 (bank 1)         seen only when BIST starts during a running slot, which
                                                    the interface does not allow
   ================================================ ===========================================================

.. table:: Surviving mutants of the chip, default draw

   ================================================ ===========================================================
   mutant                                           why no pin changes
   ================================================ ===========================================================
   frame buffer 1 ``bist_en_q`` stuck at 0          that buffer skips BIST, the fault-free model passes anyway,
                                                    and what BIST leaves is never streamed
   history bank 2 ``men`` forced by ``write``       extra enables only in cycles with no read or write
   ``corr_run`` not reset                           its input is 0 through reset, and the correlator leaves
                                                    reset after it has sampled that 0
   ================================================ ===========================================================

A second draw (``--seed 2``) of the chip's mutants catches 23 of 30 over all
modules, under the bar of 26, and 18 of 20 in control logic. Most of its
survivors change only memory contents after BIST that are never read, or
start values that are overwritten before use. One of them, the index that
the detector keeps for a channel-7 peak just before two back-to-back slots
across a period boundary, is observable and has no test yet. This is an
open weakness of the chip bench. The default draw, which CI runs, catches
28 of 30 and 19 of 20.

Own checks on the layout
------------------------

The sign-off command does not measure the targets below, so the project
checks them with short scripts of its own. ``make signoff`` runs them after
the command, and each fails on a missing input or an unparsed line as well
as on a miss. Each was run once on a planted fault and failed.

.. table:: Own checks

   ================= =================================================== ====================================================
   target            script and what it reads                            planted fault that failed it
   ================= =================================================== ====================================================
   floorplan, chains ``check_floorplan.py``: utilization of the L, keep-  doctored flow settings
                     outs, pin sides, orientation, chain lengths
   scan shift        ``scan_shift.py``: a pattern through all eight       a planted netlist fault
                     chains on the chip's netlist, ``corr`` included
   four-state reset  ``reset_x.py``: Icarus, no control output unknown    a planted netlist fault
                     after reset, on RTL and netlists
   flat timing       ``flat_timing.py``: both final netlists and their    a required slack of 5 ns, a SPEF scaled for the
                     extracted wires in one session, every mode and       wrong corner, an empty ``corr`` netlist
                     corner, paths across the partition edge apart
   SRAM path slack   ``sram_slack.py``: setup slack of every path into    a required slack of 5 ns, a wrong macro count
                     and out of the twelve macros, func, slow, 0.3 ns
   TopMetal2 spacing ``tm2_spacing.py``: wide lines closer than 5 um      a synthetic layout with three such pairs
                     over more than 50 um, on the flattened GDS
   supply pad        ``pad_current.py``: each pad's current from the      invented figures of 3 W, a cut-short current file
   current           static IR run against its metal's DC limit
   IR split          ``ir_split.py``: each level's drop against its       an invented chip drop of 2.5%
                     share and their sum against 3%
   ================= =================================================== ====================================================

.. table:: Own checks on the chip of run r07

   ==================== ============================================================ ======
   check                result                                                       state
   ==================== ============================================================ ======
   floorplan, chains    L 45.55%, 1,301 to 1,303 flops a chain through both levels   pass
   scan shift           eight chains shifted through both final netlists             pass
   four-state reset     no control output unknown, final netlists                    pass
   flat timing          setup -1.130 ns (chip, func and bist slow), hold -0.026 ns   fail
                        inside ``corr`` (fast) and -0.042 ns in shift (fast)
   SRAM path slack      read 0.886 ns, write 1.205 ns at worst                       pass
   TopMetal2 spacing    0 pairs                                                      pass
   supply pad current   the IR run's feed points carry 46.0 of 125.0 mA, so per-pad  fail
                        figures are not usable; shared evenly, 23.1 mA a pad, 20.8%
                        of the VSS pad's limit
   IR split             VDD 1.48% + 0.074% = 1.56%, VSS 0.93% + 0.039% = 0.97%       pass
   ==================== ============================================================ ======

The SDC limits no clock-path slew, so there is no clock slew script of our
own. The sign-off command's own clock slew figure stands.

The kit gives no current rating for its supply pads. ``pad_current.py``
takes the narrowest metal of each pad's supply path, measured on the kit's
pad layout, times the technology LEF's DC current density for that metal.
The core ground pad (``sg13g2_IOPadVss``) joins its bond pad on Metal2 only,
which limits it to 110.8 mA, against about 880 mA for the VDD pad.

Not covered
-----------

- The chip bench cannot inject a memory fault from the pins, so the
  ``bist_fail`` pad, the fail map and IRQ_STATUS bit 2 are exercised only by
  the ``corr`` bench's planted compare failures.
- Test mode stays at 0 in every bench run. Scan is checked by the shift
  simulation on the final netlists (run r07), which shifts through every
  chain but captures no functional pattern.
- REPORT_POP in the same cycle as a push, and a clearing write to IRQ_STATUS
  in the cycle of an event, are not driven.
- A SPEC_WINDOW change in the middle of a run is not checked against the
  model.
