Tile sign-off, first whole run
==============================

The whole sign-off command ran on the routed tile with ``signoff run
signoff/tc_tile.toml --record -j 4``. It took 30 minutes, on the RTL of the
commit that armed the RTL's invariant checks at the first reset, and the
layout of the run record "Tile from placement to GDS, first run". The verdict was::

   SIGNOFF PASS tc_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

The figures it wrote to ``runs/signoff.csv`` include::

   setup_slack_ns=0.09807 hold_slack_ns=0.007595 power_mw=8.3245
   die_area_um2=4519.9 core_area_um2=3957.7 cell_area_um2=2185.3
   synth_cells=12943 wire_length_um=58712 timed_endpoints=10972

An earlier whole run on the same layout failed ``gatesim`` with 0 of 22
items. The bench runs the tile's netlists inside the top's RTL from random
and all-ones start states, and the sequencer's and drain's invariant checks
fired at the first clock edge, before the bench's reset had acted. Arming
the checks at the first reset fixed it (24 of 24 items passed); the tile's
netlist did not change.

Notes from the report that leave something out:

* ``rtl``: 82 of 8,195 compare points, in the product array, rest on 20,000
  random cycles rather than a proof.
* ``drc``: the deck ran on 36 of the die's 49 windows; 11,940 markers in 10
  rules that stock blocks also break were not judged.
* ``lvs``: ASAP7 has no LVS deck; the metal and vias were traced to the
  cells' pins and no device was extracted.
* ``ir``: static, with ideal supplies on the 12 M6 pin shapes of each net.
* ``mutants``: the check passed, with three survivors (29 of 30 and 18 of
  20 caught). None of them can change what the top's ports show, so no test
  can catch them; the bench gained a directed E_max section anyway, and a
  rerun of ``--only bench,mutants`` left the same three:

  - ``u_align.finalist[8]`` stuck at 1 in the compare of finalist 0 against
    finalist 5. Finalist 5 holds pair 3's hi x lo and lo x hi products, which
    are non-zero only when pair 3's hi x hi product is, and that product
    reaches finalist 4 with an exponent at least 7 higher. Finalist 5 can
    therefore never be the maximum, and the mutant only turns a false
    compare into a true one where the choice does not depend on it.
  - ``reset_n`` of ``tc_tile`` stuck at 1. Beats and drains inside the tile
    then finish instead of being dropped at a core reset. Their writes land
    at least seven edges before the first new write, every new set starts
    each slot with a first step that ignores the old contents, and the
    spine takes a tile result only in the cycle after its own drain
    command, which the reset clears.
  - ``drain_valid_q`` of ``tc_tile`` stuck at 1. The tile's result register
    then reloads every cycle from the last drained slot, but the spine
    samples it only in the cycle after a drain command, when it holds the
    same value as in the design.

During the tile's development, before any sign-off run, two pieces of logic
were removed after mutants of the RTL author's own showed that no output
could depend on them: a sign gate on flushed results, which a zero exponent
already reads as +0, and an underflow compare written as ``< 1`` where
``< 0`` gives the same result. Both changes leave the function as the
specification states it; they are listed here because they followed a
mutant rather than a test.
