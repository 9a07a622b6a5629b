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

<img src="runs/img/chip-small.png" alt="chip after placement" width="320">

The picture is the chip after placement (run r02): `corr` at the top left,
the frame buffers below it and beside the ADC notch at the lower left.

## Status

The partition `corr` is signed off: a full `signoff run` on commit 5200daf
gave SIGNOFF PASS, with every check passed, and a third run on the
partition rebuilt from commit 2c3c7b7 passed again, its figures within 2%
of the recorded ones (run r03). The chip `rangiroa`
is placed at the real clock around the routed `corr`. Its clock tree stage
finishes but leaves setup and hold misses (run r04), and its routing, GDS and full sign-off run
are not done, so the chip is not signed off. RTL freeze has not been
declared. Chip placement figures are from commit 399a7f3 (run r02) and the
clock tree attempts from commit 2c3c7b7 (run r04); the bench figures hold
on all three commits.

| target | limit | measured | where | state |
|---|---|---|---|---|
| core clock, slow corner, `corr` | 7.5117 ns | setup +0.288 ns, hold +0.014 ns, every mode and corner | sign-off (r03) | met |
| core clock, slow corner, chip | 7.5117 ns | core clock +0.27 ns | placement, ideal clocks (r02) | open: not routed |
| output port `out_*` | 6.8 ns max, -1.5 ns min | +3.79 ns setup, +0.167 ns hold with propagated clocks (-0.90 ns ideal) | clock tree database (r04) | open: not routed |
| SRAM read path slack | at least 0.3 ns | 1.535 ns | placement (r01, r02) | open: own check on the routed layout not written |
| correlator cycles per sample period | at most 213 | 200 | `corr` bench | met |
| correlator decision latency | at most 38 cycles | 36 | `corr` bench | met |
| BIST time from reset release | at most 12,000 cycles | 10,267 | chip bench | met |
| core utilization | 46% | `corr` 45.8% at placement, chip L 45.0% | placement (r01, r02) | open: outline not frozen |
| scan chains | 8, lengths within 5% | 1,257 to 1,259 flops, shift simulation passes | placement (r02) | open: final netlist |
| cells | 32,000 planned | 22,852 `corr` and 18,106 chip at synthesis | first synthesis | above plan, sizes corrected |
| static IR drop | 3% per rail (2% chip, 1% `corr`) | `corr` 0.07% fed at its pins | sign-off (r03) | open at the chip |
| DRC and LVS | no marker | `corr` 0 markers, LVS pass | sign-off (r03) | open at the chip |
| sign-off | SIGNOFF PASS at both levels | `corr` PASS; chip lock, design, bench, coverage and mutants pass | `signoff run` | open at the chip |

Open work, in order: the chip's clock tree (the generated output clocks
must be repaired one corner at a time, and the core reset's release path
misses setup by 0.51 ns), routing and GDS with seal ring and fill, the chip's full `signoff run`, the
project's own scripts on the final layout (flat timing, SRAM path slack,
clock slew, TopMetal2 spacing, supply pad current, and the scan and reset
simulations on the final netlist), then RTL freeze with the outline stated.
Mutant survivors, a weaker second mutant draw at the chip and what the
benches do not cover are listed in the verification notes.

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
| `doc/` | specification, interface, integration notes, design review, verification notes |
| `runs/` | run table, run records and layout pictures |
