Burwell-ACQ integration notes
=============================

Burwell-ACQ is delivered as one hard block for the receiver chip. It takes
4-bit I and Q samples at 40.92 Msps from the front end at the west edge,
configuration and results on two 32-bit streams at the east edge, and its
clocks, resets and scan on the south edge. The outline is a rectangle of
about 1.3:1 with a 300 x 300 um keep-out at its north-east corner, and the
block is closed at the slow corner (1.08 V, 125 C) with clk_core at
140 MHz. Its first estimate is 2,990 x 2,330 um, and the routed outline
replaces it.

Every port, packet, register and result field is specified in
`Burwell-ACQ interface`_, and sizes and budgets are derived in the
`Burwell-ACQ specification`_. These notes cover what you need to place the
block and run it.

.. _Burwell-ACQ interface: interface.html
.. _Burwell-ACQ specification: plan.html

Pins and edges
--------------

==============================================================  =====  ========  ========================
pins                                                            count  clock     edge
==============================================================  =====  ========  ========================
``clk_samp``, ``samp_i[3:0]``, ``samp_q[3:0]``                  9      clk_samp  west
``cfg_data[31:0]``, ``cfg_valid``, ``cfg_last``, ``cfg_ready``  35     clk_sys   east, below the keep-out
``res_data[31:0]``, ``res_valid``, ``res_last``, ``res_ready``  35     clk_sys   east, below the keep-out
``slot_strobe``                                                 1      clk_sys   east, below the keep-out
``clk_fast``, ``clk_safe``, ``clk_sys``, ``scan_clk``           4      own       south
``rst_n``, ``sys_rst_n``, ``scan_mode``                         3      none      south
``scan_en``, ``scan_in[49:0]``, ``scan_out[49:0]``              101    scan_clk  south
==============================================================  =====  ========  ========================

The stream pins are grouped on the east edge beside the strip that holds
the stream ports, between the north-east partition's south edge and the
keep-out (a span of about 565 um in the first estimate). The exact pin
positions are given by the pin order file of the hand-off and are not yet
placed. Every data port is registered at the pins.

Clocks
------

You supply five clocks, all asynchronous to one another:

========  =========  =================================================================
clock     frequency  requirement
========  =========  =================================================================
clk_fast  140 MHz    from the payload frequency distribution, needed in full_rate
clk_safe  61.38 MHz  from the reference oscillator, running whenever the block is used
clk_samp  40.92 MHz  forwarded with the samples
clk_sys   50 MHz     SoC fabric clock of both streams and the slot strobe
scan_clk  25 MHz     scan shift only
========  =========  =================================================================

clk_core is made inside the block by a glitch-free mux of clk_fast and
clk_safe. It follows the rate mode that the configuration selects. Keep
both sources running during a switch. The mux path may distort clk_fast's
duty cycle by only 71 ps before a phase falls below 3.5 ns, and this budget
assumes a 50% duty cycle at the pin.

The sample pins are timed against clk_samp at the pins with a setup of
11 ns and a hold of 1.5 ns (input delay 13.4 ns maximum and 1.5 ns
minimum). The stream pins and ``slot_strobe`` are timed against clk_sys
with 9 ns of input and output delay.

Resets
------

``rst_n`` resets the engine (clk_core, clk_samp and the clock mux) and
``sys_rst_n`` the clk_sys side of the streams. Both are asserted low and
asynchronously, and each is released through the block's own
synchronizers, so you need not release them in step with a clock.

At power-up, assert both resets, start the clocks, and then release them in
either order. The clock mux comes out of reset on clk_safe. The block
reaches a reset of the other side through synchronizers, so keep the
clocks running while a reset is asserted and hold it for at least three
cycles of the slowest running clock (73 ns for clk_samp). ``cfg_ready``
and ``res_valid`` stay low until both sides are out of reset, apart from a
result word that was already on offer. Wait for ``cfg_ready`` before you
send the first packet.

Either reset may also be asserted alone in operation. A reset of either
side ends any open packet, and a result packet cut by an engine reset is
closed with the abort word ``0xAF000000``. The code SRAM and the sample
store keep their contents. The Resets section of the interface gives the
effect on a capture, a search and each stream.

Running a search
----------------

Packets of steps 1 to 3 may come in any order, and each takes effect as it
arrives.

1. Send a MODE packet with the rate mode, the store shift and the pass
   limit (0 for a full search). A change of rate mode starts a clock switch,
   and a slot strobe is refused until the switch has ended.
2. Send the thresholds in a THRESH packet, and the code segment around the
   predicted code phase in CODE packets.
3. Send the slot's polynomial in a POLY packet. It clears the epoch count,
   which steps the polynomial by one search at each later search.
4. Raise ``slot_strobe`` at the start of the slot. The block captures 1 ms
   of samples and then searches.
5. Take the six-word result packet from the result stream within 2.8 ms of
   the capture's end.

While a search is busy the block begins no new packet and stalls the
configuration stream once its input FIFO is full, so send the next slot's
configuration after the result has arrived. A strobe that the block cannot
accept is dropped with the whole capture and reported as ``strobe refused``
in the next packet. To run a search without a live capture, send the
samples in PLAYBACK packets and then a START packet.

Streams
-------

Both streams use valid and ready with a last flag. The block holds a
result word stable until it is taken, and it accepts a configuration word
in every cycle in which ``cfg_valid`` and ``cfg_ready`` are both high. If
you hold ``res_ready`` low, results wait in the block's FIFO and the search
stays busy, so later captures are refused. Result, event and refusal
packets all have six words. A packet that ends early with the abort word
was cut by a reset.

Keep-out
--------

The north-east 300 x 300 um of the outline is kept free for the SoC's
temperature and dose monitor. The block places no cells and no Metal1 to
Metal5 shapes there. Its TopMetal2 supply stripes run across the keep-out,
and the router may use TopMetal1 over it.

Supply and grid
---------------

The block has one supply pair, ``VDD`` and ``VSS``, on horizontal
TopMetal2 stripes across the whole outline. The partitions' TopMetal1
stripes join them, and the SRAMs' array and periphery supplies connect to
``VDD`` inside the block. The static IR drop limit of 3% per rail is met
inside the block (1.5% in the top and 1.5% in the partitions), measured
from the TopMetal2 stripes. Your grid must deliver the supply to those
stripes with its own drop budget. The stripe pitch and width, and the
block's current, are not yet measured.

Hand-off
--------

The Makefile builds every view from the routed database.

=========  ==========================================================================================================
view       content
=========  ==========================================================================================================
GDS        the merged layout of the top, the four partitions and the SRAMs
LEF        outline, pins, obstructions and the TopMetal2 supply stripes
Liberty    full_rate and reduced_power, each at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
netlist    the routed Verilog netlist of the top and of the partition
SPEF       parasitics of the top and of the partition at each extraction corner
SDC        full_rate, reduced_power and scan_shift
pin order  edge and order of every pin
=========  ==========================================================================================================

The Liberty models time the block as a whole in one functional mode. Use
the full_rate model for timing against clk_fast and the reduced_power model
for clk_safe. Scan shift is covered by its SDC alone.

Figures
-------

==============================================  =================  ================
figure                                          target             measured
==============================================  =================  ================
capture end to last result word, full_rate      2.8 ms at most     2,345.7 us
capture end to last result word, reduced_power  2.8 ms at most     2,678.7 us
shortest mux output phase, 200 switches each    3.5 ns at least    3.545 ns slow
clk_core insertion and skew                     5.1 ns and 0.6 ns  2.94 / 0.29 ns
clk_samp and clk_sys insertion and skew         2.7 ns and 0.5 ns  2.28 / 0.09 ns
static IR drop per rail                         3%                 0.037%
outline                                         about 1.3:1        1.30:1
placed cells                                    about 84,000       136,049
==============================================  =================  ================

The block is not yet signed off.
Figures come from the layout of commit 2ff8726 (see the README).
