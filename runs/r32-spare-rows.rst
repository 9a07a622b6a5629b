r32: no rows behind the frame buffer stacks
===========================================

Run r31 showed that the free rows below the frame buffer column draw
channel logic and legalized buffers round the bottom SRAM (run record
``runs/r31-pad-ring.rst``). Commit f71679d takes the rows out of the spare
height below and above each stack of pairs. This run builds the chip with
it, together with the port round's lone pad buffers (a7568a9) and the last
round that trims hold delay cells on setup paths (0fee4fa).

Trial at the clock tree stage
-----------------------------

The floorplan change ran first from floorplan to clock tree in this run's
folder (12:16 to 12:22 UTC, 12 threads), with ``corr``'s views and the
chip's synthesis copied from run r31's folder, whose inputs are the same.
The flow's timing on the clock tree database (placement estimate, slow
corner, flow Liberty)::

   collar path into u_collar.fail   r31      r32
   frame buffer 0                   +2.056   +2.730
   frame buffer 1                   +2.090   +2.723
   frame buffer 2                   +3.089   +2.939
   frame buffer 3                   +2.547   +3.104
   frame buffer 4                   +3.127   +3.098
   frame buffer 5                   +2.792   +3.080
   frame buffer 6                   +3.551   +3.559
   frame buffer 7                   +3.007   +3.973
   worst setup                      +0.538   +0.226

The worst setup path of r32 at that stage is the channelizer's, from
``integrator3_q[175]`` to ``integrator3_q[23]``: three ``dlygate4sd3_1``
hold cells of the clock tree stage's repair lie on it (2.0 ns), and its
launch clock arrives 0.40 ns after its capture clock. The last routed
repair round trims such cells where hold allows.

The run
-------

``make signoff SIGNOFF_ARGS=--record`` started at 12:30 in a clean clone
at f71679d, with ``build/`` the folder of the trial. The comment that
commit f71679d added to the floorplan script differs from the trial's, so
the chip's floorplan and every later stage ran again.

The chip's floorplan, placement and clock tree gave the trial's databases
again (the clock tree stage's reports are the same to the last digit). Its
global route ended at 13:08 with no overflow. At that stage (global route
parasitics, slow corner, flow Liberty) against run r31's::

   collar path into u_collar.fail   r31      r32
   frame buffer 0                   +0.426   +2.570
   frame buffer 1                   +2.152   +2.568
   frame buffer 4                   +0.855   +2.758
   other frame buffers              +2.565 to +3.349   +2.721 to +3.378
   worst setup                      -0.015   -0.122

Every collar path now reads within 0.8 ns of the others. The worst paths
of r32 at that stage are the channelizer's (``stage3_i[23]`` -0.122 ns,
``stage3_i[24]`` -0.086 ns, eight more under +0.1 ns): each carries two
or three ``dlygate4sd3_1`` hold cells of the clock tree stage's repair
(0.68 to 0.70 ns each), on registers of the gated ``integrator3`` clock
branches. The routed repair's setup rounds size on these paths, and its
last round trims their hold cells where hold allows.

``corr``
--------

``corr``'s stages are run r31's (copied, inputs the same). Its sign-off
in this make run (``--record``, into the run clone's
``runs/signoff.csv``) passed at 13:12 with r31's figures::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   cell_area_um2 576605, wire_length_um 1.92565e+06, power_mw 72.5693,
   setup_slack_ns 0.928705, hold_slack_ns 0.188124

Its ``--release`` run, with its own output folder, followed and passed
at 14:06::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

First detailed route
--------------------

The chip's first detailed route ended at 14:20 with 0 violations (after
the antenna rounds; 47,734 decaps placed, 1.417 nF). The flow's timing
on it (OpenRCX extraction, slow corner, flow Liberty)::

   worst setup -0.430 ns, hold +0.212 ns (slow); repair round 1 read -0.430 / +0.012 ns at slow and fast
   collar paths: frame buffers 0 to 7 at +1.503 to +3.165 ns
   channelizer: stage3_i[23] +0.355 ns, integrator3_q[23] +0.447 ns
   worst: frame buffer 1's SRAM A_BIST_DIN[22], [30], [38], [46] (-0.430 to -0.175 ns),
          u_frame_streamer.written_count[9] and [11] (-0.179, -0.125 ns)

The path into ``A_BIST_DIN[22]`` runs from the collar's
``command[11]`` through seven ``dlygate4sd3_1`` cells of the hold
repairs before routing (4.8 ns together; one drives 0.189 pF in
1.73 ns) and a mux to the SRAM pin. The routed repair's setup rounds
buffer the slow single-size stage, and the last round trims delay cells
that the pin's hold does not need.

Routed repair
-------------

Each round's figures are the flow's timing at its start (OpenRCX
extraction, flow Liberty at the slow and fast corners unless the round
names the kit's)::

   round     start   worst setup   worst hold   what it changed
   1         14:21   -0.430        +0.012       33 drivers upsized, 135 nets rerouted, 0 violations
   2         14:50   -0.011        +0.088       1 net rerouted, 0 violations after 1 antenna round
   3         15:15   +0.092        +0.088       nothing rerouted
   clock     15:26   +1.261 (typ)  +0.171 (typ) u_corr's clock pin buffered (0.366 ns slew), 1 net
   setup     15:37   -0.011 (kit)  +0.050 (kit) 10 single-size gates buffered, 45 nets rerouted
   hold      15:49   +0.396        +0.088       1 endpoint under the margin, nothing rerouted
   hold fast 15:59   +1.763 (fast) +0.092 (fast) nothing rerouted
   flat hold 16:07   +0.195 (kit)  +0.044 (kit) 5 endpoints under 0.08 ns, nothing inserted
             (the hold repair keeps 0.2 ns of setup on the kit's Liberty)
   flat hold, fast 16:18  +1.740 (kit, fast)  +0.084  13 nets rerouted

The clock tree stage of this run gave 17 of the 18 output ports a hold
delay cell (``port_hold_func_slow_*``); the eighteenth, ``out_data[0]``,
has a lone buffer in front of its pad (``place6986``, after a mux).
The port windows (16:47) timed every candidate at each corner, and the
port round's choice puts each port over all six of release 1.0's floors
in the round's own timing, the least margin +0.027 ns (``place6986``
``buf_8`` to ``dlygate4sd1_1`` with its mux ``mux2_2`` to ``mux2_1``),
the others +0.042 to +0.071 ns; 35 cells changed.

The last round (17:00, kit Liberty at the slow, typical and fast
corners) started at worst setup +0.195 ns and hold +0.083 ns, and made 8
of the 10 delay cells on paths under 0.45 ns faster::

   trim: hold12333 sg13g2_dlygate4sd3_1 -> sg13g2_buf_1, setup +0.195 -> +1.622 ns, hold +0.339 -> +0.131 ns
   trim: hold12235 sg13g2_dlygate4sd3_1 -> sg13g2_dlygate4sd1_1, setup +0.216 -> +1.525 ns, hold +0.280 -> +0.123 ns
   trim: hold12297 sg13g2_dlygate4sd3_1 -> sg13g2_dlygate4sd1_1, setup +0.319 -> +1.596 ns, hold +0.323 -> +0.168 ns
   ...
   trim: 10 delay cells on paths under 0.45 ns, 8 made faster

and rerouted their 16 nets.

Round 1's detailed route ended with 0 violations, unlike run r31's.

GDS and checks
--------------

The last round ended with 0 routing violations; fill, the final database
and the GDS (with seal ring and fill) followed at 17:15. The layout checks
and the chip's sign-off (``--record``) started then.

.. image:: img/r32-chip-final.png
   :width: 640

The floorplan check stopped on the chip's final database with an
AttributeError: this OpenROAD returns a wire's bounding box to Python as
an unreadable ``std::optional``, and the notch wire test had not met a
routed chip before. Commit a6fddef walks the wire's paths instead; run
again by hand after the make step, the check passes on both final
databases (chip L 47.77%, ``corr`` as in r31, 0 signal nets in the
notch), and with the notch in ``floorplan.json`` laid over routed core it
fails (4264 signal nets and the cell, row, grid and blockage tests).

The pad ring check on the final GDS (both decks, 4 threads each) found
only the bond pads' recommended rules and the kit's off-grid pin shapes,
with the counts of run r31's ring::

   main deck: 591 rules, 1012 markers on 7 rules, 751 s on 4 threads
     Pad.fR_M2 583, Pad.fR_M3 75, Pad.fR_M4 75, Pad.fR_M5 75, Pad.fR_TM1 75, Pad.fR_TM2 105,
     metal1_pin_Offgrid 24
   maximal deck: 272 rules, 667 markers on 2 rules, 1320 s on 4 threads
     Pad.d1R 91, Pad.kR 576
   FAIL ring_drc: markers on 9 rules in the pad ring

Memory BIST (10,267 cycles; maps 0x0000, 0x0008, 0x0200), the four-state
reset and scan shift (8 chains of 1,351 to 1,352 flops) passed on the
final netlists, and TopMetal2 spacing found 0 violations.

The chip's sign-off passed its timing, electrical and slack items first;
worst slack per mode and corner (``scripts/slack_table.py``)::

   mode   corner                      setup      recovery          hold       removal  output setup   output hold
   func   fast_1p32V_m40C            +1.765        +3.225        +0.105        +0.466        +4.341        +1.094
   func   slow_1p08V_125C            +0.474        +1.277        +0.270        +1.344        +3.350        +1.460
   func   typ_1p20V_25C              +1.263        +2.553        +0.190        +0.788        +4.019        +1.170
   shift  fast_1p32V_m40C           +25.695       +28.236        +0.105        +3.843       +24.935        +2.823
   shift  slow_1p08V_125C           +19.849       +25.523        +0.270        +2.397       +17.805        +7.241
   shift  typ_1p20V_25C             +23.692       +27.312        +0.190        +3.328       +22.451        +4.268

(bist as func). Against release 1.1's floors: chip setup +0.474 ns
(+0.279) and hold +0.105 ns (+0.083), output port setup and hold over
release 1.0's at every corner (+3.350 / +1.460, +4.019 / +1.170,
+4.341 / +1.094 against +3.310 / +1.134, +3.953 / +1.006,
+4.213 / +1.064).

End of the run
--------------

The session ended at 18:25 while the chip's sign-off was still in its
DRC item, with the scan capture bench still running beside it. The stop
ended the make run, and the build folder was not kept for the next
session. So r32 has no chip sign-off verdict, no DRC or LVS figure of
sign-off's decks, no record in ``runs/signoff.csv``, and none of the
checks that read the chip's sign-off run (flat timing, slack floors, SRAM
slack, clock report and clock power, pad current, IR split); the chip's
``--release`` run, both antenna probes and the hand-off views were not
run. Its figures above stand as measured on its final layout. Run r33
builds the same flow again from an empty folder.
