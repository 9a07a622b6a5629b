Verification status
===================

Both benches are self-checking against the Python reference model and run
under Verilator, as the sign-off command runs them. The ``corr`` figures
below come from ``signoff run --only lock,design,bench,coverage,mutants`` on
the commit that the README names. The chip's bench, coverage and default
mutant draw figures come from the same command at commit 3bbe27b and from
the sign-off of run r26, and the second draw from the same command with
``--seed 2 --out build/bench_runs/final_s2`` on the working tree with the
frame buffer port registers.

Benches
-------

.. table:: Bench runs

   ========== ============ ==========================================================
   level      run          what it shows
   ========== ============ ==========================================================
   ``corr``   align        peaks at every n mod 16, bit-exact decisions (R1)
   ``corr``   wrap         peaks before, on and after the index wrap (R4)
   ``corr``   power        window power from the first sample, reset without BIST (R3)
   ``corr``   levels       the same hits at eight signal levels (second review, case 1)
   ``corr``   thresh       every threshold and enable bit, hits at exactly M = T
   ``corr``   bist         March C- with planted compare failures per bank
   ``corr``   flip         noise on eight channels while ``cfg_thresh`` pulses between
                           0 and 0x400 (and ``cfg_chan_en`` between none and all) at
                           each of the 25 cycles of a slot, both ways: no hit
   ``corr``   workload     sustained traffic on eight channels, figures, power activity
   chip       bist         BIST exactly 10,267 cycles, a reset mid-BIST, status and map
   chip       spi          every register at sixteen clock phases, second reads (R2)
   chip       detect       detection, reports, interrupt, stream of L = 32, FIFO burst
   chip       streams      eight simultaneous detections at L = 960 (R5, case 3), a
                           burst before the channel-7 peak, channel 2 streamed while
                           it is written
   chip       resets       each reset alone and together, mid-traffic (R6)
   chip       workload     sustained traffic, spectrum windows, power activity
   chip       collide      REPORT_POP and a clear of IRQ_STATUS in the cycle of a push
   chip       window       SPEC_WINDOW grown and shrunk in the middle of windows
   chip       specwindow   SPEC_WINDOW 4 to 5 at each ``clk`` edge across the eight
                           channels' window ends of one period: each window that
                           size 4 ended reads sum >> 4
   chip       fault        frame buffer 3, bit 21 stuck at 1: map, interrupt, reset
                           mid-BIST, clears at the failure event, reads at BIST end
   chip       fault        history bank 2, bit 50 stuck at 0, gone with a reset
                           mid-BIST, so that the restarted BIST passes
   chip       fault        frame buffer 2, bits 1 and 3 shorted, which only the
                           0x3333 background finds
   ========== ============ ==========================================================

The twelve chip runs pass and take 14.2 s of simulation together at commit
3bbe27b, against the 40 s above which sign-off warns that gate simulation
and mutants get slow. In run r26 sign-off's gate simulation passes all
twelve on the synthesized and final netlists, from each of its four start
states. Coverage over them is 100% of lines (1,290) and 98.7% of branches
(470 of 476), and the default mutant draw catches 28 of 30 and 18 of 20 in
control logic. The eight ``corr`` runs reach 100% of lines (466) and of
branches (154), and its draw catches 28 of 30 and 15 of 20 (run r26's
sign-off). Five of the six branches left are test-mode arms of muxes, since test
mode stays at 0. The sixth holds the SPI bit counter at 32, which only a
frame of more than 32 clocks reaches.

SRAM model and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels simulate ``RM_IHPSG13_1P_256x64_c2_bm_bist`` with the bench's own
model ``tb/sram_macro_model.sv``, which the ``[[macro]]`` entries of both
sign-off configurations name. It behaves as the kit's functional model. The
BIST port takes over while ``A_BIST_EN`` is high, a write merges the data
under the bit mask, a write with the read enable passes the written word to
``A_DOUT``, and the output holds between reads. With no fault plusarg every
run passes as with the kit's model: the six earlier chip runs
(``build/bench_runs/base_s2``) and the ``corr`` runs
(``signoff run signoff/corr.toml --only lock,design,bench --out
build/bench_runs/corr_bench``). Its pins match the LEF in the sign-off check of the
macros at both levels of run r16.

.. table:: Fault plusargs of the SRAM model

   ===================== ==========================================================
   plusarg               effect
   ===================== ==========================================================
   ``+fault_macro=N``    the macro of BIST_MAP bit N: frame buffer N (0 to 7) or
                         history bank N - 8 (8 to 11)
   ``+stuck_bit=B``      data bit B holds the stuck value at every address
   ``+stuck_value=V``    the stuck value, 1 unless given
   ``+bridge_bit=C``     bits B and C are shorted and both cells hold their AND
   ``+fault_until_ns=T`` the fault leaves at T ns
   ===================== ==========================================================

The model finds its number in its instance path (``gen_frame[N]`` or
``g_bank[N]``), which the synthesized and final netlists keep. In each fault
run the first BIST takes exactly 10,267 cycles, ``bist_fail`` rises with
``bist_done``, STATUS reads 0x0003, BIST_MAP holds the one bit of the faulty
macro and IRQ_STATUS bit 2 is set. IRQ_MASK is written during BIST, and
``irq`` rises two cycles after ``bist_done``. A clear of bit 2 drops ``irq``
for good and leaves STATUS and BIST_MAP as they were.

The bench then asserts ``rst_n`` about 6,000 cycles into the next BIST. The
restarted BIST takes 10,267 cycles from the second release and gives the
same result. In the history bank run the fault leaves with that reset, and
the restarted BIST must pass with BIST_MAP 0 and no interrupt, so no fail
bit of the interrupted run may survive ``rst_n``.

Bits 1 and 3 of a word differ only in the 0x3333 background (0x5555, 0x0F0F
and 0x0000 give them equal values), so the shorted pair fails BIST only if
the collar of frame buffer 2 writes that background correctly.

Requests that meet
~~~~~~~~~~~~~~~~~~

The interface settles what happens when two requests meet in one cycle, and
the bench reaches that cycle from the pins. It starts a frame so that the
SPI edge which completes the request (edge 24 of a write, edge 8 of a read)
falls half a ``clk`` period before a chosen ``clk`` edge, and it notes the
``clk`` edge of every ``irq`` change. Each run measures how many edges a
clear of IRQ_STATUS takes to drop ``irq`` before it aims one (5 edges from
the first edge that sees SPI edge 24).

- Clear at the BIST failure (fault run of frame buffer 3). Clears are aimed
  one cycle before, in and one cycle after the cycle in which the failure
  sets bit 2. In the first two ``irq`` rises two cycles after ``bist_done``
  and stays high, and IRQ_STATUS keeps 0x0004. In the third ``irq`` is high
  for exactly one cycle and the bit is clear, which shows where the aim
  lands.
- Clear at a report push (collide run). The streams case pushes eight
  reports one slot (25 cycles) apart, and ``irq`` rises with the first. A
  clear aimed at the edge where push 6 sets bit 0 must leave ``irq`` high. A
  clear one cycle early would drop it for one cycle, and one a cycle late
  until push 7.
- REPORT_POP at a report push (collide run). The queue moves one cycle ahead
  of the status bit, so pops are aimed at three edges up to the bit's edge,
  one pass each. After each, STATUS must count 7 reports and the host must
  read the model's reports 2 to 8 in order.
- Accesses at the end of BIST (fault run of frame buffer 3). A read of
  STATUS executed in the last cycle of BIST returns 0, and reads executed in
  the first cycle after it return STATUS 0x0003 and the full BIST_MAP. The
  first ADC sample reaches a frame buffer or a history bank about 1.8 us
  after ``bist_done``, since the channelizer needs 16 of them, so these
  register accesses and the clear at the failure are the first functional
  accesses that the pins can place there.
- SPEC_WINDOW (window run). The workload case has windows of 64 periods.
  SPEC_WINDOW goes to 7 in the middle of the model's window 2 (periods 128 to
  191) and back to 6 in window 4. No window may end at period 191, so the
  registers keep window 1 until 255. The window of periods 128 to 255 must
  read the sum of the model's pulse counts of windows 2 and 3 and half the
  sum of their powers. Where that sum is odd either neighbour is accepted,
  because the model gives each window's power already shifted. Windows 4 to
  6 then match the model.

We planted seven faults in a scratch copy of the RTL (a clear that wins
over the event, a pop lost at a push, a push lost at a pop, a window that
ends at the old size, a fail bit that survives ``rst_n``, a shuffled
BIST_MAP, a BIST interrupt raised for as long as ``bist_done`` is high), and
each failed the run above that targets it.

A clear of IRQ_STATUS and a write of REPORT_POP act one cycle later than
writes to the other registers. Their strobe is registered once more, so the
bit clears two cycles after the core executes the write, where the interface
says that a write takes effect in the cycle after. No outcome in the
interface's table depends on it.

Mutant survivors
----------------

Every survivor was examined. Those below change no port of ``corr`` in any
cycle, so no bench can catch them. The reasoning was checked by running the
original and the mutated design side by side over 300,000 random cycles with
mid-slot resets and BIST sessions. That is evidence, not a proof, because a
formal check did not finish.

.. table:: Surviving mutants of ``corr``

   ================================================ ===========================================================
   mutant                                           why no port changes
   ================================================ ===========================================================
   history clock gate SCE stuck at 1                the gate opens in extra cycles, where no memory enable is set
   history gate enable ``men | bist_men`` at 1      same as above
   ``read_rotate`` not reset                        loaded at every slot start before any valid read
   ``read_number`` not reset                        loaded at every slot start before any valid read
   ``power_update`` stuck at 1                      extra writes of the same channel's power are overwritten
                                                    before it is read at the channel's next slot
   ``mid_valid`` stuck at 1                         row number 24 between slots keeps every consumer idle
   square counter bit 0 stuck at 1                  the shifted multiplier is zero after eight steps
   square energy enable stuck at 1                  adds zero while the count is zero
   collar ``command[9]`` at 1 in ``access``         raises the BIST memory enable in idle cycles only
   BIST read enable pin stuck at 1 (bank 1)         seen only when BIST starts during a running slot, which
                                                    the interface does not allow
   ================================================ ===========================================================

The chip's survivors below were examined in the same way, by reading the
logic that each one changes. Several of them only lose a reset. Every reset
lasts at least 53 ``clk`` cycles with the clock running, so such a register
takes its input's reset value long before the release.

.. table:: Chip mutant draws

   ============= ============================ ============================ ==========================
   draw          before (original bench)      now                          run folder
   ============= ============================ ============================ ==========================
   default       28 of 30, control 18 of 20   28 of 30, control 18 of 20   run r16
   ``--seed 2``  23 of 30, control 18 of 20   26 of 30, control 19 of 20   ``build/bench_runs/final_s2``
   ============= ============================ ============================ ==========================

The earlier figures are from ``build/bench_runs/base_s1`` and ``build/bench_runs/base_s2``.
The second draw was not repeated in run r16. Its figures stand because the
RTL has not changed since, and the chip bench has changed only to hold
``corr``'s assertions off until the power-on resets have acted. The bars
are 26 of 30 and 14 of 20, so both draws now pass. Four survivors
of the second draw had a test that the pins can see added for them:

- ``state == STATE_RUN`` read as the enter state in ``bist_en``: the collars
  never own the macros, BIST tests nothing and passes. Each fault run fails.
- Background 0x3333 of the collar of frame buffer 2 written as 0x3131: the
  shorted bits 1 and 3 go unseen, which the bridge fault run catches.
- ``decide_index`` loaded in every cycle but the power update: a peak on
  channel 7 takes the index of the next period when the slot of channel 0
  follows at once. A burst of ADC edges in the streams run, a period before
  the channel-7 peak, puts the correlator behind for a few periods, and the
  report then carries the wrong index.
- ``addr_q`` of frame buffer 2 held on a write: a write right after a read
  goes to the read's address. The stream of channel 2 read its stored samples
  only after the freeze, when nothing was written. The streams run now
  freezes the ADC 16 periods later, so that this stream overlaps about nine
  writes of its channel.

.. table:: Surviving mutants of the chip, default draw

   ================================================ ===========================================================
   mutant                                           why no pin changes
   ================================================ ===========================================================
   ``age`` of the peak tracker not reset            set to 0 whenever a track starts and read only while
                                                    tracking
   history bank 2 ``men`` forced by ``write``       extra enables only in cycles with no read or write
   ``corr_run`` not reset                           its input is 0 through reset, and the correlator leaves
                                                    reset after it has sampled that 0
   frame buffer 7 ``port_read_valid`` not reset     follows ``read_valid``, which is 0 through reset
   ================================================ ===========================================================

.. table:: Surviving mutants of the chip, second draw

   ================================================ ===========================================================
   mutant                                           why no pin changes
   ================================================ ===========================================================
   bit 0 of ``row_rotate + lane`` stuck at 1        the sum is only compared with 16, and setting bit 0 never
                                                    moves an even sum across 16 (equivalent, the proof did
                                                    not finish)
   history bank 1 ``read_q`` not reset              loaded from the macro in every cycle, used only in the
                                                    cycles after a read
   SPI ``read_requested`` inverted                  written at edge 8 of every frame before its one use at
                                                    edge 16, so only the value between frames changes
   FIFO overflow synchronizer output not reset      clears in the first cycle of a FIFO reset, which lasts at
                                                    least 400 ns, so the flag gains or loses no edge
   channelizer ``out_valid`` not reset              follows the valid pipeline, which is 0 through reset
   ================================================ ===========================================================

The second draw also set aside one control mutant by rule (the collar's
``enable_early`` of frame buffer 5 not reset).

Own checks on the layout
------------------------

The sign-off command does not measure the targets below, so the project
checks them with short scripts of its own. ``make signoff`` runs them after
the command, and each fails on a missing input or an unparsed line as well
as on a miss. Each was run once on a planted fault and failed.

.. table:: Own checks

   ================= =================================================== ====================================================
   target            script and what it reads                            planted fault that failed it
   ================= =================================================== ====================================================
   floorplan, chains ``check_floorplan.py``: utilization of the L, keep-  doctored flow settings
                     outs, pin sides, orientation, chain lengths
   scan shift        ``scan_shift.py``: a pattern through all eight       a planted netlist fault
                     chains on the chip's netlist, ``corr`` included
   four-state reset  ``reset_x.py``: Icarus, no control output unknown    a planted netlist fault
                     after reset, on RTL and netlists
   flat timing       ``flat_timing.py``: both final netlists and their    a required slack of 5 ns, a SPEF scaled for the
                     extracted wires in one session, every mode and       wrong corner, an empty ``corr`` netlist
                     corner, paths across the partition edge apart
   SRAM path slack   ``sram_slack.py``: setup slack of every path into    a required slack of 5 ns, a wrong macro count
                     and out of the twelve macros, func, slow, 0.3 ns
   TopMetal2 spacing ``tm2_spacing.py``: wide lines closer than 5 um      a synthetic layout with three such pairs
                     over more than 50 um, on the flattened GDS
   pad ring DRC      ``ring_drc.py``: the kit's main and maximal decks,   the ring of the earlier floorplan code (gaps
                     every rule, on the frame from the die edge to 20 um  and corner overlap); a ring with its narrowest
                     inside the pads, cut out of the chip's GDS           filler left out (``--plant-gap``)
   supply pad        ``pad_current.py``: each pad's current from the      invented figures of 3 W, a cut-short current file
   current           static IR run against its metal's DC limit
   IR split          ``ir_split.py``: each level's drop against its       an invented chip drop of 2.5%
                     share and their sum against 3%
   clock report      ``clock_skew.py``: skew between launch and capture   a clock that the design lacks
                     on the worst 100 paths of each clock, insertion      (``--clocks ... core_clk_missing``), a
                     delay and tree levels, slew at every tree pin in     register clock slew limit of 10 ps, an
                     each mode against its limit and 150 ps at the        SDC clock slew limit of 0.2 ns, a missing
                     registers (typical), skew across the partition       corner's parasitics
                     boundary, slow, typical and fast, flat
   clock power       ``clock_power.py``: each clock traced from its      a cut or truncated per-instance power file, an
                     source to its sinks in a session with sign-off's    unparsed field, a missing or broken mode file
                     own inputs, the network's power by class, hold
                     cells and registers' clock pins, against sign-off's
                     clock power
   memory BIST       ``bist_gate.py``: the March test on both final      the fault cases run on fault-free macros
                     netlists with a fault model of the macro, a stuck   (``--plant uncaught``)
                     cell in frame buffer 3 and in history bank 1, pins
                     and registers over SPI, a reset in mid-BIST
   scan capture      ``scan_capture.py``: chains traced in both final    two chain bits swapped in the map, a flop held
                     netlists, random states loaded at 20 MHz, one       through capture, an unknown lane of a macro
                     capture, unloaded bits against the pre-scan         output at capture (``--plant swap``, ``stuck``,
                     netlists' capture, with and without SDF delays      ``unknown``)
   scan_en timing    the scan_en check in the shift and capture benches  scan_en 48 or 49 ns after an edge, an extra edge
                                                                         two core periods after a change
   scan chain tables ``scan_chains.py`` (``make scan-chain-doc``, not a  a chip netlist with one scan input cut, a ``corr``
                     step of ``make signoff``): chains traced in both    netlist with the driver of ``scan_out[3]`` cut, a
                     final netlists, lengths, segment ends and order     missing build folder
                     written to ``doc/generated/``
   ================= =================================================== ====================================================

On run r27's layouts, the last finished pair, ``make signoff`` ran every
check then in it, and each passed. Against release 1.1's floors, which the
flat check and the slack floor check now hold, two fail on r27's figures:
flat setup +0.043 ns (floor +0.173 ns) and output port hold at every corner
(README). The pad ring check was added later; r27's GDS was lost with its
build folder, and the ring of its floorplan code fails the check (below).

The pad ring check cuts the frame from the die
edge to 340 um inside it out of the chip's GDS, keeping every instance and
top-level shape that overlaps the frame whole, and runs the kit's main and
maximal decks on it at once. It fails on any marker, and when a deck is
missing, KLayout fails, a report is missing or holds no rule, or the cut
holds no pad cells or not four corners. On the ring of the earlier
floorplan code it failed on 27 rules, and with one filler left out of a
ring without gaps (``--plant-gap``) on TM1.b and TM2.b. On run r31's chip
(power grid stage and first detailed route) it fails on the bond pad's
recommended rules and on off-grid pin shapes in the kit's output pad cell
only (README, open list).

Antenna probes outside ``make signoff``
---------------------------------------

Sign-off judges antennas by the router's check on the routed wires, with
each macro's antenna figures from its LEF, and its DRC run does not include
the kit's antenna deck. ``antenna_strict.py`` runs that deck on the chip's
GDS in two readings: as it is (``make antenna-kit``), and with a diffusion
protecting a gate only at the layers where the net as etched so far already
joins it (``make antenna-strict``; the kit's deck counts any diffusion of
the finished net). The script writes its copy of the deck in the build
folder and fails when one of its edits finds no match, when KLayout fails or
leaves no report, or on any gate over a limit. Both readings failed on a
small layout with one gate under a large Metal1 plate, and on a missing
GDS; the first strict run on the chip failed on a report that KLayout had
not written (a relative path, now absolute).

On the chip of run r16 the kit's deck finds nothing and the stricter
reading finds 9 inputs (18 transistor gates) over the limit of 200, at
200.2 to 236.3: six behind
SRAM input pins with long routed nets (the SRAM's own layout alone has none
over), three standard-cell inputs within 1.2% of the limit. They are listed
in the run record and stand open in ``signoff/pending``. The probes are not
steps of ``make signoff``, since antennas are the sign-off command's check;
their finding is a listed weakness of release 1.0.

On the chip of run r19, built with release 1.1's diodes at SRAM inputs and
the router's antenna margin (not signed off: its electrical check fails),
both readings find no gate over the limit.

Flat timing reads the kit's standard-cell Liberty; sign-off reads the flow
platform's copy, an earlier revision (up to 29% apart in eleven cells).
Given sign-off's copy, the flat check on run r16 finds the chip's
sign-off setup (+0.279 ns) and hold (+0.264 ns) at the slow corner, and it
equals the chip's sign-off figures to 2 ps at 21,711 of the 23,030 func
setup endpoints outside ``corr``. Across the partition edge the chip's view of
``corr`` is optimistic by up to 0.45 ns for setup at the slow corner,
because the view's arcs were characterized at ``corr``'s own input and
clock slews. In run r16's own flat check, on the kit's Liberty at every
corner, the paths across the edge keep +0.31 ns of setup (the recovery of
the core reset release into ``corr``) and +0.15 ns of hold at worst.

.. table:: Own checks on the layouts of run r16

   ==================== ============================================================ ======
   check                result                                                       state
   ==================== ============================================================ ======
   floorplan, chains    L 46.06%, ``corr`` 45.81%; 1,347 to 1,348 flops a chain      pass
                        through both levels
   scan shift           eight chains shifted through both final netlists             pass
   four-state reset     no control output unknown, final netlists                    pass
   flat timing          setup +0.173 ns (func and bist slow, frame buffer 0's BIST   pass
                        compare), hold +0.072 ns (fast), every corner and mode
   SRAM path slack      writes 0.839 ns and more, reads 0.844 ns, BIST writes 1.639  pass
                        ns, BIST compares 0.173 ns (0 needed)
   TopMetal2 spacing    0 pairs                                                      pass
   supply pad current   the IR run's feed points carry 129.1 (VDD) and 129.0 mA      pass
                        (VSS) of 129.2 mA; worst pad 54.8 mA, 49.4% of the VSS
                        pad's limit
   IR split             VDD 1.620% + 0.048% = 1.668%, VSS 1.027% + 0.041% = 1.068%   pass
   clock report         slow and fast corners complete                               pass
   memory BIST          10,267 cycles from the release (12,000 allowed), also after  pass
                        a reset 6,000 cycles in; a stuck cell gives ``bist_fail``,
                        BIST_MAP 0x0008 (frame buffer 3) or 0x0200 (history bank 1)
                        and ``irq`` 2 cycles after ``bist_done``; no access in a
                        quiet cycle; the first write after BIST reads back
   scan capture         8 patterns, no unloaded bit differs from the pre-scan        pass
                        netlists and none is unknown; 4,276 to 4,549 flops toggle a
                        capture, 9,298 of 10,779 at least once
   scan capture, SDF    slow and fast corners, 2 patterns each: no unloaded bit      pass
                        differs, with the negative hold limits as wire delay
   scan_en timing       each change 10 ns after an edge, edges 50 ns apart (45.07    pass
                        ns needed), in the shift and capture benches
   ==================== ============================================================ ======

On the layouts of run r19 (release 1.1's flow, chip not signed off) every
own check passes but flat timing, which fails on hold into ``corr``'s inputs
at the fast corner (-0.115 ns, 23 endpoints; sign-off with ``corr``'s fast
view reads +0.031 ns on the same path) and on one setup path in frame
buffer 1 (-0.021 ns); the run record gives the figures. The cause of the
hold gap was found in run r20: the chip's clock-slew round had put
``corr``'s own clock buffer at ``corr``'s origin, 1,650 um from its clock
pin, which then saw 0.78 ns of slew at the fast corner, far outside the
slew at which ``corr``'s views are written. The round now places a block's
buffer beside its clock pin.

On the layouts of run r22 (``make signoff`` from an empty folder at
91a97c7; ``corr`` signed off, the chip not: four SRAM data pins over their
slew limit) every own check passes, flat timing included: setup +0.101 ns
and hold +0.033 ns flat, into ``corr`` +0.294 ns of hold at the fast
corner. The flat check passes on no negative slack; release 1.1's flat
floors (+0.173 ns and +0.072 ns, release 1.0's figures) are not met, and
both worst paths are the chip's own (the setup path that run r23's setup
buffers raise to +0.455 ns at sign-off, and the removal check into the
frame streamer's ``out_data[10]``, 0.048 ns lower on the kit's Liberty than
on sign-off's). The antenna probes find no gate over the limit on run
r22's GDS in either reading.

On the layouts of run r24 (``make signoff`` from an empty folder at
71bf337, both levels signed off) every own check passes: flat setup +0.328
ns, over its floor of +0.173 ns, and the removal check into
``out_data[10]`` at +0.116 ns flat, after the removal step gave those reset
pins a delay cell each. Flat hold reads +0.067 ns (typical) and +0.068 ns
(fast) on one other path, the scan input of ``out_data[14]``, captured by
``out_div``, under the flat floor of +0.072 ns. A probe found why no
repair round had seen it: with two corners loaded in one session, the
flow's timer times no path that ``out_div`` captures (``report_checks
-to`` the pin finds no path, and the session has no ``out_div`` path
group), while the fast corner alone reads the same +0.068 ns as flat
timing, on the flow's extraction and on sign-off's. The kit's Liberty
round loaded two corners. Both antenna probes find no gate over the limit
on run r24's GDS.

The SDC limits no clock-path slew, so there is no clock slew script of our
own. The sign-off command's own clock slew figure stands.

The kit gives no current rating for its supply pads. ``pad_current.py``
takes the narrowest metal of each pad's supply path, measured on the kit's
pad layout, times the technology LEF's DC current density for that metal.
The core ground pad (``sg13g2_IOPadVss``) joins its bond pad on Metal2 only,
which limits it to 110.8 mA, against about 880 mA for the VDD pad.

Memory BIST and scan on the final netlists
------------------------------------------

Three more checks simulate the chip's final netlist with the final netlist
of ``corr`` inside, in Icarus with the kit's cell functions. ``make
signoff`` runs them with the other own checks, ``make final-bist-sim`` and
``make final-scan-capture`` run them alone, and ``FINAL_CHIP`` and
``FINAL_CORR`` name the layouts. The figures above are from run r16.

``bist_gate.py`` simulates the macros with ``tb/bist/sram_fault_model.sv``,
which wraps the kit's behavioural core as the PDK installs it. Its plusargs
give one macro a stuck cell (word, bit and value), which shows in every read
of that word. The model also flags any access in the cycle before or after a
change of ``A_BIST_EN``, which the datasheet forbids. Each case releases
``rst_n``, asserts it again 6,000 cycles into BIST, writes IRQ_MASK = 0x0004
during the second BIST and reads STATUS, BIST_MAP and IRQ_STATUS over SPI
during and after it. In the cycle after ``bist_done`` rises, a write is
placed straight into the macro input registers of frame buffer 0 and read
back in the next cycle, earlier than any port can reach the macro. It reaches
the macro three cycles after ``A_BIST_EN`` fell. The bench then runs 800
cycles of ADC traffic, in which all twelve macros take functional accesses.

``scan_capture.py`` traces the chains through buffers and the test-mode
gates of both final netlists. The traced ``corr`` segments equal the flow's
chain file. Every flop is mapped to its name in the pre-scan netlists, whose
frame buffers keep their hierarchy. Each pattern loads random bits into all
10,779 flops at 20 MHz, captures once with ``scan_en`` low and random data
inputs in the straps of the shift constraints (``test_mode`` 1, ``rst_n``
high), and leaves while the next one loads. The pre-scan netlists are given
the same state and macro outputs and clocked once, and every unloaded bit
must equal their capture. The macro models start from zeros, so that the
read registers capture known words during shift.

The bench pulses ``rst_n`` low for 400 ns before the first load, as the
tester sequence allows. In test mode the macros stay clocked during shift
and take their enables and data from chain flops. Without the pulse, the
first load shifted through unknown flops and wrote unknown words. On the
r12 layout a write-through then left an unknown lane in frame buffer 5's
output, and its 16 read-data port registers captured it in the first
pattern (48 unknown bits as the check counts them, by hex digit). With the
pulse the same netlists give no unknown bit. That count stays with run r12,
since every later run has the pulse.

The runs with delays take the kit's Verilog cell models and SDF files that
OpenSTA writes (``write_sdf``) from each level's final database and
extraction, with the capacitance scaled by 1.12 (slow) or 0.88 (fast) as the
flow scales it, at the maximum of the slow corner and the minimum of the
fast one. They run two patterns each and take about 30 minutes a corner.
Icarus applies cell and wire delays but not all of the files. The script
leaves out and counts what it cannot take, and the log gives the counts:

- Timing checks. Icarus does not evaluate them, so a setup or hold
  violation shows only as a wrong bit. The kit's flops have negative hold
  limits (about -0.26 ns on SCD at the slow corner), which their models meet
  with delayed copies of the data, and Icarus makes those copies without
  delay. The D and SCD wire of every flop therefore gets its limit as extra
  delay. On the layout of run r07, without it (``--zero-hold``) both
  corners loaded chain 0 wrong (1,018 and 1,082 wrong flops in two
  patterns), from the shift path of ``u_clk_rst.u_adc_reset.release_q_reg``,
  clocked through the ``adc_clk`` mux, into
  ``u_channelizer.operand_q[8]_reg``. Its data arrives before the capturing
  edge, which the hold limit of about -0.25 ns allows, and sign-off gave it
  +0.038 ns of hold slack at the slow corner. That run was not repeated,
  because it shows how Icarus treats the kit's flop models, and the chains of
  later layouts no longer contain that path.
- Conditional delays (COND), which Icarus ignores, so each path takes its
  unconditional figure. The kit's ``ifnone`` clock-to-output paths are
  rejected at compile, and the conditional paths beside them take the same
  figure.
- Wire delays under 5 ps, below the models' 10 ps resolution, and those on
  the vector pins of the macros and of ``corr`` (1,633 and 866 at the slow
  corner in run r16).
- The macros' bit-wise clock-to-output paths. The macro model delays its
  outputs by one figure of the corner instead (5.17 ns slow, 1.85 ns fast
  in run r16).
- The reset-to-output paths, whose rise delay is empty.

The flow times ``scan_en`` against the core clock with no input delay, a
setup multicycle of 6 (``SHIFT_CYCLES``) and a hold multicycle of 5. This
holds for a tester only if a change launched after one rising edge of
``clk`` is not captured before the edge 6 x 7.5117 = 45.07 ns later, nor by
the launching edge itself. Both scan benches therefore check at the pins, in
test mode, that the rising edges before and after each change of ``scan_en``
are at least 45.07 ns apart, that the change comes 5 to 20 ns after the
earlier edge (the input delays of the shift constraints), and that
``scan_en`` changes at most once between two edges. The tester cycle meets
this with its change 10 ns after the edge. Note that a change 20 ns after
the edge leaves 30 ns, not 45.07 ns. The flow's multicycle alone covers only
changes within 4.93 ns of the edge, and later ones are timed by the shift
mode at sign-off.

Not covered
-----------

- Test mode stays at 0 in every bench run. Scan is checked by the shift and
  capture simulations on the final netlists (run r16). The capture patterns
  are random states, not ATPG patterns, so there is no fault coverage
  figure.
- The gate-level BIST check runs without delays and plants a stuck cell in
  two of the twelve macros only.
- The pop at a push is aimed, not seen. Its outcome equals that of a pop one
  cycle away, so the bench relies on the sweep over three edges and on the
  clear at the same push, whose aim ``irq`` confirms.
- A SPEC_WINDOW that shrinks in the middle of a window is not checked,
  because the cases hold only whole windows of one size.
