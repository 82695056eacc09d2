Runs
====

Each row is one run of the flow that decided something; its record is the
file named in the last column. Up to placement, slack is read with ideal
clocks and the placement estimate. From the clock tree on, clocks are
propagated, setup is read at the slow corner and hold at the fast corner,
with the placement estimate after the tree, global routes after global
routing and extracted parasitics once routed. Every run has 5% derates and
the SDC's uncertainty. Overflow is the global placer's final overflow on
placement rows and the global router's overflow in tracks on later rows. DRC
counts the router's own markers. Utilization counts the SRAMs and partitions
with the cells, and area is the placed cells' and macros' area. Cells count placed standard cells without fill. Times are
wall times, at 6 threads up to the first placement of the top and at 8
threads after it.

.. list-table::
   :header-rows: 1

   * - date
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area, utilization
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
     -
     - 0.099
     -
     - 56% at start
     -
     - 20 s
     - acq_corr_first_placement.rst
   * - 2026-12-22
     - acq_corr
     - global placement / placed
     - +0.549 / +0.591
     - 0 / 0
     -
     - 0.099
     -
     - 53% / 52%
     - 26,968
     - 20 s
     - acq_corr_first_placement.rst
   * - 2026-12-22
     - acq_corr
     - global placement / placed, SRAM registers at the pins
     - +0.057 / +0.299
     - 0 / 0
     -
     - 0.101
     -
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
     -
     - 0.099
     -
     - 80%
     -
     - 40 s
     - burwell_acq_first_placement.rst
   * - 2026-12-22
     - burwell_acq
     - global placement / placed
     - -1.075 / -1.079
     - -1.988 / -2.000
     -
     - 0.100
     -
     - 80% / 80%
     - 21,631
     - 40 s
     - burwell_acq_first_placement.rst
   * - 2026-12-22
     - acq_corr
     - placed, ten chains
     - +0.548
     - 0
     - -0.567
     - 0.100
     -
     - 679,704 um2, 52%
     - 26,711
     - 30 s
     - ten_scan_chains.rst
   * - 2026-12-22
     - burwell_acq
     - global placement / placed, ten chains
     - -0.069 / +0.010
     - -0.186 / 0
     - -0.564
     - 0.102
     -
     - 6,239,367 um2, 80%
     -
     - 48 s
     - ten_scan_chains.rst
   * - 2026-12-22
     - acq_corr
     - clock tree
     - +0.229
     - 0
     - +0.100
     -
     -
     - 711,316 um2, 55%
     -
     - 40 s
     - acq_corr_first_route.rst
   * - 2026-12-22
     - acq_corr
     - global route
     - +0.728
     - 0
     - +0.101
     - 0
     -
     - 55%
     -
     - 22 s
     - acq_corr_first_route.rst
   * - 2026-12-22
     - acq_corr
     - routed, filled, GDS
     - +0.675
     - 0
     - +0.069
     - 0
     - 0
     - 713,156 um2, 55%
     -
     - 18 s
     - acq_corr_first_route.rst
   * - 2026-12-22
     - burwell_acq
     - clock tree, one tree from clk_fast
     - +0.637
     - 0
     - +0.101
     -
     -
     - 80%
     -
     - 47 s
     - burwell_acq_clock_tree.rst
   * - 2026-12-22
     - burwell_acq
     - clock tree from the named roots
     - +0.717
     - 0
     - +0.102
     -
     -
     - 80%
     -
     - 12 s
     - burwell_acq_clock_tree.rst
   * - 2026-12-22
     - burwell_acq
     - clock tree, sample strip and mux region
     - +0.614
     - 0
     - +0.125
     -
     -
     - 6,254,590 um2, 80%
     -
     - 67 s
     - burwell_acq_clock_tree.rst
   * - 2026-12-22
     - burwell_acq
     - global route, capacity cut 0.65 / 0.5 / 0.15
     -
     -
     -
     - 7,890 (failed)
     -
     - 80%
     -
     - 27 s
     - burwell_acq_global_route.rst
   * - 2026-12-22
     - burwell_acq
     - global route, south channel open
     - +0.498
     - 0
     - +0.101
     - 0
     -
     - 6,261,590 um2, 80%
     -
     - 41 s
     - burwell_acq_global_route.rst
   * - 2026-12-22
     - burwell_acq
     - routed, filled, GDS
     - +0.540
     - 0
     - +0.053
     - 0
     - 0
     - 6,261,623 um2, 80%
     - 24,282
     - 33 s
     - burwell_acq_first_route.rst
   * - 2026-12-22
     - acq_corr
     - routed, read registers in pin order, shift mode repaired
     - +0.488
     - 0
     - +0.084
     - 0
     - 0
     - 54%
     -
     - 53 s
     - burwell_acq_first_route.rst
   * - 2026-12-22
     - burwell_acq
     - routed, read registers in pin order, shift mode repaired
     - +0.882
     - 0
     - +0.068
     - 0
     - 0
     - 80%
     -
     - 124 s
     - burwell_acq_first_route.rst
   * - 2026-12-22
     - acq_corr
     - routed, shift scenes before the shift SDC
     - +0.806
     - 0
     - +0.058
     - 0
     - 0
     - 698,109 um2, 54%
     - 28,048
     - 34 s
     - burwell_acq_first_route.rst
   * - 2026-12-22
     - burwell_acq
     - routed, shift scenes before the shift SDC
     - +0.807
     - 0
     - +0.019
     - 0
     - 0
     - 80%
     - 23,857
     - 94 s
     - burwell_acq_first_route.rst
   * - 2026-12-22
     - burwell_acq
     - routed, repaired after detailed routing
     - +0.807
     - 0
     - +0.100
     - 0
     - 0
     - 6,270,535 um2, 80%
     -
     - 74 s
     - burwell_acq_first_route.rst
   * - 2026-12-22
     - burwell_acq
     - routed, clk_core root buffer beside the mux
     - +0.405
     - 0
     - +0.100
     - 0
     - 0
     - 6,266,984 um2, 80%
     -
     - 134 s
     - burwell_acq_core_root_buffer.rst
   * - 2026-12-22
     - burwell_acq
     - routed, mux stages inside chain 4 (sign-off timing)
     - +0.595
     - 0
     - +0.079
     - 0
     - 0
     - 80%
     -
     - 281 s
     - burwell_acq_closure.rst
   * - 2026-12-22
     - burwell_acq
     - routed, slew margin 25%, load margin 15% (sign-off timing)
     - -0.189
     - -0.372
     - +0.098
     - 0
     - 0
     - 80%
     -
     - 130 s
     - burwell_acq_closure.rst
   * - 2026-12-22
     - burwell_acq
     - routed, nets over 500 um split, dropped (sign-off timing)
     - -0.279
     - -0.386
     - +0.074
     - 0
     - 0
     - 80%
     -
     - 142 s
     - burwell_acq_closure.rst
   * - 2026-12-22
     - burwell_acq
     - routed, setup margin 0.3 ns (sign-off timing)
     - +0.735
     - 0
     - +0.082
     - 0
     - 0
     - 80%
     -
     - 140 s
     - burwell_acq_closure.rst
   * - 2026-12-22
     - burwell_acq
     - routed, lockup latch, narrowed mux exceptions (sign-off timing)
     - +0.741
     - 0
     - +0.087
     - 0
     - 0
     - 80%
     -
     - 74 s
     - burwell_acq_closure.rst
   * - 2026-12-22
     - both
     - release 1.0: make signoff from a clean checkout, then sign-off --release (SIGNOFF PASS at both levels)
     - +0.741
     - 0
     - +0.087
     - 0
     - 0
     - 8,262,068 um2 die
     - 136,480
     - 2,341 s + 923 s
     - release_1_0.rst
   * - 2026-12-23
     - burwell_acq
     - routed, clock mux ECO: 3 gates moved, 7 nets rerouted (sign-off timing)
     - +0.736
     - 0
     - +0.087
     - 0
     - 0
     - 80%
     - 136,480
     - 10 s
     - burwell_acq_duty_eco.rst
   * - 2026-12-23
     - both
     - release 1.1: make signoff from a clean checkout with the ECO stage, then sign-off --release (SIGNOFF PASS at both levels)
     - +0.736
     - 0
     - +0.087
     - 0
     - 0
     - 8,262,068 um2 die
     - 136,480
     - 2,747 s + 902 s
     - release_1_1.rst
   * - 2026-12-23
     - both
     - first clock-gated layout, gate copies by count alone: top clock slew 456 ps (slack from the flow's final report)
     - +0.070
     - 0
     - +0.103
     - 0
     - 0
     - 81%
     - about 145,000
     - 2 min
     - release_1_2.rst

   * - 2026-12-23
     - burwell_acq
     - gate copies of 6 registers within 45 um, second split on legal places (sign-off --record, SIGNOFF PASS)
     - +0.550
     - 0
     - +0.081
     - 0
     - 0
     - 81%
     - 24,858
     - 2 min
     - release_1_2.rst

   * - 2026-12-23
     - both
     - release 1.2: make layout and make signoff from a clean checkout, then sign-off --release (SIGNOFF PASS at both levels)
     - +0.550
     - 0
     - +0.081
     - 0
     - 0
     - 8,262,068 um2 die
     - 145,642
     - 246 s + 2,582 s + 310 s + 2,227 s
     - release_1_2.rst

   * - 2026-12-23
     - acq_corr
     - release 1.3 measuring placement on release 1.2's outline: ties shared 8 a tie from the floorplan on, high-effort mapping, placer's own repair not kept (start 652,103 um2, 50.28%; 584 ties at the start, 655 placed)
     - +0.416
     - 0
     - -0.462
     - 0.102
     -
     - 697,028 um2, 54%
     - about 25,000
     - 20 s
     - release_1_3.rst

   * - 2026-12-23
     - both
     - first layout of the 1.3 outline (1,394.88 x 895.86 um partitions, 3,200.16 x 2,464.56 um die), pins placed anew, ECO still in; global route overflow 6 and 1 after the router's iterations (release 1.2: 2 and 1)
     - +0.717 / +0.497
     - 0
     - +0.087 / +0.095
     - 6 / 1
     - 0
     - 58% / 81%
     - 139,700
     - 245 s
     - release_1_3.rst

   * - 2026-12-23
     - burwell_acq
     - clock mux group fixed by the floorplan, no ECO, pins held at the new pin order (ECO trial on this layout: distortion -9.7 ps before, -35.5 ps after)
     - +0.523
     - 0
     - +0.114
     - 1
     - 0
     - 81%
     - 23,867
     - 100 s
     - release_1_3.rst

   * - 2026-12-23
     - both
     - release 1.3: make layout and make signoff from a clean checkout (SIGNOFF OPEN at both levels, the partition's die goal open), then sign-off --release (fails on that open item)
     - +0.429 / +0.642
     - 0
     - +0.082 / +0.063
     - 6 / 1
     - 0
     - 7,886,986 um2 die
     - 139,723
     - 2,478 s + 400 s + 1,256 s
     - release_1_3.rst

   * - 2026-12-23
     - acq_corr
     - release 1.4 detector with whole squares written as rows (4df45f9), placement on release 1.3's outline (start 639,268 um2, 51.95%; first stage +0.895 ns placed)
     -
     -
     -
     -
     -
     - 679,326 um2, 55%
     -
     - 20 s
     - detector_area_1_4.rst

   * - 2026-12-23
     - acq_corr
     - release 1.4 detector with the square as one product (835060a), placement on the outline derived for 4df45f9 (start 624,386 um2, 51.75%)
     -
     -
     -
     -
     -
     - 664,357 um2, 55%
     -
     - 20 s
     - detector_area_1_4.rst

   * - 2026-12-23
     - both
     - first layout of the 1.4 outline (1,365.12 x 876.96 um partitions, 3,140.64 x 2,426.76 um die), pins placed anew, no SRAM lead in the partition and one stage at the top: top hold buffers 708, flat clk_core skew 0.556 ns; global route overflow 915 on the first routes (release 1.3: 1,698) and 1 after the router's iterations
     - +0.700 / +0.483
     - 0
     - +0.068 / +0.102
     - 1 / not read
     - 0
     - 58% / 81%
     - about 135,000
     - about 2 min
     - release_1_4.rst

   * - 2026-12-23
     - both
     - SRAM clock lead trials on the 1.4 outline, partition and top lead 0/2, 1/0, 1/1, 1/2, 2/2 stages (hold buffers and flat skew in the plan's Clock skew section); one stage at each level taken
     - +0.679 / +0.722
     - 0
     - +0.075 / +0.095
     - 1 / not read
     - 0
     - 58% / 81%
     - about 135,000
     - 5 runs of about 4 min at 3 to 8 threads
     - release_1_4.rst

   * - 2026-12-23
     - both
     - release 1.4, first run from a clean checkout of ad2ee6e (SIGNOFF FAIL: record held to release 1.3's figures at both levels, and a clock tree net with 10 loads at the top after the SRAM lead); runs/signoff.csv renewed and the lead kept within the fanout limit
     - +0.701 / +0.629
     - 0
     - +0.058 / +0.080
     - 1 / not read
     - 0
     - 7,621,580 um2 die
     - 134,992
     - 2,086 s
     - release_1_4.rst

   * - 2026-12-23
     - both
     - release 1.4: make signoff from a clean checkout of 072ebfd (SIGNOFF PASS at both levels, own checks 14 of 14), then sign-off --release
     - +0.701 / +0.649
     - 0
     - +0.058 / +0.080
     - 1 / not read
     - 0
     - 7,621,580 um2 die
     - 134,992
     - 2,366 s + 464 s + 486 s + 554 s
     - release_1_4.rst

   * - 2026-12-23
     - ECO top
     - search-edge flag ECO trials on release 1.4's routed top (development build): other nets left free (+0.904 ns on the new paths in the flow, +0.548 ns at sign-off, 41 to 51 other nets moved by the router) against every other net held (no other net moved, -0.245 ns at sign-off); the free version kept
     - +0.548
     - 0
     - +0.080
     - not read
     - 0
     - 64 cells added, 7 removed
     - 24,033 in the top
     - about 30 s an ECO run
     - eco_edge_flags.rst

   * - 2026-12-23
     - all three
     - release 1.5, first run from a clean checkout of 48da4f3 (partition and release 1.4's top SIGNOFF PASS; ECO SIGNOFF FAIL on the pin table's first line, and its hold count stopped on the ECO's cell names); both fixed
     - +0.701 / +0.649 / +0.548
     - 0
     - +0.058 / +0.080 / +0.080
     - not read
     - 0
     - 7,621,580 um2 die
     - 24,033 in the ECO's top
     - 4,421 s
     - release_1_5.rst

   * - 2026-12-23
     - all three
     - release 1.5: make signoff from a clean checkout of 78ac1ac (SIGNOFF PASS for the partition, release 1.4's top and the ECO's top, own checks 14 of 14 on both tops), then sign-off --release on all three and the ECO's views
     - +0.701 / +0.649 / +0.548
     - 0
     - +0.058 / +0.080 / +0.080
     - not read
     - 0
     - 7,621,580 um2 die
     - 24,033 in the ECO's top
     - 4,597 s + 787 s + 1,017 s + 740 s + 638 s
     - release_1_5.rst

   * - 2026-12-23
     - both
     - release 1.6 sources, first layout with spare groups (clocks by floorplan area, stitch after the first placement): flow routed clean at both levels; the partition's sign-off passed but for record, the spare check failed 6 of the top's 40 spare flops on their clock, and clk_sys insertion read 2.789 ns against 2.7 ns
     - +0.720 / +0.697 (flow)
     - 0
     - +0.085 / +0.092 (flow)
     - not read
     - 0
     - 1,212,146 / 7,694,852 um2 die
     - 28,317 / 24,783 with spares
     - about 4 min a level
     - spare_cells.rst

   * - 2026-12-23
     - top
     - spare flops moved to their 16 nearest flops' root, first after the placement without pins (1 left off its neighbours' tree in the routed layout), then after the placement with pins and the stitch there (all on their tree); the partition's sign-off then found 12 unbuffered chain ports and the top's 2 failed handshake crossings and a 304.8 fF hold buffer
     - +0.553 (flow)
     - 0
     - +0.106 (flow)
     - not read
     - 0
     - 7,694,852 um2 die
     - 24,973 with spares
     - about 4 min a level
     - spare_cells.rst

   * - 2026-12-24
     - top
     - chain port buffers, a buffer on the fast mux gate's enable pin, no sg13g2_buf_1 in the routed repair, dead cells after the stitch removed: crossings, electrical and flat timing pass; hold buffer trials 741 (with a buffer in front of scan_en), 674 (also without the enable buffer), 502 (scan_en on the flow's buffer, kept), 571 (hold margin 0.08 ns)
     - +0.591 (flow)
     - 0
     - +0.100 (flow)
     - not read
     - 0
     - 7,694,852 um2 die
     - 24,494 with spares
     - about 4 min a trial
     - spare_cells.rst

   * - 2026-12-24
     - both
     - release 1.6: make signoff from a clean checkout of 9dcfb19 (SIGNOFF PASS for the partition and the top, own checks 16 of 17, the top's hold buffers 502 against 482 failed), then sign-off --release on both and the hand-off views
     - +0.699 / +0.552
     - 0
     - +0.062 / +0.043
     - not read
     - 0
     - 1,212,146 / 7,694,852 um2 die
     - 28,349 / 24,494 with spares
     - 2,726 s + 1,698 s + 1,349 s + 605 s
     - release_1_6.rst

   * - 2026-12-24
     - top
     - default-threshold flag ECO on release 1.6's final routed top in the development build (99893b5 and 70ad17a): 7 spares of 2 groups wired in, 17 nets rerouted on Metal2 and Metal3, 0 cells added, removed, moved or resized; sign-off of the ECO top passed but for the power check, which named the release's workload run, mended and run again
     - +0.552
     - 0
     - +0.043
     - not read
     - 0
     - 7,694,852 um2 die
     - 24,494 with spares
     - 20 s ECO, 2,576 s sign-off
     - metal_eco.rst

   * - 2026-12-24
     - all
     - release 1.7: make signoff from a clean checkout of 7803b72 (release 1.6 rebuilt and matched to its checksums, the ECO, SIGNOFF PASS for the partition, release 1.6's top and the ECO top, own checks 16 of 17 on each top with the hold buffers 502 against 482 failed, ECO checks 7 of 7), then sign-off --release on all three and the hand-off views of both tops
     - +0.699 / +0.552
     - 0
     - +0.062 / +0.043
     - not read
     - 0
     - 1,212,146 / 7,694,852 um2 die
     - 28,349 / 24,494 with spares
     - 5,955 s + 842 s + 1,132 s + 956 s + 481 s + 478 s
     - release_1_7.rst

   * - 2026-12-24
     - both
     - release 1.8 first routed run, the flag folded into the RTL (5bc1ec8): partition DEF equal to release 1.6's, top hold buffers 522 against 482, counted by cause with make hold-causes
     - +0.532 (top)
     - 0
     - +0.091 (top)
     - not read
     - 0
     - 7,694,852 um2 die
     - 24,740 with spares
     - not timed
     - hold_buffers_1_8.rst

   * - 2026-12-24
     - top
     - release 1.8 hold attempt 1: sg13g2_dlygate4sd3_1 on the scan leg of u_scan_mux_sys and sg13g2_dlygate4sd2_1 on u_scan_mux_samp, from the tree on; hold buffers 333, scan port skew 0.284 ns slow, sign-off slack 75 of 75 and clocks 21 of 21; kept
     - +0.547
     - 0
     - +0.052
     - not read
     - 0
     - 7,694,852 um2 die
     - 24,551 with spares
     - not timed
     - hold_buffers_1_8.rst

   * - 2026-12-24
     - top
     - release 1.8 hold attempt 2: sg13g2_dlygate4sd3_1 on both scan legs; clk_samp transfer chains gone but hold buffers 375, more into the SRAMs in full_rate; not kept
     - +0.521
     - 0
     - +0.083
     - not read
     - 0
     - 7,694,852 um2 die
     - 24,596 with spares
     - not timed
     - hold_buffers_1_8.rst

   * - 2026-12-24
     - both
     - release 1.8: make signoff from a clean checkout of c0c337a (SIGNOFF PASS for the partition and the top, own checks 19 of 19, hold buffers 256 and 333, slew ECO of 2 nets), sign-off --release on both, and the hand-off views with their checks
     - +0.699 / +0.497
     - 0
     - +0.062 / +0.066
     - not read
     - 0
     - 1,212,146 / 7,694,852 um2 die
     - 28,349 / 24,553 with spares
     - 3,211 s + 973 s + 800 s + 672 s
     - release_1_8.rst

   * - 2026-12-24
     - both
     - 40-lane testbench: at 32 lanes every run's lines and every mutant verdict equal release 1.8's bench; at 40 lanes the full searches take 26 and 13 passes
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not measured
     - not counted
     - not timed
     - bench_lanes_1_9.rst

   * - 2026-12-24
     - both (40 lanes)
     - first layouts of acq_corr_l40 and burwell_acq_l40 (top runs T1 to T4), then a fresh 8-thread build of both signed off (SIGNOFF PASS at both levels, hold buffers 306 and 412)
     - +0.792 / +0.505
     - 0
     - +0.056 / +0.049
     - 0 at the end of T3 and T4
     - 0
     - 1,334,918 / 8,315,664 um2 die
     - 32,117 / 24,846 placed
     - not timed
     - derivative_layout_1_9.rst

   * - 2026-12-25
     - both tops (32 and 40 lanes)
     - stream-port reset mend in the top's RTL, both tops laid out again, then a fresh 8-thread build of all four levels signed off
     - +0.516 / +0.000 (a lockup latch; +0.605 between flip-flops)
     - 0
     - +0.074 / +0.058
     - 0 / 0 (3 and 1 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 7,694,852 / 8,315,664 um2 die
     - 24,335 / 25,795 placed
     - 2 to 5 min a top layout
     - stream_resets.rst

   * - 2026-12-26
     - burwell_acq_l40
     - clock tree built without the data paths and scan-leg delays from its own trees, then a fresh 8-thread build of all four levels signed off
     - +0.320
     - 0
     - +0.084
     - 1 track on 1 gcell edge after global route, with free tracks
     - 0
     - 8,315,664 um2 die
     - 25,103 placed
     - 2 to 5 min a top layout, 30 s a tree step
     - derivative_clock_tree.rst
