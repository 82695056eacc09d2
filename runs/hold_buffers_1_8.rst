Hold buffers of the top, release 1.8
====================================

Release 1.6's top held 502 hold buffers against the goal of 482. The first
routed run of release 1.8's base (the folded flag RTL, layout at 8
threads, commit 5bc1ec8 with an empty build) held 522 in the top and 256 in
the partition. The partition's database equals release 1.6's byte for byte.

Counting
--------

``make hold-causes`` reads each routed level as the repair read it (the top
with the partition's timing view), groups the buffers named ``hold<N>`` into
chains, and times the worst hold path through each chain to every endpoint it
reaches, in full_rate and in scan_shift with ``scan_en`` free, as the flow's
shift scenes leave it, at the slow and fast corners. A chain is counted once,
in the scene where its slack less its own delay is least, and is split there
by endpoint group and by the clock branches of its launch and capture
registers (the root test mux, then any clock gate). The slack less the chain's
delay leaves out the load that the chain takes off its driver, so it is an
estimate. The script fails when its chains do not hold every buffer that the
cell classes count, and ``make hold-causes-bad`` shows that with a count one
buffer off.

Cause
-----

The scan_shift counts, with the scan_clk arrivals at the top's registers,
point at the roots' trees. In scan mode all five roots take scan_clk, and
clk_sys's and clk_samp's trees are shallower than clk_core's. Their
registers therefore launch early into clk_core, and clk_sys's registers also
drive the result pins early against the tester's reference, the mean
arrival.

===========================================  ===========  ===========
registers (early arrival, scan_shift)         slow corner  fast corner
===========================================  ===========  ===========
clk_sys, all 399, from clk_core's mean       -0.843 ns    -0.329 ns
clk_samp, all 266, from clk_core's mean      -0.482 ns    -0.207 ns
clk_samp launch registers (67), from their   -0.495 ns    -0.211 ns
clk_core capture registers
clk_samp port registers (10), from the       -0.403 to    -0.177 to
scan_clk mean                                -0.425 ns    -0.194 ns
clk_core capture registers of clk_samp,      +0.145 ns    +0.057 ns
from the scan_clk mean
===========================================  ===========  ===========

Both offsets grow from the fast to the slow corner by about 2.4 times, as a
delay cell does, so a delay cell ahead of a tree can cancel them at both
corners.

Attempts
--------

Attempt 1 puts a delay cell on the scan leg of each early root's test mux,
ahead of the tree, in ``flow/burwell_acq/pre_cts.tcl`` (``SCAN_LEG_DELAYS``):
``sg13g2_dlygate4sd3_1`` (about 0.65 ns slow, 0.30 ns fast on this load)
before ``u_scan_mux_sys.u_gate_scan`` and ``sg13g2_dlygate4sd2_1`` (about
0.35 and 0.17 ns) before ``u_scan_mux_samp.u_gate_scan``. Functional clocks
do not pass these gates, so the functional trees, their insertion and the
west pins stay as they were. Attempt 2 took ``sg13g2_dlygate4sd3_1`` for
clk_samp too, because attempt 1 left clk_samp's launch registers 0.112 ns
(fast) and 0.269 ns (slow) ahead of their capture registers.

=======================================================  ==========  =========  =========
hold buffers of the top, by launch and capture branch     first run   attempt 1  attempt 2
=======================================================  ==========  =========  =========
clk_core to clk_core, full_rate (mostly into SRAMs)      193         154        229
clk_sys to clk_core, scan_shift                          95          14         22
clk_samp transfer gate to clk_core, scan_shift           71          87         0
clk_sys to result pins, scan_shift                       67          1          29
stream pins to clk_sys, full_rate                        34          34         34
clk_core to clk_core, scan_shift                         26          20         27
sample pins to clk_samp, scan_shift                      8           8          8
gated clk_core branches, and one clk_sys-to-clk_samp      28          15         26
synchronizer chain
**top**                                                  **522**     **333**    **375**
partition (unchanged database)                           256         256        256
=======================================================  ==========  =========  =========

=====================  ==========  =========  =========
scene most needed      first run   attempt 1  attempt 2
=====================  ==========  =========  =========
full_rate, slow        18          31         29
full_rate, fast        232         171        259
scan_shift, slow       112         14         8
scan_shift, fast       160         117        79
=====================  ==========  =========  =========

Attempt 1 removes nearly all the clk_sys buffers. The clk_samp transfer
chains stay, one buffer each, because without them the paths keep only
+0.047 ns at the fast corner against the repair's margin of 0.1 ns. Attempt
2 removes those too, but its repair added 75 buffers into the SRAMs in
full_rate and 28 at the result pins, and ended at 375. The full_rate count
into the SRAMs moves by tens of buffers between runs whose functional clocks
are the same, so the repair's path through the design decides it, not the
scan legs. Attempt 1 has the least count and is kept.

After attempt 1 the offsets at the top's registers are:

===========================================  ===========  ===========
registers (early arrival, scan_shift)         slow corner  fast corner
===========================================  ===========  ===========
clk_sys, all 399, from clk_core's mean       -0.255 ns    -0.080 ns
clk_samp, all 266, from clk_core's mean      -0.255 ns    -0.108 ns
clk_samp launch registers, from their        -0.269 ns    -0.112 ns
clk_core capture registers
clk_samp port registers, from the scan_clk   -0.246 to    -0.108 to
mean                                         -0.268 ns    -0.125 ns
===========================================  ===========  ===========

Acceptance
----------

Each attempt was signed off for timing and clocks on its routed top
(``signoff run signoff/burwell_acq.toml --only slack,clocks``): 75 of 75
slack items and 21 of 21 clock items passed in both.

=====================================  ==========  =========  =========
figure                                 release 1.6  attempt 1  attempt 2
=====================================  ==========  =========  =========
scan port skew, slow (limit 1.2 ns)    0.866 ns    0.284 ns   0.248 ns
scan port skew, fast                   0.352 ns    0.157 ns   0.055 ns
worst hold, all modes, fast            +0.043 ns   +0.066 ns  +0.071 ns
worst hold, scan_shift, slow                       +0.123 ns
worst setup, slow                      +0.552 ns   +0.497 ns  +0.479 ns
=====================================  ==========  =========  =========

The worst scan port register after attempt 1 is
``u_reset_samp.stages[1]`` (3.204 ns against the mean of 3.488 ns at the
slow corner). The worst hold paths after attempt 1 are:

- full_rate and scan_shift, fast corner: +0.066 ns,
  ``u_sample_store.bank_write_data[30]`` to ``u_sample_store.u_bank2``
  ``A_DIN[30]``;
- scan_shift, slow corner: +0.123 ns, ``u_packet_port.u_res_fifo.read_seen_low``
  to its synchronizer ``u_seen_sync.stages[0]``;
- the clk_sys-to-clk_samp synchronizer input keeps its one chain in all
  three runs.

No hold margin, exception or buffer class was changed. A third attempt was
not needed. The release's own counts come from ``make hold-causes`` in the
release run (``runs/release_1_8.rst``).
