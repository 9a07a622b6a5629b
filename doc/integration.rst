=========================
Rangiroa-SYNC integration
=========================

Rangiroa-SYNC is an 80-lead QFN part with a 1.2 V core and 3.3 V pads. The
correlator partition ``corr`` is placed in the chip as a hardened block. Pin
timing and registers are in the interface specification, and test pins and
sequences in the BIST and scan description. Every figure names the run that
made it. Most of the chip's come from run r07 and ``corr``'s from run r03;
the hand-off views are those of runs r14 (chip) and r13 (``corr``), whose
layouts runs r15 and r16 build again by ``make signoff`` from an empty build folder
(the same final databases).

Pad ring
========

The die is 3078.24 x 3076.92 um, with ``sg13g2_Corner`` cells, pad cells
80 um wide and 180 um deep, and a 70 um bond pad outside each pad. Each side
takes at most 20 pads, and fillers close the ring. The ADC pads sit on the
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

.. table:: Supply pads (run r07)

   ======= ======= ===== ================== ============= ========== ===============
   net     nominal pads  edges              current a pad pad limit  static drop
   ======= ======= ===== ================== ============= ========== ===============
   VDD     1.2 V   6     north, west, south 23.1 mA       879.8 mA   1.48% (17.8 mV)
   VSS     0 V     6     north, west, south 23.1 mA       110.8 mA   0.93% (11.2 mV)
   IOVDD   3.3 V   4     north, south       0.94 mA       879.8 mA   not analysed
   IOVSS   0 V     4     north, south, east 0.94 mA       115.9 mA   not analysed
   ======= ======= ===== ================== ============= ========== ===============

The core supplies feed the core logic and the twelve SRAMs through the core
ring, and the pad supplies feed the pad ring's drivers and receivers. Timing
is signed off for the core at 1.08 V and 125 C (slow), 1.20 V and 25 C
(typical) and 1.32 V and -40 C (fast), with the pads at 3.0 V, 3.3 V and
3.6 V. The core supply pads stay away from the keep-out. The 19 outputs of
the east edge switch together into 10 pF each, so one IOVSS sits in the
middle of that edge and an IOVDD and IOVSS pair at each end of it, on the
north and south edges.

The chip draws 160.9 mW on the sustained workload at the typical corner
(run r07). Of this, ``corr`` counts with the 87.7 mW of its own run (r03)
and the pads take 11.3 mW. The per-pad currents in the table share the
core power evenly over the six pads of a rail and the pad power over the
four pads of a rail. Real per-pad currents are still open, because the
static IR run's own feed currents add up to only 46.0 mA of the 125.0 mA
that its core power needs. The pad limit is the DC limit of the narrowest
metal in the pad's supply path. The core ground pad joins its bond pad on
Metal2 only, so it takes the smallest limit, and the even share uses 20.8%
of it.

The static drop of the chip grid is 1.48% on VDD and 0.93% on VSS (run
r07), against its share of 2%, and the worst VDD point lies at ``corr``.
``corr``'s own grid adds 0.074% and 0.039% (run r03) against its 1%, which
gives 1.56% and 0.97% against the 3% budget. The analysis is static, with
ideal sources at the six pads of each rail and without the pads' own
current. IOVDD and IOVSS feed no logic cell and are not analysed. The core
holds no decoupling cells, because the kit's decap cells break a Metal1
spacing rule, and dynamic drop has not been analysed.

Clocks
======

.. table:: Clocks

   ============ ========== ====================== ==================== ==========================
   clock        lead       source                 frequency            insertion delay, slow and
                                                                       fast, p1 to p99 (run r07)
   ============ ========== ====================== ==================== ==========================
   ``clk``      64 (N)     board                  133.125 MHz, scan    3.444 to 4.093 ns,
                                                  20 MHz               1.523 to 1.896 ns
   ``adc_clk``  20 (W)     ADC, forwarded with    10 MHz               1.415 to 1.751 ns,
                           its data                                    0.583 to 0.726 ns
   ``spi_sclk`` 71 (N)     SPI host               up to 25 MHz, only   1.142 to 1.166 ns,
                                                  inside a frame       0.464 to 0.495 ns
   ``out_clk``  60 (E)     ``clk`` / 2 on its     66.5625 MHz          forwarded clock
                           falling edge
   ============ ========== ====================== ==================== ==========================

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
edge. In run r07 the output port met its window with setup +3.031 ns and
hold +0.584 ns at the slow corner, +4.019 ns and +0.912 ns at the fast one.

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
the release in the chip bench of run r07. The reasons for each length are in
the specification, section Resets.

Board loads
===========

Every output drives 10 pF on the board and every input has a 1.0 ns edge,
in every mode. Inputs and outputs are 3.3 V CMOS. The input pads have no
pull resistors, so the board ties ``test_mode`` and ``scan_en`` to ground
for normal operation.

The output pads (``sg13g2_IOPadOut30mA``) are rated in the kit's Liberty
for 2.63 pF at the slow corner, and their edge into 10 pF is 2.44 ns
against the Liberty's 1.2 ns limit (chip timing model, run r07). Their delay
tables reach 30 pF, so the timing at 10 pF is taken from them, and the
sign-off's electrical check excepts the output pads' board pins for this
reason. The chip's timing model gives these delays into 10 pF at the slow
corner. The windows that they must meet are in the interface specification.

.. table:: Output delays into 10 pF, slow corner (chip timing model, run r07)

   ================================ ================ ============
   output                           from             delay
   ================================ ================ ============
   ``irq``                          ``clk`` pin      8.83 ns
   ``bist_done``, ``bist_fail``     ``clk`` pin      8.74 ns
   ``spi_miso``                     ``spi_sclk`` pin 5.88 ns
   ================================ ================ ============

ADC keep-out
============

The lower-left corner of the core is kept free for the ADC of the next
revision. The keep-out (the notch of the L-shaped core) spans x 360.00 to
1160.16 um and y 359.10 to 1160.46 um from the die's lower-left corner,
800.16 x 801.36 um. It is a placement blockage and a routing obstruction on
every metal and via layer from Metal1 to TopMetal2, and the power grid
leaves it out. The core ring runs along its west and south sides, and the
ADC pads flank it on the west and south edges. In the layout of run r07 the
keep-out holds no cell and no wire, only the active, poly and metal density
fill of the GDS, which must be removed there when the ADC is placed.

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
  netlists and SPEFs for them. In run r07 it found -0.026 ns of hold inside
  ``corr`` at the fast corner, where ``corr``'s own run r03 had +0.014 ns.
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
   ``corr`` GDS      ``corr/corr.gds``                           run r13, flow views stage
   ``corr`` LEF      ``corr/corr.lef``                           run r13, flow views stage
   ``corr`` Liberty  ``corr/corr_{slow,typ,fast}.lib``           run r13, flow views stage
   ``corr`` netlist  ``corr/corr.v``                             run r13, final stage
   ``corr`` SPEF     ``corr/corr_{slow,typ,fast}.spef``          run r13, final stage, scaled
   ``corr`` SDC      ``corr/corr_{func,shift,bist}.sdc``         checkout, commit in the manifest
   chip     GDS      ``rangiroa/rangiroa.gds``                   run r14, with seal ring and fill
   chip     LEF      ``rangiroa/rangiroa.lef``                   run r14 database, ``make views``
   chip     Liberty  ``rangiroa/rangiroa_{slow,typ,fast}.lib``   run r14 database and SPEF, ``make views``
   chip     netlist  ``rangiroa/rangiroa.v``                     run r14, final stage
   chip     SPEF     ``rangiroa/rangiroa_{slow,typ,fast}.spef``  run r14, final stage, scaled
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
