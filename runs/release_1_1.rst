Release 1.1
===========

Release 1.1 was built on 2026-12-23 in a fresh clone of commit 8f0196e
with an empty build folder, at 8 threads. It is release 1.0 with the clock
mux ECO on the routed top (``runs/burwell_acq_duty_eco.rst``), the routed
mux test that loads the clock pins' wires, the hand-off GDS with each cell
once, and layout stages that redo on a change of content. ``make signoff``
laid out both levels, ran the partition's whole sign-off to its verdict,
then the top's, then the project's own checks. ``make views``, ``make
check-views`` and ``make check-views-gds-bad`` then ran in a second fresh
clone of the same commit, beside the locked limits and on the same build
folder, and ``signoff run --release`` ran there on each level.

The first clone did not lie beside the locked limits, so its ``lock``
check had nothing to compare (N/A). The ``--release`` runs compared them.

Verdicts
--------

::

  make signoff (8f0196e), 2,747 s
    SIGNOFF PASS acq_corr: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS burwell_acq: 32 passed; not applicable: lock, faults
      PASS  frozen  4 of 4 items passed (cells_moved 3, nets_rerouted 7, none added, removed or resized)
    own checks: 11 passed, 0 failed
  make views, 264 s; make check-views: 6 passed, 0 failed
  make check-views-gds-bad: the GDS with sg13g2_tielo defined twice fails 3 of 3 items
  signoff run signoff/acq_corr.toml --release (8f0196e, second clone), 316 s
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
  signoff run signoff/burwell_acq.toml --release (8f0196e, second clone), 586 s
    SIGNOFF PASS burwell_acq: 33 passed; not applicable: faults

The CI dry run on a clean clone of 8f0196e with an empty home folder passed
15 of 15 steps in 707 s, while the release's layout ran beside it.

At both levels the DRC of ``make signoff`` ran the kit's main and extra
rules, since a run without ``--release`` includes the extra rules on IHP and
the configuration does not turn them off. The ``--release`` runs left the
extra rules out, as the sign-off command does for a release of over 10,000
cells. Their drc check notes ``the kit's extra rules were not run``, which
that of ``make signoff`` does not. Density was checked in no run
(``density was not checked`` in all four). The strict antenna deck was not
run on the top's GDS.

The routed DEFs equal those of the development build: the top's
(md5 dc5d64a5) after the ECO, and the partition's (md5 73d75db8), which is
release 1.0's.

Own checks
----------

==========================  =====================================================================
check                       result on the release layout
==========================  =====================================================================
``scan-shift``              60 of 60 chains (10 in the partition alone, 50 in the top)
``scan-shift-bad``          the opened chain fails as it must
``flat-timing``             24 of 24, +0.751 ns setup (slow), +0.058 ns hold (fast)
``clock-check``             40 of 40, clk_core 2.896 / 2.907 ns insertion and 0.209 ns skew
                            (slow, full_rate / reduced_power)
``mux``                     7 of 7 steps
``mux-routed``              7 of 7 steps, 3.3 / 0.9 ps distortion, shortest phase 3.569 / 3.570 ns
                            (slow / fast)
``reset-x``                 RTL and netlists, no control output unknown after reset
``em-check``                18 of 18 (partition), 22 of 22 (top)
``check-routed-floorplan``  7 of 7 (partition), 12 of 12 (top)
``eco-check``               3 cells moved, 7 nets with other wires, all listed by the ECO
``eco-check-bad``           fails without the ECO's list of nets, as it must
``check-views``             6 of 6 views within 0.042 ns of the routed block
==========================  =====================================================================

ECO figures
-----------

==============================================  ========================  ====================
figure                                          release 1.0               release 1.1
==============================================  ========================  ====================
cells moved / added / removed / resized         0                         3 / 0 / 0 / 0
nets rerouted                                   0                         7
setup, worst mode, slow (top)                   +0.741 ns                 +0.736 ns
hold, worst mode, fast (top)                    +0.087 ns                 +0.087 ns
clk_core insertion / skew, slow, reduced_power  2.898 / 0.209 ns          2.907 / 0.209 ns
scan_shift port skew, slow                      0.728 ns                  0.735 ns
duty distortion, slow / fast (routed test)      58.1 / 23.4 ps [1]_       3.3 / 0.9 ps
shortest clk_core phase, slow / fast            3.512 / 3.548 ns [1]_     3.569 / 3.570 ns
==============================================  ========================  ====================

.. [1] measured by release 1.0's routed test, which left out the pin wire;
   the present test gives 20.4 / 4.4 ps and 3.549 / 3.568 ns on that layout

Setup and hold of each mode of the top, from the sign-off's slack check
(setup at the slow corner, output paths included; hold at the worst corner):

=============  =====================  =====================
mode           release 1.0            release 1.1
=============  =====================  =====================
full_rate      +0.741 / +0.087 ns     +0.736 / +0.087 ns
reduced_power  +1.900 / +0.087 ns     +1.900 / +0.087 ns
scan_shift     +14.199 / +0.114 ns    +14.179 / +0.107 ns
=============  =====================  =====================

Release 1.0 still builds
------------------------

``make signoff`` from a fresh clone of release 1.0's commit 6313d55 with an
empty build folder, at 8 threads, on the same day (2,407 s): SIGNOFF PASS
acq_corr (31 passed), SIGNOFF PASS burwell_acq (32 passed), own checks 9 of
9. Its routed DEFs equal release 1.0's (top md5 b129b264, partition
73d75db8), and ``make mux-routed`` gave release 1.0's 58.1 ps and 3.512 ns
at the slow corner. The release 1.0 columns above come from that run.
Pillow was installed on the machine, as that commit's picture step needs.

README figures
--------------

Every figure of the README's targets table was compared with this run.
Setup and hold (+0.736 / +0.087 ns top, +0.785 / +0.014 ns partition),
the latencies (2,345.7 and 2,678.7 us), the scan port skew (0.735 ns), the
IR drops (top 0.036% on both rails, partition 0.031% and 0.036%), the power
(198.35 mW), the outline (8,262,068 um²), and the flat timing, clock and mux
figures are this run's. The cell counts come from ``make cell-table`` on
the layout of commit 4126296, and the ECO added and removed no cell.
