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

The routed repair resumed
-------------------------

The run's build folder outlived the session that started it, with the
database of repair round 1 (``drt.odb``, 09:02). ``make`` would take that
database as the finished routing stage, since the stage writes it after
each round, so the rest of the stage's recipe ran by hand in a fresh
clone at commit 085e48a, in the Makefile's environment: the rounds loop
from round 2, then the ECO finish, with the same 12 threads. Round 2
started at 10:33 and ended at 11:10 with 0 routing violations after two
antenna rounds; the flow's timing before round 3 read worst setup
-0.299 ns and hold +0.067 ns (slow and fast corners, flow Liberty).

Readings on the routed databases
--------------------------------

Three of release 1.1's floors were missed by run r27. Their paths, read
on this run's routed databases by OpenSTA in sessions of one corner on
the flow's extraction (scripts kept outside the tree):

- Chip setup. After round 2 the worst setup path runs through frame
  buffer 0's BIST collar, from ``u_collar.expect_read[3]`` to
  ``u_collar.fail`` (-0.299 ns, slow corner, flow Liberty). The SRAM
  stands at y = 461 to 580 um (MX, pins up); the path's cells lie at
  y = 423 to 446 um (below its south edge: ``expect_read[3]``, its
  fanout buffers, ``_820_``, ``_829_``, ``_852_``, ``_853_``) and at
  y = 597 to 616 um (its pin channel: ``_817_``, ``_819_``, ``_854_``,
  ``_855_``), so the path crosses the macro three times, and
  ``_857_`` with ``fail`` stands at y = 1228 to 1247 um, about 610 um
  north. Four of its nets carry 0.21 to 0.41 pF (``expect_read[3]``
  0.277 pF, ``_819_`` 0.227, ``_853_`` 0.211, the repair buffer
  ``eco_buffer_3`` 0.409 with 0.43 ns of wire). Launch and capture
  clocks differ by 0.45 ns against the path. The cause is placement:
  the collar's compare tree and its register are not kept together.
- Flat setup. The channelizer path into ``comb1_i[24]`` ends in
  ``hold12381``, a ``dlygate4sd3_1`` put on the register's D pin by the
  hold repair before routing. After round 2 it takes 0.664 ns at the
  slow corner; the path reads +0.684 ns on the flow's Liberty and
  +0.478 ns on the kit's, which the flat check reads. At the fast corner
  the register's hold is +0.415 ns with the cell in place (launch
  1.311 ns, capture 1.680 ns), so most of that delay is not needed on
  the routed wires.
- Output port hold. The clock tree stage gave no port a hold delay cell
  (``hold: 0 output ports delayed`` in all three of its sessions), so
  the port round, which sizes only such cells, had nothing to size.
  After round 1 the ports read (setup / hold, ns; floors 3.310 / 1.134,
  3.953 / 1.006, 4.213 / 1.064)::

     ports                        slow              typical           fast
     out_data[0] to [7]           3.44-3.50 / 1.49-1.56  4.10-4.14 / 1.17-1.22  4.41-4.43 / 1.09-1.12
     out_data[8] to [15], frame,  3.66-3.71 / 1.28-1.33  4.24-4.28 / 1.04-1.07  4.49-4.52 / 1.005-1.027
     valid

  Ten ports miss the fast hold floor by up to 59 ps with 0.35 ns or more
  of slow setup to spare. Their output registers launch within 27 ps of
  each other; the groups differ in the pad path.

Flow changes taken by the run
-----------------------------

Both are inputs of the routing stage alone, so the stamps of the earlier
stages stay as they were; the run's clone was moved to each commit, and
the routing stage's stamp rewritten, before the round that uses it.

- Commit a7568a9: the port round also times, for a port without a hold
  delay cell, the lone buffer in front of its pad with each buffer and
  delay cell, and its output register with each of its drive strengths.
  Its timing on round 1's database, with the step's choice per port
  (largest worst margin over the six floors): every port on or over
  every floor, the least margin 0 ps (``out_data[13]``, a
  ``dlygate4sd1_1``, slow setup +3.310 ns) and the worst fast hold
  +1.068 ns. With the buffer alone four ports stayed up to 6 ps under
  the fast hold floor.
- Commit 0fee4fa: a last round (``flow/rangiroa/eco_last.tcl``) on the
  kit's Liberty at all three corners gives each delay cell on a setup
  path under 0.45 ns the fastest cell that keeps every path through it
  0.12 ns over hold. Its step alone on round 2's database, without
  rerouting::

     trim: hold12860 sg13g2_dlygate4sd3_1 -> sg13g2_buf_1, setup +0.195 -> +0.694 ns, hold +0.658 -> +0.457 ns
     trim: hold13065 sg13g2_dlygate4sd3_1 -> sg13g2_buf_1, setup +0.269 -> +1.522 ns, hold +0.329 -> +0.121 ns
     trim: hold12204 sg13g2_dlygate4sd3_1 -> sg13g2_dlygate4sd1_1, setup +0.273 -> +0.683 ns, hold +0.297 -> +0.138 ns
     ...
     trim: 9 delay cells on paths under 0.45 ns, 9 made faster

  The channelizer path (+0.478 ns then) was not under its margin on
  that database.

The collar's placement is not repaired in the flow.

The clock round and the stop
----------------------------

Round 3 ended at 11:36 with no net rerouted, and the clock round (typical
corner) at 11:58. It buffered ten registers whose clock pins were over the
150 ps limit, eight of them in frame buffer 0 and 1's pin channel, with
slews of 0.25 to 0.60 ns. Their leaf, ``clkbuf_leaf_339_clk_pad_regs``
(in the channel at y = 601 um), had been split by round 2 for its nine
loads, and its loads included registers and antenna cells on both sides of
frame buffer 0's SRAM. The buffers were put beside the pins and legalized
out of the full channel into the free rows below the SRAM (y = 423 to
446 um), so that each drove its register round the macro::

   clkbuf_eco_2   sg13g2_buf_4   (2002.1, 423.4)  ->  read_data_q[13]  (2002.1, 593.5)
   fast corner: clkbuf_eco_2/X 0.253 pF, 0.889 ns, register clock at 2.793 ns
   (other registers of the clock at 1.3 to 1.7 ns)

After that round the flow's timing at the slow corner read setup
-1.000 ns (frame buffer 0's collar) and -0.012 ns (frame buffer 1's), and
removal -0.339 ns at the fast corner into frame buffer 0's read registers.
The setup round started at 11:58 from that database. The damage lies in
the clock tree and in placement, which no later round of this flow
repairs, so the run was stopped at 12:15, in the setup round's detailed
route; its last database is the clock round's (``drt.odb``, 11:58). The
chip has no final GDS. Run r32 builds the floorplan that removes the
cause (commit f71679d).

The last round (commit 0fee4fa) then ran end to end once, as the
Makefile's recipe runs it but on 3 threads, on a copy of the clock
round's database in a scratch folder (12:30 to 13:50): the same 9 delay
cells made faster, 19 nets rerouted, 0 routing violations after one
antenna round, database saved. It decides nothing about timing, since
that database carries the clock round's damage.
