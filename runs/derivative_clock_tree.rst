The 40-lane top's clock tree and hold buffers
=============================================

After the stream-port mend (``runs/stream_resets.rst``) the 40-lane top met
every limit of the specification but took 838 hold buffers against its goal
of 482, and the spare check's bad case that removes a group could not be
built, because the extra buffers left the spares at 2.02% of the placed
cells. This record covers the cause, the two layout settings that mended
it, and the fresh build that signed off all four levels with them.

Cause
-----

The tree builder read the data paths while it built the tree. On this top
it started every clk_core branch with a chain of about 20 single inverters
(path depth 21 to 33, latency 1,286 to 2,781 ps in its own report) and
built clk_sys 26 to 27 levels deep, so the top's registers were clocked at
3.66 to 3.81 ns at the slow corner. Its log names the tree "balanced" and
says a trial found nothing to gain by skew on purpose. The same trial on
the 32-lane top reserves its whole skew limit and builds 4 to 11 levels.

Each variant below was built from the same placement of the derivative top
(the development build's ``3_place.odb``) at 4 threads, and only its clock
tree step was run. Limits on intended skew (two settings each of two
options) and a setting that stops one tree from waiting for another gave
the deep tree again, cell for cell. Building the tree without the data
paths gave a tree as deep as the 32-lane top's.

============================  ===========  ==================  =========================  ===========================
tree step                     clk_core     clk_core latency    top registers, slow (ns)   hold buffers at the tree
                              depth        (builder, ps)                                  step
============================  ===========  ==================  =========================  ===========================
with the data paths           21 to 33     1,286 to 2,781      3.659 to 3.806             286
without the data paths        5 to 14      772 to 2,185        3.015 to 3.244             184
============================  ===========  ==================  =========================  ===========================

Why the builder pads the tree when it reads the data paths was not traced;
it is the tool's own decision, and its log gives no more than the line
above. The derivative's layout settings now build its tree without the
data paths (``CTS_TIMING_DRIVEN = 0`` in ``flow/burwell_acq_l40/config.mk``).
The 32-lane top keeps its tree as signed off.

Scan-leg delays
---------------

With the shallower tree the scan-leg delay cells, which the derivative took
from the 32-lane top, no longer fit. In scan_shift at the slow corner
clk_samp's registers took scan_clk 0.482 ns before clk_core's mean and
clk_sys's 0.222 ns after it (0.198 and 0.094 ns at the fast corner), and
the top took 525 hold buffers, 286 of them for scan_shift. The derivative
now puts ``sg13g2_dlygate4sd3_1`` on clk_samp's leg and
``sg13g2_dlygate4sd2_1`` on clk_sys's, the other way round from the 32-lane
top. clk_samp's registers then lead clk_core's mean by 0.182 ns and
clk_sys's by 0.085 ns (slow), and the top takes 399 hold buffers.

============================  =============  =========================  ==============
derivative top                hold buffers   setup / hold, flow (ns)    spare share
============================  =============  =========================  ==============
tree with the data paths      838            +0.000 / +0.058            2.02%
without, 32-lane leg cells    525            +0.420 / +0.104            (not run)
without, own leg cells        399            +0.419 / +0.085            2.07%
============================  =============  =========================  ==============

The first row is the fresh build of commit 25dfabd, the others are the
development build at 8 threads (``make hold-cells``, ``make hold-causes``,
the flow's final report). Of the 399 buffers, 208 serve full_rate (126
into the sample store's SRAMs and 78 into the code SRAM) and 191 serve
scan_shift.

Sign-off on a fresh build
-------------------------

A fresh clone of commit c466b50 with an empty build folder ran ``make
signoff`` on 2026-12-26 at 8 threads. Its routed DEFs of all four levels
equal the development build's. Before the 40-lane top's sign-off ran, the
clone was brought forward to commit e1d16ee, which records the derivative
top's moved figures in ``runs/signoff.csv`` (a record run on the
development build). Nothing else that the layout or the sign-off command
reads changed.

.. code-block:: text

   partition sources: a DEF of burwell_acq without u_corr3 fails as it must       (and burwell_acq_l40)
   pin table: a DEF of burwell_acq without u_corr3 fails as it must             (and burwell_acq_l40)
   release checksums: 1 compared, 0 failed: PASS        (acq_corr.synth.v)
   release checksums: 2 compared, 0 failed: PASS        (acq_corr.def, acq_corr.gds)
   past end reduced_power 13 passes, the last on hypotheses 240 to 259
   SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS burwell_acq: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS acq_corr_l40: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS burwell_acq_l40: 32 passed; not applicable: frozen, faults
   own checks on burwell_acq: 21 passed, 0 failed
   cell classes: burwell_acq hold buffers: PASS (243, at most 482)
   own checks on burwell_acq_l40: 21 passed, 0 failed
   cell classes: burwell_acq_l40 hold buffers: PASS (399, at most 482)
   count: PASS 25103 placed cells, 40 groups, 520 spares, 2.07% (at least 2%)   (burwell_acq_l40)
   hold causes: a count one buffer off fails, as it must   (both tops)
   release checksums: the bad case fails on burwell_acq.def as it must
   make signoff: 6,339 s, exit 0

======================================  ======================  ======================
figure                                  32-lane                 40-lane
======================================  ======================  ======================
setup / hold slack, top, sign-off       +0.516 / +0.074 ns      +0.320 / +0.084 ns
flat setup (slow) / hold (fast)         +0.622 / +0.087 ns      +0.419 / +0.071 ns
power, the block (goal)                 129.48 mW (155)         141.56 mW (160)
IR drop, top VDD / VSS                  0.032% / 0.034%         0.035% / 0.033%
hold buffers, top (goal 482)            243                     399
clk_core insertion / skew, slow         3.006 / 0.511 ns        3.366 / 0.547 ns
clk_sys insertion / skew, slow          1.857 / 0.085 ns        2.314 / 0.089 ns
clk_samp insertion / skew, slow         1.147 / 0.151 ns        1.135 / 0.171 ns
scan port skew, slow                    0.532 ns                0.224 ns
mux shortest phase, slow / fast         3.568 / 3.571 ns        3.565 / 3.569 ns
spares, share / worst distance          2.14% / 277.5 um        2.07% / 284.3 um
scan shift power, IR                    67.46 mW, 0.051%        73.74 mW, 0.113%
views, worst difference                 0.0517 ns               0.0364 ns
======================================  ======================  ======================

Both columns come from this build's sign-off and own checks. The 32-lane
views were checked on the fresh build of commit 25dfabd, whose routed
files this build's equal, and the derivative's views with ``make views check-views
check-views-bad check-views-gds-bad TOP=burwell_acq_l40`` on the
development build (GDS 6 of 6, LEF 11 of 11, timing views 6 of 6, every bad
view failing as it must).

The derivative's gate-level simulations outside the sign-off are its own
checks: the scan shift through all 54 chains of the routed netlists
(``make scan-shift``), the four-state reset run (``make reset-x``), the
clock mux with SDF at both corners on the synthesized and routed loads
(``make mux``, ``make mux-routed``), and the clock gate and capture checks
(``make gate-check``, ``make capture``), each with its bad case.

Release runs and decks
----------------------

Both derivative levels ran ``signoff run --release`` on the development
build, whose routed files equal the fresh build's, with the kit's extra
DRC rules asked for in their configurations. The sign-off command left the
extra rules out all the same, as it does in a release run of over 10,000
cells, and ran 590 of the deck's rules where a full run runs 862. The
extra rules passed in the full sign-off runs of the same GDS above. The
setting was taken back, since it changed nothing, and ``signoff/pending``
lists the gap as a fault of the command (``release_extra_rules``).

.. code-block:: text

   SIGNOFF PASS acq_corr_l40: 31 passed; not applicable: frozen, levels, faults      (--release)
   SIGNOFF PASS burwell_acq_l40: 32 passed; not applicable: frozen, faults           (--release)
     note: the kit's extra rules were not run: this is a release of over 10,000 cells

The strict antenna deck (``make antenna-strict``, a copy of the kit's
antenna deck that counts a diode only where it joins at the layer or below)
found no marker on either top's GDS. The kit's density rules
(``make density``) fail on both tops, which carry no metal fill:

===========  ==========  ====================  ====================
rule         minimum     32-lane top           40-lane top
===========  ==========  ====================  ====================
AFil.g       35%         31.44%                31.60%
M1.j         35%         24.87%                24.86%
M2.j         35%         10.93%                10.52%
M3.j         35%         13.46%                13.10%
M4.j         35%         12.06%                11.63%
M5.j         35%         11.33%                11.31%
TM1.c        25%         14.07%                13.92%
TM2.c        25%         15.56%                15.65%
M1Fil.h      25%         17.06%, 12 windows    17.36%, 14 windows
M2Fil.h      25%         5.73%, 42 windows     5.37%, 48 windows
M3Fil.h      25%         6.92%, 40 windows     6.99%, 45 windows
M4Fil.h      25%         3.39%, 40 windows     3.36%, 45 windows
M5Fil.h      25%         6.50%, 42 windows     6.16%, 48 windows
===========  ==========  ====================  ====================

The window rows give the lowest 800 x 800 um window and the count of
windows under the minimum. Both decks first ran by hand on the development
build's GDS, and then as ``make antenna-strict`` (3 threads) and ``make
density`` (4 threads) on the fresh build's, with the same results: 0 of 31
antenna rules with a marker at each top, and density tables equal to the
first runs' line for line.

.. code-block:: text

   antenna: 0 markers in 31 rules: PASS          (burwell_acq_l40, then burwell_acq)
   density: 20 rules, 13 with markers, table build/density_l40/density.rst
   density: 20 rules, 13 with markers, table build/density/density.rst

Not run or weak
---------------

- The cause of the padded tree inside the tree builder is not known. The
  32-lane top still builds its tree with the data paths, so a small netlist
  change there could give the same padding, which ``make hold-cells`` would
  catch.
- The derivative's flat clk_core skew is 0.547 ns at the slow corner, 53 ps
  inside the 0.6 ns limit (before: 0.527 ns).
- Density is not met at either top, and no metal fill was tried. The
  integration notes leave fill to the chip, and ``signoff/pending`` lists
  the miss with its figures (``density``), beside the full search's cycle
  count (``full_search_cycles``).
- The 32-lane top's views were not built again: its routed files equal
  those of the fresh build of 25dfabd, on which they passed.
- The sign-off bench took 41.5 s (32-lane, ten runs) and 40.3 s (40-lane,
  eleven runs with ``past_end``) in this build's sign-off, against 40 s.
- The derivative's sign-off mutant run caught survivor 105 with the
  ``past_end`` run. The 32-lane run lists it again, as an equivalent
  mutant there (``runs/mutants.rst``).
