Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below came with a failing case worked through the plan, and the
plan was changed. A later reading of the plan added the cases S1 to S4, and a
reading of the finished block against other clock ratios added S5 to S7,
and the register block testbench written for S7 added S8.
Two faults found in the register block after release 1.1 added S9 and
S10, and working out their fix added S11.
The tile's pipeline change of release 1.1 was read against the
specification and the change alone, and added P1 to P3. That reading worked
the new largest-exponent rule, the alignment, the held carry-save bits and
the pipes through cases and proofs of its own, and showed no fault of
function. The last column names the test or run that covers each finding
and its result at the commit that this table belongs to.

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
     - BUSY is held after every CTRL write and after a fab reset, and while
       the core reports ENABLE or an open set. The hold was six fab cycles
       until S5 replaced it by the core's echo.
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
   * - S5
     - ENABLE = 1 and then 0 in back-to-back transfers, operands waiting at
       both ports, with ``core_clk`` at 400 MHz or below against a 400 MHz
       ``fab_clk``. BUSY was held for six fab cycles, however long the core
       took to see the value, so it could read 0 while the core had still
       to act on the pulse, and a pulse could open a set or not.
     - high
     - ENABLE crosses with a request toggle that the core echoes three core
       cycles after its synchronizer, once ACTIVE covers any set that the
       value let start. One value is in flight at a time, a later CTRL write
       waits for the echo, and BUSY is held until it.
     - Bench run ``test=control``, which ends with eight such pulses at
       ``core_clk`` 250 MHz and four at 1.25 GHz: each must open a set, and
       every STATUS read is held to the BUSY rules. Passed. On the RTL
       before the fix it failed at 250 MHz: four of the eight pulses opened
       no set, and BUSY read 0 in 58 reads before the core could have taken
       the last value. No read showed BUSY = 0 with a set open at the ports,
       because ACTIVE arrived about 2 ns before the hold ended.
   * - S6
     - A core reset of eight cycles or more in mid-traffic with a fast
       ``core_clk`` against a 400 MHz ``fab_clk``. The set-completed toggle
       was cleared eight core cycles into the reset, and only a count of
       cycles kept that behind the fab side's stop, so JOBS could count a
       set that never completed.
     - medium
     - The fab side returns its stopped state through a synchronizer, and
       the core clears the toggle only once it sees it. The resume after
       the reset stays timed: the specification (Resets) states the range.
     - Bench run ``test=core_reset``, which ends with two 24-cycle core
       resets in mid-traffic at ``core_clk`` 1.25 GHz and again at 250 MHz,
       the second with the toggle at 1: JOBS must equal the sets completed
       at the result port. Passed. The RTL before the fix also passed at
       both: its clear reached the fab side about two fab cycles later than
       the finding assumed. A diagnostic run at 2.5 GHz, outside the range
       that the specification now states, counted 4 sets for 3 on that RTL
       and none extra on the fixed one, where only the bench's own ratio
       guard failed.
   * - S7
     - With ``core_clk`` at 400 MHz or below, ENABLE written 1, 0 and 1 with
       a STEPS write between, in successive transfers: the STEPS transfer
       register loads again while the core may still be capturing it from
       the first rising edge.
     - medium
     - The register loads only with a value sent to the core, and a send
       waits for the echo of the last one, which follows the capture.
     - Register block testbench (``make regs-bench``, seed 1): ENABLE 1, 0,
       1 with STEPS between, back to back, with reads between and with idle
       gaps around the capture and the echo, at ``core_clk`` 1.25 GHz, 900,
       400, 300, 250, 200 and 100 MHz, three phases each. At 400 MHz and
       below, STEPS was written before the core's capture in 132 sequences
       and ENABLE = 1 in 73, and an assertion on the transfer register held
       it from the ENABLE rise to the capture: 62,997 checks passed. Two
       faulty copies of the block, loading the register on every STEPS
       write or on every ENABLE = 1 write, fail it (``make
       regs-bench-bad``). A zero-delay run cannot show a metastable
       capture, which the crossing argument in the specification (Clocks
       and crossings) still covers.
   * - S8
     - ENABLE written 1, 0 and 1 in successive transfers with a STEPS write
       between, at any clock ratio: the second 1 replaces the 0 that still
       waits for the first echo, so the core sees no fall and no rise and
       keeps the first STEPS value, while STEPS reads back the second. The
       interface document (Registers, STEPS) said that a write of ENABLE
       from 0 to 1 hands STEPS to the core.
     - low
     - The interface document (Registers, STEPS; Ordering at one register
       or resource) now says that the core takes STEPS only at a rise that
       it sees, and that a new STEPS value needs BUSY to read 0 after
       ENABLE = 0. The design is unchanged.
     - Register block testbench, back-to-back sequences: no second rise in
       any of 84 runs, at every ratio, and the core kept the first STEPS
       value in each. With idle gaps that let the echo return, the second
       rise came in 156 of 168 runs and carried the second value. Passed.
   * - S9
     - NAN_RESULT and INF_RESULT set, and a result beat with a NaN and an
       infinite lane held at the port. FLAGS = 3 is written, its data phase
       ending at W, and the beat moves once the clear has reached the core.
       A fab reset of four to six edges, first sampled low two to five fab
       cycles after W, sets the clear request to the acknowledge seen so far
       while the core's acknowledge is still on its way, so the core takes
       a new request and clears again with the old mask. FLAGS reads 2, 1
       or 0 instead of 3, at 900 MHz and at other ratios.
     - high
     - No reset changes a request toggle in a way that the other side has
       not acknowledged (specification, Resets): the CTRL and FLAGS request
       toggles keep their values through a fab reset, and a core reset
       makes the clear acknowledge follow its request.
     - Register block testbench (``make regs-bench``, seed 1), FLAGS clear
       then fab reset at ``core_clk`` 900 MHz and 1.6 GHz, three phases
       each, the reset starting one to eight fab cycles after W and lasting
       four to six edges: all 144 cases read 3 then 2. The block before the
       fix failed 60 of the 144, and a faulty copy with the old reset
       assignment fails the bench (``make regs-bench-bad``). Passed.
   * - S10
     - The last ENABLE rise handed STEPS = 1 to the core, and software
       writes STEPS = 0x0100 and then CTRL = 1. ``fab_rst_n``, which
       AHB-Lite lets the system assert asynchronously, falls inside the
       setup and hold window of the edge that ends the CTRL write's data
       phase. The pin was part of the load enable of the STEPS transfer
       register and of the clear mask, so some bits can load while others
       keep their value, and ENABLE can rise with a STEPS value that was
       never written (0x0000 is possible). A clear mask can tear the same
       way.
     - high
     - Both registers load on decisions taken from registers alone, so at
       any edge each loads all bits or none; the load and the ENABLE rise
       come from the same decision. The documents say that ``fab_rst_n``
       may be asserted asynchronously and must be released synchronously.
     - No failing test: a zero-delay simulation cannot show a torn load.
       The reasoning is in the specification (Resets). The register block
       testbench, the top-level bench and the reset check pass on the
       changed block.
   * - S11
     - A CTRL value or FLAGS clear is sent less than one round trip of its
       acknowledge before a fab reset, and the fab side sees CORE_IN_RESET
       at the reset's second edge or later. The reset then sets the request
       toggle to 0 under the request in flight, to define the toggles at
       power-up. A late acknowledge of the earlier request can be taken
       for that of one sent after the release, for up to one round trip,
       so that BUSY reads 0 too early, a CTRL value is sent before the core
       has seen the last one for three cycles, or a cleared FLAGS bit reads
       back before its clear has reached the core.
     - high
     - No reset sets a request toggle to a value that the core has not
       acknowledged. Such a fab reset asks the core to hold its side of
       both handshakes at 0, and sets the toggles and acknowledges to 0
       only once it sees the hold, sending nothing until the core lets go
       (specification, Resets). The fab reset's ENABLE = 0 no longer
       waits for the core to leave reset.
     - Register block testbench (``make regs-bench``, seed 1), fab reset
       during a core reset at ``core_clk`` 250 MHz, three phases: CTRL = 0
       sent at W0, a reset of four to six edges first sampled low two to
       four fab cycles after W0, CTRL = 0 written at F, the request toggle
       at either value, and STATUS read in every cycle from W1. BUSY must
       read 1 until four core cycles plus one fab cycle after W1, must not
       fall and rise again, and must read 0 twelve fab plus twelve core
       cycles after W1. The block before the fix failed 25 of the 54
       cases; this one passes all 54, and a faulty copy that sets the
       toggles without the hold fails the bench (``make regs-bench-bad``).
       Passed.
   * - P1
     - After the tile's pipeline change, the specification's size table
       gives 2,721 flops a tile against about 2,007 in the new RTL, and the
       physical plan still derives the frozen outline from 52%
       utilization, which no longer holds.
     - low
     - The specification (Size, Physical plan) gives the new counts and
       says that the frozen core now holds the rows at 44%. The floorplan
       keeps the frozen core side and fails if the cells need more.
     - Synthesis of the new RTL: 11,568 cells, 2,008 flops, 1,605 um2;
       ``make check-floorplan`` on the placed tile: core 62.910 um square
       as frozen, 44.5% of the rows. Passed.
   * - P2
     - A comment in the alignment said both candidate shift distances are
       formed while the accumulator is read, but the distances from the
       accumulator's exponent need the read. The new E4 path runs from the
       read mux through a compare, a subtract, the drop test and the first
       alignment level, so its timing had to be shown.
     - low
     - The comment says which distances wait for the read.
     - Timing of the routed tile at SS with its extracted wires (run
       record "Tile pipeline and clock gates for power"): the worst setup
       slack into the E4 registers is +113.8 ps, from the read slot, and
       the tile's worst path stays in the split stage at +80 ps. Passed.
   * - P3
     - Verilator's lint with all warnings reports the constant row of the
       carry-save tree as unused, because it is rebuilt after the E5
       registers.
     - low
     - The constant row is added after E5 only, and the tree's first three
       levels carry the twelve terms and the accumulator alone. The bits
       that the E5 registers leave out, proved zero, stay unread, and the
       lint reports them as unused. The tile's RTL is not linted in CI,
       and release 1.0's RTL had such warnings too (an unused carry bit
       and ``scan_in``).
     - Tile bench, 100,000 cycles, 27,874 results: passed; the netlist of
       the corrected RTL is identical to that of the reviewed one.
