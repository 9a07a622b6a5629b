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

The picture is the routed chip of run r12: `corr` at the top left, the
eight frame buffers in a column below it and beside the ADC notch at the
lower left, and the pad ring with its bond pads.

## Status

The figures below are from run r12, the layouts that `make signoff` built
at commit edfb169 (both levels, from an empty build folder restarted at
newer commits as fixes landed; the record of run r12 gives the history).

`corr` is signed off: SIGNOFF PASS, recorded with `--record` in
`runs/signoff.csv` (setup +0.413 ns, hold +0.183 ns).

The chip `rangiroa` is not signed off. Its sign-off run is open on one
item only: two frame buffer read-data port registers drive 303.4 fF and
301.3 fF against their 300 fF limit at the slow corner. Timing, DRC, LVS,
gate simulation, mutants, IR and every other check pass; the run's verdict
reads FAIL because three pending rows (slack, DRC, record) had nothing left
to excuse. They are removed here, and a run of slack and electrical on the
same layout then reads slack PASS and electrical open. `--record` wrote the
chip's figures to `runs/signoff.csv` as well; they are not a sign-off.

Of the project's own checks, the SRAM path slack misses on one path:
`corr`'s history bank 0 `A_ADDR[6]` has 0.232 ns flat against 0.3 ns with
the kit's standard-cell Liberty, while `corr`'s routed repair, which times
with sign-off's older copy of that Liberty, saw 0.377 ns. The scan capture
check fails too: no unloaded bit differs, with or without SDF delays, but
the pre-scan reference simulation leaves 48 bits unknown in its first
pattern, and an unknown bit is a failure; the cause is not yet found. Flat
timing across both levels passes (setup +0.034 ns, hold +0.065 ns). Every miss stands in
`signoff/pending` with its figure and cause.

This round (runs r11 and r12) repeated the chip's electrical repair on the
final global routes, gave the chip's routed repair a buffering step and a
second round and fixed its cell lookup, resized `corr`'s SRAM write paths
after its hold repair, filled Metal3 more densely, and moved the guard of
`corr`'s assertions before the first reset into the chip bench.

RTL freeze is declared at commit 65062e6 with three changes since, each
with its reason in the specification. The outline is fixed (die
3078.24 x 3076.92 um, an L-shaped core of 4.921 mm2) and is a locked goal
of the chip's sign-off.

| target | limit | measured | where | state |
|---|---|---|---|---|
| core clock, `corr` | 7.5117 ns, every mode and corner | setup +0.413 ns, hold +0.183 ns | sign-off (r12) | met |
| core clock, chip | 7.5117 ns, every mode and corner | setup +0.204 ns, hold +0.081 ns | sign-off (r12) | met |
| output port `out_*` | 6.8 ns max, -1.5 ns min | met in every mode and corner | sign-off (r12) | met |
| electrical, chip | slew, capacitance, fanout limits | 2 pins at 303.4 and 301.3 fF against 300 fF | sign-off (r12) | open |
| SRAM read and write path slack | at least 0.3 ns | reads 1.25 to 1.40 ns; writes 0.83 to 4.05 ns except `corr` bank 0 `A_ADDR[6]` at 0.232 ns; BIST writes 1.62 to 4.17 ns | own script, flat (r12) | open |
| flat timing across both levels | no negative slack | setup +0.034 ns (func slow), hold +0.065 ns (fast), every corner and mode | own script, flat (r12) | met |
| memory BIST on the final netlists | done, no fail, at most 12,000 cycles | 10,267 cycles; planted faults in frame buffer 3 and history bank 1 give BIST_MAP 0x0008 and 0x0200 | own script (r12) | met |
| scan capture on the final netlists | unloaded bits as the pre-scan netlist captures | 8 patterns at 20 MHz without delays and 2 each with the slow- and fast-corner SDF: no unloaded bit differs, 4,315 to 4,601 flops toggle a capture; the pre-scan reference leaves 48 bits unknown in its first pattern, which the check fails | own script (r12) | open |
| correlator cycles per sample period | at most 213 | 200 | `corr` bench | met |
| correlator decision latency | at most 38 cycles | 36 | `corr` bench | met |
| BIST time from reset release | at most 12,000 cycles | 10,267 | chip bench | met |
| core utilization | 46% | chip L 46.05%, `corr` 45.81% at placement | own script (r12) | met |
| scan chains | 8, lengths within 5% | 1,347 to 1,348 flops through both levels; shift simulation passes on the final netlists | own scripts (r12) | met |
| four-state reset | no control output unknown | passes on the final netlists | own script (r12) | met |
| static IR drop | 3% (chip 2%, `corr` 1%) | VDD 1.617% + 0.048%, VSS 0.926% + 0.041% | sign-off and own script (r12) | met |
| supply pad current | each pad within its DC limit | worst pad 49.4% of its limit | own script (r12) | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 0 violations | own script (r12) | met |
| DRC and LVS | no marker | 0 markers and LVS pass at both levels | sign-off (r12) | met |
| sign-off | SIGNOFF PASS at both levels | `corr` PASS; chip open on electrical | `signoff run` (r12) | open at the chip |

Open work, in order: a margin in the routed repair's electrical check (the
two registers above are 1.1% and 0.4% over), the SRAM write margin of
`corr`'s routed repair timed with the kit's Liberty, a run of `make signoff`
from a clean checkout without restarts, and the placement fences round the
frame buffers, which are in the flow but off (three layouts of them failed,
run r08). Mutant survivors and what the benches do not cover are listed in
the verification notes.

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
| `make flat-timing`, `make sram-slack`, `make tm2-spacing`, `make pad-current`, `make ir-split` | one own check each |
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
| `doc/` | specification, interface, integration notes, BIST and scan description, release notes (draft), design review, verification notes |
| `runs/` | run table, run records and layout pictures |
