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

``corr``'s synthesis to global route took 10 minutes, and its first
detailed route started at 20:11.
