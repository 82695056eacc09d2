Spare cells (release 1.6)
=========================

Release 1.6 puts groups of spare cells into both levels for a later
metal-only ECO (plan, section Spare cells). The figures below come from the
release run (``runs/release_1_6.rst``) unless a line names a trial, and
the trials ran on development builds at 6 to 8 threads.

Insertion
---------

``flow/common/spares.tcl`` runs in the floorplan stage after the rows are
cut. It lists the places where a group's square of free rows fits, every
4 rows and 24 um (2,324 in the partition, 3,238 in the top), places groups
over the units first and then at the free place farthest from every group
until the least count and the reach are met.

=========  ======  =====  =========================  =====================
level      groups  reach  worst free place to group  start area
=========  ======  =====  =========================  =====================
partition  39      165    164.16 um                  633,329 um² (53.07%)
top        40      260    234.72 um                  not sized by it
=========  ======  =====  =========================  =====================

The partition's start area was 624,358 um² in release 1.4. On the trial
outline of 1,365.12 x 876.96 um the spares (35 groups there) and their ties
made it 632,401 um², 53.18% of that core. ``scripts/outline_size.py
--goal 1240000 --margin 1000 --start-area 632401`` gave 232 rows by 2,835
sites, a die of 1,370.40 x 884.52 um (1,212,146 um²). On that core the
insertion fitted 39 groups, 4 more than on the trial outline, and the start
area came to 633,329 um², within the 1,000 um² held back. A group is
205.03 um² of cells. The shared ties of its 27 low inputs add 4 tie cells
(7.26 um² each) when the ties are grouped by place, so a group takes about
234 um². The partition's start area grew by 8,971 um² with its 39 groups,
1.4% of release 1.4's.

Spare flop clocks
-----------------

The first layout hung each flop on the clock of its floorplan area: clk_samp
in the sample strip, clk_sys in the stream strip east of ``u_corr1``, clk_core
elsewhere. The spare check failed on it:

.. code-block:: text

   spare clocks: FAIL 40 spare flops, 6 off their neighbours' free-running root, ...
     such as spare_6_flop on clk_core, its neighbours on clk_samp;
     spare_24_flop on clk_core, its neighbours on clk_sys;
     spare_36_flop on clk_core, its neighbours on clk_sys

The stream strip holds clk_core registers of the code generator, while the
packet port's 394 clk_sys registers lie in the band (x 282 to 2,307 um).
The three clk_sys spares in the strip also stretched the clk_sys tree to
it, and ``make clock-check`` failed clk_sys insertion at 2.789 ns against
the limit of 2.7 ns (slow corner, both functional modes).

``flow/common/spare_clocks.tcl`` now moves each spare flop to the root that
most of its 16 nearest flops run on, traced back through buffers,
inverters and clock gates, once global placement is done. A first try at
the placement without the pins (``3_1``) left ``spare_36_flop`` on clk_core
with 14 of its 16 neighbours on clk_sys in the routed layout, because the
packet port moved once its pins were placed. The decision and the scan
stitch therefore run after the global placement with the pins
(``POST_GLOBAL_PLACE_TCL``), and the stitch takes each flop into a chain of
its new domain. Since the flow buffers the ports before that placement, the
stitch also buffers ``scan_en`` and each chain port itself, which the
partition's sign-off had found unbuffered (``port_buffers``, 12 ports).

In the routed top 4 spare flops run on clk_sys, 6 on clk_samp and 30 on
clk_core. ``spare_24_flop`` took clk_sys from 15 of its 16 nearest flops at
global placement, and the three groups of the stream strip from 16 of 16.
``spare_6_flop`` lies on a domain boundary: 9 of its 16 nearest flops ran
on clk_core at global placement, and in the routed layout 10 run on
clk_samp and 6 on clk_core. A group between two domains' logic serves both, so the check
fails a spare flop only when its root holds fewer than 4 of its 16 nearest
flops or another root holds 12 or more.

The check
---------

``make check-spares`` runs ``scripts/check_spares.py`` on both routed levels
(under 2.5 s each):

.. code-block:: text

   scan chains: PASS 10 chains of 410 to 415 flops (limit 500), 39 of 39 spare flops stitched
   distance: PASS 27840 logic cells, 39 complete groups, worst 173.1 um (input5), 0 beyond 200 um
   count: PASS 28349 placed cells, 39 groups, 507 spares, 1.79% (at least 1%)
   scan chains: PASS 10 chains of 266 to 454 flops (limit 500), 40 of 40 spare flops stitched
   distance: PASS 23194 logic cells, 40 complete groups, worst 282.7 um (rebuffer173), 0 beyond 300 um
   count: PASS 24494 placed cells, 40 groups, 520 spares, 2.12% (at least 2%)

Every combinational input is on a tie net of at most 8 loads, every
combinational output is open, and every flop has D low, ``RESET_B`` high
and ``SCE`` from ``scan_en``. The top's worst cell, at 282.7 um, leaves
17.3 um of the 300 um.

.. figure:: ../doc/images/acq_corr_distance.png

   Distance map of the routed partition: logic cells from green (at a
   group's centre) to red (at 200 um), groups as squares, each group's
   reach as a diamond.

.. figure:: ../doc/images/burwell_acq_distance.png

   Distance map of the routed top, to 300 um.

``make check-spares-bad`` writes four layouts of each level with one fault
each and requires each to fail on its own check and no other:

=====================================================================  ==============  ==========
fault                                                                  check           result
=====================================================================  ==============  ==========
the group that is the only one within reach of the most logic cells    distance        FAIL, both
removed
a logic input moved onto the output of a spare NAND                    open outputs    FAIL, both
a spare flop taken out of its chain, its neighbours joined             scan chains     FAIL, both
a spare flop's clock moved onto the nearest clock gate's branch        spare clocks    FAIL, both
=====================================================================  ==============  ==========

Sign-off with the spares
------------------------

Equivalence passes with the spares in the placed netlist: the proof holds
``scan_en`` at 0, where the spare flops reach only scan inputs and the
combinational spares reach nothing. LVS, crossings and every other check
of the sign-off command ran with the spares in, and no report named a
spare cell but the power check's list of register groups, which counts
each spare flop as a register. The project's flat timing and hand-off
view checks read 2,352 and 480 drivers without parasitics, the 12 open
outputs of each group, and now count those apart and fail on any other
(``make flat-timing-annotation-bad`` drops one copy's clock nets and fails
on 1,389 drivers). The merge of clock gate copies ahead of the equivalence
proof stopped on a spare buffer without an output, and now passes such a
buffer when its name is a spare's.

Moving the stitch after global placement had three more effects, each
found by a check and mended in the flow:

- The flow buffers the ports before global placement, so the chain ports
  had no buffer (the partition's ``port_buffers``, 12 ports). The stitch
  now gives each ``scan_in`` and ``scan_out`` a buffer. One in front of
  ``scan_en`` as well raised the top's hold buffers from 502 to 741, so
  ``scan_en`` keeps the flow's own.
- The ties that held the top's ``scan_out`` pins low, and two buffers of
  the placer's old ``scan_en`` tree, were left driving nothing, without
  parasitics (flat timing). The stitch removes such cells.
- No repair buffer stood any more between ``fast_stage2`` and
  ``u_clock_mux.u_gate_fast/B``, whose case analysis the crossing search
  took for the whole net, and the two handshake entries matched nothing.
  ``flow/burwell_acq/pre_cts.tcl`` now gives that pin a buffer of its own.

The top's hold buffers stay over their goal: 502 against 482
(``signoff/pending``). The hold chains that grew lead into the sample
input's word registers from clk_samp's transfer registers, timed in
scan_shift capture, where clk_samp's tree ends about 0.3 ns ahead of
clk_core's at the fast corner (9 chains in a trial with 447 buffers, 67
now). Trials of the stitch and the mux enable gave 445 to 741 buffers,
and a hold margin of 0.08 ns in place of 0.1 ns gave 571.

Not checked
-----------

The check reads the DEF alone. It does not time the spare flop's clock pin
or check that a spare can drive the load of a given fix. The extra groups
over the detector and the accumulation control sit along each sums SRAM's
pin edge, where those units are placed in this layout, and the placement
could move them in a later run.
