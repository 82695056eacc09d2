Release 1.4
===========

Release 1.4 is release 1.3 with a smaller detector and the outline derived
again from the area that is left. The detector squares each stored sum
whole in its first stage, registers magnitudes in the second and holds the
best cell one more cycle in a rank stage, so the partition's pins keep
release 1.3's timing exactly. The SRAM clock lead is one tree stage at both
levels. The locked testbench and its top-level cases are unchanged.

The detector's RTL changed after the freeze at release 1.2. Release 1.3's
pending row gave the partition's die as 0.78% over its goal after three
attempts, and the start-area table of ``runs/release_1_3.rst`` left the
RTL's arithmetic as the one cause still open. The measurements of each
source state are in ``runs/detector_area_1_4.rst``.

It was built on 2026-12-23 in a fresh clone of commit 072ebfd with an
empty build folder, at 8 threads. ``make signoff`` laid out both levels and
ran the partition's whole sign-off to its verdict, the top's, and the
project's own checks. ``make views``, ``make check-views``, ``make
check-views-bad`` and ``make check-views-gds-bad`` followed, and ``signoff
run --release`` ran on each level. The clone lay beside the locked limits,
so every run compared them.

Verdicts
--------

::

  make signoff (072ebfd, fresh clone, empty build), 2,366 s
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS burwell_acq: 32 passed; not applicable: frozen, faults
    own checks: 14 passed, 0 failed
  make views, check-views, check-views-bad, check-views-gds-bad, 464 s
    check-views: GDS 6 of 6, LEF 11 of 11, timing views 6 of 6 (worst 0.0358 ns, tolerance 0.075)
    check-views-bad: the bad views fail as they must (0 passed, 2 failed)
    check-views-gds-bad: the GDS with a cell defined twice fails 3 of 3 items
  signoff run signoff/acq_corr.toml --release (same clone), 486 s
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
  signoff run signoff/burwell_acq.toml --release (same clone), 554 s
    SIGNOFF PASS burwell_acq: 32 passed; not applicable: frozen, faults

Every check passed at both levels, among them drc (862 KLayout rules in
``make signoff``, the kit's extra rules included; ``--release`` leaves the
extra rules out above 10,000 cells, as its notes say; density not checked),
lvs, antenna, crossings (18 of 18 at the top), goals, record (figures within
2% of ``runs/signoff.csv``) and rebuilt (pin order and feed points equal to
the committed copies). Both routed DEFs equal those of the development
build (partition md5 a60dad79, top 5225bf26).

The CI dry run on a clean clone of commit 072ebfd with an empty home folder
passed 28 of 28 steps in 859 s while the release's sign-off ran beside it.

A first release run failed
--------------------------

The first run, from a fresh clone of commit ad2ee6e, ended in SIGNOFF FAIL
at both levels, with every own check passing::

  FAIL  record       12 of 19 items passed
        fail die_area_um2: 1.1972e+06, recorded as 1.2496e+06 (within 2.5e+04)
  FAIL  electrical   19 of 28 items passed
        fail fanout/full_rate/slow_1p08V_125C: 1 pins over; worst clkbuf_9_14_0_clk_core_tree/X 10 (at most 8)

The record check held the new layout to release 1.3's figures, so
``runs/signoff.csv`` was renewed on the development build with ``signoff
run --only ... --record`` of the checks whose figures moved. The fanout
miss came from the SRAM clock lead: three of the top's SRAM leaves moved up
one stage onto the same tree net, which then drove 10 loads. A leaf whose
net above is full now takes the nearest net of the same stage and polarity
(``SRAM_CLOCK_FANOUT = 8``, commit ba64746). The partition did not change.
The top's hold buffers fell from 450 to 421 and its setup slack rose from
+0.629 to +0.649 ns, and the flat clk_core skew rose from 0.532 to
0.552 ns. The top's run had also failed its levels check, because the
partition's run had failed.

Outline
-------

The outline was fixed after synthesis and global placement of the final
RTL on the outline derived for the first 1.4 detector (start 624,386 um²).
The derivation (``scripts/outline_size.py``) gives 230 rows by 2,824 sites,
a core of 1,355.52 x 869.40 um and a die of 1,365.12 x 876.96 um, and on
that core the start area was 624,358 um² (52.98%). The top keeps its
margins, channel of 29.76 um, band of 589.68 um, keep-out, pin edges and
pin-cluster corners, which gives 3,140.64 x 2,426.76 um (1.29:1).

The first global route of the new partition had 915 tracks of overflow on
its first routes, against 1,698 in release 1.3, and 1 after the router's
iterations. Detailed routing ended with 0 violations at both levels.

==============================  ===============  ===============
figure                          release 1.3      release 1.4
==============================  ===============  ===============
start area, a partition         652,079 um²      624,358 um²
die, a partition                1,249,617 um²    1,197,156 um²
die, the block                  7,886,986 um²    7,621,580 um²
partition utilization, routed   58.3%            57.9%
placed cells, the block         139,723          134,992
==============================  ===============  ===============

SRAM clock lead
---------------

Two things changed in the tree. The partition's tree builder now pairs
inverters, and the leaf above the SRAMs was an inverter, so
``flow/common/sram_clock.tcl`` rebuilds the SRAMs' leaf as the opposite
cell of the same drive where the stages passed invert. Without that the
SRAMs took the falling edge, which the first trial showed as a clock pin
with no rising arrival. The leads were then chosen as a pair on the new
outline (plan, section Clock skew). A partition without lead stays within
its own hold goal (332 buffers), but the top's tree then clocks the
partition early, and with one stage of top lead 708 hold buffers were
needed, whose loads included 173 register pins of ``u_decision`` on the
partitions' outputs. Two stages at the top
took the buffers to 448 and the flat skew to 0.689 ns, over the limit. One
stage at each level is the least pair that meets both.

==============  ========  ==============  ==============  ==========
partition lead  top lead  partition hold  top hold        flat skew
==============  ========  ==============  ==============  ==========
0               1         332             708             0.556 ns
0               2         332             448             0.689 ns
1               0         268             572             0.451 ns
1               1         268             450             0.532 ns
1               2         268             382             0.626 ns
2               2         255             497             0.574 ns
1               1         268             421             0.552 ns
==============  ========  ==============  ==============  ==========

The last row is the release, with the fanout fix. Each level's register
spread and SRAM lead add up to 0.433 ns in the partition and 0.459 ns in
the top, 0.89 ns together, so the split into level shares that R21 asks for
does not hold, and only the flat skew bounds the limit.

Timing and clocks
-----------------

===============================  ==================  ==================
figure                           release 1.3         release 1.4
===============================  ==================  ==================
setup, partition / top (slow)    +0.642 / +0.429 ns  +0.701 / +0.649 ns
hold, partition / top (fast)     +0.063 / +0.082 ns  +0.058 / +0.080 ns
top reduced_power setup          +1.624 ns           +1.879 ns
top scan_shift setup / hold      +11.544 / +0.082    +12.809 / +0.087
flat setup / hold                +0.523 / +0.090 ns  +0.679 / +0.087 ns
clk_core insertion / skew        3.120 / 0.541 ns    3.010 / 0.552 ns
clk_samp insertion / skew        0.992 / 0.096 ns    1.100 / 0.145 ns
clk_sys insertion / skew         1.581 / 0.025 ns    1.595 / 0.020 ns
scan_shift port skew             0.879 ns            0.770 ns
hold buffers, partition / top    284 / 445           268 / 421
===============================  ==================  ==================

The flat setup path now ends in the detector's magnitude stage
(``u_corr2/u_detect.square_q[2][2]`` to ``mag[2][30]``, +0.679 ns), and the
flat hold path is the dump's data into the Q SRAM (+0.087 ns). The flat
clk_core skew runs from the top's ``u_sample_store.u_bank0`` SRAM pin at
2.315 ns to ``u_corr2/u_dump.sums_data_q[10]`` at 2.866 ns.

Clock mux
---------

=====================================  ==================  ==================
figure (slow / fast)                   release 1.3         release 1.4
=====================================  ==================  ==================
duty distortion, SDC drive             8.6 / 0.5 ps        21.1 / 5.9 ps
shortest phase                         3.561 / 3.570 ns    3.550 / 3.564 ns
distortion, ``sg13g2_buf_1`` drive     81.6 / 42.9 ps      60.4 / 33.6 ps
distortion, ``sg13g2_buf_16`` drive    35.5 / 14.5 ps      45.6 / 18.7 ps
=====================================  ==================  ==================

The mux column is unchanged, and the clk_fast pin's routed wire is now
114 fF and 421 ohm (129 fF and 432 ohm). The shortest phase keeps 15 ps of
margin to the 3.535 ns target at the slow corner, against 26 ps in release
1.3. The cause of the larger distortion at the SDC's drive was not
analysed.

Power and IR drop
-----------------

Power is the sign-off's, on the workload's full_rate searches at the
typical corner, in the same windows as release 1.3.

==============================  ================  ================
figure                          release 1.3       release 1.4
==============================  ================  ================
a partition copy                27.36 mW          25.76 mW
the block                       130.33 mW         123.46 mW
IR drop, partition, VDD / VSS   0.035 / 0.034%    0.030 / 0.034%
IR drop, top, VDD / VSS         0.033 / 0.034%    0.037 / 0.033%
electromigration items passed   18 and 22         18 and 22
==============================  ================  ================

Both latencies are unchanged
(2,345.7 us full_rate, 2,678.7 us reduced_power), and the scan shift passed
all 50 chains (451 flops at most).

Tests of the new arithmetic
---------------------------

``make detect-square`` applied every 16-bit value to the squarer and 14
extreme pairs in all four slots and 256 random pairs through the detector
(65,848 checks). ``make detect-compare`` compared the partition pins of
all four copies with release 1.3's detector, cycle by cycle, in all seven
bench runs: equal in every run, with 90 to 264 changes of ``det_peak_mag``
a run. Both have bad cases that fail (an unsigned squarer, the dump's done
flag taken one stage early). The gate hold check follows the new stages
(52 gates, each stage open 536 cycles in the window).

A probe after the release found that a flipped tie order in the pair
stage (the lower slot wins on equal magnitudes) left every pin equal on the
bench's traffic and passed the squarer test. The squarer test now also puts
equal magnitudes from different sums into every pair of slots, and fails
on that flip. That check was added after the release run and ran on the
development tree only.

The mutant runs of the release left these survivors: in the partition, the
peak's hypothesis compare, a shadow bit, the dump's store enable, and the
missing resets of ``det_peak_valid`` and ``pass_start``; at the top, among
others, the missing reset of ``best_dump_done``. None lies in the squares,
magnitudes or rank stage. Both mutant checks passed their bars.

Not run or not checked
----------------------

Density was checked in no run, and the strict antenna deck was not run on
the top's GDS. The hold checks bound to the gates run on the RTL only.
Scan-shift power was not measured. The reduced_power deadline rests on the
SRAM's behavioural model. The lead trials and the new tie test ran on the
development build, not in the release clone.
