Testbench at 32 and 40 lanes
============================

The top testbench ``tb/burwell_acq_tb.sv`` takes the lane count, the chain
count and its case folder from the defines ``ACQ_LANES``, ``ACQ_CHAINS`` and
``ACQ_CASES``, which default to 32, 10 and ``tests/cases/top``. The pass
counts of a full search, the hypotheses of a pass, the edge flags, the scan
port width, the deadline figures and the testbench's own search follow the
lane count. The 40-lane design files set ``ACQ_CASES`` to
``tests/cases/top_l40``, which the model writes at 40 lanes. This record
shows that the testbench gives release 1.8's results at 32 lanes, and gives
the figures of the 40-lane derivative. All runs were made on 2026-12-24.

Runs at 32 lanes
----------------

Release 1.8's testbench ran in a clone of commit ``fa5cae6`` (bench at 15:54
UTC, mutants from 15:57 to 16:10). The changed testbench ran in a copy of the
work tree on commit ``cea23fc``, whose RTL takes the defines and is unchanged
in effect at 32 lanes (bench and mutants from 17:28 to 17:43). You can repeat
each run with its own output folder:

.. code-block:: sh

   signoff run signoff/burwell_acq.toml --only bench --out DIR
   signoff run signoff/acq_corr.toml --only bench --out DIR
   signoff run signoff/burwell_acq.toml --only mutants -j 6 --out DIR
   signoff run signoff/acq_corr.toml --only mutants -j 6 --out DIR

Every run log of one side was compared with the same run's log of the other,
first in its ``FIGURE``, ``deadline`` and note lines and then whole, less the
simulator's closing report and the ``$finish`` line, which names the
testbench's path. No line differs.

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - figure and deadline lines
     - note lines
     - lines that differ
     - verdict, both sides
   * - burwell_acq
     - 8
     - 14
     - 570
     - 0
     - PASS, 15 of 15 items
   * - acq_corr
     - 7
     - 14
     - 528
     - 0
     - PASS, 10 of 10 items

Both sides report ``bench_latency_full_us`` 2345.7,
``bench_latency_reduced_us`` 2678.7 and ``bench_cycles`` 62958, and print
``deadline full_rate 32 passes 2345.826 us``, ``deadline full_rate 16 passes
1174.268 us`` and ``deadline reduced_power 16 passes 2678.938 us``.

The mutant runs were joined on each mutant's change, with the line number
taken out.

.. list-table::
   :header-rows: 1

   * - level
     - side
     - drawn
     - all
     - control
     - same verdict on both sides
   * - burwell_acq
     - release 1.8
     - 54
     - 27 of 30 caught
     - 17 of 20 caught
     - 53
   * - burwell_acq
     - changed
     - 54
     - 27 of 30 caught
     - 17 of 20 caught
     - 53
   * - acq_corr
     - release 1.8
     - 55
     - 28 of 30 caught
     - 18 of 20 caught
     - 55
   * - acq_corr
     - changed
     - 55
     - 28 of 30 caught
     - 18 of 20 caught
     - 55

Three of the top's caught mutants were reported by another of the runs that
fail on them (``test=packets`` in place of ``test=resets``), which the
sign-off picks among the failing runs. One draw of the top differs, because the code generator's pass offset is now
a product of the pass index and the lane count, and the draw follows the
RTL's text:

.. list-table::
   :header-rows: 1

   * - side
     - mutant
     - verdict
   * - release 1.8
     - 13, ``rtl/top/acq_code_gen.sv:47: u_code_gen.pass_offset[6] inverted``
     - caught by ``test=workload``
   * - changed
     - 20, ``rtl/top/acq_code_gen.sv:102: bit 7 of the value after 'if
       (code_write) begin' stuck at 0``
     - caught by ``test=workload``

Release 1.8's mutant 13 was then written by hand into a copy of that
release's ``acq_code_gen.sv`` (``pass_offset[6]`` inverted after the mux) and
run with the changed testbench. All eight runs failed, the workload first::

   fail run/test=workload: BENCH FAIL result packet a0000016 00010403 00010322 00000904 0000d664 08000000, expected a0000007 00010605 02b3290d 00000905 001ea4e1 08000000

So every mutant that release 1.8's testbench caught is caught by the changed
one.

Runs at 40 lanes
----------------

``signoff run signoff/burwell_acq_l40.toml --only lock,design,bench`` and
the same for ``signoff/acq_corr_l40.toml`` pass, with 15 of 15 and 10 of 10
bench items. The workload gives ``bench_latency_full_us`` 1906.8,
``bench_latency_reduced_us`` 2177.9 and ``bench_cycles`` 62970. The live run
prints:

.. code-block:: text

   deadline full_rate 26 passes 1906.883 us, margin 893.117 us (SRAM model)
   deadline full_rate 13 passes 954.790 us, margin 1845.210 us (SRAM model)
   deadline reduced_power 13 passes 2177.683 us, margin 622.317 us (SRAM model)

The testbench's ``full_count`` run plays ``full_count_full`` and
``full_count_reduced`` of ``tests/cases/top_l40``. Each times searches of
one pass, two passes and the full count on one store, from the START word to
the last result word, and checks the passes run and the full search's
latency against the figure scaled from the two short searches. The peak of
the full search lies on hypothesis 250 in full_rate and 255 in
reduced_power. The run gave the same lines in the sign-off's simulator and in
``make bench-full-count-l40``:

.. list-table::
   :header-rows: 1

   * - mode
     - passes run
     - measured (us)
     - scaled (us)
     - apart (us)
     - pass interval (us)
   * - full_rate
     - 26
     - 1906.700
     - 1906.840
     - -0.140
     - 73.242
   * - reduced_power
     - 13
     - 2177.620
     - 2177.860
     - -0.240
     - 167.057

The pass interval is release 1.8's 10,254 clk_core cycles at 7.1428 ns and
16.2919 ns. The scaled figures equal the workload's ``FIGURE`` lines.

Simulation time
---------------

The sign-off sums the simulator's CPU seconds over the runs and aims at 40 s.
The sums move by a third with the machine's load (the derivative's runs summed to
39 s to 52 s in the sign-off on a busy machine, more with ``full_count``
removed than with it on a quieter one), so every run of each
testbench was repeated one at a time, twice, from the sign-off's build.

.. list-table::
   :header-rows: 1

   * - testbench
     - runs
     - first (s)
     - second (s)
   * - burwell_acq, 32 lanes
     - 8
     - 35.8
     - 31.0
   * - burwell_acq_l40, without ``full_count``
     - 8
     - 38.8
     - 37.3
   * - ``full_count`` alone
     - 1
     - 9.0
     - 6.9

The two full searches alone take 4,084 us of simulated time, which no
existing run can take on within 40 s, and a run of their own takes the
derivative to 44 to 48 s.
The design files therefore keep the same eight and seven runs as the
product's, and ``make bench-full-count-l40`` runs ``full_count`` through the
simulator in 7.6 s. Its bad inputs are a sequencer that waits 1,000 clk_core
cycles before every pass from the third on, which leaves every packet right
and makes the full_rate search 171.260 us late, and a case that expects 27
passes. The target caught both.

Coverage and mutants at 40 lanes
--------------------------------

Coverage passed at once on both derivative configurations. The first top
mutant run caught 26 of 30 in all, one more miss than at 32 lanes::

   survivor 31 (all): rtl/corr/corr_detect.sv:164: u_corr3.u_detect.cell_limit[6] stuck at 0 (Yosys's $dff, pin Q, bit 6 of 11)

The ``search`` run catches this mutant at 32 lanes with a search of 8 passes
whose peak lies on bin 15 and hypothesis 5. The sweep limit is then 64, and
the mutant clears it, so the last partition loses its runner-up. At 40 lanes
the limit is 80, the mutant leaves 16, and the runner-up on hypothesis 5
stays inside. The search now puts its peak on hypothesis ``2 * L - 63`` or
5, whichever is larger, made odd, which is 17 at 40 lanes and still 5 at 32.
The second top run caught the mutant in ``test=search``, and its survivors
are the six of the 32-lane run.

.. list-table::
   :header-rows: 1

   * - configuration
     - lines
     - branches
     - all
     - control
   * - burwell_acq_l40, first run
     - 99.754 %, 1620 of 1624
     - 98.54 %, 540 of 548
     - 26 of 30
     - 17 of 20
   * - burwell_acq_l40, with the search moved
     -
     -
     - 27 of 30
     - 17 of 20
   * - acq_corr_l40, first run
     - 98.907 %, 362 of 366
     - 97.273 %, 107 of 110
     - 29 of 30
     - 18 of 20
   * - acq_corr_l40, with the search moved
     -
     -
     - 29 of 30
     - 18 of 20

The commands were:

.. code-block:: sh

   signoff run signoff/burwell_acq_l40.toml --only coverage,mutants -j 6 --out DIR
   signoff run signoff/acq_corr_l40.toml --only coverage,mutants -j 6 --out DIR

What was not checked
--------------------

The 40-lane gate-level runs were not made, and coverage was not repeated
after the search was moved. The ``full_count`` run is outside the sign-off's
bench, so its coverage and mutants do not count there.
