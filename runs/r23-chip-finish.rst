r23: run r22's chip finished with the new repair steps (not a make run)
=========================================================================

Run r22's chip, taken from its final routed database (``drt.odb``, after
every routed repair round of that run), through the repair steps that its
sign-off called for, each a run of the flow's ``eco.tcl`` with the flow's
settings and the scripts of the commit named, in folders of their own,
then fill, final and GDS by ``make`` with the earlier stages held as they
were, then sign-off without ``--record``. This is a trial of the fixes on
one layout, not a make run; it changes no figure of the README but the
ones it names.

.. table:: Steps of run r23

   ================================ ========= ======================================================
   step                             commit    result
   ================================ ========= ======================================================
   electrical and setup buffers     2612ed9   4 SRAM data pins buffered (a ``buf_4`` beside each), 2
   (slow and fast corners, 0.25 ns            single-size gates on the one path under the margin
   setup margin)                              buffered (``a221oi_1`` 1.119 ns, ``a22oi_1`` 1.817
                                              ns); 4 nets rerouted, 0 violations after one antenna
                                              round
   last hold round, fast corner     ab45477   10 hold buffers, 0 violations
   alone, 0.09 ns
   fill, final, GDS                 ab45477   as the flow
   sign-off (stopped after its      ab45477   electrical 28 of 28 items passed; slack 61 of 63
   timing checks)                             (recovery -0.002 ns at the slow corner)
   ================================ ========= ======================================================

Worst slack per mode and corner at sign-off (``scripts/slack_table.py``;
bist gives func's figures)::

   mode   corner                      setup      recovery          hold       removal  output setup   output hold
   func   fast_1p32V_m40C            +1.930        +3.900        +0.091        +0.330        +4.332        +1.066
   func   slow_1p08V_125C            +0.455        -0.002        +0.174        +0.837        +3.328        +1.378
   func   typ_1p20V_25C              +1.446        +2.832        +0.122        +0.518        +4.011        +1.133
   shift  fast_1p32V_m40C           +24.789       +27.745        +0.091        +4.069       +24.940        +2.763
   shift  slow_1p08V_125C           +17.139       +24.345        +0.244        +2.843       +17.987        +7.151
   shift  typ_1p20V_25C             +22.186       +26.509        +0.162        +3.621       +22.545        +4.202

What the steps gained: the electrical check passes (run r22: 19 of 28),
setup rose from +0.197 to +0.455 ns (floor +0.279), hold from +0.085 to
+0.091 ns and the removal check from +0.081 to +0.330 ns (floor +0.083).

What the hold round broke: its one buffer on the removal path, a
``dlygate4sd3_1`` (``hold13933``), went in front of the chip's reset tree
trunk, where it delays every reset pin: 0.68 ns at the slow corner, and
the reset recovery of frame buffer 3's read register ``read_data_q[26]``
fell from +0.645 to -0.002 ns. The round loads only the fast corner (the
flow's rule since run r13, for the ``out_div`` paths), so the repair could
not see the slow corner's recovery. The sign-off run was stopped after its
timing checks; its DRC and LVS were not run on this layout.

Fix (commit a2f9f80): the last hold repair runs in three rounds, first
with the slow and fast corners loaded to 0.09 ns, then the fast corner
alone to 0.08 ns as before, then on the kit's Liberty at both corners to
0.08 ns, which is what flat timing reads. Tried on the database that went
into the hold round above (after the electrical and setup buffers), each
round at the flow's 8 threads:

.. table:: The three hold rounds on run r23's database

   ============================= ============= ============ ================
   round                         worst hold    hold buffers routing
                                 before        added
   ============================= ============= ============ ================
   slow and fast, 0.09 ns        +0.084 ns     9            0 violations
   fast alone, 0.08 ns           +0.081 ns     0            0 violations
   kit's Liberty, both, 0.08 ns  +0.067 ns     17           0 violations
   ============================= ============= ============ ================

The flow's timing on the result (extracted as at sign-off, sign-off's
Liberty): setup +0.455 ns and recovery +0.626 ns at the slow corner, hold
+0.081 ns at the fast corner, on the removal check of the frame streamer's
``out_data[10]``; on the kit's Liberty the same check reads +0.033 ns. No
round repaired that path: with the slow corner loaded the repair found no
buffer for it, and with the fast corner alone it delayed the whole reset
tree. It stays 2 ps under the chip's hold floor of +0.083 ns and under the
flat floor. Not signed off; the next make run builds it.

The first routed repair round of the flow at a2f9f80, run on the chip's
routed database before any repair (runs r21 and r22, byte-identical up to
it) at 6 threads in a folder of its own: the same 45 drivers upsized and
10 buffered as in run r22, and the 4 SRAM data pins above buffered at
once; 211 nets rerouted, 0 violations after one antenna round.
