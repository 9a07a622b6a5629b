r26: both levels rebuilt for the threshold and spectrum window mend
====================================================================

Commit d5985d6 changes the RTL of both levels. ``corr_detect`` takes K,
zeroed for a disabled channel, once per slot in its transfer cycle and
carries it to the product and the decision (12 + 12 flops), and the
spectrum sensor carries the window's shift with its end flag to the
result (4 + 4 flops). New bench runs show both faults before the mend and
pass after it: ``corr``'s flip (5 hits on noise before) and the chip's
specwindow (19 errors before, e.g. ``SPEC_POWER`` 7 at 0x0030 for 0x0061).
Both levels are therefore laid out again.

``make signoff SIGNOFF_ARGS=--record`` started at 22:56 UTC in a clean
clone at d5985d6, with ``build/`` a link to an empty folder under
``/var/cache`` and the flow's fixed 8 threads.

Chip floorplan stop
-------------------

``corr``'s new registers added 3,037 um2 of cell area, and its floorplan,
which sizes the core height from the cell area, took one more row: core
1629.12 x 1194.48 um (release 1.1: 1190.70). The chip's core is fixed and
held ``corr``'s stack with 0.42 um to spare, so the chip's floorplan
stopped::

   floorplan: the stack needs 2362.08 um, the fixed core is 2358.72 um

Commit 4d76c03 keeps ``corr``'s release 1.1 outline (``CORE_HEIGHT``
1190.70 um; planned utilization 46.17%, within 3 points of 46%). The
same make target was started again at 0c928e0 in the same folder at 00:02.
Stages whose inputs had not changed were kept (the chip's synthesis), and
``corr``'s synthesis ran again, since its configuration file is among its
inputs. The bench commit 3bbe27b was pulled into the
clone at 01:53, before the chip's sign-off; it changes only the chip
bench and its run list, which no layout stage reads. This is therefore
not a make run from an empty folder at one commit.

``corr``
--------

``corr`` reached GDS at 00:43 and its sign-off (``--record``) passed::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   corr: ... cell_area_um2=5.7219e+05 wire_length_um=1.9219e+06 power_mw=72.363 setup_slack_ns=0.91877 hold_slack_ns=0.17094 ...

Worst slack per mode and corner (``scripts/slack_table.py``; bist as
func)::

   mode   corner                      setup      recovery          hold       removal  output setup   output hold
   func   fast_1p32V_m40C            +2.721        +4.035        +0.171        +0.471        +2.634        +0.206
   func   slow_1p08V_125C            +0.919        +2.985        +0.520        +1.058        +1.601        +0.810
   func   typ_1p20V_25C              +2.419        +3.656        +0.302        +0.681        +2.261        +0.414
   shift  fast_1p32V_m40C           +43.050       +46.523        +0.171        +0.471       +45.123        +0.206
   shift  slow_1p08V_125C           +38.248       +45.474        +0.520        +1.058       +44.089        +0.810
   shift  typ_1p20V_25C             +41.308       +46.145        +0.302        +0.681       +44.749        +0.414

.. table:: ``corr`` against release 1.1

   ============================ ============ ============ =========
   figure                       floor        r24          r26
   ============================ ============ ============ =========
   functional setup, slow       +0.90 ns     +1.039 ns    +0.919 ns
   reset recovery, slow         +0.90 ns     +3.088 ns    +2.985 ns
   hold, fast                   +0.183 ns    +0.195 ns    +0.171 ns
   power                        reported     72.10 mW     72.36 mW
   cell area                    reported     569,156 um2  572,193 um2
   ============================ ============ ============ =========

The hold floor of release 1.1 is missed by 12 ps. The worst hold path is
the scan input of ``bist_cmd_q[8]``, driven by ``bist_cmd_q[9]``, at the
fast corner (+0.1709 ns); the next is ``sample_data[15]`` into
``sample_index[0]`` (+0.1880 ns). The routed repair rounds hold to 0.2 ns
on the flow's Liberty, where these paths read over 0.2 ns; on the kit's
Liberty, which sign-off uses, the flow's timing of the final database reads
+0.156 ns at the fast corner. The worst setup path (+0.919 ns, slow) runs
from ``sample_chan[1]`` into ``u_slot_ctrl.position_row[2]`` through two
``dlygate4sd3_1`` hold buffers (0.66 and 0.72 ns).

Three trials on a copy of the routed database, at 4 threads beside the
chip's run, each followed by fill, GDS and sign-off's timing group alone:

.. table:: Hold trials on ``corr``'s routed database

   ===================================== ============ ========== ==========
   extra round                           hold buffers setup ns   hold ns
   ===================================== ============ ========== ==========
   none (run r26)                        0            +0.919     +0.171
   kit's Liberty, fast alone, 0.2 ns     13           -1.019     +0.188
   kit's Liberty, slow and fast, 0.2 ns  74           +0.432     +0.188
   as above, keeping 1.0 ns of setup     74           +0.929     +0.188
   ===================================== ============ ========== ==========

The fast-only round stacked five ``dlygate4sd3_1`` on a path to bank 0's
``A_ADDR[5]``; with the slow corner loaded the round still gave up 0.49 ns
of setup, since the repair's hold step kept no setup margin and the
kit's slow Liberty reads the database at +0.733 ns where sign-off reads
+0.919 ns. With ``-setup_margin 1.0`` the round meets both floors, and
every route ended with 0 violations. Commit ba802b6 adds it as ``corr``'s
last routed repair round. It came after run r26's ``corr`` had been
signed off and the chip had been built on its views, and a new ``corr``
means a new chip, so it is not in run r26's layouts.

``--release`` on the same layout, with its own output folder::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip
--------

The chip's stages ran from its netlist at 00:44 (times are UTC):

.. table:: Progress of the chip in run r26

   ======= ==================================================================
   time    step
   ======= ==================================================================
   00:57   Global route.
   01:52   Detailed route, then routed repair round 1: one clock buffer
           split, 7 drivers buffered, 1 load pin buffered, 34 hold buffers,
           0 violations after one antenna round.
   02:04   Round 2: 2 hold buffers, 1 load pin buffered, 0 violations.
   02:11   Round 3: nothing to repair.
   02:25   Clock-slew round (typical corner): ``out_div``'s register and
           ``corr``'s clock pin (0.276 ns each) buffered, 0 violations.
   02:31   Setup round (0.25 ns margin): 2 paths under the margin, 2 cells
           upsized.
   02:38   Hold round, slow and fast corners, 0.09 ns: 7 hold buffers.
   02:44   Hold round, fast corner alone, 0.08 ns: 1 hold buffer; the
           removal step read 395 hold and removal paths under 0.15 ns and
           delayed no reset pin.
   02:51   Hold round on the kit's Liberty, slow and fast corners, 0.08 ns:
           8 hold buffers.
   02:57   The same at the fast corner alone: 3 endpoints, 1 hold buffer.
   03:01   The same at the typical corner alone: no hold violation.
   03:08   Output port round: each of the 18 ports' delay cell sized, 44
           nets rerouted, 0 violations.
   03:10   Fill, final and GDS; the chip's sign-off started.
   ======= ==================================================================

Every round ended with 0 routing violations.

Sign-off of the chip (``--record``)::

   SIGNOFF PASS rangiroa: 30 passed; not applicable: frozen, rebuilt, faults, record
   rangiroa: ... cell_area_um2=7.0513e+05 wire_length_um=2.462e+06 power_mw=125 setup_slack_ns=0.24152 hold_slack_ns=0.081868 timed_endpoints=76593 ...

Worst slack per mode and corner (bist as func)::

   mode   corner                      setup      recovery          hold       removal  output setup   output hold
   func   fast_1p32V_m40C            +1.828        +3.455        +0.082        +0.289        +4.320        +1.086
   func   slow_1p08V_125C            +0.242        +2.098        +0.132        +0.710        +3.183        +1.505
   func   typ_1p20V_25C              +1.260        +2.972        +0.132        +0.446        +3.944        +1.195
   shift  fast_1p32V_m40C           +25.189       +28.534        +0.082        +4.107       +25.098        +2.707
   shift  slow_1p08V_125C           +18.346       +26.624        +0.206        +2.895       +18.410        +6.936
   shift  typ_1p20V_25C             +22.855       +27.878        +0.163        +3.663       +22.800        +4.087

The worst setup path runs inside frame buffer 0's BIST collar, from
``u_collar.expect_read[1]`` to ``u_collar.fail``, where a
``sdfrbpq_1``, an ``xor2_1``, ``nor2_1`` and ``nand2_1`` cells and a
``buf_1`` drive 95 to 177 fF of wire each (slews up to 1.30 ns). The
setup round read two paths under its 0.25 ns margin and upsized two cells,
so the flow's timing did not see this path under the margin. The output
ports' setup at the slow corner, +3.183 ns, is 127 ps under release 1.0's
figure: ``out_div``'s 18 sinks are reached at 5.78 to 5.81 ns at the slow
corner (run r24: 5.24 to 5.29 ns). The port round's own timing read every
port at least 21 ps above the floors.

The ``--release`` run of the chip was started beside the recording run,
to save its 45 minutes, so it compared its figures with run r24's record::

   FAIL  record       16 of 19 items passed, 0 s
         fail excepted_endpoints: 984, recorded as 1048 (within 0.02)
         fail setup_slack_ns: 0.24152, recorded as 0.41687 (within 0.15)
         fail wire_length_um: 2.462e+06, recorded as 2.5919e+06 (within 5.18e+04)
   SIGNOFF FAIL rangiroa (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every other check passed in it. It was not repeated against run r26's
record before landing.

The make target then ran the own checks and ended at 04:14 with ``make
signoff: every step passed`` (15,126 s from its second start) and exit
status 0.

Own checks
----------

.. table:: Own checks on run r26's layouts

   ==================== ============================================================ ======
   check                result                                                       state
   ==================== ============================================================ ======
   floorplan, chains    every item passes; chains of 1,351 to 1,352 flops; final     pass
                        utilization ``corr`` 48.71%, chip L 47.58%
   scan shift           eight chains through both final netlists                     pass
   four-state reset     no control output unknown, final netlists                    pass
   memory BIST          10,267 cycles; maps 0x0008 and 0x0200 for the planted faults pass
   scan capture         8 patterns match; slow and fast SDF, 2 patterns each, match; pass
                        4,342 to 4,520 flops toggle a capture
   TopMetal2 spacing    0 violations                                                 pass
   SRAM path slack      least 0.735 ns (a read of frame buffer 1); writes 0.880 ns,  pass
                        BIST writes 0.946 ns
   supply pad current   worst pad ``u_pad_vss_w0`` at 36.8% of its limit             pass
   IR split             VDD 1.242% + 0.037%, VSS 0.640% + 0.041%                     pass
   clock report         three corners; worst register clock slew 0.137 ns (typical)  pass
   clock power          ``corr`` 8.273 mW, 647 cells; chip 10.390 mW, 1,374 cells    pass
   flat timing          no negative slack: setup +0.160 ns (func slow), hold +0.064  pass
                        ns (func fast), +0.075 ns (slow), +0.088 ns (typical)
   ==================== ============================================================ ======

Flat setup misses release 1.1's floor of +0.173 ns on the collar path
above, and flat hold at the fast corner misses +0.072 ns on the frame
streamer's ``stage_data[11]`` into ``out_data[11]``. The antenna probes
were not run on this GDS.

.. table:: Run r26 against run r24

   ================================= ===================== =====================
   figure                            r24                   r26
   ================================= ===================== =====================
   power with ``corr`` (mW)          125.59                125.00
   ``corr``'s power (mW)             72.10                 72.36
   clock network, ``corr``           8.20 mW, 645 cells    8.27 mW, 647 cells
   clock network, chip               11.09 mW, 1,396 cells 10.39 mW, 1,374 cells
   hold cells, ``corr``              2,079, 1.09 mW        2,127, 1.08 mW
   hold cells, chip                  1,967, 0.47 mW        1,849, 0.40 mW
   chip setup / hold                 +0.417 / +0.092 ns    +0.242 / +0.082 ns
   ``corr`` setup / hold             +1.039 / +0.195 ns    +0.919 / +0.171 ns
   flat setup / hold                 +0.328 / +0.067 ns    +0.160 / +0.064 ns
   output ports, slow setup          +3.326 ns             +3.183 ns
   wire length, chip                 2.592 m               2.462 m
   ================================= ===================== =====================

The layout picture of the chip is ``runs/img/r26-chip-final.png``.
