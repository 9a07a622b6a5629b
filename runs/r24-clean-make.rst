r24: make signoff from an empty folder at 71bf337
==================================================

``make signoff SIGNOFF_ARGS=--record`` once, without restarts, in a clean
clone at 71bf337 (run r22's flow with the routed repair's fixes of runs
r22 and r23 and the removal step), with ``build/`` a link to an empty
folder under ``/var/cache`` and the flow's fixed 8 threads. Started 20:40
UTC; the target ended after 13,384 s (3 h 43 min) with ``make signoff:
every step passed`` and exit status 0: both sign-off runs passed and were
recorded, and every own check passed.

.. table:: Progress of run r24

   ======= ==================================================================
   time    step
   ======= ==================================================================
   0:35    ``corr`` through GDS and views; its final database is
           byte-identical to runs r21 and r22.
   0:53    ``corr``'s sign-off (``--record``): SIGNOFF PASS.
   0:52    The chip's global route stage; its database is byte-identical to
           runs r21 and r22.
   1:32    The chip's detailed route: 0 violations.
   1:46    Routed repair round 1: three clock buffers over 8 loads split, 45
           drivers upsized, 10 buffered, 4 SRAM data pins buffered (the
           step of commit 2612ed9), 6 cells sized for setup, 21 hold
           buffers; 211 nets rerouted, 0 violations after one antenna
           round.
   1:54    Round 2: two clock buffers split, 13 drivers upsized, 7 load
           pins buffered, 2 cells sized, 8 hold buffers, 32 nets rerouted,
           0 violations.
   2:01    Round 3: 1 driver upsized, 0 violations.
   2:06    Clock-slew round (typical corner): ``out_div``'s register (0.351
           ns) and ``corr``'s clock pin (0.278 ns) buffered, 0 violations.
   2:16    Setup round (0.25 ns margin): the two single-size gates of the
           one path under the margin buffered (``a221oi_1`` 1.512 ns,
           ``a22oi_1`` 1.848 ns), 1 cell sized, 0 violations.
   2:22    Hold round, slow and fast corners, 0.09 ns: 9 hold buffers.
   2:30    Hold round, fast corner alone, 0.08 ns, and the removal step: 11
           reset pins delayed (below), 0 violations.
   2:39    Hold round on the kit's Liberty, slow and fast corners, 0.08 ns:
           14 hold buffers, 0 violations.
   2:46    Output port round: 18 delay cells, 25 cells changed, 40 nets
           rerouted, 0 violations.
   2:49    Fill, final and GDS.
   3:35    The chip's sign-off (``--record``): SIGNOFF PASS; the own checks
           ran beside it and after it, each passing.
   3:43    Flat timing, the last step: pass.
   ======= ==================================================================

The removal step (commit 71bf337) read 386 hold and removal paths under
0.15 ns at the fast corner and delayed 11 reset pins, the same as on run
r22's database: the frame streamer's ``out_data[7]`` to ``[15]``,
``out_frame`` and ``out_valid``, from 0.081 to 0.115 ns of removal slack,
each with over 6.8 ns of recovery slack. Every routed repair round ended
with 0 violations.

Sign-off
--------

Both levels with ``--record``, then ``--release`` on the same layouts,
each with its own output folder::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS rangiroa: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rangiroa: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

   corr:     ... cell_area_um2=5.6916e+05 wire_length_um=1.905e+06 power_mw=72.104 setup_slack_ns=1.039 hold_slack_ns=0.19526 timed_endpoints=39578 ...
   rangiroa: ... cell_area_um2=7.0937e+05 wire_length_um=2.5919e+06 power_mw=125.59 setup_slack_ns=0.41687 hold_slack_ns=0.092409 timed_endpoints=76513 ...

The chip's sign-off: electrical 28 of 28 items, slack 63 of 63, DRC 0
(the 988 markers where a bond pad meets its I/O cell lie inside the kit's
black boxes, as in release 1.0), LVS 25 of 25, gate simulation 22 of 22,
mutants, IR and power pass. ``corr``'s layout is run r22's again, and its
figures are unchanged. The chip rows of ``runs/signoff.csv`` take this
run's figures.

Worst slack per mode and corner (``scripts/slack_table.py``; bist gives
func's figures). The chip::

   mode   corner                      setup      recovery          hold       removal  output setup   output hold
   func   fast_1p32V_m40C            +1.922        +4.175        +0.092        +0.166        +4.333        +1.068
   func   slow_1p08V_125C            +0.417        +0.554        +0.151        +0.443        +3.326        +1.369
   func   typ_1p20V_25C              +1.435        +3.191        +0.108        +0.275        +4.008        +1.126
   shift  fast_1p32V_m40C           +24.790       +27.728        +0.092        +4.068       +24.931        +2.764
   shift  slow_1p08V_125C           +17.144       +24.253        +0.316        +2.842       +17.960        +7.154
   shift  typ_1p20V_25C             +22.188       +26.465        +0.175        +3.620       +22.529        +4.203

``corr`` (output columns are its partition outputs)::

   mode   corner                      setup      recovery          hold       removal  output setup   output hold
   func   fast_1p32V_m40C            +2.698        +4.071        +0.197        +0.479        +2.673        +0.195
   func   slow_1p08V_125C            +1.039        +3.088        +0.557        +1.069        +1.721        +0.773
   func   typ_1p20V_25C              +2.388        +3.717        +0.330        +0.692        +2.328        +0.397
   shift  fast_1p32V_m40C           +42.935       +46.559        +0.197        +0.479       +45.161        +0.195
   shift  slow_1p08V_125C           +38.213       +45.576        +0.557        +1.069       +44.209        +0.773
   shift  typ_1p20V_25C             +41.205       +46.206        +0.330        +0.692       +44.817        +0.397

Against release 1.1's floors: chip setup +0.417 ns (floor +0.279) and hold
+0.092 ns (+0.083); ``corr`` functional setup +1.039 ns (+0.90), reset
recovery +3.088 ns (+0.90), hold +0.197 ns (+0.183); output ports over
release 1.0's figure at every corner (slow +3.326 / +1.369 against +3.310
/ +1.134, typical +4.008 / +1.126 against +3.953 / +1.006, fast +4.333 /
+1.068 against +4.213 / +1.064 ns). The removal check into
``out_data[10]`` that held the chip's hold at +0.081 ns in run r22 reads
+0.166 ns at the fast corner.

Own checks
----------

.. table:: Own checks on run r24's layouts

   ==================== ============================================================ ======
   check                result                                                       state
   ==================== ============================================================ ======
   floorplan, chains    every item passes; chains of 1,347 to 1,348 flops            pass
   scan shift           eight chains through both final netlists                     pass
   four-state reset     no control output unknown, final netlists                    pass
   memory BIST          10,267 cycles; maps 0x0008 and 0x0200 for the planted faults pass
   scan capture         8 patterns, none differs or is unknown; slow and fast SDF,   pass
                        2 patterns each, the same; 4,371 to 4,471 flops toggle
   TopMetal2 spacing    0 violations                                                 pass
   SRAM path slack      every SRAM path over 0.3 ns (least: a BIST write of frame    pass
                        buffer 0, 0.328 ns; writes 0.704 ns, reads 0.934 ns)
   supply pad current   worst pad at 37.0% of its limit                              pass
   IR split             VDD 1.244% + 0.043%, VSS 0.641% + 0.041%                     pass
   clock report         three corners complete                                       pass
   clock power          both levels                                                  pass
   flat timing          no negative slack: setup +0.328 ns (func slow), hold         pass
                        +0.067 ns (func typical) and +0.068 ns (func fast)
   ==================== ============================================================ ======

Flat timing, worst slack per mode and corner (the kit's Liberty, each
level's sign-off netlist and parasitics)::

   mode   corner  setup    hold
   func   slow    0.3283   0.1051
   func   typ     1.4129   0.0666
   func   fast    1.9008   0.0682
   shift  slow    16.6398  0.2829
   shift  typ     21.8763  0.1610
   shift  fast    24.5765  0.0731
   (bist as func)

Flat setup is over its floor of +0.173 ns; the removal path of run r22
(+0.033 ns flat) reads +0.116 ns. Flat hold at the typical and fast
corners is under its floor of +0.072 ns by 5.4 and 3.8 ps, on one path:
``u_spectrum.pulse_count[127]_reg`` to the scan input of
``u_frame_streamer.out_data[14]_reg``, launched by ``clk`` and captured by
``out_div``, through three ``dlygate4sd3_1``. Sign-off reads it at +0.108
ns (typical) with its own Liberty. The flow's timing on the final
database, with the kit's Liberty and the fast corner alone, reads the same
+0.068 ns, both on its own extraction and on sign-off's. But the routed
repair's kit's-Liberty round loads the slow and fast corners in one
session, and with two corners loaded OpenSTA times no path into
``out_div``'s registers (``report_checks -to`` the pin: "No paths found",
and no ``out_div`` path group), so that round never saw this path, and no
round loads the typical corner on the kit's Liberty. Commit ea4ef97 adds a
kit's-Liberty round at the fast corner alone and one at the typical
corner alone; run r25 builds it.

Across the partition boundary the flat hold is +0.293 ns at the fast corner
and the flat setup +1.702 ns at the slow one. Inside ``corr`` the flat
hold is +0.158 ns at the fast corner (``corr``'s own sign-off: +0.195 ns).

Antenna probes on the r24 chip GDS
----------------------------------

``make antenna-strict`` and ``make antenna-kit`` (4 threads each, side by
side, 1,940 s and 1,990 s)::

   antenna_strict: build/rangiroa/final.gds (rangiroa), kit deck with a diffusion protecting a gate only once the layers etched so far join them, 1940 s on 4 threads
   rules read: 29; gates over a limit: 0, on 0 inputs (gates that share every figure)
   PASS antenna_strict: no gate over a limit
   antenna_strict: build/rangiroa/final.gds (rangiroa), kit deck as it is, 1990 s on 4 threads
   rules read: 29; gates over a limit: 0, on 0 inputs (gates that share every figure)
   PASS antenna_strict: no gate over a limit

The chip's global route stage placed 1,119 SRAM diodes by the
specification's rule and 145 at ``corr``'s partition pins (run r22's
database, byte-identical); ``corr`` has 613. Release 1.0 had 9 inputs at
200.2 to 236.3 in the strict reading.

Release 1.1 against release 1.0
-------------------------------

.. table:: Run r24 against run r16

   ================================= ===================== =====================
   figure                            release 1.0 (r16)     r24
   ================================= ===================== =====================
   power with ``corr`` (mW)          166.06                125.59
   ``corr``'s power (mW)             87.67                 72.10
   chip's own power (mW)             78.39                 53.49
   clock network, ``corr``           23.22 mW, 913 cells   8.20 mW, 645 cells
   clock network, chip               35.75 mW, 2,222 cells 11.09 mW, 1,396 cells
   registers' clock pins, ``corr``   17.25 mW              16.86 mW
   registers' clock pins, chip       20.95 mW              20.47 mW
   hold cells, ``corr``              2,297, 1.27 mW        2,079, 1.09 mW
   hold cells, chip                  1,791, 0.38 mW        1,967, 0.47 mW
   ``clk`` insertion, slow p1..p99   3.266..4.367 ns       2.721..3.610 ns
   ``clk`` insertion, typ p1..p99    2.141..2.832 ns       1.713..2.317 ns
   ``clk`` insertion, fast p1..p99   1.511..1.999 ns       1.135..1.589 ns
   ``clk`` latest sink, slow         9.243 ns              9.097 ns
   skew on worst 100 ``clk`` setup   hurts 100, up to      hurts 81, up to
   paths, slow                       1.0 ns                2.34 ns
   boundary skew into ``corr``,      not reported          -0.66..-0.50 /
   setup / hold, slow                                      -0.02..+0.14 ns
   ``corr`` setup, hold (sign-off)   +0.513, +0.183 ns     +1.039, +0.195 ns
   chip setup, hold (sign-off)       +0.279, +0.083 ns     +0.417, +0.092 ns
   output port setup / hold, slow    +3.310 / +1.134 ns    +3.326 / +1.369 ns
   output port setup / hold, typ     +3.953 / +1.006 ns    +4.008 / +1.126 ns
   output port setup / hold, fast    +4.213 / +1.064 ns    +4.333 / +1.068 ns
   flat setup, hold                  +0.173, +0.072 ns     +0.328, +0.067 ns
   utilization without fill, decap   ``corr`` 49.82%,      ``corr`` 48.56%,
                                     chip L 48.76%         chip L 47.62%
   static IR, VDD (chip + ``corr``)  1.620% + 0.048%       1.244% + 0.043%
   static IR, VSS (chip + ``corr``)  1.027% + 0.041%       0.641% + 0.041%
   worst supply pad                  49.4% of its limit    37.0% of its limit
   wire length                       ``corr`` 1.892 m,     ``corr`` 1.905 m,
                                     chip 2.532 m          chip 2.592 m
   decaps                            none                  ``corr`` 39,947
                                                           (1.164 nF), chip
                                                           54,847 (1.637 nF)
   strict antenna reading            9 inputs, 200.2 to    none over the limit
                                     236.3
   ================================= ===================== =====================

The clock network figures come from ``make clock-power`` on the sign-off
power runs (``corr``: 639 tree buffers, 2 delay buffers, 4 clock gates;
chip: 1,319 tree buffers, 3 dummy loads, 19 delay buffers, 48 clock gates,
4 test clock muxes, 3 pad cells), the same as run r22: under half of
release 1.0's at both levels (targets 11.61 and 17.87 mW). The chip's
hold cells are 1,952 ``dlygate4sd3_1``, 5 ``dlygate4sd2_1``, 4
``dlygate4sd1_1``, 3 ``buf_4`` and 3 ``buf_1``; the 11 removal delay cells
are not among them (their names are ``eco_removal_N``). The decaps and
diodes are run r22's, since the chip's database up to global routing is
byte-identical.

Outcome
-------

Both levels signed off, recorded and passing ``--release``, and ``make
signoff`` passed from an empty folder at one commit. Every release 1.1
target and floor is met on these layouts but one: flat hold at the typical
and fast corners, +0.067 and +0.068 ns against +0.072 ns, on one path into
an ``out_div`` register that no repair round timed (above).
