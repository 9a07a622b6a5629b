r33: the flow of run r32 again, from an empty folder in one start
=================================================================

Run r32's build folder was lost with its session before the chip's
sign-off ended (run record r32). This run builds the same flow again.

``make signoff SIGNOFF_ARGS=--record`` started at 20:01 UTC in a clean
clone at commit 4f11cc7, with ``build/`` a link to an empty folder under
``/var/cache``. Since r32's clone (f71679d), the commits change only
documents, run records, pictures and the floorplan check
(``scripts/check_floorplan.py``, commit a6fddef), which no stage reads:
every stage's inputs are r32's. ``corr`` runs on the flow's 8 threads and
the chip on its 12, as in r32.

``corr``
--------

``corr``'s synthesis to global route took 10 minutes, its first detailed
route started at 20:11, its routed repair rounds ended at 21:34 and its
views were written at 21:37. Its sign-off (``--record``, into the run
clone's ``runs/signoff.csv``) passed at 22:26 with the figures of runs
r29 to r32, to the last digit::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   cell_area_um2=5.7661e+05 wire_length_um=1.9257e+06 power_mw=72.569
   setup_slack_ns=0.92871 hold_slack_ns=0.18812

Its ``--release`` run, with its own output folder and 2 cores beside the
chip's stages, passed at 23:50::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Chip
----

The chip's synthesis and floorplan followed ``corr``'s views at 21:37;
its global route ended with no overflow and its first detailed route
started at 22:11.
The first detailed route ended at 23:16 with 0 violations. Its flow
timing and the first routed repair round's changes are run r32's to the
last digit (worst setup -0.430 ns, hold +0.012 ns at the start of round
1; 33 drivers upsized, 135 nets lost their wires), as were the global
route's (worst setup -0.122 ns, no overflow).

Each routed repair round ended at the time below with 0 routing
violations, and each round's flow timing at its start is run r32's to
the last digit (run record r32)::

   round        ended   worst setup   worst hold
   1            23:43   -0.430        +0.012
   2            00:09   -0.011        +0.088
   3            00:20   +0.092        +0.088
   clock        00:31   +1.261 (typ)  +0.171 (typ)
   setup        00:43   -0.011 (kit)  +0.050 (kit)
   hold         00:54   +0.396        +0.088
   hold fast    01:00   +1.763 (fast) +0.092 (fast)
   flat hold    01:10   +0.195 (kit)  +0.044 (kit)
   flat hold, fast 01:30 +1.740 (kit, fast) +0.084

The port windows (01:38) timed 17 delay cells and the lone pad buffer of
``out_data[0]``, and the port round made r32's choice::

   port: place6986 sg13g2_buf_8 -> sg13g2_dlygate4sd1_1, _20498_ sg13g2_mux2_2 -> sg13g2_mux2_1, worst margin over the floors +0.027 ns
   port: 18 delay cells, 35 cells changed

End of the run
--------------

The session's time ran out while the chip's output port round rerouted
its nets, with the last round, fill, GDS, the chip's sign-off and the own
checks still ahead (at r32's pace about 30 minutes to the GDS and an hour
and a half more). The make
run was stopped there. The build folder holds ``corr``'s final stages,
views and sign-off runs, and the chip's stages up to global route with
``drt_routed.odb``, the input of the round that was running; the
recorded ``corr`` figures are in that clone's ``runs/signoff.csv`` and
equal the ones above. r33 is not a finished pair.
