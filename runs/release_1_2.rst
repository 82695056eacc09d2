Release 1.2
===========

Release 1.2 is release 1.1 with designed clock gates: 10 gates in the
correlator partition and 12 at the top, each split in the layout into one
copy a leaf cluster (``doc/plan.rst``, section Clock gating). It was built
on 2026-12-23 in a fresh clone of commit 1ba9b7f with an empty build
folder, at 8 threads. ``make layout`` laid out both levels, and ``make
signoff`` in the same clone and build then ran the partition's whole
sign-off to its verdict, the top's, and the project's own checks. ``make
views``, ``make check-views`` and ``make check-views-gds-bad`` followed, and
``signoff run --release`` ran on each level. The clone lay beside the
locked limits and the locked testbench, so every run compared them.

Verdicts
--------

::

  make layout (1ba9b7f), 246 s
  make signoff (1ba9b7f, same clone and build), 2,582 s
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS burwell_acq: 33 passed; not applicable: faults
      PASS  frozen  4 of 4 items passed (ECO: 4 cells moved, 8 nets routed again)
      PASS  goals   power_mw 27.994 (at most 31) and 132.63 (at most 155)
    own checks: 15 passed, 0 failed
  make views, 310 s
  make check-views (1ba9b7f): 4 passed, 2 failed, clk_samp period 0.107 ns (tolerance 0.075)
  make check-views (check fixed in 1497939, same views): 6 passed, 0 failed, worst 0.060 ns
  make check-views-bad: the bad views fail as they must (0 passed, 2 failed)
  make check-views-gds-bad: the GDS with sg13g2_tielo defined twice fails 3 of 3 items
  signoff run signoff/acq_corr.toml --release (1ba9b7f, same clone), 1,081 s
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
  signoff run signoff/burwell_acq.toml --release (1ba9b7f, same clone), 1,146 s
    SIGNOFF PASS burwell_acq: 33 passed; not applicable: faults

The views check failed at first because its block reference left out the
gating checks that the view's minimum period counts (``clk_samp`` block
5.330 ns, view 5.437 ns). The views were right, and the check was mended
(commit 1497939) to count the paths to every clock gate's enable; the
figure then agrees to 0.0001 ns. The views themselves were not rebuilt.

The CI dry run on a clean clone of commit da342eb with an empty home folder
passed 21 of 21 steps in 803 s. A second dry run on a clean clone of commit 1497939, with
``gate-check-test-enable`` added and the views check mended, passed 22 of
22 steps in 944 s while the release's ``--release`` runs went beside it.

At both levels the DRC of ``make signoff`` ran the kit's main and extra
rules, since a run without ``--release`` includes the extra rules on IHP and
the configuration does not turn them off. The ``--release`` runs left the
extra rules out, as the sign-off command does for a release of over 10,000
cells. Their drc check notes ``the kit's extra rules were not run``, which
that of ``make signoff`` does not. Density was checked in no run
(``density was not checked`` in all four). The strict antenna deck was not
run on the top's GDS.

Both routed DEFs equal those of the development build of commit ada1279
(partition md5 e5a5f8c0, top 69ab58c9), so the sign-off figures recorded
there (``runs/signoff.csv``) hold for the release.

Report excerpts
---------------

From the top's run in ``make signoff``::

  PASS  slack        75 of 75 items passed, 91 s
  PASS  clocks       21 of 21 items passed, 149 s
  PASS  frozen       4 of 4 items passed, 167 s
  PASS  power        7 of 7 items passed, 442 s
          note: each acq_corr counts with the 27.99 mW of its own run
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_latency_full_us=2345.7 bench_latency_reduced_us=2678.7
    bench_cycles=62958 synth_cells=17377 power_mw=132.63 setup_slack_ns=0.55027
    hold_slack_ns=0.081304

and from the partition's::

  PASS  slack        63 of 63 items passed, 56 s
  PASS  power        3 of 3 items passed, 414 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: bench_cycles=62958 synth_cells=24147 power_mw=27.994
    setup_slack_ns=0.5436 hold_slack_ns=0.053694

Power
-----

Power at the workload's full_rate window (66.18 to 294.20 us of the run,
31,926 clk_core cycles), typical corner, from the sign-off's ``power``
check; the group split is ``scripts/power_groups.py`` on the sign-off's
per-instance power. Release 1.1's columns come from its release run
(``runs/power_baseline_1_1.rst``), release 1.2's from this one.

=============================  =========  =========  =====
figure                         1.1 (mW)   1.2 (mW)   goal
=============================  =========  =========  =====
``acq_corr``, a copy           41.25      27.99      31
``burwell_acq``, four copies   198.35     132.63     155
the top's own cells and SRAMs  33.33      20.66
=============================  =========  =========  =====

In a partition copy, sequential power fell from 27.58 to 14.13 mW. The clock
tree grew from 10.29 to 10.52 mW, because the 738 gate copies (1.55 mW) are
sinks of the tree in place of the gated registers. Each group's total with
its own tree cells (gate copies included), and release 1.2's flop count:

============================  =====  =====  =======  =======
partition group               flops  gates  1.1 mW   1.2 mW
============================  =====  =====  =======  =======
lane shadow chain             1,216  418    7.540    1.131
detector pipeline             938    287    6.988    1.467
dump and SRAM write port      155    33     0.963    0.197
lane accumulators             1,216         6.774    8.945
NCO phases and wipe-off       464           4.288    4.252
SRAM read registers           128           0.918    0.932
other registers               340           2.510    2.447
shared clock tree                           7.871    5.236
combinational and macros                    3.403    3.385
total                         4,457  738    41.253   27.994
============================  =====  =====  =======  =======

The accumulators' own tree rose from 0.05 to 2.17 mW because their leaf
buffers no longer serve the shadow registers beside them, and the shared
tree fell by the same cells. The top:

====.. list-table::
   :header-rows: 1

   * - run
     - what failed
     - fix that followed
   * - first gated layout, gate copies of 8 registers by count alone
     - ``clocks``: 456.0 ps clock slew at typical at ``u_predict.nco_base[50]``, 1,227 of 4,209 pins over 150 ps at the top, from copies whose registers spanned up to 515 um. ``rebuilt``: 117 of 190 pins had moved inside their clusters. ``crossings``: the scan group's lockup latch sat behind ``u_decision.peak_mag[122]``, a crossing that no entry lists
     - clusters also cut to a span of 60 um (half the box's perimeter); every signal pin placed where release 1.1's pin order puts it; the scan group follows the fast synchronizer again (``SCAN_GROUP_AFTER``)
   * - span of 60 um
     - 234.9 ps at ``u_sample_input.packer[41]``, 68 pins: copies legalized out of the sample input strip, spans up to 262 um
     - copies join their gate's region, and a second split on legal places before the tree
   * - copies in the region, second split
     - 154.8 ps at ``u_decision.runner_mag[34]``, 16 pins
     - the top's copies take 6 registers within 45 um
   * - 6 registers within 45 um at the top
     - nothing: clocks 21, slack 75 and electrical 28 of 28 items
     - this release

The equivalence check of the placed partition first ended undecided (exit
2): the checker pairs no copy of a clock gate, and left 289 registers
without a partner. ``scripts/merge_gate_copies.py`` now merges each copy
back into its gate after checking that its clock, enable and test enable
trace through buffers to the gate's nets, and the proof passes.

Open and weak items
-------------------

* The ECO stage's placement rule does not improve the duty on this layout,
  and the shortest phase has 13 ps of margin to 3.535 ns at the slow corner.
* In the partition the tree builder buffers below most gate copies, so the
  gated and free clock paths part one buffer earlier than the plan's R13
  fix describes. Hold closes, with 48 more hold cells.
* The top's mutant run leaves survivor 19 (a fields gate's test enable
  inverted), which no bench run sees. ``make gate-check-test-enable``
  answers it: the pick trees' hold check reports misses.
* The hold checks run on the RTL only. The netlist runs of the sign-off
  bench cannot bind to RTL names.
* The strict antenna deck and the DRC's density check were not run. The
  DRC's extra rules ran in ``make signoff`` only, not in the ``--release``
  runs. The reduced_power deadline margin (121 us) and every latency rest
  on the SRAM's behavioural model.
