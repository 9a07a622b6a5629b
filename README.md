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

The picture is the routed chip of release 1.1 (run r24): `corr` at the top
left, the eight frame buffers in a column below it and beside the ADC notch
at the lower left, and the pad ring with its bond pads.

## Status

Release 1.1 (clock trees and power, reset distribution, decoupling and
antenna protection) is the current release, stated in the release notes.
Its layouts are those of run r24: `make signoff SIGNOFF_ARGS=--record`
once, without restarts, from an empty build folder in a clean clone at
commit 71bf337, which ended after 13,384 s with `make signoff: every step
passed` and exit status 0. Both levels are SIGNOFF PASS and recorded in
`runs/signoff.csv`, and `--release` runs on the same layouts pass at both
levels. Every own check passes. Every figure below is from run r24 at
commit 71bf337 unless it names another run. Of the commits after
71bf337, ea4ef97 adds two hold rounds to the chip's routed repair (not
in this release; see Open below) and the others change only documents and
run records. Release 1.0 (run r16, commit
7053cd9) and release 1.0.1 (documents, commit 6248c1a) are in the release
notes.

Closed in release 1.1: every target of the table but one. Open: flat hold across both levels, +0.067 ns at the typical corner and +0.068 ns at the fast one against the floor of +0.072 ns, on one path into an `out_div` register (below); no check fails on it.

| target | limit | release 1.0 (r16) | release 1.1 (r24) | state |
|---|---|---|---|---|
| sign-off, both levels | SIGNOFF PASS, `--record` and `--release` | PASS | PASS, recorded, and PASS with `--release` at both levels | met |
| `make signoff` from a clean checkout | passes | passed (10,546 s) | passed (13,384 s) | met |
| total power with `corr` (sign-off's `power_mw`) | at most 140 mW | 166.06 mW | 125.59 mW (`corr` 72.10, chip's own 53.49) | met |
| clock network power, `corr` | at most half of 1.0's (11.61 mW) | 23.22 mW, 913 cells | 8.20 mW, 645 cells | met |
| clock network power, chip | at most half of 1.0's (17.87 mW) | 35.75 mW, 2,222 cells | 11.09 mW, 1,396 cells | met |
| registers' clock pins, `corr` / chip | reported | 17.25 / 20.95 mW | 16.86 / 20.47 mW | reported |
| hold cells, `corr` / chip | reported | 2,297 (1.27 mW) / 1,791 (0.38 mW) | 2,079 (1.09 mW) / 1,967 (0.47 mW) | reported |
| core clock, `corr`: functional setup, reset recovery, hold | +0.90, +0.90, +0.183 ns, every mode and corner | +0.963, +0.513, +0.183 ns | +1.039, +3.088, +0.195 ns | met |
| core clock, chip: setup, hold | +0.279, +0.083 ns, every mode and corner | +0.279, +0.083 ns | +0.417, +0.092 ns | met |
| flat timing across both levels: setup, hold | +0.173, +0.072 ns, every mode and corner | +0.173, +0.072 ns | +0.328, +0.067 (typical), +0.068 (fast) ns | hold missed by 5 ps; listed |
| output port `out_*` setup / hold, slow | at least 1.0's | +3.310 / +1.134 ns | +3.326 / +1.369 ns | met |
| output port setup / hold, typical | at least 1.0's | +3.953 / +1.006 ns | +4.008 / +1.126 ns | met |
| output port setup / hold, fast | at least 1.0's | +4.213 / +1.064 ns | +4.333 / +1.068 ns | met |
| `clk` insertion delay, slow p1 to p99 (latest sink) | reported | 3.266 to 4.367 ns (9.243) | 2.721 to 3.610 ns (9.097, the `out_clk` divider on the falling edge) | reported |
| skew across the `corr` boundary, slow | reported per corner | not reported | setup paths -0.66 to -0.50 ns, hold paths -0.02 to +0.14 ns (clock report, every corner) | reported |
| electrical, both levels | slew, capacitance, fanout limits | met | every pin within its limits | met |
| clock slew | 150 ps at registers, typical corner | met | met | met |
| SRAM read and write path slack | at least 0.3 ns | 0.839 ns | 0.328 ns (a BIST write of frame buffer 0); writes 0.704 ns, reads 0.934 ns | met |
| memory BIST on the final netlists | at most 12,000 cycles, planted faults found | 10,267 cycles | 10,267 cycles; maps 0x0008 and 0x0200 | met |
| scan chains and scan capture | 8 chains within 5%; unloaded bits as the pre-scan netlist | 1,347 to 1,348 flops | 1,347 to 1,348 flops; 8 patterns, and 2 each with slow and fast SDF, match | met |
| four-state reset | no control output unknown | met | met | met |
| core utilization without fill and decap | 46%, within 3 points | `corr` 49.82%, chip L 48.76% | `corr` 48.56%, chip L 47.62% | met |
| static IR drop | 3% (chip 2%, `corr` 1%) | VDD 1.620% + 0.048% | VDD 1.244% + 0.043%, VSS 0.641% + 0.041% | met |
| supply pad current | each pad within its DC limit | worst 49.4% | worst 37.0% | met |
| decoupling | decaps placed, DRC clean, set against the charge per cycle | none | `corr` 39,947 (1.164 nF), chip 54,847 (1.637 nF); DRC 0 | met |
| antenna ratio, strict reading of the kit's deck | none over 200 | 9 inputs at 200.2 to 236.3 | none (kit's deck as it is: none) | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 0 violations | 0 violations | met |
| DRC and LVS | no marker | 0, LVS pass | 0, LVS pass at both levels | met |
| wire length, `corr` / chip | reported | 1.892 / 2.532 m | 1.905 / 2.592 m | reported |

The run record `runs/r24-clean-make.rst` gives every figure with its
report, slack per mode and corner, and the comparison with release 1.0;
the integration notes give power, pad currents, IR drop, decoupling,
clocks and output port timing of these layouts.

Open in release 1.1:

- Flat hold: the scan input of the frame streamer's `out_data[14]`,
  launched by `clk` and captured by `out_div`, reads +0.067 ns (typical)
  and +0.068 ns (fast) in the project's flat check, on the kit's Liberty;
  sign-off reads +0.108 ns on its own. The routed repair never timed it:
  with two corners loaded in one session the flow's timer times no path
  that `out_div` captures. Commit ea4ef97, after the release, adds repair rounds on the kit's
  Liberty at the fast and typical corners alone. Run r25, `make signoff`
  from an empty folder at ea4ef97, took `corr` through sign-off (recorded)
  and `--release` (both PASS) and the chip through GDS, each new round one
  hold buffer and routed clean; it was stopped during the chip's sign-off
  at landing, so HEAD's `make signoff` is not yet shown passing. The row stands in
  `signoff/pending`.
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
