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

The picture is the routed chip (run r07): `corr` at the top left, the
eight frame buffers in a column below it and beside the ADC notch at the
lower left, and the pad ring with its bond pads.

## Status

The partition `corr` is signed off: full `signoff run`s gave SIGNOFF PASS
(run r03 on the layout of commit 2c3c7b7, and again with the installed
`signoff` 1.6d on that same layout). The chip `rangiroa` is not signed off. It is
placed, clock-tree built, routed with no router violation, filled, sealed
and streamed to GDS, and has had two full `signoff run`s (runs r06 and
r07). Every miss of run r07 stands in `signoff/pending` with its figure and
cause.

RTL freeze is declared: the RTL is frozen at commit 65062e6, with one change
since (each frame buffer keeps its hierarchy through synthesis), whose
reason the specification gives. The outline is fixed with it: die
3078.24 x 3076.92 um, an L-shaped core of 4.921 mm2 (a 2358 um square less
the 800 um ADC notch), derived in the specification's floorplan section.

The chip figures below are from run r07 on the layout of commit 57a4871; the `corr` figures
from run r03; the bench figures hold on both.

| target | limit | measured | where | state |
|---|---|---|---|---|
| core clock, `corr` | 7.5117 ns, every mode and corner | setup +0.288 ns, hold +0.014 ns | sign-off (r03) | met |
| core clock, chip | 7.5117 ns, every mode and corner | setup -1.012 ns (57 endpoints, func/bist slow), hold -0.021 ns (9 endpoints, shift fast) | sign-off (r07) | open: the routed-database repair, once routed, reads -1.860 ns on the write strobe into the frame buffers |
| output port `out_*` | 6.8 ns max, -1.5 ns min | met in every mode and corner | sign-off (r07) | met |
| SRAM read and write path slack | at least 0.3 ns | 0.886 ns (read, frame buffer 4), 1.205 ns (write, `corr` bank 0) | own script, flat, routed (r07) | met |
| flat timing across both levels | no negative slack | setup -1.130 ns (the chip paths above), hold -0.026 ns inside `corr` (fast) | own script (r07) | open |
| correlator cycles per sample period | at most 213 | 200 | `corr` bench | met |
| correlator decision latency | at most 38 cycles | 36 | `corr` bench | met |
| BIST time from reset release | at most 12,000 cycles | 10,267 | chip bench | met |
| core utilization | 46% | chip L 45.6%, `corr` 45.8% at placement | own script (r07) | met, within 3 points |
| scan chains | 8, lengths within 5% | 1,301 to 1,303 flops through both levels; shift simulation passes on the final netlists | own scripts (r07) | met |
| four-state reset | no control output unknown | passes on RTL, synthesized and final netlists | own script (r07) | met |
| static IR drop | 3% per rail (2% chip, 1% `corr`) | chip VDD 1.48%, VSS 0.93%, fed at the six pads of each rail; `corr` 0.074% and 0.039%; sums 1.56% and 0.97% | sign-off (r07, r03) and own script | met |
| supply pad current | within the DC limits | 23.1 mA a core pad shared evenly, 20.8% of the VSS pad's 110.8 mA; the IR run's own feed currents cover only 46 of 125 mA | own script (r07) | open: per-pad figure not usable |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 0 violations | own script (r07) | met |
| DRC and LVS | no marker | `corr` 0 markers, LVS pass; chip LVS pass, DRC 76 markers (TopMetal1 pad-ring buses at the corner cells), density rules pass | sign-off (r03, r07) | open at the chip |
| sign-off | SIGNOFF PASS at both levels | `corr` PASS; chip FAIL, 26 checks pass, open: slack, electrical, drc, gatesim, record | `signoff run` | open at the chip |

Open work, in order: the frame buffer column's pin channels are dead-end
corridors, and the nets into and out of them detour round the column, so
the routed-database repair (ECO stage, which now routes cleanly) moved the
worst setup path to the write strobe into the buffers (-1.860 ns); the
signals that each buffer takes from outside need a register at its
channel's entry. Then the pad-ring buses at the four corners (the 76 DRC
markers), buffering of the `test_mode` net, which repair skips because the
functional constraints hold it constant (slew up to 7.76 ns at the frame
buffers' clock gates), and a guard on `corr`'s `one_transfer_per_slot`
assertion until the first reset, which fails the chip bench's unreset start
in gate simulation. Each has its figure in `signoff/pending`. `make signoff`
has not yet run end to end from a clean checkout: its parts were run one by
one for run r07. Mutant survivors, a weaker second mutant draw
at the chip and what the benches do not cover are listed in the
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
| `doc/` | specification, interface, integration notes, design review, verification notes |
| `runs/` | run table, run records and layout pictures |
