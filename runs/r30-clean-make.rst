r30: both levels from a clean clone at commit 0d3d66b, in one start
===================================================================

Run r29 built the flow of commit 0d3d66b but lost its chip and its build
folder with the session. This run builds the same commit again.

``make signoff SIGNOFF_ARGS=--record`` started at 14:27 UTC in a clean
clone at 0d3d66b, with ``build/`` a link to an empty folder under
``/var/cache`` and the flow's fixed 8 threads.

``corr``
--------

``corr`` came out as in run r29, figure for figure. Its last hold round
on the kit's fast Liberty found 274 endpoints under 0.2 ns and inserted 74
buffers; the final database holds 2,394 ``dlygate4sd3_1`` and 39,915
decaps (1.158 nF), and the floorplan check reads 48.94%, within the band
of 46% +- 3. Sign-off (``--record``) passed at 17:26::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5.7661e+05 wire_length_um=1.9257e+06 power_mw=72.569 ... setup_slack_ns=0.92871 hold_slack_ns=0.18812

Worst slack per mode and corner (``scripts/slack_table.py``; bist as
func)::

   mode   corner                      setup      recovery          hold       removal  output setup   output hold
   func   fast_1p32V_m40C            +2.718        +4.035        +0.188        +0.470        +2.635        +0.205
   func   slow_1p08V_125C            +0.929        +2.985        +0.543        +1.057        +1.603        +0.808
   func   typ_1p20V_25C              +2.417        +3.656        +0.323        +0.680        +2.262        +0.413
   shift  fast_1p32V_m40C           +43.045       +46.523        +0.188        +0.470       +45.123        +0.205
   shift  slow_1p08V_125C           +38.256       +45.474        +0.543        +1.057       +44.091        +0.808
   shift  typ_1p20V_25C             +41.302       +46.145        +0.323        +0.680       +44.751        +0.413

Every ``corr`` floor of release 1.1 is met: setup +0.929 and recovery
+2.985 ns (floor +0.90), hold +0.188 ns (floor +0.183), utilization
48.94%.

The two standard-cell Liberty files
-----------------------------------

Sign-off times both levels with the flow's copy of the standard-cell
Liberty; the project's flat check, SRAM slack and clock report use the
kit's own. On ``corr``'s final database, with sign-off's slow extraction,
the func constraints, propagated clocks and on-chip variation, two
OpenSTA sessions that differ only in the standard-cell Liberty read the
worst setup path of each of 12,037 endpoints as follows:

- the kit's Liberty gives less slack at every endpoint: 28 ps less at the
  median, 0.10 ns or more at 2,819 endpoints and 0.15 to 0.28 ns at
  1,027;
- the worst register path, ``sample_chan[1]`` to
  ``u_slot_ctrl.position_row[17]``, reads +0.929 ns on the flow's copy and
  +0.743 ns on the kit's;
- along that path each cell is 1 to 8% slower in the kit's Liberty
  (``nor2_2`` 0.299 against 0.322 ns, ``nand2_2`` 0.213 against
  0.226 ns), and the data arrives 0.179 ns later.

This is the cause of the flat check's lower setup slack on chip paths
(run r27: +0.043 ns flat against +0.239 ns at sign-off, on a
channelizer path): the two checks read the same wires with different
cell delays. The chip's routed repair has a setup round on the kit's
Liberty (margin 0.35 ns) for this reason; run r27's hold rounds after it
kept no setup margin, which commit 0d3d66b changes.

``--release`` on the same ``corr`` layout, with its own output folder,
after the recording run::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Chip
----

The chip's synthesis started at 16:16, when ``corr``'s views were
written; clock trees were built by 16:25 and the global route (no
overflow) ended at 16:41. The detailed route ended with 0 violations and
the routed repair began at about 17:55. Its first round met the same
shorts as in run r27: its detailed route stopped at 16 iterations with 6
violations, an antenna round left 6, and at 18:43 the fallback reroute of
``flow/common/eco_reroute.tcl`` routed the one net of the report again in
a session of its own::

   eco reroute: 1 nets routed again: eco_buffer_net_8
   eco reroute: 0 routing violations, 0 antenna rounds

Round 2 began at 19:01 (a clock buffer split, 13 drivers upsized, 1
buffered, 2 load pins buffered, 1 setup resize, 22 hold buffers; 87 nets
lost their wires). Each of its detailed routes took about 15 minutes on
the flow's 8 threads, with a CPU time of 7.5 times the elapsed time: 3.5
minutes of pin access and about 6 minutes in each of the first two
iterations, which visit the whole die however few nets changed. With an
antenna round each round takes about 30 minutes, and at 19:40 round 2 was
still in its antenna round with seven rounds to go. The chip could not
reach GDS and sign-off before the session's end, so the make run was
stopped at 19:43, and run r30 has no chip sign-off figure.

The commit that adds this section sets the chip's stages to 12 threads
(``flow/rangiroa/config.mk``), since nothing runs beside the chip's
routed repair; ``corr`` stays on 8, so it repeats runs r29 and r30.

Readings on the chip's routed database
--------------------------------------

The chip's database after routed repair round 1 (19:01), with the flow's
slow extraction of that round (``eco_before_slow.spef``), the func
constraints, ``corr``'s slow view, propagated clocks and on-chip
variation, was timed in two OpenSTA sessions that differ only in the
standard-cell Liberty, as for ``corr`` above:

- Over 23,136 register endpoints the kit's Liberty reads 35 ps less setup
  slack at the median and up to 0.28 ns less. The channelizer path of run
  r27's flat miss, ``u_channelizer.stage3_i[1]`` to ``comb1_i[15]``, reads
  +0.586 ns on the flow's copy and +0.380 ns on the kit's, 0.206 ns apart,
  as r27's flat and sign-off figures were (0.196 ns).
- The worst setup path on both is frame buffer 0's BIST collar,
  ``u_collar.expect_read[1]`` to ``u_collar.fail``: -0.145 ns on the
  flow's copy and -0.244 ns on the kit's, before the repair's setup
  rounds. Three single-stage drivers carry most of its 5.8 ns of data
  delay: the register itself (``sdfrbpq_2``, 0.330 pF, 1.05 ns of slew,
  1.079 ns clock to output), the ``buf_2`` behind it (0.326 pF, 1.003 ns)
  and a ``buf_2`` near the compare (0.307 pF, 0.793 ns). These are long
  nets from the expected word to the compare gates spread along the
  SRAM's data pins, each a few tenths of a picofarad on a single small
  driver. This is the path of run r26's chip setup miss, and the likely
  path of run r27's, whose report was not read.

The repair that these readings point to, a buffer tree or a stronger
driver on each such net of the collars before routing, was not built in
this session. The output port hold paths were not read, since the chip
did not reach its port round.
