Clock trees of the top
======================

The top's trees were built on 2026-12-22 from its ten-chain placement, with
the routed partition's timing views, clusters of 8 sinks at most, buffers at
most 151.2 um apart and a skew limit of 0.2 ns. Three runs decided the shape
of the trees. Arrivals below are at the slow corner, midway between early and
late, from the ``clk_fast`` or ``clk_sys`` pin on.

One tree from clk_fast
----------------------

The first run let the builder start from the clock ports. It balanced the
clock mux's enable flops against the whole ``clk_core`` tree behind them,
with a chain of 18 ``sg13g2_buf_1``::

  3.871  clkbuf_0__00762_/X ... clkbuf_19_0_0__00762_/X (sg13g2_buf_1 x 18)
  6.554  u_clock_mux.fast_stage1$_DFF_NN0_/CLK

The flop's clock came 2.9 ns after the pin while the mux's gate saw the same
edge after 0.4 ns. Each enable must change in the low phase of its source,
3.57 ns at full rate, for the mux to switch without a glitch, and this left
it about 0.3 ns. No mode times this, because the gates are held by case
analysis. The nets after the test muxes now get their RTL names
(``clk_core_root``, ``clk_samp_root``, ``clk_sys_root``) before the tree, and
the trees are built from these alone (``CTS_CLOCK_NETS``). The enable flops
then stay on ``clk_fast_root`` and ``clk_safe_root`` with no balancing. In
the routed top the falling edge of ``clk_fast`` reaches ``u_gate_fast/A``
after 0.40 to 0.45 ns and the enable flops' clock pins after 0.49 to 0.54 ns.

Test muxes in the band centre
-----------------------------

The second run showed what the placement of the test muxes cost. The
placer had put all of them near the band centre, 1,840 um from the
``clk_samp`` pin on the west edge, with the four gates of one mux spread over
370 um::

  0.876  u_scan_mux_samp.u_gate_func/Y (sg13g2_nand2_1), 0.314 pF of port wire at its input
  0.698  u_scan_mux_fast.u_gate_func/Y (sg13g2_nand2_1), 0.075 pF to its own output gate

The clk_samp side of the sample input, its reset synchronizer and its test
mux are now kept in the strip west of the south row, beside the sample pins,
and the other test muxes and the clock mux are kept together in one small
region. The placement of that region is settled in the record of the global
route.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core mean
     - clk_samp mean
     - clk_sys mean
     - mux enable flops
     - setup WNS (ns)
   * - one tree from clk_fast
     - 2.74
     - 1.42
     - 1.32
     - 2.75 to 3.04
     - +0.637
   * - named roots
     - 3.79
     - 2.18
     - 1.94
     - 1.19 to 1.32
     - +0.717
   * - sample strip, muxes at the south pins
     - 2.77
     - 1.17
     - 1.46
     - not read
     - +0.614
   * - routed top, muxes at the top of the channel
     - 3.08
     - 0.88
     - 1.87
     - 0.50 to 0.55
     - +0.807

Partition clock pins
--------------------

The builder balances a partition's clock pin by the ``min_clock_tree_path``
of its timing view, the earliest clock path in the partition with the early
derate. In these runs that was an SRAM pin at 1.488 ns, while the
partition's registers averaged 1.627 ns, so the partitions' registers came
0.14 ns after the top's. A try to move each partition pin up its branch to an
earlier net took it to a trunk net shared by all four, whose new load
delayed every top register by 0.16 ns, and was dropped. The flow now checks
the two levels after each tree instead: it reads the partition's mean
register arrival from the partition's final report and stops if a
partition's registers lie more than 0.25 ns from the top's. After the read
registers of the partition were put in pin order its tree changed, and the
offset fell to between +0.01 and +0.06 ns.
