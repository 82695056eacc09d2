First placement of the top
==========================

The top ``burwell_acq`` was synthesized on 2026-12-22 from commit
``42bf82a`` with ``rtl/top/`` not yet committed, taking ``acq_corr`` as a
black box described by the partition's placed abstract, and then taken
through global placement and legal placement (``make place-burwell_acq``).

Cell count
----------

.. list-table::
   :header-rows: 1

   * - kind
     - top
     - four partitions
     - all
   * - logic cells without buffers
     - 16,386
     - 92,920
     - 109,306
   * - buffers
     - 861
     - 3,608
     - 4,469
   * - flops
     - 4,200
     - 17,812
     - 22,012
   * - all standard cells
     - 17,247
     - 96,528
     - 113,775
   * - standard cell area (um2)
     - 320,314
     - 1,640,359
     - 1,960,672
   * - SRAMs
     - 6
     - 8
     - 14

After placement the top holds 21,631 cells and each partition 26,866, or
129,095 placed cells before clock trees and hold repair, against 84,000.
Every lane count above 32 only adds to this.

Die
---

The die follows the plan's floorplan with the partition of 1,433.28 x
918.54 um. The margins are 40.32 um (84 sites) on the east and west and
41.58 um (11 rows) on the north and south.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - um
   * - width
     - 2 x 40.32 + 2 x 1,433.28 + 29.76 channel + 300 south row shift
     - 3,276.96
   * - band
     - 3 x 118.78 SRAMs + 2 x 122.34 channels
     - 601.02
   * - height
     - 2 x 41.58 + 2 x 918.54 + 601.02
     - 2,521.26

The aspect ratio is 1.30. The channel between the partitions of a row is
29.76 um (62 sites), within the 30 um limit. The copies stand as follows.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - lower left (um)
   * - ``u_corr0``
     - north-west
     - R0
     - 40.32, 1,561.14
   * - ``u_corr1``
     - north-east
     - MY
     - 1,503.36, 1,561.14
   * - ``u_corr2``
     - south-west
     - MX
     - 340.32, 41.58
   * - ``u_corr3``
     - south-east
     - R180
     - 1,803.36, 41.58

The west stack holds ``u_sample_store.u_bank0`` (R0, top), ``u_bank1`` (MX)
and ``u_bank2`` (R0, bottom), the east stack ``u_code_gen.u_code_ram``,
``u_bank3`` and ``u_bank4`` in the same orientations. The top two SRAMs of a
stack face one channel, and the bottom one faces a channel of the same height
along the band's south edge. The north-east corner of 300 x 300 um holds no
rows, a placement blockage and routing blockages on Metal1 to Metal5. The
9 sample pins are on the west edge beside the sample input strip, the 71
stream pins on the east edge between the north-east copy's south edge and the
keep-out, and the 88 clock, reset and scan pins on the south edge within
250 um of the channel between the south copies.

Scan chains across clock domains
--------------------------------

The first stitch cut all flops into strips by place. The functional modes time
a scan flop's scan input whatever ``scan_en`` holds, so every chain that
crossed from one clock to another became a path between unrelated clocks::

  Startpoint: u_sample_input.word_data[40]$_DFFE_PP0P_ (clocked by clk_core)
  Endpoint: u_sample_input.packer[11]$_DFFE_PP0P_ (clocked by clk_samp)
  -1.424   slack (VIOLATED)

The stitch now keeps each chain inside one clock domain and shares the chains
out by size: six to clk_core (3,543 flops), one to clk_sys (394) and one to
clk_samp (259). The clock mux's four falling-edge flops head the first chain,
as the plan asks, and these two paths remain:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
   * - ``u_clock_mux.fast_stage2`` (clk_fast, falling)
     - ``u_clock_mux.safe_stage1`` scan input (clk_safe)
     - -1.075
   * - ``u_clock_mux.safe_stage2`` (clk_safe, falling)
     - ``u_sample_store.u_bank2.read_data[43]`` scan input (clk_core)
     - -0.914

Every other path meets, the worst by +0.190 ns (``u_predict.partial`` to
``u_predict.pair_high``). TNS is -1.988 ns at global placement and -2.000 ns
placed, the final overflow 0.0997, and utilization 80%, which counts the four
partitions and six SRAMs in the core.

What failed
-----------

The placement checks fail on 40 unconstrained endpoints: the scan inputs of
the eight chain heads and of the partitions (``u_corr0/scan_in[0]`` and on).
The functional SDC bounds ``scan_in`` with ``set_max_delay`` alone, and with
no input delay the timer starts no path there. The six clk_core chains hold
587 to 592 flops, over the limit of 500, so the top needs
about ten chains where its RTL gives eight.

Not checked
-----------

The top was not routed, and no clock tree was built. Paths into and out of
the partitions use the placed partition's abstract.
