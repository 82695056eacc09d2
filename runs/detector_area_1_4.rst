Detector arithmetic and start area, release 1.4
===============================================

Release 1.3 missed the partition's die goal by 0.78% (the pending row of
that release and the start-area table of ``runs/release_1_3.rst``). Its
three attempts worked on the ties and the mapping, and left the RTL's own
arithmetic as the one cause that could still change. So the detector's RTL
changed after freeze, in four source states that each build from a commit.

=====  ========  ===========================================================
state  commit    magnitude path
=====  ========  ===========================================================
R13    adb5a27   byte products registered (49 bits a square), then 31-bit
                 squares, then 32-bit magnitudes, pair, best
FOLD   3359524   as R13, with the high and low byte squares written as
                 folded rows (144 product bits a square instead of 200)
ROWS   4df45f9   whole 31-bit squares registered in the first stage, written
                 as folded rows (136 product bits), magnitudes in the
                 second, pair, best, and a rank stage that holds the best
                 cell one more cycle
1.4    835060a   as ROWS, with the square written as one signed product
=====  ========  ===========================================================

The pins keep release 1.3's timing in every state. The rank stage holds the
best cell (32-bit magnitude, 4-bit bin, 8-bit hypothesis and its flags) for
the cycle that the squares no longer take. That is the narrowest point of
the pipeline, so it costs 48 flops where a delay of the four magnitudes
would cost 144.

Running the figures
-------------------

Each state was synthesized from a worktree of its commit into its own build
folder, and measured from the current tree::

  make synth-acq_corr BUILD=STATE_BUILD THREADS=4
  make measure-area BUILD=STATE_BUILD MEASURE_LABEL=STATE   # R13 and FOLD with FIRST_STAGE=product

``scripts/unit_area.py`` counts each logic cell with the unit whose
registers its forward cone reaches, since only registers, clock gates and
macros keep their instance path in the flat netlist. Every unit drives its
outputs from registers. Three cells of each state (the two tie cells and
one gate of the dump's start) feed several units and stand in a row of
their own. Both scripts hold their total to the synthesis area report
within 1 ppm. Areas are synthesis areas, flops before the scan swap.

Partition by unit
-----------------

=============================  ======  =======  ===========  ======  =======  ===========
unit                           R13               area (um2)  1.4              area (um2)
-----------------------------  ---------------  -----------  ---------------  -----------
\                              cells   flops                 cells   flops
=============================  ======  =======  ===========  ======  =======  ===========
corr_lane, 32 together         11,289  2,432    206,521      11,387  2,432    206,900
corr_nco, 4 together           2,966   464      46,942       3,036   464      47,722
corr_code_line                 149     81       4,541        149     81       4,532
corr_dump                      1,422   155      19,953       1,447   155      20,316
corr_detect                    7,412   1,093    113,865      6,590   742      91,173
acq_sram, own logic            129     128      6,276        129     128      6,276
acq_corr, own logic            221     104      6,214        225     104      6,228
logic of several units         3       0        22           3       0        22
SRAM macros                    2       0        186,361      2       0        186,361
total                          23,593  4,457    590,694      22,968  4,106    569,529
=============================  ======  =======  ===========  ======  =======  ===========

The detector was 122,868 um² in FOLD and 106,036 um² in ROWS. Folding the
byte squares in the RTL made the first stage larger (logic 37,003 to
45,879 um²), and the whole square written as rows still took 53,738 um² of
first-stage logic, against 38,952 um² as one product. Synthesis maps the
product of a value with itself into fewer cells than the explicit rows, so
release 1.4 keeps the product. The partial-product counts of R20 (200, 144,
136 a square) are those of the RTL as written. The 1.4 square has no rows
in the RTL, and its mapped form can't be counted from the netlist.

The other units were read for a bit-exact, cycle-exact smaller form. The
lanes' accumulators and shadows are the search's registers, and the lane
logic is one 19-bit add for I and one for Q. The NCO's odd phase is always
one increment ahead of the even phase, so it could be formed from the even
phase (about 8,100 um² of scan flops less). That holds only while
``srch_nco_base`` and ``srch_rate_mode`` stay constant over a pass, which
the partition's interface does not require, so the register stays.

Detector by stage
-----------------

===================  ======  ==================  ======  ==================
stage                R13                          1.4
-------------------  --------------------------  --------------------------
\                    flops   logic / flops um²   flops   logic / flops um²
===================  ======  ==================  ======  ==================
product              400     37,003 / 19,596     -       -
square               264     7,505 / 12,933      264     38,952 / 12,933
mag                  144     6,230 / 7,054       144     6,303 / 7,054
pair                 82      2,779 / 4,017       82      2,763 / 4,017
best                 48      1,531 / 2,351       49      1,515 / 2,400
rank                 -       -                   48      0 / 2,351
sweep and zone       63      816 / 3,088         63      814 / 3,088
peak and runner-up   92      4,220 / 4,507       92      4,240 / 4,507
clock gates, shared  0       234 / 0             0       236 / 0
corr_detect          1,093   60,318 / 53,547     742     54,822 / 36,352
===================  ======  ==================  ======  ==================

A stage's flops include its hypothesis, ok and flag registers. The best
stage gains one flop in 1.4, the live flag that gates the rank stage.

The first stage
---------------

The first stage starts at the SRAM wrappers' read registers
(``u_sums_i.read_data``, ``u_sums_q.read_data``) and at the dump's data
registers (``u_dump.sums_data_i``, ``u_dump.sums_data_q``), passes the sweep
multiplexer and ends at the first stage's registers. All of them are
ordinary flops on the common tree, so no path takes credit from an SRAM's
clock lead. ``make first-stage-paths`` times it on the synthesized netlist
with ideal clocks and wires by fan-out, ``make first-stage-layout`` on the
placed partition (ideal clocks, placement parasitics) and after the tree
(propagated clocks, after the post-tree repair), all at the slow corner.

=====================  ==========================  ==================
state and stage        from                        worst slack (ns)
=====================  ==========================  ==================
R13, synthesis         SRAM / dump registers       -0.365 / -0.419
ROWS, synthesis        SRAM / dump registers       -0.443 / -0.513
1.4, synthesis         SRAM / dump registers       -0.826 / -0.732
1.4, placement         any of them                 +0.730
1.4, after the tree    any of them                 +1.927
=====================  ==========================  ==================

Synthesis estimates every path of the partition pessimistically (worst
slack -1.18 ns in R13 and -1.22 ns in 1.4, at the NCO and the word
multiplexer's select), and layout closed R13 at +0.642 ns. The placed path
of 1.4 runs from ``u_sums_q.read_data[51]`` to ``u_detect.square_q[3][29]``
in 5.68 ns of data. After the tree the worst path starts at
``u_dump.sums_data_q[1]``, whose clock arrives 0.2 ns after that of its
capture register, and the post-tree repair has sized it to 4.50 ns of data.
The whole square therefore fits the first stage, and no byte products are
registered.

Outline
-------

``scripts/outline_size.py`` applies release 1.3's derivation: the core is
the start area over 0.53 at an aspect of 1.5628, its height rounded up to
rows of 3.78 um and its width to sites of 0.48 um, and the die adds 9.6 um
in width and 7.56 um in height::

  python3 scripts/outline_size.py --goal 1240000 --margin 1000 --start-area 624386

=================================  =========  ============  ==========================  ===========
start area                         um²        rows x sites  core (um)                   die (um²)
=================================  =========  ============  ==========================  ===========
release 1.3                        652,103    235 x 2,886   1,385.28 x 888.30           1,249,617
largest within the goal            646,937    234 x 2,875   1,380.00 x 884.52           1,239,634
one um² more                       646,938    234 x 2,876   1,380.48 x 884.52           1,240,063
ROWS on release 1.3's outline      639,268    233 x 2,854   1,369.92 x 880.74           1,225,428
1.4 on ROWS' outline               624,386    230 x 2,824   1,355.52 x 869.40           1,197,156
=================================  =========  ============  ==========================  ===========

The re-measure on a new core moved the start area by 24 um² in release
1.3, by -41 um² for ROWS and by -28 um² for 1.4 (624,358 um², 52.98%). The
derivation holds back 1,000 um² for it. The 1.4 start area lies 22,551 um²
below the largest one within the goal, so the outline of the table's last
row is taken.

Not checked
-----------

The unit and stage figures rest on the forward-cone attribution, not on a
synthesis that keeps the module borders. One such synthesis of ROWS, made
only to compare, agreed within 1 cell and 4 um² for the detector. FOLD was
neither simulated nor proved equal to its RTL. ROWS passed the squarer test
and the comparison with release 1.3's detector on the locked bench's seven
runs. It was laid out on release 1.3's outline and on its own derived one
for the first clock lead trials, and neither layout was kept.
