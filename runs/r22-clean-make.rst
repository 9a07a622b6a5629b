r22: make signoff from an empty folder at 91a97c7
==================================================

``make signoff SIGNOFF_ARGS=--record`` once, without restarts, in a clean
clone at 91a97c7 (run r21's flow with the fix for its stop), with
``build/`` a link to an empty folder under ``/var/cache`` and the flow's
fixed 8 threads. Started 14:43 UTC; the target ended after 4 h 07 min with
``make signoff: failed: signoff_rangiroa`` and exit status 2. Every other
step passed.

.. table:: Progress of run r22

   ======= ==================================================================
   time    step
   ======= ==================================================================
   0:41    ``corr`` through GDS and views, the same final netlist, LEF and
           Liberty views (byte-identical) as run r21.
   1:05    ``corr``'s sign-off (``--record``): SIGNOFF PASS.
   1:09    The chip's global route stage; its database is byte-identical to
           run r21's.
   1:54    The chip's detailed route: 0 violations after 3 antenna rounds.
   2:17    Routed repair round 1: 45 drivers upsized, 10 buffered, three
           clock buffers over 8 loads split, 6 cells sized for setup, 21
           hold buffers; 9 rows with resized fixed port registers, 10
           neighbours left free to move (the fix of run r21), 211 nets
           rerouted, 0 violations after 2 antenna rounds.
   2:29    Round 2: 14 drivers upsized, 2 cells sized, 7 hold buffers, 37
           nets rerouted, 0 violations.
   2:36    Round 3: 2 drivers upsized, 1 hold buffer, 0 violations.
   2:42    Clock-slew round (typical corner): ``out_div``'s register (0.351
           ns) and ``corr``'s clock pin (0.278 ns) buffered, 0 violations.
   2:47    Setup round (0.25 ns margin): 1 cell sized.
   2:51    Last hold round (fast corner, 0.08 ns): nothing under the margin.
   2:58    Output port round: 20 cells changed on 18 ports, 33 nets
           rerouted, 0 violations.
   3:01    Fill, final and GDS.
   3:54    The chip's sign-off (``--record``): SIGNOFF FAIL on electrical
           only; the own checks ran beside it and after it, each passing.
   ======= ==================================================================

Beside it, the same chip rounds ran on run r21's routed database in a
folder of their own at 6 threads (the fix being tried before this run
reached them); every round gave the same counts as here.

``corr`` is run r21's layout again. Its ``--release`` run on this run's
layout, with its own output folder, passed::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

Chip sign-off
-------------

::

   FAIL  electrical   19 of 28 items passed, 602 s
   PASS  slack        63 of 63 items passed, 604 s
   PASS  lvs          25 of 25 items passed, 1947 s
   PASS  drc          3 of 3 items passed, 3208 s
   figures: ... cell_area_um2=7.0868e+05 wire_length_um=2.5919e+06 power_mw=125.59 setup_slack_ns=0.19706 hold_slack_ns=0.08087 timed_endpoints=76513 ...
   SIGNOFF FAIL rangiroa (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Every other check passed: DRC 0, LVS, gate simulation 22 of 22, mutants,
IR, power, routing. The failing run still wrote the chip's figures into the clone's
``runs/signoff.csv``; they are not taken into the repository, whose chip
rows stay release 1.0's. The electrical misses are four SRAM data inputs over
their slew limit at every corner and mode (slow: limit 0.595 ns)::

   gen_frame[5].u_frame_buffer/u_sram.u_macro/A_DIN[52]    0.595200    0.922415   -0.327215 (VIOLATED)
   gen_frame[0].u_frame_buffer/u_sram.u_macro/A_DIN[16]    0.595200    0.874337   -0.279137 (VIOLATED)
   gen_frame[0].u_frame_buffer/u_sram.u_macro/A_DIN[32]    0.595200    0.835282   -0.240082 (VIOLATED)
   gen_frame[0].u_frame_buffer/u_sram.u_macro/A_DIN[48]    0.595200    0.789548   -0.194348 (VIOLATED)

Frame buffer 0's three pins share one net, driven by a ``buf_16``
(``place9526``) at x 1,836 um, with the pins at x 2,037, 2,286 and 2,466 um
along the macro's edge; frame buffer 5's A_DIN[52] is 420 um from its
``buf_16``. The routed repair's electrical steps read these pins over the
limit in every round ("25 drivers still over or near a limit") but skip a
driver that is already a ``buf_4`` or stronger, since a buffer beside it
would gain nothing: the slew left is the wire's. The pads' own pins, with
the 10 pF board load, appear in the slew and capacitance reports as in
release 1.0 and are not among the check's items.

Worst slack per mode and corner (``scripts/slack_table.py``; bist gives
func's figures)::

   mode   corner                      setup      recovery          hold       removal  output setup   output hold
   func   fast_1p32V_m40C            +1.930        +4.175        +0.085        +0.081        +4.331        +1.067
   func   slow_1p08V_125C            +0.197        +0.645        +0.174        +0.245        +3.326        +1.379
   func   typ_1p20V_25C              +1.446        +3.236        +0.122        +0.149        +4.010        +1.134
   shift  fast_1p32V_m40C           +24.789       +27.743        +0.085        +4.070       +24.940        +2.763
   shift  slow_1p08V_125C           +17.139       +24.338        +0.244        +2.847       +17.986        +7.151
   shift  typ_1p20V_25C             +22.186       +26.506        +0.162        +3.623       +22.545        +4.202

Against release 1.1's floors for the chip:

- Setup +0.197 ns against +0.279: one endpoint. The next is +0.453 ns.
  The path, ``u_frame_streamer.stream_chan[0]_reg`` to
  ``written_count[0]_reg``, ends in an ``a221oi_1`` driving 85 fF (1.12 ns)
  and an ``a22oi_1`` driving 125 fF (1.84 ns); the kit has both gates in
  one size only and the setup round only sizes. Its launch clock comes
  0.90 ns after its capture clock.
- Hold +0.081 ns (sign-off's ``hold_slack_ns`` 0.08087) against +0.083:
  the removal check of ``u_frame_streamer.out_data[10]_reg`` at the fast
  corner, from ``u_core_reset.release_q_reg``. The last hold round repairs
  to 0.08 ns and read the same path at 0.081 ns. Hold proper: +0.085 ns.
- Output ports: over release 1.0's figure at every corner, setup and hold
  (slow +3.326 / +1.379 against +3.310 / +1.134, typical +4.010 / +1.134
  against +3.953 / +1.006, fast +4.331 / +1.067 against +4.213 / +1.064).

The routed chip of this run is ``runs/img/r22-chip-final.png``.

Own checks
----------

.. table:: Own checks on run r22's layouts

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
   SRAM path slack      every SRAM path over 0.3 ns                                  pass
   supply pad current   worst pad (``u_pad_vss_w0``) at 37.0% of its limit           pass
   IR split             VDD 1.244% + 0.043%, VSS 0.641% + 0.041%                     pass
   clock report         three corners complete                                       pass
   clock power          both levels                                                  pass
   flat timing          no negative slack: setup +0.101 ns (func slow, the path      pass
                        above), hold +0.033 ns (func fast, the removal above)
   ==================== ============================================================ ======

Flat timing passes its own check (no negative slack) but is under release
1.1's flat floors of +0.173 ns setup and +0.072 ns hold. Both worst paths
are the sign-off misses above, read with the kit's Liberty: 0.096 ns less
setup and 0.048 ns less removal slack than sign-off's Liberty gives. Into
``corr`` the flat hold is now +0.294 ns at the fast corner (run r19:
-0.115 ns), since ``corr``'s clock buffer stands beside its pin.

Antenna probes on the r22 chip GDS
----------------------------------

``make antenna-strict`` (4 threads, 2,117 s)::

   rules read: 29; gates over a limit: 0, on 0 inputs (gates that share every figure)
   PASS antenna_strict: no gate over a limit

The chip's global route stage placed 1,119 SRAM diodes by the
specification's rule and 145 at ``corr``'s partition pins; ``corr`` has
613. Release 1.0 had 9 inputs at 200.2 to 236.3 in this reading. The kit's
deck as it is (``make antenna-kit``, 4 threads, 2,227 s) finds none either::

   rules read: 29; gates over a limit: 0, on 0 inputs (gates that share every figure)
   PASS antenna_strict: no gate over a limit

Release 1.1 against release 1.0
-------------------------------

.. table:: Run r22 against run r16 (chip not signed off)

   ================================= ===================== =====================
   figure                            release 1.0 (r16)     r22
   ================================= ===================== =====================
   power with ``corr`` (mW)          166.06                125.59
   ``corr``'s power (mW)             87.67                 72.10
   chip's own power (mW)             78.39                 53.49
   clock network, ``corr``           23.22 mW, 913 cells   8.20 mW, 645 cells
   clock network, chip               35.75 mW, 2,222 cells 11.09 mW, 1,396 cells
   registers' clock pins, ``corr``   17.25 mW              16.86 mW
   registers' clock pins, chip       20.95 mW              20.47 mW
   hold cells, ``corr``              2,297, 1.27 mW        2,079, 1.09 mW
   hold cells, chip                  1,791, 0.38 mW        1,944, 0.47 mW
   ``clk`` insertion, slow p1..p99   3.266..4.367 ns       2.721..3.619 ns
   ``clk`` insertion, typ p1..p99    2.141..2.832 ns       1.712..2.324 ns
   ``clk`` insertion, fast p1..p99   1.511..1.999 ns       1.134..1.594 ns
   ``clk`` latest sink, slow         9.243 ns              9.094 ns
   skew on worst 100 ``clk`` setup   hurts 100, up to      hurts 81, up to
   paths, slow                       1.0 ns                2.33 ns
   boundary skew into ``corr``,      not reported          -0.66..-0.50 /
   setup / hold, slow                                      -0.02..+0.14 ns
   chip setup, hold (sign-off)       +0.279, +0.083 ns     +0.197, +0.081 ns
   output port setup / hold, slow    +3.310 / +1.134 ns    +3.326 / +1.379 ns
   output port setup / hold, typ     +3.953 / +1.006 ns    +4.010 / +1.134 ns
   output port setup / hold, fast    +4.213 / +1.064 ns    +4.331 / +1.067 ns
   flat setup, hold                  +0.173, +0.072 ns     +0.101, +0.033 ns
   utilization without fill, decap   ``corr`` 49.82%,      ``corr`` 48.56%,
                                     chip L 48.76%         chip L 47.60%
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
4 test clock muxes, 3 pad cells). Both are under half of release 1.0's
(targets 11.61 and 17.87 mW). 21 of the chip's network cells (0.46 mW)
reach no sink but the three dummy loads, in three branches from
``clkbuf_7_80__f_clk_pad_regs``, ``clkbuf_7_82__f_clk_pad_regs`` and
``delaybuf_120_clk``; release 1.0 had 169 such cells. The latest ``clk``
sink is still the ``out_clk`` divider on ``clk``'s falling edge. The skew
figures are of the clock report's worst 100 ``clk`` setup paths at the slow
corner: the largest skew that hurts is on paths with slack to spare (the
worst path's own launch clock is 0.90 ns late).

Not a release
-------------

``corr`` is signed off, passes ``--release`` and meets its floors. The
chip is not signed off (four SRAM data pins' slew) and misses its setup and
hold floors (+0.197 against +0.279 ns; +0.081 against +0.083 ns) and the
flat floors. Power, clock network power, output ports, IR, pad current and
antenna targets are met. The fixes (commits 2612ed9 and ab45477) are tried
on this run's routed database in run r23.
