# Rangiroa-SYNC

Rangiroa-SYNC is an eight-channel LDACS receive synchronizer and DME-band
spectrum sensor, built as a full chip on IHP SG13G2 at 133.125 MHz. Complex
samples from an external dual 12-bit ADC (10 MSps, forwarded clock) cross
into the core through an asynchronous FIFO. A channelizer mixes eight
channels on the 1 MHz raster to baseband and decimates each to 625 kSps.
Every channel is correlated against the 375-sample synchronization pattern
once per sample, with 4-bit coefficients and no multipliers. A detection
raises an interrupt, is queued as a report for the host and streams the
channel's frame from its preamble out of a 16-bit port. A spectrum sensor
keeps per-channel power and a pulse count, and an SPI port holds the
registers. The chip has a pad ring of 75 pads, twelve 256x64 SRAMs, memory
BIST and eight scan chains. It is built in two levels: the chip `rangiroa`
and the hardened correlator partition `corr`.


<img src="runs/img/chip-small.png" alt="chip layout" width="320">

The picture is run r32's final chip (flow of commit f71679d): `corr` at
the top left, the eight frame buffers in a column below it and beside
the ADC notch at the lower left, and the pad ring on whole I/O sites
with its bond pads. Its chip sign-off did not end (below).

## Status

Release 1.1 (run r24, commit 71bf337) is the last stated release. The
RTL since commit d5985d6 mends two of its faults: each detection slot
takes K and its channel's enable once, so that a `THRESH` or `CHAN_EN`
write inside a slot starts no false track on noise, and each spectrum
window carries its own shift, so that a `SPEC_WINDOW` write just after a
window end does not divide that window by the new size.

The last finished layout pair of that RTL is run r27: flow of commit
eaec6ac, built by `make signoff SIGNOFF_ARGS=--record` in three starts
in one folder and recorded in `runs/signoff.csv` at commit 383aff6. Both
levels were SIGNOFF PASS on it and `corr` PASS with `--release`, under the
sign-off configurations of then; the chip's configuration now holds
release 1.1's setup floor as a goal, which r27's chip misses. It is not a
release, since it misses what the open list below gives; the table sets
its figures against the targets.

The flow at the head of `main` differs from r27's in four ways, each
from the worst places that r27 to r31 showed:

- the pad ring closes each side between its corners with whole 1 um I/O
  sites and starts every pad on that grid (die 3078.00 x 3076.00 um), and
  the floorplan stops on any gap, overlap or off-grid edge (commit
  c1e13fc);
- the output port round also sizes, for a port without a hold delay
  cell, the lone buffer in front of its pad and the drive of its output
  register (commit a7568a9);
- a last routed repair round on the kit's Liberty makes each hold delay
  cell on a setup path under 0.45 ns as fast as its paths' hold at every
  corner allows, 0.12 ns over it (commit 0fee4fa);
- the spare height below and above each stack of frame buffer pairs has
  no rows, so that no channel logic or legalized buffer lands behind an
  SRAM (commit f71679d).

Run r31 built the first of them, with the next two set for the rounds
that it did not reach: its `corr` is SIGNOFF PASS with every `corr`
floor of release 1.1 met, and its chip was stopped in its routed repair,
after its clock round had legalized clock buffers behind frame buffer
0's SRAM (run record r31). Run r32 built all four with r31's `corr`,
which is SIGNOFF PASS there, recorded in the run's clone and with
`--release`. Its chip routed with 0 violations in every round and
reached its final GDS with seal ring and fill. The session ended while
the chip's sign-off ran its DRC, and the build folder was lost with it,
so r32 has no chip verdict and no record, and the checks that read the
chip's sign-off run were not run on it (run record r32). No finished
pair of the current flow exists.

Run r33 builds the flow of r32 again: `make signoff SIGNOFF_ARGS=--record`
from an empty build folder in a clean clone at commit 4f11cc7 (the flow
of r32 with the floorplan check of commit a6fddef), in one start.
Its `corr` repeated r29 to r32 to the last digit (SIGNOFF PASS,
recorded in the run's clone and with `--release`), and its chip matched
r32 at every step through its routed hold rounds and the output port
round's choice, each round with 0 routing violations. The session's time
ran out before the chip's last round, GDS and sign-off, so r33 is not finished either (run record r33).

Run r32's figures on its final layout (run record r32):

| target | limit | run r32 | state |
|---|---|---|---|
| `corr` sign-off | SIGNOFF PASS, `--record` and `--release` | PASS, recorded in the run's clone; PASS with `--release` | met |
| chip setup, hold (sign-off, every mode and corner) | +0.279, +0.083 ns | +0.474, +0.105 ns | met |
| output port setup / hold, slow, typical, fast | at least 1.0's | +3.350 / +1.460, +4.019 / +1.170, +4.341 / +1.094 ns | met |
| electrical, chip | slew, capacitance, fanout limits | every pin within its limits | met |
| pad ring by the kit's decks (`make ring-drc`, final GDS) | no marker | Pad.fR 988, Pad.d1R 91, Pad.kR 576 (bond pads), metal1_pin_Offgrid 24 (kit pad cell); nothing else | the listed misses only |
| memory BIST, scan shift, four-state reset (final netlists) | 12,000 cycles; 8 chains; no unknown | 10,267 cycles, maps 0x0008 / 0x0200; 8 chains of 1,351 to 1,352; met | met |
| utilization of the L, `corr` | 46% +- 3 | 47.77%, 48.94% | met |
| TopMetal2 spacing | 5 um | 0 violations | met |
| chip sign-off verdict, flat timing, SRAM slack, power, IR, pad current, clock checks, antenna probes, `--release` | as in the table below | not ended or not run | open |

Closed on r27: `corr` SIGNOFF PASS, recorded and with `--release`; the
final-netlist benches (BIST, scan shift and capture, four-state reset); `corr`'s release 1.1 setup, recovery and hold floors;
the chip's hold floor and release 1.0's output port setup at every
corner; flat hold; power, clock network power, IR drop, pad current,
SRAM slack, TopMetal2 spacing and the other rows marked met below.

Open on r27 (the rows also stand in `signoff/pending`):

- Pad ring DRC. r27's ring, like every ring before the current flow's,
  has gaps of less than 1 um between cells and overlaps of the west and
  east sides' last fillers with the north corners. The kit's pad cells
  join their wells, implants and supply buses only by abutment, so the
  kit's main and maximal decks mark 27 rules there (the ring rebuilt
  from r27's floorplan code), which sign-off's DRC, taking the pad cells
  as black boxes, does not see. `make ring-drc` checks the ring with
  both decks; r27's GDS was lost with its build folder, so it has not
  run on r27 itself. On run r32's final GDS of the current flow (with
  seal ring and fill) it finds no gap or corner marker. Two misses stay
  in every ring: the bond pads break the kit's recommended pad rules
  (Pad.fR 988, Pad.d1R 91, Pad.kR 576 markers on r32), which
  needs a bond pad of the project's own, and the kit's 30 mA output pad
  cell has Metal1 pin shapes off the 5 nm grid (metal1_pin_Offgrid, 24
  markers), which the project does not edit.
- Chip setup +0.239 ns at func slow, floor +0.279 ns. On run r31's
  routed chip the worst path runs through frame buffer 0's BIST collar,
  `expect_read[3]` to `fail` (-0.299 ns in the flow's timing before the
  setup rounds): the collar's compare tree lies partly below the SRAM's
  south edge and partly in its pin channel, so the path crosses the
  785 um wide macro three times, and the `fail` register stands about
  610 um north of the tree; four of the path's nets carry 0.21 to
  0.41 pF each. The free rows below the column drew that part of the
  tree, and later r31's clock round buffers too. The current flow has no
  rows there; at run r32's global route every collar path reads
  +2.57 ns or more in the flow's estimate (r31: +0.43 ns for frame
  buffer 0), and r32's worst paths there are the channelizer's, down to
  -0.122 ns, each with two or three hold delay cells of the clock tree
  stage on it, which the last round trims where hold allows. r32's chip
  sign-off read setup +0.474 ns on its final layout.
- Flat setup +0.043 ns at func slow (`u_channelizer.stage3_i[0]` to
  `comb1_i[24]`), floor +0.173 ns. The flat check times with the kit's
  standard-cell Liberty, 0.206 ns slower on this path than the flow's
  copy that sign-off reads, and the path ends in a `dlygate4sd3_1` from
  the hold repair before routing: on r31's routed chip it takes 0.664 ns
  at the slow corner while the register's hold at the fast corner is
  +0.415 ns with it. The current flow's last round trims such cells. On
  r31's database after repair round 2, where this path read +0.478 ns
  on the kit's Liberty, its step made the 9 delay cells on paths under
  0.45 ns faster without rerouting (those paths from +0.195 to +0.426 ns
  to +0.68 to +1.52 ns) and kept every path through them at least
  0.12 ns over hold.
- Output port hold +1.058 / +0.929 / +0.936 ns (slow, typical, fast),
  under release 1.0's +1.134 / +1.006 / +1.064 ns. On run r31 the clock
  tree stage gave no port a hold delay cell, so the port round had no
  cell to size, and after repair round 1 ten ports read +1.005 to
  +1.027 ns of fast hold while their slow setup had 0.35 ns or more to
  spare. On that database the current flow's port round timing puts all
  18 ports on or over all six floors (worst slow setup +3.310, fast hold
  +1.068 ns). On run r32 the clock tree stage gave 17 ports a delay cell,
  and the port round's own timing put every port over all six floors,
  the least margin +0.027 ns; r32's chip sign-off read +3.350 /
  +1.460, +4.019 / +1.170 and +4.341 / +1.094 ns.
- `corr` utilization 49.45%, 0.45 points over the band of 46% +- 3, from
  the 881 delay cells of its last hold round at 0.215 ns of margin. The
  current flow repairs to 0.2 ns: r31's `corr` reads 48.94% and meets
  every floor.
- The chip's `--release` run and both antenna probes were not run on
  r27, and its `make signoff` ran in three starts in one folder. From an
  empty folder the current flow takes about 8.5 hours in one start,
  longer than the sessions that build it: `corr` to its views 1 h
  36 min, the chip to its first detailed route 1 h 39 min, the chip's
  routed repair rounds and GDS about 3 h, then the chip's sign-off (about
  an hour) and the own checks (runs r32 and r33). No start of it has run
  to its end yet; fewer or shorter rounds are not built.

Every layout change is a stage of `make`; no ECO script or metal patch
is kept outside the flow. Dynamic supply drop is not analysed; sign-off's
drop is static. Mutant survivors and what the benches do not cover are
listed in the verification notes.

| target | limit | release 1.1 (r24) | run r27 | state on r27 |
|---|---|---|---|---|
| sign-off, both levels | SIGNOFF PASS, `--record` and `--release` | PASS, recorded, and PASS with `--release` at both levels | SIGNOFF PASS at both levels, recorded, under the configurations of then; `corr` PASS with `--release`; chip `--release` not run | chip open: its setup misses the goal that its configuration now holds |
| `make signoff` from a clean checkout | passes in one start | passed (13,384 s) at 71bf337 | every step passed then, in three starts in one folder; `ring-drc` was not yet a step | open |
| decision latency, cycles per sample period (bench) | at most 38; 213 | 36; 200 | 36; 200 | met |
| total power with `corr` (sign-off's `power_mw`) | at most 140 mW | 125.59 mW (`corr` 72.10) | 125.81 mW (`corr` 73.13) | met |
| clock network power, `corr` / chip | at most half of 1.0's (11.61 / 17.87 mW) | 8.20 mW, 645 cells / 11.09 mW, 1,396 cells | 8.283 mW, 647 cells / 10.422 mW, 1,380 cells | met |
| core clock, `corr`: functional setup, reset recovery, hold | +0.90, +0.90, +0.183 ns, every mode and corner | +1.039, +3.088, +0.195 ns | +0.950, +2.987, +0.206 ns | met |
| core clock, chip: setup, hold | +0.279, +0.083 ns, every mode and corner | +0.417, +0.092 ns | +0.239, +0.101 ns | setup missed by 40 ps |
| flat timing across both levels: setup, hold | +0.173, +0.072 ns, every mode and corner | +0.328, +0.067 (typical) ns | +0.043, +0.086 ns | setup missed by 130 ps |
| output port `out_*` setup / hold, slow | at least 1.0's (+3.310 / +1.134 ns) | +3.326 / +1.369 ns | +3.350 / +1.058 ns | hold missed by 76 ps |
| output port setup / hold, typical | at least 1.0's (+3.953 / +1.006 ns) | +4.008 / +1.126 ns | +4.012 / +0.929 ns | hold missed by 77 ps |
| output port setup / hold, fast | at least 1.0's (+4.213 / +1.064 ns) | +4.333 / +1.068 ns | +4.327 / +0.936 ns | hold missed by 128 ps |
| electrical, both levels | slew, capacitance, fanout limits | every pin within its limits | every pin within its limits (sign-off) | met |
| clock slew | 150 ps at registers, typical corner | met | met (clock report passed) | met |
| SRAM read and write path slack | at least 0.3 ns | 0.328 ns | at least 0.3 ns (check passed; figure not kept) | met |
| memory BIST on the final netlists | at most 12,000 cycles, planted faults found | 10,267 cycles; maps 0x0008 and 0x0200 | 10,267 cycles; maps 0x0008 and 0x0200 | met |
| scan chains and scan capture | 8 chains within 5%; unloaded bits as the pre-scan netlist | 1,347 to 1,348 flops; patterns match | 1,351 to 1,352 flops; patterns match | met |
| four-state reset | no control output unknown | met | met | met |
| core utilization without fill and decap | 46%, within 3 points | `corr` 48.56%, chip L 47.62% | `corr` 49.45% (final database); chip L not recorded (the check then read placement) | `corr` 0.45 points over |
| static IR drop | 3% (chip 2%, `corr` 1%) | VDD 1.244% + 0.043%, VSS 0.641% + 0.041% | VDD 1.253% + 0.037%, VSS 0.644% + 0.041% | met |
| supply pad current | each pad within its DC limit | worst 37.0% | worst 37.1% | met |
| decoupling | decaps placed, DRC clean | `corr` 39,947 (1.164 nF), chip 54,847 (1.637 nF) | `corr` 39,915 (1.158 nF); DRC 0 | met |
| antenna ratio, strict reading of the kit's deck | none over 200 | none | not run | open |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 0 violations | 0 violations | met |
| DRC and LVS (sign-off's decks) | no marker | 0, LVS pass at both levels | 0, LVS pass at both levels | met |
| pad ring by the kit's main and maximal decks (`make ring-drc`) | no marker | faults as r27's (ring of the same code) | not run on r27's GDS (lost); its floorplan code's ring marks 27 rules | open |
| wire length, `corr` / chip | reported | 1.905 / 2.592 m | 1.935 / 2.516 m | reported |

The run records give every figure with its report and the slack per mode
and corner. The integration notes, the BIST and scan description, the
specification's layout figures and the hand-off views give run r26's
figures (the layout before r27 with the same RTL), since the reports of
r27 that they need were lost with its build folder.

## Tools

The flow needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`. Sign-off
is the `signoff` command, which must be installed on the machine; the
project configures it in `signoff/` and does not contain it.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the `corr` flow through global placement with the floorplan check,
and `signoff run --early` on both levels. Other targets:

| target | what it does |
|---|---|
| `make corr-place`, `make rangiroa-place` | a level through detailed placement, each stage saved as `build/LEVEL/STAGE.odb` |
| `make check-floorplan` | utilization, keep-outs, pin sides, orientation, chains and layers of both levels' final databases (`FLOORPLAN_STAGE` names another stage) |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks (flat timing and slack floors against release 1.1's, SRAM slack, clock report and clock power, TopMetal2 spacing, the pad ring by the kit's decks, pad current, IR split, scan, reset and BIST simulations on the final netlists) |
| `make views` | both levels' hand-off views into `build/handoff/` with a manifest (sha256 and run); `CHIP_RUN` and `CORR_RUN` name the runs |
| `make flat-timing`, `make slack-floors`, `make sram-slack`, `make tm2-spacing`, `make pad-current`, `make ir-split`, `make clock-report`, `make clock-power` | one own check each |
| `make ring-drc` | the kit's main and maximal DRC decks on the pad ring, cut out of the chip's GDS (`RING_GDS` names another layout); about 15 minutes on 2 x 4 threads |
| `make antenna-kit`, `make antenna-strict` | antenna probes on the chip's GDS, outside `make signoff`: the kit's antenna deck, and a stricter reading of it (`ANTENNA_GDS`, `ANTENNA_TOP` name another layout); about 35 minutes each on 4 threads |
| `make clean-flow` | removes the flow's databases |

`build/` may be a link to a cache folder. A stage reruns only when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `corr_coeff_pkg.sv` is generated by `scripts/gen_pattern.py` |
| `model/` | Python reference model of the datapath |
| `tb/`, `tests/cases/` | benches and their generated vectors (`scripts/gen_vectors.py`, `scripts/gen_chip_cases.py`) |
| `constraints/` | SDC for `func`, `shift` and `bist` at both levels |
| `flow/` | the flow's Tcl and OpenDB Python stages |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, BIST and scan description, release notes, design review, verification notes |
| `runs/` | run table, run records and layout pictures |
