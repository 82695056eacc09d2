Release 1.6
===========

Release 1.6 is a base-layer spin of both levels. It takes release 1.5's
search edge flags into the RTL, places spare cell groups in the partition
and the top (``runs/spare_cells.rst``), and derives the partition's outline
again from the start area with the spares.

It was built on 2026-12-24 in a fresh clone of commit 9dcfb19 with an
empty build folder, at 8 threads (the release runs at 4 and 7, the views at 3, partly side by
side). ``make signoff`` laid out both levels and
ran the partition's sign-off, the top's, and the project's own checks.
``signoff run --release`` then ran on both configurations, and ``make views
check-views check-views-bad`` built and checked the hand-off views. The
clone lay beside the locked limits, bench and cases, so every run compared
them.

Verdicts
--------

::

  make signoff (9dcfb19, fresh clone, empty build), 2,726 s, exit 2
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS burwell_acq: 32 passed; not applicable: frozen, faults
    own checks on burwell_acq: 16 passed, 1 failed
    cell classes: acq_corr hold buffers: PASS (256, at most 334)
    cell classes: burwell_acq hold buffers: FAIL (502, at most 482)
  signoff run signoff/acq_corr.toml --release (same clone), 1,698 s
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
  signoff run signoff/burwell_acq.toml --release (same clone), 1,349 s
    SIGNOFF PASS burwell_acq: 32 passed; not applicable: frozen, faults
  make views check-views check-views-bad, 605 s
    check-views: GDS 6 of 6, LEF 11 of 11, timing views 6 of 6 (worst 0.0508 ns at scan_in[9], tolerance 0.075)
    check-views-bad: the bad views fail as they must

``make signoff`` exits 2 because the hold buffer count, one of the
project's own checks, fails; ``signoff/pending`` lists it. Every check of
the sign-off command passed at both levels, among them record (the figures
within 2% of ``runs/signoff.csv``), rebuilt (the committed pin order and
partition feed points equal the ones that this build wrote), lvs, drc,
equiv, crossings (18 of 18) and mutants.

The routed DEFs (md5 eed13a6a for the partition, cf0d7d45 for the top)
equal those of the development build on which the figures were recorded.

Closure
-------

The first layouts with the spares met timing at both levels in the flow,
and sign-off and the project's checks found six faults, each mended in the
flow before the release (``runs/spare_cells.rst`` has the details):

- the spare flops' floorplan clocks did not match the logic around them
  (the spare check), and three clk_sys spares stretched the clk_sys tree to
  2.789 ns of insertion against 2.7 ns (``make clock-check``);
- the chain ports, stitched after the flow's port buffering, had no buffer
  (the partition's ``port_buffers``, 12 ports);
- the crossing search lost the mux handshake's two crossings once no
  repair buffer separated ``fast_stage2`` from the gate pin that the SDC
  holds by case analysis (crossings, 16 of 18);
- a routed hold buffer ``sg13g2_buf_1`` on the 1,200 um wire to a south
  ``scan_out`` pin read 304.8 fF against 300 fF (electrical);
- the stitch left ties and two enable buffers driving nothing, without
  parasitics (``make flat-timing``);
- the netlist writer gave each ``scan_out`` an assign statement, which the
  scan trace cannot follow (``make scan-shift``).

Figures
-------

=============================================  =====================  =====================
figure                                         release 1.5            release 1.6
=============================================  =====================  =====================
setup, worst, slow corner, partition / top     +0.701 / +0.548 ns     +0.699 / +0.552 ns
hold, worst, partition / top                   +0.058 / +0.080 ns     +0.062 / +0.043 ns
flat setup / hold                              +0.679 / +0.087 ns     +0.679 / +0.065 ns
power, a copy / the block                      25.76 / 123.46 mW      27.10 / 129.71 mW
die, a partition                               1,197,156 um²          1,212,146 um²
die, the block                                 7,621,580 um²          7,694,852 um²
partition start utilization                    52.98%                 53.07%
clk_core insertion / skew, slow                3.011 / 0.553 ns       2.952 / 0.476 ns
clk_samp insertion / skew, slow                1.100 / 0.145 ns       0.983 / 0.125 ns
clk_sys insertion / skew, slow                 1.595 / 0.020 ns       1.882 / 0.048 ns
shortest clk_core phase, slow / fast           3.550 / 3.564 ns       3.562 / 3.571 ns
duty distortion, slow                          21.2 ps                9.5 ps
scan_shift port skew                           0.771 ns               0.866 ns
IR drop, worst rail, partition / top           0.034 / 0.037%         0.036 / 0.047%
hold buffers, partition / top                  268 / 421              256 / 502 (goal 482)
placed cells, partition / top                  27,754 / 24,033        28,349 / 24,494
spare groups, partition / top                  none                   39 / 40 (1.79 / 2.12%)
worst cell to a spare group                    none                   173.1 / 282.7 um
latency full_rate / reduced_power              2,345.7 / 2,678.7 us   2,345.7 / 2,678.7 us
scan chains, longest                           451 flops              454 flops
=============================================  =====================  =====================

Not met and not run
-------------------

- The top's hold buffers are 502 against the goal of 482, listed in
  ``signoff/pending`` (cause and trials in ``runs/spare_cells.rst``).
- Density and the strict antenna deck were not run. ``--release`` leaves
  out the kit's extra DRC rules, which ``make signoff`` ran.
- Release 1.5's figures in the table come from its own release run
  (``runs/release_1_5.rst``). The causes of the moves in the clock figures
  (clk_sys insertion up 0.29 ns with 4 spare flops on it, three of them in
  the stream strip) were not traced further.
