Release 1.5
===========

Release 1.5 is release 1.4 with the search-edge flag ECO on its routed top
(``runs/eco_edge_flags.rst``). The partition, release 1.4's top and the
ECO's top are all signed off in the same run, since the ECO's database
starts from release 1.4's and both tops stay buildable.

It was built on 2026-12-23 in a fresh clone of commit 78ac1ac with an
empty build folder, at 8 threads. ``make signoff`` laid out both levels,
built the ECO, and ran the partition's sign-off, release 1.4's top's, the
ECO's top's, and the project's own checks on both tops. ``signoff run
--release`` then ran on each of the three configurations, and
``make views check-views check-views-bad TOP=burwell_acq_eco`` built and
checked the ECO's hand-off views. The clone lay beside the locked limits,
so every run compared them.

Verdicts
--------

::

  make signoff (78ac1ac, fresh clone, empty build), 4,597 s
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS burwell_acq: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS burwell_acq_eco: 33 passed; not applicable: faults
    own checks on burwell_acq: 14 passed, 0 failed
    own checks on burwell_acq_eco: 14 passed, 0 failed
  signoff run signoff/acq_corr.toml --release (same clone), 787 s
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
  signoff run signoff/burwell_acq.toml --release (same clone), 1,017 s
    SIGNOFF PASS burwell_acq: 32 passed; not applicable: frozen, faults
  signoff run signoff/burwell_acq_eco.toml --release (same clone), 740 s
    SIGNOFF PASS burwell_acq_eco: 33 passed; not applicable: faults
  make views check-views check-views-bad TOP=burwell_acq_eco, 638 s
    check-views: GDS 6 of 6, LEF 11 of 11, timing views 6 of 6 (worst 0.0362 ns, tolerance 0.075)
    check-views-bad: the bad views fail as they must (0 passed, 2 failed)
    the ECO's LEF equals, byte for byte, the LEF of release 1.4's release build

The ECO's run passed every check, among them frozen (ports, pins, pin
order, outline, clock tree and placement kept, with the 7 removed cells
excepted), equiv (4,208 of 4,208 registers of the edited netlist equal to
the patched synthesis), rtl, crossings (18 of 18), drc, lvs, goals (cells
added 64, at most 67; cells moved 0) and record. The release runs were
slower than release 1.4's because two ran beside the ECO's sign-off.

The partition's and release 1.4's top's routed DEFs equal release 1.4's
(md5 a60dad79 and 5225bf26), so the frozen sources rebuild release 1.4
exactly. The ECO's DEF (md5 4ad95cab) equals that of the development
build.

A first release run failed
--------------------------

The first run, from a fresh clone of commit 48da4f3, passed the partition
and release 1.4's top, and failed the ECO in two places::

  SIGNOFF FAIL burwell_acq_eco (not signed off): 32 passed; failed: rebuilt
          fail doc/pin_order.rst: differs from build/views_eco/pin_order.rst
  own check hold-cells on burwell_acq_eco: FAIL
  cell classes: eco_edge_0 (sg13g2_nand2b_1) has the unknown prefix 'eco_edge_'

The pin tables of both tops were equal but for their first line, which
named the top's folder. Both now name the routed top's DEF alike. The cell
classes knew no ECO cell, and now count the ECO's logic as logic and its
fanout buffers as fanout repair. Commit 78ac1ac holds both fixes, and the
second run above passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - release 1.4's top
     - ECO's top
   * - setup, worst, slow corner
     - +0.701 ns
     - +0.649 ns
     - +0.548 ns
   * - hold, worst, fast corner
     - +0.058 ns
     - +0.080 ns
     - +0.080 ns
   * - power on the workload
     - 25.76 mW
     - 123.46 mW
     - 123.46 mW
   * - IR drop, worst rail
     - 0.034%
     - 0.037%
     - 0.037%
   * - hold buffers
     - 268
     - 421
     - 421
   * - flat setup and hold
     -
     - +0.679 / +0.087 ns
     - +0.679 / +0.087 ns
   * - clk_core insertion and skew, flat, slow
     -
     - 3.010 / 0.552 ns
     - 3.011 / 0.553 ns
   * - shortest clk_core phase, slow and fast
     -
     - 3.550 / 3.564 ns
     - 3.550 / 3.564 ns
   * - scan chains shifted, EM items
     - 10 of 10, 18 of 18
     - 50 of 50, 22 of 22
     - 50 of 50, 22 of 22
   * - latencies, full_rate and reduced_power
     - 2,345.7 / 2,678.7 us
     - 2,345.7 / 2,678.7 us
     - 2,345.7 / 2,678.7 us

The CI dry run on a clean clone of commit 48da4f3 with an empty home folder
passed 35 of 35 steps in 1,208 s while the first release run ran beside
it, and on a clean clone of commit 62e4a66, which adds only records to the
release commit, 35 of 35 steps in 813 s with nothing beside it.

Not run
-------

The hand-off views of release 1.4's top were not built again in this
release: its database is unchanged (same DEF), and its views are release
1.4's. The strict antenna deck and density were not run on either top. The
sign-off command's ``--release`` runs leave the kit's extra DRC rules out
above 10,000 cells, as its notes say, and ``make signoff`` ran them.
