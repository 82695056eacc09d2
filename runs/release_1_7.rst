Release 1.7
===========

Release 1.7 is a metal-only ECO of release 1.6's top that adds the default
thresholds flag, bit 5 of result word 0 (``runs/metal_eco.rst``). The
partition and the top's base layers are release 1.6's.

It was built on 2026-12-24 in a fresh clone of commit 7803b72 with an
empty build folder. ``make signoff`` rebuilt release 1.6's partition and
top at 8 threads, compared them with release 1.6's checksums, ran the ECO
at 8 threads, and ran the sign-off of the partition, of release 1.6's top
and of the ECO top, the project's own checks on both tops and the ECO's
own checks. ``signoff run --release`` then ran on all three
configurations, partly side by side, and the hand-off views of both tops
were built and checked. The clone lay beside the locked limits, bench and
cases, so every run compared them.

Verdicts
--------

::

  make signoff (7803b72, fresh clone, empty build), 5,955 s, exit 2
    release checksums: 4 in the manifest, 0 failed: PASS
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS burwell_acq: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS burwell_acq_eco: 33 passed; not applicable: faults
    own checks on burwell_acq: 16 passed, 1 failed
    own checks on burwell_acq_eco: 16 passed, 1 failed
    cell classes: acq_corr hold buffers: PASS (256, at most 334)
    cell classes: burwell_acq hold buffers: FAIL (502, at most 482), at both tops
    ECO checks: 7 passed, 0 failed
  signoff run signoff/acq_corr.toml --release (same clone), 842 s
    SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
  signoff run signoff/burwell_acq.toml --release (same clone), 1,132 s
    SIGNOFF PASS burwell_acq: 32 passed; not applicable: frozen, faults
  signoff run signoff/burwell_acq_eco.toml --release (same clone), 956 s
    SIGNOFF PASS burwell_acq_eco: 33 passed; not applicable: faults
  make views check-views check-views-bad (release 1.6's top), 481 s
    check-views: GDS 6 of 6, timing views 6 of 6 (worst 0.0508 ns at scan_in[9], tolerance 0.075)
    check-views-bad: the bad views fail as they must
  make views check-views check-views-bad TOP=burwell_acq_eco, 478 s, beside the first
    check-views: GDS 6 of 6, timing views 6 of 6 (worst 0.0508 ns at scan_in[9], tolerance 0.075)
    check-views-bad: the bad views fail as they must

``make signoff`` exits 2 because the hold buffer count, one of the
project's own checks, fails at both tops; ``signoff/pending`` lists both.
Every check of the sign-off command passed on all three configurations,
among them the ECO's frozen check (no cell added, removed, moved or
resized, 17 nets rerouted against the goal of 30, the base layers and the
wiring from Via3 up unchanged), equivalence of the ECO top with the
patched synthesis, the patched RTL's own check, the patched testbench at
RTL and gate level, mutants, LVS, DRC, antenna and record (the ECO's
figures within 2% of ``runs/signoff.csv``). The ECO's own checks are the
release checksums' bad case, the net difference list and the mask list
with their bad cases, and the LEF comparison with its bad case. The
three ``--release`` runs ran partly side by side with each other and with
the ECO's sign-off.

Start
-----

The rebuilt release 1.6 matched every checksum of its release run::

  release checksums: acq_corr.def: match, bytes 73d0879b...7626, 31543035 bytes
  release checksums: acq_corr.gds: match, gds-dates-zeroed 503444e5...329e, 32660776 bytes
  release checksums: burwell_acq.def: match, bytes 1c39b405...901d, 39175664 bytes
  release checksums: burwell_acq.gds: match, gds-dates-zeroed fe981569...d1a4, 71212838 bytes
  release checksums: 4 in the manifest, 0 failed: PASS

The rebuilt DEFs are md5 eed13a6a (partition) and cf0d7d45 (top), as in
release 1.6.

ECO
---

The ECO gave the same mapping, the same 17 changed nets and the same
routed DEF as the development build (md5 55bb0102), so the figures of
``runs/metal_eco.rst`` stand for the release.

::

  eco_spare_map: register group spare_23 at (1720.2, 1220.9) um, summed reach 112.9 um
  eco_spare_map: term group spare_31 at (1989.0, 1357.0) um, summed reach 89.2 um
  eco_spare_map: mapped term against the patched netlist over 32 x 2048 patterns: equal
  ECO: 17 nets change, 24114 held
  ECO: 0 antenna violations
  ECO: cells unchanged, 116899 instances
  eco net diff: changed nets: 17, of them 3 tie nets that lost a pin, limit 30: within
  eco net diff: clock nets changed: 0
  eco masks: layers that differ: 5, not allowed: 0

The ECO's merged GDS equals the development build's once the dates are
set to zero.

Figures
-------

Release 1.6's top stands in parentheses where the ECO top differs.

======================================  =========================================
figure                                  release 1.7
======================================  =========================================
setup, slow, 5% OCV                     +0.552 ns top, +0.699 ns partition
hold, every mode and corner             +0.043 ns top, +0.062 ns partition
flat timing, 48 of 48 items             +0.679 ns setup (slow), +0.065 ns hold
                                        (fast); 24 of 24 at release 1.6's top
new data pins, full_rate                ``res_word[5]``: +2.611 ns setup slow,
                                        +0.298 ns hold fast (+2.789, +0.348);
                                        the spare flop: +4.066 ns, +0.365 ns
power on the workload                   129.71 mW block, 27.10 mW a copy
IR drop                                 top 0.047%, partition 0.036%
clk_core insertion, skew                2.952 ns, 0.476 ns (slow, full_rate)
clk_samp, clk_sys                       0.983 / 0.125 ns, 1.882 / 0.048 ns
scan_shift port skew                    0.866 ns
shortest clk_core phase                 3.562 ns slow, 3.571 ns fast,
                                        distortion 9.5 ps slow
latencies                               2,345.7 us full_rate, 2,678.7 us
                                        reduced_power
electromigration                        22 of 22 (top), 18 of 18 (partition)
scan shift                              50 of 50 chains, 454 flops at most
spares                                  7 used, 513 left in the top, 507 left
                                        in the partition
wire length                             2,309,358 um (2,308,687 um)
vias                                    200,624 (200,591)
hold buffers                            256 partition, 502 top (goal 482)
======================================  =========================================


Not run or weak
---------------

- Density, the strict antenna deck and the kit's extra DRC rules in
  ``--release`` runs were not run, as in release 1.6. ``make signoff`` ran
  the main and extra rules.
- The top's hold buffers stay 502 against the goal of 482 at both tops
  (``signoff/pending``).
- The mapping's random-pattern check is no proof; the sign-off's
  equivalence check of the ECO top against the patched synthesis is.
