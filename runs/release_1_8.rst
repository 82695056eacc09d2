Release 1.8
===========

Release 1.8 is a new base-layer spin of both levels. It carries release
1.7's default thresholds flag in the RTL, mends the top's hold buffers at
their cause with delay cells on the scan legs of clk_sys's and clk_samp's
test muxes (``runs/hold_buffers_1_8.rst``), and buffers two long nets in a
slew ECO stage on the routed top.

It was built on 2026-12-24 in a fresh clone of commit c0c337a with an
empty build folder. ``make signoff`` built both levels at 8 threads, ran
the sign-off of the partition and then of the top, the project's own
checks, ``make hold-causes`` with its bad case and the release checksums'
bad case. ``signoff run --release`` then ran on both configurations, and
the hand-off views were built and checked, the top's ``--release`` run and
the views side by side with the own checks. The clone lay beside the
locked limits, bench and cases, so every run compared them.

Verdicts
--------

::

  make signoff (c0c337a, fresh clone, empty build), 3,211 s, exit 0
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS burwell_acq: 32 passed; not applicable: frozen, faults
    own checks on burwell_acq: 19 passed, 0 failed
    cell classes: acq_corr hold buffers: PASS (256, at most 334)
    cell classes: burwell_acq hold buffers: PASS (333, at most 482)
    hold causes: a count one buffer off fails, as it must
    release checksums: the bad case fails on burwell_acq.def as it must
  signoff run signoff/acq_corr.toml --release (same clone), 973 s
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
  signoff run signoff/burwell_acq.toml --release (same clone), 800 s, beside the own checks
    SIGNOFF PASS burwell_acq: 32 passed; not applicable: frozen, faults
  make views check-views check-views-bad check-views-gds-bad, 672 s, exit 0
    check-views: GDS 6 of 6, LEF 11 of 11, timing views 6 of 6 (worst 0.0558 ns at scan_in[9], tolerance 0.075)
    check-views-bad and check-views-gds-bad: the bad views fail as they must

The top's sign-off read the kit's main and extra DRC rules (862 rules) at
both levels, as every ``make signoff`` has since release 1.4. Its record
check compares the figures with ``runs/signoff.csv``, which took the top's
figures from the first full run of this commit's layout (1df4371, the same
DEFs), since the new base moved the excepted endpoints by more than the
check allows (9,500 against release 1.6's 9,516).

Runs before the release
-----------------------

The first ``make signoff`` of the new base (4c33eab, fresh clone, 2,697 s)
gave SIGNOFF PASS for the partition and failed the top's electrical check
alone:

::

  FAIL  electrical   25 of 28 items passed, 90 s
        fail slew/full_rate/slow_1p08V_125C: 4 pins over; worst _19293_/B1 2.558 ns (at most 2.507), _19292_/Y 2.556 ns (at most 2.507)

Two two-pin nets from the sample side, each about 640 um long on an
``sg13g2_a22oi_1``, read 0.07 pF in the global route's estimate (1.06 ns),
0.17 pF in the flow's extraction (2.28 ns) and 2.558 ns at sign-off's
maximum RC, so no repair of the flow touched them. The slew ECO stage
(``flow/burwell_acq/slew_eco.tcl``) now extracts the routed top, puts an
``sg13g2_buf_4`` on a free site halfway along every net over 80% of the
kit's 2.5074 ns limit, checks that no other cell moved, refills and routes
the changed nets. In the release it found the same four pins at 2.280 ns
and left none over 2.006 ns:

::

  buffer load_slew900000 (sg13g2_buf_4) on _06205_ at 702.72, 990.36 um
  buffer load_slew900001 (sg13g2_buf_4) on _06254_ at 696.96, 990.36 um
  pins over the bound after the ECO: 0

The second ``make signoff`` (1df4371, fresh clone, 2,926 s) gave SIGNOFF
PASS for the partition, failed only the top's record check on the
excepted endpoints, and passed the own checks 19 of 19. Its DEFs equal the
release's.

Figures
-------

==========================================  ======================  ======================
figure                                      release 1.7             release 1.8
==========================================  ======================  ======================
top setup, slow, every mode                 +0.552 ns               +0.497 ns
top hold, every mode and corner             +0.043 ns               +0.066 ns
top hold, scan_shift, slow                                          +0.123 ns
partition setup and hold                    +0.699 / +0.062 ns      +0.699 / +0.062 ns
flat setup (slow) and hold (fast)           +0.679 / +0.065 ns      +0.547 / +0.052 ns
hold buffers, partition and top             256 and 502             256 and 333
scan port skew, slow / typical / fast       0.866 / 0.538 / 0.352   0.284 / 0.213 / 0.157 ns
clk_core insertion and flat skew, slow      2.952 / 0.476 ns        3.097 / 0.560 ns
clk_samp insertion and skew, slow           0.983 / 0.125 ns        1.421 / 0.152 ns
clk_sys insertion and skew, slow            1.882 / 0.048 ns        1.700 / 0.064 ns
shortest clk_core phase, slow / fast        3.562 / 3.571 ns        3.562 / 3.570 ns
power, a partition copy / the block         27.10 / 129.71 mW       27.10 / 128.99 mW
IR drop, top VDD / VSS                      0.036% / 0.047%         0.036% / 0.039%
IR drop, partition VDD / VSS                0.036% / 0.029%         0.036% / 0.029%
latencies, full_rate / reduced_power        2,345.7 / 2,678.7 us    2,345.7 / 2,678.7 us
synthesized cells, top                      17,173 (patched)        17,292
placed cells, top                           24,494                  24,553
spares, share and reach                     2.12%, 282.7 um         2.12%, 279.4 um (top)
mutants caught, top all / control           26/30, 17/20 (ECO)      27/30, 17/20
==========================================  ======================  ======================

New figures, measured for the first time in this release, with no limit
of the specification: scan shift power at 25 MHz on the scan shift
simulation's activity at the typical corner, and the static IR drop at that
power against each level's 1.5% (``make scan-power``).

============  ==========================  ================  ===============
level         scan shift power            IR drop VDD       IR drop VSS
============  ==========================  ================  ===============
partition     12.557 mW                   0.034% (0.408 mV) 0.036% (0.428 mV)
top           67.127 mW, with the four    0.059%            0.059%
              copies (12.58 to 12.77 mW)
============  ==========================  ================  ===============

Scan shift draws about half of the workload's 128.99 mW. The partition is fed at the top's feed points,
as the sign-off's IR check feeds it.

Each level's register spread and SRAM lead at the slow corner, as release
1.4 gave them, restated for the new base from the levels' final reports
(the latest minus the earliest register, and the earliest register minus
the earliest SRAM clock pin):

=========  ===============  =========  ========
level      register spread  SRAM lead  share
=========  ===============  =========  ========
partition  0.164 ns         0.215 ns   0.379 ns
top        0.300 ns         0.163 ns   0.463 ns
=========  ===============  =========  ========

The shares add up to 0.84 ns, more than the 0.6 ns limit, while the flat
skew is 0.560 ns (``make clock-check``, from ``u_corr1``'s sums SRAM clock
pin at 2.390 ns to a sample store register of the top at 2.949 ns), so the
flat figure is the bound, as in release 1.4.

Hold buffers by cause
---------------------

``make hold-causes`` in the release counts 333 hold buffers in 250 chains
in the top, most needed in full_rate at the slow corner (31), full_rate at
the fast corner (169), scan_shift at the slow corner (14) and scan_shift at
the fast corner (119). These differ from the kept attempt in
``runs/hold_buffers_1_8.rst`` (31, 171, 14, 117) only where the slew ECO's
two buffers changed a path's slack. The partition's 256 are split as
before.

Hand-off
--------

The views are in ``build/views`` of the release clone. The release run's
full checksums are committed in ``release/release_1_8.sha256`` (the DEFs'
bytes, and the GDS with only their BGNLIB and BGNSTR dates zeroed), written
by ``make release-manifest`` from the release build; ``make
release-checksums`` checks a build against it. The layout pictures of both
levels are ``doc/images/acq_corr_routed.png`` and
``doc/images/burwell_acq_routed.png``, from the release build.

Not run or weak
---------------

The ``--release`` runs leave the kit's extra DRC rules out, as the sign-off
command does above 10,000 cells; ``make signoff`` ran them. No run checked
density, and the strict antenna deck was not run on the top's GDS. The
flat clk_core skew (0.560 ns) has less margin than release 1.7's, and the
rise of clk_samp's functional insertion with the new base was not traced.
The slew ECO's stop on a net still over the bound was not seen to fire.
