Siegenite-TC interface
======================

This is what you see at the ports and registers of ``siegenite_tc``, with
the outcome wherever two events can meet on one resource. Times are in
edges of the named clock. In the tables, "in" and "out" are seen from the
block.

Top ports
---------

=================  =====  ====  ========  =====  ==============================
port               dir    bits  clock     edge   function
=================  =====  ====  ========  =====  ==============================
``core_clk``       in     1     -         west   core clock, 900 MHz
``core_rst_n``     in     1     async     west   core reset, active low
``a_data``         in     512   core_clk  west   operand A word (4 rows x 4 FP32)
``a_valid``        in     1     core_clk  west   A word valid
``a_ready``        out    1     core_clk  west   A word accepted when both high
``b_data``         in     512   core_clk  north  operand B word (4 columns x 4 FP32)
``b_valid``        in     1     core_clk  north  B word valid
``b_ready``        out    1     core_clk  north  B word accepted when both high
``res_data``       out    512   core_clk  south  result beat (16 FP32)
``res_valid``      out    1     core_clk  south  result beat valid
``res_ready``      in     1     core_clk  south  result beat taken when both high
``l2_in``          in     544   core_clk  west   L2 read-return bus in
``l2_out``         out    544   core_clk  east   L2 read-return bus out
``fab_clk``        in     1     -         east   AHB-Lite clock HCLK, 400 MHz
``fab_rst_n``      in     1     fab_clk   east   AHB-Lite HRESETn
``ahb_hsel``       in     1     fab_clk   east   HSEL
``ahb_haddr``      in     12    fab_clk   east   HADDR[11:0]
``ahb_htrans``     in     2     fab_clk   east   HTRANS
``ahb_hwrite``     in     1     fab_clk   east   HWRITE
``ahb_hsize``      in     3     fab_clk   east   HSIZE
``ahb_hwdata``     in     32    fab_clk   east   HWDATA
``ahb_hready``     in     1     fab_clk   east   HREADY
``ahb_hreadyout``  out    1     fab_clk   east   HREADYOUT
``ahb_hresp``      out    1     fab_clk   east   HRESP (0 OKAY, 1 ERROR)
``ahb_hrdata``     out    32    fab_clk   east   HRDATA
``scan_en``        in     1     -         east   scan shift enable
``scan_in``        in     72    -         east   scan chain inputs
``scan_out``       out    72    -         east   scan chain outputs
=================  =====  ====  ========  =====  ==============================

Every output comes from a flop, except ``ahb_hrdata``, which is a
multiplexer of flops selected by a registered address. ``a_ready``,
``b_ready`` and ``res_valid`` depend on no input in the same cycle.

Tile ports
----------

All tile ports lie on the edge that faces the spine. Every input is
registered at the pin and every output comes from a flop.

=================  =====  ====  ==============================================
port               dir    bits  function
=================  =====  ====  ==============================================
``core_clk``       in     1     core clock
``core_rst_n``     in     1     synchronous reset from the spine, active low
``op_valid``       in     1     a beat is issued
``op_slot``        in     3     accumulator slot of the beat
``op_first``       in     1     first step of the slot: start from zero
``op_a``           in     128   A row r, ``op_a[32k +: 32] = A[r][k]``
``op_b``           in     128   B column c, ``op_b[32k +: 32] = B[k][c]``
``drain_valid``    in     1     drain command
``drain_slot``     in     3     slot to drain
``res_data``       out    32    FP32 result of the drained slot
``scan_en``        in     1     scan shift enable
``scan_in``        in     4     scan chain inputs
``scan_out``       out    4     scan chain outputs
=================  =====  ====  ==============================================

``res_data`` shows the drained slot's FP32 value from the second edge after
``drain_valid`` is sampled high at the pin, and holds it until the next
drain.

Operand and result streams
--------------------------

The three streams follow the valid/ready rule: a word moves at a
``core_clk`` edge at which both valid and ready are high. A source must
hold valid and data until the word moves. The block never lowers
``res_valid`` before the beat moves, and keeps ``res_data`` stable while
``res_valid`` is high.

A and B are independent streams. The n-th word accepted on A is paired with
the n-th word accepted on B, whatever the cycles in which they were
accepted. Each port buffers at most two words that the other port has not
yet matched.

Output sets
~~~~~~~~~~~

An output set holds 8 x STEPS beats. Beat n of a set (counting from 0)
updates slot ``n mod 8`` of every tile with step ``n div 8``. Step 0 starts
from zero. When a slot's last step is done, its result beat is sent. The
eight result beats of a set leave in slot order, and every result beat of a
set leaves before any of the next set. The lanes are::

   res_data[128*c + 32*r +: 32] = tile (r, c), slot s

The STEPS value of a set is the one that the core held when the set
started. A set starts when either port accepts its first word, and is
complete when its eighth result beat moves at the result port. A set is
open from its start to its completion.

Throughput
~~~~~~~~~~

With ``a_valid``, ``b_valid`` and ``res_ready`` held high and ENABLE set,
one beat is accepted on each port at every edge, across set boundaries, at
every STEPS value from 1 to 65,535. That is 64 FP32 multiply-accumulates
per cycle with TILE_ROWS = 4 (48 with 3).

Latency
~~~~~~~

A beat's words are accepted by edge E0, the later of the two acceptances.
With the result buffer empty and ``res_ready`` high, the result beat of a
slot whose last step was that beat has ``res_valid`` high from edge E0 + 11.
The bound is 16.

Back-pressure
~~~~~~~~~~~~~

While ``res_ready`` is low the result buffer (six beats) fills, the drain
stops, and the first steps of the next set wait for their slots. The input
buffers then fill and ``a_ready`` and ``b_ready`` fall. No result is lost,
repeated or overwritten, and the order above holds.

ENABLE and the ports
~~~~~~~~~~~~~~~~~~~~

The registers send each CTRL value to the core with a request, which the
core echoes. A CTRL write is sent at the end of its data phase if no earlier
value still waits for its echo. Otherwise it waits for the echo, and a later
write replaces it, so only the newest value is sent. Let ``en`` be ENABLE as
seen by the core, up to three core cycles after the value is sent. Each value
sent is seen by the core for at least three core cycles.

* While ``en`` is 1 and the core is out of reset, a port's ready is high
  exactly while its two-entry buffer holds fewer than two words; a word
  leaves the buffer when its beat is issued (specification, Flow control).
* While ``en`` is 0, a port accepts a word only if the word belongs to a
  set that has started, on that port or on the other one. So a port that
  has accepted part of a set accepts the rest of it, and a port that lags
  the other by a set boundary accepts the words of the set that the other
  port has started. No port starts a new set.
* A set started while ``en`` was 1 always completes once its words arrive,
  even if ENABLE falls or a fab reset occurs in between.

A source that stops both streams on a set boundary before clearing ENABLE
therefore sees no word held in a buffer. A source that keeps streaming sees
ready fall exactly at the next boundary of the last started set, and a new
job can start from a clean pairing.

Core reset
~~~~~~~~~~

Let P be the first ``core_clk`` edge that samples ``core_rst_n`` low, and Q
the first that samples it high again. The pulse must cover at least two
edges (Q >= P + 2).

* ``a_ready``, ``b_ready`` and ``res_valid`` are low after edge P + 2 and
  stay low at least until edge Q + 6. A word accepted at P + 2 or earlier
  that has not produced its result, and every result not yet moved, are
  dropped.
* If ENABLE is set, ``a_ready`` and ``b_ready`` rise at edge Q + 6, and a
  word offered in the cycle after Q + 6 is accepted at Q + 7. The first
  word accepted starts a new set with the STEPS value handed to the core
  with the last rise of ENABLE that the registers sent.
* CORE_IN_RESET reads 1 from three fab cycles after P + 2 through edge
  Q + 6, and 0 from three fab cycles after Q + 6.
* ``res_data`` is 0 from edge P + 2 until the first result beat after the
  reset.
* A core reset clears NAN_RESULT and INF_RESULT, which read 0 from four
  fab cycles after P + 2. JOBS keeps its value and counts no set for the
  reset.

Fab reset
~~~~~~~~~

``fab_rst_n`` may be asserted at any time, asynchronously, and must be
released synchronously to ``fab_clk``. Let F be the first ``fab_clk`` edge
that samples it high. The pulse must cover at least four
``fab_clk`` edges, the shortest fab reset that the top-level testbench
applies. The registers reset at every edge that samples it low.

* While it is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. A
  transfer in that time has no effect and reads 0.
* The registers hold their reset values at F. A transfer whose address
  phase ends at F completes normally: a write takes effect, and a read
  returns the reset value (or the core's status).
* ENABLE falls to 0 at the first edge that samples ``fab_rst_n`` low,
  without waiting for an echo, and the core sees the 0 within three core
  cycles of that edge. From F the 0 is sent like a CTRL write, so a CTRL
  write at F waits for its echo. The core completes its last started set
  as after a write of ENABLE = 0. The streams are not otherwise disturbed.
* A CTRL value or FLAGS clear already sent to the core completes: the
  reset drops no request that is in flight and repeats none that the core
  has taken.
* If STATUS.CORE_IN_RESET reads 1 at an edge that samples ``fab_rst_n``
  low, the reset also defines the handshakes with the core (specification,
  Resets). No CTRL value or FLAGS clear is then sent until that is done,
  at most eight fab cycles plus eight core cycles after F. Writes in that
  time wait as for an echo, and a CTRL write replaces the 0 that the reset
  left pending.
* JOBS reads 0 at F and counts the sets that complete after F. A set that
  completed within three fab cycles before F may or may not be counted,
  because its count can still be in the synchronizer.
* An ENABLE = 1 write whose value a fab reset clears in the next fab cycle
  may or may not be seen by the core. If it is seen, the core takes the
  STEPS value that the write handed over, and any set that it lets start
  completes as above. The same holds for a reset asserted asynchronously
  at the edge that ends the write's data phase.

AHB-Lite slave
--------------

The slave follows AHB-Lite with zero wait states for OKAY transfers. A
transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high at an edge (its address phase). Its data phase is the next cycle.
A write takes ``ahb_hwdata`` at the end of the data phase. A read drives
``ahb_hrdata`` during the data phase, so a read right after a write to the
same register returns the written value. Outside a read's data phase
``ahb_hrdata`` is 0. IDLE and BUSY transfers get OKAY and have no effect.

A transfer to an offset that is not in the map, with ``ahb_hsize`` other
than 3'b010 (word), or with ``ahb_haddr[1:0]`` not zero gets a two-cycle
ERROR response: ``ahb_hreadyout`` low and ``ahb_hresp`` high in the first
data-phase cycle, both high in the second. It has no effect, and reads 0.
Writes to read-only registers complete with OKAY and have no effect.

Registers
~~~~~~~~~

========  ========  ======  ===========  =====================================
offset    register  access  reset        content
========  ========  ======  ===========  =====================================
0x00      ID        RO      0x5443_01NN  [31:16] 0x5443, [15:8] version 0x01,
                                         [7:0] number of tiles NN (0x10)
0x04      CTRL      RW      0x0000_0000  [0] ENABLE
0x08      STEPS     RW      0x0000_0001  [15:0] steps per output set, 1 to 65,535
0x0C      STATUS    RO      -            [0] BUSY, [1] CORE_IN_RESET
0x10      JOBS      RO      0x0000_0000  [15:0] sets completed since the fab reset,
                                         wrapping
0x14      FLAGS     RW1C    -            [0] NAN_RESULT, [1] INF_RESULT
========  ========  ======  ===========  =====================================

Bits not listed read 0 and ignore writes.

STEPS
  A write whose bits [15:0] are 0 is ignored. A write while ENABLE (the register) is 1 is
  ignored. A write of ENABLE from 0 to 1 hands STEPS to the core, which
  applies it from the next set that starts. A set in progress keeps the
  STEPS value with which it started.

  The core takes STEPS only at a rise of ENABLE that it sees. If ENABLE = 1
  is written while the ENABLE = 0 before it still waits to be sent, the 1
  replaces the 0, the core sees no fall and no rise, and it keeps the STEPS
  value that it has, although STEPS reads back the new one. To change
  STEPS, write ENABLE = 0, wait until BUSY reads 0, and then write STEPS
  and ENABLE = 1.

CTRL
  Writing ENABLE = 1 lets the ports start sets. Writing ENABLE = 0 stops
  them at the end of the last started set. Rewriting the value it already
  has changes nothing in the core.

STATUS.BUSY
  BUSY reads 1 while ENABLE is 1, from every CTRL write and every fab reset
  until the core has echoed the last value sent, and while the core reports
  that it has ENABLE set or a set open (seen through a two-flop
  synchronizer). The core echoes a value only after its report covers any
  set that the value let start, so BUSY reads 1 from the data phase after a
  write of ENABLE = 1 until the last started set is complete and the core
  has seen ENABLE = 0, at any ratio of the two clocks. The echo takes at
  least four core cycles plus one fab cycle, and BUSY reads 0 within twelve
  fab cycles plus twelve core cycles after the latest of these: the last
  CTRL write, the last fab reset, the completion of the last started set,
  or edge P + 2 of a core reset, which drops any open set.

STATUS.CORE_IN_RESET
  The core's reset state, seen through a synchronizer (see Core reset).

JOBS
  Counts sets completed at the result port. Each completion counts once,
  within six fab cycles. A core reset neither adds nor removes a count, and
  a fab reset sets it to 0. It wraps from 0xFFFF to 0.

  The fab side stops counting while it sees CORE_IN_RESET, and resumes up
  to five fab cycles after CORE_IN_RESET falls in the core. The first set
  after a core reset completes at least twenty core cycles after that edge,
  so the count is exact while the ``fab_clk`` period is at most four
  ``core_clk`` periods (``core_clk`` up to 1.6 GHz at a 400 MHz
  ``fab_clk``). This is the only rule of the register interface that
  depends on the ratio of the clocks.

FLAGS
  NAN_RESULT is set when a result beat with a NaN lane moves at the result
  port, and INF_RESULT when one with an infinite lane moves. Both are
  sticky, held in the core domain and read through a synchronizer, so a
  read shows an event within four fab cycles of it.

  Writing 1 to a bit requests its clear. From the data phase of that write
  on, the bit reads 0 until the clear has reached the core and an event
  after it sets the flag again. A clear reaches the core within three fab
  cycles plus three core cycles of the write, or four fab cycles plus six
  core cycles if an earlier clear is still unacknowledged when the write
  ends. After a fab reset that defines the handshakes (Fab reset), a clear
  written during its wait counts from the end of the wait, and the bits of
  a clear still unacknowledged when the reset begins can read 0 until the
  wait ends. Each write adds its bits to the pending clears, and pending clears
  are sent to the core until acknowledged, so two writes in successive
  transfers clear both flags. An event that the core sees in the same cycle
  as the clear, or later, leaves the flag set; an earlier event is cleared
  with it. A core reset clears both flags. A fab reset drops pending clears,
  lets a clear already sent complete, and leaves the flags as they are
  otherwise.

Ordering at one register or resource
------------------------------------

===============================================  ==========================
events that meet                                 outcome
===============================================  ==========================
STEPS write while ENABLE is 1                    ignored
STEPS write, then ENABLE 0 to 1                  new STEPS applies from the
                                                 next set that starts, once
                                                 the core has seen the 0
ENABLE 1 to 0 in the middle of a set             the set completes; no new
                                                 set starts
ENABLE 0 then 1 before the core sees the 0       no set is lost; STEPS is
                                                 captured at the next rising
                                                 edge seen by the core, and
                                                 a STEPS write between
                                                 waits for that edge
FLAGS clear and a new flag event                 see FLAGS
two FLAGS clears in successive transfers         both bits clear
set completion and a JOBS read                   the read shows the old or
                                                 the new count
core reset and an accepted word or result        dropped (see Core reset)
fab reset and a set in progress                  the set completes
word offered in the first cycle after reset      accepted at the first edge
                                                 with ready high
AHB transfer in the first cycle after fab reset  completes normally
===============================================  ==========================

L2 pass-through
---------------

``l2_out`` in cycle t + 2 equals ``l2_in`` in cycle t: two ``core_clk``
register stages, no reset, no enable and no logic. A core reset does not
disturb the bus.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chain i runs
from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 belong to the top,
and chain 7 holds the ``fab_clk`` flops. Chain ``8 + 4t + k`` is chain k of
tile t = 4r + c. ASAP7's scan flop has only an inverted output, so a chain
may invert its data: the chain table in the scan report gives each chain's
length and polarity. With ``scan_en`` at 0 the scan ports have no effect.

With TILE_ROWS = 3 these ports are unused: ``a_data[511:384]``, result
lanes ``4c + 3`` (driven 0) and scan chains 56 to 71.
