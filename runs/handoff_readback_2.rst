Hand-off views read back, second run
====================================

This run adds shift-mode Liberty views of both levels at SS and FF to the
hand-off of release 1.0, so that chip integration can time scan shift at
the macro's boundary (``scan_en`` at 1, both clocks at 10 ns). The layout is
release 1.0's: the build folder held the routed tile and top, and every
layout stage's input sums matched, so no layout stage ran.

``make handoff handoff-readback THREADS=4`` took 471.4 s (rc 0). It wrote
every timing view again, because the view script had changed, merged the
top's GDS again (82 s), because the tile's abstract was rewritten, and read
everything back (251 s). The tile's functional views and abstract came out
byte for byte as they were, and both GDS files kept the sums of
handoff_readback_1
(``5ba432aadf93`` for the top, ``67559c675844`` for the tile). Two earlier
passes during the change, which wrote the same views, took 479.8 s (with
the tile's GDS merged again too) and 449.9 s.

New views
---------

=================================  ==========  ====================
view                               bytes       sha256 (first 12)
=================================  ==========  ====================
``tc_tile/tc_tile_ss_shift.lib``      786,760  ``39a96f372ea9``
``tc_tile/tc_tile_ff_shift.lib``      794,511  ``a9f825bd0de8``
``siegenite_tc_ss_shift.lib``       7,613,003  ``07b249acbda1``
``siegenite_tc_ff_shift.lib``       7,429,713  ``0e7ae0861bd3``
=================================  ==========  ====================

Each was written in a session of its own with one corner loaded, from the
shift constraints without their port drivers, and with the wires that the
functional view of its corner extracted. The top reads the tile's shift
view of the same corner. ``SHA256SUMS`` now holds 25 views.

OpenSTA passes no rising edge through an ICGx1 whose SE pin is held at 1,
so the session moves the hold from ``scan_en`` to the scan flops' SE pins
and leaves the clock gates' SE pins free, with their SE checks switched
off. Each session logged its check of the result::

   [siegenite_tc views 18:04:15] shift mode: SE held at 1 on 6520 flops, left free on 82 clock gates
   [siegenite_tc views 18:04:15] all 6536 register clock pins see a rising clock edge

The tile's sessions found 2,721 flops and 9 gates.

Readback
--------

All 24 steps passed, the 18 of handoff_readback_1 and six new ones:

=======================  ====================  ========
item                     handoff_readback_1    this run
=======================  ====================  ========
views in ``SHA256SUMS``  21                    25
readback steps           18                    24
warnings                 117                   165
shift-mode Liberty       none                  SS, FF
=======================  ====================  ========

The new steps' summary lines::

   PASS pins_tc_tile_shift              1 s   0 warnings   0 errors, exit 0
   PASS pins_siegenite_tc_shift         2 s   0 warnings   0 errors, exit 0
   PASS timing_tc_tile_ss_shift         6 s  11 warnings   0 errors, exit 0
   PASS timing_tc_tile_ff_shift         6 s  11 warnings   0 errors, exit 0
   PASS timing_siegenite_tc_ss_shift   10 s  13 warnings   0 errors, exit 0
   PASS timing_siegenite_tc_ff_shift   10 s  13 warnings   0 errors, exit 0
   PASS: handoff-readback: 24 steps, 165 warnings, summary in build/readback/summary.txt

The pins steps compare both shift views with the LEF (308 pins for the
tile, 2,865 for the top) and fail unless every ``scan_in`` and ``scan_out``
pin has an arc to a clock. The timing steps check the 10 ns periods and
find a clocked setup and hold path through every scan port::

   timing siegenite_tc ss shift: 71 of 72 ports scan_in* timed against core_clk
   timing siegenite_tc ss shift: 1 of 72 ports scan_in* timed against fab_clk

The 48 new warnings are those of the functional timing steps: the kit's
Liberty at each load (10 a step), the tile's ``scan_en`` without an arc,
and the top's unused AHB inputs and tied ``ahb_hrdata`` bits (see
handoff_readback_1). None comes from reading a shift view.

Comparison with the routed databases
------------------------------------

The scan ports were timed once more, outside the readback, on the routed
database in the layout tool and on the shift view in OpenSTA, both with zero
external delay against the clock at its port, no uncertainty, no output
load, propagated clocks and the constraints' 5% derates. The routed session
read the shift constraints as they stand and the SPEF of the view session.
The layout tool, unlike OpenSTA, passes the rising edge through the gates
with SE at 1. Slack in ps, setup / hold:

=====  ======  ===============  ==================================  ================  ================
level  corner  port             chain end                           routed            view
=====  ======  ===============  ==================================  ================  ================
tile   SS      ``scan_in[3]``   ``u_acc_file/result[17]``, gated    10018.9 / -73.5   10018.9 / -73.5
tile   SS      ``scan_out[0]``  ``b_e1[32]``                        9719.5 / 240.1    9719.0 / 240.2
tile   FF      ``scan_in[3]``   as above                            10016.3 / -48.8   10016.3 / -48.8
top    SS      ``scan_in[0]``   ``u_operand_bcast.a_head_q[473]``,  9839.6 / 32.2     9839.7 / 32.2
                                gated
top    SS      ``scan_in[7]``   ``u_ahb_regs.clear_mask_q[0]``,     9965.4 / -9.3     9965.4 / -9.4
                                ``fab_clk``
top    SS      ``scan_in[71]``  tile ``u_tile_3_3``                 10083.8 / -171.9  10083.9 / -171.9
top    SS      ``scan_out[0]``  ``u_operand_bcast.a_tail_q[493]``,  9299.0 / 608.9    9298.3 / 608.9
                                gated
top    SS      ``scan_out[8]``  tile ``u_tile_0_0``                 9196.4 / 677.0    9195.0 / 677.0
top    FF      ``scan_in[0]``   as above                            9942.0 / -13.1    9942.0 / -13.1
top    FF      ``scan_out[8]``  as above                            9525.9 / 408.4    9525.1 / 408.4
=====  ======  ===============  ==================================  ================  ================

Over 64 figures (8 ports of each level, both corners, setup and hold) the
view was at most 1.4 ps from the routed database. The clock-to-output
setup figures were 0.1 to 1.4 ps pessimistic, and every other figure was
within 0.1 ps. A negative hold slack here is the port's own hold need
at zero external delay, which the chip's own paths must cover. Without the
chip's derates, the clock-to-output figures were 12.9 ps better than the
routed ones (tile, ``scan_out[0]``, SS), because the views leave the derate
of their delay arcs to the chip. With ideal clocks, which the readback
uses, the tile's ``scan_in[3]`` read 9908.4 / 56.3, so the readback's
slacks are not compared with anything.

Method against the naive view
-----------------------------

A tile view written in OpenSTA 3.1.0 from the routed netlist, SPEF and
shift constraints with ``scan_en`` held at the port lost the arcs of 33
pins: the setup and hold of ``scan_in[3]`` and the clock-to-output of all 32
``res_data`` bits, whose flops sit behind ``u_acc_file/u_result_gate``.
With the hold on the flops' SE pins, the same session kept all 307 pins
with arcs. In the layout tool both ways gave the same arcs, and the views
differed in one table only, the latest falling clock tree path of
``core_clk``, by 0.32 ps (tile, SS), 0.33 ps (top, SS), 0.20 ps (top, FF)
and not at all (tile, FF). The shift views have the same arcs as the
functional views of their corner (580 in the tile, 4,522 in the top).

Failures seen
-------------

``make handoff-readback-bad`` now also takes the setup and hold arcs of
``scan_in[3]`` out of the tile's SS shift view, as a view would lose them
behind a gate that passes no edge. The readback failed 10 of its 24 steps
and the case passed (269 s)::

   FAIL: pins tc_tile: 1 of 4 pins scan_in* have no arc to a clock in .../tc_tile/tc_tile_ss_shift.lib: scan_in[3]
   FAIL: timing tc_tile ss shift: scan_in[3] has no max path
   FAIL: handoff-readback: 10 of 24 steps failed, 163 warnings

The FF shift step failed as well, although its view was intact, because
the chip constraints of shift mode are written from the SS shift view, and
``scan_in[3]`` then has no input delay. The first run of the case expected
9 failed steps and failed on the count.

The view session's two checks were seen to fail once, each writing no
view. Functional constraints with every gate's ENA and SE held at 0 stopped
it with "368 of 2721 register clock pins see no rising clock edge", and the
functional constraints given as the shift mode's stopped it with "2721 of
2721 scan flops' SE pins do not read 1 in shift mode".

Not done
--------

The comparison, the OpenSTA view and the two failing view sessions were
run once by hand and are not part of ``make``. The readback's routed shift
steps still run in OpenSTA and leave the flops behind clock gates
unconstrained (400 endpoints in the tile, 11,368 in the top). No TT shift
view was written, and ``scan_en``'s change between shift and capture is
timed in no view. The sign-off command was not run on this change.
