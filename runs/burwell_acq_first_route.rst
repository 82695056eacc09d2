First routed top
================

The top was routed on 2026-12-22 with the routed partition's LEF, GDS and
timing views (``make final-burwell_acq``), and both levels were then timed by
sign-off alone (``signoff run ... --only slack,electrical``). Sign-off found
three faults that the flow's own reports had not shown. Each fix was made in
the flow, and both levels were rebuilt from the stage that it changed.

SRAM read data at the top
-------------------------

::

  fail capacitance/full_rate/slow_1p08V_125C: 55 pins over; worst
  u_sample_store.u_bank2.u_macro/A_DOUT[8] 117.4 fF (at most 64)

Each SRAM's read registers are kept in a strip along its pin edge, but the
placer ordered them by their loads, not by their pins: ``A_DOUT[8]`` of
``u_bank2`` leaves the SRAM at x = 141 um and its register stood at
x = 794 um, 733 um of wire away. Before legalizing, the registers of each
SRAM now take the places that the placer found, in the order of their pins
(``flow/common/sram_order.tcl``). The same wire is now 41 um, the longest of
the bits sampled in three SRAMs is 173 um, and ``electrical`` passes at both
levels.

Scan shift
----------

::

  fail hold/scan_shift/slow_1p08V_125C: -0.97308 ns (at least 0),
  u_packet_port.u_cfg_fifo.write_request$_DFFE_PP0P_/Q to
  u_packet_port.u_cfg_fifo.u_request_sync.stages[0]$_DFF_PP0_/D; 111 of 9172 endpoints miss
  fail output_hold/scan_shift/slow_1p08V_125C: -0.26701 ns, res_data[23]; 10 of 85 endpoints miss

In shift mode ``scan_clk`` reaches every domain through the test muxes, so
the trees that lie apart in the functional modes launch and capture against
one another: the clk_sys registers were clocked at 2.12 ns and the clk_core
synchronizers at 3.76 ns. The flow repaired the functional mode alone. After
the tree and at global routing it now reads the shift SDC into a mode of its
own, with a scene at each corner, and the repair covers all four scenes
(``flow/common/modes.tcl``). The shift mode's scenes are made before its SDC
is read, because the port budgets count from the mean register arrival,
which the SDC can only find in a scene. Without that the output budgets were
timed from the ideal edge and ``res_data`` kept 9 misses (-0.137 ns).

SRAM write data after routing
-----------------------------

::

  fail hold/full_rate/fast_1p32V_m40C: -0.014848 ns (at least 0),
  u_sample_store.bank_write_data[14]$_DFFE_PP0P_/Q to u_sample_store.u_bank0.u_macro/A_DIN[14]

The repair at global routing left this path 0.10 ns of hold, the flow's own
extraction after routing 0.019 ns, and sign-off's fast corner less. The flow
now repairs setup and hold once more on extracted parasitics after detailed
routing, in both modes, with a hold margin of 0.05 ns, and routes the
changed nets again. That took 141 hold buffers and 11 s at the top and
changed nothing at the partition.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - setup, slow (ns)
     - hold, fast (ns)
     - sign-off setup / hold (ns)
     - sign-off misses
   * - first route
     - acq_corr
     - +0.675
     - +0.069
     - +0.624 / +0.070
     - none
   * - first route
     - burwell_acq
     - +0.540
     - +0.053
     - +0.534 / -0.973
     - 121 hold in scan_shift, 55 A_DOUT loads
   * - read registers in pin order, shift mode repaired
     - burwell_acq
     - +0.882
     - +0.068
     - +0.791 / -0.137
     - 9 output hold in scan_shift
   * - shift scenes before the shift SDC
     - acq_corr
     - +0.806
     - +0.058
     - +0.785 / +0.014
     - none
   * - shift scenes before the shift SDC
     - burwell_acq
     - +0.807
     - +0.019
     - +0.794 / -0.015
     - 1 hold into an SRAM
   * - repair after detailed routing
     - burwell_acq
     - +0.807
     - +0.100
     - +0.794 / +0.083
     - none

Setup is read by the flow after extraction at the slow corner, and hold at
the fast corner in the functional mode. Both levels routed with no marker
from the router's checker and no antenna fault.

Clocks in the routed top
------------------------

Arrivals at the slow corner, midway between early and late, from the
``clk_fast`` pin through both muxes:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - min (ns)
     - mean (ns)
     - max (ns)
   * - top registers
     - 3,543
     - 2.974
     - 3.083
     - 3.193
   * - top SRAM clock pins
     - 6
     - 3.097
     - 3.130
     - 3.156
   * - partition registers (pin plus the partition's own arrival)
     - 4 x 4,453
     - 3.003
     - 3.085
     - 3.141

Skew over the top and the partitions is 0.22 ns, 0.22 ns at the top and
0.12 ns inside the partition. Each SRAM's clock pin is within 0.03 ns of the
mean of its read registers. ``clk_samp`` reaches the sample registers after
0.88 ns and ``clk_sys`` the stream registers after 1.87 ns.

Not checked
-----------

No whole sign-off run was made, so DRC, LVS, antennas in the GDS, power, IR
drop, the crossings and the gate-level simulation of the final netlists are
not judged yet. Timing at the top uses the partition's Liberty views, not
flat timing.
