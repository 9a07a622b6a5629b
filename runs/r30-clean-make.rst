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
