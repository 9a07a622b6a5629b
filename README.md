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

The picture is the routed chip of run r26: `corr` at the top left, the
eight frame buffers in a column below it and beside the ADC notch at the
lower left, and the pad ring with its bond pads.

## Status

The last complete pair of layouts is that of run r26, built for two RTL
mends (commit d5985d6): each detection slot takes K and its channel's
enable once, so a `THRESH` or `CHAN_EN` write inside a slot no longer
starts a false track on noise, and each spectrum window carries its own
shift, so a `SPEC_WINDOW` write just after a window end no longer divides
that window by the new size. Each mend has a bench run that fails before
it (`corr` run flip, chip run specwindow). Both levels were laid out with
the flow of release 1.1, `corr` holding its release 1.1 outline (commit
4d76c03), and signed off with the benches of commit 3bbe27b. The chip's
figures below are from run r26.

Run r27 lays out both levels again, from a clean clone at d69585a, with
the routed repair of commits ba802b6 and d69585a, which in trials on r26's routed databases met the
floors that r26 missed. Its `corr` is finished: SIGNOFF PASS, recorded in
`runs/signoff.csv` (the `corr` rows are r27's, the chip rows r26's), and
PASS with `--release`, with setup +0.950, recovery +2.987 and hold
+0.206 ns. Its chip is not finished at this commit: the chip's first
routed repair round twice ended with shorts to the SRAM grid's straps
(run record), and commit eaec6ac adds a fallback reroute in a session of
its own, which finished that round with 0 violations in the third start
of the make run. Run r27's chip is SIGNOFF PASS and recorded (setup
+0.239, hold +0.101 ns, power 125.81 mW; run record): it meets the hold
floor and release 1.0's output port setup, and misses the chip setup
floor (+0.279) and release 1.0's output port hold at every corner. The
make run ended with `make signoff: every step passed` (three starts in
one folder); flat timing reads setup +0.043 ns (floor +0.173, missed) and
hold +0.086 ns (floor +0.072, met). Its `--release` run and antenna
probes have not run, and the r27 column of the table below still lacks
its chip figures (they are in the run record). The `corr` figures of the r27 column are from
`corr`'s own sign-off and floorplan check; no flat, chip or own check has
been run on them.

Closed: both levels of run r26 are SIGNOFF PASS and recorded, and `corr`
is PASS with `--release`. The final-netlist benches (BIST, scan shift and
capture, four-state reset) and every own check pass on r26, and its make
run ended with `make signoff: every step passed` in two starts in one
folder. Run r27's
`corr` meets every sign-off floor of release 1.1, hold included.

Open: the release 1.1 floors on the chip's setup and hold, flat setup and
hold and output port setup at the slow and typical corners are missed by
run r26 and not yet measured on a run r27 chip; r27's `corr` is 0.45
points over the utilization band (list below). No layout after release
1.1 is stated as a release. Release 1.1 (run r24, commit 71bf337) is the
last stated release, and it has the two RTL faults. The chip's
`--release` run of r26 was started beside its recording run, compared
its figures with release 1.1's record, failed on that comparison alone
and was not repeated. No ECO script or metal patch is kept outside the
flow: every layout change is a stage of `make`.

| target | limit | release 1.1 (r24) | run r26 | run r27 | state |
|---|---|---|---|---|---|
| sign-off, both levels | SIGNOFF PASS, `--record` and `--release` | PASS, recorded, and PASS with `--release` at both levels | SIGNOFF PASS at both levels, recorded; `--release` PASS at `corr`, at the chip failed on the comparison with release 1.1's record only | `corr` SIGNOFF PASS, recorded, and PASS with `--release`; chip not finished | chip `--release` open; r27 chip open |
| `make signoff` from a clean checkout | passes | passed (13,384 s) at 71bf337 | passed, but in two starts in one folder | not finished (three starts in one folder) | open |
| decision latency, cycles per sample period (bench) | at most 38; 213 | 36; 200 | 36; 200 | 36; 200 | met |
| total power with `corr` (sign-off's `power_mw`) | at most 140 mW | 125.59 mW (`corr` 72.10, chip's own 53.49) | 125.00 mW (`corr` 72.36, chip's own 52.64) | `corr` 73.13 mW; chip not finished | met |
| clock network power, `corr` | at most half of 1.0's (11.61 mW) | 8.20 mW, 645 cells | 8.27 mW, 647 cells | 8.28 mW | met |
| clock network power, chip | at most half of 1.0's (17.87 mW) | 11.09 mW, 1,396 cells | 10.39 mW, 1,374 cells | chip not finished | met |
| registers' clock pins, `corr` / chip | reported | 16.86 / 20.47 mW | 16.99 / 20.52 mW | not read | reported |
| hold cells, `corr` / chip | reported | 2,079 (1.09 mW) / 1,967 (0.47 mW) | 2,127 (1.08 mW) / 1,849 (0.40 mW) | `corr` 3,008; chip not finished | reported |
| core clock, `corr`: functional setup, reset recovery, hold | +0.90, +0.90, +0.183 ns, every mode and corner | +1.039, +3.088, +0.195 ns | +0.919, +2.985, +0.171 ns | +0.950, +2.987, +0.206 ns | met in r27 (r26 missed hold by 12 ps) |
| core clock, chip: setup, hold | +0.279, +0.083 ns, every mode and corner | +0.417, +0.092 ns | +0.242, +0.082 ns | chip not finished | both missed (37 ps, 1 ps) |
| flat timing across both levels: setup, hold | +0.173, +0.072 ns, every mode and corner | +0.328, +0.067 (typical), +0.068 (fast) ns | +0.160, +0.064 (fast) ns | chip not finished | setup missed by 13 ps, hold by 8 ps |
| output port `out_*` setup / hold, slow | at least 1.0's (+3.310 / +1.134 ns) | +3.326 / +1.369 ns | +3.183 / +1.505 ns | chip not finished | setup missed by 127 ps |
| output port setup / hold, typical | at least 1.0's (+3.953 / +1.006 ns) | +4.008 / +1.126 ns | +3.944 / +1.195 ns | chip not finished | setup missed by 9 ps |
| output port setup / hold, fast | at least 1.0's (+4.213 / +1.064 ns) | +4.333 / +1.068 ns | +4.320 / +1.086 ns | chip not finished | met |
| `clk` insertion delay, slow p1 to p99 (latest sink) | reported | 2.721 to 3.610 ns (9.097) | 2.741 to 3.585 ns (9.152, the `out_clk` divider on the falling edge) | chip not finished | reported |
| electrical, both levels | slew, capacitance, fanout limits | every pin within its limits | every pin within its limits | `corr` every pin within its limits; chip not finished | met |
| clock slew | 150 ps at registers, typical corner | met | met (worst register 0.137 ns) | chip not finished | met |
| SRAM read and write path slack | at least 0.3 ns | 0.328 ns | 0.735 ns (a read of frame buffer 1); writes 0.880 ns, BIST writes 0.946 ns | chip not finished | met |
| memory BIST on the final netlists | at most 12,000 cycles, planted faults found | 10,267 cycles; maps 0x0008 and 0x0200 | 10,267 cycles; maps 0x0008 and 0x0200 | chip not finished | met |
| scan chains and scan capture | 8 chains within 5%; unloaded bits as the pre-scan netlist | 1,347 to 1,348 flops; patterns match | 1,351 to 1,352 flops; patterns match | chip not finished | met |
| four-state reset | no control output unknown | met | met | chip not finished | met |
| core utilization without fill and decap | 46%, within 3 points | `corr` 48.56%, chip L 47.62% | `corr` 48.71%, chip L 47.58% | `corr` 49.45%; chip not finished | met in r26; r27 `corr` 0.45 points over |
| static IR drop | 3% (chip 2%, `corr` 1%) | VDD 1.244% + 0.043%, VSS 0.641% + 0.041% | VDD 1.242% + 0.037%, VSS 0.640% + 0.041% | `corr` 0.041%; chip not finished | met |
| supply pad current | each pad within its DC limit | worst 37.0% | worst 36.8% | chip not finished | met |
| decoupling | decaps placed, DRC clean | `corr` 39,947 (1.164 nF), chip 54,847 (1.637 nF) at global route | `corr` 39,915 (1.158 nF), chip 54,815 (1.645 nF) in the final databases; DRC 0 | `corr` 39,915 (1.158 nF); chip not finished | met |
| antenna ratio, strict reading of the kit's deck | none over 200 | none | not run on r26's GDS | not run | open |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 0 violations | 0 violations | chip not finished | met |
| DRC and LVS | no marker | 0, LVS pass at both levels | 0, LVS pass at both levels | `corr` 0, LVS pass; chip not finished | met |
| wire length, `corr` / chip | reported | 1.905 / 2.592 m | 1.922 / 2.462 m | `corr` 1.935 m; chip not finished | reported |

The run records `runs/r26-rtl-mend.rst` and `runs/r27-clean-make.rst`
give every figure with its report and the slack per mode and corner. The integration notes give power, pad
currents, IR drop, decoupling, clocks and output port timing of these
layouts.

Open:

- `corr` of run r27: final utilization 49.45%, 0.45 points over the band
  of 46% +- 3, from the 881 delay cells of its last hold round (margin
  0.215 ns); on its routed database 30 endpoints were under 0.19 ns, so
  a smaller margin would have met the hold floor with far fewer cells.
  Its power (73.13 mW) and clock network power (8.28 mW) are above run
  r26's (72.36, 8.27 mW) for the same reason, within their limits.
- Run r27's chip is not finished (above), so the r27 column has no chip
  figure, no flat timing and no own check.
- Run r26's chip setup +0.242 ns (floor +0.279) at the slow corner, inside frame
  buffer 0's BIST collar (`expect_read[1]` to `fail`), where single-drive
  cells drive 95 to 177 fF of wire; chip hold +0.082 ns (floor +0.083).
- Run r26's output port setup at the slow and typical corners, 127 and 9 ps under
  release 1.0's figures; the port round's own timing read every port
  above the floors by at least 21 ps.
- Run r26's flat timing: setup +0.160 ns (floor +0.173) on the same collar path as the chip's setup, and hold +0.064 ns at the fast corner (floor +0.072) from the frame streamer's `stage_data[11]` into `out_data[11]`.
- The strict and the kit's antenna probes were not run on r26's GDS (about
  35 minutes each); release 1.1's GDS had no gate over the limit.
- Dynamic supply drop is not analysed; sign-off's drop is static.
- Mutant survivors and what the benches do not cover are listed in the
  verification notes.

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
| `make check-floorplan` | utilization, keep-outs, pin sides, orientation, chains and layers of both placed levels |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks (flat timing, SRAM slack, TopMetal2 spacing, pad current, IR split, scan and reset simulations on the final netlists) |
| `make views` | both levels' hand-off views into `build/handoff/` with a manifest (sha256 and run); `CHIP_RUN` and `CORR_RUN` name the runs |
| `make flat-timing`, `make sram-slack`, `make tm2-spacing`, `make pad-current`, `make ir-split`, `make clock-report`, `make clock-power` | one own check each |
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
