Release 1.0
===========

Release 1.0 was built on 2026-12-22 in a fresh clone of commit ce8b567
with an empty build folder, at 8 threads. ``make signoff`` laid out both
levels, ran the partition's whole sign-off to its verdict, then the top's,
then the project's own checks. ``make views`` then built the hand-off views
and ``make check-views`` checked them. The top's ``record`` check was the
only item that failed, because ``runs/signoff.csv`` still held the top's
power from a run that had not counted the partitions. The power was
recorded again in that build (``signoff run signoff/burwell_acq.toml
--only power --record``, commit fd970cf), and ``signoff run --release``
then ran on each level, in the same build, from commit fd970cf. The
commits between ce8b567 and fd970cf change no input of the layout.

Verdicts
--------

::

  make signoff (ce8b567), 2,341 s
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF FAIL burwell_acq (not signed off): 31 passed; failed: record; not applicable: frozen, faults
      fail power_mw: 198.35, recorded as 33.332 (within 0.667)
    own checks: 9 passed, 0 failed
  make views, 16 s; make check-views: 6 passed, 0 failed
  signoff run signoff/acq_corr.toml --release (fd970cf), 346 s
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
  signoff run signoff/burwell_acq.toml --release (fd970cf), 577 s
    SIGNOFF PASS burwell_acq: 32 passed; not applicable: frozen, faults
  make signoff from a clean checkout of 6313d55 (the recorded power
  committed), 2,364 s
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS burwell_acq: 32 passed; not applicable: frozen, faults
    own checks: 9 passed, 0 failed

At both levels the DRC of the two ``make signoff`` runs (ce8b567 and
6313d55) ran the kit's main and extra rules, since a run without
``--release`` includes the extra rules on IHP and the configuration does not
turn them off. The ``--release`` runs (fd970cf) left the extra rules out, as
the sign-off command does for a release of over 10,000 cells. Their drc
check notes ``the kit's extra rules were not run``, which that of ``make
signoff`` does not. Density was checked in no run. The strict antenna deck
was not run on the top's GDS.

Own checks
----------

==========================  =======================================================
check                       result on the release layout
==========================  =======================================================
``scan-shift``              60 of 60 chains (10 in the partition alone, 50 in the top)
``scan-shift-bad``          the opened chain fails as it must
``flat-timing``             24 of 24, +0.751 ns setup (slow), +0.058 ns hold (fast)
``clock-check``             40 of 40, clk_core 2.898 ns insertion, 0.209 ns skew (slow)
``mux``                     7 of 7 steps
``mux-routed``              7 of 7 steps, shortest phase 3.512 ns slow, 58.1 ps distortion
``reset-x``                 RTL and netlists, no control output unknown after reset
``em-check``                18 of 18 (partition), 22 of 22 (top)
``check-routed-floorplan``  7 of 7 (partition), 12 of 12 (top)
``check-views``             6 of 6 views within 0.041 ns of the routed block
==========================  =======================================================

README figures
--------------

Every figure of the README's targets table was compared with this run.
Setup and hold (+0.741 / +0.087 ns top, +0.785 / +0.014 ns partition),
the latencies (2,345.7 and 2,678.7 us), the scan port skew (0.728 ns), the
IR drops (top 0.036% on both rails, partition 0.031% and 0.036%), the
outline (8,262,068 um²), and the flat timing, clock and mux figures are
this run's. The cell counts come from ``make cell-table`` on the layout of
commit 4126296, which the release rebuilt unchanged (the routed DEFs of
both levels are identical). The mux figures of the integration notes come
from ``make mux-routed`` at 4126296 and equal this run's.
