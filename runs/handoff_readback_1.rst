Hand-off views read back, first run
===================================

``make handoff THREADS=4`` started with an empty build folder in a clean
tree at the commit "Add the netlist run of the whole array" and took 395 s.
Every view in this run comes from that commit's layout, with these sums::

   5ba432aadf934b137da0dc7b8b980d1a4abb2205b1d83e6c65e6cdb4b0908a92  siegenite_tc/siegenite_tc.gds
   67559c675844cbefede0f4f10839357b6edc550fb909231fe88c976827319ec8  tc_tile/tc_tile.gds

``make handoff-readback THREADS=4`` then read each view back the way
integration reads it. It passed all 18 steps in 155 s::

   PASS: handoff-readback: 18 steps, 117 warnings, summary in build/readback/summary.txt

What was read
-------------

=========  ==========================  ==================================================
step       tool                        read and checked
=========  ==========================  ==================================================
sums       sha256sum                   all 21 views match ``SHA256SUMS``
pins       Python                      SS, TT and FF Liberty and the LEF of each level
                                       have the same pins with the same directions (308
                                       for the tile, 2,865 for the top). The step writes
                                       the chip wrapper and its constraints.
timing     OpenSTA 3.1.0 (``sta``)     kit LVT Liberty of the corner and the macro's own
                                       view, wrapper linked, ``core_clk`` 1111 ps and
                                       ``fab_clk`` 2500 ps, report_checks,
                                       report_check_types and check_setup at SS, TT and
                                       FF. Setup and hold paths were found for each clock
                                       (614 arcs on the tile, 5,673 on the top).
routed     OpenSTA 3.1.0               routed netlist, SPEF and each mode's SDC. The top
                                       links its 16 tiles to ``tc_tile_ss.lib``.
physical   OpenROAD 26Q2               tech, cell and macro LEF with the macro's SS
                                       Liberty. The step checks the size and pin shapes,
                                       places the macro in a die with a 10 um margin and
                                       checks that every pin meets a wrapper net.
gds        KLayout 0.30.12 (Python)    one top cell, bounding box equal to the outline,
                                       no empty cell, the 16 tiles merged and each the
                                       same as ``tc_tile.gds``
=========  ==========================  ==================================================

Both abstracts match the frozen outlines (67.230 x 67.230 um and 295.488 x
355.050 um). The placed macro spanned exactly the outline. The top's merged
tile matches the tile's own GDS in all 82 cells, 135,040 shapes and 212,181
placements. In the SPEF, 16 drivers of the tile and 4 of the top have no
wires. Each is a full adder's CON output with no load, for example::

   Found 16 unannotated drivers.
    u_align\/_05340_/CON

Warnings
--------

None of the 117 warnings comes from reading a hand-off view. OpenROAD and
KLayout printed none, and OpenSTA printed none while reading the macros'
Liberty, the netlists, the SPEF or the SDC. The rest are as follows:

=====  ====================================================  ===========================
count  warning                                               cause
=====  ====================================================  ===========================
100    ``Warning 1212: ...asap7sc7p5t_SIMPLE_LVT_{SS,TT,FF}  the kit's own Liberty, 10
       _nldm_211120.lib.gz line N, timing group from output  at each of its loads
       port.``
3      ``There is 1 input port missing set_input_delay.``    the tile's ``scan_en``
       (tile wrapper)                                        has no arc
3+3+3  ``There are 18 input ports missing                    ``ahb_hwdata[31:16]``,
       set_input_delay.``, ``There are 10 output ports       ``ahb_htrans[0]`` and
       missing set_output_delay.``, ``There are 10           ``scan_en`` have no arc, and
       unconstrained endpoints.`` (top wrapper)              ten ``ahb_hrdata`` bits of
                                                             18 to 31 are tied low
2+1    ``There is 1 input port missing set_input_delay.``,   ``core_rst_n`` and
       ``There is 1 unconstrained endpoint.`` (top routed)   ``u_reset_sync.meta_q/D``
1      ``There are 400 unconstrained endpoints.``            see below
       (tile routed, shift)
1      ``There are 11368 unconstrained endpoints.``          see below
       (top routed, shift)
=====  ====================================================  ===========================

The routed netlist shows the tied ``ahb_hrdata`` bits (a ``TIELOx1``
through a ``BUFx2``), and the AHB block's RTL leaves the other pins unread.

In shift mode, OpenSTA switches off the clock arc of every ``ICGx1`` clock
gate, so the flops behind the gates get no clock::

   u_operand_bcast.u_a_head_gate.u_cell_clone_0_spine_1 CLK GCLK constant SE=1

With SE at 1, the cell's state table holds IQ high, so GCLK should follow
CLK. This looks like a fault of this OpenSTA version and not of the views.
That is unproven, and the sign-off tool was not run for comparison. Because
of it, this run does not time the shift-mode SI paths behind a clock gate
(for example ``u_operand_bcast.a_head_q[*]/SI`` and the tiles' ``op_a``),
and the step still passes, because a warning is not an error. The Liberty
views are written in functional mode (``scan_en`` at 0), so ``scan_en`` has
no arc and they do not model shift timing.

Bad case
--------

``make handoff-readback-bad`` ran the same readback on a copy with three
faults: the top's TT Liberty cut in half, the tile's LEF macro renamed
``tc_tile_renamed``, and one loaded net's wires taken out of the tile's
SPEF. Seven of the 18 steps failed, for every reason listed in
``tests/cases/handoff_readback_bad/expected.txt``. The run took 158 s::

   FAIL: timing siegenite_tc tt: ...siegenite_tc_tt.lib: Error: 1866 ...line 90530, unterminated string constant
   FAIL: physical tc_tile: no macro tc_tile in .../tc_tile/tc_tile.lef
   FAIL: routed tc_tile func: slot_e1\[0\]$_DFF_P_/QN drives a load and has no wires in .../tc_tile.spef

Not done
--------

The wrapper timing uses zero external delays, so its slacks are the macro's
own part and are not compared with the port budgets. The SPEF was read only
at SS, because it is the only one handed off. Pin shapes were checked to lie
inside the outline, but not checked against the edges or the routing grid.
No DRC or LVS was run on the GDS.
