===========================
Rangiroa-SYNC release notes
===========================

Rangiroa-SYNC finds LDACS frames on eight channels at once and measures the
occupancy of the DME band. Release 1.0 was the first full chip, an 80-lead
QFN part on IHP SG13G2 with a die of 3078.24 x 3076.92 um (the current
flow's is 3078.00 x 3076.00 um), a 1.2 V core clocked at 133.125 MHz and
3.3 V pads. It holds the chip ``rangiroa`` with
its pad ring and eight frame buffer SRAMs, and the hardened correlator
partition ``corr`` with its four history bank SRAMs. All twelve SRAMs are
tested by BIST after every reset, and eight scan chains run through both
levels.

Release 1.1 is the current release. It changes the layouts of both levels
for power: clock trees, reset distribution, decoupling and antenna
protection. Its RTL has two faults, mended after it (next section); the
layouts of the mended RTL are signed off but miss some of release 1.1's
floors and are not stated as a release. Release 1.0 and its document
update 1.0.1 follow.

Layouts after release 1.1
=========================

Commit d5985d6 mends two RTL faults of release 1.1:

- ``corr_detect`` takes K, zeroed for a disabled channel, once per slot in
  the slot's transfer cycle and carries it to the product and the
  decision. In release 1.1 the product and the K != 0 and ``CHAN_EN``
  tests read the live register at different cycles of the slot, so a
  ``THRESH`` write from 0 to a nonzero K inside a slot gave T = 0 with
  K != 0, and noise started a false track, report and stream.
- The spectrum sensor carries the window's shift with its end flag to the
  result. In release 1.1 a ``SPEC_WINDOW`` write one or two cycles after a
  window-ending sample divided that window by the new size.
- The ``corr`` bench has the run flip and the chip bench the run
  specwindow. Each fails on release 1.1's RTL and passes on the mended
  RTL.
- ``corr``'s floorplan holds the release 1.1 core height (1190.70 um),
  since the new registers would have added a row and the chip's fixed
  core has 0.42 um to spare for ``corr``'s stack.
- The specification and the interface specification state the register
  clamps, a window that a ``SPEC_WINDOW`` write ends, the router with
  ``run`` = 0, when a sample reaches its frame buffer, when stream busy
  rises and falls, and that ``adc_clk`` may pause.

The decision latency stays at 36 cycles (limit 38) and ``corr`` takes a
sample period in 200 of its 213 cycles.

The last finished layout pair of the mended RTL is run r27, laid out by
the flow of commit eaec6ac and recorded in ``runs/signoff.csv`` at commit
383aff6. Both levels were SIGNOFF PASS and recorded under the sign-off
configurations of then, ``corr`` PASS with ``--release``, and the
final-netlist benches pass. The chip's configuration now holds release
1.1's setup floor as a goal. The pair is not stated as a release, since
it misses these:

- its pad ring breaks the kit's design rules (Known faults);
- chip setup +0.239 ns at the slow corner (floor +0.279 ns);
- flat setup +0.043 ns (floor +0.173 ns);
- output port hold +1.058 / +0.929 / +0.936 ns (slow, typical, fast),
  under release 1.0's +1.134 / +1.006 / +1.064 ns;
- ``corr``'s final utilization 49.45%, over the band of 46% +- 3;
- the chip's ``--release`` run, both antenna probes and ``make signoff``
  in one start were not run on it.

The README gives the causes found and the flow's repairs; no layout of
the current flow is finished yet. ``signoff/pending`` lists the misses.

Known faults
============

The pad rings of every finished layout, releases 1.0 and 1.1 and run r27
included, have gaps of less than 1 um between their cells, and the last
filler of the west and east sides overlaps the north-west corner by
1.165 um and the north-east one by 0.365 um. The kit's pad cells join
their wells, implants and supply buses only by abutment, and the kit's
main and maximal decks mark the gaps and the overlaps (M1.f, M3.b to
M5.b, TM1.b, TM2.b, Act.b, pSD.b, NW.b, NW.b1, NBL.c, NBL.d, Cnt.b,
Cnt.b1, CntB.a to CntB.b2, M1.c1). Sign-off's DRC takes the kit's pad
cells as black boxes and passed these layouts. The current flow puts
every side of the ring on whole 1 um I/O sites (die 3078.00 x
3076.00 um), and ``make ring-drc`` runs both decks on the ring.

The bond pads of every layout break three recommended rules of the kit's
decks: Pad.fR (at least 7 um of exit metal from the passivation
opening), Pad.d1R (11.2 um from the opening to active area inside the
chip) and Pad.kR (no TopVia2 under the opening). The bond pad is the
flow platform's 70 um view, joined to the pad cell by abutment; meeting
them takes a bond pad of the project's own.

The kit's output pad cell ``sg13g2_IOPadOut30mA`` has Metal1 pin shapes
off the 5 nm drawing grid in its clamp sub-cells, which the main deck
marks (metal1_pin_Offgrid). The project does not edit the kit's cells.

Release 1.1
===========

Release 1.1 is the layout that the flow of commit 71bf337 builds: run
r24, ``make signoff SIGNOFF_ARGS=--record`` once, without restarts, from
an empty build folder in a clean clone at 71bf337, which passed every step
(13,384 s, exit status 0). The commit that adds this section states the
release. Of the commits between, ea4ef97 adds two hold rounds to the
chip's routed repair, which this release does not contain (Open items),
and the others change only documents and run records, which no stage
reads. Both levels are signed off and recorded in
``runs/signoff.csv``, and a ``--release`` run of each on the same layouts,
with its own output folder, passes. The documents are those of the commit
that the README names.

.. table:: Release 1.1 identity

   ============================ ==============================================
   item                         value
   ============================ ==============================================
   flow commit                  71bf337
   chip and ``corr`` run        r24, ``make signoff`` from an empty folder
   sign-off verdict, chip       SIGNOFF PASS (recorded), and PASS with
                                ``--release``
   sign-off verdict, ``corr``   SIGNOFF PASS (recorded), and PASS with
                                ``--release``
   ``signoff`` command version  1.6d
   RTL, benches, constraints    unchanged since release 1.0
   ============================ ==============================================

The hand-off views are written by ``make views`` from the run's build
folder, as listed under Contents for release 1.0; the integration notes,
section Hand-off views, name the runs.

What changed since release 1.0
------------------------------

Only the flow and the project's checks changed; the RTL, the benches, the
constraints and the sign-off limits are release 1.0's. The specification's
sections Power grid, Antenna protection and Clock and reset trees give the
reasons.

- Clock trees at both levels are sized from their sinks and the
  floorplan: ``buf_2`` leaves of at most 8 clock pins within 100 um,
  ``buf_4`` and ``buf_8`` trunks, no dummy loads, buffers that reach no
  sink removed, clock gates and test clock muxes hung where their branch
  meets the flops' mean arrival, and both output clock dividers on one
  leaf. ``corr`` is built first and its timing views are written one
  corner a session; the chip's tree is built against them.
- Each reset has a planned buffer tree on its existing net (``corr``'s
  ``rst_n``, and each reset root of the chip), built by the clock tree
  stage, in place of the repair's buffer chains.
- Decap cells fill half of each run of free sites in both cores before
  detailed routing (``tests/cases/decap`` shows why not after it).
- Each SRAM input whose net can pass the antenna limit gets a diode before
  global routing, by a rule from the macro's own antenna metal, and the
  router repairs to a ratio of 196 against the limit of 200.
- The frame buffer fence code is removed (run r08 keeps its history).
- The routed repair at the chip: a buffer beside each over-slew load pin of
  a strong driver, a buffer behind a slow single-size gate on a path under
  the setup margin, a clock-slew round at the typical corner with a
  block's buffer beside its clock pin, hold rounds at both corners, at the
  fast corner alone with a delay cell at each reset pin short of removal
  slack, and on the kit's Liberty, and a last round that sizes each output
  port's delay cell against release 1.0's output port slack. The repair
  holds unchanged cells in place while it legalizes, and lets its
  incremental routes finish with congestion.
- New own checks and reports: ``make clock-power`` (clock network power on
  sign-off's power run, hold cells and the registers' clock pin power),
  the clock report's slew at every tree pin per mode and corner and skew
  across the partition boundary, and ``scripts/slack_table.py``.

Figures
-------

.. table:: Release 1.1 against release 1.0

   ================================== ===================== ===================== =====================
   figure                             target or floor       release 1.0 (r16)     release 1.1 (r24)
   ================================== ===================== ===================== =====================
   power with ``corr``                at most 140 mW        166.06 mW             125.59 mW
   ``corr``'s power                                         87.67 mW              72.10 mW
   clock network, ``corr``            at most 11.61 mW      23.22 mW, 913 cells   8.20 mW, 645 cells
   clock network, chip                at most 17.87 mW      35.75 mW, 2,222 cells 11.09 mW, 1,396 cells
   registers' clock pins, ``corr``                          17.25 mW              16.86 mW
   registers' clock pins, chip                              20.95 mW              20.47 mW
   hold cells, ``corr``                                     2,297, 1.27 mW        2,079, 1.09 mW
   hold cells, chip                                         1,791, 0.38 mW        1,967, 0.47 mW
   ``corr`` functional setup          at least +0.90 ns     +0.963 ns             +1.039 ns
   ``corr`` reset recovery            at least +0.90 ns     +0.513 ns             +3.088 ns
   ``corr`` hold                      at least +0.183 ns    +0.183 ns             +0.195 ns
   chip setup                         at least +0.279 ns    +0.279 ns             +0.417 ns
   chip hold                          at least +0.083 ns    +0.083 ns             +0.092 ns
   flat setup                         at least +0.173 ns    +0.173 ns             +0.328 ns
   flat hold                          at least +0.072 ns    +0.072 ns             +0.067 ns typ, +0.068 ns fast (missed)
   output port setup / hold, slow     release 1.0's         +3.310 / +1.134 ns    +3.326 / +1.369 ns
   output port setup / hold, typical  release 1.0's         +3.953 / +1.006 ns    +4.008 / +1.126 ns
   output port setup / hold, fast     release 1.0's         +4.213 / +1.064 ns    +4.333 / +1.068 ns
   ``clk`` insertion, slow p1..p99                          3.266..4.367 ns       2.721..3.610 ns
   utilization without fill and decap 46%, within 3 points  ``corr`` 49.82%,      ``corr`` 48.56%,
                                                            chip L 48.76%         chip L 47.62%
   static IR, VDD (chip + ``corr``)   2% + 1%               1.620% + 0.048%       1.244% + 0.043%
   worst supply pad                   within its limit      49.4%                 37.0%
   wire length, chip                                        2.532 m               2.592 m
   decaps                             placed, DRC clean     none                  ``corr`` 39,947
                                                                                  (1.164 nF), chip
                                                                                  54,847 (1.637 nF)
   strict antenna reading             none over 200         9 inputs, 200.2 to    none
                                                            236.3
   ================================== ===================== ===================== =====================

Every figure is from run r24's sign-off runs and own checks; the run record
gives each with its report, and slack per mode and corner. The targets and
floors are those of the release 1.1 plan; release 1.0's figures are from
run r16.

Open items
----------

- Flat hold across both levels is +0.067 ns at the typical corner and
  +0.068 ns at the fast one, under its floor of +0.072 ns (release 1.0's
  figure), on one path: the scan input of the frame streamer's
  ``out_data[14]``, launched by ``clk`` and captured by ``out_div``.
  Sign-off reads it at +0.108 ns on its own Liberty, and no check fails.
  Three attempts raised flat hold on the paths that held it before (run
  r19's -0.115 ns into ``corr``, run r22's +0.033 ns removal check); this
  path was never timed by the repair, since the flow's timer times no
  path into ``out_div`` with two corners loaded. Commit ea4ef97, after
  this release, adds single-corner rounds on the kit's Liberty for it;
  run r25 builds it and is not part of this release. The row stands in
  ``signoff/pending``.

These stay as in release 1.0: dynamic supply drop is not analysed (the
integration notes, section Decoupling, set the decaps against the charge
per cycle); the chip's Liberty leaves out the output port; the density
fill covers the lower-left keep-out; mutant survivors and what the benches
do not cover are in the verification notes.

Release 1.0 and 1.0.1
=====================

Release 1.0 is the layout of run r14, which runs r15 and r16 build again
from an empty build folder by ``make signoff``. Its flow is that of commit
e3eab15, its make target that of commit ad9dc57 (a fix to the target's
verdict step only), and the documents are those of the commit that states
this release. Run r16, at commit 7053cd9, is the make run that passes as a
whole: every step passed and the target exited with status 0.

Release 1.0.1 changes only the hand-off documents. Its layouts, flow,
views and sign-off results are release 1.0's, and the documents now give
the figures of the released layouts, each with its run (see Release 1.0.1
below).

Identity
--------

.. table:: Release identity

   ============================ ==========================
   item                         value
   ============================ ==========================
   flow commit                  e3eab15 (make target ad9dc57)
   chip run                     r14 (r13's routed database and three more
                                rounds of the routed repair), built again
                                by ``make signoff`` in runs r15 and r16
   ``corr`` run                 r13 (``make signoff`` at edd99a7), built
                                again in runs r15 and r16
   sign-off verdict, chip       SIGNOFF PASS, and PASS with ``--release``
   sign-off verdict, ``corr``   SIGNOFF PASS, and PASS with ``--release``
   ``signoff`` command version  1.6d
   ============================ ==========================

Contents
--------

.. table:: Contents

   ============== ============================================== ==========================
   item           where                                          made by
   ============== ============================================== ==========================
   chip GDS       ``build/handoff/rangiroa/rangiroa.gds``, with  chip run r14
                  seal ring and fill
   chip views     ``build/handoff/rangiroa/``: LEF, Liberty per  chip run r14,
                  corner, netlist, SPEF per corner, SDC per mode ``make views``
   ``corr`` views ``build/handoff/corr/``: GDS, LEF, Liberty,    ``corr`` run r13
                  netlist, SPEF, SDC
   manifest       ``build/handoff/manifest.tsv``: sha256 and run ``make views``
                  of every view
   sources        RTL, benches, flow and constraints in the      commit ad9dc57 (flow
                  repository                                     of e3eab15)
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
------------------------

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
-------

.. table:: Figures at release

   ================================ ====================================== ==============
   target                           limit                                  release
   ================================ ====================================== ==============
   core clock, ``corr``             7.5117 ns in every mode and corner     +0.513, +0.183
   core clock, chip                 7.5117 ns in every mode and corner     +0.279, +0.083
   output port ``out_*``            6.8 ns max, -1.5 ns min to ``out_clk`` met
   SRAM read and write path slack   at least 0.3 ns                        0.839 ns
   flat timing across both levels   no negative slack                      +0.173, +0.072
   correlator cycles per period     at most 213                            200
   correlator decision latency      at most 38 cycles                      36
   BIST time from reset release     at most 12,000 cycles                  10,267
   core utilization                 46%, within 3 points                   46.06%
   scan chains                      8, lengths within 5%                   1,347-1,348
   four-state reset                 no control output unknown              met
   static IR drop                   3% per rail (2% chip, 1% ``corr``)     1.668% VDD
   TopMetal2 spacing (TM2.bR)       5 um beside wide lines                 0 pairs
   DRC and LVS                      no marker, LVS clean                   0, clean
   ================================ ====================================== ==============

Timing figures are setup and hold slack in ns: ``corr``'s from run r13, the
chip's from run r14, flat timing from the project's check on r14; runs r15
and r16 gave each of them again on the same layouts. The SRAM
figure is the least write or read slack (BIST compares need 0 and have
0.173 ns at least). The IR figure is the chip's drop and ``corr``'s added.

Open items
----------

``make signoff`` from a clean checkout is no longer open. Run r15 ran it
from an empty build folder at commit 053c185,
where every step passed and the target exited with status 2 from a fault
in its verdict step, which ad9dc57 fixes. Run r16 ran it again from an
empty folder at 7053cd9: every step passed, exit status 0, with the same
layouts.

The sign-off pending list (``signoff/pending``) holds two rows at release,
neither of them a sign-off check:

- The placement fences round the frame buffers are in the flow but off;
  three layouts of them failed (run r08).
- Antenna ratios by a stricter reading of the kit's antenna deck, in which
  a diffusion protects a gate only once the layers etched so far join them:
  9 inputs of the chip's GDS (18 transistor gates) are over the limit of
  200, at 200.2 to 236.3.
  Six sit behind SRAM input pins whose routed nets are long (frame buffers
  0, 4, 5 and 7, and ``corr``'s history bank 0), three are standard-cell
  inputs. Sign-off's antenna check and the kit's deck as it is find none.
  The fix, a diode beside each such SRAM input and a margin in the antenna
  repair, changes both layouts; run r16 lists the gates.

These, too, lie outside what a sign-off run decides and stay open in
release 1.0:

- Dynamic supply drop is not analysed, and the core holds no decoupling
  cells.
- The chip's Liberty leaves out the output port, whose timing is given in
  the interface specification.
- The density fill covers the lower-left keep-out and must be removed there
  when the next revision's ADC is placed.
- The mutant survivors and the parts that the benches do not cover are
  listed in the verification notes.

Release 1.0.1
-------------

Release 1.0.1 is stated at commit 6248c1a, which adds this section, and the
README names it. It changes documents and one document generator, and no
layout, flow stage, constraint or view. Release 1.0's hand-off documents
still gave figures of layouts that closure replaced (chip run r07 and
``corr`` run r03). Each figure now comes from the released layouts
(``corr`` run r13, chip run r14, as run r16 builds them again) or says
why an older run still stands for it.

- BIST and scan description: chain lengths (1,347 to 1,348 flops, 887 in
  the chip segment and 460 or 461 in ``corr``), the first and last flop of
  each segment and the full order of every chain, generated from the final
  netlists by ``make scan-chain-doc`` (``scripts/scan_chains.py``) into
  ``doc/generated/``. A load takes 1,348 shift cycles (67.4 us at 20 MHz),
  not 1,303. Also the BIST result pins' timing, the shift mode slack per
  corner, the ``test_mode`` net and what the gate-level checks cover.
- Integration notes: the current of each supply pad from the IR run
  against its limit (worst 49.4%), static drop per rail and level and
  their sum, power per level (chip 166.06 mW, of which ``corr`` 87.67 mW
  and the pads 11.26 mW), clock insertion delay per clock and corner,
  output port slack per corner, output delays into the board load, the
  keep-out's contents and the flat hold inside ``corr``. The unsupported
  statement that the kit's decap cells break a Metal1 rule is removed.
- Specification: the synthesized, logic and placed cell counts of both
  levels against the plan, the commits where they grew, and the plan
  corrected to 30,100 cells for ``corr`` and 22,500 for the rest of the
  chip. Chain lengths and utilization of the released layouts.
- Interface specification, verification notes and design review: each
  figure checked against the run that it names.
