Tile sign-off, second whole run
===============================

The whole sign-off command ran again on the routed tile, with ``signoff run
signoff/tc_tile.toml -j 6`` in the work tree at commit e0194f2. The tile's
RTL and layout are those of the first run: its build came out the same
(final netlist sha256 starting ``23edc9fc3b00``). What changed is the top
bench, which tests the tile where it stands: it now has the clock-ratio
cases of the register interface and follows the CTRL request and echo. The
run took 36 minutes beside other work, and the verdict was::

   SIGNOFF PASS tc_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

The figures agree with the row of the first run within 2% (``record``, 18
of 18 items). Power at the workload rose from 8.3245 to 8.4126 mW, because
the workload run is the new bench's. The others are unchanged::

   setup_slack_ns=0.09807 hold_slack_ns=0.007595 power_mw=8.4126
   ir_drop_pct=0.339 die_area_um2=4519.9 wire_length_um=58712

``goals`` now holds the frozen outline (67.230 um square, 4,519.9 um2) and
passed. ``mutants`` caught 29 of 30 and 18 of 20, with two of the first
run's three survivors left (``u_align.finalist[8]`` stuck at 1 and the
tile's ``reset_n`` stuck at 1), for the reasons given in the first run's
record. The notes on ``rtl``, ``drc``, ``lvs`` and ``ir`` are as in the first
run.
