# Siegenite-TC

Siegenite-TC is the FP32-emulation tensor engine of one compute core: sixteen
identical tiles, each doing one fused dot-add of four FP32 pairs per cycle
through a split into BF16 parts, and a control spine that feeds them from the
core's operand buffers and drains 512-bit result beats to writeback. It also
carries the core's 544-bit L2 read-return bus through two register stages.
The block is hardened on ASAP7 at 900 MHz as a tile (`tc_tile`) placed
sixteen times in the top (`siegenite_tc`).

![Routed top level](doc/images/siegenite_tc_final.png)

**Release 1.0.** The figures below come from commit 7c4ebd1, whose layout
this release carries unchanged; the release record
([runs/release_1_0.rst](runs/release_1_0.rst)) names the release commit and
its runs. The tile and the top each passed a whole run of the sign-off
command (SIGNOFF PASS). The release runs from a clean checkout, `make
signoff SIGNOFF_FLAGS=--release` at both levels, are recorded there.

## Targets and results

Both levels are routed to GDS at full size and have had whole runs of the
sign-off command in both modes (`func` and `shift`). No item is open in
`signoff/pending`. Figures come from the runs named in the last column
(records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks | tc_tile_signoff_2 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the tile's run under it | siegenite_tc_signoff_4 |
| `core_clk`, setup at SS | 900 MHz, 33 ps uncertainty, 5% OCV | +98.1 ps (tile), +91.4 ps (top), sign-off | tc_tile_signoff_2, siegenite_tc_signoff_4 |
| hold at SS and FF | no violation, 8 ps uncertainty | +7.6 ps (tile), +6.7 ps (top), both at FF, sign-off | same |
| `fab_clk`, setup and hold | 400 MHz, 75 ps and 8 ps uncertainty | setup +1,108.8 ps at SS, hold +7.1 ps at FF | the top's final timing report, layout of siegenite_tc_clock_1 |
| shift mode | 100 MHz | setup +5,791.0 ps (tile), +534.6 ps (top) at SS; hold as above | tc_tile_signoff_2, siegenite_tc_signoff_4 |
| throughput | 16 x TILE_ROWS = 64 MAC per cycle | 64.00 on the RTL; 64.00 on the routed netlists of the whole array | bench run `test=workload`; netlist_run_1 (second run) |
| L2 bus latency | exactly 2 cycles | 2 on the RTL; 2 on the routed netlists | bench run `test=latency`; netlist_run_1 (second run) |
| accumulator read to write-back | at most 8 cycles | 5 (tile assertion) | bench, all runs |
| tile input to accumulator update | at most 10 cycles | 8 (tile assertion) | bench, all runs |
| last operand to result port | at most 16 cycles | 11 | bench run `test=latency` |
| power at the workload | reported | 8.41 mW a tile; 160.5 mW the macro, the tiles included (typical corner) | tc_tile_signoff_2, siegenite_tc_signoff_4 |
| cells | about 364,000 placed (plan) | 221,631 synthesized (16 x 12,943 + 14,543); 16 x 14,070 + 45,408 = 270,528 placed and routed; TILE_ROWS = 4 | runs/synth_first.rst, tc_tile_route_1, siegenite_tc_signoff_4 |
| tile utilization | 52% at start, after the scan swap | 51.9% after the swap, 55.7% routed | tc_tile_signoff_2 |
| tile outline (frozen) | 67.230 um square | 67.230 x 67.230 um, 4,519.9 um2 (goal met) | tc_tile_signoff_2 |
| die outline (frozen) | 295.488 x 355.050 um | 295.488 x 355.050 um, 104,913 um2 (goal met) | siegenite_tc_signoff_4 |
| channels | at most 10 um | 9.99 um (rows), 5.18 um (columns) | `make top-check-floorplan` |
| global-route overflow, tile | zero, worst gcell reported | 0; worst gcell (40.2, 48.2) um, 54 of 63 tracks (86%) | tc_tile_route_1 |
| flat against abstract timing | at most 10 ps worse, worst 100 paths | +0.43 ps setup (SS), +0.38 ps hold (FF) over 300 paths | `make check-flat-timing`, layout of siegenite_tc_clock_1 |
| static IR drop | 1.0% tile, 2.0% top | 0.34% (tile), 1.11% (top), with ideal supplies on the pins | tc_tile_signoff_2, siegenite_tc_signoff_4 |
| SLVT share | at most 25% per partition | 0.0% in both partitions | `make checks CHECK_STAGE=final` |
| scan chains | 4 per tile, 8 in the top | 72 chains shifted through on the routed netlists | `make checks CHECK_STAGE=final` |
| layers | tile M1-M6, top to M7, M8-M9 power | as set and checked | `make check-floorplan`, sign-off routing |
| clock insertion and skew | own bound: 30% and 5% of the period | tile 125.1 to 145.3 ps, skew 20.2 ps; top 273.3 to 327.7 ps, skew 54.3 ps (SS) | `make clock-report top-clock-report`, siegenite_tc_clock_1 |
| register interface across clock ratios | BUSY, ENABLE, STEPS at any ratio; JOBS with `fab_clk` above a quarter of `core_clk` | bench cases at `core_clk` 250 MHz and 1.25 GHz against 400 MHz pass | bench runs `test=control`, `test=core_reset` |

The cell count stays well under the plan's 364,000. The plan took 22,000
cells a tile, but ASAP7's full adders and compound gates make the average
cell about 0.143 um2, so the same area holds fewer cells; the corrected
size is in the specification (section "Size"), and nothing was padded or
cut to meet the number.

What the sign-off runs and the project's checks leave out:

- The DRC deck runs on a drawn sample of windows in each run. Over the
  tile's draws with seeds 1 to 13 and 22, every one of its 49 windows has
  been checked. Over three draws of the top (the whole run's and seeds 3
  and 4), 383 of its 1,080 windows have been checked: 159 of 180 in the
  spine, 91 of 208 in the channels, 38 of 116 at the margins and 95 of
  576 over the tiles, whose own layout the tile's draws cover
  (runs/drc_coverage_1.rst). The other 697 windows of the top have not been
  checked.
- ASAP7 has no LVS deck. The sign-off command traces the GDS's metal and
  vias to the cells' pins and extracts no device.
- The top is timed through the tile's Liberty views. The project's flat
  timing check times 300 paths at each corner flat as well, and finds them
  at most 0.43 ps worse.
- The sign-off equivalence checks compare with `scan_en` at 0, so the scan
  outputs are not compared. The project's scan shift check shifts through
  all 72 chains of the routed netlists.
- The shift-mode Liberty views come at SS and FF only, and `scan_en` has
  no arc in any view, so its change between shift and capture is not
  timed. The views' setup and hold arcs include the macro's clock tree and
  derates, but the clock-to-output arcs leave the derates to the chip, so
  time the macro with propagated clocks and 5% derates. That was compared
  with the routed databases on the shift views' scan ports only (Integration
  notes, section "Views"; run record "Hand-off views read back, second
  run").
- OpenSTA, as installed, leaves the flops behind clock gates unclocked in
  shift mode, so the readback's routed shift step leaves 400 endpoints of
  the tile and 11,368 of the top unconstrained. The shift views avoid this
  by holding the scan flops' SE pins at 1 rather than `scan_en`.
- The netlist run of the whole array is zero-delay, with two of the bench's
  tests and one seed each.
- The top keeps 5,750 hold buffers, mostly on the A, B and L2 input
  registers, because an input is timed from the mean clock arrival without
  common path credit (runs/siegenite_tc_clock_1.rst).
- JOBS is exact across a core reset only while the `fab_clk` period is at
  most four `core_clk` periods; on the RTL before the CTRL handshake, the
  bench's JOBS case failed only outside that range (doc/design_review.rst,
  S6), and the STEPS case S7 has no bench case.
- Two tile mutants survive in sign-off; `runs/tc_tile_signoff_1.rst` shows
  why no test at the ports can catch them.

The RTL is frozen (see the specification, section "RTL freeze"): the tile
and die outlines above are fixed, and a later RTL change needs a reason
from a report, a review or a failing test. The register block's CTRL
handshake is such a change, for the design review's S5 and S6.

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
signoff`. The function checks of both levels run beside the layout steps,
and CI took 16 minutes from a clean clone with an empty HOME (982 s, with
other runs on the machine; runs/release_1_0.rst).

`make signoff` rebuilds every level from a clean checkout, writes the
hand-off views and reads them back, runs the whole sign-off command on the
tile and then on the top, and then the project's own checks of the routed
layouts, the netlist run of the whole array among them. `make signoff
SIGNOFF_FLAGS=--release` holds both runs to the release bars; its run from
a clean checkout is in runs/release_1_0.rst.

Single stages:

    make DESIGN=tc_tile synth          # tile synthesis
    make DESIGN=tc_tile place          # tile through detailed placement
    make DESIGN=tc_tile equiv          # equivalence with the RTL
    make top-place                     # top through detailed placement
    make top-gds                       # top through routing and the merged GDS
    make handoff                       # GDS, LEF, Liberty of both modes, netlist, SPEF and SDC of both levels
    make handoff-readback              # read every hand-off view back
    make netlist-run                   # bench workload and latency on the routed netlists
    make hold-classes DESIGN=siegenite_tc   # hold paths and buffers by class
    make checks                        # own scan, reset and SLVT checks
    make model-check                   # numerics model against the directed cases

Every stage reruns when the content of its inputs changes. `build/` starts
empty in a clean checkout.
