Runs
====

Each row is one run of the flow that decided something; its record is the
file named in the last column. Slack is setup slack at the slow corner with
ideal clocks, 5% derates and the SDC's 3% setup uncertainty. Overflow is the
global placer's final overflow. Utilization counts the SRAMs with the cells,
at the start of placement (after the scan swap) and after legal placement.
Times are wall times at 6 threads.

.. list-table::
   :header-rows: 1

   * - date
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - overflow
     - utilization
     - cells
     - time
     - record
   * - 2026-12-22
     - acq_corr
     - synthesis
     - met by estimate
     -
     -
     -
     - 24,132
     - 5 s
     - acq_corr_first_synthesis.rst
   * - 2026-12-22
     - acq_corr
     - placed, core from cells without ties
     -
     -
     - 0.099
     - 56% at start
     -
     - 20 s
     - acq_corr_first_placement.rst
   * - 2026-12-22
     - acq_corr
     - global placement / placed
     - +0.549 / +0.591
     - 0 / 0
     - 0.099
     - 53% / 52%
     - 26,968
     - 20 s
     - acq_corr_first_placement.rst
   * - 2026-12-22
     - acq_corr
     - global placement / placed, SRAM registers at the pins
     - +0.057 / +0.299
     - 0 / 0
     - 0.101
     - 53% / 52%
     - 26,866
     - 19 s
     - acq_corr_first_placement.rst
   * - 2026-12-22
     - burwell_acq
     - synthesis
     - met by estimate
     -
     -
     -
     - 17,247
     - 4 s
     - burwell_acq_first_placement.rst
   * - 2026-12-22
     - burwell_acq
     - global placement, chains across domains
     - -1.424
     -
     - 0.099
     - 80%
     -
     - 40 s
     - burwell_acq_first_placement.rst
   * - 2026-12-22
     - burwell_acq
     - global placement / placed
     - -1.075 / -1.079
     - -1.988 / -2.000
     - 0.100
     - 80% / 80%
     - 21,631
     - 40 s
     - burwell_acq_first_placement.rst
