# Siegenite-TC

Siegenite-TC is the FP32-emulation tensor engine of one compute core: sixteen
identical tiles, each doing one fused dot-add of four FP32 pairs per cycle
through a split into BF16 parts, and a control spine that feeds them from the
core's operand buffers and drains 512-bit result beats to writeback. It also
carries the core's 544-bit L2 read-return bus through two register stages.
The block is hardened on ASAP7 at 900 MHz as a tile (`tc_tile`) placed
sixteen times in the top (`siegenite_tc`).

![Routed top level](doc/images/siegenite_tc_final.png)

**Release 1.3** (commit 77a0749) changed how the register block defines its
CTRL and FLAGS handshakes at power-up: a fab reset during which
CORE_IN_RESET is seen asks the core to hold its side of both handshakes at
0, and sets its request toggles only once it sees that hold (design review,
S11).
Release 1.2 (commit 2a1f582) changed the register block's resets: the CTRL
and FLAGS request toggles keep their values through a fab reset, a core
reset makes the clear acknowledge follow its request, and the STEPS transfer register and
the clear mask load on decisions taken from registers alone, never through
the `fab_rst_n` pin (design review, S9 and S10). For each of these two
releases the top was laid out again around release 1.1's tile.
Release 1.1 (commit 3973800) lowered the power at the sustained workload:
the tile's pipeline finds the largest exponent while the products form and
holds the carry-save tree at five rows, so it has 713 fewer flops, and its
clock gates are sized so that the top's clock tree stays balanced.
Function, outline, clocks, ports and the locked limits are those of release
1.0 (commit ff96101), whose layout and figures are in
[runs/release_1_0.rst](runs/release_1_0.rst). The figures below come from
the work tree's runs named in the last column. The release records
([runs/release_1_3.rst](runs/release_1_3.rst),
[runs/release_1_2.rst](runs/release_1_2.rst),
[runs/release_1_1.rst](runs/release_1_1.rst),
[runs/release_1_0.rst](runs/release_1_0.rst)) hold their runs from a clean
checkout, and each release builds from its own commit.

| power at the workload, typical corner | release 1.0 | release 1.1 | release 1.2 | release 1.3 | goal |
|---|---|---|---|---|---|
| tile | 8.41 mW | 6.81 mW | 6.81 mW | 6.81 mW | at most 7.4 mW |
| top's own cells | 25.9 mW | 26.1 mW | 26.2 mW | 25.9 mW | |
| macro, the 16 tiles included | 160.5 mW | 135.0 mW | 135.1 mW | 134.8 mW | at most 144 mW |

The breakdowns behind these figures are in the run records "Power
breakdown of release 1.0" and "Tile pipeline and clock gates for power".

## Targets and results

Both levels are routed to GDS at full size and have had whole runs of the
sign-off command in both modes (`func` and `shift`). No item is open in
`signoff/pending`. Figures come from the runs named in the last column
(records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tc_tile_signoff_6 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the tile's run under it | siegenite_tc_signoff_7 |
| `core_clk`, setup at SS | 900 MHz, 33 ps uncertainty, 5% OCV | +90.2 ps (tile), +124.9 ps (top), sign-off | tc_tile_signoff_6, siegenite_tc_signoff_7 |
| hold at SS and FF | no violation, 8 ps uncertainty | +8.1 ps (tile), +6.4 ps (top), both at FF, sign-off | same |
| `fab_clk`, setup and hold | 400 MHz, 75 ps and 8 ps uncertainty | setup +1,082.7 ps at SS, hold +8.0 ps at FF | the top's final timing report, siegenite_tc_regs_2 |
| shift mode | 100 MHz | setup +5,765.3 ps (tile), +555.6 ps (top) at SS; hold as above | tc_tile_signoff_6, siegenite_tc_signoff_7 |
| throughput | 16 x TILE_ROWS = 64 MAC per cycle | 64.00 on the RTL; 64.00 on the routed netlists of the whole array | bench run `test=workload`; `make checks CHECK_STAGE=final` |
| L2 bus latency | exactly 2 cycles | 2 on the RTL; 2 on the routed netlists | bench run `test=latency`; `make checks CHECK_STAGE=final` |
| accumulator read to write-back | at most 8 cycles | 4 (tile assertion) | bench, all runs |
| tile input to accumulator update | at most 10 cycles | 7 (tile assertion) | bench, all runs |
| last operand to result port | at most 16 cycles | 11 | bench run `test=latency` |
| power at the workload | tile at most 7.4 mW, macro at most 144 mW (release 1.1) | 6.81 mW a tile; 134.8 mW the macro, the tiles included | tc_tile_signoff_6, siegenite_tc_signoff_7 |
| cells | about 364,000 placed (plan) | 199,659 synthesized (16 x 11,568 + 14,571); 16 x 12,518 + 49,000 = 249,288 placed and routed; TILE_ROWS = 4 | specification (Size), tc_tile_signoff_6, siegenite_tc_signoff_7 |
| tile utilization | 52% at start, after the scan swap; outline then frozen | 51.9% at the freeze; 44.2% after the swap and 47.2% routed in the frozen core | tc_tile_power_2 |
| tile outline (frozen) | 67.230 um square | 67.230 x 67.230 um, 4,519.9 um2 (goal met) | tc_tile_signoff_6 |
| die outline (frozen) | 295.488 x 355.050 um | 295.488 x 355.050 um, 104,913 um2 (goal met) | siegenite_tc_signoff_7 |
| channels | at most 10 um | 9.99 um (rows), 5.18 um (columns) | `make top-check-floorplan` |
| global-route overflow, tile | zero, worst gcell reported | 0; worst gcell (24.2, 45.9) um, 56 of 63 tracks (89%) | tc_tile_power_2 |
| flat against abstract timing | at most 10 ps worse, worst 100 paths | +0.26 ps setup (SS), +0.36 ps hold (FF) over 300 paths | `make check-flat-timing`, siegenite_tc_regs_2 |
| static IR drop | 1.0% tile, 2.0% top | 0.34% (tile), 1.07% (top), with ideal supplies on the pins | tc_tile_signoff_6, siegenite_tc_signoff_7 |
| SLVT share | at most 25% per partition | 0.0% in both partitions | `make checks CHECK_STAGE=final` |
| scan chains | 4 per tile, 8 in the top | 72 chains shifted through on the routed netlists | `make checks CHECK_STAGE=final` |
| layers | tile M1-M6, top to M7, M8-M9 power | as set and checked | `make check-floorplan`, sign-off routing |
| clock insertion and skew | own bound: 30% and 5% of the period | tile 118.8 to 136.0 ps, skew 17.2 ps; top 273.7 to 324.7 ps, skew 51.0 ps (SS) | `make clock-report top-clock-report`, siegenite_tc_regs_2 |
| register interface across clock ratios | BUSY, ENABLE, STEPS at any ratio; JOBS with `fab_clk` above a quarter of `core_clk` | bench cases at `core_clk` 250 MHz and 1.25 GHz against 400 MHz pass | bench runs `test=control`, `test=core_reset` |
| FLAGS across a fab reset | a clear that reached the core stays done, and flags set after it stay | 144 of 144 cases at `core_clk` 900 MHz and 1.6 GHz read 3, then 2 | `make regs-bench` (design review, S9) |
| BUSY across a fab reset during a core reset | reads 1 until the echo of the value sent after it, and does not fall and rise | 54 of 54 cases at `core_clk` 250 MHz; FLAGS reads 3 in 18 of 18 cases across the handshake define | `make regs-bench` (design review, S11) |

The cell count stays well under the plan's 364,000. The plan took 22,000
cells a tile, but ASAP7's full adders and compound gates make the average
cell about 0.143 um2, so the same area holds fewer cells; the corrected
size is in the specification (section "Size"), and nothing was padded or
cut to meet the number.

What the sign-off runs and the project's checks leave out:

- The DRC deck runs on a drawn sample of windows in each run. The tile's
  layout is release 1.1's, byte for byte, and every one of its 49 windows
  has been checked, over the tile's whole run and nine more draws
  (runs/drc_coverage_2.rst). The top was laid out again in release 1.3, so
  the draws of release 1.2's top no longer count: on the new GDS the whole
  run's draw and six more have checked 555 of its 1,080 windows, 171 of
  180 in the spine, 125 of 208 in the channels, 74 of 116 at the margins
  and 185 of 576 over the tiles, whose own layout the tile's draws cover.
  Each draw passed the deck. The other 525 windows of the top have not been
  checked on this GDS; the map is runs/drc_windows_top_8.txt, and the draws
  are in runs/drc_coverage_4.rst.
- ASAP7 has no LVS deck. The sign-off command traces the GDS's metal and
  vias to the cells' pins and extracts no device.
- The top is timed through the tile's Liberty views. The project's flat
  timing check times 300 paths at each corner flat as well, and finds them
  at most 0.36 ps worse.
- The sign-off equivalence checks compare with `scan_en` at 0, so the scan
  outputs are not compared. The project's scan shift check shifts through
  all 72 chains of the routed netlists.
- The shift-mode Liberty views come at SS and FF only, and `scan_en` has
  no arc in any view, so its change between shift and capture is not
  timed. The views' setup and hold arcs include the macro's clock tree and
  derates, but the clock-to-output arcs leave the derates to the chip, so
  time the macro with propagated clocks and 5% derates. That was compared
  with the routed databases on the shift views' scan ports only, and on
  release 1.1's views, not again on the tops of releases 1.2 and 1.3 (Integration notes,
  section "Views"; run record "Hand-off views read back, second run").
- OpenSTA, as installed, leaves the flops behind clock gates unclocked in
  shift mode, so the readback's routed shift step leaves 400 endpoints of
  the tile and 11,368 of the top unconstrained. The shift views avoid this
  by holding the scan flops' SE pins at 1 rather than `scan_en`.
- The netlist run of the whole array is zero-delay. It runs all twelve
  runs of the bench's list, every test at every seed that the list names
  (runs/netlist_run_3.rst), and all twelve passed on release 1.3's
  netlists (runs/register_reset_2.rst).
  Only the tile is simulated with delays: `make tile-timed` runs the tile
  testbench on the routed tile with its extracted delays at SS and FF, with
  the pins at the port budgets and the cells' timing checks on, and passed
  at both corners (20,000 cycles each, runs/timed_run_1.rst); `make
  tile-timed-scan` shifts all four chains with the same delays and passed
  at both corners too. It is no
  timing sign-off: it reads the tile's worst path 73 to 86 ps shorter than
  static timing does, times no input hold, and the top-level testbench
  drives and reads its pins too soon after the clock edge for a timed run
  of the top.
- The top keeps 6,306 hold buffers, 1,142 more than release 1.1's, because
  an input is timed from the mean clock arrival without common path credit
  and the top's clock tree spreads 51.0 ps at SS against release 1.1's
  45.7 ps. In release 1.2 most sat on the A and L2 input registers; their
  classes were not counted again (runs/register_reset_1.rst,
  runs/register_reset_2.rst, runs/siegenite_tc_clock_2.rst). The tile
  keeps 691 on its operand inputs. Cutting them was not attempted in
  releases 1.1 to 1.3.
- Of the top's own power, the buffers on the A and B broadcast, the `b_data`
  inputs and the L2 pass-through were broken down (runs/power_breakdown_1.rst)
  but not changed in release 1.1: the macro's goal was met by the tile.
- JOBS is exact across a core reset only while the `fab_clk` period is at
  most four `core_clk` periods; on the RTL before the CTRL handshake, the
  bench's JOBS case failed only outside that range (doc/design_review.rst,
  S6).
- The STEPS case S7 is driven only by the register block testbench, in
  zero-delay simulation, so a metastable capture rests on the crossing
  argument of the specification (Clocks and crossings). Likewise no
  simulation shows a fab reset asserted inside a flop's setup and hold
  window; that its held values load whole rests on the specification
  (Resets; design review, S10).
- Two tile mutants survive in sign-off's mutation check, which runs the
  top-level bench: `runs/tc_tile_signoff_1.rst` shows why no test at the
  top's ports can catch them. The tile testbench catches both, and CI runs
  it on both faulty tiles (doc/verification.rst, section "Unit testbenches
  on faulty RTL"). At the top, two mutants of the register block's
  handshake define survive (29 of 30 and 19 of 20 caught): the CTRL request
  synchronizer's clear stuck inactive, and the acknowledge's extra flop set
  to 1 at the define. No input at the block's ports tells either from the
  design in a zero-delay simulation; the first matters only where two
  synchronizers resolve a cycle apart (runs/register_reset_2.rst).

The RTL is frozen (see the specification, section "RTL freeze"): the tile
and die outlines above are fixed, and a later RTL change needs a reason
from a report, a review or a failing test. The register block's CTRL
handshake is such a change, for the design review's S5 and S6, and so is
the tile's pipeline change of release 1.1, for the power report, read
against the specification alone first (design review, P1 to P3), and the
register block's reset repair of release 1.2, for two faults (design
review, S9 and S10), and its handshake define of release 1.3, for a third
(design review, S11).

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

It runs the numerics model check, the tile and register block testbenches
with their faulty copies of the RTL, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile through routing
and the top through detailed placement with the flow's own checks,
equivalence of the tile's netlists with the RTL, the floorplan and scan
checks with their bad cases, `signoff run --early` at both levels, the
project's own scan, reset and SLVT checks on the placed netlists. It ends
with a line `N passed, N failed`. The routed steps (GDS, hand-off views,
the own checks on the routed netlists and flat timing) run in `make
signoff`. The function checks of both levels run beside the layout steps,
and CI took 22 minutes from a clean clone with an empty home folder
(1,321 s, beside the release run and DRC draws; runs/release_1_1.rst).
From a clean clone of commit 1393d03 it took 14 minutes, 839 s of them in
`make ci`, beside four DRC draws (runs/ci_clean_2.rst), and from one of
commit 3287468, which adds the timed runs of the tile to the routed checks,
13 minutes, 754 s of them in `make ci` (runs/ci_clean_3.rst), and from
one of commit 2a1f582 (release 1.2) 15 minutes, 863 s of them in `make
ci`, beside the release run (runs/release_1_2.rst), and from one of commit
77a0749 (release 1.3) 10 minutes, 593 s of them in `make ci`, beside the
release run and two DRC draws (runs/release_1_3.rst).

`make signoff` rebuilds every level from a clean checkout, writes the
hand-off views and reads them back, runs the whole sign-off command on the
tile and then on the top, and then the project's own checks of the routed
layouts, the netlist run of the whole array among them. `make signoff
SIGNOFF_FLAGS=--release` holds both runs to the release bars; its runs from
a clean checkout are in runs/release_1_3.rst for release 1.3,
runs/release_1_2.rst for release 1.2,
runs/release_1_1.rst for release 1.1 and runs/release_1_0.rst for release
1.0.

`make power-breakdown DESIGN=LEVEL` totals a sign-off run's power of a
level by unit, stage and buffer, and `make power-estimate DESIGN=LEVEL`
estimates a placed or routed level's power at the workload before sign-off
(doc/verification.rst, section "Power breakdown and estimate").

Single stages:

    make DESIGN=tc_tile synth          # tile synthesis
    make DESIGN=tc_tile place          # tile through detailed placement
    make DESIGN=tc_tile equiv          # equivalence with the RTL
    make top-place                     # top through detailed placement
    make top-gds                       # top through routing and the merged GDS
    make handoff                       # GDS, LEF, Liberty of both modes, netlist, SPEF and SDC of both levels
    make handoff-readback              # read every hand-off view back
    make netlist-run                   # every run of the bench list on the routed netlists
    make tile-timed tile-timed-bad     # tile testbench on the routed tile with its delays, and at 800 ps
    make tile-timed-scan tile-timed-scan-bad  # scan shift of the routed tile with its delays, and a late clock
    make hold-classes DESIGN=siegenite_tc   # hold paths and buffers by class
    make checks                        # own scan, reset and SLVT checks
    make model-check                   # numerics model against the directed cases
    make tile-bench tile-bench-bad     # tile testbench, and on two faulty tiles
    make regs-bench regs-bench-bad     # register block testbench, and on faulty copies

Every stage reruns when the content of its inputs changes. `build/` starts
empty in a clean checkout.
