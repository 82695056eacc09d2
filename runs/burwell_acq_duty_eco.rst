Clock mux duty-cycle ECO
========================

Release 1.0 left the chip 12 ps of clk_fast's duty-cycle budget: ``make
mux-routed`` at 4126296 gave 58.1 ps of distortion on the way from the
clk_fast pin to the clk_core root, against 71 ps allowed before a phase
falls below 3.5 ns. This ECO works on the routed top that the flow builds
(``5_route.odb``), as the stage ``5_4_eco`` between detailed routing and the
final reports (``flow/burwell_acq/eco.tcl``). Every figure below comes from
``make final-burwell_acq``, ``make mux-routed`` and the sign-off checks on
the layout of commit 02520b4, which release 1.1 rebuilt unchanged
(`Release 1.1`_).

Cause
-----

The ECO stage first writes each stage's rise and fall delay from its
extraction, at the slow corner, with the SDC's driving cell at the pin and
no derating. A row's delay runs from the previous stage's output, so it
holds the wire into the stage. For the pin's rising edge the outputs fall,
rise, fall and so on, and the distortion is the sum of the ``diff`` column
with alternating signs, starting negative.

::

  before
  source   stage                        cell             wire um  rise ps  fall ps  diff ps
  clk_fast pin wire 965.6 um, in the first stage's delay with the SDC's driving cell
  clk_fast u_scan_mux_fast.u_gate_func  sg13g2_nand2_1       9.9    274.7    330.2     55.5
  clk_fast u_scan_mux_fast.u_gate_out   sg13g2_nand2_1      83.1    182.7    238.1     55.4
  clk_fast u_clock_mux.u_gate_fast      sg13g2_nand2_1       2.7    105.7    110.4      4.7
  clk_fast u_clock_mux.u_gate_out       sg13g2_nand2_1      19.0     73.7     95.9     22.3
  clk_fast u_scan_mux_core.u_gate_func  sg13g2_nand2_1       6.3     64.4     76.0     11.6
  clk_fast u_scan_mux_core.u_gate_out   sg13g2_nand2_1       4.6     63.6     79.2     15.5
  clk_fast clk_core_root_buffer         sg13g2_buf_4        58.0    156.8    141.5    -15.3
  clk_fast duty distortion at clk_core_root_buffer/X 6.1 ps

Three things make rise and fall differ.

- A NAND2's fall, through two series transistors, is slower than its rise
  at equal load. Stages that pair up cancel this, each pair's second stage
  undoing the first.
- ``u_scan_mux_fast.u_gate_out`` drove 83 um of wire and four gates (24 fF),
  far more than its partner ``u_gate_func`` (4 fF), so its fall was 55 ps
  slower than its rise. The stitched scan chains had pulled the test mux
  38 um below the clock mux that it feeds.
- The clk_fast pin is on the south edge and the mux in the band 966 um
  above it. That wire (142 fF, 439 ohm) gives ``u_gate_func`` a 0.25 ns edge,
  which slows its own fall by the same 55 ps. At the SDC's drive the first
  pair therefore cancelled by chance. The routed mux test left this wire
  out, drove the first gate with a sharp edge and so read 58.1 ps where the
  layout had 20.4 ps at the root buffer's input.

The second pair (``u_clock_mux``, +17.6 ps) comes from the 19 um wire of
``u_clock_mux.u_gate_out``, and the root buffer's faster fall takes 15 ps
back. The clk_safe path (-10.5 ps) has the same form.

The routed mux test now loads the pin nets too, lumped at the pin's driving
cell, and checks that each gate's routed cell is the one in its netlist
(commit 45ddc31). Since the first pair depends on the pin's edge, the test
also prints the distortion with the pin driven by ``sg13g2_buf_1`` and
``sg13g2_buf_16``.

Change
------

The stage moves the three gates of ``u_scan_mux_fast`` to the mean place of
their output's four loads, inside the clock mux region, onto rows where only
fill lies and where no other net has Metal1 or Metal2. It takes the wires off
the seven nets of the moved gates, holds the wires of the other 24,388 nets
fixed, and routes the seven again. The router finished with no violation
and one antenna jumper. The clk_safe test mux was tried the same way in a
scratch run: its path went from -10.5 to -34.8 ps at the root buffer, so it
stays. No gate was resized, since every step of a NAND2 size moved the
distortion by about 30 ps, more than it needed.

::

  target of u_scan_mux_fast: 1781.04, 1013.99 um, the mean of its 4 loads
  moved u_scan_mux_fast.u_gate_out to 1778.40, 1016.82 um
  moved u_scan_mux_fast.u_gate_func to 1774.56, 1009.26 um
  moved u_scan_mux_fast.u_gate_scan to 1787.04, 1016.82 um
  rerouted 7 nets: _00762_ _00765_ _00778_ _00780_ clk_fast net2222 net7958
  held the wires of 24388 nets

  after
  clk_fast pin wire 1023.6 um, in the first stage's delay with the SDC's driving cell
  clk_fast u_scan_mux_fast.u_gate_func  sg13g2_nand2_1      10.6    295.2    354.9     59.7
  clk_fast u_scan_mux_fast.u_gate_out   sg13g2_nand2_1      48.3    165.2    210.7     45.4
  clk_fast u_clock_mux.u_gate_fast      sg13g2_nand2_1       2.7     99.3    105.2      5.9
  clk_fast u_clock_mux.u_gate_out       sg13g2_nand2_1      19.0     72.3     93.7     21.4
  clk_fast u_scan_mux_core.u_gate_func  sg13g2_nand2_1       6.3     65.7     78.2     12.5
  clk_fast u_scan_mux_core.u_gate_out   sg13g2_nand2_1       4.6     64.9     80.1     15.2
  clk_fast clk_core_root_buffer         sg13g2_buf_4        58.0    157.3    141.9    -15.3
  clk_fast duty distortion at clk_core_root_buffer/X -11.4 ps
  clk_safe duty distortion at clk_core_root_buffer/X -12.5 ps

The gate-out net is still 48 um long, because one of its loads, the clock
inverter of ``fast_stage2``, lies 22 um east of the rest. The sign-off's
``frozen`` check compares the final layout with the routed start
(``build/burwell_acq/eco_start.def``), and ``make eco-check`` compares every
cell's place and every net's wires:

::

  PASS  frozen       4 of 4 items passed (logic, pins, pin_order, outline: 0 changes)
  figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 3, nets_rerouted 7
  compare: 3 cells moved, 11 fill cells added, removed or changed
  compare: 7 nets have other wires: _00762_ _00765_ _00778_ _00780_ clk_fast net2222 net7958
  compare: PASS, only the listed cells moved and only the listed nets were routed again

A first try let the router move other nets out of the way, and 57 nets
changed. Holding the other nets fixed then shut a moved gate's pin in
(a pin without access), which is why the places are now chosen clear of
other nets' Metal1 and Metal2.

.. figure:: ../doc/images/burwell_acq_mux_before.png
   :width: 45%

   Clock mux area before the ECO, 1760 to 1810 um by 955 to 1035 um, with
   the seven nets and the three gates highlighted. The channel between the
   south partitions is at the bottom.

.. figure:: ../doc/images/burwell_acq_mux_after.png
   :width: 45%

   The same area after the ECO.

Result
------

``make mux-routed`` measures the path from the clk_fast pin to the root
buffer's input, as the 71 ps budget counts it, in static timing and in
gate-level simulation over 200 switches each way at random select times:

===========================================================  ===================  ===================
figure                                                       release 1.0 layout   ECO
===========================================================  ===================  ===================
duty distortion, slow / fast, pin wire left out (old test)   58.1 / 23.4 ps       44.6 / 19.2 ps
duty distortion, slow / fast                                 20.4 / 4.4 ps        3.3 / 0.9 ps
shortest phase of clk_core, slow / fast                      3.549 / 3.568 ns     3.569 / 3.570 ns
distortion with the pin driven by sg13g2_buf_16, slow/fast   51.5 / 19.7 ps       37.3 / 15.2 ps
distortion with the pin driven by sg13g2_buf_1, slow/fast    80.8 / 44.5 ps       108.5 / 54.4 ps
switch to clk_safe, max, slow / fast (bound 57.0 ns)         55.1 / 55.2 ns       54.5 / 55.2 ns
switch to clk_fast, max, slow / fast (bound 52.4 ns)         50.3 / 49.8 ns       50.3 / 49.8 ns
===========================================================  ===================  ===================

The target of 3.535 ns is met at both corners with the SDC's drive. It
rests on the pin's edge: a chip driver as strong as ``sg13g2_buf_16`` takes
the slow corner to 37.3 ps (3.534 ns), and one as weak as ``sg13g2_buf_1``
to 108.5 ps, over the 71 ps budget. The pin wire can't be shortened without
moving the pin, and the channel below the band has no rows for a repeater
near the pin, so the integration notes state the drive that the figures
assume.

Timing after the ECO, from the sign-off's checks and ``make clock-check``
and ``make flat-timing`` on the same layout. The clk_core figures are
reduced_power's, the larger; full_rate's are 2.896 / 0.209 ns.

=====================================  =====================  ====================
figure                                 release 1.0            ECO
=====================================  =====================  ====================
setup, worst mode (slow)               +0.741 ns              +0.736 ns
hold, worst mode (fast)                +0.087 ns              +0.087 ns
scan_shift port skew (slow)            0.728 ns               0.735 ns (limit 1.2)
clk_core insertion / skew (slow)       2.898 / 0.209 ns       2.907 / 0.209 ns (limits 5.1 / 0.6)
flat setup (slow) / hold (fast)        +0.751 / +0.058 ns     +0.751 / +0.058 ns
=====================================  =====================  ====================

Unchecked and open
------------------

The distortion figures rest on the SDC's model of the chip's drive
(``sg13g2_buf_4`` at the pin) and on a lumped pin wire. The clock tree below
the root buffer adds its own distortion, which no test measures. The clk_safe
path was left as it was.

Release 1.1
-----------

Release 1.1 rebuilt this layout from a clean checkout of commit 8f0196e
(the same routed DEF) and signed off both levels with the ECO stage and the
``frozen`` check in (``runs/release_1_1.rst``).
