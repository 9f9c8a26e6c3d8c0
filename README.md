# Siegenite-TC

Siegenite-TC is the FP32-emulation tensor engine of one compute core: sixteen
identical tiles, each doing one fused dot-add of four FP32 pairs per cycle
through a split into BF16 parts, and a control spine that feeds them from the
core's operand buffers and drains 512-bit result beats to writeback. It also
carries the core's 544-bit L2 read-return bus through two register stages.
The block is hardened on ASAP7 at 900 MHz as a tile (`tc_tile`) placed
sixteen times in the top (`siegenite_tc`).

![Placed top level](doc/images/siegenite_tc_place.png)

**Status: not signed off.** The design is placed at both levels. Clock trees,
routing, GDS and the full sign-off run come next, so the routing, power,
drop, DRC, LVS and signed-off timing figures below are still open.

## Targets and results

Figures come from the runs named in the last column, on the RTL and flow of
commit 451e033, except where a row says otherwise. A dash means that the
figure needs a later stage (clock trees, routing or the full sign-off run).

| target | specification | measured | run |
|---|---|---|---|
| clock, `core_clk` | 900 MHz at SS, 0.63 V, 100 C | placed WNS +89.7 ps (tile), +85.0 ps (top), ideal clocks | tc_tile_place_2, siegenite_tc_place_2 |
| hold, SS and FF | no violation, 8 ps uncertainty | -7.7 ps (tile), -6.2 ps (top) before the clock tree and hold repair | same |
| `fab_clk` | 400 MHz | met at placement | siegenite_tc_place_2 |
| throughput | 16 x TILE_ROWS = 64 MAC per cycle | 64.00 | bench run `test=workload` |
| L2 bus latency | exactly 2 cycles | 2 | bench run `test=latency` |
| accumulator read to write-back | at most 8 cycles | 5 (tile assertion) | bench, all runs |
| tile input to accumulator update | at most 10 cycles | 8 (tile assertion) | bench, all runs |
| last operand to result port | at most 16 cycles | 11 | bench run `test=latency` |
| cells | about 364,000 placed (plan) | 221,631 synthesized (16 x 12,943 + 14,543); TILE_ROWS = 4 | First synthesis record |
| tile utilization | 52% at start, after the scan swap | 51.9% after the swap, 52.2% placed | tc_tile_place_2 |
| tile outline | square | 67.23 um x 67.23 um | tc_tile_place_2 |
| die | about 300 um x 365 um | 295.49 um x 355.05 um | siegenite_tc_place_2 |
| channels | at most 10 um | 9.99 um (rows), 5.08 um (columns) | siegenite_tc_place_2 |
| scan chains | 4 per tile, 8 in the top | 4 per tile, 8 in the top, stitched | both place_2 runs |
| layers | tile M1-M6, top to M7, M8-M9 power | as set; checked on the placed design | check-floorplan |
| SLVT share | at most 25% per partition | no SLVT cell: the flow loads only LVT libraries (not yet counted by script) | both place_2 runs |
| static IR drop | 1.0% tile, 2.0% top | - | - |
| global-route overflow, tile | zero, worst gcell reported | - | - |
| flat against abstract timing | at most 10 ps worse, worst 100 paths | - | - |
| sign-off | SIGNOFF PASS at both levels | lock, design, bench, mutants pass; `--early` partial pass at both levels | CI |

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | numerics, pipeline, flow control, clocks, resets, size and physical plan |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where events meet |
| [doc/floorplan.rst](doc/floorplan.rst) | top floorplan, power grid and clocking, with derived sizes |
| [doc/constraints.rst](doc/constraints.rst) | timing constraints by level and mode |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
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
lock,design,bench,mutants` at both levels, the tile and the top through
detailed placement with the flow's own checks, equivalence of the tile's
netlists with the RTL, the floorplan and scan checks with their bad cases,
and `signoff run --early` at both levels, and ends with a line
`N passed, N failed`.

Single stages:

    make DESIGN=tc_tile synth          # tile synthesis
    make DESIGN=tc_tile place          # tile through detailed placement
    make DESIGN=tc_tile equiv          # equivalence with the RTL
    make top-place                     # top through detailed placement
    make model-check                   # numerics model against the directed cases

Every stage reruns when the content of its inputs changes. `build/` starts
empty in a clean checkout.
