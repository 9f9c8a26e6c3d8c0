# Siegenite-TC

Siegenite-TC is the FP32-emulation tensor engine of one compute core: sixteen
identical tiles, each doing one fused dot-add of four FP32 pairs per cycle
through a split into BF16 parts, and a control spine that feeds them from the
core's operand buffers and drains 512-bit result beats to writeback. It also
carries the core's 544-bit L2 read-return bus through two register stages.
The block is hardened on ASAP7 at 900 MHz as a tile (`tc_tile`) placed
sixteen times in the top (`siegenite_tc`).

![Routed top level](doc/images/siegenite_tc_final.png)

**Status: not signed off.** The tile passes sign-off; the routed top still
has routing and DRC misses (see below).

## Targets and results

The tile is signed off: the sign-off command's whole run on the routed tile
ended SIGNOFF PASS. The top is routed and streamed to GDS with the tiles
merged, but its whole run is not clean, so **the block is not signed off**.
Its open items, with their figures and causes, are in `signoff/pending`.
Figures come from the runs named in the last column (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tc_tile_signoff_1 |
| sign-off, top | SIGNOFF PASS | open: routing (3,868 M5 end-of-line markers at the tile pins), DRC on the top grid's via stacks; gatesim, mutants, levels and record not reached | siegenite_tc_signoff_1 |
| `core_clk`, setup at SS | 900 MHz, 33 ps uncertainty, 5% OCV | +98.1 ps (tile, sign-off), +91.3 ps (top, flow) | tc_tile_signoff_1, siegenite_tc_route_1 |
| hold at SS and FF | no violation, 8 ps uncertainty | +7.6 ps (tile, sign-off), +6.3 ps at FF (top, flow) | same |
| `fab_clk` | 400 MHz | met in the top's slack check | siegenite_tc_signoff_1 |
| throughput | 16 x TILE_ROWS = 64 MAC per cycle | 64.00 | bench run `test=workload` |
| L2 bus latency | exactly 2 cycles | 2 | bench run `test=latency` |
| accumulator read to write-back | at most 8 cycles | 5 (tile assertion) | bench, all runs |
| tile input to accumulator update | at most 10 cycles | 8 (tile assertion) | bench, all runs |
| last operand to result port | at most 16 cycles | 11 | bench run `test=latency` |
| cells | about 364,000 placed (plan) | 221,631 synthesized (16 x 12,943 + 14,543); TILE_ROWS = 4 | runs/synth_first.rst |
| tile utilization | 52% at start, after the scan swap | 51.9% after the swap, 55.2% routed | tc_tile_route_1 |
| tile outline (frozen) | square | 67.230 x 67.230 um, 4,519.9 um2 | tc_tile_route_1 |
| die outline (frozen) | about 300 x 365 um | 295.488 x 355.050 um, 104,913 um2 | siegenite_tc_route_1 |
| channels | at most 10 um | 9.99 um (rows), 5.35 um (columns) | siegenite_tc_route_1 |
| global-route overflow, tile | zero, worst gcell reported | 0; worst gcell (40.2, 48.2) um, 54 of 63 tracks (86%) | tc_tile_route_1 |
| flat against abstract timing | at most 10 ps worse, worst 100 paths | +0.52 ps setup (SS), +0.59 ps hold (FF) over 300 endpoints | `make check-flat-timing` on the routed top |
| static IR drop | 1.0% tile, 2.0% top | 0.34% (tile), 1.10% on VDD (top), with ideal supplies on the pins | both sign-off runs |
| SLVT share | at most 25% per partition | 0.0% in both partitions | `make checks` |
| scan chains | 4 per tile, 8 in the top | 72 chains shifted through on the placed netlists | `make checks` |
| layers | tile M1-M6, top to M7, M8-M9 power | as set and checked | `make check-floorplan`, sign-off routing |
| clock insertion, top | (own bound: 30% of the period) | up to 341.5 ps at SS, over the bound; skew 44.2 ps | `make top-clock-report` |

The RTL is frozen (see the specification, section "RTL freeze"): the tile
and die outlines above are fixed, and a later RTL change needs a reason
from a report, a review or a failing test.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | numerics, pipeline, flow control, clocks, resets, size and physical plan |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where events meet |
| [doc/floorplan.rst](doc/floorplan.rst) | top floorplan, power grid and clocking, with derived sizes |
| [doc/constraints.rst](doc/constraints.rst) | timing constraints by level and mode |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/verification.rst](doc/verification.rst) | the project's own checks beside the sign-off command |
| [runs/](runs/) | table of runs and a record of each run that decided something |

## Building and testing

You need the installed synthesis, layout, simulation and equivalence tools
(see [tools/README.rst](tools/README.rst) for which tool runs each step and
their versions), Verilator, OpenROAD, KLayout, the ASAP7 platform under
`$FLOW_HOME`, and the machine's `signoff` command, which is the project's
sign-off.

The test command, which CI runs, is:

    make ci

It runs the numerics model check, the tile bench, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile through routing
and the top through detailed placement with the flow's own checks,
equivalence of the tile's netlists with the RTL, the floorplan and scan
checks with their bad cases, `signoff run --early` at both levels, and the
project's own scan, reset and SLVT checks, and ends with a line
`N passed, N failed`. `make signoff` is not yet a target: the whole runs
were made with `signoff run signoff/NAME.toml` after `make top-gds`.

Single stages:

    make DESIGN=tc_tile synth          # tile synthesis
    make DESIGN=tc_tile place          # tile through detailed placement
    make DESIGN=tc_tile equiv          # equivalence with the RTL
    make top-place                     # top through detailed placement
    make top-gds                       # top through routing and the merged GDS
    make checks                        # own scan, reset and SLVT checks
    make model-check                   # numerics model against the directed cases

Every stage reruns when the content of its inputs changes. `build/` starts
empty in a clean checkout.
