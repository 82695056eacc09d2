Stream-port resets
==================

Two faults of release 1.8's top were found in simulation, in both products.
Both lie in the stream FIFOs' link and the configuration port, so the
partitions are unchanged and both tops were laid out again. The runs below
were made on 2026-12-25.

Faults on release 1.8's RTL
---------------------------

The testbench's new ``reset_pairs`` run asserts a second reset of either pin
at 0 to 300 ns after the first one's release, in steps of 4 ns, with reset
lengths of 80 to 280 ns. After each pair ``cfg_ready`` must rise within
300 ns (the relink when ``rst_n`` is released last takes 294.8 ns by
derivation) and a START must be answered within 1 us. On release 1.8's
FIFO, packet port and top, 124 of 456 pairs hung, the same at 32 and 40
lanes:

=========================  =============  ======  ===================================  ============
order                      rate mode      missed  how                                  offsets (ns)
=========================  =============  ======  ===================================  ============
rst_n, then rst_n          reduced_power  22      ``cfg_ready`` still low after 20 us  96 to 212
rst_n, then sys_rst_n      reduced_power  20      START taken, no packet in 20 us      68 to 152
sys_rst_n, then rst_n      full_rate      17      ``cfg_ready`` still low after 20 us  48 to 112
sys_rst_n, then rst_n      reduced_power  24      ``cfg_ready`` still low after 20 us  48 to 144
sys_rst_n, then sys_rst_n  full_rate      19      START taken, no packet in 20 us      88 to 168
sys_rst_n, then sys_rst_n  reduced_power  22      START taken, no packet in 20 us      100 to 196
=========================  =============  ======  ===================================  ============

The cause, read from the RTL and shown by the link model's trace on release
1.8's rules (below), is a reset of one FIFO's read side after the write side
raised its link request and before the write side saw the acknowledge. The
read side then waits to see the request low, and the write side waits for
the acknowledge. Which FIFO stalled in each miss was read from its symptom,
not traced in the waveforms. The configuration FIFO's read side is on clk_core under
``rst_n``, so a stall there leaves ``cfg_ready`` low. The result FIFO's read
side is on clk_sys under ``sys_rst_n``, so a stall there keeps the search's
packet in and the search busy.

The ``cfg_reset`` run offers one-word MODE packets back to back and asserts
``rst_n`` at ten phases of clk_sys. On release 1.8's RTL it failed at all
ten::

  MISS rst_n asserted 3.0 ns after a clk_sys edge, held 252 ns: cfg_ready high at 3 edges in the reset,
  3 words taken, the first word 04010200 taken at the clk_sys edge 17.0 ns after the assertion

Mend
----

The first mend kept the read side's two flags and let the write side
withdraw a request whose read side no longer reported the low it had seen.
It passed both runs, but ``scripts/link_model.py``, an explicit-state
check of the link rules read from the RTL's text, found two faults in it.
A short write reset could end with the write side taking the
acknowledge of its old request, so the link came up and dropped again. At
a locked 4:5 clock ratio (clk_core at 16.29 ns writing, clk_sys at 20 ns
reading) the withdrawn request's short low pulse could go round forever,
because the read side's flag no longer paced the write side.

The read side now steps a two-bit Gray phase: idle, request seen low,
acknowledged, dropped, and back to idle. The write side synchronizes each
bit, raises its request only in the seen-low phase, drops it when the link
loses the acknowledge, and withdraws a waiting request once the phase
leaves seen-low. A request that fell after the acknowledge must be seen
low again before the next one is acknowledged.

The configuration port's ready is cleared at the assertion of either reset
by a new reset synchronizer on clk_sys, ``u_reset_cfg``, which takes
``rst_n && sys_rst_n`` and releases on clk_sys.

Results
-------

On the mended RTL both runs pass at both lane counts (``make bench-resets``
and ``make bench-resets-l40``)::

  reset pairs: 456 pairs, 0 missed, cfg_ready after at most 282.5 ns (bound 300 ns), START answered after at most 0.740 us (bound 1.0 us)
  rst_n asserted 1.0 ns after a clk_sys edge, held 242 ns: no word taken in the reset, the held word taken 13 clk_sys cycles after the release

``make bench-resets-bad`` and ``make bench-resets-l40-bad`` swap in one-line
copies. Without the write side's withdraw, ``reset_pairs`` misses the same
124 of 456 pairs. Without ``rst_n`` at ``u_reset_cfg``, ``cfg_reset``
reports words taken in the reset at 10 of 10 phases.

``make link-model`` checks the mended rules with every reset held for at
least three edges of each clock, which the integration notes' rule of three
cycles of the slowest clock implies. It runs 20 settings: any order of
edges, at most 1, 2 or 3 edges of one clock in a row, and the fixed period
pairs 7.1:20, 20:7.1, 16.3:20, 20:16.3 and 16:20, 20:16 ns, each with and
without a metastable first stage. Every setting passes its five checks (no
deadlock, no fair cycle that never links, Gray steps of the phase, no link
on a pointer older than the other side's reset, no drop of a link without
a reset). Release 1.8's rules deadlock in every setting
(``make link-model-bad``). With resets of two edges or fewer, the mended
rules still bounce the link and, at 16:20, lock up, so the design has no
margin below the integration rule when the clocks may take any order.

The other eight bench runs print the same figure and deadline lines on the
mended RTL as on release 1.8's at both lane counts. Only ``resets`` differs,
with 41 code words taken before ``rst_n`` instead of 44.

The 40-lane top's clock tree
----------------------------

The mended derivative top's layout met every limit, but its clk_core tree
came out far deeper than T4's in ``runs/derivative_layout_1_9.rst``. The
tree builder's report reads path depth 21 to 33 and latency 1,286 to
2,781 ps, against 4 to 11 and 553 to 1,973 ps in the mended 32-lane top
(T4 had 573 to 2,082 ps). Every branch starts with a chain of single
inverters that runs about 880 um west of the root buffer and back, and
stacked small inverters pad the branches below. clk_sys's tree followed,
with depth 26 to 27. The top's registers are clocked up to 3.81 ns at the
slow corner (T4: 2.86 ns), so in scan mode clk_samp's registers lead
clk_core's mean by 0.84 ns again, and the top took 838 hold buffers
against its goal of 482: 207 for clk_samp to clk_core in scan mode, 110
from clk_sys, and 234 between clk_core registers in full_rate, most of
them into the SRAMs. The layout's only changed inputs were the mended RTL
and the SDC's new synchronizer names, so the tree builder answered a small
change of the netlist with a different tree. Its log differs in one
decision: for the 32-lane top it kept 191 ps of the 200 ps skew limit for
skew on purpose, and for the derivative a trial found nothing to gain by it
within 51 ps and balanced the whole tree. To find which change set it
off, the derivative top was laid out at 4 threads from copies of the tree
with parts of the mend taken back:

=========================  ==========  =================  ============
RTL of the top             tree depth  clk_core latency   hold buffers
=========================  ==========  =================  ============
release 1.8's              4 to 13     463 to 1,974 ps    412
FIFO link mend alone       5 to 13     472 to 1,953 ps    297
``cfg_ready`` mend alone   5 to 13     571 to 2,036 ps    515
both mends (as committed)  21 to 33    1,286 to 2,781 ps  838
=========================  ==========  =================  ============

With both mends the 4-thread run gives the same tree as the 8-thread
build, so the thread count plays no part, and each mend alone leaves the
tree as it was. Why the two together turn the tree builder to a balanced
tree was not traced.

One cure was tried, on the reading that the builder padded the whole tree
to hold its own skew limit of 0.2 ns (``CTS_MAX_SKEW``): the derivative top
was laid out again from the clock tree at 8 threads with a limit of
0.25 ns. The tree came out 4 to 13 levels deep (592 to 2,108 ps), but the
top's registers spread from 2.749 to 3.429 ns at the slow corner, 0.68 ns,
over the 0.6 ns flat skew limit, and the top still took 500 hold buffers.
The change was not kept. These layouts were scratch runs outside the
repository, and only their clock tree reports, the flow's final report and
their hold buffer counts were read.

The extra buffers also leave the top's spares at 2.02% of its placed
cells, so the spare check's bad case that removes one group cannot be
built without also breaking the 2% count, and that bad case fails. The
clock mux's shortest phase at the slow corner fell from 3.560 to 3.538 ns,
3 ps above the 3.535 ns target, and clk_sys's insertion rose from 1.782 to
2.392 ns (limit 2.7 ns).

A flow fault found on the way
-----------------------------

The first layout of the mended 32-lane top reported -3.79 ns of setup from
sample store bank 3 into its read registers. The SRAM clock lead step had
moved that bank's clk_core leaf to a net of the clk_sys tree, because its
search for a net of the same stage with room for one more load did not
check the tree's root. The step now compares the root as well. The
partitions never take that branch, and the 32-lane partition's DEF is
still byte-equal to release 1.8's.

Sign-off on a fresh build
-------------------------

A fresh clone of commit 25dfabd with an empty build folder ran ``make
signoff`` on 2026-12-25. It laid out all four levels at 8 threads, and every
routed DEF equals the development build's, on which the layouts above were
judged. Before the tops' sign-off ran, the clone was brought forward to
commit 4a29602. The commits between record the tops' moved figures in
``runs/signoff.csv``, which record runs on the development build wrote, and
widen the model test to the 32-lane full-count cases. Nothing that the
layout or the sign-off command reads changed otherwise.

.. code-block:: text

   release checksums: 1 compared, 0 failed: PASS        (acq_corr.synth.v)
   release checksums: 2 compared, 0 failed: PASS        (acq_corr.def, acq_corr.gds)
   SIGNOFF PASS acq_corr: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS burwell_acq: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS acq_corr_l40: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS burwell_acq_l40: 32 passed; not applicable: frozen, faults
   own checks on burwell_acq: 21 passed, 0 failed
   cell classes: burwell_acq hold buffers: PASS (243, at most 482)
   own checks on burwell_acq_l40: 19 passed, 2 failed
     own check hold-cells on burwell_acq_l40: FAIL (838, at most 482)
     own check check-spares-bad on burwell_acq_l40: FAIL (the group bad case cannot be built)
   hold causes: a count one buffer off fails, as it must   (both tops)
   release checksums: the bad case fails on burwell_acq.def as it must
   make signoff: 6,296 s, exit 2 (the two derivative own checks)

=====================================  ======================  ======================
figure                                 32-lane                 40-lane
=====================================  ======================  ======================
setup / hold slack, partition          +0.699 / +0.062 ns      +0.792 / +0.056 ns
setup / hold slack, top                +0.516 / +0.074 ns      +0.000 / +0.058 ns
power, a copy / the block (goal)       27.10 / 129.48 mW       30.18 / 143.70 mW
IR drop, top VDD / VSS                 0.032% / 0.034%         0.033% / 0.042%
hold buffers, partition / top          256 / 243               306 / 838
clk_core insertion / skew, slow        3.006 / 0.511 ns        3.997 / 0.527 ns
clk_sys insertion / skew, slow         1.857 / 0.085 ns        2.392 / 0.124 ns
clk_samp insertion / skew, slow        1.147 / 0.151 ns        1.401 / 0.132 ns
scan port skew, slow                   0.532 ns                0.839 ns
mux shortest phase, slow / fast        3.568 / 3.571 ns        3.538 / 3.562 ns
spare distance, top                    277.5 um                284.3 um
views, worst difference                0.0517 ns               0.0436 ns
=====================================  ======================  ======================

The derivative top's setup figure is a scan lockup latch on clk_fast
(``scan_lockup_0``) that borrows 0.265 ns from the sequencer's clock
synchronizer on clk_core; the worst path between flip-flops keeps +0.605 ns
in the flow's final report. ``make views check-views check-views-bad
check-views-gds-bad`` ran for both tops on the development build, whose
routed files equal this build's: the GDS checks passed 6 of 6, the LEF
checks 11 of 11, the timing views 6 of 6 at each top, and every bad view
failed as it must.

Weak points and checks not made
-------------------------------

- The bench cannot see the read side's dropped phase: a zero-delay
  simulation never shows the two phase bits crossing apart. Only the link
  model checks it.
- The link model leaves out the pointers, the data path, the packet port,
  ``cfg_ready``, scan mode and power-up X. It assumes the synchronizers'
  RTL rather than reading it. Three rules are redundant for its checks
  (``make link-model-drops`` lists them): the write side's lost-acknowledge
  branch, which the withdraw branch covers, and the idle assignment while
  the read side settles.
- ``reset_pairs`` draws its lengths and phases from the bench's fixed seed,
  not a full grid, and its 1 us bound on the START answer is a margin over
  the worst seen, not a derived figure.
- The sign-off bench's ten runs took 43 and 44 s together at the two lane
  counts on a loaded machine, against the 40 s that the sign-off command
  asks. The two new runs take about 2.5 s of that.
- The assertion of ``cfg_ready`` is asynchronous to clk_sys, so a sender's
  register and the port's pin register sample it across a clear that may
  come at an edge. No test covers a reset assertion inside a flip-flop's
  setup window.
