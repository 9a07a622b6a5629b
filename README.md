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

The picture is the routed chip (run r08): `corr` at the top left, the
eight frame buffers in a column below it and beside the ADC notch at the
lower left, and the pad ring with its bond pads.

## Status

The partition `corr` is signed off: a full `signoff run` gave SIGNOFF PASS
on its rebuilt layout (run r09, with `--record`; `runs/signoff.csv` carries
its figures). The chip `rangiroa` is not: its sign-off run (r10) fails on
two setup endpoints in frame buffer 3 and on electrical limits (that net's
slew, read-register capacitance, fanout of some buffers and SRAM input
slews), below. Every miss stands in `signoff/pending` with its figure and
cause.

This round (runs r08 to r10) added a port register at the open end of each
frame buffer's pin channel (an RTL change after freeze, with its reason in
the specification), which removed the frame buffer timing misses of run
r07; redrew the pad ring's supply buses through the corner cells' bends;
built the `test_mode` buffer tree; repaired shift-mode hold at the fast
corner; and gave both levels a routed-database repair on sign-off's own
standard-cell Liberty. `corr` was rebuilt with its assertion guarded until
the first reset and with 0.2 ns of SRAM hold margin in that repair.

RTL freeze is declared at commit 65062e6 with three changes since, each
with its reason in the specification. The outline is fixed (die
3078.24 x 3076.92 um, an L-shaped core of 4.921 mm2) and is now a locked
goal of the chip's sign-off.

The figures below are from the layouts built at commit 9e8ff7e: the chip
of run r08 (its sign-off run r10) and `corr` of run r09.

| target | limit | measured | where | state |
|---|---|---|---|---|
| core clock, `corr` | 7.5117 ns, every mode and corner | setup +0.289 ns, hold +0.183 ns | sign-off (r09) | met |
| core clock, chip | 7.5117 ns, every mode and corner | setup -1.534 ns on 2 endpoints (frame buffer 3's SRAM clock gate enable and `A_BIST_MEN`, func/bist slow); every other path met | sign-off (r10) | open |
| output port `out_*` | 6.8 ns max, -1.5 ns min | met in every mode and corner | sign-off (r10) | met |
| SRAM read and write path slack | at least 0.3 ns | reads 1.21 to 1.37 ns; writes: frame buffer 3 BIST write -1.166 ns (the path above), `corr` bank 0 0.208 ns | own script, flat (r10) | open |
| flat timing across both levels | no negative slack | setup -1.578 ns (the two frame buffer 3 endpoints), hold +0.024 ns at worst, every corner and mode | own script, flat (r10) | open |
| memory BIST on the final netlists | done, no fail, at most 12,000 cycles | 10,267 cycles; planted faults in frame buffer 3 and history bank 1 give BIST_MAP 0x0008 and 0x0200 | own script (r10) | met |
| scan capture on the final netlists | unloaded bits as the pre-scan netlist captures | 8 patterns at 20 MHz without delays, no bit differs; 4,320 to 4,480 flops toggle a capture | own script (r10) | met without delays; SDF runs open |
| correlator cycles per sample period | at most 213 | 200 | `corr` bench | met |
| correlator decision latency | at most 38 cycles | 36 | `corr` bench | met |
| BIST time from reset release | at most 12,000 cycles | 10,267 | chip bench | met |
| core utilization | 46% | chip L 46.05%, `corr` 45.81% at placement | own script (r08) | met |
| scan chains | 8, lengths within 5% | 1,347 to 1,348 flops through both levels; shift simulation passes on the final netlists | own scripts (r08) | met |
| four-state reset | no control output unknown | passes on RTL, synthesized and final netlists | own script (r08) | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 0 violations | own script (r08) | met |
| DRC and LVS | no marker | `corr` 0 markers, LVS pass (r09); chip LVS pass (r10); chip DRC not finished, pad ring corners clean in a corner-only run (r08) | sign-off | open at the chip |
| sign-off | SIGNOFF PASS at both levels | `corr` PASS (r09); chip FAIL (r10) | `signoff run` | open at the chip |

Open work, in order: a buffer on the frame buffer 3 collar net that a
`nand3_1` drives through 410 fF of routed wire (the routed repair repairs
setup by sizing only, and the kit has no stronger `nand3`), the chip's
record, and `make signoff` from a clean checkout,
which has not been run end to end (its parts were run one by one). The
placement fences round each frame buffer are in the flow but off: three layouts of them failed, as run r08 records. The supply
pad current and IR split checks, which read the chip's drop analysis, and
the scan capture runs with SDF delays had not finished on the new layout
when these notes were written. Mutant survivors and what the benches do not cover are listed in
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
