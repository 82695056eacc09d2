Testbench mutants
=================

The mutants check of sign-off runs the top testbench against 30 mutants
drawn over all modules and 20 drawn in control logic. At the partition level
the same testbench runs with each mutant inside ``u_corr0`` only. This record
covers the survivors of the first runs at both levels, the searches that were
added to the ``search`` run to catch them, and the survivors that no input at
the pins can expose. The RTL was not changed.

You can repeat each run with the commands below, each with its own output
folder. All runs used four jobs.

.. code-block:: sh

   signoff run signoff/burwell_acq.toml --only mutants -j 4 --out DIR
   signoff run signoff/acq_corr.toml --only mutants -j 4 --out DIR

Cause
-----

A result packet shows two cells of a search, the peak and the runner-up. A
mutant that corrupts one lane or one partition's limit is seen only when one of
these two lies on the corrupted cell, and no search of the testbench put them
there. The first top run reported::

   survivor 14 (all): rtl/corr/corr_code_line.sv:58: u_corr0.rate_mode inverted as the condition of 'rate_mode ? half_tap[ReducedOffset] : half_tap[Offset]', in the logic of u_corr0.u_code_line.chip_even
   survivor 30 (all): rtl/corr/corr_detect.sv:152: u_corr3.u_detect.cell_limit[6] stuck at 0 (Yosys's $dff, pin Q, bit 6 of 11)

and the first partition run::

   survivor 4 (all): rtl/corr/corr_code_line.sv:57: u_code_line.chip_even[31] stuck at 1
   survivor 10 (all): rtl/corr/corr_lane.sv:43: g_lane[14].u_lane.shadow_q[6] inverted (Yosys's $dff, pin Q, bit 6 of 19)

Mutant 14 swaps the chip tap of lane 8, the first lane of bin 1 in full_rate.
Mutant 30 clears the sweep limit of the last partition whenever the limit has
bit 6 set, as it has at 8 passes in full_rate. Mutant 4 spoils lane 31
(hypothesis 7 of bin 3), and mutant 10 flips a bit of every sum that shifts
through the shadow register of lane 14 (hypotheses 6 and 7 of bin 1).

Fix
---

The ``search`` run now moves two stored bursts onto these cells and checks
each search against the testbench's own search, which the run first compares
with the vector files. A burst moves two hypotheses lower for each chip added
to the window start ``W``, and half a bin lower for each 52,480 added to
``d0``.

.. list-table::
   :header-rows: 1

   * - store
     - window, carrier
     - passes
     - peak (hypothesis, bin)
     - runner-up
   * - early energy
     - +9 chips, +21 half bins
     - 1
     - 0, 1
     - 0, 3
   * - strong
     - -1 chip, +6 half bins
     - 1
     - 7, 3
     - 7, 6
   * - strong
     - -1 chip, +10 half bins
     - 1
     - 7, 1
     - 7, 4
   * - strong
     - 0 chips, -17 half bins
     - 8
     - 5, 15
     - 5, 12

The four searches add about 0.9 ms of simulated time to the ``search`` run.

Survivors
---------

Ten survivors cannot change an output of the top. The prover left each
undecided, so each reason below comes from the RTL and was not proved. Four
of them (partition 0, 95, 99 and 107) would change the partition's own pins
under inputs that the top never applies, and a partition testbench with free
inputs could catch them. Sign-off runs no such testbench.

.. list-table::
   :header-rows: 1
   :widths: 8 30 34 14 14

   * - level
     - mutant
     - why it survived
     - caught by
     - run
   * - top
     - 14: ``u_corr0.rate_mode`` inverted in the tap choice of ``chip_even``
     - No search peaked on lane 8 or 24 of partition 0.
     - ``search``, early energy burst at hypothesis 0 of bin 1
     - second top run, peak on bin 2 at 0x0031b875 against bin 1 at 0x00334ff9
   * - top
     - 30: ``u_corr3.u_detect.cell_limit[6]`` stuck at 0
     - The only 8-pass search had its runner-up outside partition 3.
     - ``search``, strong burst on bin 15 over 8 passes
     - second top run, runner-up bin 10 against bin 12
   * - top
     - 11: ``pass_cycle[12]`` stuck at 0 in ``pass_cycle == SampleCycle - 1``
     - Equivalent. The compare also matches at cycle 4,119, where ``samp_run`` is already set.
     - none
     -
   * - top
     - 17: ``peak_valid[2]`` stuck at 1 in ``b_wins`` of ``g_peak_pair[1]``
     - Equivalent. The partitions run in lockstep, so ``peak_valid[2]`` always equals ``peak_valid[3]``.
     - none
     -
   * - top
     - 96: ``u_corr1.u_detect.best_dump_done`` never reset
     - Equivalent. ``clk_core`` stops during ``rst_n``, and the reset synchronizer gives two edges under reset that load the cleared ``pair_dump_done``.
     - none
     -
   * - top
     - 102: ``search_arm`` stuck at 1 for ``srch_store_shift``
     - Equivalent. The setting then follows ``search_store_shift`` from search start, and no dump runs before arming.
     - none
     -
   * - top
     - 103: ``hyp < 256`` stuck at 1 in ``u_corr2.u_dump.store``
     - Equivalent at 32 lanes. The highest hypothesis is 255 in both modes.
     - none
     -
   * - top
     - 109: ``u_corr2.sweep_start`` stuck at 1 for ``zone_bin_near``
     - Equivalent. ``first_bin`` and ``gpeak_bin`` hold still from the sweep start to its end.
     - none
     -
   * - partition
     - 4: ``u_code_line.chip_even[31]`` stuck at 1
     - No search peaked on hypothesis 7 of bin 3.
     - ``search``, strong burst at hypothesis 7 of bin 3
     - second partition run, peak bin 4 against bin 3
   * - partition
     - 10: ``g_lane[14].u_lane.shadow_q[6]`` inverted
     - No search peaked on hypothesis 6 or 7 of bin 1.
     - ``search``, strong burst at hypothesis 7 of bin 1
     - second partition run, peak magnitude 0x02afe2cd against 0x02b3290d
   * - partition
     - 0: ``det_peak_hyp[5]`` stuck at 0 in ``cand_hyp < held_hyp``
     - Equivalent at the top. Passes run in rising order, so a later cell never has a lower hypothesis.
     - none
     -
   * - partition
     - 95: ``u_detect.det_peak_valid`` never reset
     - Equivalent at the top. The decision unit waits for every ``det_peak_valid`` to fall at the first pass of a search, which clears the stale bit.
     - none
     -
   * - partition
     - 99: ``pass_start`` never reset
     - Equivalent at the top, for the reason of top mutant 96.
     - none
     -
   * - partition
     - 107: ``sweep_start`` stuck at 1 for ``zone_bin_near``
     - Equivalent, as top mutant 109.
     - none
     -

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - bar
   * - top
     - all
     - 26 of 30
     - 28 of 30
     - 85%
   * - top
     - control
     - 16 of 20
     - 16 of 20
     - 70%
   * - partition
     - all
     - 27 of 30
     - 29 of 30
     - 85%
   * - partition
     - control
     - 17 of 20
     - 17 of 20
     - 70%

The top run took 581 s before and 520 s after, and the partition run 186 s
and 209 s. The testbench's seven runs grew from about 10 s to about 17 s in
Verilator, most of it from the deadline captures in the ``live`` run and the
capture during a clock switch in the ``switch`` run.

The gate-level check of sign-off also passed at both levels with the new
searches, from three random starts and from all ones, on the synthesized and
the final netlists.

Release 1.6
-----------

With the search edge flags in the RTL, the top's mutant run of release 1.6
drew a new set. Five of its six survivors are those listed above under
other numbers (``pass_cycle[12]``, ``best_dump_done``, ``search_arm``,
``hyp < 256`` and the fields gate's test enable, which
``make gate-check-test-enable`` catches). The sixth is new:

.. code-block:: text

   survivor 29 (all): rtl/top/acq_decision.sv:513: u_decision.ratio_bits[0] inverted (Yosys's $aldff, pin Q, bit 0 of 8)

Survivor 29 inverts the output of bit 0 of ``ratio_bits``, the shift
register that holds the ratio threshold in the decision unit's serial
multiply. That bit is read only as it shifts up, so the multiply uses the
threshold with bit 0 flipped, and the mutant is not equivalent. The
detected flag changes only when 16 x peak / runner-up rounds down to an
even N below 255 and the threshold is N or N + 1. The locked testbench runs
every search at a ratio threshold of 32 or 0, and none of its searches has
a peak between 2 and 2.0625 times its runner-up, so it never reaches that
window. The case ``tests/cases/ratio/on_threshold`` searches one store
twice at full_rate with the peak threshold at the peak, first at the
highest ratio threshold that detects (80) and then at 81, and expects the
detected flag to be 1 and then 0. ``make bench-ratio`` passes on the RTL in
about 1 s, and ``make bench-ratio-bad`` catches the copy whose shifted read
of bit 0 is inverted at the first packet. The sign-off's own mutant run
reads only the locked testbench, so it still lists the survivor.

The partition's run of release 1.6 left four survivors. Three are listed
above (``det_peak_hyp[5]``, ``det_peak_valid`` and ``pass_start``). The
fourth is new:

.. code-block:: text

   survivor 28 (all): rtl/corr/corr_dump.sv:104: u_dump.store stuck at 1 in 'store || read_request', in the logic of u_dump.sums_enable

It holds ``sums_enable`` high on every cycle after reset, so both sums
SRAMs of partition 0 stay enabled when the dump is not writing and the
sweep is not reading. The wrapper drives the macro's read enable as the
inverse of its write enable, so each extra enabled cycle is a read of the
address held on the port, which leaves the memory unchanged and only
reloads the macro's output. The peak search takes that output only three
cycles after a sweep read, when both designs have just read the same
address. A sweep starts only after the last dump of a search has reached
the peak search, and the next search cannot dump before the result packet
has been sent, so the mutant is equivalent at the top. This reason comes
from the RTL and was not proved. The mutant ran through all 21 case folders
with every packet matching (``top/live_full`` excepted, which the small
testbench cannot drive and which fails alike on the RTL), and a probe on a
dump write meeting a sweep read never fired there. No test was added. The
mutant would change the partition's pins only if a sweep started on the
first word of a dump, and its real cost is the power of two macros that
are never idle.

Release 1.7
-----------

The ECO's sign-off runs the mutants on the patched RTL with the patched
testbench, which adds the ``default_thresh`` run. In the development build
it caught 26 of 30 over all modules and 17 of 20 in control logic, above
both bars. Six of its seven survivors are listed above under other
numbers (``pass_cycle[12]``, the fields gate's test enable, ``ratio_bits[0]``,
``best_dump_done``, ``search_arm`` and ``hyp < 256``). The seventh is new:

.. code-block:: text

   survivor 10 (all): rtl/common/acq_sram.sv:19: '!write' stuck at 1, in the logic of u_sample_store.u_bank0.macro_data

It holds the macro's read enable high, so every write is also a read, and
the kit's model then drives the written word on ``A_DOUT`` (a
write-through). The wrapper takes ``A_DOUT`` into ``read_data`` on every
edge and relies on the macro holding its output until the next read, so
``read_data`` then changes after a write. The locked testbench does not
see the change, so none of the read data that it checks is held across a
write; whether the rest of the design ever is was not analysed. The mutant
is not equivalent for the wrapper as written, so it got a test of its own:
``tests/sram/sram_tb.sv`` reads each of 16 words, writes two others, idles
with the macro disabled, and expects ``read_data`` to hold the word read.
``make sram-unit`` passes on the wrapper (48 checks) and ``make
sram-unit-bad`` catches the copy with the read enable tied high (32 of the
48 checks fail). Both run in CI. The sign-off's mutant run reads only the
bench of its configuration, so it still lists the survivor.

No mutant of that run fell in the new logic. The patched testbench's new
run was also seen to catch seven one-line changes of it made by hand: the
status term left out of bit 5, the flag set by any data word
(``make eco-bench-bad``), the flag reset to 1, an OR in place of the AND,
the commit without the data take, the flag inverted and the status
compare inverted.

Release 1.8
-----------

With the flag folded into the RTL, the sign-off's mutant runs of release
1.8's ``make signoff`` drew new sets from the new netlists. The top caught
27 of 30 over all modules and 17 of 20 in control logic, and the partition
28 of 30 and 18 of 20, above both bars at both levels. Every survivor is
one listed above under another number: ``pass_cycle[12]``, the fields
gate's test enable (``make gate-check-test-enable``), ``ratio_bits[0]``
(``make bench-ratio``), ``best_dump_done``, ``search_arm`` and
``hyp < 256`` in the top, and ``det_peak_hyp[5]``,
``store || read_request``, ``det_peak_valid`` and ``pass_start`` in the
partition. No mutant fell in ``thr_applied`` or its term in bit 5.

Survivor 105 at 40 lanes
------------------------

The 40-lane top's mutant run left survivor 105, ``hyp < 11'd256`` stuck at 1
in the ``store`` term of ``corr_dump.sv``. The clamp keeps the sums of
hypotheses above 255 out of the sums SRAMs and out of the peak search. A
search of ``P`` passes covers hypotheses 0 to ``P * S - 1``. At 40 lanes the
last pass of a full search covers 250 to 259 in full_rate and 240 to 259 in
reduced_power, so without the clamp the dump writes hypotheses 256 to 259
over 0 to 3 and hands them to the peak search as hypotheses 0 to 3. No
shorter search gets there. The pass limit can only shorten a search, and the
window start moves the code phase of hypothesis 0, not the hypothesis
numbers, so 25 full_rate passes end on 249 and 12 reduced_power passes on
239. The sign-off's testbench completes no full search, so the mutant
survives.

At 32 lanes a full search ends on hypothesis 255 in both modes (32 passes
of 8, 16 of 16), the clamp never acts and the mutant is equivalent, as
survivor 103 above. The new run, played on the product's design file
through ``tests/edge256/run_full_count.sh --test past_end``, passes with the
clamp removed as well as with it kept, so it has no target at 32 lanes.

The case ``past_end_reduced`` (in ``top/`` and ``top_l40/``) runs one
reduced_power full search, which takes 13 passes at 40 lanes against 26 in
full_rate. Its peak lies on hypothesis 2 of bin 6, and a burst 1.5 times
as strong lies on hypothesis 258 in bins 4, 7, 9 and 11, one in each
partition. The generator checks that the sums of hypotheses 256 to 259 in
every partition exceed the peak, so a stored copy from any partition moves
the peak. The testbench's ``past_end`` run plays it, and ``make
bench-past-end-l40`` runs it through the simulator at one thread. ``make
bench-past-end-l40-bad`` replaces ``(hyp < 11'd256)`` by ``1'b1`` in a
copy of ``corr_dump.sv`` and requires this first failure:

.. code-block:: text

   result packet a0000016 000d0402 04d07b64 00000902 03908c35 0e100000, expected a0000007 000d0602 015089c5 00000402 000ab941 0e100000

The peak moves to hypothesis 2 of bin 4 with the magnitude of hypothesis
258, the detected flag clears and the Doppler edge flag sets. The clamp was
also removed from one partition at a time, by forcing its ``store`` to
``dumping`` in a scratch copy of the testbench. Each of the four runs failed
on the result packet.

.. list-table::
   :header-rows: 1

   * - run
     - clamp
     - result
     - time at one thread
   * - ``make bench-past-end-l40``
     - kept
     - packet as expected
     - 1.8 to 2.0 s
   * - ``make bench-past-end-l40-bad``
     - removed in all four partitions
     - peak on hypothesis 2 of bin 4
     - 1.9 s
   * - ``past_end`` on the sign-off's bench build
     - kept
     - packet as expected
     - 2.4 to 2.6 s CPU

The make targets' times include the build and come from three runs of each,
one at a time. The last row ran the simulation that ``signoff run
signoff/burwell_acq_l40.toml --only bench -j 4`` built, three times with
``+test=past_end``. In that sign-off run the ten runs of the design file
summed to 34.1 s of CPU time, so ``past_end`` adds about 7% to the bench.
The sign-off's own mutant run reads only the runs of the design file, so
``+test=past_end`` is now one of the derivative's bench runs.
