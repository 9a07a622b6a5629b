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

The picture is the routed chip of run r14, the layout that runs r15 and
r16 build again: `corr` at the top left, the eight frame buffers in a
column below it and beside the ADC notch at the lower left, and the pad
ring with its bond pads.

## Status

Release 1.0 is signed off at both levels, and `make signoff` builds and
signs it off from committed files (run r16). Release 1.0.1 (documents
only) is stated at commit 6248c1a in the release notes. Release 1.1
(clock trees and power, reset distribution, decoupling and antenna
protection) is in progress and not released; its state is below the
release 1.0 figures.

The release 1.0 figures below are from run r16:
`make signoff SIGNOFF_ARGS=--record` run once, without restarts, in a
clean clone at commit 7053cd9 (flow of commit e3eab15, make target of
ad9dc57) with an empty build folder. It took 10,546 s and ended with
`make signoff: every step passed` and exit status 0: both sign-off runs,
both recorded, and every own check. Its layouts are those of runs r13
(`corr`) and r14 (chip): the final databases and netlists are
byte-identical to run r15's and the GDS files equal in geometry, since the
flow repeats exactly at its fixed thread count.

Closed for release 1.0: every target of the table below but one. Open:
the antenna ratios of 9 inputs by a stricter reading of the kit's antenna
deck (sign-off's check and the kit's deck pass); see Open work below the
table. The frame buffer placement fences, off in release 1.0, are no
longer in the flow (the specification's floorplan section gives why).

`corr`: SIGNOFF PASS, recorded with `--record` (setup +0.513 ns, hold
+0.183 ns, run r16), and a `--release` run on the same layout passes too
(runs r15 and r16). `runs/signoff.csv` now holds `corr`'s release 1.1
figures of run r22 (below), written by that run's `--record` and read by
its passing `--release` run; release 1.0's are in its history at commit
6248c1a. Its chip rows are still release 1.0's.

The chip `rangiroa`: SIGNOFF PASS, recorded with `--record` (setup +0.279
ns, hold +0.083 ns, DRC 0, LVS pass, IR 1.620% on VDD, run r16), and a
`--release` run on the same layout passes too (runs r15 and r16).

Every own check of `make signoff` passes on the r16 layouts, each run by
its own target: flat timing across both levels (setup +0.173 ns, hold
+0.072 ns), SRAM path slack (0.839 ns at worst), memory BIST and scan
capture on the final netlists, scan shift, four-state reset, floorplan and
chains, TopMetal2 spacing, supply pad current, IR split and the clock
report.

How the chip got there: run r13, the first `make signoff` from a clean
checkout without restarts (at edd99a7), failed on three items of the
chip's routed repair; commit e3eab15 adds a repair round for each, run r14
ran those rounds by hand on r13's routed database and signed the result
off, and runs r15 and r16 built the same layout by `make` alone (r16 at
the commit that fixes the target's verdict step).

RTL freeze is declared at commit 65062e6 with three changes since, each
with its reason in the specification. The outline is fixed (die
3078.24 x 3076.92 um, an L-shaped core of 4.921 mm2) and is a locked goal
of the chip's sign-off.

| target | limit | measured | where | state |
|---|---|---|---|---|
| core clock, `corr` | 7.5117 ns, every mode and corner | setup +0.513 ns, hold +0.183 ns | sign-off (r16) | met |
| core clock, chip | 7.5117 ns, every mode and corner | setup +0.279 ns, hold +0.083 ns | sign-off (r16) | met |
| output port `out_*` | 6.8 ns max, -1.5 ns min | met in every mode and corner | sign-off (r16) | met |
| electrical, both levels | slew, capacitance, fanout limits | every pin within its limits | sign-off (r16) | met |
| clock slew | 150 ps at registers, typical corner | within the limit at every register | sign-off (r16) | met |
| SRAM read and write path slack | at least 0.3 ns | reads 0.84 to 1.40 ns, writes 0.84 to 4.14 ns, BIST writes 1.64 to 3.45 ns, BIST compares 0.17 ns and more (at least 0) | own script, flat (r16) | met |
| flat timing across both levels | no negative slack | setup +0.173 ns (func slow), hold +0.072 ns (fast), every corner and mode | own script, flat (r16) | met |
| memory BIST on the final netlists | done, no fail, at most 12,000 cycles | 10,267 cycles; planted faults in frame buffer 3 and history bank 1 give BIST_MAP 0x0008 and 0x0200 | own script (r16) | met |
| scan capture on the final netlists | unloaded bits as the pre-scan netlist captures | 8 patterns at 20 MHz without delays and 2 each with the slow- and fast-corner SDF: no unloaded bit differs and none is unknown, 4,276 to 4,549 flops toggle a capture | own script (r16) | met |
| correlator cycles per sample period | at most 213 | 200 | `corr` bench | met |
| correlator decision latency | at most 38 cycles | 36 | `corr` bench | met |
| BIST time from reset release | at most 12,000 cycles | 10,267 | chip bench | met |
| core utilization | 46% | chip L 46.06%, `corr` 45.81% at placement | own script (r16) | met |
| scan chains | 8, lengths within 5% | 1,347 to 1,348 flops through both levels; shift simulation passes on the final netlists | own scripts (r16) | met |
| four-state reset | no control output unknown | passes on the final netlists | own script (r16) | met |
| static IR drop | 3% (chip 2%, `corr` 1%) | VDD 1.620% + 0.048%, VSS 1.027% + 0.041% | sign-off and own script (r16) | met |
| supply pad current | each pad within its DC limit | worst pad 49.4% of its limit | own script (r16) | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 0 violations | own script (r16) | met |
| DRC and LVS | no marker | 0 markers and LVS pass at both levels | sign-off (r16) | met |
| antenna ratio | 200 (kit's rule) | sign-off's antenna check and the kit's antenna deck: none over; a stricter reading of the deck: 9 inputs (18 transistor gates) at 200.2 to 236.3 | sign-off, own probe (r16) | open |
| sign-off | SIGNOFF PASS at both levels | PASS at both, also with `--release` | `signoff run` (r16) | met |
| `make signoff` from a clean checkout | passes | 10,546 s from an empty build folder in a clean clone at 7053cd9, every step passed, exit status 0 (at 053c185, run r15: every step passed, exit status 2 from a fault in the verdict step, fixed in ad9dc57) | make (r16) | met |

Open work in release 1.0: the antenna ratios of 9 inputs (18 transistor
gates) by a stricter reading of the kit's antenna deck (a diffusion
protects a gate only once the layers etched so far join them), 200.2 to
236.3 against 200: six behind SRAM input pins with long routed nets, three
standard-cell inputs. Sign-off's antenna check and the kit's deck as it is
find none. It stands in `signoff/pending`; release 1.1 adds the fix (run
r16 gives the gates). Mutant survivors and what the benches do not cover
are listed in the verification notes.

## Release 1.1 in progress

The flow now builds sized clock trees, a planned reset tree below each
reset root, decaps in half of the free sites before detailed routing,
diodes at SRAM inputs with long nets and an antenna margin in the router
(the specification's sections Clock and reset trees, Power grid and
Antenna protection). The frame buffer fence code is gone. `make
clock-power` measures the clock network on sign-off's power run, and the
clock report gives tree slews per mode and corner and the skew across the
partition boundary. Release 1.1 is not stated: no `make signoff` has yet
passed from an empty folder at one commit with these changes.

Run r22 is the latest `make signoff`: once, without restarts, from an empty
build folder in a clean clone at commit 91a97c7 (4 h 07 min). `corr` is
signed off, recorded and passes `--release`, with every release 1.1 floor
of `corr` met. The chip went through every stage and every own check
passed, but its sign-off failed on electrical: four SRAM data inputs in
frame buffers 0 and 5 at 0.79 to 0.92 ns of slew against 0.595 ns (slow),
at the ends of `buf_16` nets 420 to 630 um long, which the routed repair
skipped as already strong. The chip also misses two floors: setup +0.197
ns against +0.279 (one path, ending in two gates that the kit has in one
size only) and hold +0.081 ns against +0.083 (a removal check at the fast
corner; the last hold round repairs to 0.08 ns). Flat timing passes its
check (no negative slack) but is under the flat floors: setup +0.101,
hold +0.033 ns against +0.173 and +0.072, on the same two paths read with
the kit's Liberty. Power, clock network power, output ports, IR, pad
current and antenna targets are met on this layout.

Commits 2612ed9 and ab45477 add the fixes: a buffer beside each load pin
of a strong driver that is over the slew limit, a buffer behind each slow
single-size gate on a path under the setup margin, and (a2f9f80) hold
rounds at both corners to 0.09 ns and on the kit's Liberty to 0.08 ns.
Run r23 tried them on run r22's routed database (a hand-run finish, not a
make run): the electrical check passes (28 of 28 items) and setup rose to
+0.455 ns, but its first hold round loaded only the fast corner and put a
delay cell in front of the reset tree trunk, so reset recovery fell to
-0.002 ns; a2f9f80 replaces that round, and on the same database its
rounds routed clean with recovery +0.626 ns in the flow's timing. The
removal check into the frame streamer's `out_data[10]` stays at +0.081 ns
(+0.033 ns flat), which no round repaired: 2 ps under the chip's hold
floor and under the flat floor.

| figure | release 1.0 (r16) | release 1.1 target | now | run |
|---|---|---|---|---|
| `corr` sign-off | PASS | PASS, `--record`, `--release` | PASS, recorded, and PASS with `--release` | r22 |
| `corr` power | 87.67 mW | | 72.10 mW | r22 |
| `corr` clock network | 23.22 mW, 913 cells | at most 11.61 mW | 8.20 mW, 645 cells (registers' clock pins 16.86 mW, hold cells 2,079, 1.09 mW) | r22 |
| `corr` functional setup | +0.963 ns | at least +0.90 ns | +1.039 ns | r22 |
| `corr` reset recovery | +0.513 ns | at least +0.90 ns | +3.088 ns | r22 |
| `corr` hold | +0.183 ns | at least +0.183 ns | +0.195 ns | r22 |
| `corr` decaps, diodes | none | placed, DRC clean | 39,947 cells (1.164 nF), 613 SRAM diodes, DRC 0 | r22 |
| chip sign-off | PASS | PASS, `--record`, `--release` | FAIL on electrical only (4 SRAM data pins' slew); DRC 0, LVS, gate simulation, mutants, IR pass | r22 |
| chip power (with `corr`) | 166.06 mW | at most 140 mW | 125.59 mW (chip's own 53.49 mW) | r22 |
| chip clock network | 35.75 mW, 2,222 cells | at most 17.87 mW | 11.09 mW, 1,396 cells (registers' clock pins 20.47 mW, hold cells 1,944, 0.47 mW) | r22 |
| chip setup, hold | +0.279, +0.083 ns | at least those | +0.197 ns, +0.081 ns (missed; see above) | r22 |
| output port setup / hold | slow +3.310 / +1.134, typ +3.953 / +1.006, fast +4.213 / +1.064 ns | at least those | slow +3.326 / +1.379, typ +4.010 / +1.134, fast +4.331 / +1.067 ns | r22 |
| flat timing | +0.173, +0.072 ns | at least those | +0.101, +0.033 ns (missed; no negative slack) | r22 |
| `clk` insertion delay, slow p1 to p99 | 3.266 to 4.367 ns | | 2.721 to 3.619 ns | r22 |
| static IR, VDD (chip + `corr`) | 1.620% + 0.048% | 3% | 1.244% + 0.043% | r22 |
| worst supply pad | 49.4% of its limit | within the limit | 37.0% | r22 |
| chip decaps, SRAM diodes | none | placed, DRC clean | 54,847 cells (1.637 nF), 1,119 SRAM and 145 partition diodes, DRC 0 | r22 |
| antenna probes | strict reading: 9 inputs at 200.2 to 236.3 | none over 200 | none over the limit, strict reading and the kit's deck | r22 |
| `make signoff` from a clean checkout | passes | passes | ran through at 91a97c7, failed on the chip's sign-off | r22 |

Open for release 1.1: one `make signoff SIGNOFF_ARGS=--record` from an
empty build folder at a2f9f80 or later (about 4 h 15 min), `--release` at
both levels on its layouts, the views, the integration notes' figures for
the new layouts and release notes 1.1. The chip's hold floor and the flat
hold floor are open on the removal path above (the frame streamer's
output registers' reset, which the repair can only delay at the reset
tree's trunk). The run records r21 to r23 give the details. The hand-off
documents describe release 1.0.1's layouts.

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
