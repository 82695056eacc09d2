Burwell-ACQ integration notes
=============================

Burwell-ACQ is delivered as one hard block for the receiver chip. It takes
4-bit I and Q samples at 40.92 Msps from the front end at the west edge,
configuration and results on two 32-bit streams at the east edge, and its
clocks, resets and scan on the south edge. The block is closed at the slow
corner (1.08 V, 125 C) with clk_core at 140 MHz.

Every port, packet, register and result field is specified in
`Burwell-ACQ interface`_, and sizes and budgets are derived in the
`Burwell-ACQ specification`_. These notes cover what you need to place the
block, feed it and run it. Figures name the commit whose layout or run
gave them.

.. _Burwell-ACQ interface: interface.html
.. _Burwell-ACQ specification: plan.html
.. _Burwell-ACQ pin order: pin_order.html

Outline and keep-out
--------------------

The outline is 3,151.20 x 2,441.88 um (7.69 mm², 1.29:1), with the core
40.32 um inside the west and east edges and 41.58 um inside the south and
north edges. Release 1.6 made it 10.56 um wider and 15.12 um taller than
release 1.5's 3,140.64 x 2,426.76 um, since each partition copy grew to
hold its spare cells. The south pins moved 5.28 um east, the east pins
10.56 um east and 7.56 um north, and the west pins stayed, each edge's pins
in the same order and at the same pitch. The LEF and the pin order have
therefore changed, and a chip floorplan made for an earlier release must
place the block again. The north-east 300 x 300 um of the outline is kept free for
the chip's temperature and dose monitor. The block places no cells and no
Metal1 to Metal5 shapes there. Its TopMetal2 supply stripes run across the
keep-out, and the block's LEF obstructs TopMetal1 over the whole outline.

The four correlator copies are placed in two rows (``u_corr0`` north-west,
``u_corr1`` north-east, ``u_corr2`` and ``u_corr3`` in the south row), with
the top's logic and SRAMs in the band between the rows.

Pins
----

==============================================================  =====  ========  =====
pins                                                            count  clock     edge
==============================================================  =====  ========  =====
``clk_samp``, ``samp_i[3:0]``, ``samp_q[3:0]``                  9      clk_samp  west
``cfg_data[31:0]``, ``cfg_valid``, ``cfg_last``, ``cfg_ready``  35     clk_sys   east
``res_data[31:0]``, ``res_valid``, ``res_last``, ``res_ready``  35     clk_sys   east
``slot_strobe``                                                 1      clk_sys   east
``clk_fast``, ``clk_safe``, ``clk_sys``, ``scan_clk``           4      own       south
``rst_n``, ``sys_rst_n``, ``scan_mode``                         3      none      south
``scan_en``, ``scan_in[49:0]``, ``scan_out[49:0]``              101    scan_clk  south
==============================================================  =====  ========  =====

The east pins lie below the keep-out. The layer and centre of every pin
are given in `Burwell-ACQ pin order`_, which is generated from the routed
layout. Every data port is registered at the pins.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on 78 horizontal
TopMetal2 stripes (39 ``VDD`` and 39 ``VSS``). Each stripe is 5.0 um wide,
the stripes repeat every 60.48 um, and a ``VDD`` stripe lies 10 um above
each ``VSS`` stripe. They run
across the core from west to east and are the block's only supply pins.
The partitions' TopMetal1 stripes join them at each crossing, and the SRAMs'
array and periphery supplies connect to ``VDD`` inside the block.

Your grid must feed every TopMetal2 stripe along its length, from above or
from a ring at both ends. The static IR drop inside the block assumes this
feed. At the workload's power of 129.5 mW (typical corner, all four
partitions included) the drop is:

===============  =======  =======  ===================================================
level            VDD      VSS      feed
===============  =======  =======  ===================================================
top              0.032%   0.034%   along every TopMetal2 stripe
partition        0.036%   0.029%   only at the 345 VDD and 322 VSS vias where the
                                   top's stripes cross its TopMetal1 stripes
sum              0.068%   0.063%   limit 3% per rail
===============  =======  =======  ===================================================

The figures come from the whole sign-off runs of ``make signoff`` on a
fresh build of commit 25dfabd (``runs/stream_resets.rst``), in which the
partition's layout is release 1.8's. They leave out your own grid's drop
up to the stripes.

Most of the block's registers are clock gated, so its current follows its
work. A partition copy draws 27.1 mW on the workload, and its clock gates
are open in under 2% of the cycles of a pass. The rest of the block (the
top's cells and SRAMs) draws 21.1 mW. The spare flops are clocked on every
edge and add about 1.3 mW to each copy. Expect short steps of current at each
pass end, when the shadow chains load and the dump runs, and during each
detector sweep. Every gate is held open while ``scan_en`` is high, so in scan
shift every register is clocked. Scan shift at 25 MHz draws 12.56 mW a
partition copy and 67.46 mW for the block at the typical corner, on the
scan shift simulation's activity, with a static drop of 0.046% (VDD) and
0.051% (VSS) at the top and 0.034% (VDD) and 0.036% (VSS) in the partition
(``make scan-power`` in the same build).

Clocks
------

You supply five clocks, all asynchronous to one another:

========  =========  =================================================================
clock     frequency  requirement
========  =========  =================================================================
clk_fast  140 MHz    from the payload frequency distribution, needed in full_rate
clk_safe  61.38 MHz  from the reference oscillator, running whenever the block is used
clk_samp  40.92 MHz  forwarded with the samples
clk_sys   50 MHz     fabric clock of both streams and the slot strobe
scan_clk  25 MHz     scan shift only, held low in the functional modes
========  =========  =================================================================

clk_core is made inside the block by a glitch-free mux of clk_fast
(full_rate) and clk_safe (reduced_power). It follows the rate mode of the
last MODE packet. The mux turns off the old source on two of its falling
edges and then turns on the new one on two of its falling edges, so both
sources must run during a switch, and clk_safe must run whenever the block
is out of reset. The block shows no end of the switch, and a MODE packet
waits behind a busy search. After a MODE packet that selects
reduced_power, keep clk_fast running until 2 us after the packet is taken,
or, while a search is busy, until 2 us after its result packet is taken. A
slot strobe that arrives while the switch runs is refused and reported.

The mux was measured at gate level with the routed load of release 1.6
(``make mux-routed`` in the release's ``make signoff``), over 200 switches
each way at random select times:

=========================================  =====================  =====================
figure                                     slow corner            fast corner
=========================================  =====================  =====================
duty distortion, clk_fast pin to clk_core  9.5 ps                 1.2 ps
shortest high / low phase of clk_core      3.580 / 3.562 ns       3.571 / 3.571 ns
switch to clk_safe, min / mean / max       34.0 / 44.3 / 55.3 ns  32.6 / 44.2 / 55.2 ns
same, in clk_fast cycles                   4.76 / 6.20 / 7.74     4.57 / 6.19 / 7.72
same, in clk_safe cycles                   2.09 / 2.72 / 3.40     2.00 / 2.71 / 3.39
switch to clk_fast, min / mean / max       28.5 / 39.1 / 49.7 ns  28.4 / 38.5 / 50.5 ns
same, in clk_fast cycles                   3.99 / 5.47 / 6.95     3.98 / 5.40 / 7.07
same, in clk_safe cycles                   1.75 / 2.40 / 3.05     1.75 / 2.37 / 3.10
=========================================  =====================  =====================

A switch is counted from the select change to the first rising edge of the
new source at the clk_core root, and the test bounds it at two periods of
the old source plus 2.5 of the new plus 2 ns (57.0 ns to clk_safe, 52.4 ns
to clk_fast). No switch came near the bound.

Duty cycle of clk_fast
~~~~~~~~~~~~~~~~~~~~~~

Each phase of clk_core must last at least 3.5 ns in full_rate, which leaves
71 ps of duty-cycle error between the clk_fast pin's 50% and the clk_core
root. The block's path uses the distortion above, and the rest is yours:

===========  =====================  ===============================================
corner       block's distortion     your share at the clk_fast pin
===========  =====================  ===============================================
slow         21.1 ps                49.9 ps, each phase at least 3.521 ns at the pin
fast         5.9 ps                 65.1 ps, each phase at least 3.506 ns at the pin
===========  =====================  ===============================================

You must keep clk_fast's duty-cycle error at the pin within this share, pad
and distribution included, at every corner. The block's figures hold for
the drive that the SDC assumes at every input (``sg13g2_buf_4``) into the
pin's wire of 114 fF and 421 ohm (the extracted load of release 1.4's
routed pin net). The path's distortion follows the edge at the first gate,
because the wire runs about 950 um from the south edge up to the mux:

=====================  ===========  ===========
drive at clk_fast      slow         fast
=====================  ===========  ===========
``sg13g2_buf_1``       60.4 ps      33.6 ps
``sg13g2_buf_4``       21.1 ps      5.9 ps
``sg13g2_buf_16``      45.6 ps      18.7 ps
=====================  ===========  ===========

If your driver differs from ``sg13g2_buf_4``, take the block's share from
this table or time the path with your driver, and subtract it from 71 ps.
A driver as weak as ``sg13g2_buf_1`` leaves 10.6 ps at the slow corner.
The floorplan fixes the mux's cells as one column where the clk_fast wire
enters the band, so these figures no longer depend on where the scan
chains pull them, but the wire's capacitance depends on its routed
neighbours in the channel.

Port budgets
------------

=================================  =============  ==========================================
pins                               mode           budget
=================================  =============  ==========================================
``samp_i``, ``samp_q``             full_rate,     input delay 13.4 ns maximum and 1.5 ns
                                   reduced_power  minimum, against clk_samp at the pin
stream pins, ``slot_strobe``       full_rate,     9.0 ns of input and output delay against
                                   reduced_power  clk_sys, counted from the mean arrival of
                                                  the port registers' clock
``scan_in``, ``scan_out``, every   scan_shift     10.0 ns of input and output delay against
other data pin                                    scan_clk
``rst_n``, ``sys_rst_n``           all            asynchronous, bounded to one clk_fast
                                                  period (half a scan_clk period in
                                                  scan_shift)
=================================  =============  ==========================================

Every input is driven by ``sg13g2_buf_4`` and every output loaded with
20 fF in the block's SDC. The hand-off SDC of each mode states the same
budgets with the clock latency of the routed block.

Resets
------

``rst_n`` resets the engine (clk_core, clk_samp and the clock mux) and
``sys_rst_n`` the clk_sys side of the streams. Both are asserted low and
asynchronously, and each is released through the block's own
synchronizers, so you need not release them in step with a clock.

At power-up, assert both resets, start clk_safe, clk_samp and clk_sys, and
then release them in either order. The clock mux comes out of reset on
clk_safe. Each side reaches the other's reset through synchronizers, so
keep the clocks running while a reset is asserted and hold it for at least
three cycles of the slowest running clock (73 ns for clk_samp).
``cfg_ready`` and ``res_valid`` stay low until both sides are out of reset,
apart from a result word that was already on offer. A word offered during
reset is taken once ``cfg_ready`` rises.

Either reset may also be asserted alone in operation. A reset of either
side ends any open packet, and a result packet cut by an engine reset is
closed with the abort word ``0xAF000000``. ``cfg_ready`` falls at the
assertion of either reset, so no word is taken while the engine is in
reset. The code SRAM and the sample store keep their contents.

Running a search
----------------

Packets of steps 1 to 3 may come in any order, and each takes effect as it
arrives.

1. Send a MODE packet with the rate mode, the store shift and the pass
   limit (0 for a full search). A change of rate mode starts a clock
   switch.
2. Send the thresholds in a THRESH packet, and the code segment around the
   predicted code phase in CODE packets.
3. Send the slot's polynomial in a POLY packet.
4. Raise ``slot_strobe`` at the start of the slot. The block captures 1 ms
   of samples and then searches.
5. Take the six-word result packet from the result stream within 2.8 ms of
   the capture's end.

While a search is busy the block begins no new packet and stalls the
configuration stream once its input FIFO is full. A strobe that the block
cannot accept, during a search or a clock switch, is dropped with its whole
capture and reported as ``strobe refused``. To search without a live
capture, send the samples in PLAYBACK packets and then a START packet.

The testbench measured the time from the capture's end to the last result
word (sign-off bench check at commit 6981e73, SRAM timing of the kit's
behavioural model):

==================  ========================  ========================
figure              full_rate                 reduced_power
==================  ========================  ========================
one pass            75.932 us                 172.918 us
two passes          149.154 us                339.986 us
pass interval       73.222 us                 167.068 us
16 passes           1,174.268 us              2,678.938 us
32 passes           2,345.826 us              not used
full search         2,345.826 us (32 passes)  2,678.938 us (16 passes)
margin to 2,800 us  454.174 us                121.062 us
==================  ========================  ========================

The pass interval is 10,254 clk_core cycles. The figures with SRAM accesses
rest on the behavioural model's timing and are estimates to that extent.

Scan
----

Every flip-flop is a scan flip-flop. The 50 chains are reached through
``scan_in[49:0]`` and ``scan_out[49:0]``: chains 0 to 9 are the top's and
chains 10k to 10k + 9 run through copy ``u_corrk``.

==============  =================================================
chains          flip-flops
==============  =================================================
0 to 3, 5, 6    448 each (clk_core)
4               454 (clk_core, with the clock mux's four
                falling-edge stages and the safe enable
                synchronizer behind a lockup latch)
7               442 (clk_core)
8               401 (clk_sys)
9               266 (clk_samp)
10 to 49        415, and 410 for the last chain of each copy
==============  =================================================

Every spare flop is in a chain of its own clock's domain, so the counts
include them (40 in the top, 39 in each copy).

To shift, hold ``scan_mode`` high, which puts scan_clk on every clock root
and bypasses the reset synchronizers, hold both resets high, and raise
``scan_en``. Shift at up to 25 MHz, with ``scan_in`` changed and
``scan_out`` sampled within the 10 ns budgets of each edge. A chain of N
flip-flops shifts in N cycles. For capture, lower ``scan_en`` with
``scan_mode`` still high. In the functional modes ``scan_mode`` and
``scan_en`` must be low.

The scan_shift SDC also covers capture. The kit's scan flop checks setup
and hold on D whatever its scan enable holds, so the scan_shift analysis
times every functional D path at scan_clk with every root on scan_clk,
which is the capture cycle with ``scan_mode`` high and ``scan_en`` low. A
capture cycle differs from shift in one way that the analysis does not
model. With ``scan_en`` low the clock gates follow their functional enables,
so a gated register captures only if its enable is true in that cycle,
while the analysis times its D path as if its gate were open. In scan mode
the test muxes of clk_sys and clk_samp take scan_clk through a delay cell,
which keeps those roots' registers within 0.47 ns of clk_core's mean at
the slow corner (``make hold-causes`` on the current 32-lane layout).
Functional clocks do not pass it.

Hand-off views
--------------

``make views`` builds every view from the routed database into
``build/views``, and ``make views TOP=burwell_acq_l40`` builds the 40-lane
derivative's into ``build/views_l40``. Both use the cell names
``burwell_acq`` and ``acq_corr`` for their files, so a chip library holds
one product or the other. ``make check-views`` times each Liberty view and
the routed block with the same SDC and requires their port slacks to agree
within 0.075 ns, and ``make pin-order`` writes the pin table.

=========  ==========================================================================================================
view       content
=========  ==========================================================================================================
GDS        the merged layout of the top, the four partitions and the SRAMs, each cell defined once
LEF        outline, pins, obstructions on Metal1 to TopMetal1, and the TopMetal2 supply stripes
Liberty    full_rate and reduced_power, each at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
netlist    the routed Verilog netlist of the top and of the partition
SPEF       parasitics of the top and of the partition, one extraction under each corner's name
SDC        full_rate, reduced_power and scan_shift
pin order  ``doc/pin_order.rst`` (derivative: ``doc/pin_order_l40.rst``)
=========  ==========================================================================================================

Each Liberty view was written with one corner loaded and from its mode's
SDC without driving cells, so that no view carries another corner's
clock-to-output. The kit has one set of extraction rules, so the three SPEF
files hold the same parasitics. Use the full_rate views for timing against
clk_fast and the reduced_power views for clk_safe. Scan shift has no
Liberty view. Its SDC covers it.

The GDS check reads the file's records and requires every structure to be
defined once, every cell that both levels use to hold each shape once, and
the partition's cell to equal the partition's own GDS in a layout XOR on
every layer. The merge also compares the result with the flow's GDS, cell
by cell and in a flattened XOR.

Density and fill
----------------

The block carries no metal or active fill. Its layout is under the kit's
minimum densities on every metal and on Activ, so the chip's fill must
bring them up over the block's area. The kit's density rules gave these
global densities on the routed tops (``make density``, on the build of
``runs/derivative_clock_tree.rst``):

===========  ==========  ===========  ===========
layer        minimum     32-lane top  40-lane top
===========  ==========  ===========  ===========
Activ        35%         31.44%       31.60%
Metal1       35%         24.87%       24.86%
Metal2       35%         10.93%       10.52%
Metal3       35%         13.46%       13.10%
Metal4       35%         12.06%       11.63%
Metal5       35%         11.33%       11.31%
TopMetal1    25%         14.07%       13.92%
TopMetal2    25%         15.56%       15.65%
===========  ==========  ===========  ===========

The 800 x 800 um window rules fail as well, in 40 to 48 windows on Metal2
to Metal5 and 12 to 14 on Metal1, with the lowest window at 3.4% on Metal4.
Timing was signed off without fill, so fill on Metal1 to Metal5
over the block adds wire capacitance that the block's views do not hold.

Spare cells
-----------

Each level carries groups of spare cells for a later metal-only change.
Once your base layers are frozen, a change to the block must keep them: it
may wire spare cells in through the metal and via layers only, and it may
not add, move, resize or remove a cell. A group is 13 cells on adjacent
sites of one row, 54.24 um long:

===========================================================  =====
cells                                                        count
===========================================================  =====
``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``      2 each
``sg13g2_a21oi_2``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``   1 each
``sg13g2_mux2_2``, ``sg13g2_xnor2_1``, ``sg13g2_buf_4``      1 each
``sg13g2_sdfrbpq_1`` (scan flop with reset)                  1
===========================================================  =====

Instance names begin with ``spare_N_`` for group N. Every combinational
input is tied low through a shared tie cell and every output is open. The
flop's D is tied low, its ``RESET_B`` high, and its clock pin is a sink of
the free-running tree of the logic around it. It sits in a scan chain, so
a change that uses it must keep its ``SCD`` and ``Q`` in the chain or
bypass it in metal.

=========  ==================================================  ======  ===================  ========
level      region                                              groups  names                flop clock
=========  ==================================================  ======  ===================  ========
partition  the logic core between the sums SRAMs, a grid with  39      ``spare_0`` to       clk_core
           three groups along each SRAM's pin edge                     ``spare_38``
top        sample input strip, west of ``u_corr2``             6       ``spare_0`` to       clk_samp
                                                                       ``spare_5``
top        band between the partition rows, with its SRAM      31      ``spare_6`` to       clk_core,
           channels, over the decision unit (three), the               ``spare_36``         clk_sys for
           clock mux group and sequencer (three)                                            ``spare_24``
top        stream strip, east of ``u_corr1`` below the         3       ``spare_37`` to      clk_sys
           keep-out                                                    ``spare_39``
=========  ==================================================  ======  ===================  ========

Every logic cell of the partition lies within 200 um of a group's centre,
and every logic cell of the top within 300 um. `Burwell-ACQ spare groups`_
lists each group's centre, row and clock, and the four copies carry the
partition's groups in their own orientation.

.. _Burwell-ACQ spare groups: spare_groups.html

Release 1.6 database
--------------------

Release 1.6 is a new base-layer spin of both levels. It carries release
1.5's search edge flags in the RTL, so its result packets equal release
1.5's, and adds the spare cells. The outline, pins, LEF, supply stripes and
every view have changed, so take all views from release 1.6 together. The
views of the release run passed ``make check-views``: the GDS and LEF
checks, and every Liberty view within 0.0508 ns of the routed block at
each corner (``runs/release_1_6.rst``). The top carries 502 hold buffers
against the project's goal of 482; this costs area and power only.

Release 1.7 database
--------------------

Release 1.7 is a metal-only ECO of release 1.6's top. It sets bit 5 of
result word 0, default thresholds, in packets of status 0 until a
well-formed THRESH packet has been applied after ``rst_n`` (interface,
section Default thresholds flag). The partition, its views and every base
layer of the top are release 1.6's. Only Metal1 to Metal3 and Via1 to Via2
of the top change, so you take release 1.7's top GDS for those masks and
keep release 1.6's for all others.

The ECO's hand-off views are built with ``make views TOP=burwell_acq_eco``
into ``build/views_eco``: the GDS, the netlist, the SPEF, Liberty of
full_rate and reduced_power at each corner, and the LEF, which equals
release 1.6's top LEF (``make views-lef-equal``). The mask list
(``build/burwell_acq_eco/mask_list.txt``, ``make eco-masks``) names the
layers whose shapes differ between the two merged GDS files. The release
run's views of the ECO top passed ``make check-views TOP=burwell_acq_eco``:
the GDS checks, and every Liberty view within 0.0508 ns of the routed block
at each corner (``runs/release_1_7.rst``).

The ECO uses 7 of the top's 520 spare cells, in two groups of the band
region about 405 um apart. ``spare_23`` gives its flop, an inverter and an
``o21ai`` to the flag register, and ``spare_31`` a ``nor2``, both ``nand2``
cells and an inverter to the term of bit 5. Every other spare keeps its
ties and open output, and the partition's are all unused.

=========  ========================  ======  ===========  ====  ====  ==========
level      region                    groups  spare cells  used  left  flops left
=========  ========================  ======  ===========  ====  ====  ==========
partition  core                      39      507          0     507   39
top        sample strip              6       78           0     78    6
top        band and channels         31      403          7     396   30
top        stream strip              3       39           0     39    3
=========  ========================  ======  ===========  ====  ====  ==========

``doc/spare_use.rst``, which ``make spare-use-table TOP=burwell_acq_eco``
writes from the spare check, holds the same table, and
``doc/spare_groups.rst`` gives each group's place. The cells that the ECO
used are listed with their role in ``build/burwell_acq_eco/spares_used.txt``.

Release 1.8 database
--------------------

Release 1.8 is a new base-layer spin of both levels. The default thresholds
flag of release 1.7 is part of its RTL, so its result packets equal release
1.7's, bit 5 included, and the seven spares that release 1.7 used are
spares again. Every spare of both levels is unused:

=========  ========================  ======  ===========  ====  ==========
level      region                    groups  spare cells  used  flops
=========  ========================  ======  ===========  ====  ==========
partition  core                      39      507          0     39
top        sample strip              6       78           0     6
top        band and channels         31      403          0     31
top        stream strip              3       39           0     3
=========  ========================  ======  ===========  ====  ==========

``doc/spare_use.rst`` (``make spare-use-table``) holds the same table from
the spare check of the release run, and ``doc/spare_groups.rst`` gives
each group's place. The partition's layout is release 1.6's, byte for byte,
and so are its views. The top's outline, pins, pin order, LEF and supply
stripes are release 1.6's, and its cells and wires are new, so take the
top's GDS, netlist, SPEF, Liberty and SDC from release 1.8 together.

In scan mode the test muxes of clk_sys and clk_samp now take scan_clk
through a delay cell each, which brings those roots' registers near
clk_core's and the scan port skew down (see Scan). The full checksums of
the release run's DEFs and GDS are in ``release/release_1_8.sha256``, so
that a metal-only change can start from exactly this tape-out
(``make release-checksums``).

Database after release 1.8
---------------------------

After release 1.8 the top's stream ports were mended (interface, section
Resets): a reset of a FIFO's read side during the link handshake no longer
leaves the link down, and either reset clears ``cfg_ready`` at its
assertion. The top was laid out again, and this layout is not released.
Its outline, pins, pin order, LEF and supply stripes are release 1.8's,
and its cells and wires are new, so take the top's GDS, netlist, SPEF,
Liberty and SDC from one build together. The partition's layout and views
are release 1.8's, byte for byte. The spare groups stand where they did,
every spare is unused, and one group's flop (``spare_16``) is now clocked
by clk_sys (``doc/spare_groups.rst``).

Open items
----------

The flow's own GDS, which the sign-off reads, still holds the shapes of the
cells that both levels use twice. The hand-off GDS does not, and the views
step shows that both give the same masks. The strict antenna deck
(``make antenna-strict``) found no marker on either top's GDS. The status
of the sign-off is given in the README.
