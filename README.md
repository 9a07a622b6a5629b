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

The picture is the routed chip of run r26 (the RTL of the current layouts,
an earlier routed repair): `corr` at the top left, the eight frame buffers
in a column below it and beside the ADC notch at the lower left, and the
pad ring with its bond pads. No picture was made of run r27's GDS.

## Status

Release 1.1 (run r24, commit 71bf337) is the last stated release. Its RTL
has two faults that commit d5985d6 mends: each detection slot takes K and
its channel's enable once, so a `THRESH` or `CHAN_EN` write inside a slot
no longer starts a false track on noise, and each spectrum window carries
its own shift, so a `SPEC_WINDOW` write just after a window end no longer
divides that window by the new size. The `corr` bench's run flip and the
chip bench's run specwindow fail before the mends and pass after them.

The last finished layout pair of the mended RTL is run r27: flow of
commit eaec6ac, made by `make signoff SIGNOFF_ARGS=--record` (run record
`runs/r27-clean-make.rst`) and recorded in `runs/signoff.csv` at commit
383aff6. The figures below are r27's unless a row names another run.

Closed on r27: both levels SIGNOFF PASS and recorded, `corr` PASS with
`--release`; the final-netlist benches (BIST, scan shift and capture,
four-state reset) and every own check pass; `corr` meets its release 1.1
setup, recovery and hold floors; the chip meets its hold floor and
release 1.0's output port setup at every corner; flat hold meets its
floor.

Open on r27 (not a release; the rows also stand in `signoff/pending`):

- Pad ring DRC. The pad rings of every layout up to run r30, releases
  1.0 and 1.1 included, have gaps of less than 1 um between their cells,
  and the last filler of the west and east sides overlaps the north-west
  corner by 1.165 um and the north-east one by 0.365 um. The kit's pad
  cells join their wells, implants and supply buses only by abutment, so
  the kit's main and maximal decks mark
  M1.f, M3.b to M5.b, TM1.b, TM2.b, Act.b, pSD.b, NW.b, NW.b1, NBL.c,
  NBL.d, Cnt.b, Cnt.b1, CntB.a to CntB.b2 and M1.c1 there. Sign-off's DRC
  takes the kit's pad cells as black boxes and passed these layouts, so
  the own check `make ring-drc` runs both decks on the ring. The flow of
  commit c1e13fc puts every side on whole 1 um I/O sites (die 3078.00 x
  3076.00 um) and stops the floorplan on any gap or overlap. On run
  r31's chip of that flow, streamed at its power grid stage and after
  its first detailed route with the flow's stream, seal ring and fill,
  the check finds no marker of a gap or a corner (run record
  `runs/r31-pad-ring.rst`). Two misses stay: the bond pads break the
  kit's recommended pad rules (Pad.fR 988, Pad.d1R 91 and Pad.kR 576
  markers), which need a bond pad of the project's own, and the kit's
  30 mA output pad cell has Metal1 pin shapes off the 5 nm grid
  (metal1_pin_Offgrid, 24 markers in its clamp sub-cells), which the
  project does not edit. No chip of that flow has reached its final GDS
  yet.
- Chip setup +0.239 ns at func slow, floor +0.279 ns. r27's worst path
  was not read before its build folder was lost. On run r30's routed
  chip the worst path is frame buffer 0's BIST collar (`expect_read[1]`
  to `fail`), where three single-stage drivers each carry 0.31 to
  0.33 pF of wire to the compare gates along the SRAM's data pins, as in
  run r26; the repair (buffering those nets before routing) is not built.
- Flat setup +0.043 ns at func slow (`u_channelizer.stage3_i[0]` to
  `comb1_i[24]`), floor +0.173 ns. The path lies in the chip level, whose
  own sign-off reads +0.239 ns at worst. The flat check times with the
  kit's standard-cell Liberty, sign-off with the flow's copy of it, and
  on long paths the kit's cell delays are 2 to 8% larger: on run r30's
  routed chip the same channelizer path reads 0.206 ns less on the kit's
  Liberty (run record `runs/r30-clean-make.rst`). The chip's setup
  repair on the kit's Liberty must hold these paths over +0.173 ns.
- Output port hold +1.058 / +0.929 / +0.936 ns (slow, typical, fast),
  under release 1.0's +1.134 / +1.006 / +1.064 ns. The port window (setup
  plus hold, worst port of each) is narrower than release 1.0's at every
  corner; the paths were not read, since no later chip reached its port
  round.
- `corr` utilization 49.45%, 0.45 points over the band of 46% +- 3, from
  the 881 delay cells of its last hold round (margin 0.215 ns). Commit
  3a0d588 sets the margin to 0.2 ns; run r29 built that `corr` at 48.94%
  with hold +0.188 ns, and its chip did not finish (run record
  `runs/r29-clean-make.rst`).
- The chip's `--release` run and both antenna probes were not run on
  r27.
- `make signoff` of r27 passed in three starts in one folder, not one.

Run r30 builds both levels by `make signoff SIGNOFF_ARGS=--record` from
an empty folder in a clean clone at commit 0d3d66b (`corr`'s 0.2 ns hold
margin; the chip's hold rounds keep 0.3 ns of setup). Its `corr` is SIGNOFF
PASS, recorded in the run's clone, and PASS with `--release`, and meets
every `corr` floor of release 1.1: setup +0.929, recovery +2.985, hold
+0.188 ns, utilization 48.94%. Its chip did not finish: each detailed
route of the chip's routed repair took about 15 minutes on 8 threads,
and it was stopped in repair round 2, since it could not reach sign-off
before the session's end (run record
`runs/r30-clean-make.rst`). So `runs/signoff.csv` and the table below
hold run r27, and r30's `corr` is not part of a finished pair.

Run r31 builds the flow of commit c1e13fc (the pad ring on whole I/O
sites) by the same target from an empty folder. Its `corr` is SIGNOFF
PASS with the figures of run r30, recorded in the run's clone. Its chip,
on 12 threads (commit 7365179), reached its first detailed route with
0 violations at 07:54 UTC, 1 h 42 min after its synthesis began, and was
in its routed repair when these figures were written; it has no sign-off
yet, so the table below stays on run r27.

No ECO script or metal patch is kept outside the flow: every layout
change is a stage of `make`. Dynamic supply drop is not analysed;
sign-off's drop is static. Mutant survivors and what the benches do not
cover are listed in the verification notes.

| target | limit | release 1.1 (r24) | run r27 | state on r27 |
|---|---|---|---|---|
| sign-off, both levels | SIGNOFF PASS, `--record` and `--release` | PASS, recorded, and PASS with `--release` at both levels | SIGNOFF PASS at both levels, recorded; `corr` PASS with `--release`; chip `--release` not run | chip `--release` open |
| `make signoff` from a clean checkout | passes in one start | passed (13,384 s) at 71bf337 | every step passed, in three starts in one folder | open |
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
| pad ring by the kit's main and maximal decks (`make ring-drc`) | no marker | not run; the ring has the gaps below | not run; the ring has gaps under 1 um and the corner overlaps (rules in the open list) | open; run r31's ring (flow of c1e13fc, power grid stage and first detailed route): no gap or corner marker, bond pad rules Pad.fR 988, Pad.d1R 91, Pad.kR 576 and the kit's metal1_pin_Offgrid 24 |
| wire length, `corr` / chip | reported | 1.905 / 2.592 m | 1.935 / 2.516 m | reported |

The run records give every figure with its report and the slack per mode
and corner. The integration notes, the BIST and scan description and the
specification's layout figures give release 1.1's and run r26's figures,
and the hand-off views were last written for run r26: the reports of
run r27 that they need were lost with its build folder.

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
