Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below came with a failing case worked through the plan, and the
plan was changed. A later reading of the plan added the cases S1 to S4. The
last column names the test or run that covers each finding and its result
at the commit that this table belongs to.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by, result
   * - R1
     - Twelve tiles are measured against a throughput goal of 64, which
       they can never meet.
     - high
     - The throughput target is 16 x TILE_ROWS, in the bench threshold and
       in the goal. Unused ports at three rows are listed in the interface
       document.
     - First synthesis and TILE_ROWS decision (run record "First synthesis and the tile count");
       bench run ``test=workload``. Four rows give 221,631 cells, nearer 364,000 than three, so TILE_ROWS is 4; the workload prints 64 against a goal of 64: passed.
   * - R2
     - A four-entry result buffer does not cover the five-cycle credit
       loop, so STEPS = 1 drains 4 beats in 5 cycles.
     - medium
     - Six entries, one more than the loop derived in the specification
       (Flow control).
     - Bench run ``test=workload`` at STEPS 1, 2 and a large value.
       64 per cycle at each STEPS value: passed.
   * - R3
     - A NaN or infinity held in the accumulator is read back as a number
       on the next step.
     - medium
     - Each accumulator entry has a class tag, and the special-value rules
       take the accumulator as a thirteenth input.
     - Directed multi-step cases (``make model-check``); bench run
       ``test=numerics``. 84 directed cases and the numerics runs: passed.
   * - R4
     - STEPS changes under an output set in progress, or is captured while
       a fab reset clears it.
     - high
     - STEPS moves through a transfer register that no reset clears, is
       captured on ENABLE rising and applies from the next set. BUSY holds
       until the set completes.
     - Bench run ``test=control``. Passed.
   * - R5
     - A source that waits for a joint handshake on A and B pairs every
       later word one off.
     - low
     - A and B are independent streams paired in order of acceptance.
     - Bench run ``test=backpressure``. Passed.
   * - R6
     - With a synchronizer on ``fab_rst_n``, a write in the first cycle
       after release completes OKAY and is lost.
     - high
     - ``fab_rst_n`` is HRESETn, deasserted synchronously, timed as an AHB
       input and used without a synchronizer.
     - Bench run ``test=fab_reset``. Passed.
   * - R7
     - Flag toggles lose back-to-back events, and a reset invents one.
     - medium
     - Flags are sticky levels in the core domain read through
       synchronizers. The clear crosses by handshake.
     - Bench run ``test=flags``. Passed.
   * - R8
     - A Gray JOBS counter cleared by a core reset can be read as a jump.
     - medium
     - JOBS is counted in the fab domain from a core toggle that a short
       core reset does not clear, and is ignored while the core is in reset.
     - Bench runs ``test=core_reset`` and ``test=fab_reset``. Passed.
   * - R9
     - The tile outline sized before the scan swap lands at 56% before the
       clock tree, at the compressor hot spot.
     - medium
     - The 52% is taken after the scan swap.
     - First tile placement (run table). 52% after the swap, 52.2% after placement: passed.
   * - R10
     - 950 ps of logic per stage does not fit at SS with scan flops, skew,
       uncertainty and derate.
     - medium
     - 900 ps per stage, synthesis against the scan flop's setup, and the
       accumulator read split from the shift distances.
     - Placed timing at SS within 5% of the period at both levels (run table).
       Placed WNS +89.7 ps in the tile and +85.0 ps in the top, against -56 ps allowed: passed. After routing, the tile's sign-off gives +98.1 ps at SS and the top's slack check passes.
   * - R11
     - The top's units add up to 11,000 cells, though its flops alone need
       about 6,100.
     - medium
     - The top is re-estimated at about 14,000 cells, and the first
       synthesis replaces the estimates.
     - First synthesis count by unit and level (run record "First synthesis and the tile count").
       Recorded: 12,943 cells a tile and 14,543 in the top.
   * - S1
     - ENABLE falls while the two ports are out of step, so words of the
       next set wait in the input buffers and a new job pairs them one off.
     - high
     - A set starts when either port accepts its first word. With ENABLE
       clear each port accepts only up to the end of the last started set.
     - Bench run ``test=control``. Passed.
   * - S2
     - BUSY, read right after ENABLE is cleared, shows the core's state from
       before the write while a set is starting.
     - high
     - BUSY is held for six fab cycles after every CTRL write and after a
       fab reset, and while the core reports ENABLE or an open set.
     - Bench run ``test=control``. Passed.
   * - S3
     - "Drained" meant both the accumulator read and the result port, so
       BUSY and JOBS could report a set with six beats still buffered.
     - high
     - A set is complete when its eighth result beat moves at the result
       port, for BUSY and JOBS alike.
     - Bench run ``test=control``. Passed.
   * - S4
     - A second FLAGS clear written while the first is still crossing is
       lost.
     - medium
     - Pending clears are kept per flag in the fab domain and sent until
       acknowledged. A pending bit reads 0.
     - Bench run ``test=flags``. Passed.
