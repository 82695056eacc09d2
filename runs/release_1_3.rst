Release 1.3
===========

Release 1.3 is release 1.2 with the area that the layout added only to size
the outline taken out, and a smaller outline derived from what is left. Tie
cells are shared from the floorplan on, synthesis maps at high effort, the
partition's timing-driven placement no longer keeps its own repair, the
SRAMs' clocks lead their registers, and the floorplan fixes the clock mux
as one group, so the routed ECO is gone. The RTL, the locked testbench and
its top-level cases are those of release 1.2.

It was built on 2026-12-23 in a fresh clone of commit adb5a27 with an
empty build folder, at 8 threads. ``make layout`` laid out both levels, and
``make signoff`` in the same clone and build ran the partition's whole
sign-off to its verdict, the top's, and the project's own checks. ``make
views``, ``make check-views``, ``make check-views-bad`` and ``make
check-views-gds-bad`` followed, and ``signoff run --release`` ran on each
level. The clone lay beside the locked limits and the locked testbench, so
every run compared them.

Verdicts
--------

::

  make layout and make signoff (adb5a27, same clone and build), 2,478 s
    SIGNOFF OPEN acq_corr: 30 passed; open: goals; not applicable: frozen, levels, faults
      OPEN  goals   die_area_um2 1.2496e+06 (at most 1.24e+06), power_mw 27.36 (at most 31)
    SIGNOFF OPEN burwell_acq: 31 passed; open: levels; not applicable: frozen, faults
      OPEN  levels  acq_corr: build/signoff/acq_corr/report.json says OPEN
      PASS  goals   die_area_um2 7.887e+06 (at most 7.9e+06), power_mw 130.33 (at most 155)
    own checks: 14 passed, 0 failed
  make views, check-views, check-views-bad, check-views-gds-bad, about 400 s
    check-views: GDS 6 of 6, LEF 11 of 11, timing views 6 of 6 (worst 0.0386 ns, tolerance 0.075)
    check-views-bad: the bad views fail as they must (0 passed, 2 failed)
    check-views-gds-bad: the GDS with sg13g2_tielo defined twice fails 3 of 3 items
  signoff run signoff/acq_corr.toml --release (adb5a27, same clone), 633 s
    SIGNOFF FAIL acq_corr: 30 passed; failed: goals (die_area_um2, the open item); not applicable: frozen, levels, faults
  signoff run signoff/burwell_acq.toml --release (adb5a27, same clone), 623 s
    SIGNOFF FAIL burwell_acq: 31 passed; failed: levels (the partition's run fails); not applicable: frozen, faults

The only open item is the partition's die goal. Every other check of the
sign-off command passed at both levels, among them drc (862 KLayout rules,
the kit's extra rules included, density not checked), lvs, antenna,
crossings (18 of 18 at the top), record (figures within 2% of the recorded
run) and rebuilt (pin order and feed points equal to the committed copies).
Both routed DEFs equal those of the development build (partition md5
54a25972, top f7e2c1d1).

The CI dry run on a clean clone of commit adb5a27 with an empty home folder
passed 23 of 23 steps in 872 s while the release's sign-off ran beside it.

Measuring placement and outline
-------------------------------

The outline was fixed after one synthesis and global placement with shared
ties on release 1.2's outline (the flow of commit d3d0e9d, 8 threads). The
partition's start area came to 652,103 um², 50.28% of the old core, with 584
ties at the start (8.0 loads a tie), 675 after the ties were grouped by
place and 655 after the repair (7.1 loads a tie). Release 1.2 started with
4,679 ties, one a tied pin, and ended with 1,049 (4.45 loads a tie).

The core is that area over 0.53 at release 1.2's core aspect ratio (1.5628),
in 235 rows of 3.78 um and whole sites of 0.48 um: 1,385.28 x 888.30 um
(1,230,544 um²). The start area on the new core is 652,079 um² (52.99%), and
the die is 1,394.88 x 895.86 um (1,249,617 um²). The top's band is three rows
shorter than release 1.2's (589.68 um against 601.02 um), so the block's die
is 3,200.16 x 2,464.56 um (7,886,986 um², 1.30:1). The derivation is in
``doc/plan.rst``, section Floorplan.

The start area by class, release 1.2 against release 1.3, of one partition
copy (``make cell-classes`` on the release build, and
``runs/area_baseline_1_2.rst`` for release 1.2):

=============  ===========  ===========  ============  ============
class          1.2 cells    1.2 um²      1.3 cells     1.3 um²
=============  ===========  ===========  ============  ============
SRAMs          2            186,361      2             186,361
flops          4,457        283,057      4,457         283,045
tie cells      4,679        33,958       594           4,311
clock gates    10           308          10            308
logic          18,502       184,053      18,263        178,054
all            27,650       687,738      23,326        652,079
=============  ===========  ===========  ============  ============

Ties give 29,647 um² (4.3% of release 1.2's start area) and high-effort
mapping 5,999 um² (0.9%). Finding R15 of the design review is borne out.
The goal of 1,240,000 um² needs a start area of about 647,100 um² on a core
of 53%, and the ties cannot share more than 8 loads: Liberty's
``default_max_fanout`` of 8 applies to the tie's output, the sign-off's
electrical check holds fanout at 8 on IHP, and the layout's repair split a
trial of 16 loads a tie into 393 more ties. Mapping with an area goal saved
about 600 um² more of start area, at 0.31 ns of the partition's setup slack
after the clock tree, and was not taken. The partition's die therefore stays
0.78% over its goal after three attempts, and the goal is listed in
``signoff/pending``. The block's die meets its goal of 7,900,000 um².

The first global route of the new outline was compared with release 1.2's
before detailed routing. The partition's first routes overflowed by 1,698
tracks on 1,243 gcell edges (release 1.2: 1,240 on 941), and the router's
own iterations brought that to 6 tracks (2). The top went from 22,259 to 1
(21,578 to 1). Detailed routing ended with no violation at both levels. The
partition's routed utilization is 58.3% against 56.2%, the rise of about two
points that the review foresaw.

Cells by class
--------------

The placed cells of the release build (``make cell-classes``). Partition
figures are for one copy. The block is four copies and the top's own cells.

=============================  ==========  ==========  ==========  ==========
class                          1.2 part.   1.3 part.   1.2 top     1.3 top
=============================  ==========  ==========  ==========  ==========
flops                          4,457       4,457       4,208       4,208
tie cells                      1,049       650         1,379       418
clock tree cells               1,590       1,629       590         555
clock gate copies              728         685         845         836
repair buffers, setup          2,464       0           3,446       3,633
repair buffers, hold           382         284         501         445
repair buffers, fanout         405         762         384         450
repair buffers, slew           198         1,975       311         375
repair buffers, capacitance    144         48          124         147
port buffers                   190         190         169         165
antenna diodes                 22          11          789         785
placed cells                   30,196      28,964      24,858      23,867
=============================  ==========  ==========  ==========  ==========

The block places 139,723 cells against 145,642. The partition's repair
buffers fell from 3,783 to 3,259 once its placement stopped keeping the
2,464 buffers that its timing-driven repair had added at +0.5 ns of worst
slack. The repair after placement then buffers more nets for slew and
fanout, and the partition ends with no setup buffer and more setup slack
than before. The top keeps the placer's repair, since its placement ends
about 2 ns short and a trial without it left 0.354 ns of setup slack and
2,557 slew buffers.

Hold buffers
------------

Hold needs at most release 1.1's count, 334 a partition and 482 at the top
(``make hold-cells``, an own check). Most of the partition's hold buffers
were on the SRAMs' data inputs, which want up to 0.41 ns of hold at the fast
corner. A trial that built the partition's tree on clk_core alone, with gate
copies of 6 registers within 45 um so that no buffer stood below a copy as
finding R13's fix describes, gave 381 hold buffers, more than with the
buffers below the copies (325), because the SRAMs' clock then came later.
``flow/common/sram_clock.tcl`` feeds the SRAMs' clock buffer from two stages
higher in the tree instead. Four stages gained nothing more.

===========================================  ========  ===========
layout                                       acq_corr  burwell_acq
===========================================  ========  ===========
release 1.1                                  334       482
release 1.2                                  382       501
trial on 1.2's outline, ties, no lead        325       not run
trial on 1.2's outline, ties, lead           270       449
release 1.3                                  284       445
===========================================  ========  ===========

The trials kept release 1.2's outline and synthesis.

The lead widens clk_core's skew across the levels to 0.541 ns (limit 0.6,
release 1.2 0.269 ns), from a partition SRAM's clock pin at 2.430 ns to a
top SRAM's read register at 2.971 ns (``make clock-check``). Within a
partition the SRAM pins now arrive 0.3 ns before their read registers at the
slow corner, more than the 0.25 ns of skew that the plan's budget gives a
partition.

Clock mux
---------

The floorplan fixes the mux's and test muxes' 19 cells as one column at the
centre of the channel between the south partitions. The ECO's own stage
table, run as a trial on the routed release layout (with the moved cells
made movable), shows that the move no longer gains::

  before  clk_fast duty distortion at clk_core_root_buffer/X -9.7 ps
  after   clk_fast duty distortion at clk_core_root_buffer/X -35.5 ps

The top therefore has no ECO stage, no ``[frozen]`` table and no ECO checks.
Releases 1.1 and 1.2 keep theirs at their commits. The routed mux test
(``make mux-routed``):

=========================================  ================  ================
figure                                     release 1.2       release 1.3
=========================================  ================  ================
duty distortion, slow                      22.2 ps           8.6 ps
duty distortion, slow, buf_1 drive         189.9 ps          81.6 ps
duty distortion, slow, buf_16 drive        26.0 ps           35.5 ps
shortest clk_core phase, slow / fast       3.548 / 3.559 ns  3.561 / 3.570 ns
=========================================  ================  ================

Timing, power and grid
----------------------

=================================  =====================  =====================
figure                             release 1.2            release 1.3
=================================  =====================  =====================
setup, partition / top (slow)      +0.544 / +0.550 ns     +0.642 / +0.429 ns
hold, partition / top (fast)       +0.054 / +0.081 ns     +0.063 / +0.082 ns
flat setup / hold                  +0.619 / +0.073 ns     +0.523 / +0.090 ns
top reduced_power setup            +1.800 ns              +1.624 ns
top scan_shift setup / hold        +13.010 / +0.098 ns    +11.544 / +0.082 ns
power, partition copy              27.99 mW               27.36 mW
power, block                       132.63 mW              130.33 mW
clock power, partition copy        10.52 mW               9.99 mW
IR drop, partition VDD / VSS       0.035 / 0.029%         0.035 / 0.034%
IR drop, top VDD / VSS             0.032 / 0.038%         0.033 / 0.034%
clk_core insertion / skew          3.252 / 0.269 ns       3.120 / 0.541 ns
clk_samp insertion / skew          1.209 / 0.115 ns       0.992 / 0.096 ns
clk_sys insertion / skew           1.851 / 0.027 ns       1.581 / 0.025 ns
scan_shift port skew               0.725 ns               0.879 ns
synthesized cells, part. / top     24,147 / 17,377        23,591 / 17,134
=================================  =====================  =====================

The power goals (31 mW a copy, 155 mW the block) are met. Power is taken
over the same two full_rate searches in both releases (66.18 to 294.20 us of
the ``+full_rate_only`` workload). The latencies are unchanged: 2,345.7 us in
full_rate and 2,678.7 us in reduced_power.

Crossings
---------

The first release run failed the top's crossings check on the clock mux's
handshake: ``u_clock_mux.fast_stage2`` into ``u_clock_mux.safe_stage1`` and
``u_sequencer.u_fast_sync``, and ``u_sequencer.select_safe`` into
``u_clock_mux.safe_stage1``. In release 1.2's netlist these loads hung on
one repair buffer that also drove the mux's gate, and the check reported no
crossing there. In release 1.3 they hang on the flop itself. They are the
designed two-stage falling-edge synchronizers of the mux, now listed as
synchroniser entries, each gated by the other signal, and the check verifies
their structure (commit 75c99cc).

Open and weak items
-------------------

* The partition's die (1,249,617 um²) misses the goal of 1,240,000 um² by
  0.78%, which stands in ``signoff/pending``. The release is therefore not
  signed off: ``make signoff`` gives SIGNOFF OPEN at both levels (the top
  is open through its levels check), and ``--release`` fails on the open
  item at both levels (the top through its levels check). The --release
  DRC left out the kit's extra rules, as the sign-off command does above
  10,000 cells.
* clk_core's skew across the levels is 0.541 ns against the limit of 0.6 ns,
  and the partition's SRAM pins lead its registers by more than the plan's
  0.25 ns share.
* In the partition the tree builder still puts a buffer below most gate
  copies (R13); the hold target was met through the SRAM clock lead.
* The top's setup slack fell from +0.550 to +0.429 ns, and its scan_shift
  port skew rose from 0.725 to 0.879 ns (limit 1.2 ns).
* The shortest clk_core phase has 26 ps of margin to 3.535 ns at the SDC's
  drive, and a buf_16 drive gives 35.5 ps of distortion. The routed clk_fast
  wire's capacitance depends on the router's neighbours in the channel.
* The hold checks of the gates run on the RTL only. The strict antenna deck
  and the DRC's density check were not run. The reduced_power deadline
  margin (121 us) and every latency rest on the SRAM's behavioural model.
  Scan shift power was not measured.
