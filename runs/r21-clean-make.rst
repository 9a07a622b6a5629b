r21: make signoff from an empty folder at 97cda47
==================================================

``make signoff SIGNOFF_ARGS=--record`` once, in a clean clone at 97cda47
(the routed repair that locks unchanged cells during its legalization,
commit a49c75d), with ``build/`` a link to an empty folder under
``/var/cache`` and the flow's fixed 8 threads. Started 09:49 UTC.

.. table:: Progress of run r21

   ======= ==================================================================
   time    step
   ======= ==================================================================
   0:45    ``corr`` through GDS and views. Its routed repair, now with the
           lock: round 1 upsized 45 drivers and added 7 hold buffers, 37,619
           unchanged cells held, 0 violations after one antenna round; round
           2 upsized 3 drivers, 37,738 held, 0 violations.
   1:06    ``corr``'s sign-off (``--record``): SIGNOFF PASS, 29 passed.
   1:51    The chip's detailed route: 0 violations after 3 antenna rounds.
   1:55    The chip's first routed repair round stopped on DPL-0033
           (detailed placement checks failed); make deleted ``drt.odb``
           and ended with status 2. No chip layout.
   ======= ==================================================================

A ``--release`` run of ``corr``'s sign-off on the same layout, with its
own output folder, passed::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

``corr``'s figures: setup +1.039 ns, hold +0.195 ns (``hold_slack_ns``
0.19526), recovery +3.088 ns, power 72.104 mW, cell area 569,156 um²,
wire length 1,905,000 um, 39,578 timed endpoints. Worst slack per mode and
corner (``scripts/slack_table.py``; bist gives func's figures)::

   mode   corner                      setup      recovery          hold       removal  output setup   output hold
   func   fast_1p32V_m40C            +2.698        +4.071        +0.197        +0.479        +2.673        +0.195
   func   slow_1p08V_125C            +1.039        +3.088        +0.557        +1.069        +1.721        +0.773
   func   typ_1p20V_25C              +2.388        +3.717        +0.330        +0.692        +2.328        +0.397
   shift  fast_1p32V_m40C           +42.935       +46.559        +0.197        +0.479       +45.161        +0.195
   shift  slow_1p08V_125C           +38.213       +45.576        +0.557        +1.069       +44.209        +0.773
   shift  typ_1p20V_25C             +41.205       +46.206        +0.330        +0.692       +44.817        +0.397

Every release 1.1 floor of ``corr`` is met (functional setup +0.90 ns,
recovery +0.90 ns, hold +0.183 ns).

Cause of the chip's stop
------------------------

The chip's first round upsized 45 drivers (pass 1 of the electrical
step), buffered 10, split three clock buffers with over 8 loads and added
21 hold buffers. Among the upsized drivers were ten SRAM read-data port
registers, ``sdfrbpq_1`` to ``sdfrbpq_2`` (17.28 um wide against 16.8 um). The
floorplan places those registers beside the SRAM's output pins with the
placement status FIRM, so detailed placement does not move them; since
commit a49c75d their unchanged neighbours were LOCKED, so it could not
move those either, and each resized register was left overlapping one
neighbour (a hold buffer, a ``buf_2``, a tie cell, an SRAM diode)::

   [WARNING DPL-0005] Overlap check failed (10).
    gen_frame\[0\].u_frame_buffer/read_data_q\[0\]_reg (sg13g2_sdfrbpq_2) overlaps gen_frame\[0\].u_frame_buffer/hold11702 (sg13g2_dlygate4sd3_1)
    ...
    sram_antenna_34 (sg13g2_antennanp) overlaps gen_frame\[0\].u_frame_buffer/read_data_q\[22\]_reg (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

Read from the round's own database (a copy of the routed database, the
same round up to legalization with the cells' status printed): every one
of the ten registers had status FIRM, every neighbour LOCKED. ``corr``'s
rounds resized no fixed cell, so they did not meet it.

Fix (commit 91a97c7, ``eco.tcl``): before the lock, each changed cell with
status FIRM is compared with the cells of its row; an unchanged neighbour
that it overlaps stays free to move, and a changed fixed cell that
overlaps another fixed cell is freed itself for the legalization and fixed
again after it. The same round on run r21's routed database: 9 rows with
changed fixed cells, 10 neighbours left free, placement check clean.

The fix changes the routed repair of both levels (the script is an input
of both levels' routing stage), so the next run (r22) starts again from
an empty folder.
