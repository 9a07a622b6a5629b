===============================
Rangiroa-SYNC release 1.0 notes
===============================

Rangiroa-SYNC finds LDACS frames on eight channels at once and measures the
occupancy of the DME band. Release 1.0 is the first full chip, an 80-lead
QFN part on IHP SG13G2 with a die of 3078.24 x 3076.92 um, a 1.2 V core
clocked at 133.125 MHz and 3.3 V pads. It holds the chip ``rangiroa`` with
its pad ring and eight frame buffer SRAMs, and the hardened correlator
partition ``corr`` with its four history bank SRAMs. All twelve SRAMs are
tested by BIST after every reset, and eight scan chains run through both
levels.

These notes are a draft. Every place marked "(final run)" is to be filled
from the final sign-off run and its record.

Release
=======

.. table:: Release identity

   ============================ ==========================
   item                         value
   ============================ ==========================
   commit                       (final run)
   chip run                     (final run)
   ``corr`` run                 (final run)
   sign-off verdict, chip       (final run)
   sign-off verdict, ``corr``   (final run)
   ``signoff`` command version  (final run)
   ============================ ==========================

Contents
========

.. table:: Contents

   ============== ============================================== ==========================
   item           where                                          made by
   ============== ============================================== ==========================
   chip GDS       ``build/handoff/rangiroa/rangiroa.gds``, with  chip run (final run)
                  seal ring and fill
   chip views     ``build/handoff/rangiroa/``: LEF, Liberty per  chip run (final run),
                  corner, netlist, SPEF per corner, SDC per mode ``make views``
   ``corr`` views ``build/handoff/corr/``: GDS, LEF, Liberty,    ``corr`` run (final run)
                  netlist, SPEF, SDC
   manifest       ``build/handoff/manifest.tsv``: sha256 and run ``make views``
                  of every view
   sources        RTL, benches, flow and constraints in the      commit (final run)
                  repository
   reports        ``build/signoff/rangiroa``,                    ``signoff run``
                  ``build/signoff/corr``
   documents      specification, interface, integration notes,   the repository
                  BIST and scan description, verification notes,
                  design review, run records
   ============== ============================================== ==========================

The hand-off views, their sources and what they leave out are listed in the
integration notes, sections The ``corr`` partition and Hand-off views. The
bonding diagram is in the integration notes, section Package.

Changes since RTL freeze
========================

The RTL was frozen at commit 65062e6. Release 1.0 contains these changes
since, each with its reason in the specification, section RTL freeze and
outline:

- Each frame buffer instance keeps its hierarchy through synthesis.
- Each frame buffer has port registers at the open end of its pin channel.
  A read returns its sample after 5 cycles instead of 3, and the written
  count and the BIST fail bit arrive one cycle later. The frame streamer's
  return pipeline has six stages to match.
- ``corr``'s assertion ``one_transfer_per_slot`` waits for the first reset.

The interface specification, section Output port, gives the effect on a
stream's first sample.

Figures
=======

.. table:: Figures at release

   ================================ ====================================== ==============
   target                           limit                                  release
   ================================ ====================================== ==============
   core clock, ``corr``             7.5117 ns in every mode and corner     (final run)
   core clock, chip                 7.5117 ns in every mode and corner     (final run)
   output port ``out_*``            6.8 ns max, -1.5 ns min to ``out_clk`` (final run)
   SRAM read and write path slack   at least 0.3 ns                        (final run)
   flat timing across both levels   no negative slack                      (final run)
   correlator cycles per period     at most 213                            (final run)
   correlator decision latency      at most 38 cycles                      (final run)
   BIST time from reset release     at most 12,000 cycles                  (final run)
   core utilization                 46%, within 3 points                   (final run)
   scan chains                      8, lengths within 5%                   (final run)
   four-state reset                 no control output unknown              (final run)
   static IR drop                   3% per rail (2% chip, 1% ``corr``)     (final run)
   TopMetal2 spacing (TM2.bR)       5 um beside wide lines                 (final run)
   DRC and LVS                      no marker, LVS clean                   (final run)
   ================================ ====================================== ==============

Open items
==========

The sign-off pending list (``signoff/pending``) holds every miss that the
release carries, each with its figure and cause. Its items at the final
run are (final run).

At run r07 it held these items:

- Chip slack, setup -1.012 ns at func and bist slow (57 endpoints, the
  frame buffers' read lanes into the streamer) and hold -0.021 ns at shift
  fast (9 endpoints). The frame buffer port registers were added for the
  setup paths.
- Chip electrical, slew up to 7.76 ns on the ``test_mode`` net, 20 pins
  over capacitance and a fanout of 16 on the ``spi_sclk`` root buffer.
- Chip gate simulation, where ``corr``'s ``one_transfer_per_slot`` assertion
  fired before the first reset. The assertion now waits for it.
- Chip DRC, 76 markers on the pad ring's TopMetal1 supply buses at the
  four corner cells.
- Flat timing across both levels, with the chip paths above and hold -0.026 ns
  inside ``corr`` at fast.
- Supply pad current. The static IR run's feed currents cover only 46.0 of
  125.0 mA, so per-pad currents are not known. Shared evenly, a core pad
  carries 23.1 mA, 20.8% of the core ground pad's limit.
- Chip record. No run is recorded until the chip passes sign-off.

At run r07 no check covered these, and the verification notes at the final
run say which still hold (final run):

- No scan capture was simulated, and the project had no ATPG patterns.
- The ``bist_fail`` pin, ``BIST_MAP`` and IRQ_STATUS bit 2 were exercised
  only by the ``corr`` bench's planted compare failures.

These lie outside what a sign-off run decides and stay open in release
1.0:

- Dynamic supply drop is not analysed, and the core holds no decoupling
  cells.
- The chip's Liberty leaves out the output port, whose timing is given in
  the interface specification.
- The density fill covers the lower-left keep-out and must be removed there
  when the next revision's ADC is placed.
- The mutant survivors and the parts that the benches do not cover are
  listed in the verification notes.
