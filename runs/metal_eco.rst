Default-threshold flag ECO (release 1.7)
========================================

Release 1.7 adds bit 5 of result word 0, default thresholds (interface,
section Default thresholds flag), to release 1.6's routed top on its spare
cells. Only metal changes. The patched RTL, model, testbench and cases are
in ``eco/default_thresh``, and ``make eco`` runs these steps in
``build/burwell_acq_eco``:

1. The rebuilt release 1.6 DEFs and GDS of both levels are compared with
   the checksums of release 1.6's release run (``eco/release_1_6.sha256``),
   and the build stops on any difference.
2. The patched copy is synthesized with the release's script.
3. ``scripts/eco_spare_map.py`` finds the new term's literals in the
   routed netlist and maps the term onto two spare groups.
4. ``flow/eco/apply_spares.tcl`` connects the spares on release 1.6's
   final routed top, fill in place, holds every other net, and routes the
   changed nets on Metal2 and Metal3.
5. The top's final report and GDS merge run in the ECO's folder.

The figures below come from the development build, whose release 1.6
databases are those of the release 1.6 release run, at commit 99893b5.
``runs/release_1_7.rst`` repeats them from a fresh clone.

Start
-----

The fresh clone of 99893b5 rebuilt release 1.6 at 8 threads, and all four
files matched::

  release checksums: acq_corr.def: match, bytes 73d0879b...7626, 31543035 bytes
  release checksums: acq_corr.gds: match, gds-dates-zeroed 503444e5...329e, 32660776 bytes
  release checksums: burwell_acq.def: match, bytes 1c39b405...901d, 39175664 bytes
  release checksums: burwell_acq.gds: match, gds-dates-zeroed fe981569...d1a4, 71212838 bytes
  release checksums: 4 in the manifest, 0 failed: PASS

Two GDS files of the same layout differ only in the dates of their library
and structure records, so the GDS checksum is taken with those dates set to
zero. ``make release-checksums-bad`` changes one placement line in a copy
of the top's DEF, and the check then fails on that file and matches the
other three. The ECO's first step was also run once on a build folder
whose top DEF had that one line changed, and make stopped before it wrote
the ECO's start database::

  release checksums: burwell_acq.def: differs, bytes released 1c39b405...901d (39175664 bytes), now 3301e8d7...82fb (39175665 bytes)
  release checksums: 4 in the manifest, 1 failed: FAIL
  make[1]: *** [flow/eco_checks.mk:21: release-checksums] Error 1
  make: *** [tools/eco.mk:62: .../burwell_acq_eco/start.odb] Error 2

Mapping
-------

The patched synthesis holds the new register ``u_config.thr_applied`` and a
new next state of ``u_decision.res_word[5]``. The mapping script simulates
the routed netlist and the patched synthesis over 32 x 2,048 random
patterns of the registers, ports and macro outputs, each pattern set with
its own bias, and takes from the routed netlist the nets whose values equal
each literal or its complement:

==========  ==========================================================  =====  ===========================
literal     function                                                    nets   used
==========  ==========================================================  =====  ===========================
hold        ``res_word`` keeps its value (the load enable, inverted)    12     ``net2117``, 5 loads, 6.3 um
word zero   word 0 of a result packet with status 0                     1      ``_10459_``, 2 loads, 63.0 um
commit      THRESH commit, inverted                                     15     ``net1507``, 1 load, 69.0 um
reset       the engine reset of ``thr_peak``                            619    ``net2273``, 6 loads, 43.8 um
==========  ==========================================================  =====  ===========================

A net qualifies when it is no tie net, stays within the fanout limit of 8
with its new load, and has no wire from Via3 up, so that its new branch is
the only change. The distance is to the nearest pin of the net from the
group's centre. The layout already holds the load enable and the word-0
condition, which the search edge flags read, so the term of bit 5 needs 4
cells, not the 9 that the plan estimated from the 7 literals.

The flag register and its set logic go to the complete group with a flop on
clk_core's free-running tree nearest to the commit and reset nets
(``spare_23``, 29 of the 40 groups qualify), and the term to the complete
group nearest to ``res_word[5]`` and its old next-state driver
(``spare_31``). The groups are 404.9 um apart.

.. list-table::
   :header-rows: 1

   * - cell
     - pins
     - nets
     - role
   * - ``spare_23_flop``
     - D
     - ``eco_thr_applied_next``
     - ``thr_applied``
   * - ``spare_23_flop``
     - RESET_B
     - ``net2273``
     - the engine reset
   * - ``spare_23_inv_0``
     - A
     - ``spare_23_flop_scan_q``
     - the flag, inverted
   * - ``spare_23_o21ai_0``
     - A1, B1
     - ``net1507``, ``eco_thr_applied_n``
     - ``thr_applied | commit``
   * - ``spare_31_nor2_0``
     - A, B
     - ``net2117``, ``spare_23_flop_scan_q``
     - a load with the flag clear
   * - ``spare_31_nand2_0``
     - A, B
     - ``eco_thr_load_default``, ``_10459_``
     - the set term, inverted
   * - ``spare_31_inv_1``
     - A
     - ``_10487_``
     - the old next state, inverted
   * - ``spare_31_nand2_1``
     - A, B
     - ``eco_thr_set_n``, ``eco_thr_word_n``
     - the new next state
   * - ``res_word[5]``
     - D
     - ``eco_thr_word_next``
     - bit 5 of the word register

The o21ai's A2 stays on its tie, and every unused cell of both groups keeps
its ties and open output. The flop keeps its clock pin on
``clknet_leaf_263_clk_core_tree``, its scan input and enable, and its Q net,
which still reaches the next flop of its chain. The script's own check of
the mapped cells against the patched synthesis over the same patterns
found them equal, and the sign-off's equivalence check proves the ECO top
equal to the patched synthesis.

Routing
-------

Every net that the patch leaves alone is held with ``dont_touch``, and the
changed nets are kept to Metal2 and Metal3, so that the router routes them
alone and moves no other wire. ``make eco-net-diff`` lists 17 changed
nets, against the goal of 30, and no clock net::

  eco net diff: changed nets: 17, of them 3 tie nets that lost a pin, limit 30: within
  eco net diff: clock nets changed: 0

=========================================  =====
nets                                       count
=========================================  =====
new nets of the spares' outputs            6
nets tapped by a spare input               5
``_10487_``, which lost ``res_word[5]``    1
tie nets that lost pins                    5
=========================================  =====

Three tie nets lost their only load, so their tie cells now drive nothing.
Two kept other loads and lost the stubs to the freed pins, with a few short
segments where the remaining pins had been joined through the freed ones.
The router's antenna check found no violation on the changed nets, and the
sign-off's antenna check passed. ``make eco-net-diff-bad`` moves one
segment of a clock leaf net by a track, and the list then fails on that
net.

.. image:: ../doc/images/burwell_acq_eco_change.png
   :width: 600
   :alt: the routed change, spare_23 at the lower left and spare_31 at the upper right, with the changed nets' wires

The picture (``make eco-images``) shows the area of both groups, about 430
by 290 um, with the changed nets' wires and the used spares highlighted.
The flag's net runs from ``spare_23`` at the lower left to ``spare_31`` at
the upper right.

``make eco-masks`` compares release 1.6's and the ECO's merged GDS cell by
cell and layer by layer::

  eco masks: layer Metal1.drawing (8/0): 0 XOR polygons, 0.0000 um2, 0 texts, 9 instances, in burwell_acq: allowed
  eco masks: layer Metal2.drawing (10/0): 32 XOR polygons, 58.3317 um2, 0 texts, 55 instances, in burwell_acq: allowed
  eco masks: layer Via1.drawing (19/0): 0 XOR polygons, 0.0000 um2, 0 texts, 9 instances, in burwell_acq: allowed
  eco masks: layer Via2.drawing (29/0): 0 XOR polygons, 0.0000 um2, 0 texts, 46 instances, in burwell_acq: allowed
  eco masks: layer Metal3.drawing (30/0): 24 XOR polygons, 94.2810 um2, 0 texts, 46 instances, in burwell_acq: allowed
  eco masks: layers that differ: 5, not allowed: 0

The vias are placed as via cells, so a changed via counts as a changed
instance. ``make eco-masks-bad`` moves one inverter of the top by a site,
and the list then fails on Activ, GatPoly and the other base layers.

Timing of the new paths
-----------------------

The flat timing check times the two rewired data pins in every mode at
both corners (``make flat-timing TOP=burwell_acq_eco``). Full_rate:

=========================  ==============  ==============  ==============
endpoint                   setup, slow     hold, slow      hold, fast
=========================  ==============  ==============  ==============
``spare_23_flop/D``        +4.066 ns       +0.980 ns       +0.365 ns
``res_word[5]/D``          +2.611 ns       +0.802 ns       +0.298 ns
``res_word[5]/D``, 1.6     +2.789 ns       +0.931 ns       +0.348 ns
=========================  ==============  ==============  ==============

The inverter and nand2 in front of ``res_word[5]`` cost it 0.178 ns of
setup. Hold stays above 0.29 ns at the fast corner on both pins, so no
hold repair was needed and no spare buffer was used.

Before and after
----------------

Release 1.6's figures are those of its release run. The ECO's come from
the sign-off run of the development build.

=================================  ==================  ==================
figure                             release 1.6         ECO
=================================  ==================  ==================
cells added, removed, moved,       (start)             0, 0, 0, 0
resized
nets rerouted                      (start)             17 (goal 30)
setup, full_rate slow              +0.552 ns           +0.552 ns
hold, scan_shift fast              +0.043 ns           +0.043 ns
power, block                       129.709 mW          129.709 mW
IR drop                            0.047%              0.047%
wire length                        2,308,687 um        2,309,358 um
Metal2, Metal3                     335,278, 685,133    335,509, 685,572
Metal4, Metal5                     411,145, 807,341    411,145, 807,341
vias                               200,591             200,624
clock insertion, skew (report)     3.190, 2.161 ns     3.190, 2.161 ns
registers in the netlist           4,208               4,209
=================================  ==================  ==================

Open and weak
-------------

- The mapping rests on random patterns. Only the sign-off's equivalence
  check proves the result.
- The ECO used no spare buffer or inverter pair for hold, since none was
  needed. The path is not drawn for a later hold fix.
- The three tie cells that lost their only load stay in place with open
  outputs. The flat timing and view checks count them apart from other
  unannotated drivers.
- The top's hold buffer count is release 1.6's (502 against 482), which a
  metal-only ECO cannot change.
