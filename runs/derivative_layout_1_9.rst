First layouts of the 40-lane derivative
=======================================

These are the first placed and routed runs of ``acq_corr_l40`` and
``burwell_acq_l40``, made on 2026-12-24 at 8 threads in a development build.
The partition was laid out once. The top took four runs, each judged at
global route and in the own checks before the next.

Partition
---------

Synthesis gave 25,972 cells (436,101 um² of standard cells and two SRAMs of
186,361 um²), against 22,966 cells at 32 lanes and the ceiling of 40,000.
On the trial outline of 1,441.44 x 926.10 um the floorplan check measured a
start area of 696,960 um² (52.99% of the core, spares included), from which
``scripts/outline_size.py`` derives the same outline. Placement stitched
4,774 scan flops into 11 chains of 434, and the floorplan check passed 24 of
24 items.

============================  ====================================
figure                        run P1
============================  ====================================
setup / hold, flow report     +0.791 ns slow / +0.081 ns fast
sign-off slack                setup +0.792 ns, hold +0.056 ns
power on the workload         30.182 mW (goal 34)
register spread, SRAM lead    1.336 to 1.548 ns (0.212), 0.24 ns
hold buffers                  306 (goal 334)
spare distance                worst 169.7 um, none beyond 200 um
equivalence with the RTL      equivalent, scan_en held at 0
============================  ====================================

Its sign-off run passed every check but ``record``, which needs the
derivative's rows in ``runs/signoff.csv`` (written by a ``--record`` run).

Top
---

The top synthesizes to 17,306 cells of its own (ceiling 24,000).

=====  ==========================================================  =================
run    change                                                      result
=====  ==========================================================  =================
T1     plan outline, 3,293.28 x 2,535.04 um                        band 10 um too tall
T2     outline 3,293.28 x 2,525.04 um                              see below
T3     the top's own 20 chain ports below the sample input strip   see below
T4     pin order held, spare places on every row                   see below
=====  ==========================================================  =================

T1 used a height that counted the band 10 um taller than the plan's
589.68 um, and was not judged further.

T2 left the channel between the south copies at 124% of what detailed
routing can fill at the band (global route, tightest area
(1800.0, 936.0) to (1828.8, 964.8) um, 10 gcells still over at the end). All
116 south pins run up that channel, 8 more than in the 32-lane top. Scan
port wires detoured up to 3.8 mm, and the views check read 0.082 ns
between the view and the block at ``scan_in[18]`` (tolerance 0.075 ns). The
clk_core tree took a trunk of 14 single-fanout inverters west and back, so
the top's registers were clocked from 3.83 to 4.27 ns at the slow corner.
The top needed 1,109 hold buffers (goal 482), 366 of them at
``u_sample_input`` and 353 between clk_core registers in full_rate, and the
flat clk_core skew was 0.597 ns.

For T3 the derivative's settings put the top's own chain ports
(``scan_in[9:0]``, ``scan_out[9:0]``) on the south edge below the sample
input strip, where rows let their buffers stand at the pins
(``STRIP_SOUTH_PINS``). The channel carries 96 wires, and global route
ended with no overflow (tightest area 111%). The clk_core tree became
like the 32-lane one (573 to 2,082 ps from its root, against 564 to
1,988 ps). The top took 341 hold buffers, the flat skew fell to 0.471 ns
and the views check passed 6 of 6. The spare check still failed: the read
registers of the band's SRAM channels lay up to 561.4 um from a group, 1,457
cells beyond 300 um. The spare insertion had found no place in those
channels, because on its grid of every fourth row no group's square fitted
between the two SRAMs' read register regions.

For T4 the pin order of T3 is held (``doc/pin_order_l40.rst``), and the
derivative's spare insertion tries every row (``SPARE_ROW_STEP``). Groups
now stand in the SRAM channels.

==============================  =========  =========  =========
figure                          T2         T3         T4
==============================  =========  =========  =========
global route overflow (gcells)  10         0          0
hold buffers (goal 482)         1,109      341        412
flat clk_core skew, slow (0.6)  0.597 ns   0.471 ns   0.438 ns
spare distance, worst (300)     570.4 um   561.4 um   279.2 um
views check                     4 of 6     6 of 6     see below
==============================  =========  =========  =========

T4's top registers are clocked from 2.643 to 2.857 ns at the slow corner
(spread 0.214 ns), its SRAMs 0.277 ns ahead of their mean, and clk_core's
insertion is 3.000 ns in the clock check. The flow's final report reads
setup +0.610 ns and hold +0.053 ns. The T2 figures come from the own checks
on a copy of that build. The T3 and T4 figures come from ``make clock-check
hold-cells check-spares check-views TOP=burwell_acq_l40``.

Sign-off of the layout
----------------------

A fresh clone of commit 92f32ab with an empty build folder laid out both
derivative levels at 8 threads. The DEFs equal T4's, and the pin order and
the partition's feed points written from the routed top equal the
committed ``doc/pin_order_l40.rst`` and
``signoff/acq_corr_l40_power_sources.toml``. On that build:

.. code-block:: text

   SIGNOFF PASS acq_corr_l40: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS burwell_acq_l40: 31 passed; not applicable: frozen, faults, record

Both ran with ``--record``, which wrote the derivative's rows of
``runs/signoff.csv``. The own checks on the derivative top passed 20 of 21
on the first pass. The EM check failed there because it ran while the top's
sign-off had not yet written its IR currents, and it passed 22 of 22 when
run again afterwards. ``make hold-causes hold-causes-bad`` passed, and the
views passed GDS 6 of 6, LEF 11 of 11 and timing views 6 of 6, each bad case
failing as it must.

=====================================  ===================  ===================
figure                                 acq_corr_l40         burwell_acq_l40
=====================================  ===================  ===================
setup / hold slack, sign-off           +0.792 / +0.056 ns   +0.505 / +0.049 ns
power on the workload (goal)           30.18 mW (34)        141.47 mW (160)
IR drop                                0.039%               0.036%
placed cells                           32,117               24,846
hold buffers (goal)                    306 (334)            412 (482)
clk_core insertion / flat skew, slow   (flat)               3.000 / 0.438 ns
clk_samp, clk_sys insertion / skew     (none)               1.119 / 0.174 ns, 1.782 / 0.055 ns
port skew, sign-off figure            0.089 ns             0.211 ns
mux shortest phase, slow / fast        (none)               3.560 / 3.571 ns
scan shift power, IR                   14.09 mW, 0.035%     73.68 mW, 0.063%
spare distance, worst                  169.7 um             279.2 um
views, worst difference                (top only)           0.0384 ns
=====================================  ===================  ===================

The top's mutant run left survivor 105, ``hyp < 11'd256`` stuck at 1 in
``corr_dump.sv``. At 40 lanes the last pass of a full search runs to
hypothesis 259, so with the clamp gone the dump would write hypotheses 256
to 259 over 0 to 3. The sign-off's testbench runs no full search, so this
survivor needs a better test.
