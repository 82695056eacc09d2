First routed correlator partition
=================================

The partition was taken from its ten-chain placement through the clock tree,
global and detailed routing, fill and the GDS on 2026-12-22
(``make final-acq_corr``), and its abstract was written from the routed
database (``make abstract-acq_corr``). Every step ran at 8 threads, and the
whole layout from synthesis took under two minutes.

Clock tree
----------

The tree is built from ``clk_core`` with clusters of 8 sinks at most, buffers
at most 151.2 um apart and a skew limit of 0.2 ns. In the routed layout the
registers' clock pins lie between 1.589 and 1.677 ns at the slow corner
(midway between early and late arrival), 88 ps apart.

After the tree the SDC is read again with ``clock_tree_built`` set, so the
port budgets count from the mean register arrival, and setup and hold are
repaired at both corners with a hold margin of 0.1 ns.

Global route
------------

The capacity cuts were 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5. The first routes overflowed by 959 tracks, and the router cleared
them in four extra rounds::

  Metal2   88983   30024   33.74%
  Metal3  174518   47911   27.45%
  Metal4  218052   45074   20.67%
  Metal5  295643   31353   10.61%
  GRT-9011 Tightest area (1123.2, 43.2) (1152.0, 72.0) um: 82% of what detailed routing can fill

Detailed routing ended with no marker in 4 s, and the antenna check found no
net or pin over its ratio.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - mean register arrival, slow (ns)
   * - clock tree
     - +0.229
     - +0.100
     - 1.65
   * - global route
     - +0.728
     - +0.101
     - 1.65
   * - routed, extracted
     - +0.675
     - +0.069
     - 1.627

Both SRAM clock pins came 72 and 87 ps before their read registers at the
slow corner. ``signoff run signoff/acq_corr.toml --only slack,electrical``
passed every item of both checks, with ``setup_slack_ns=0.62433`` and
``hold_slack_ns=0.070074``. It failed only on the two pending rows that no
longer apply, which were removed.

The later rerun with the read registers in pin order and the shift mode in
the repair is recorded with the top's route.

Views
-----

The LEF and the timing views are written from the routed database with its
extracted parasitics, one session for each functional mode and corner, from
the mode's SDC as the tree leaves it, without ``set_driving_cell``. The
full-rate and reduced-power views of a corner differ in their rounding and in
the ``minimum_period`` arc of ``clk_core`` alone (6.337 against 6.612 ns at
the slow corner), the difference of the two modes' setup uncertainty. The top
reads the full-rate views.

DRC
---

``signoff run signoff/acq_corr.toml --only drc`` on the GDS of the latest
partition (read registers in pin order, shift mode repaired) passed every
item of the kit's deck in 845 s at 4 jobs, with the SRAMs as the kit's black
boxes and density left out. Fill cells hold no decap cells.

Not checked
-----------

The whole sign-off run, with LVS, antennas in the GDS, power, IR drop and the
rest, was not made on this layout.
