r08: frame buffer port registers, fences and the pad ring corners
==================================================================

Run r07 missed setup on paths that ran along a frame buffer's pin channel
and across the chip in one cycle: the lane reads into the streamer's FIFO
(-1.012 ns at sign-off) and, after the routed repair, the router's write
strobe into the buffers (-1.860 ns). This run puts a port register at each
channel's open end on every signal between a buffer and the rest of the
chip (an RTL change after freeze, entered in the specification with this
reason), and tries to hold each buffer's cells in its channel with a fence.

Route lengths in run r07
------------------------

The miss was first read as the global router planning shorter wires
through the channels than the detailed router drew. The r07 layout does not
show it. ``scripts/route_lengths.py`` compares, for every net with a pin on
a frame buffer cell, the length of its global-route guides with its routed
length::

   route lengths: 8710 frame buffer nets in build/rangiroa_pre/final.odb
   net                                      global um  routed um  ratio
   test_mode_pad                              10008.0    10257.2   1.02
   fb_read_position\[3\]                       1065.6     1129.5   1.06
   gen_frame\[0\].u_frame_buffer/lane_read\[0\] 324.0      367.2   1.13
   ...
   route lengths: all 8710 nets, global 1149516 um, routed 1172278 um, ratio 1.020

The routed wires are 2% longer than planned, and the 20 worst nets at most
25%. The gap between global-route and extracted timing (+0.004 ns against
-1.130 ns in r07) is in the parasitics of long parallel wires in the
channels, not in their length, so the fix is structural: no path may run
both along a channel and across the chip.

Attempts
--------

.. table:: Placement attempts, slow-corner setup of ``clk`` and hold at the fast corner

   ======= ============================================ ===================== ==========================================
   attempt fences                                       result                cause
   ======= ============================================ ===================== ==========================================
   1       one per buffer (channel half and apron),     global placement      the placer's region counted 645,280 um2 of
           in global placement                          stopped: overflow     fixed area that lies outside it; overflow
                                                        1.175 after 300       never fell
                                                        iterations
   2       as 1, channels of 14 collar rows             die 3100.8 um,        the strip pair's taller channel set the
                                                        over the locked       stack height; the outline is now fixed
                                                        outline               (``CORE_SIZE``)
   3       one per buffer, created at the first         clock tree: -3.072    two hold delay cells (1.9 ns) on a port
           legalization                                 ns                    read strobe shared by the write counter
   4       one per pair (channel and apron)             clock tree: -3.969    counter logic split 400 um between channel
                                                        ns                    and apron; 1,390 hold buffers after setup
                                                                              repair had reached -0.201 ns
   5       port registers only, 60 um apron             clock tree: -0.105    global routing: a region capacity
                                                        ns, hold +0.047 ns    adjustment on the channels underflowed
                                                                              (GRT-0114), derated Metal2 630% above the
                                                                              original; stopped
   6       as 5 without the adjustment, 14-row          4,739 gcells over     4,381 of them without capacity, at the
           channels                                     capacity (probe)      upper macros' pin edges, which the taller
                                                                              channel moved across gcell boundaries
   7       port registers only, 80 um apron, r07        clock tree: -0.394    the apron packed 152 port registers and
           channels                                     ns, hold +0.059 ns;   1,126 buffers that feed them at each
                                                        7,395 gcells over     column mouth
                                                        capacity (probe)
   8       none                                         placement +0.923 ns;  global routing cleared its overflow in 7
                                                        clock tree +0.300     extra iterations; +0.135 ns and -0.152 ns
                                                        ns, hold -0.014 ns    after its repair (two corners)
   ======= ============================================ ===================== ==========================================

The probes are a global route of the clock tree database with three
congestion iterations (``global_route -congestion_iterations 3
-allow_congestion``), read by location from the congestion report.

Fences stay in the flow behind ``FB_FENCES`` (off): the floorplan records
them, and the first legalization creates them with their members found by
name. Three different fence layouts failed, each for the cause above, and
the port registers alone close the paths of run r07, so the final layout has
none. The placement region that the plan calls for is therefore not in the
signed layout; the item stays open in ``signoff/pending`` with this record
as its reason.

Pad ring corners
----------------

The TopMetal1 copies of the pad ring's supply buses now stop at the corner
cells, and inside each corner cell follow the cell's own bus through its
45-degree bend as a stack of thin bars (2 um high, 0.5 um overlap) that stay
inside it. A DRC run of the kit's deck (FEOL and density off) on one corner
cell with the buses around it gave::

   straight bars crossing the corner (r07 drawing):   TM1.b 32, Slt.c.TM1 3
   bars following the bend (this run):                no marker

Static nets
-----------

``test_mode`` and the gates whose inputs are all static now get their
buffer trees in a session of their own after the clock tree, with every
other net held: 84 loads on the pad's net before, 20 buffers after.

Final layout
------------

The final layout has the port registers, no fences, run r07's channels and
the fixed outline, and was built against the ``corr`` views of run r09's
attempt 3 (the signed ``corr`` layout came one routed repair later).

.. table:: Chip timing by stage, slow setup and worst hold

   ==================== ============ ============ ==============================================
   stage                setup ns     hold ns      notes
   ==================== ============ ============ ==============================================
   global route         -0.450       -0.172       two-corner estimate, no overflow after 7
                                                  extra iterations
   routed, extracted    -2.052       -0.068       sign-off's standard-cell Liberty; 6 endpoints
   routed repair        (sizing)     (4 buffers)  5 of 51 drivers over a limit upsized, 228 nets
                                                  routed again, 3 antenna rounds, no violation
   sign-off (r10)       -1.534       see r10      2 endpoints, frame buffer 3
   ==================== ============ ============ ==============================================

The remaining misses are one net in frame buffer 3's collar: a ``nand3_1``
(the BIST enable into the SRAM clock gate and ``A_BIST_MEN``) drives 410 fF
of routed wire with a 5.5 ns edge. The kit has no stronger ``nand3`` for the
repair's upsizing, and its setup repair may only size: buffering along the
global routes stopped on RSZ-0074 on this very net, whose stored route
reaches one of its three pins.

Over all 9,462 frame buffer nets the routed wire is 2.2% longer than the
global route (1,153,094 um planned, 1,177,986 um routed); the 20 worst nets
are 2% to 33% longer (``scripts/route_lengths.py`` on the final database).
