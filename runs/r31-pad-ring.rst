r31: the pad ring on whole I/O sites
====================================

The kit's main deck (``ihp-sg13g2.drc``) and maximal deck
(``sg13g2_maximal.drc``) mark faults in the pad ring of the chip's GDS
that sign-off's DRC does not report, since sign-off takes the kit's pad
cells as black boxes. This run finds their cause, mends the floorplan and
checks the ring of a chip built by the mended flow.

The faults
----------

The earlier pad ring (the floorplan code of every layout up to run r30,
releases 1.0 and 1.1 included) was rebuilt in a scratch folder from that
code alone, with the die of those layouts (3078.24 x 3076.92 um), and
streamed with the kit's pad layouts. Both decks on it, by
``scripts/ring_drc.py`` (``make ring-drc``)::

   main deck: 590 rules, 2761 markers on 18 rules
     Act.b 4, Cnt.b 950, M1.f 65, M3.b 7, M4.b 7, M5.b 7, NBL.c 34, NBL.d 38,
     NW.b 27, NW.b1 45, TM1.b 427, TM2.b 300, Pad.fR_M2..TM2 850
   maximal deck: 272 rules, 3093 markers on 9 rules
     Cnt.b1 193, CntB.a 258, CntB.a1 194, CntB.b 576, CntB.b2 1002, M1.c1 188,
     pSD.b 44, Pad.d1R 62, Pad.kR 576
   FAIL ring_drc: markers on 27 rules in the pad ring

These are the rules and places of the faults that the decks find on the
chip's GDS of those layouts, for example M3.b to M5.b at y = 1670.5 um
on the west side and the contact rules at y = 2757.5 um under the
north-west corner. Two causes:

- Pads started on a 5 nm grid and fillers of 1 um and wider closed the
  sides, so gaps of less than 1 um stayed between cells. The kit's pad
  cells, fillers and corners join their wells, implants, guard rings and
  supply buses only by abutment, and across a gap these are separate
  shapes closer than their spacing rules (TM2.b 2.0 um, NW.b1 1.8 um,
  NBL.c 3.2 um and others).
- The east and west sides took the die's width, not its height, as their
  length, 1.32 um too long, so the last filler of the west side ends
  1.165 um and that of the east side 0.365 um inside the north corner,
  where their contact bars lie over the corner's own (Cnt.b, Cnt.b1,
  CntB.*, M1.c1).

The mend
--------

Commit c1e13fc (``flow/rangiroa/floorplan.py``,
``flow/scripts/padring.py``):

- each side between its corners is a whole number of the kit's 1 um I/O
  sites: the die is the outline at RTL freeze cut down to that, 3078.00 x
  3076.00 um (9.468 mm2, against the limit's 9.4715 mm2), with the core
  where it was;
- every pad starts on the site grid (its slot's start rounded down);
- each side takes its own length, the die's height for east and west;
- the floorplan stops on a gap that no filler closes, on an overlap and
  on an edge off the site grid.

The same scratch ring built by the mended code has no marker but the bond
pad's recommended rules (main: Pad.fR 850; maximal: Pad.d1R 91, Pad.kR
576). Left out of the cut, its narrowest filler leaves a 1 um gap, and the
check finds it (``--plant-gap``: TM1.b 7 and TM2.b 5 markers, FAIL).

The chip of the mended flow
---------------------------

``make signoff SIGNOFF_ARGS=--record`` started at 04:26 UTC in a clean
clone at 72f20e2, with ``build/`` a link to an empty folder under
``/var/cache``; the clone was moved to c1e13fc at 05:05, while ``corr``
was in its routed repair. Neither the mend nor anything else of that
commit is an input of ``corr``'s stages, whose inputs are the same at
both commits. ``corr``'s views were written at 06:12, and its sign-off
(``--record``) passed at 06:54 with the figures of runs r29 and r30::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5.7661e+05 wire_length_um=1.9257e+06 power_mw=72.569 ... setup_slack_ns=0.92871 hold_slack_ns=0.18812

The chip's synthesis began at 06:12 on the mended flow; its floorplan
reads::

   floorplan: die_um = [3078.0, 3076.0]
   floorplan: io_fillers = 220

The chip's power grid database (``pdn.odb``, 06:13) was streamed in a
scratch folder as the gds stage streams the final one
(``flow/scripts/stream.py``, the kit's seal ring, ``density_fill.py``),
and ``scripts/ring_drc.py`` ran on it (2 threads per deck)::

   ring_drc: ... the frame 340 um deep: 75 pad cells, 220 I/O fillers, 4 corners,
     11742 instances and 2297 shapes
   main deck: 591 rules, 1012 markers on 7 rules, 819 s on 2 threads
     Pad.fR_M2 583, Pad.fR_M3 75, Pad.fR_M4 75, Pad.fR_M5 75, Pad.fR_TM1 75,
     Pad.fR_TM2 105, metal1_pin_Offgrid 24
   maximal deck: 272 rules, 667 markers on 2 rules, 1420 s on 2 threads
     Pad.d1R 91, Pad.kR 576
   FAIL ring_drc: markers on 9 rules in the pad ring

No marker of a gap or of a corner is left. What stays:

- Pad.fR (Metal2 to TopMetal2), Pad.d1R and Pad.kR, the kit's
  recommended pad rules, at every bond pad: the flow platform's 70 um
  bond pad view has TopVia2 under its passivation opening, less than
  7 um of exit metal, and its opening is closer than 11.2 um to the pad
  cell's active area. Meeting them takes a bond pad of the project's own.
- metal1_pin_Offgrid, 24 markers in the sub-cells
  ``sg13g2_Clamp_P15N15D`` and ``sg13g2_Clamp_N15N15D`` of the kit's
  ``sg13g2_IOPadOut30mA``, the output pads on the east and north sides:
  Metal1 pin shapes of the kit's layout off the 5 nm grid (e.g. x =
  0.865 um, y = 18.957 um in the cell). The project does not edit the
  kit's cells.

The chip's database after its first detailed route (``drt.odb`` at
07:54, 0 violations, before the routed repair), streamed the same way,
with the signal wires into the pads, gives the same markers::

   ring_drc: ... 75 pad cells, 220 I/O fillers, 4 corners, 12430 instances and 2564 shapes
   main deck: 591 rules, 1012 markers on 7 rules, 934 s on 2 threads
     Pad.fR_M2 583, Pad.fR_M3 75, Pad.fR_M4 75, Pad.fR_M5 75, Pad.fR_TM1 75,
     Pad.fR_TM2 105, metal1_pin_Offgrid 24
   maximal deck: 272 rules, 667 markers on 2 rules, 1489 s on 2 threads
     Pad.d1R 91, Pad.kR 576
   FAIL ring_drc: markers on 9 rules in the pad ring

The routed repair that follows changes cells of the core and their wires;
the ring's cells, buses and bond pads are fixed from the floorplan and
the power grid on.

The routed repair's first round met the shorts of runs r27 and r30: its
detailed route ended with violations at 08:40, and the fallback reroute
routed two nets again with 0 violations at 09:02
(``gen_frame[1].u_frame_buffer/sram_bist_addr[6]`` and one other). Round
2 was in its detailed route at 09:35, with the ECO finish's rounds still
to come, when this record was written; the chip had no final GDS and no
sign-off then.
