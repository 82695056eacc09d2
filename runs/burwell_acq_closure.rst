Top closure: scan port skew, slew and setup
===========================================

The first whole sign-off of the top (layout of commit 2ff8726) failed the
scan_shift port skew of ``scan_clk``. Moving the clock mux's stages out of
the chain head fixed it, but the new placement then broke two electrical
limits and setup at sign-off while the flow's own reports passed. Each
layout below was judged with ``signoff run signoff/burwell_acq.toml --only
...`` on its own output folder, with the flow at 8 threads.

Scan port skew
--------------

::

  fail port_skew/scan_shift/slow_1p08V_125C/scan_clk: 1.821 ns (at most 1.2)

The mux's falling-edge stages (``u_clock_mux.fast_stage1`` and on) headed
the first chain, so ``scan_in[0]`` was taken by a register clocked from the
``clk_fast`` root at 1.106 ns, ahead of the core tree's mean of 2.927 ns.
The stitch (``flow/common/scan_stitch.tcl``) now puts the group, the mux
stages and then the sequencer's safe enable synchronizer, after the core
flop nearest to it, never first in a chain and never inside a synchronizer.
It landed in chain 4 after ``u_sequencer.u_fast_sync.stages[1]``. A
rising-edge flop feeds the first falling-edge stage, and the last stage of
the group (a core synchronizer) feeds a rising-edge flop, so each crossing
has half a ``scan_clk`` period both ways and the falling-edge stages act as
their own lockup stage. The functional SDC bounds the new scan input
(``fast_stage1/SCD`` from ``clk_core``) as it does the other two, since
``scan_en`` is held at 0 in those modes and the scan input never reaches Q.

::

  port_skew/scan_shift/slow_1p08V_125C/scan_clk 0.62911 ns (at most 1.2),
  u_packet_port.strobe_toggle$_DFFE_PP0P_/CLK at 2.311, mean 2.94

Lockup latch
------------

The whole ``make signoff`` at commit 3436b3b gave SIGNOFF PASS at the
partition and failed only ``record`` at the top, but ``make scan-shift``
failed on chain 4::

  trace: chain 4: 450 flops, 4 on the falling edge, ... expected shift 449: FAULT
  chain 4: measured 449, traced none: FAIL

Behind the rising-edge core flop, ``fast_stage1`` took its bit at the
falling edge of the same cycle, so it always copied its neighbour and the
chain shifted 449 cycles for 450 flops. The stitch now adds a latch
(``scan_lockup_0``, ``sg13g2_dlhq_1``) on ``fast_stage1``'s own clock pin
net, open while that pin is high. It closes as the core flop launches and
opens on the stage's capture edge, so the stage takes the core flop's
previous bit. Chain 4 now shifts 450 cycles and all 60 chains pass. The
scan trace and the floorplan check pass through the latch, and sign-off
lists it as an allowed latch and, in reduced_power, as a listed crossing
from the core flop.

The same layout carries the narrowed mux exceptions (see the constraints
document), which time the paths of one source as ordinary paths.

Slew and load on long nets
--------------------------

::

  fail slew/full_rate/slow_1p08V_125C: 2 pins over; worst _18714_/B1 2.77 ns (at most 2.507)
  fail capacitance/full_rate/slow_1p08V_125C: 1 pins over; worst
  u_sample_store.bank_write_data[44]$_DFFE_PP0P_/Q 317.2 fF (at most 300)

``_18713_`` (``sg13g2_a22oi_1``) drives 757 um to ``_18714_``. The repair
at global routing held it under 90% of the slew limit by its estimate, the
flow's extraction after routing read 188 fF and 2.46 ns, and sign-off's
extraction 2.77 ns. The top now repairs with a slew margin of 25% and a
load margin of 15% at global routing and after detailed routing.

Setup on a weak inverter pair
-----------------------------

::

  fail setup/full_rate/slow_1p08V_125C: -0.18876 ns (at least 0),
  u_sample_store.pair_count[0]$_DFFE_PP0P_/Q to u_sample_store.current_word[52]$_DFFE_PP0P_/D

The path crosses the band from ``u_bank4``'s side to the store's word
register, about 1,900 um. After the tree, repair moved two of its buffers
to the middle of the wire and shrank them to ``sg13g2_inv_1``. Each then
drove over 200 fF. The flow's extraction read 211 and 194 fF and +0.335 ns,
sign-off's 233 and 217 fF and -0.189 ns. A first attempt split every net
over 500 um (``repair_design -max_wire_length``): it added 1,476 buffers in
977 nets, all of the smallest size, and made the path worse (-0.279 ns),
so it was dropped. The top now repairs setup to a margin of 0.3 ns after
the tree, at global routing and after detailed routing, which sizes such
drivers up.

Figures
-------

.. list-table::
   :header-rows: 1

   * - layout
     - setup (ns)
     - hold (ns)
     - electrical
     - scan port skew (ns)
   * - 2ff8726, mux stages at the chain head
     - +0.461
     - +0.085
     - pass
     - 1.821
   * - mux stages inside chain 4
     - +0.595
     - +0.079
     - 3 pins over
     - 0.629
   * - slew margin 25%, load margin 15%
     - -0.189
     - +0.098
     - pass
     -
   * - nets over 500 um split (dropped)
     - -0.279
     - +0.074
     - pass
     -
   * - setup margin 0.3 ns (commit 42b6902)
     - +0.735
     - +0.082
     - pass
     - 0.629
   * - lockup latch, narrowed mux exceptions (commit 4126296)
     - +0.741
     - +0.087
     - pass
     - pass

Setup is read at the slow corner and hold at the worst corner, by sign-off.
The partition's layout did not change in these runs, and its hold stays at
its own sign-off figure (+0.014 ns).

The clock mux test with the routed load (``make mux-routed``) gave 3.545 ns
shortest phase and 25.6 ps duty distortion at 2ff8726, 3.535 ns and
36.9 ps on the first layout with the group inside chain 4, and 3.512 ns and
58.1 ps at 4126296, where the wire on the nets out of the two source test
muxes grew to 19.9 and 15.8 fF. Both stay within the 3.5 ns and 71 ps
limits, with 12 ps of phase in hand at the slow corner.
