Siegenite-TC specification
==========================

Siegenite-TC is the FP32-emulation tensor engine of one compute core. It
multiplies operand beats from the core's operand buffers in sixteen
identical tiles, accumulates them with the precision of a fused dot-add
unit, and drains FP32 results to writeback. It also carries the core's
544-bit L2 read-return bus from west to east through two register stages.

The block is hardened on ASAP7 at 900 MHz in two levels. The tile
``tc_tile`` is hardened once and placed sixteen times. The top
``siegenite_tc`` holds the tiles, the control spine and the pass-through
flops. Port-level behaviour, the register map and every ordering rule that
a testbench needs are in the Siegenite-TC interface document. This document
gives the arithmetic, the pipeline and the physical plan.

The numerics follow the fused dot-add (FDA) organization described in the
TensorGauge slides (ARITH 2026), sections "Microarchitectural Design Space"
and "Background", with a 36-bit fraction window.

Operation
---------

A beat is one 512-bit word from port A paired with one 512-bit word from
port B. The two ports are independent valid/ready streams, and the n-th
word accepted on A is paired with the n-th word accepted on B.

Port A carries four rows of four FP32 values and port B four columns::

   a_data[128*r + 32*k +: 32] = A[r][k]
   b_data[128*c + 32*k +: 32] = B[k][c]

Tile (r, c) computes one fused dot-add of A row r with B column c (four
FP32 pairs, k = 0 to 3) into one of its eight accumulators. The top
assigns beat n of an output set to slot ``n mod 8`` and step ``n div 8``.
An output set therefore holds 8 x STEPS beats and produces 8 slots x 16
tiles = 128 outputs, each the sum over K = 4 x STEPS products. The first
step of every slot starts from zero. After its last step each slot is
drained as one 512-bit result beat, in slot order, with lane ``4c + r``
holding tile (r, c)::

   res_data[128*c + 32*r +: 32] = D[slot][r][c]

At one beat per cycle the block performs 16 x 4 = 64 FP32-equivalent
multiply-accumulates per cycle.

Numerics
--------

The reference model, the package ``tc_model_pkg``, implements these rules
bit for bit, and the testbench scoreboard uses it. All exponents below are
unbiased.

Operand classes
~~~~~~~~~~~~~~~

An FP32 operand with sign s, biased exponent e and fraction f belongs to
one class:

================  ===========================  ==================================
class             encoding                     use
================  ===========================  ==================================
zero              e = 0 (any f)                subnormals are read as zero
normal            1 <= e <= 254                split into hi and lo
infinity          e = 255, f = 0               special-value rules only
NaN               e = 255, f != 0              special-value rules only
================  ===========================  ==================================

Split
~~~~~

A normal operand x = (-1)^s x 1.f x 2^E is split into two BF16 values.

* ``hi`` is x truncated to BF16: sign s, exponent E, fraction f[22:16].
* The residual x - hi is exact: (-1)^s x f[15:0] x 2^(E-23). If f[15:0] is
  zero, ``lo`` is zero.
* Otherwise the residual is rounded to 8 significant bits with
  round-to-nearest-even. A carry out of the rounding raises its exponent by
  one. ``lo`` keeps the sign s.
* If the exponent of ``lo``, after any carry, is below -126, ``lo`` is
  flushed to zero.

Because ``lo`` is rounded, hi + lo can differ from x in its last bits, so
x times 1.0 is not always x (0x3F80FFFF x 1.0 gives 0x3F810000), and
0x7F7FFFFF x 1.0 overflows to infinity.

Zero, infinite and NaN operands have hi = lo = 0 in the datapath. Their
effect comes only from the special-value rules, so an infinite operand never
meets its own zero ``lo`` part.

Products
~~~~~~~~

For each pair k the tile forms three exact products, and drops lo x lo::

   P[3k+0] = hi(a_k) x hi(b_k)
   P[3k+1] = hi(a_k) x lo(b_k)
   P[3k+2] = lo(a_k) x hi(b_k)

A BF16 factor with exponent E and 8-bit significand S (128 <= S <= 255)
has the value S x 2^(E-7). A product of two non-zero factors is the 16-bit
integer Sa x Sb in [2^14, 2^16) with exponent Ea + Eb, meaning the value
(Sa x Sb / 2^14) x 2^(Ea+Eb), a significand in [1, 4). Its sign is
sa xor sb. A product with a zero factor is zero.

The accumulator, when finite and non-zero, is a 32-bit significand M in
[2^31, 2^32) with exponent Eacc, meaning (M / 2^31) x 2^Eacc. On the first
step of a slot the accumulator is zero.

Alignment
~~~~~~~~~

The twelve products and the accumulator are the 13 terms. Zero terms take
no part in the maximum. E_max is the largest exponent among the non-zero
terms. For a term with exponent Et the distance is d = E_max - Et, and its
magnitude is aligned to 2 integer and 36 fraction bits relative to E_max,
truncated toward zero::

   product:      T = floor(P x 2^22 / 2^d)
   accumulator:  T = floor(M x 2^5  / 2^d)

T fits in 38 bits. A distance of 38 or more gives T = 0. The term's sign is
applied after the truncation, so that positive and negative terms lose
their low bits alike.

Sum and round
~~~~~~~~~~~~~

The 13 signed terms are added exactly. The sum S is a 43-bit two's
complement integer with the value S x 2^(E_max - 36).

* If S = 0, the result is +0.
* Otherwise let n be the index of the leading one of ``|S|``. The exponent
  before rounding is Er = E_max - 36 + n.
* If n <= 31, the significand is exact: M = ``|S|`` x 2^(31-n).
* If n > 31, ``|S|`` is rounded to 32 significant bits with
  round-to-nearest-even: M = rne(``|S|`` / 2^(n-31)). If M reaches 2^32, M
  becomes 2^31 and Er rises by one.
* If Er > 127, the result is an infinity with the sign of S.
* If Er < -126, the result is +0.
* Otherwise the result is finite with the sign of S, exponent Er and
  significand M.

The result is written to the accumulator: FP32's exponent range with 8
fraction bits beyond FP32.

Special values
~~~~~~~~~~~~~~

Every accumulator entry carries a class tag: finite, +infinity, -infinity
or NaN. A finite entry with zero significand is the value +0. The other
fields of a non-finite entry carry no value. The rules
below take the four pairs and the accumulator's tag as inputs, and the
first rule that applies decides the step.

====  =============================================================  ===============
rule  condition                                                      result
====  =============================================================  ===============
1     any a_k or b_k is NaN, or the accumulator is NaN               NaN
2     a pair has one infinite and one zero operand                   NaN
3     the infinite products (sign sa xor sb of each pair with an     NaN
      infinite operand) and an infinite accumulator include both
      signs
4     there is an infinite product or an infinite accumulator        infinity of
                                                                     that sign
5     otherwise                                                      the sum above
====  =============================================================  ===============

A zero operand in rule 2 includes a subnormal. The sum in rule 5 can
itself overflow to an infinity. An infinity or NaN stays in the accumulator
until the output set ends, because every later step meets it in rule 1, 3
or 4.

Exit rounding
~~~~~~~~~~~~~

On drain each slot is converted to FP32:

==============================  ==========================================
accumulator                     result
==============================  ==========================================
NaN                             0x7FC00000
+infinity, -infinity            0x7F800000, 0xFF800000
+0                              0x00000000
finite, exponent E, M           {s, E + 127, m[22:0]} with m = rne(M / 2^8);
                                if m reaches 2^24, m = 2^23 and E rises by one;
                                if E then exceeds 127, signed infinity
==============================  ==========================================

Sign of zero
~~~~~~~~~~~~

Every zero that the block produces is +0: an exact cancellation, a sum of
zero terms, a flushed underflow and a drained zero. Input zeros of either
sign are treated alike.

Directed cases
~~~~~~~~~~~~~~

The directed numerics cases hold examples of these rules
(cancellation, window truncation, rounding ties at the accumulator and at
exit, flushing of inputs, lo parts and results, NaN, infinities and
overflow at the accumulator and at exit, and multi-step cases where the
accumulator holds an infinity or NaN). ``make model-check`` runs them
through the reference model.

Units
-----

=============================================  =====================  =====
unit                                           module                 level
=============================================  =====================  =====
operand splitters, 8                           ``tc_split``           tile
BF16 product array, 12                         ``tc_product_array``   tile
exponent compare and alignment, 13 terms       ``tc_align``           tile
compressor tree, add, normalize and round      ``tc_sum_round``       tile
accumulator file, drain read, exit rounding    ``tc_acc_file``        tile
pipeline registers and control                 ``tc_tile``            tile
sequencer                                      ``tc_sequencer``       top
operand input buffers and broadcast            ``tc_operand_bcast``   top
result drain and result buffer                 ``tc_result_drain``    top
AHB-Lite registers and synchronizers           ``tc_ahb_regs``        top
L2 pass-through flops                          ``tc_l2_pass``         top
clock gate, synchronizer and reset wrappers    ``tc_clock_gate``,     both
                                               ``tc_sync``,
                                               ``tc_reset_sync``
=============================================  =====================  =====

Size
----

The first synthesis replaced the planned estimates of 22,000 cells a tile
and 14,000 in the top. Cells are counted after synthesis against the LVT
library at SS with registers kept, before the scan swap.

=====================  ===========  =======  =====  ==========
level                  instances    cells    flops  area (um2)
=====================  ===========  =======  =====  ==========
``tc_tile``            16           12,943   2,721  1,857
``siegenite_tc`` own   1            14,543   6,511  2,532
block                               221,631
=====================  ===========  =======  =====  ==========

TILE_ROWS is set to the value whose total lies nearest 364,000 cells. Four
rows give 221,631 and three give 169,859, so TILE_ROWS is 4, the block has
sixteen tiles and the throughput target is 64 multiply-accumulates per
cycle. The tile's area is on plan, but ASAP7's full adders and compound
gates make its average cell larger than the estimate assumed, so the block
has about 222,000 synthesized cells rather than 364,000. The run record
"First synthesis and the tile count" has the counts by unit.

Release 1.1 changed the tile's pipeline for power (section "Pipeline") and
removed 713 of its flops. TILE_ROWS stays 4, because the tile count was set
by the first synthesis and the throughput target with it. In release 1.3
the tile synthesizes to 11,568 cells, 2,008 flops and 1,605 um2, and the
top to 14,571 cells and 6,529 flops of its own, so the block synthesizes
to 199,659 cells.

Pipeline
--------

Stages are counted in core_clk edges from the edge E0 at which the later of
a beat's two words is accepted. The sequencer issues a beat in the cycle
after both buffers hold it.

=====  =====  =====================================================
edge   level  content
=====  =====  =====================================================
E0     top    word written into the A or B input buffer
E1     tile   tile input registers, from the buffers' heads
E2     tile   split, special-value classes
E3     tile   products, exponent sums and the largest product exponent
E4     tile   accumulator read, E_max, shift distances, first alignment level
E5     tile   aligned terms, reduced to five carry-save rows
E6     tile   carry-save sum
E7     tile   carry-propagate sum and leading-zero count
E8     tile   normalized and rounded value written to the accumulator
E8     top    drain command register (for a slot whose last step is written at E8)
E9     tile   drain command at the tile pin
E10    tile   drain read, rounded to FP32, tile output register
E11    top    result buffer; ``res_data`` and ``res_valid`` when it was empty
=====  =====  =====================================================

The accumulator is read in the cycle that ends at E4 and written at E8. The
same slot is next read eight cycles later, so no bypass is needed. The drain
command reaches the tile pin one edge after the slot's last write, and the
drain read in the following cycle sees the written value.

The largest exponent of a step is found from the products alone while they
are formed, so that only the comparison with the accumulator's exponent is
left for the cycle of the accumulator read. A low part is non-zero only for
a normal operand, and its exponent lies at least 7 below that of the
operand's high part, so the largest of the twelve product exponents is
always that of one of the four hi x hi products.

The carry-save tree is registered after its third level (E5), where it has
five rows, four of them about 41 bits wide, instead of holding the thirteen
aligned terms at 38 bits. The drain schedule of the top is unchanged, so
the block's ports see the same results in the same cycles as before.

==============================================  =======  ==========
latency                                          bound    design
==============================================  =======  ==========
accumulator read to write-back                   8        4
tile input to accumulator update                 10       7
last word accepted to its result at the port     16       11
==============================================  =======  ==========

The last figure holds when the result buffer is empty and ``res_ready`` is
high. Back-pressure on the result port adds to it.

Flow control
------------

Each input port has a two-entry buffer. ``a_ready``, ``b_ready`` and
``res_valid`` come straight from flops. The tiles never stall.

The sequencer issues a beat when both buffers hold a word. A beat that
starts a slot (step 0) is issued only when the drain command for that
slot's previous result has already been registered. The drain read then
comes before the new write at E8.

The result drain holds one credit for each free entry of the result
buffer. It issues the drain command of the next slot in order once that
slot's last step has reached E7 and a credit is free. The credit loop runs
from the drain decision (cycle before E8) through the tile pin (E9), the
drain read (E10), the result buffer (E11) and the port's handshake back to
the credit counter, five cycles in all. The result buffer has six entries,
one more than the loop, so that 128 results drain at one beat per cycle.

With ``a_valid``, ``b_valid`` and ``res_ready`` held high the block accepts
one beat per cycle across output-set boundaries at every STEPS value.
When ``res_ready`` stays low the result buffer fills, the drain stops, the
next set's first steps wait for their slots, the input buffers fill, and
``a_ready`` and ``b_ready`` fall. No result is lost or overwritten.

Output sets and ENABLE
----------------------

An output set is started when either port accepts its first word. It is
complete when its eighth result beat is accepted at the result port
(``res_valid`` and ``res_ready`` both high). A set is open from its start
to its completion.

The core applies STEPS when a set starts. While ENABLE is set, as seen by
the core, a port accepts words freely. Once ENABLE is clear, each port
accepts words only up to the end of the last started set, so both ports
end on the same set boundary. BUSY covers that set. The cycle-level rules
are in the interface document.

Clocks and crossings
--------------------

======================  ==========  =======================================
clock                   frequency   domain
======================  ==========  =======================================
``core_clk``            900 MHz     tiles, spine, ports A, B, results, L2 bus
``fab_clk``             400 MHz     AHB-Lite registers
shift (both ports)      100 MHz     scan shift mode
======================  ==========  =======================================

``core_clk`` and ``fab_clk`` are asynchronous. Every crossing passes a
two-flop synchronizer (``tc_sync``) or is a held value qualified by a
synchronized signal:

=================================  =========  ==============================
signal                             direction  scheme
=================================  =========  ==============================
ENABLE level                       fab->core  synchronizer
CTRL request toggle                fab->core  synchronizer
CTRL echo toggle                   core->fab  synchronizer
STEPS transfer register            fab->core  held, qualified by ENABLE rising
FLAGS clear request toggle         fab->core  synchronizer
clear mask                         fab->core  held, qualified by the request
FLAGS clear acknowledge toggle     core->fab  synchronizer
ACTIVE level (ENABLE seen or set   core->fab  synchronizer
open)
CORE_IN_RESET level                core->fab  synchronizer
NAN_RESULT, INF_RESULT levels      core->fab  synchronizer
set-completed toggle               core->fab  synchronizer
counting stopped level             fab->core  synchronizer
handshake define request level     fab->core  synchronizer
handshake hold level               core->fab  synchronizer
``core_rst_n``                     pin->core  ``tc_reset_sync``
=================================  =========  ==============================

ENABLE crosses with a request toggle, which the core echoes three core
cycles after its synchronizer has seen it. The registers send a new ENABLE
value only when the last one has been echoed, and hold a CTRL write that
comes earlier until then. So ENABLE is stable for at least three core
cycles after the core sees it, and the core's ACTIVE report covers any set
that it let start before the echo reaches the fab side. BUSY is held from a
CTRL write until the echo, and needs no relation between the clocks.

The STEPS transfer register loads only when a value sent to the core raises
ENABLE, and no reset clears it. The core captures it on the rising edge of
its synchronized ENABLE, before it echoes the request that carried the
rise, and the register cannot load again until that echo, so it is stable
whenever it is captured.

Resets
------

Both resets are active low and act synchronously, because ASAP7's scan flops
have no asynchronous reset. Only control state is reset; datapath and
accumulator flops are not. The one exception is the result port's output
register, which is reset so that ``res_data`` is 0 and never unknown after a
reset.

``core_rst_n`` is asynchronous at the pin and passes a two-flop
synchronizer. The top pipelines it to every tile, and the ports stay closed
until every tile is out of reset. A core reset alone clears the sequencer,
the tiles' control, the drain, the result buffer and the flags, and drops
every word and result in flight. The AHB-Lite registers stay usable, STATUS
shows CORE_IN_RESET, and JOBS keeps its value. After release the core
captures STEPS again if ENABLE is still set.

``fab_rst_n`` is the AHB-Lite HRESETn, which the system may assert at any
time, asynchronously, and must deassert synchronously to ``fab_clk``. Its
release is timed like the other AHB inputs and it is used without a
synchronizer, so the registers leave reset at the first ``fab_clk`` edge
that samples it high. An assertion inside a flop's setup and hold window
can reach flops on either side of that edge, so no held crossing value
loads through the pin: the STEPS transfer register and the clear mask load
on decisions taken from registers alone, and at such an edge each loads
wholly or not at all. An ENABLE rise that the core sees therefore carries a
STEPS value that was written. A fab reset alone clears the
registers, the pending clears and JOBS. ENABLE falls to 0 at the first edge
that samples ``fab_rst_n`` low, without waiting for an echo, and the core
sees the 0 within three core cycles of that edge. From the release the 0 is
sent like a CTRL write, so a CTRL write at the release edge waits for its
echo. The core ends its last started set as for a write of ENABLE = 0.

Neither reset changes a CTRL or FLAGS request toggle by itself, so a
request in flight completes and one that the core has taken is not
repeated. A core reset clears the flags and makes the clear acknowledge
follow its request, so that it neither drops nor repeats a clear, and the
CTRL echo has no reset.

Both handshakes are defined at power-up by a hold that the fab side asks
for and the core grants. A fab reset at whose edges the fab side sees
CORE_IN_RESET raises a define request, which crosses to the core. Two core
cycles after the core sees it, so that a FLAGS clear sent before the reset
has been taken, the core holds its side of both handshakes at 0: the two
request synchronizers, the CTRL echo and the clear acknowledge. It reports
the hold through a synchronizer, and the fab reset clears the fab side's
view of that report, so only a hold taken after the reset counts. Once the
fab side sees the hold, it sets both request toggles, both acknowledge
synchronizers and the acknowledge's extra flop to 0 at the same edge and
withdraws the request, and the core lets go once it sees the request
fall. A toggle is thus set to 0 only where the core already
shows 0, so no acknowledge arrives late, and no request is made or taken
back. A FLAGS clear sent before the reset has been taken when the hold
starts. While the hold makes an acknowledge differ from its request, no
value is sent, and FLAGS masks the bits of the last clear only if that
clear has not been acknowledged yet. A CTRL value sent before the reset
has gone to the core through ENABLE's own synchronizer, and the hold drops only its
echo, whose place the echo of the next value sent takes. No CTRL value or
FLAGS clear is sent from the edge that raises the request until the fab
side sees the hold end, which is within eight fab cycles plus eight core
cycles after the release. A CTRL write or a FLAGS write in that time waits
and is then sent as usual, and a CTRL write replaces the 0 that the reset
left pending.

The set-completed toggle is not cleared by a short core reset, so no reset
of either domain adds or loses a count of a completed set. It is cleared
only when the core reset lasts eight core cycles or more and also four fab
cycles plus three core cycles from the first edge that samples it low
(nineteen edges with ``fab_clk`` at a quarter of ``core_clk``), which
defines it at power-up, and the fab side ignores it while CORE_IN_RESET is
seen. The
fab side stops counting two fab cycles after CORE_IN_RESET arrives through
its synchronizer and sends that state back through a synchronizer. The core
clears the toggle only once it sees it, so the clear is never counted,
whatever the ratio of the clocks. If the reset ends first, the toggle keeps
its value.

The fab side resumes counting two fab cycles after CORE_IN_RESET falls
through its synchronizer, up to five fab cycles after the core's edge. The
first set after the reset completes at least twenty core cycles after that
edge (Q + 6 to Q + 26 in the interface document's terms), so JOBS is exact
while the ``fab_clk`` period is at most four ``core_clk`` periods. That is
``core_clk`` up to 1.6 GHz at the specified 400 MHz ``fab_clk``, and
``fab_clk`` down to 225 MHz at the specified 900 MHz ``core_clk``. This is
the one rule of the register interface that depends on the clock ratio.
Minimum reset pulse widths are in the interface document.

Physical plan
-------------

The tile is a square whose core holds its synthesized cells at 52%
utilization after the scan swap. The swap to SDFH adds 198 um2 to the
1,857 um2 of the netlist, so the core is 62.91 um square, and a 2.16 um
margin on each side for the pins and the power ring makes the tile
67.23 um square. All of the tile's pins lie on its south edge on M5, with
``core_clk`` at the middle. The tile routes on M2 to M6 and has M1 and M2
rails and M5 and M6 straps, with its power pins on M6. The core keeps its
frozen side when the netlist shrinks, so after the pipeline change of
release 1.1 its rows are 44% full after the scan swap.

The top places the sixteen tiles in a 4 x 4 array with the spine between
rows 1 and 2, and mirrors rows 2 and 3 so that every tile's pin edge faces
the spine. The spine's height, the channels, the pin spans, the power mesh
and the clock plan are derived in the document "Top floorplan, power grid
and clocking". The 3% static drop per rail is shared as 1.0% in the tile
and 2.0% in the top.

RTL freeze
----------

The RTL is frozen from the commit that declares it, and the outlines are
fixed with it:

========  ======================  =============
outline   width x height (um)     area (um2)
========  ======================  =============
tile      67.230 x 67.230         4,519.9
die       295.488 x 355.050       104,913.0
========  ======================  =============

The tile's side follows from 52% utilization of its synthesized cells
after the scan swap, and the die from the tile, the spine, the channels and
the margins. A later change to the RTL needs a reason from a report, a
review or a failing test, and its commit gives that reason.

Scan
----

Flops are mapped to DFFHQN cells and swapped for SDFH scan flops after the
floorplan. Chains are stitched by location after the first global
placement, four in each tile and eight in the top. Chains 0 to 7 are the
top's own, and chain 7 holds the ``fab_clk`` flops. Chain ``8 + 4t + k`` is
chain k of tile t = 4r + c. Clock gates are ICG cells behind
``tc_clock_gate`` with the test enable on ``scan_en``. The scan ports are
declared in the RTL at both levels, with the outputs tied low until the
chains are stitched.
