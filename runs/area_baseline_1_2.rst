Area baseline, release 1.2
==========================

Burwell-ACQ places four copies of the correlator partition ``acq_corr`` in
the top ``burwell_acq``. This record splits the placed cells of both levels
by class and by the layout stage that first holds them, and gives the area
at the start of placement. All figures come from the build of release 1.2's
own ``make signoff`` run (commit 1ba9b7f, a fresh clone with an empty build
folder). Partition figures are for one copy. The block total is four
partition copies and the top's own cells. Areas are the cells' LEF sizes in
um2 and leave out fill cells unless a row says otherwise.

Running the tables
------------------

The layout leaves DEFs of the stages up to placement, and from the clock
tree on only databases. The ``cell-classes`` target writes a DEF of each
later stage database into ``BUILD/LEVEL/stage_defs/``, and then runs
``scripts/cell_classes.py`` for the partition and the top. The figures in
this record were made with::

  make cell-classes BUILD=RELEASE_BUILD

The target writes ``BUILD/cell_classes.rst``, and each level's tables and
figures in ``BUILD/LEVEL/cell_classes.rst`` and ``cell_classes.json``. The
top's run reads the partition's figures for the block total. A stage DEF is
written again only when its database is newer, and the target never starts
a layout stage. Each stage DEF took under a second to write, with 4
threads, and the tables took 3 s for the partition and 5 s for the top.

The script gives every instance of the final DEF exactly one class, in this
order:

.. list-table::
   :header-rows: 1

   * - class
     - rule
   * - fill and tap cells
     - LEF class SPACER, WELLTAP or ENDCAP, counted apart
   * - SRAM macros, partitions
     - LEF class BLOCK, counted apart
   * - flops, latches
     - Liberty ``ff`` or ``latch`` group, scan flops by their ``test_cell``
   * - antenna diodes
     - LEF class ANTENNACELL, or a cell without outputs
   * - tie cells
     - outputs of constant function and no inputs
   * - clock gates of the RTL
     - ``sg13g2_slgcp_1`` present after synthesis (``1_synth``)
   * - clock gate copies
     - any other ``sg13g2_slgcp_1``, whose name must be an RTL gate's name
       with ``_N`` added once for each clustering pass
   * - repair buffers
     - name prefix ``rebuffer`` or ``split`` (setup), ``hold``, ``fanout``,
       ``load_slew`` (slew), ``max_cap`` (capacitance), ``wire`` or
       ``max_length`` (wire length), ``input`` or ``output`` (port
       buffers), and ``band_split_`` from the top's global route
       preparation
   * - logic rebuilt by repair
     - name prefix ``remap``
   * - clock tree cells
     - buffers and inverters traced back from clock pins, and ``clkbuf_``
       names
   * - mapped logic
     - synthesis names (``_123_``, or names with ``.``, ``$`` or ``[``)

A flat name that ends in digits with any other prefix stops the script, and
so does a repair name on a cell that is no buffer, a clock gate that is no
copy of an RTL gate, a cell that fits no class, an unplaced cell, a missing
file or a COMPONENTS section whose count is off. The stage of an instance is
the first stage DEF, in flow order, that contains its name, and ``final``
when only the final DEF has it. Tie loads are the cell input pins on a tie's
output net.

The tiny design in ``tests/classes/`` holds the good case and the bad ones.
You run its tests with::

  python3 -m pytest -q tests/test_cell_classes.py

The bad DEF ``tests/classes/bad/unknown_prefix.def`` adds one buffer named
``resize12``. The script stopped on it with exit code 1 and wrote no table::

  cell classes: resize12 (sg13g2_buf_1) has the unknown prefix 'resize'

Partition
---------

.. list-table:: Cells of acq_corr by class
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - share of cell area
   * - flops
     - 4,457
     - 283,231
     - 52.2 %
   * - of which scan flops
     - 4,457
     - 283,231
     - 52.2 %
   * - latches
     - 0
     - 0
     - 0.0 %
   * - tie cells
     - 1,049
     - 7,613
     - 1.4 %
   * - clock tree cells
     - 1,590
     - 17,823
     - 3.3 %
   * - clock gates of the RTL
     - 10
     - 308
     - 0.1 %
   * - clock gate copies
     - 728
     - 22,455
     - 4.1 %
   * - antenna diodes
     - 22
     - 120
     - 0.0 %
   * - repair buffers
     - 3,783
     - 27,867
     - 5.1 %
   * - logic rebuilt by repair
     - 55
     - 523
     - 0.1 %
   * - mapped logic
     - 18,502
     - 182,855
     - 33.7 %
   * - standard cells
     - 30,196
     - 542,796
     -
   * - SRAM macros
     - 2
     - 186,361
     -
   * - partitions
     - 0
     - 0
     -
   * - fill and tap cells
     - 51,788
     - 543,823
     -

.. list-table:: Tie cells of acq_corr
   :header-rows: 1

   * - layout
     - tie cells
     - loads
     - loads a tie, mean
     - loads a tie, max
   * - start of placement
     - 4,679
     - 4,669
     - 1.00
     - 1
   * - final
     - 1,049
     - 4,669
     - 4.45
     - 8

.. list-table:: Cells of acq_corr by the stage that first has them
   :header-rows: 1

   * - class
     - 1_synth
     - 2_1_floorplan
     - 3_3_place_gp
     - 3_place
     - 4_1_cts
     - 5_1_grt
     - 5_2_route
     - cells
     - area (um2)
   * - flops
     - 4,457
     -
     -
     -
     -
     -
     -
     - 4,457
     - 283,231
   * - latches
     -
     -
     -
     -
     -
     -
     -
     - 0
     - 0
   * - tie cells
     -
     - 1,049
     -
     -
     -
     -
     -
     - 1,049
     - 7,613
   * - clock tree cells
     -
     -
     -
     -
     - 1,590
     -
     -
     - 1,590
     - 17,823
   * - clock gates of the RTL
     - 10
     -
     -
     -
     -
     -
     -
     - 10
     - 308
   * - clock gate copies
     -
     -
     -
     - 728
     -
     -
     -
     - 728
     - 22,455
   * - antenna diodes
     -
     -
     -
     -
     -
     - 12
     - 10
     - 22
     - 120
   * - repair buffers, setup
     -
     -
     - 2,464
     -
     -
     -
     -
     - 2,464
     - 16,273
   * - repair buffers, hold
     -
     -
     -
     -
     - 363
     - 19
     -
     - 382
     - 4,705
   * - repair buffers, fanout
     -
     -
     -
     - 148
     - 142
     - 115
     -
     - 405
     - 2,956
   * - repair buffers, slew
     -
     -
     -
     - 191
     - 7
     -
     -
     - 198
     - 1,506
   * - repair buffers, capacitance
     -
     -
     -
     - 144
     -
     -
     -
     - 144
     - 1,045
   * - repair buffers, port buffers
     -
     -
     - 190
     -
     -
     -
     -
     - 190
     - 1,383
   * - logic rebuilt by repair
     -
     -
     -
     -
     - 55
     -
     -
     - 55
     - 523
   * - mapped logic
     - 18,502
     -
     -
     -
     -
     -
     -
     - 18,502
     - 182,855
   * - standard cells
     - 22,969
     - 1,049
     - 2,654
     - 1,211
     - 2,157
     - 146
     - 10
     - 30,196
     - 542,796

.. list-table:: Start of placement of acq_corr
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - share of core
   * - SRAM macros
     - 2
     - 186,361
     - 14.4 %
   * - partitions
     - 0
     - 0
     - 0.0 %
   * - flops
     - 4,457
     - 283,057
     - 21.8 %
   * - tie cells
     - 4,679
     - 33,958
     - 2.6 %
   * - clock gates
     - 10
     - 308
     - 0.0 %
   * - logic
     - 18,802
     - 184,053
     - 14.2 %
   * - all
     - 27,950
     - 687,738
     - 53.0 %
   * - core (rows)
     -
     - 1,296,944
     -
   * - die
     -
     - 1,316,525
     -
   * - standard cells over the core less macros
     -
     -
     - 45.1 %

Top
---

The top's own figures leave out the four partitions and count the 781
diodes that its global route preparation places at the partition edges.

.. list-table:: Cells of burwell_acq by class
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - share of cell area
   * - flops
     - 4,208
     - 267,379
     - 57.4 %
   * - of which scan flops
     - 4,208
     - 267,379
     - 57.4 %
   * - latches
     - 1
     - 31
     - 0.0 %
   * - tie cells
     - 1,379
     - 10,008
     - 2.1 %
   * - clock tree cells
     - 590
     - 10,043
     - 2.2 %
   * - clock gates of the RTL
     - 12
     - 370
     - 0.1 %
   * - clock gate copies
     - 845
     - 26,064
     - 5.6 %
   * - antenna diodes
     - 789
     - 4,295
     - 0.9 %
   * - repair buffers
     - 4,936
     - 40,448
     - 8.7 %
   * - logic rebuilt by repair
     - 113
     - 1,003
     - 0.2 %
   * - mapped logic
     - 11,985
     - 106,046
     - 22.8 %
   * - standard cells
     - 24,858
     - 465,688
     -
   * - SRAM macros
     - 6
     - 559,083
     -
   * - partitions
     - 4
     - 5,266,100
     -
   * - fill and tap cells
     - 102,797
     - 1,307,685
     -

.. list-table:: Tie cells of burwell_acq
   :header-rows: 1

   * - layout
     - tie cells
     - loads
     - loads a tie, mean
     - loads a tie, max
   * - start of placement
     - 2,187
     - 2,177
     - 1.00
     - 1
   * - final
     - 1,379
     - 2,177
     - 1.58
     - 8

.. list-table:: Cells of burwell_acq by the stage that first has them
   :header-rows: 1

   * - class
     - 1_synth
     - 2_1_floorplan
     - 3_1_place_gp_skip_io
     - 3_3_place_gp
     - 3_place
     - 4_1_cts
     - 5_1_grt
     - 5_2_route
     - cells
     - area (um2)
   * - flops
     - 4,208
     -
     -
     -
     -
     -
     -
     -
     - 4,208
     - 267,379
   * - latches
     -
     -
     - 1
     -
     -
     -
     -
     -
     - 1
     - 31
   * - tie cells
     -
     - 1,379
     -
     -
     -
     -
     -
     -
     - 1,379
     - 10,008
   * - clock tree cells
     -
     -
     -
     -
     -
     - 590
     -
     -
     - 590
     - 10,043
   * - clock gates of the RTL
     - 12
     -
     -
     -
     -
     -
     -
     -
     - 12
     - 370
   * - clock gate copies
     -
     -
     -
     -
     - 820
     - 25
     -
     -
     - 845
     - 26,064
   * - antenna diodes
     -
     -
     -
     -
     -
     -
     - 783
     - 6
     - 789
     - 4,295
   * - repair buffers, setup
     -
     -
     -
     - 2,963
     -
     - 483
     -
     -
     - 3,446
     - 25,547
   * - repair buffers, hold
     -
     -
     -
     -
     -
     - 133
     - 232
     - 136
     - 501
     - 5,209
   * - repair buffers, fanout
     -
     -
     -
     -
     - 195
     - 30
     - 159
     -
     - 384
     - 2,878
   * - repair buffers, slew
     -
     -
     -
     -
     - 202
     - 47
     - 55
     - 7
     - 311
     - 4,364
   * - repair buffers, capacitance
     -
     -
     -
     -
     - 116
     - 8
     -
     -
     - 124
     - 922
   * - repair buffers, port buffers
     -
     -
     -
     - 169
     -
     -
     -
     -
     - 169
     - 1,522
   * - repair buffers, band split
     -
     -
     -
     -
     -
     -
     - 1
     -
     - 1
     - 7
   * - logic rebuilt by repair
     -
     -
     -
     -
     -
     - 113
     -
     -
     - 113
     - 1,003
   * - mapped logic
     - 11,985
     -
     -
     -
     -
     -
     -
     -
     - 11,985
     - 106,046
   * - standard cells
     - 16,205
     - 1,379
     - 1
     - 3,132
     - 1,333
     - 1,429
     - 1,230
     - 149
     - 24,858
     - 465,688

.. list-table:: Start of placement of burwell_acq
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - share of core
   * - SRAM macros
     - 6
     - 559,083
     - 7.2 %
   * - partitions
     - 4
     - 5,266,100
     - 67.6 %
   * - flops
     - 4,208
     - 267,254
     - 3.4 %
   * - tie cells
     - 2,187
     - 15,872
     - 0.2 %
   * - clock gates
     - 12
     - 370
     - 0.0 %
   * - logic
     - 12,222
     - 107,409
     - 1.4 %
   * - all
     - 18,639
     - 6,216,088
     - 79.8 %
   * - core (rows)
     -
     - 7,792,948
     -
   * - die
     -
     - 8,262,068
     -
   * - standard cells over the core less macros
     -
     -
     - 19.9 %

Block
-----

.. list-table:: Cells of the block (4 copies of acq_corr and the top)
   :header-rows: 1

   * - class
     - acq_corr, one copy
     - burwell_acq, own
     - block
     - acq_corr, one copy (um2)
     - burwell_acq, own (um2)
     - block (um2)
   * - flops
     - 4,457
     - 4,208
     - 22,036
     - 283,231
     - 267,379
     - 1,400,305
   * - of which scan flops
     - 4,457
     - 4,208
     - 22,036
     - 283,231
     - 267,379
     - 1,400,305
   * - latches
     - 0
     - 1
     - 1
     - 0
     - 31
     - 31
   * - tie cells
     - 1,049
     - 1,379
     - 5,575
     - 7,613
     - 10,008
     - 40,461
   * - clock tree cells
     - 1,590
     - 590
     - 6,950
     - 17,823
     - 10,043
     - 81,334
   * - clock gates of the RTL
     - 10
     - 12
     - 52
     - 308
     - 370
     - 1,604
   * - clock gate copies
     - 728
     - 845
     - 3,757
     - 22,455
     - 26,064
     - 115,884
   * - antenna diodes
     - 22
     - 789
     - 877
     - 120
     - 4,295
     - 4,774
   * - repair buffers
     - 3,783
     - 4,936
     - 20,068
     - 27,867
     - 40,448
     - 151,918
   * - repair buffers, setup
     - 2,464
     - 3,446
     - 13,302
     - 16,273
     - 25,547
     - 90,640
   * - repair buffers, hold
     - 382
     - 501
     - 2,029
     - 4,705
     - 5,209
     - 24,028
   * - repair buffers, fanout
     - 405
     - 384
     - 2,004
     - 2,956
     - 2,878
     - 14,700
   * - repair buffers, slew
     - 198
     - 311
     - 1,103
     - 1,506
     - 4,364
     - 10,387
   * - repair buffers, capacitance
     - 144
     - 124
     - 700
     - 1,045
     - 922
     - 5,102
   * - repair buffers, port buffers
     - 190
     - 169
     - 929
     - 1,383
     - 1,522
     - 7,053
   * - repair buffers, band split
     - 0
     - 1
     - 1
     - 0
     - 7
     - 7
   * - logic rebuilt by repair
     - 55
     - 113
     - 333
     - 523
     - 1,003
     - 3,094
   * - mapped logic
     - 18,502
     - 11,985
     - 85,993
     - 182,855
     - 106,046
     - 837,467
   * - standard cells
     - 30,196
     - 24,858
     - 145,642
     - 542,796
     - 465,688
     - 2,636,871
   * - SRAM macros
     - 2
     - 6
     - 14
     - 186,361
     - 559,083
     - 1,304,527
   * - fill and tap cells
     - 51,788
     - 102,797
     - 309,949
     - 543,823
     - 1,307,685
     - 3,482,977

What the log shows
------------------

The stage logs are in ``BUILD/LEVEL/orfs/logs/ihp-sg13g2/LEVEL/base/``.
The partition's floorplan inserts one tie for each tied pin::

  2_1_floorplan.log: [INFO RSZ-0042] Inserted 313 tie sg13g2_tielo instances.
  2_1_floorplan.log: [INFO RSZ-0042] Inserted 4366 tie sg13g2_tiehi instances.

Its timing-driven global placement buffers the design while the overflow is
still high, and ends with positive slack::

  3_3_place_gp.log: [INFO RSZ-0027] Inserted 89 sg13g2_buf_1 input buffers.
  3_3_place_gp.log: [INFO RSZ-0028] Inserted 101 sg13g2_buf_1 output buffers.
  3_3_place_gp.log: [INFO GPL-0107] Timing-driven: repair_design delta area: 16717.882 um^2 (+3.38%)
  3_3_place_gp.log: [INFO GPL-0106] Timing-driven: worst slack 5.027397e-10

The repair after placement and the repair after the clock tree follow::

  3_4_place_resized.log: [INFO RSZ-0038] Inserted 484 buffers in 147 nets.
  4_1_cts.log: [INFO RSZ-0098] No setup violations found
  4_1_cts.log: [INFO RSZ-0040] Inserted 149 buffers.
  4_1_cts.log: [INFO RSZ-0046] Found 206 endpoints with hold violations.
  4_1_cts.log: [INFO RSZ-0032] Inserted 363 hold buffers.
  5_1_grt.log: [INFO RSZ-0038] Inserted 115 buffers in 115 nets.
  5_1_grt.log: [INFO RSZ-0032] Inserted 19 hold buffers.

The top's placement ends far short of timing, and the repair after its
clock tree still finds setup violations::

  3_3_place_gp.log: [INFO GPL-0106] Timing-driven: worst slack -2.060317e-09
  4_1_cts.log: [INFO RSZ-0094] Found 828 endpoints with setup violations.
  4_1_cts.log: [INFO RSZ-0059] Removed 891 buffers.
  4_1_cts.log: [INFO RSZ-0040] Inserted 547 buffers.
  4_1_cts.log: [INFO RSZ-0032] Inserted 133 hold buffers.
  5_1_grt.log: [INFO RSZ-0032] Inserted 232 hold buffers.

The resize step (``3_4_place_resized``) reports 3,620 tie cells removed in
the partition and 798 at the top, because a neighbouring tie serves their
loads. The placement checks of the partition read a worst setup slack of
0.518 ns after global placement and 0.524 ns after legal placement, and a
worst hold slack of -0.543 ns and -0.623 ns with ideal clocks.

Causes by class
---------------

The block's figures and the cause of each class are summarized below. The
paragraphs after the table give the figures behind each verdict.

.. list-table::
   :header-rows: 1

   * - class
     - block cells
     - block area (um2)
     - cause
     - verdict
   * - flops
     - 22,036
     - 1,400,305
     - RTL registers, all scan
     - needed
   * - mapped logic
     - 85,993
     - 837,467
     - synthesis
     - needed
   * - clock gate copies
     - 3,757
     - 115,884
     - one gate copy for each leaf cluster
     - set by the cluster limit
   * - repair buffers, setup
     - 13,302
     - 90,640
     - timing-driven global placement
     - likely removable in the partition, needed at the top
   * - clock tree cells
     - 6,950
     - 81,334
     - clock tree
     - needed
   * - tie cells
     - 5,575
     - 40,461
     - one tie for each pin at the start, shared at resize
     - start overhead removable
   * - repair buffers, fanout, slew and capacitance
     - 3,807
     - 30,189
     - kit limits
     - needed
   * - repair buffers, hold
     - 2,029
     - 24,028
     - 0.1 ns hold margin
     - needed
   * - repair buffers, port buffers
     - 929
     - 7,053
     - port buffering
     - needed
   * - antenna diodes
     - 877
     - 4,774
     - partition edge diodes at the top
     - needed while the abstract carries no antenna values
   * - logic rebuilt by repair
     - 333
     - 3,094
     - repair after the tree
     - small

Flops are 52 % of the partition's cell area and 57 % of the top's. All of
them are scan flops of the RTL, so they are needed. The one latch at the
top is the scan lockup latch that the chain stitching adds.

Tie cells have a cause that can be removed. The partition starts placement
with 4,679 ties, one for each tied pin, which take 33,958 um2 or 2.6 % of
its core. Ten without a load go at the scan stitch, and the resize step
shares the rest down to 1,049, with 4.45 loads a tie on average and 8 at
most. The start area therefore holds 26,345 um2 (2.0 % of the core) of ties
that the layout removes later, and the utilization at the start reads that
much high. Ties shared by place before global placement would start the
layout close to the final count. At the top the 2,187 starting ties become 1,379, with
1.58 loads a tie, so its loads lie farther apart and sharing gains less
(5,864 um2).

Setup buffers in the partition have a cause that can likely be removed. Its
timing-driven global placement adds 2,474 ``rebuffer`` cells and keeps them,
although the placement ends at +0.503 ns worst slack with no negative
slack. The repair after the clock tree finds no setup violation, and only
10 of them are removed later. They are 2,464 cells and 16,273 um2 in the
final layout, 3.0 % of the partition's cell area and 65,092 um2 over the
four copies. These numbers do not show whether the partition keeps its
slack without them, which needs a layout without the timing-driven repair
to settle. At the top the same step ends at -2.06 ns and the repair after
the tree still finds 828 failing endpoints, so its 3,446 setup buffers are
needed as the top is timed now.

Hold buffers are needed. The partition takes 382 (363 after the tree and 19
after global route), and the top 501 (133, 232 and 136 after detailed
route), to meet the 0.1 ns hold margin of repair. The placement checks of
the partition already read -0.54 ns of worst hold slack with ideal clocks,
so the count is set by that margin and by the tree.

Fanout, slew and capacitance buffers are needed, since they repair the
kit's limits (a fanout of 8 on IHP). The partition has 405, 198 and 144.
Note that 149 of them are added by the repair after the tree, which found no
setup violation in the partition, so that repair's own sizing sweep may be
worth a look. Port buffers (190 in the partition, 169 at the top) are needed,
since they give every pin of a level a known load and drive.

Clock gate copies have a cause that a setting controls. The 10 RTL gates of
the partition become 738 gates, one for each leaf cluster of at most 8
flops, and the copies take 22,455 um2, more than the whole clock tree
(17,823 um2). The copies keep gated and free flops of a cluster on the same
tree parent, so they are needed as the clock gating is set now. A larger
cluster limit would cut them at the cost of that rule. At the top 12 gates
become 857.

Clock tree cells (1,590 in the partition, 590 at the top) are needed. Logic
rebuilt by repair (55 and 113 cells) is small. Antenna diodes are few in the
partition (22). At the top 781 of its 789 diodes are the partition edge
diodes, placed because the partition's abstract carries no antenna values.
The top's diodes take 4,295 um2. They guard the nets that cross the
partition's edge, whose antenna ratio neither the abstract nor the flow's
antenna check can see, so they stay. Mapped logic is 34 % of the partition's cell area and 23 % of the
top's, and is set by synthesis.

Unchecked
---------

The stage of an instance is taken from its name. A cell that repair removes
and adds again under the same name counts at its first stage. The reason of
a repair buffer is its name prefix, so a repair step that names buffers for
another reason would be miscounted. No layout was run to test which of the
removable causes above can go, so their savings are upper bounds. Tie loads
count cell input pins only, so the ten starting ties of the partition that
drive no cell show no load. The top's ``5_4_eco`` stage adds only fill
cells, and its column is left out of the stage table.
