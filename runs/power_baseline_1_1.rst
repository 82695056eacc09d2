Power by register group, release 1.1
====================================

This record splits the power of the release 1.1 sign-off run (commit
8f0196e, make signoff from a clean clone) by register group at both levels.
It is the baseline against which the clock gates of release 1.2 are
measured. The run draws 198.35 mW on the locked workload at the typical
corner (typ_1p20V_25C) in the full_rate mode. The top's own cells draw
33.33 mW and each of the four ``acq_corr`` copies 41.25 mW.

The power check runs the workload with ``+full_rate_only`` and counts its
activity from 66.18 to 294.20 us of that run, which is 228.02 us or about
31,900 cycles of clk_core at 140 MHz. The window holds the full_rate
searches of one and two passes. The power check of both levels notes it in
release 1.1's ``make signoff`` and in its ``--release`` run, and the
workload of the ``--release`` run printed it::

  note: activity is counted from 66184.1 to 294204 ns of the run's 299204
  FIGURE power_from_ns 66184.1
  FIGURE power_to_ns 294204.1

Release 1.2's two runs note the same window at both levels, and the
workload of its ``--release`` run printed the same lines and the same two
result packets, so the power of both releases is taken over the same two
searches. The plain workload run of the bench check holds these searches at
592.30 to 820.32 us, after its reduced_power searches. Its
bench_power_from_ns and bench_power_to_ns figures are therefore not the
power window.

Method
------

``scripts/power_groups.py`` reads the sign-off's per-instance power
(``power/instances.tsv``), the pin activity that the power was computed with
(``activity/activity.tcl``), the routed netlist and the sign-off report of
one level, together with the group table ``scripts/power_groups.toml``. You
run it for each level as follows, where ``BUILD`` is the build folder of the
run::

  python3 scripts/power_groups.py --groups scripts/power_groups.toml \
    --instances BUILD/signoff/acq_corr/power/instances.tsv \
    --activity BUILD/signoff/acq_corr/activity/activity.tcl \
    --netlist BUILD/acq_corr/orfs/results/ihp-sg13g2/acq_corr/base/6_final.v \
    --report BUILD/signoff/acq_corr/report.json --out acq_corr.rst

  python3 scripts/power_groups.py --groups scripts/power_groups.toml \
    --instances BUILD/signoff/burwell_acq/power/instances.tsv \
    --activity BUILD/signoff/burwell_acq/activity/activity.tcl \
    --netlist BUILD/burwell_acq/orfs/results/ihp-sg13g2/burwell_acq/base/6_final.v \
    --report BUILD/signoff/burwell_acq/report.json \
    --block acq_corr=BUILD/signoff/acq_corr/report.json --out burwell_acq.rst

Each register goes to the first group whose pattern matches its instance
name, and a register that matches no group stops the script. The clock pin
column is the registers' internal power and the data column their switching
and leakage power. The clock tree is traced in the netlist from every
register clock pin back to the level's inputs. A tree cell whose clock pins
below all belong to one group is that group's own tree, a cell that feeds
several groups is shared tree, and a clock gate goes with the group that
it gates. The second table of each level spreads every shared cell over the
clock pins below it. That share is an estimate and is not added to the
totals. The hold fraction is the mean over a group's registers of
1 - (Q toggles per second) / (clock frequency), the clock frequency being
that of the register's clock root in the same window. It is therefore the
fraction of register-cycles in which D equals Q. The rows must add up to
the sign-off's power_mw within 0.5%, or the script fails.

The top's run printed::

  [   1.7 s] put 4201 registers in 21 groups
  [   1.8 s] traced 1365 clock tree cells drawing 9.512 mW
  [   1.9 s] clock root clk_core_root (driven by u_scan_mux_core.u_gate_out): 140.016 MHz, 3543 registers
  [   1.9 s] clock root clk_samp_root (driven by u_scan_mux_samp.u_gate_out): 40.920 MHz, 259 registers
  [   1.9 s] clock root clk_sys_root (driven by u_scan_mux_sys.u_gate_out): 50.000 MHz, 394 registers
  [   1.9 s] PASS burwell_acq: 198.347 mW against the sign-off's 198.347 mW

The other five registers at the top are the clock mux's four falling-edge
stages and the scan lockup latch, whose clock roots are the test mux
outputs of clk_fast (140.016 MHz) and clk_safe (61.380 MHz).

Partition
---------

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - clock gates
     - clock pin mW
     - data mW
     - own tree mW
     - other mW
     - total mW
     - share
     - hold fraction
   * - lane accumulators
     - 1216
     -
     - 6.534
     - 0.190
     - 0.049
     -
     - 6.774
     - 16.4 %
     - 0.9142
   * - lane shadow chain
     - 1216
     -
     - 7.498
     - 0.002
     - 0.040
     -
     - 7.540
     - 18.3 %
     - 0.9996
   * - detector pipeline
     - 934
     -
     - 5.620
     - 0.002
     - 1.366
     -
     - 6.988
     - 16.9 %
     - 0.9993
   * - detector peak and runner-up
     - 92
     -
     - 0.511
     - 0.000
     - 0.085
     -
     - 0.595
     - 1.4 %
     - 0.9999
   * - detector sweep and zone
     - 63
     -
     - 0.374
     - 0.000
     - 0.013
     -
     - 0.387
     - 0.9 %
     - 0.9980
   * - dump and SRAM write port
     - 155
     -
     - 0.929
     - 0.000
     - 0.033
     -
     - 0.963
     - 2.3 %
     - 0.9993
   * - SRAM read registers
     - 128
     -
     - 0.772
     - 0.000
     - 0.146
     -
     - 0.918
     - 2.2 %
     - 0.9997
   * - NCO phases and wipe-off
     - 464
     -
     - 3.410
     - 0.295
     - 0.583
     -
     - 4.288
     - 10.4 %
     - 0.7455
   * - code line and chip taps
     - 81
     -
     - 0.696
     - 0.080
     - 0.023
     -
     - 0.799
     - 1.9 %
     - 0.5237
   * - partition input registers
     - 78
     -
     - 0.495
     - 0.019
     - 0.058
     -
     - 0.573
     - 1.4 %
     - 0.9479
   * - pass bases and dump start
     - 26
     -
     - 0.153
     - 0.000
     - 0.003
     -
     - 0.156
     - 0.4 %
     - 1.0000
   * - shared clock tree
     -
     -
     -
     -
     - 7.871
     -
     - 7.871
     - 19.1 %
     -
   * - combinational, other
     -
     -
     -
     -
     -
     - 3.059
     - 3.059
     - 7.4 %
     -
   * - macros
     -
     -
     -
     -
     - 0.023
     - 0.321
     - 0.344
     - 0.8 %
     -
   * - total
     - 4453
     - 0
     - 26.991
     - 0.589
     - 10.293
     - 3.380
     - 41.253
     - 100.0 %
     -

The sign-off gives acq_corr 41.253 mW, and the rows add up to 41.253 mW (+0.000 %).
The traced clock tree draws 10.293 mW, and the sign-off's clock_power_mw is 10.293 mW.

.. list-table::
   :header-rows: 1

   * - group
     - own tree cells
     - own tree mW
     - shared tree by clock pins mW
     - clock pins and tree mW
   * - lane accumulators
     - 5
     - 0.049
     - 2.683
     - 9.266
   * - lane shadow chain
     - 4
     - 0.040
     - 2.677
     - 10.215
   * - detector pipeline
     - 140
     - 1.366
     - 0.802
     - 7.788
   * - detector peak and runner-up
     - 8
     - 0.085
     - 0.139
     - 0.735
   * - detector sweep and zone
     - 2
     - 0.013
     - 0.143
     - 0.530
   * - dump and SRAM write port
     - 4
     - 0.033
     - 0.319
     - 1.281
   * - SRAM read registers
     - 14
     - 0.146
     - 0.185
     - 1.102
   * - NCO phases and wipe-off
     - 58
     - 0.583
     - 0.519
     - 4.512
   * - code line and chip taps
     - 6
     - 0.023
     - 0.186
     - 0.905
   * - partition input registers
     - 7
     - 0.058
     - 0.157
     - 0.710
   * - pass bases and dump start
     - 1
     - 0.003
     - 0.061
     - 0.217
   * - shared clock tree
     - 724
     - 7.871
     - 0.000
     - 0.000
   * - macros
     - 6
     - 0.023
     - 0.000
     - 0.023
   * - total
     - 979
     - 10.293
     - 7.871
     - 37.285

Top
---

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - clock gates
     - clock pin mW
     - data mW
     - own tree mW
     - other mW
     - total mW
     - share
     - hold fraction
   * - configuration
     - 605
     -
     - 3.641
     - 0.000
     - 0.519
     -
     - 4.161
     - 2.1 %
     - 1.0000
   * - prediction
     - 680
     -
     - 4.108
     - 0.000
     - 0.605
     -
     - 4.713
     - 2.4 %
     - 1.0000
   * - decision inputs and pick trees
     - 646
     -
     - 3.596
     - 0.001
     - 0.847
     -
     - 4.444
     - 2.2 %
     - 0.9999
   * - decision sequence and result packer
     - 223
     -
     - 1.279
     - 0.000
     - 0.200
     -
     - 1.479
     - 0.7 %
     - 0.9999
   * - packet FIFO storage
     - 528
     -
     - 2.098
     - 0.000
     - 0.520
     -
     - 2.619
     - 1.3 %
     - 1.0000
   * - packet FIFO pointers and synchronizers
     - 104
     -
     - 0.389
     - 0.000
     - 0.063
     -
     - 0.452
     - 0.2 %
     - 0.9999
   * - packet port pins and link
     - 78
     -
     - 0.176
     - 0.000
     - 0.036
     -
     - 0.212
     - 0.1 %
     - 0.9998
   * - code generator
     - 236
     -
     - 1.232
     - 0.017
     - 0.283
     -
     - 1.531
     - 0.8 %
     - 0.9854
   * - broadcast registers
     - 173
     -
     - 1.066
     - 0.033
     - 0.035
     -
     - 1.134
     - 0.6 %
     - 0.9765
   * - sample pin registers
     - 8
     -
     - 0.014
     - 0.000
     - 0.007
     -
     - 0.021
     - 0.0 %
     - 1.0000
   * - half-band delay line
     - 78
     -
     - 0.137
     - 0.000
     - 0.011
     -
     - 0.148
     - 0.1 %
     - 1.0000
   * - strobe receiver
     - 10
     -
     - 0.018
     - 0.000
     -
     -
     - 0.018
     - 0.0 %
     - 1.0000
   * - capture counter
     - 17
     -
     - 0.030
     - 0.000
     - 0.002
     -
     - 0.032
     - 0.0 %
     - 1.0000
   * - sample packer
     - 77
     -
     - 0.135
     - 0.000
     - 0.012
     -
     - 0.147
     - 0.1 %
     - 1.0000
   * - word transfer, clk_samp side
     - 67
     -
     - 0.118
     - 0.000
     - 0.007
     -
     - 0.125
     - 0.1 %
     - 1.0000
   * - word register, clk_core side
     - 70
     -
     - 0.421
     - 0.000
     - 0.124
     -
     - 0.545
     - 0.3 %
     - 1.0000
   * - sample store SRAM port
     - 78
     -
     - 0.460
     - 0.004
     - 0.078
     -
     - 0.542
     - 0.3 %
     - 0.9938
   * - sample store read registers
     - 320
     -
     - 1.782
     - 0.028
     - 0.654
     -
     - 2.463
     - 1.2 %
     - 0.9888
   * - sample unpacker
     - 94
     -
     - 0.678
     - 0.080
     - 0.074
     -
     - 0.832
     - 0.4 %
     - 0.7455
   * - clock muxes and synchronizers
     - 15
     -
     - 0.065
     - 0.000
     - 0.016
     -
     - 0.081
     - 0.0 %
     - 1.0000
   * - sequencer
     - 94
     -
     - 0.558
     - 0.005
     - 0.018
     -
     - 0.581
     - 0.3 %
     - 0.9795
   * - shared clock tree
     -
     -
     -
     -
     - 5.286
     -
     - 5.286
     - 2.7 %
     -
   * - combinational, other
     -
     -
     -
     -
     -
     - 0.444
     - 0.444
     - 0.2 %
     -
   * - macros
     -
     -
     -
     -
     - 0.116
     - 166.221
     - 166.337
     - 83.9 %
     -
   * - total
     - 4201
     - 0
     - 22.001
     - 0.169
     - 9.512
     - 166.665
     - 198.347
     - 100.0 %
     -

The sign-off gives burwell_acq 198.347 mW, and the rows add up to 198.347 mW (-0.000 %). The macros row holds 4 x acq_corr at 41.253 mW each.
The traced clock tree draws 9.512 mW, and the sign-off's clock_power_mw is 9.501 mW.

.. list-table::
   :header-rows: 1

   * - group
     - own tree cells
     - own tree mW
     - shared tree by clock pins mW
     - clock pins and tree mW
   * - configuration
     - 88
     - 0.519
     - 0.876
     - 5.036
   * - prediction
     - 101
     - 0.605
     - 0.933
     - 5.646
   * - decision inputs and pick trees
     - 136
     - 0.847
     - 0.587
     - 5.030
   * - decision sequence and result packer
     - 34
     - 0.200
     - 0.306
     - 1.785
   * - packet FIFO storage
     - 93
     - 0.520
     - 0.456
     - 3.074
   * - packet FIFO pointers and synchronizers
     - 13
     - 0.063
     - 0.137
     - 0.589
   * - packet port pins and link
     - 10
     - 0.036
     - 0.094
     - 0.306
   * - code generator
     - 43
     - 0.283
     - 0.319
     - 1.833
   * - broadcast registers
     - 6
     - 0.035
     - 0.354
     - 1.455
   * - sample pin registers
     - 1
     - 0.007
     - 0.007
     - 0.028
   * - half-band delay line
     - 4
     - 0.011
     - 0.043
     - 0.192
   * - strobe receiver
     -
     -
     - 0.011
     - 0.029
   * - capture counter
     - 1
     - 0.002
     - 0.013
     - 0.045
   * - sample packer
     - 5
     - 0.012
     - 0.043
     - 0.190
   * - word transfer, clk_samp side
     - 3
     - 0.007
     - 0.037
     - 0.161
   * - word register, clk_core side
     - 18
     - 0.124
     - 0.068
     - 0.613
   * - sample store SRAM port
     - 13
     - 0.078
     - 0.097
     - 0.635
   * - sample store read registers
     - 85
     - 0.654
     - 0.454
     - 2.889
   * - sample unpacker
     - 13
     - 0.074
     - 0.212
     - 0.964
   * - clock muxes and synchronizers
     - 8
     - 0.016
     - 0.035
     - 0.116
   * - sequencer
     - 3
     - 0.018
     - 0.194
     - 0.770
   * - shared clock tree
     - 669
     - 5.286
     - 0.000
     - 0.000
   * - macros
     - 18
     - 0.116
     - 0.010
     - 0.127
   * - total
     - 1365
     - 9.512
     - 5.286
     - 31.513

Chip
----

The chip draws 33.333 + 4 x 41.253 = 198.347 mW, which is the top's
power_mw. The table gives the largest groups of the chip, each with its
clock pins, data, own tree and its share of the shared tree. Four partition
groups hold 129.1 mW, or 65% of the chip.

.. list-table::
   :header-rows: 1

   * - group
     - level
     - registers
     - mW a copy
     - chip mW
     - share of chip
     - hold fraction
   * - lane shadow chain
     - acq_corr
     - 1,216
     - 10.217
     - 40.868
     - 20.6%
     - 0.9996
   * - lane accumulators
     - acq_corr
     - 1,216
     - 9.456
     - 37.825
     - 19.1%
     - 0.9142
   * - detector pipeline
     - acq_corr
     - 934
     - 7.790
     - 31.161
     - 15.7%
     - 0.9993
   * - NCO phases and wipe-off
     - acq_corr
     - 464
     - 4.806
     - 19.225
     - 9.7%
     - 0.7455
   * - combinational, other
     - acq_corr
     -
     - 3.059
     - 12.235
     - 6.2%
     -
   * - other partition groups
     - acq_corr
     - 623
     - 5.581
     - 22.323
     - 11.3%
     -
   * - partition SRAMs and their own tree
     - acq_corr
     -
     - 0.344
     - 1.376
     - 0.7%
     -
   * - top register groups
     - burwell_acq
     - 4,201
     - 31.555
     - 31.555
     - 15.9%
     - 0.9765 to 1.0000 (sample unpacker 0.7455)
   * - top SRAMs, their own tree, and other cells
     - burwell_acq
     -
     - 1.778
     - 1.778
     - 0.9%
     -
   * - total
     -
     -
     -
     - 198.347
     - 100.0%
     -

Where the power is
------------------

Almost all of the register power is clock power. In a partition the data
column holds 0.59 of the registers' 27.58 mW, and at the top 0.17 of
22.17 mW. A fit of each flop's internal power against its Q toggle rate
puts about 38 fJ on each Q transition, so about 1.4 mW of a partition's
clock pin column (5%) and 0.2 mW of the top's follow the data, mostly in the
accumulators, the NCO and the code line. The rest is drawn by the clock
edge alone.

The lane shadow chain is the largest group of the chip. It shifts in every
cycle, but it shifts the zeros that enter at its tail, so its Q changes in
only 0.04% of its register-cycles. Its 1,216 clock pins draw 7.50 mW a copy
and, with their share of the tree, 10.2 mW. The detector pipeline (7.8 mW a
copy, hold fraction 0.9993), the detector's result and sweep registers, the
dump and the SRAM read registers hold in the same way. Together with the
shadow chain they carry 21.65 mW a copy of clock pins and tree, against the
10.25 mW a copy that the target of 31 mW needs.

The accumulators hold in 91% of their register-cycles, because the upper
bits of a sum change rarely. Their group is active whenever samples arrive
(``samp_valid`` is high in 96.1% of the window), so a group gate can stop
them only in the remaining 3.9%. The NCO (hold fraction 0.746) and the code
line (0.524) are the active groups of the partition.

At the top every group but the sample unpacker holds in more than 97.6% of
its register-cycles. Prediction, configuration and the decision's pick
trees draw about 5 mW each, the packet FIFO storage 3.1 mW and the sample
store's read registers 2.9 mW. In the broadcast only the sample and code
registers (9 of 173) change in most cycles, and the 154 copies of the
search settings hold. The workload preloads the store by playback, so no
sample or slot strobe arrives in the window. The clk_samp groups see
their 40.92 MHz clock, hold in every cycle, and draw 0.64 mW.

The clock tree is mostly shared. In a partition 724 of the 979 tree cells
(7.87 of 10.29 mW) feed registers of more than one group, because the
leaves are clustered by place. Only the detector pipeline (1.37 mW) and the
NCO (0.58 mW) have much tree of their own. A gate that is placed low in the
tree therefore saves its registers' clock pins and their leaf nets, while
the shared branches above keep running.

Corrections to the planned groups
---------------------------------

The table of register groups in "Burwell-ACQ architecture", section
"Release 1.2: clock gating for power", differs from the netlist in these
rows.

.. list-table::
   :header-rows: 1

   * - plan's group
     - plan's flops
     - measured flops
     - measured
   * - detector pipeline (product, square, magnitude, pair, best)
     - about 900
     - 934
     - holds 0.9993. A further 92 flops are the peak and runner-up results
       and 63 the sweep, zone and read tags.
   * - dump slots, SRAM write data and address
     - about 300
     - 155
     - holds 0.9993. The 128 SRAM read registers of ``acq_sram`` are a group
       of their own (0.9997).
   * - NCO phases, code line, chip taps
     - about 200
     - 545
     - 464 in the four NCOs (increment, two phases, pair sums and flags)
       and 81 in the code line.
   * - partition input registers
     - about 80
     - 78
     - plus 26 pass base, end base and dump start registers, which hold in
       every cycle of the window.
   * - top: configuration, prediction, decision, result packer
     - about 1,500
     - 2,864
     - configuration 605, prediction 680, decision 869 and the packet port
       710 (528 of them the two FIFOs' storage). All hold in at least
       99.98% of their register-cycles.
   * - top: code generator, broadcast
     - about 300
     - 409
     - code generator 236 (0.985), broadcast 173 (0.977). The plan has them
       active in every cycle of a pass, but the 154 search settings of the
       broadcast and the code RAM's 64 write data registers hold.
   * - top: clk_samp groups
     - about 260
     - 257
     - pins 8, half-band delay line 78, strobe receiver 10, capture counter
       17, packer 77 and transfer register 67. The clk_samp reset
       synchronizer (2) is counted with the clock muxes and synchronizers,
       and the word register (70) is in clk_core.
   * - not in the plan
     -
     - 671
     - the sample store (SRAM port 78, read registers 320, unpacker 94),
       the sequencer (94), the clock muxes and synchronizers (15), and the
       word register (70)

The lane rows have the planned 1,216 flops each. The shadow chain, which the
plan lists as shifting every cycle, changes state only in the load and the
unload, so it holds in more register-cycles than any other large group and
is the chip's largest group. The groups that hold most are the shadow chain,
the detector's registers, the dump and the SRAM read registers in each
partition. At the top every register holds in most cycles except those of
the sample unpacker, the broadcast's samples and code chip, and the code
generator's chip index and chip.

Not attributed
--------------

- Combinational cells (3.06 mW a partition, 0.44 mW at the top) are not
  split by group.
- The shared clock tree (7.87 mW a partition, 5.29 mW at the top) is spread
  over groups by clock pin count only, which takes no account of wire or
  buffer size.
- The clock pin column holds the internal energy of Q transitions (about
  1.4 mW a partition), which is estimated above and not split out.
- The top traces 35 more tree cells than the sign-off's clock group, which
  the sign-off counts as combinational. They are the scan clock's input
  buffers, the scan mode buffers and inverters, the test muxes' scan gates
  and the clock mux's clk_safe gate, which carry no clock in full_rate.
  They draw 0.011 mW, so the traced tree is 9.512 mW against the sign-off's
  clock_power_mw of 9.501 mW. At the partition the two agree at 10.293 mW.
- Each partition copy counts with the 41.253 mW of the partition's own run,
  as the sign-off does, not with the top's activity at its pins.

The script's test (``tests/test_power_groups.py`` on the files in
``tests/power``) passes on the good set and refuses a cut instance list, a
cut activity file, a group table that leaves a register out, a report whose
power_mw is 2% off, and a missing netlist. With the 0.5% limit loosened to
100%, its check of the off report failed as it must.
