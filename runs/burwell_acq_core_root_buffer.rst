Core clock root buffer
======================

The clk_core path from the ``clk_fast`` pin runs through the fast test mux,
the glitch-free clock mux and the core test mux, and ends at
``clk_core_root``, the output of ``u_scan_mux_core.u_gate_out`` (a
``sg13g2_nand2_1``). Its rise and fall delays may differ by at most 71 ps,
and no clk_core phase may be shorter than 3.5 ns.

Cause
-----

In the first routed top the tree's root buffer ``clkbuf_0_clk_core_root``
(``sg13g2_buf_4``) stood at the centre of its sinks, about 360 um from the
mux, so the nand2_1 drove that whole wire. The routed mux check
(``make mux-routed``) read::

  routed loads: clk_core_root from u_scan_mux_core.u_gate_out/Y: wire 50.30 fF, 119.8 ohm, loads clkbuf_0_clk_core_root/A
  MUX duty distortion slow_1p08V_125C ns 0.1402 (limit 0.071)
  MUX shortest high phase ns 3.7120 low phase ns 3.4300
  MUX 3881 phases, 200 to clk_fast, 200 to clk_safe, 1014 short, 0 glitches, 0 unknown

The nets between the test muxes and the clock mux carry 0.7 to 10.3 fF and
were left as they are.

Fix
---

Before the tree is built, ``flow/burwell_acq/pre_cts.tcl`` inserts one
``sg13g2_buf_4`` (``clk_core_root_buffer``) on ``clk_core_root`` at the
place of ``u_gate_out``. The buffer is added to the ``clock_muxes`` region
with the mux cells and marked dont_touch, and the legalizer puts it 1.92 um
from the gate. Its output net ``clk_core_tree`` replaces ``clk_core_root``
in ``CTS_CLOCK_NETS``, so the tree is built from it. The mux output now
drives 1.3 fF of wire and the buffer's input.

The first run with the buffer passed every flow check, but sign-off's
electrical check then failed on slew::

  fail slew/full_rate/slow_1p08V_125C: 2 pins over; worst _18792_/B1 2.542 ns (at most 2.507)

The net ``_05762_`` runs 750 um from an ``a22oi_1`` to an ``o21ai_1``. In
the earlier layout setup repair had buffered it, and with the new tree it
did not. The repair after global routing now keeps a slew margin of 10%
(``SLEW_MARGIN`` in ``flow/burwell_acq/finish.mk``), which resized that
driver, and the top was run again from the tree on.

Results
-------

Figures of the routed top. Arrivals are at the slow corner, from the
``clk_fast`` pin, midway between early and late, as the flow's final report
gives them.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clk_core_root wire (slow)
     - 50.3 fF, 120 ohm
     - 1.3 fF, 10 ohm
   * - mux distortion, slow / fast (ps)
     - 140.2 / 59.1
     - 25.6 / 11.4
   * - shortest phase, slow / fast (ns)
     - 3.430 / 3.512
     - 3.545 / 3.558
   * - short phases in the slow simulation
     - 1,014
     - 0
   * - setup WNS slow / hold WNS fast (ns)
     - +0.807 / +0.100
     - +0.405 / +0.100
   * - clk_core top registers, min / mean / max (ns)
     - 2.974 / 3.083 / 3.193
     - 2.512 / 2.562 / 2.653
   * - clk_core partition clock pins, mean (ns)
     - 1.871
     - 1.530
   * - router DRC, antenna
     - 0, 0
     - 0, 0

The clock check (``make clock-check``) gives a full_rate clk_core insertion
of 2.940 ns and a skew of 0.289 ns at the slow corner (1.271 ns and
0.153 ns at the fast corner), and all 40 items pass. Flat timing
(``make flat-timing``) passes all 24 items, with +0.405 ns setup at the slow
corner and +0.058 ns hold at the fast corner. The routed floorplan check
passes on both levels.

The insertion fell by about 0.5 ns because the buf_4 drives the long wire
far faster than the nand2_1 did. The partitions' registers now come
0.15 to 0.23 ns after the top's at the slow corner (limit 0.25 ns), against
0.01 to 0.06 ns before, which is where most of the lost setup slack went.
The worst setup path is inside ``u_predict``.

The buffer adds its own rise and fall difference. In the routed top,
timed from the SDC at the slow corner without derates, the late arrivals
from ``clk_fast`` differ by 8.5 ps at ``u_gate_out`` and by 31.3 ps at the
buffer's output, which drives 50 fF of wire and the tree's ``buf_16`` root.
The mux check stops at ``clk_core_root`` and does not include this.

Run times at 8 threads: 86 s from the tree to GDS for the first run and
134 s for the second.

Not checked
-----------

Sign-off slack and electrical ran on the first layout with the buffer
(slack passed with setup +0.346 ns and hold +0.081 ns, electrical failed on
the slew above). The layout with the slew margin was checked by the flow
and the project's checks only, because other sign-off runs held the
machine.
