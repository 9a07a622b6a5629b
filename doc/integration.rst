=========================
Rangiroa-SYNC integration
=========================

Rangiroa-SYNC is an 80-lead QFN part with a 1.2 V core and 3.3 V pads. The
correlator partition ``corr`` is placed in the chip as a hardened block. Pin
timing and registers are in the interface specification, and test pins and
sequences in the BIST and scan description. Every figure names the run that
made it. The figures are those of run r26, which builds both levels for
the RTL mends of commit d5985d6 and runs sign-off and every own check on
them; these layouts miss some of release 1.1's floors and are not a
stated release (release notes). Release 1.1's figures (run r24) and
release 1.0's (run r16) are in the history of this file. The hand-off
views are those of run r26.

Pad ring
========

The die is 3078.00 x 3076.00 um, with ``sg13g2_Corner`` cells, pad cells
80 um wide and 180 um deep, and a 70 um bond pad outside each pad. Each side
takes at most 20 pads, and I/O fillers close the ring. Every cell of the
ring starts on the kit's 1 um I/O site grid and abuts its neighbours, since
the cells join their wells, implants and supply buses only by abutment. The ADC pads sit on the
west and south edges next to the lower-left keep-out, the output port takes
the east edge and the host side takes the north edge. Signal pads are
instances ``u_pad_<pin>`` in the RTL. Supply pads and corners are placed by
the floorplan script.

.. table:: Pads per side

   ====== ===== ============================================================
   side   pads  contents
   ====== ===== ============================================================
   west   17    ``adc_clk``, ``adc_i[11:0]`` (lower part), 2 core pairs
   south  19    ``adc_q[11:0]`` (left part), 2 core pairs, 2 IOVDD, IOVSS
   east   20    19 output port pads, IOVSS
   north  19    core pair, IOVDD and IOVSS, core pair, test, SPI, interrupt,
                BIST, ``clk``, ``rst_n``, IOVDD and IOVSS
   ====== ===== ============================================================

``clk`` and ``rst_n`` sit on the north edge east of ``corr``, so that their
nets reach the logic below ``corr`` without crossing it.

Package
=======

The package is an 80-lead QFN. 75 leads are bonded, one to each pad, and five
are not connected. Leads are numbered counter-clockwise from lead 1 at the
top of the west side: west 1 to 20 (top to bottom), south 21 to 40 (left to
right), east 41 to 60 (bottom to top) and north 61 to 80 (right to left).
Every pad is bonded to the lead on its own side, in the same order, with no
crossing wires.

.. include:: generated/bonding.rst

Supplies
========

.. table:: Supply pads

   ======= ======= ===== ================== ==========
   net     nominal pads  edges              pad limit
   ======= ======= ===== ================== ==========
   VDD     1.2 V   6     north, west, south 879.8 mA
   VSS     0 V     6     north, west, south 110.8 mA
   IOVDD   3.3 V   4     north, south       879.8 mA
   IOVSS   0 V     4     north, south, east 115.9 mA
   ======= ======= ===== ================== ==========

The core supplies feed the core logic and the twelve SRAMs through the core
ring, and the pad supplies feed the pad ring's drivers and receivers. Timing
is signed off for the core at 1.08 V and 125 C (slow), 1.20 V and 25 C
(typical) and 1.32 V and -40 C (fast), with the pads at 3.0 V, 3.3 V and
3.6 V. The core supply pads stay away from the keep-out. The 19 outputs of
the east edge switch together into 10 pF each, so one IOVSS sits in the
middle of that edge and an IOVDD and IOVSS pair at each end of it, on the
north and south edges.

The chip's sign-off counts ``corr`` with the figure of ``corr``'s own
sign-off in the same run, so the chip's own part (52.64 mW) is its total
less ``corr``, pads included.

.. table:: Power on the sustained workload, typical corner (run r26)

   ============================== ========= ==========================================
   part                           power     from
   ============================== ========= ==========================================
   ``corr``                       72.36 mW  ``corr``'s own sign-off
   chip core outside ``corr``     41.39 mW  chip sign-off, less ``corr`` and the pads
   pads                           11.25 mW  chip sign-off, pad cells
   whole chip                     125.00 mW chip sign-off
   ============================== ========= ==========================================

Each core supply pad carries the current that the static IR run draws from
its feed point on that pad. The run takes the chip's power less the pads
(113.75 mW, 94.8 mA at 1.2 V). The pad current check
scales these currents to the 1.08 V of the slow corner. IOVDD and IOVSS
feed no core cell and are not part of the IR run, so each of their pads
is given an even share of the pad power, all of it drawn at the 3.0 V of
the slow corner. The pad limit is the DC limit of the narrowest metal in
the pad's supply path. The core ground pad joins its bond pad on Metal2
only, so it takes the smallest limit, and the west ground pad
``u_pad_vss_w0`` is the worst pad against it.

.. table:: Supply pad currents at 1.08 V and 3.0 V (pad current check, run r26)

   ================== ========= ========
   pad                current   of limit
   ================== ========= ========
   ``u_pad_vdd_w0``   20.06 mA  2.3%
   ``u_pad_vdd_w1``   16.72 mA  1.9%
   ``u_pad_vdd_s0``   21.27 mA  2.4%
   ``u_pad_vdd_s1``   25.31 mA  2.9%
   ``u_pad_vdd_n0``   13.50 mA  1.5%
   ``u_pad_vdd_n1``   8.54 mA   1.0%
   ``u_pad_vss_w0``   40.83 mA  36.8%
   ``u_pad_vss_w1``   29.77 mA  26.9%
   ``u_pad_vss_s0``   12.73 mA  11.5%
   ``u_pad_vss_s1``   13.22 mA  11.9%
   ``u_pad_vss_n0``   3.88 mA   3.5%
   ``u_pad_vss_n1``   4.86 mA   4.4%
   each IOVDD pad     0.94 mA   0.1%
   each IOVSS pad     0.94 mA   0.8%
   ================== ========= ========

The static drop of each grid stays within its share, and the sum of both
levels within the 3% budget. The worst VDD point lies at ``corr``'s
supply pins and the worst VSS point among the frame streamer's registers
east of ``corr``.

.. table:: Static IR drop (run r26)

   ===== ================== ================== ========
   rail  chip grid (2%)     ``corr`` grid (1%) sum (3%)
   ===== ================== ================== ========
   VDD   1.242% (14.9 mV)   0.037% (0.44 mV)   1.278%
   VSS   0.640% (7.7 mV)    0.041% (0.49 mV)   0.681%
   ===== ================== ================== ========

The analysis is static, with ideal sources at the six pads of each rail of
the chip and at ``corr``'s TopMetal1 supply pins, and without the pads' own
current. IOVDD and IOVSS feed no logic cell and are not analysed. Release
1.1's cores hold decap cells (below); dynamic drop has not been analysed.

Decoupling (release 1.1)
------------------------

Release 1.1's flow places the kit's decap cells in half of each run of free
sites of both cores before detailed routing (the specification, section
Power grid). The table sets their capacitance against the charge that each
core draws from its supply in one ``clk`` cycle on the sustained workload,
Q = P / (V x f) with the sign-off power P at the typical corner, V = 1.2 V
and f = 133.125 MHz. The capacitance of a cell is its MOS gate capacitance
from the kit's device models at 1.2 V, 35.5 fF for ``sg13g2_decap_8`` and
17.9 fF for ``sg13g2_decap_4``.

.. table:: Decoupling against the charge per cycle

   ================================ ==================== ======================
   figure                           ``corr`` (run r26)   chip core outside
                                                         ``corr`` (run r26)
   ================================ ==================== ======================
   power on the workload            72.36 mW             41.39 mW
   charge per cycle                 453 pC               259 pC
   decap cells                      39,915               54,815
   decap capacitance                1.158 nF             1.645 nF
   droop, a whole cycle from decaps 0.39 V               0.16 V
   share of a cycle within 60 mV    15.3%                38.1%
   ================================ ==================== ======================

The chip's power is sign-off's in run r26; its own part is the total
(125.00 mW) less ``corr`` (72.36 mW) and the pad cells (11.25 mW). The
decap counts are those of the final databases. The
decaps in each core carry the part of each cycle's charge that the edge of
the clock draws faster than the grid and the pads refill it, up to the
share in the table for a 5% droop. The estimate leaves out the capacitance
of the cells that do not switch in a cycle, of the wells and of the grid,
which add to the decaps, and the package's inductance, which the pads' own
decoupling and the board must cover. Sign-off's drop is static; dynamic
drop is not analysed.

Clocks
======

.. table:: Clocks

   ============ ========== ====================== ==================== ===========================
   clock        lead       source                 frequency            insertion delay, p1 to p99
                                                                       (run r26)
   ============ ========== ====================== ==================== ===========================
   ``clk``      64 (N)     board                  133.125 MHz, scan    slow 2.741 to 3.585 ns,
                                                  20 MHz               typical 1.713 to 2.268 ns,
                                                                       fast 1.128 to 1.541 ns
   ``adc_clk``  20 (W)     ADC, forwarded with    10 MHz               slow 1.293 to 1.829 ns,
                           its data                                    typical 0.801 to 1.136 ns,
                                                                       fast 0.516 to 0.738 ns
   ``spi_sclk`` 71 (N)     SPI host               up to 25 MHz, only   slow 1.166 to 1.179 ns,
                                                  inside a frame       typical 0.726 to 0.738 ns,
                                                                       fast 0.470 to 0.482 ns
   ``out_clk``  60 (E)     ``clk`` / 2 on its     66.5625 MHz          forwarded clock
                           falling edge
   ============ ========== ====================== ==================== ===========================

The insertion delay is taken at every sink of a clock from its edge at the
pin, flat across both levels, by the clock report of run r26 at each
corner. The output registers are clocked by ``out_div``, the internal
``clk`` / 2 half a period after ``out_clk``, which reaches its 18 sinks at
5.782 to 5.810 ns (slow), 3.523 to 3.544 ns (typical) and 2.259 to 2.275
ns (fast). The clock report gives the tree's structure, the slew at every
tree pin per mode and corner, and the skew across ``corr``'s boundary.

``adc_clk`` and ``spi_sclk`` are asynchronous to ``clk``, and every crossing
goes through a synchronizer. Every clock is constrained with 0.22 ns of
setup and 0.05 ns of hold uncertainty, which must cover the jitter of the
board's clock sources. ``clk`` is constrained with a 50% duty cycle.
``out_clk`` toggles on the falling edge of ``clk`` and the output registers
launch on a rising edge, so a duty cycle error of ``clk`` moves ``out_clk``
against the output data by the same amount.

``adc_i`` and ``adc_q`` are taken on the rising edge of ``adc_clk``, 5 to
45 ns after it. ``out_clk`` runs whenever ``rst_n`` is released, and the
board takes ``out_data``, ``out_valid`` and ``out_frame`` on its rising
edge. The output port meets its window at every corner. The table gives the
worst slack of these 18 outputs against ``out_clk`` in the func mode, and
the bist mode gives the same figures.

.. table:: Output port slack (sign-off, run r26)

   ======== ========== =========
   corner   setup      hold
   ======== ========== =========
   slow     +3.183 ns  +1.505 ns
   typical  +3.944 ns  +1.195 ns
   fast     +4.320 ns  +1.086 ns
   ======== ========== =========

Release 1.0 (run r16) had +3.310 / +1.134 ns (slow), +3.953 / +1.006 ns
(typical) and +4.213 / +1.064 ns (fast). Run r26's setup is under those at
the slow and typical corners and its hold over them at every corner.

Resets
======

``rst_n`` is the only reset pin. It is asserted asynchronously, released
through the core reset synchronizer, and every release starts BIST.

.. table:: Resets, each alone

   ================== ============================================== ================
   reset              what it clears                                 minimum length
   ================== ============================================== ================
   ``rst_n`` low      every domain, queue and stream, SPI frame and  400 ns
                      held request. BIST runs after the release.
   ``adc_reset`` = 1  ADC capture, FIFO and its synchronizers,       4 ``adc_clk``
                      overflow flag. The core state is kept.         periods (400 ns)
   ``spi_cs_n`` high  SPI bit counter and shift register             100 ns
   ================== ============================================== ================

``CONTROL.adc_reset`` is set and cleared by two SPI writes at least
1,060 ns apart, so a host meets its length without counting. The first SPI
frame may start 8 ``clk`` cycles (60 ns) after the release of ``rst_n``.
The datapath starts when BIST ends, 10,267 ``clk`` cycles (77.1 us) after
the release, in the gate-level simulation of the chip's and ``corr``'s
final netlists in run r26. The reasons for each length are in the
specification, section Resets.

Board loads
===========

Every output drives 10 pF on the board and every input has a 1.0 ns edge,
in every mode. Inputs and outputs are 3.3 V CMOS. The input pads have no
pull resistors, so the board ties ``test_mode`` and ``scan_en`` to ground
for normal operation.

The output pads (``sg13g2_IOPadOut30mA``) are rated in the kit's Liberty
for 2.63 pF at the slow corner, and their edge into 10 pF is 2.55 ns
falling and 2.44 ns rising against the Liberty's 1.2 ns limit (run r24's
final database at the slow corner, as in run r16). Their delay tables reach
30 pF, so the timing at 10 pF is taken from them, and the sign-off's
electrical check excepts the output pads' board pins for this reason. The
table gives the delay from the clock pin to each output into 10 pF at the
slow corner for the rising edge, which is the slower one, as the flow's
timer reads it on the final database and its extraction (the engine that
writes the chip's timing model). The windows that they must meet are in
the interface specification.

.. table:: Output delays into 10 pF, slow corner (run r24, final database)

   ================================ ================ ==================
   output                           from             delay
   ================================ ================ ==================
   ``irq``                          ``clk`` pin      8.99 ns
   ``bist_done``, ``bist_fail``     ``clk`` pin      8.93 ns, 8.63 ns
   ``spi_miso``                     ``spi_sclk`` pin 6.95 ns
   ================================ ================ ==================

Release 1.0's chip timing model (run r14) gave 9.17, 9.30, 8.99 and 6.95
ns; the shorter ``clk`` tree of release 1.1 takes 0.2 to 0.4 ns off. These delays and edges were not measured again on run r26's
database.

ADC keep-out
============

The lower-left corner of the core is kept free for the ADC of the next
revision. The keep-out (the notch of the L-shaped core) spans x 360.00 to
1160.16 um and y 359.10 to 1160.46 um from the die's lower-left corner,
800.16 x 801.36 um. It is a placement blockage and a routing obstruction on
every metal and via layer from Metal1 to TopMetal2, and the power grid
leaves it out. The core ring runs along its west and south sides, and the
ADC pads flank it on the west and south edges. In the layout of run r26
the keep-out holds no cell, no row and no signal or supply wire (the
floorplan check on the final database). Its GDS holds there the active, poly and metal density
fill, which must be removed when the ADC is placed, and, within 0.24 um of
its north and east edges, the edges of the rails, wells and implants of
the cells beside it.

Test pins
=========

``test_mode`` and ``scan_en`` are held at 0 in normal operation. BIST needs
no pin of its own and reports on ``bist_done`` and ``bist_fail``. In test
mode the scan chains use ``adc_i[7:0]`` as inputs and ``out_data[7:0]`` as
outputs. The BIST and scan description gives the pins in each mode, the
BIST timing and the chains.

The ``corr`` partition
======================

``corr`` is a hardened block of 1649.28 x 1213.38 um at the top left of the
core. Every ``corr`` port is registered inside, so the chip sees
flop-to-flop paths with one crossing. The chip's TopMetal2 straps cross the
``corr`` TopMetal1 straps and connect to them. The chip grid holds 2% of
static IR drop and ``corr`` 1%. Signals inside and over ``corr`` stay on
Metal1 to Metal5.

.. table:: Views of ``corr``

   ============= ==========================================================
   view          use at the chip
   ============= ==========================================================
   LEF           outline, pins, obstructions on Metal1 to TopMetal1, and
                 the TopMetal1 supply straps as pins
   Liberty       timing at slow, typical and fast, with the clock insertion
                 delay that the chip tree balances to
   netlist       with scan chains, for chip simulation, flat timing and LVS
   SPEF          for flat timing across the boundary
   SDC           the block constraints by mode
   GDS           for the chip merge and LVS
   ============= ==========================================================

What the views leave out:

- The Liberty holds only the boundary arcs, so the chip's own timing never
  sees a path inside ``corr``. The project's flat timing reads both final
  netlists and SPEFs for them. In run r24 it found +0.158 ns of hold inside
  ``corr`` at the fast corner, where ``corr``'s own sign-off in the same
  run had +0.195 ns; this figure was not read again for run r26.
- The Liberty is written with ``test_mode`` held at 0, so ``test_mode`` has
  no arc and the chip's ``test_mode`` net into ``corr`` is not timed.
  ``scan_en`` is left free and keeps its arcs.
- The Liberty carries no power. The chip's power counts ``corr`` with the
  figure of its own run, and the drop inside ``corr`` comes from its own IR
  run.
- The LEF carries no antenna data. The netlist has no supply pins.
- Every ``corr`` SDC sources the sign-off command's ``sdc.tcl`` for the
  chip-side arrival of ``clk``, so it can only be read where that command
  is installed.
- No view holds the scan chain order. It is in the netlist and in the scan
  definition of the partition's build.

Hand-off views
==============

``make views`` collects both levels' views into ``build/handoff/<level>/``
with a manifest (``build/handoff/manifest.tsv``) that lists each file with
its sha256, its source and the run that made it. ``CHIP_RUN`` and
``CORR_RUN`` name the runs for the manifest, and ``CHIP_BUILD`` and
``CORR_BUILD`` can point the target at copies of a run's results. It builds
nothing and fails if any input is missing, if ``corr``'s views are older
than its layout, if the chip's GDS holds no seal ring or fill, or if an
OpenROAD session reports an error or an unread input. The SPEF copies
scale the nominal extraction's capacitance by 1.12 at the slow corner and
0.88 at the fast one, as the flow's timing does. The chip's LEF and Liberty
are written by ``make views`` from the final database, the Liberty one
corner a session with the functional SDC, which gives the ``clk`` port no
driving cell.

.. table:: Hand-off views

   ======== ======== =========================================== =========================================
   level    view     file under ``build/handoff/``               made by
   ======== ======== =========================================== =========================================
   ``corr`` GDS      ``corr/corr.gds``                           run r26, flow views stage
   ``corr`` LEF      ``corr/corr.lef``                           run r26, flow views stage
   ``corr`` Liberty  ``corr/corr_{slow,typ,fast}.lib``           run r26, flow views stage
   ``corr`` netlist  ``corr/corr.v``                             run r26, final stage
   ``corr`` SPEF     ``corr/corr_{slow,typ,fast}.spef``          run r26, final stage, scaled
   ``corr`` SDC      ``corr/corr_{func,shift,bist}.sdc``         checkout, commit in the manifest
   chip     GDS      ``rangiroa/rangiroa.gds``                   run r26, with seal ring and fill
   chip     LEF      ``rangiroa/rangiroa.lef``                   run r26 database, ``make views``
   chip     Liberty  ``rangiroa/rangiroa_{slow,typ,fast}.lib``   run r26 database and SPEF, ``make views``
   chip     netlist  ``rangiroa/rangiroa.v``                     run r26, final stage
   chip     SPEF     ``rangiroa/rangiroa_{slow,typ,fast}.spef``  run r26, final stage, scaled
   chip     SDC      ``rangiroa/rangiroa_{func,shift,bist}.sdc`` checkout, commit in the manifest
   both     manifest ``manifest.tsv``                            ``make views``
   ======== ======== =========================================== =========================================

The chip's LEF is an abstract of the whole die. Its 55 signal pins lie on
their bond pads on Metal5, and its four supply pins have a port on each of
their 20 bond pads on the same layer. Every metal layer is obstructed, and
there is no antenna data. The chip's Liberty covers the func mode only and
carries no power. It leaves out the output port. ``out_data``,
``out_valid`` and ``out_frame`` are timed against ``out_clk``, which is
generated on an output port, so they have no arc. The model relates the
arcs of ``out_clk`` to the port itself, which timing tools reject, so
``make views`` drops them. The output port's timing is given in the
interface specification, section Output port.
``test_mode`` and ``scan_en`` have no arc either, since the func mode holds
them at 0.
