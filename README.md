# Siegenite-TC

Siegenite-TC is the FP32-emulation tensor engine of one compute core: sixteen
identical tiles, each doing one fused dot-add of four FP32 pairs per cycle
through a split into BF16 parts, and a control spine that feeds them from the
core's operand buffers and drains 512-bit result beats to writeback. It also
carries the core's 544-bit L2 read-return bus through two register stages.
The block is hardened on ASAP7 at 900 MHz as a tile (`tc_tile`) placed
sixteen times in the top (`siegenite_tc`).

![Routed top level](doc/images/siegenite_tc_final.png)

**Status: signed off.** The tile and the top each passed a whole run of
the sign-off command (SIGNOFF PASS).

## Targets and results

Both levels are routed to GDS at full size and have had whole runs of the
sign-off command in both modes (`func` and `shift`). The tile's run ended
SIGNOFF PASS, and so did the top's, with the tile's run under it. No item
is open in `signoff/pending`. Figures come from the runs named
in the last column (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks; 27 from a clean checkout | tc_tile_signoff_1, signoff_clean_1 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 from a clean checkout | siegenite_tc_signoff_3, signoff_clean_1 |
| `core_clk`, setup at SS | 900 MHz, 33 ps uncertainty, 5% OCV | +98.1 ps (tile), +98.3 ps (top), sign-off | tc_tile_signoff_1, siegenite_tc_signoff_3 |
| hold at SS and FF | no violation, 8 ps uncertainty | +7.6 ps (tile), +5.9 ps at FF (top), sign-off | same |
| `fab_clk` | 400 MHz | met in the top's slack check | siegenite_tc_signoff_3 |
| throughput | 16 x TILE_ROWS = 64 MAC per cycle | 64.00 | bench run `test=workload` |
| L2 bus latency | exactly 2 cycles | 2 | bench run `test=latency` |
| accumulator read to write-back | at most 8 cycles | 5 (tile assertion) | bench, all runs |
| tile input to accumulator update | at most 10 cycles | 8 (tile assertion) | bench, all runs |
| last operand to result port | at most 16 cycles | 11 | bench run `test=latency` |
| cells | about 364,000 placed (plan) | 221,631 synthesized (16 x 12,943 + 14,543); 16 x 14,070 + 47,212 = 272,332 placed and routed; TILE_ROWS = 4 | runs/synth_first.rst, tc_tile_route_1, siegenite_tc_route_3 |
| tile utilization | 52% at start, after the scan swap | 51.9% after the swap, 55.2% routed | tc_tile_route_1 |
| tile outline (frozen) | square | 67.230 x 67.230 um, 4,519.9 um2 | tc_tile_route_1 |
| die outline (frozen) | about 300 x 365 um | 295.488 x 355.050 um, 104,913 um2 | siegenite_tc_route_3 |
| channels | at most 10 um | 9.99 um (rows), 5.18 um (columns) | `make top-check-floorplan`, siegenite_tc_route_3 |
| global-route overflow, tile | zero, worst gcell reported | 0; worst gcell (40.2, 48.2) um, 54 of 63 tracks (86%) | tc_tile_route_1 |
| flat against abstract timing | at most 10 ps worse, worst 100 paths | +0.46 ps setup (SS), +0.51 ps hold (FF) over 300 paths | `make check-flat-timing`, siegenite_tc_route_3 |
| static IR drop | 1.0% tile, 2.0% top | 0.34% (tile), 1.01% (top), with ideal supplies on the pins | tc_tile_signoff_1, siegenite_tc_signoff_3 |
| SLVT share | at most 25% per partition | 0.0% in both partitions | `make checks CHECK_STAGE=final` |
| scan chains | 4 per tile, 8 in the top | 72 chains shifted through on the routed netlists | `make checks CHECK_STAGE=final` |
| layers | tile M1-M6, top to M7, M8-M9 power | as set and checked | `make check-floorplan`, sign-off routing |
| clock insertion and skew | own bound: 30% and 5% of the period | tile 125.1 to 145.3 ps, skew 20.2 ps; top 270.6 to 323.0 ps, skew 52.3 ps (SS) | `make clock-report top-clock-report`, siegenite_tc_route_3 |

What the sign-off runs and the project's checks leave out:

- The DRC deck runs on a sample of 216 of the top die's 1,080 windows of 10
  um (36 of the tile's 49), drawn by the sign-off command. A second draw of
  the top (`--seed 2`) also passed (`runs/siegenite_tc_signoff_3.rst`), but
  both draws favour the busiest windows, and most of the die's windows have
  not been checked.
- ASAP7 has no LVS deck. The sign-off command traces the GDS's metal and
  vias to the cells' pins and extracts no device.
- The top is timed through the tile's Liberty views. The project's flat
  timing check times 300 paths at each corner flat as well, and finds them
  at most 0.51 ps worse.
- The sign-off equivalence checks compare with `scan_en` at 0, so the scan
  outputs are not compared. The project's scan shift check shifts through
  all 72 chains of the routed netlists.
- Hold at FF at the top is +5.9 ps, just under the 6 ps margin that the
  flow's hold repair aims for.
- The top's clock is not the trunk of the first plan. The clock gates are
  copied by region instead (see doc/floorplan.rst, section "Clocks").
- Three tile mutants survive in sign-off; `runs/tc_tile_signoff_1.rst`
  shows why no test at the ports can catch them.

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
checks with their bad cases, `signoff run --early` at both levels, the
project's own scan, reset and SLVT checks on the placed netlists. It ends
with a line `N passed, N failed`. The routed steps (GDS, hand-off views,
the own checks on the routed netlists and flat timing) run in `make
signoff`.

`make signoff` rebuilds every level from a clean checkout, writes the
hand-off views, runs the whole sign-off command on the tile and then on
the top, and then the project's own checks of the routed layouts. The
whole target took 65 minutes on 8 threads from a clean checkout, most of
it in the top's DRC, and ended with SIGNOFF PASS at both levels (run
signoff_clean_1).

Single stages:

    make DESIGN=tc_tile synth          # tile synthesis
    make DESIGN=tc_tile place          # tile through detailed placement
    make DESIGN=tc_tile equiv          # equivalence with the RTL
    make top-place                     # top through detailed placement
    make top-gds                       # top through routing and the merged GDS
    make handoff                       # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make checks                        # own scan, reset and SLVT checks
    make model-check                   # numerics model against the directed cases

Every stage reruns when the content of its inputs changes. `build/` starts
empty in a clean checkout.
