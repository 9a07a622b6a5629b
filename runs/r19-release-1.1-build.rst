r19: release 1.1 built by make signoff from an empty folder
==========================================================

``make signoff SIGNOFF_ARGS=--record`` ran once in a clean clone at commit
a749d49 (the release 1.1 flow: sized clock trees, planned reset trees,
decaps, SRAM antenna diodes, the router's antenna margin, routed repair
without non-default rules), with ``build/`` a link to an empty folder under
``/var/cache`` and the flow's fixed 8 threads. It built and signed off
``corr`` and built the chip up to its last routed repair round, where it
stopped. That round was then run by hand with the fix that commit 115264e
adds, and the rest by ``make`` and ``signoff`` in the same folder, so the
chip below is not a clean make result.

The make run
------------

.. table:: Make run r19, wall clock from the start of ``make signoff``

   ============================ ========= ==================================================
   step                         ends at   notes
   ============================ ========= ==================================================
   ``corr`` to GDS and views    0 h 46    detailed route, two routed repair rounds
   ``corr`` sign-off            1 h 11    SIGNOFF PASS, recorded
   chip detailed route          1 h 40    0 violations; 54,853 decaps
   chip repair rounds 1 to 3    2 h 22    32, 6 and 1 hold buffers; clock buffers with 9,
                                          16 and 9 loads split
   chip clock round             3 h 00    239 registers buffered (see below)
   chip setup round             3 h 07    7 cells resized
   chip hold round              3 h 08    stopped: GRT-0116 in the incremental global
                                          route after 6 hold buffers and 302 rerouted nets
   ============================ ========= ==================================================

The target stopped there (``make: *** [Makefile:269: signoff] Error 2``).
The own checks did not run in the make run.

``corr``: functional setup 0.002 ns under its floor
---------------------------------------------------

``corr``'s sign-off passed and was recorded (setup +0.898 ns, hold
+0.195 ns, power 72.109 mW, the run r17 build c figures within 5 ps and
0.002 mW). Its layout differs from build c's only through the routed
repair's incremental route, which now drops non-default rules. The worst
functional setup path, at the slow corner in the func and bist modes, is
the write bit mask of history bank 0 (``A_BM[48]``, +0.898 ns) through a
``buf_1`` driving 100 fF at a slew of 0.636 ns, placed by the placement
repair. Release 1.1's floor is +0.90 ns. The routed repair sizes for setup
only below a margin of 0.5 ns on the kit's Liberty, where this path reads
0.78 ns, so it never looked at it.

Margin build: the same routed database (the folder's ``grt.odb``, detailed
route rerun at 8 threads) with the routed repair's setup margin at 1.0 ns.
The repair found 8 bit-mask endpoints under it and sized 2 cells; sign-off
on the result::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   power_mw=72.107 setup_slack_ns=1.0373 hold_slack_ns=0.19482

Commit a2bf149 sets that margin in ``corr``'s flow.

Chip: the last hold round
-------------------------

The hold round repairs hold with the fast corner alone. It found 68
endpoints (worst -0.032 ns, ``corr``'s ``smp_index[7]`` input), inserted 6
hold buffers, and the detailed placement that legalized them shifted cells
enough that 302 nets lost their wires. The incremental global route of
those nets over the routed wires of all others ended with congestion, and
OpenROAD stops there (GRT-0116). Commit 115264e lets that route and the
antenna repair's reroute of its diode nets finish with congestion, leaving
the gcells to the detailed router, whose violations still stop the round.
Run by hand on the round's input database with the make recipe's command
line and that script: 1,753 violations after the first pass, 0 after the
fifth, 4 antenna violations repaired with 8 diodes in one round, 0
violations after it. The first attempt with the global route alone freed
stopped in the detailed router on the antenna repair's guides (DRT-0352),
which is why the antenna repair takes the same option.

Chip: the clock round judged the wrong corners
----------------------------------------------

The clock round gives a register a clock buffer of its own when its clock
pin's slew is over 150 ps. It ran with the slow and fast corners loaded,
while the limit is the typical corner's. With release 1.1's ``buf_2``
leaves, a leaf driving 8 registers reads over 150 ps at the slow corner,
and the round buffered 239 registers; the next round's extraction then
read -0.994 ns of setup on frame buffer 1's SRAM clock gate, which the
setup round sized back to +0.154 ns on the kit's Liberty. On the database
after the first repair round of the stopped chip build of this session
(``corr`` of run r17 build c), 1,736 of 7,105 register clock pins read
over 150 ps with the slow and fast corners loaded, and 4 with the typical
corner alone (worst 0.416 ns). Commit d7018ca runs the clock round at the
typical corner; that is not yet built through.

Chip sign-off
-------------

The hold round's database was then filled and streamed by ``make`` in the
same folder (no stage before it reran), and ``signoff run --record`` read
it::

   FAIL  electrical   10 of 28 items passed, 1105 s
   PASS  slack        63 of 63 items passed, 1109 s
   PASS  drc          3 of 3 items passed, 3408 s
   figures: power_mw=126.41 setup_slack_ns=0.015494 hold_slack_ns=0.031269 ...
   SIGNOFF FAIL rangiroa (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Every other check passed: DRC 0, LVS, gate simulation 22 of 22, mutants,
IR, levels, power. The electrical check misses 28 pins' slew and 8 pins'
capacitance at the slow corner (25 and 2 at the typical corner), and every
worst pin that it names is in frame buffer 1: the net from ``_865_``
(``nand3b_1``) to the SRAM's enable inverter and its clock gate's enable
gate runs 1,787 um between cells at most 295 um apart, and drives 383.6 fF
(limit 300) at a slew of 5.19 ns at the slow corner; read register
``read_data_q[3]`` drives a 1,296 um net (335.8 fF); the SRAM's data
inputs read up to 0.964 ns at the typical corner (limit 0.476). The same
net of ``_865_`` carries the
worst setup path (+0.015 ns, from ``u_collar.sram_bist_en_reg`` to the
clock gate), which read at least +0.445 ns before the clock round and
-0.994 ns after it on the repair's Liberty: the detour came with the clock
round's 1,141 rerouted nets. The worst hold path is at the partition
boundary at the fast corner (+0.031 ns, ``u_bist_ctrl.bist_cmd[8]_reg`` to
``corr``'s ``bist_cmd[8]``), where the hold round's own timing read
+0.081 ns; that gap is not yet explained.

Worst slack per mode and corner (``scripts/slack_table.py`` on the sign-off
folder; shift mode's setup is against its 50 ns scan clock)::

   mode   corner                      setup      recovery          hold       removal  output setup   output hold
   func   fast_1p32V_m40C            +1.763        +3.597        +0.031        +0.306        +4.144        +1.181
   func   slow_1p08V_125C            +0.015        +2.588        +0.260        +0.773        +2.868        +1.639
   func   typ_1p20V_25C              +1.240        +3.262        +0.152        +0.473        +3.713        +1.296
   shift  fast_1p32V_m40C           +25.819       +28.675        +0.031        +3.912       +24.502        +2.788
   shift  slow_1p08V_125C           +19.987       +27.329        +0.147        +2.540       +17.403        +7.136
   shift  typ_1p20V_25C             +23.837       +28.211        +0.076        +3.408       +22.048        +4.215

The bist mode gives the func mode's figures. ``slack_table.py`` only
reads sign-off's ``sta.tsv`` rows; it was seen failing on a missing folder
and on a slack that is not a number. Release 1.0 (run r16, func):
setup +0.279 / +1.674 / +2.106 ns and hold +0.264 / +0.151 / +0.083 ns at
the slow, typical and fast corners; output port setup +3.310 / +3.953 /
+4.213 ns and hold +1.134 / +1.006 / +1.064 ns. The output window is a
little wider than release 1.0's at every corner (slow 4.507 ns against
4.444), but it has moved by about 0.45 ns from setup to hold at the slow
corner, since ``out_clk``'s divider now sits on the leaf beside
``out_div``'s instead of 1.6 ns later; output port setup is therefore
below release 1.0's at every corner (slow +2.868 against +3.310 ns). A
fixed delay in ``out_clk``'s path that restores the slow corner's setup
would take about 0.2 ns from the fast corner's hold, which would then fall
under release 1.0's +1.064 ns; this is open.

The routed chip of this run is ``runs/img/r19-chip-final.png``.

Release 1.1 against release 1.0
-------------------------------

.. table:: Run r19 against run r16 (chip figures not signed off)

   ================================= ===================== =====================
   figure                            release 1.0 (r16)     r19
   ================================= ===================== =====================
   power with ``corr`` (mW)          166.06                126.41
   ``corr``'s power (mW)             87.67                 72.11
   chip's own power (mW)             78.39                 54.30
   clock network, ``corr``           23.22 mW, 913 cells   8.20 mW, 645 cells
   clock network, chip               35.75 mW, 2,222 cells 11.86 mW, 1,613 cells
   registers' clock pins, ``corr``   17.25 mW              16.86 mW
   registers' clock pins, chip       20.95 mW              20.51 mW
   hold cells, ``corr``              2,297, 1.27 mW        2,082, 1.09 mW
   hold cells, chip                  1,791, 0.38 mW        2,007, 0.59 mW
   ``clk`` insertion, slow p1..p99   3.266..4.367 ns       2.808..4.082 ns
   ``clk`` insertion, fast p1..p99   1.511..1.999 ns       1.150..1.857 ns
   ``clk`` latest sink, slow         9.243 ns              9.197 ns
   utilization without fill, decap   ``corr`` 49.82%,      ``corr`` 48.56%,
                                     chip L 48.76%         chip L 47.67%
   static IR, VDD (chip + ``corr``)  1.620% + 0.048%       1.246% + 0.043%
   static IR, VSS (chip + ``corr``)  1.027% + 0.041%       0.659% + 0.041%
   worst supply pad                  49.4% of its limit    37.2% of its limit
   wire length                       ``corr`` 1.892 m,     ``corr`` 1.905 m,
                                     chip 2.532 m          chip 2.515 m
   decaps                            none                  ``corr`` 39,947
                                                           (1.164 nF), chip
                                                           54,853 (1.636 nF)
   strict antenna reading            9 inputs, 200.2 to    none over the limit
                                     236.3
   ================================= ===================== =====================

The clock network figures come from ``make clock-power`` on the sign-off
power runs; the chip's includes the 239 clock-round buffers. Two cells of
the chip's network reach no sink (behind ``clkbuf_7_71__f_clk_pad_regs``
and one repair buffer), against 565 in release 1.0. The four latest
``clk`` sinks (9.2 ns at the slow corner, as in release 1.0) are not yet
traced.

Own checks
----------

.. table:: Own checks on run r19's layouts

   ==================== ============================================================ ======
   check                result                                                       state
   ==================== ============================================================ ======
   floorplan, chains    every item passes; chains of 1,347 to 1,348 flops            pass
   scan shift           eight chains through both final netlists                     pass
   four-state reset     no control output unknown, final netlists                    pass
   memory BIST          10,267 cycles; maps 0x0008 and 0x0200 for the planted faults pass
   TopMetal2 spacing    0 violations                                                 pass
   SRAM path slack      0.718 ns at worst (``corr`` bank 0 ``A_BM[48]``)             pass
   supply pad current   worst pad at 37.2% of its limit                              pass
   IR split             VDD 1.246% + 0.043%, VSS 0.659% + 0.041%                     pass
   clock report         three corners complete                                       pass
   clock power          both levels                                                  pass
   flat timing          setup -0.021 ns (func and bist slow, frame buffer 1's clock  FAIL
                        gate, the detour above); hold -0.115 ns at the fast corner
                        on 23 endpoints (24 in shift mode), all inputs of ``corr``
                        (worst ``bist_cmd[8]``), +0.031 ns at the typical corner
   scan capture         8 patterns, no unloaded bit differs and none is unknown;     pass
                        slow and fast SDF, 2 patterns each, the same; 4,320 to
                        4,509 flops toggle a capture
   ==================== ============================================================ ======

Flat timing reads both levels' netlists and parasitics together, on the
kit's Liberty. Its fast-corner hold into ``corr`` is 0.146 ns worse than the
chip's sign-off with ``corr``'s fast view on the same path (+0.031 ns), and
0.10 to 0.19 ns worse on the other inputs; in release 1.0 flat hold was
+0.072 ns against sign-off's +0.083 ns. The views are written one
corner a session (fast view: 0.154 ns of hold at ``bist_cmd[8]``, typical
0.201, slow 0.252). Flat timing at the fast corner in the func mode with
sign-off's Liberty in place of the kit's reads -0.076 ns on 15 endpoints
(``--liberty fast`` with the flow platform's files, ``--corners fast
--modes func``): the kit's Liberty accounts for 0.039 ns of the gap, and
every one of the chip's own endpoints matches sign-off within 2 ps. The
rest, 0.06 to 0.14 ns a pin, lies between ``corr``'s fast view and
``corr``'s netlist and parasitics in the chip's context, across the
boundary only. Its cause is not yet found; the clock slew at ``corr``'s
clock pin, now from a ``buf_2`` leaf, against the slew at which the view
was characterized, is the first candidate.

Antenna probes on the r19 chip GDS
----------------------------------

``make antenna-strict`` (4 threads, 2,722 s)::

   rules read: 29; gates over a limit: 0, on 0 inputs (gates that share every figure)
   PASS antenna_strict: no gate over a limit

Release 1.0 had 18 gates on 9 inputs over the limit of 200 in this reading
(run r16), six of them SRAM inputs. The chip's global route stage placed
1,116 diodes at SRAM inputs by the specification's rule and 145 at
``corr``'s partition pins, and ``corr``'s 613. The kit's deck as it is (``make antenna-kit``, 2,765 s)
finds no gate over a limit either::

   rules read: 29; gates over a limit: 0, on 0 inputs (gates that share every figure)
   PASS antenna_strict: no gate over a limit

Not a release
-------------

The chip of this run is built against the ``corr`` of a749d49, and the
flow has changed since in ``corr``'s repair margin, the routed repair's
congestion handling and the chip's clock round. Release 1.1 needs one
``make signoff`` from an empty folder at a commit that holds all three.
