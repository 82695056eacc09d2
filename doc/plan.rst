Burwell-ACQ specification
=========================

Burwell-ACQ finds a crosslink burst in one millisecond of captured samples.
For each time slot it searches 256 half-chip code phases by 16 Doppler bins
of 500 Hz around the code phase and Doppler that the slot's range polynomial
predicts. It then reports the strongest cell and the runner-up on a 32-bit
result stream. The crosslink code runs at 10.23 Mchip/s. The engine is
built in IHP SG13G2 and closed at the slow corner (1.08 V, 125 C) with
clk_core at 140 MHz. It holds about 139,700 placed cells (84,000 in the
first estimate, 145,642 in release 1.2) and 14 SRAMs.

Ports, packets, registers, result fields, arithmetic and the order of
events are specified in `Burwell-ACQ interface`_.

.. _Burwell-ACQ interface: interface.html
.. _Burwell-ACQ design review: design_review.html

=========  ===========  ==============================  ================  ==============  ======
level      module       instances                       cells (estimate)  cells (placed)  SRAMs
=========  ===========  ==============================  ================  ==============  ======
top        burwell_acq  1                               12,000            23,867          6
partition  acq_corr     4 (``u_corr0`` to ``u_corr3``)  18,000 each       28,964 each     2 each
all                                                     84,000            139,723         14
=========  ===========  ==============================  ================  ==============  ======

The correlator partition is hardened once and placed four times. Its lane
count ``LANES`` (L) is 32, and 36 or 40 are allowed. L moves the size most
and is set after the first synthesis to come nearest to 84,000 cells. L = 32
is the smallest allowed count, and the placed size is about 139,700 cells
(see `Measured size`_). The estimate of 84,000 counted no cells that the
layout adds.

Search organization
-------------------

The 40.92 Msps input is decimated by two to 20.46 Msps, which is two samples
a chip, so one sample is one half-chip hypothesis step. A capture of 1 ms is
20,460 samples of 4 bits (2-bit I and Q). At 16 samples a 64-bit word it
fills 1,279 words, and the store of five 256-word SRAMs holds 1,280.

A pass replays the whole capture through every lane at two samples a cycle,
which takes 20,460 / 2 = 10,230 core cycles. In one pass each lane
integrates one cell (code phase and bin) over the whole capture. All four
partitions search the same code phases in the same pass and differ only in
their bins, so the sample and code broadcast is the same for all four.

The lanes of a partition form four groups of L/4, each with its own carrier
NCO and wipe-off, and the four partitions hold 4L lanes (128 at L = 32).

=============  =============  ========  =================  =====  ======  =========
mode           bins searched  per copy  hypotheses a pass  cells  passes  clk_core
=============  =============  ========  =================  =====  ======  =========
full_rate      16 (0 to 15)   4         L/4 = 8            4,096  32      140 MHz
reduced_power  8 (4 to 11)    2         L/2 = 16           2,048  16      61.38 MHz
=============  =============  ========  =================  =====  ======  =========

The full pass count is the cell count over 4L, that is ceil(1024 / L) in
full_rate and ceil(512 / L) in reduced_power. In full_rate each group owns
one bin. In reduced_power two groups share a bin, so a pass covers twice
as many hypotheses. Pass ``p`` starts at hypothesis
``p * S``, with S the hypotheses of a pass. When S does not divide 256
(L = 36 or 40) the last pass runs past hypothesis 255. Those lanes run, but
their sums are neither written nor detected. With L = 36 the pass offset of
S = 9 half-chips is odd, so the code line picks its taps by the parity of
the pass.

The bin spacing of 500 Hz is a carrier increment of 2^32 x 500 / 20.46 MHz,
or 104,960 at the decimated rate. Lane accumulators of 19 bits hold the
largest sum (6 x 20,460 = 122,760). The sums are stored as 16-bit values
after a configured shift with saturation, so the magnitude I*I + Q*Q fits an
unsigned 32-bit number.

The code segment of 16,384 chips fills the 256 x 64 code SRAM. The window
of 256 half-chips is 128 chips. Hypothesis 255 at the last sample reads chip
W + floor((20,459 + 255) / 2) = W + 10,357, and the window start W must be at
most 16,383 - 10,357 = 6,026, or the search is refused.

Each partition tracks its peak while it dumps the sums of a pass, because
every cell is final when it is dumped. After the last pass the top picks
the global peak and broadcasts it as a code phase and a global bin. One
sweep over the accumulation SRAMs then finds each partition's largest cell
outside the exclusion zone, and the top picks the runner-up. The zone is
global, because the runner-up can sit in a neighbouring partition's bins.
For this reason each copy gets its first global bin as a static ``srch_``
setting. The sweep reads all 256 words in every search so that its length
does not depend on the pass count, but only hypotheses written in the
current search take part.

Normal operation
----------------

After reset the engine runs in reduced_power on clk_safe. You configure a
slot with MODE, THRESH, CODE and POLY packets, and a rising edge on
``slot_strobe`` starts a capture of 40,920 input samples. The search starts
when the capture ends, and its six-word result packet follows within the
deadline below. PLAYBACK and START packets run a search on a preloaded
store instead.

While a search is busy the parser begins no packet, to avoid overwriting
the code or samples in use. A packet already open when a capture is
accepted completes first, and the search waits for its end. First-word and
last-word markers travel with the sample words into clk_core. A capture
whose first word arrives while the sequencer is not ready is discarded
whole and reported as ``strobe refused``.

Latency budget
--------------

The deadline is 2.8 ms from capture end to the last result word in both
rate modes, inside the slot's acquisition guard of 3 ms. The latency is
the one-pass latency plus (P - 1) pass intervals, where P is the pass
count.

A pass interval is 24 + 10,230 = 10,254 cycles. The 24 boundary cycles are
a start cycle, 16 cycles that refill the code delay line (5 are needed in
full_rate and 9 in reduced_power) and 7 cycles in which the first store and
code words of the next pass are read.

In full_rate the requirements give a full search ceil(1,024 / L) x 10,230
core cycles, 327,360 at 32 lanes and 265,980 at 40. The design misses that
figure. Its passes take ceil(1,024 / L) x 10,254 cycles, 328,128 at 32
lanes and 266,604 at 40, which is 768 and 624 cycles (0.23%) over the
requirement, before the tail. The testbench's full-count runs (``make
bench-full-count`` and ``make bench-full-count-l40``) measure 10,254
clk_core cycles a pass in both rate modes at both lane counts. The table
below and the deadline hold with the boundary as built. Meeting the
requirement would need each pass's code fill to overlap the last samples of
the pass before, in the partition's code line as well as in the sequencer,
and is not done.

Lane sums move to shadow registers at the end of a pass and are written to
the SRAMs during the next, so the dump costs no pass time. The tail after
the last pass (last dump, global peak, exclusion sweep, decision and result
packet) takes 310 cycles in full_rate and 318 in reduced_power, against a
budget of 400. Its fixed part is at most 16 dump writes, 256 sweep reads
and 6 result words.

=============  ==  =========  =================  =================  ==========
mode           P   clock      cycles             latency (formula)  margin
=============  ==  =========  =================  =================  ==========
full_rate      32  140 MHz    32 x 10,254 + 310  2,346.0 us         454.0 us
reduced_power  16  61.38 MHz  16 x 10,254 + 318  2,678.1 us         121.9 us
=============  ==  =========  =================  =================  ==========

The testbench's workload measured 2,345.7 us in full_rate and 2,678.7 us in
reduced_power (sign-off bench check at commit 2ff8726), which leaves
454.3 us and 121.3 us to the deadline. The formula and the measurement
differ by the packet and crossing cycles at the start, which the formula
leaves out. In reduced_power 2.8 ms is 171,864 cycles, so the 8 extra
boundary cycles (128 cycles over 16 passes, 2.1 us) use under 2% of the
margin.

The testbench measures the latency from the cycle in which the START packet
is taken to the cycle in which the result word with ``res_last`` is taken.
It times a one-pass and a two-pass search in each mode, takes their
difference as the pass interval, and prints ``FIGURE latency_full_us`` and
``FIGURE latency_reduced_us`` for P = 32 and P = 16. The locked goal is
2,800 for both.

Clocks and modes
----------------

All clock sources are asynchronous to one another. Setup uncertainty is
3% of each period and hold uncertainty is 50 ps.

========  ==========  =========  ==============  =================  ====================================
clock     pin edge    frequency  period (ns)     setup uncertainty  use
========  ==========  =========  ==============  =================  ====================================
clk_fast  south       140 MHz    7.1428          0.2143 ns          clk_core source in full_rate
clk_safe  south       61.38 MHz  16.2919         0.4888 ns          clk_core source in reduced_power
clk_core  mux output  either     7.1428/16.2919  as its source      all SRAMs, core logic of both levels
clk_samp  west        40.92 MHz  24.4379         0.7331 ns          sample input and capture
clk_sys   south       50 MHz     20.0            0.6 ns             stream ports and slot strobe
scan_clk  south       25 MHz     40.0            1.2 ns             scan shift on every root
========  ==========  =========  ==============  =================  ====================================

=============  ========  ===================================================
mode           clk_core  case analysis
=============  ========  ===================================================
full_rate      clk_fast  scan_mode 0, scan_en 0, mux select held to clk_fast
reduced_power  clk_safe  scan_mode 0, scan_en 0, mux select held to clk_safe
scan_shift     scan_clk  scan_mode 1, scan_en 1, scan_clk on every root
=============  ========  ===================================================

The clock mux ``u_clock_mux`` is built from kit cells. Each source's enable
passes two flip-flops on that source's falling edge and rises only after
the other enable has fallen. The output stage is NAND-NAND (``u_gate_fast``,
``u_gate_safe``, ``u_gate_out``), so no output phase is shorter than half a
source period. Half of clk_fast's period is 3.571 ns, against a required
shortest phase of 3.5 ns, so the path from the pin through the test mux, the
clock mux and the clk_core test mux may distort the duty cycle by at most
71 ps. An AND-OR stage would cost about 90 ps. Every stage on this path is
therefore a pair of inverting cells whose rise and fall delays cancel.

A rate mode change is taken only while the engine is idle, and the
sequencer is not ready until the mux reports the selected source. Both
sources must run during a switch.

Crossings
^^^^^^^^^

==============================  ========  ==================  ===========================================
crossing                        from      to                  scheme
==============================  ========  ==================  ===========================================
configuration words             clk_sys   clk_core            asynchronous FIFO, Gray pointers
result words                    clk_core  clk_sys             asynchronous FIFO, Gray pointers
slot strobe                     clk_sys   clk_samp            toggle, two-stage synchronizer, edge detect
sample words with word markers  clk_samp  clk_core            asynchronous FIFO
capture end                     clk_samp  clk_core            toggle synchronizer
mux select                      clk_core  clk_fast, clk_safe  two falling-edge stages in each source
==============================  ========  ==================  ===========================================

Each crossing has a maximum delay of the faster clock's period at most, and
its hold path is false.

Resets
------

There are two reset pins, both asserted low and asynchronous. ``rst_n``
resets the engine (clk_core, clk_samp and the mux) and ``sys_rst_n`` the
clk_sys side of the stream ports. Each domain has its own synchronizer
(``u_reset_core``, ``u_reset_samp``, ``u_reset_sys``) with asynchronous
assertion and a two-stage release. A pin clears only its own domains
asynchronously. The other domains receive it through a synchronizer as a
synchronous clear, and FIFO transfers are blocked before cleared pointers
can be sampled. In scan_mode the synchronizers pass the pin through.

A reset of either side is a packet boundary. The output word and a
packet-open flag of the result stream live in clk_sys under ``sys_rst_n``
alone, and a result packet cut by an engine reset is closed with the abort
word. The slot strobe receiver is held in reset while either reset is
asserted and takes the synchronized toggle level as its reference on
release, to avoid a phantom strobe. The Resets section of the interface
gives what each reset alone does to a capture, a search and a packet.

Memories
--------

All 14 SRAMs are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um,
pins on the bottom edge on Metal2) on clk_core, each behind the ``acq_sram``
wrapper.

============  =========================================  =====  ====================================================
use           instances                                  count  access
============  =========================================  =====  ====================================================
sample store  ``u_sample_store.u_bank0`` to ``u_bank4``  5      capture write every 782 ns, pass read every 8 cycles
code segment  ``u_code_gen.u_code_ram``                  1      CODE packet writes, pass read every 64 cycles
I sums        ``u_corrk.u_sums_i`` in each copy          4      S writes a pass, 256 reads a sweep
Q sums        ``u_corrk.u_sums_q`` in each copy          4      as the I sums
============  =========================================  =====  ====================================================

A read takes 5.15 to 5.46 ns at the slow corner. Every SRAM output is
therefore captured by a register at its pin edge with no logic between. Hold
is 0.85 ns on the address and 1.05 ns on the data inputs (0.34 and 0.41 ns
at the fast corner). The bit masks are tied high, ``A_DLY`` is tied high and
the BIST inputs are tied off. Each SRAM then has about 75 timed inputs, and
a data input needs two ``sg13g2_dlygate4sd3_1`` cells to meet hold, so
14 x 75 x 2 = 2,100 delay cells are budgeted. Clocking an SRAM up to 0.3 ns
early saves some of them where the skew budget has room.

Every dump writes whole words, with slots 2 and 3 written as zero in
reduced_power. No sweep can then read a field left from power-up or from an
earlier full_rate slot.

Floorplan
---------

The first estimate put 2,700 scan flip-flops of 63.5 um² into a partition of
18,000 cells, about 21 um² a cell or 378,000 um² in all. With 186,000 um² of
SRAM that gave a core of 1,290 x 825 um at 53%. The outline is now sized
from the area that a placement measures.

The partition's start area is the area of its cells and SRAMs after one
synthesis and global placement with shared tie cells (see `Tie cells`_),
with the spare groups and their ties counted (see `Spare cells`_).
Release 1.4's RTL, with the detector's smaller arithmetic, measured
624,358 um² without spares. With the spares placed on a trial outline it
measured 632,401 um², and ``scripts/outline_size.py`` derives the outline
from that figure: the core is 632,401 um² over 0.53 at release 1.2's core
aspect ratio of 1.5628, its height rounded up to 232 rows of 3.78 um and
its width to 2,835 sites of 0.48 um, which gives 1,360.80 x 876.96 um
(1,193,367 um²). The die adds a margin of 4.8 um on each side and one row
at the top and bottom, so it is 1,370.40 x 884.52 um, or 1,212,146 um²,
within the goal of 1,240,000 um². A start area up to 646,937 um² would
have met the goal (234 rows by 2,875 sites), and the derivation holds back
1,000 um² for the re-measure on the new core. Re-measured there, the start
area is 633,329 um², 53.07% of the core, since the spare insertion fitted
4 more groups on the larger core (`Spare cells`_).

The four partitions stand in two rows with the top's band between them.

* Width: 40.32 + 300 + 2 x 1,370.40 + 29.76 + 40.32 = 3,151.20 um (margins,
  the 300 um shift of the south row, two partitions and their channel).
* Height: 2 x 41.58 + 2 x 884.52 + 589.68 = 2,441.88 um (margins, two
  partitions and the band).
* Die: 7,694,852 um² at an aspect ratio of 1.29, within the goal of
  7,900,000 um².

The band holds a stack of three SRAMs at each end (3 x 118.78 =
356.34 um) and the two channels of 116.67 um that their pin edges face.
Because the top's cells fill only about a third of the band, it is three
rows shorter than in release 1.2 (589.68 um against 601.02 um, with
channels of 122.34 um). The keep-out,
the channel of 29.76 um, the pin edges, the pin-cluster corners and the
orientations are those of release 1.2.

=======  ==========  ===========  ==================  ==================
copy     place       orientation  pin cluster corner  distance to centre
=======  ==========  ===========  ==================  ==================
u_corr0  north-west  R0           south-east          459.7 um
u_corr1  north-east  MY           south-west          430.0 um
u_corr2  south-west  MX           north-east          430.0 um
u_corr3  south-east  R180         north-west          459.7 um
=======  ==========  ===========  ==================  ==================

Every pin cluster sits at the corner of the partition's inner edge that
faces the die centre. The distances are Manhattan from the die centre to
each cluster corner, on release 1.4's outline, 10.56 um narrower and
15.12 um lower than release 1.6's. The keep-out takes the die's
north-east 300 x 300 um and holds no cells and no Metal1 to Metal5. The
north row ends 40.32 um short of it. The south row is shifted 300 um east,
which leaves a 300 x 884.52 um strip at its west end for the sample input,
and a 300 x 626.10 um strip east of ``u_corr1`` and below the keep-out for
the stream ports.

The release 1.6 outline moved the pins with the floorplan that each edge
faces, in their order and at their pitch: the south pins 5.28 um east with
the channel between the south partitions, the east pins 10.56 um east and
7.56 um north with the die's edge and the north row's lower edge, and the
west pins not at all. ``flow/burwell_acq/pins.tcl`` takes these shifts from
the outline that the released pin order states.

An SRAM blocks Metal1 to Metal4, so no SRAM may stand between a pin cluster
and the die centre. The six band SRAMs therefore stand in two stacks of
three at the band's ends. The west stack holds three store banks, and the
east stack the other two and the code SRAM. The band is 3,070.56 um long
inside the margin, and the stacks leave 3,070.56 - 2 x 784.48 = 1,501.60 um
between them for the top's logic, with the broadcast registers at the die
centre. Inside a partition the I SRAM lies along the outer edge and the
Q SRAM along the inner edge beside the pin cluster, both with their pins
facing in, and the lanes and detector fill the 876.96 - 2 x 118.78 =
639.40 um of core between them.

Partitions route Metal1 to Metal5 and carry their grid on Metal5
(horizontal) and TopMetal1 (vertical), with Metal5 straps across the SRAMs'
Metal4 supply pins. The top routes signals up to TopMetal1, and TopMetal2
(horizontal) carries power across the whole die and joins the partitions'
TopMetal1 stripes. A partition blocks every signal layer of the top, so the
south pins reach the band through the 30 um channel of the south row. The static
IR drop limit of 3% per rail is shared as 1.5% in the top and 1.5% in the
partition.

Each level's drop is computed with the feed it has in use. The top is fed
along every TopMetal2 strap, which is how the chip must feed it (see the
integration notes). A partition is fed only where the top's TopMetal2
straps cross its TopMetal1 stripes. On release 1.6's outline these are
345 TopMetal1 to TopMetal2 vias of each rail over each copy, but 322 of
VSS over the north copies.
``scripts/partition_sources.py`` maps those vias from the routed top into
the partition's coordinates and takes, for each rail, the copy with the
fewest feeds and the longest stripe to a feed (``u_corr1``, 30.48 um on
VDD and 57.80 um on VSS), and the partition's sign-off reads them as its
``power.sources``.

Measured size
^^^^^^^^^^^^^

The tables count the placed cells of release 1.4's layout (commit ad2ee6e,
``make cell-classes``). Partition figures are for one copy, and the block is four copies
and the top's own cells. Areas are LEF sizes in um², without fill and tap
cells. Every flop is a scan flip-flop, and repair buffers are split by the
reason that the repair gave them.

.. list-table:: Placed cells by class
   :header-rows: 1

   * - class
     - acq_corr cells
     - acq_corr um²
     - burwell_acq cells
     - burwell_acq um²
     - block cells
     - block um²
   * - flops
     - 4,106
     - 260,833
     - 4,208
     - 267,874
     - 20,632
     - 1,311,205
   * - latches
     - 0
     - 0
     - 1
     - 31
     - 1
     - 31
   * - tie cells
     - 608
     - 4,413
     - 418
     - 3,034
     - 2,850
     - 20,684
   * - clock tree cells
     - 1,339
     - 14,190
     - 781
     - 10,759
     - 6,137
     - 67,521
   * - clock gates of the RTL
     - 10
     - 308
     - 12
     - 370
     - 52
     - 1,604
   * - clock gate copies
     - 567
     - 17,489
     - 807
     - 24,892
     - 3,075
     - 94,848
   * - antenna diodes
     - 10
     - 54
     - 800
     - 4,355
     - 840
     - 4,572
   * - repair buffers, setup
     - 851
     - 5,186
     - 3,660
     - 26,501
     - 7,064
     - 47,243
   * - repair buffers, hold
     - 268
     - 3,424
     - 421
     - 4,924
     - 1,493
     - 18,619
   * - repair buffers, fanout
     - 417
     - 3,115
     - 436
     - 3,290
     - 2,104
     - 15,751
   * - repair buffers, slew
     - 1,552
     - 11,806
     - 363
     - 4,445
     - 6,571
     - 51,670
   * - repair buffers, capacitance
     - 23
     - 169
     - 74
     - 539
     - 166
     - 1,214
   * - repair buffers, ports
     - 190
     - 1,388
     - 166
     - 1,513
     - 926
     - 7,065
   * - repair buffers, band split
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - logic rebuilt by repair
     - 0
     - 0
     - 312
     - 2,952
     - 312
     - 2,952
   * - mapped logic
     - 17,813
     - 173,529
     - 11,517
     - 103,401
     - 82,769
     - 797,518
   * - standard cells
     - 27,754
     - 495,905
     - 23,976
     - 458,880
     - 134,992
     - 2,442,498
   * - SRAM macros
     - 2
     - 186,361
     - 6
     - 559,083
     - 14
     - 1,304,527

The block holds 134,992 placed cells against release 1.3's 139,723. The
partition's start of placement is compared below with release 1.3's. The
share is of the core's row area.

.. list-table:: Start of placement of acq_corr
   :header-rows: 1

   * - class
     - 1.3 cells
     - 1.3 um²
     - 1.3 share
     - 1.4 cells
     - 1.4 um²
     - 1.4 share
   * - SRAM macros
     - 2
     - 186,361
     - 15.1%
     - 2
     - 186,361
     - 15.8%
   * - flops
     - 4,457
     - 283,045
     - 23.0%
     - 4,106
     - 260,766
     - 22.1%
   * - tie cells
     - 594
     - 4,311
     - 0.4%
     - 550
     - 3,992
     - 0.3%
   * - clock gates
     - 10
     - 308
     - 0.0%
     - 10
     - 308
     - 0.0%
   * - logic
     - 18,263
     - 178,054
     - 14.5%
     - 17,865
     - 172,912
     - 14.7%
   * - all
     - 23,326
     - 652,079
     - 53.0%
     - 22,533
     - 624,339
     - 53.0%
   * - core (rows)
     -
     - 1,230,544
     -
     -
     - 1,178,489
     -
   * - die
     -
     - 1,249,617
     -
     -
     - 1,197,156
     -

The ties drive 4,669 pins in a partition of releases 1.2 and 1.3, 4,313 in
release 1.4, whose detector has fewer registers, and 2,177 at the top.
Release 1.2 started with one tie for each pin and shared them only after
placement.

.. list-table:: Tie cells
   :header-rows: 1

   * - level
     - release
     - ties at the start
     - loads a tie
     - ties in the end
     - loads a tie
   * - acq_corr
     - 1.2
     - 4,679
     - 1.00
     - 1,049
     - 4.45
   * - acq_corr
     - 1.3
     - 594
     - 7.86
     - 650
     - 7.18
   * - burwell_acq
     - 1.2
     - 2,187
     - 1.00
     - 1,379
     - 1.58
   * - acq_corr
     - 1.4
     - 550
     - 7.84
     - 608
     - 7.09
   * - burwell_acq
     - 1.3
     - 283
     - 7.69
     - 418
     - 5.21
   * - burwell_acq
     - 1.4
     - 283
     - 7.69
     - 418
     - 5.21

Releases 1.3 and 1.4 hold each level to release 1.1's count of hold
buffers (``make hold-cells``).

=======  ========  ===========
release  acq_corr  burwell_acq
=======  ========  ===========
1.1      334       482
1.2      382       501
1.3      284       445
1.4      268       421
=======  ========  ===========

Most of the cells are needed as the design stands. The flops are the RTL's
registers, all of them scan flops. Fanout, slew and capacitance buffers
repair the kit's limits, and port buffers give every pin of a level a known
load and drive. The clock tree is needed, and so are the gate copies, which
keep the gated and free registers of a leaf cluster under one tree parent
(see `Gate copies in the clock tree`_). Most of the top's antenna diodes
guard the nets at the partition edges, whose antenna ratio the partition's
abstract does not carry.

Release 1.3 changed four causes.

* Tie cells are shared from the floorplan on (see `Tie cells`_). In release
  1.2 the start area held 26,345 um² (2.0% of the core) of ties that the
  layout removed later.
* Synthesis maps at high effort, which puts logic that has slack into
  smaller cells. The partition's logic at the start is 178,054 um² against
  184,053 um².
* The partition's timing-driven global placement no longer keeps its own
  repair (``GPL_KEEP_OVERFLOW = 0``). In release 1.2 it kept 2,464 setup
  buffers in a placement that already had +0.5 ns of worst slack. The
  partition now has no setup buffer, and its worst setup slack after
  routing is 0.717 ns at the slow corner. The repair after placement adds
  more slew and fanout buffers than before (1,975 and 762, against 198 and
  405), and the partition's repair buffers fell from 3,783 to 3,259. The
  top keeps the placer's repair, because its placement ends about 2 ns
  short.
* The SRAM clocks lead their registers, which cut the hold buffers (see
  `Gate copies in the clock tree`_).

Release 1.4 changed the detector's arithmetic (see `Detector arithmetic`_),
which took 351 flops and 5,142 um² of logic out of the partition's start.

Tie cells
^^^^^^^^^

Every flop of the kit has a reset pin, so a register without a reset has
its ``RESET_B`` pin tied high, and some inputs are tied low. Synthesis leaves
one tie cell for each constant. The flow's stock repair then gives each
tied pin a tie of its own at the floorplan, and shares them again only after
placement (from 4,679 to 1,049 in a release 1.2 partition). A tie for each
pin therefore exists only to size the outline, and it made release 1.2's
start area 2.0% of the core too large.

``flow/common/tie_share.tcl`` shares the ties instead, and the stock tie
repair is switched off (``SKIP_REPAIR_TIE_FANOUT``). Each tie drives a group
of at most 8 tied pins (``TIE_GROUP_SIZE``) within a span of 80 um
(``TIE_GROUP_SPAN``, half the perimeter of the group's box).

* After the floorplan the pins of each constant are sorted by instance and
  pin name and taken 8 at a time, so that the bits of a register share a
  tie.
* After global placement, before the repair, the pins are grouped again by
  place. As for the gate copies, a group is cut in halves along the longer
  side of its box until each part fits the count and the span, and its tie
  is placed at the centre of the part.
* A tie net that reaches an SRAM pin is set dont_touch. The SRAM's tied
  pins lie side by side on the macro's edge, and the repair would otherwise
  give each of the 8 pins a tie of its own again.

The group size is the Liberty's ``default_max_fanout`` of 8, which applies
to a tie's output as to any other output, and which the sign-off's fanout
check holds on IHP. The layout's repair also splits every tie net of more
than 8 pins. A trial with 16 loads a tie came back with 393 more ties. With
the span of 80 um a tie net carries at most about 160 um of wire and 8 pins,
tens of fF against the output limit of 0.3 pF, so drive never bounds the
group. Reset behaviour is unchanged, because only the tie that drives a
pin changes.

Finding R15 of the `Burwell-ACQ design review`_ assumed about 14 loads a
tie, which the fanout limit rules out. With shared ties and high-effort
mapping the partition die is 1,249,617 um², which misses the goal of
1,240,000 um² by 0.78%. Mapping with an area goal saved only about 600 um²
more of start area and cost 0.31 ns of setup slack, so it is not used.
After these three attempts (shared ties, high-effort mapping and the area
goal) release 1.3 listed the miss as pending. Release 1.4 meets the goal
through the detector's arithmetic (see `Detector arithmetic`_).

Detector arithmetic
^^^^^^^^^^^^^^^^^^^

The detector reads one word of each sum SRAM a cycle, four 16-bit stored
sums each, and forms eight squares. Up to release 1.3 it split each square
into three byte products and registered them (49 bits a square, 392 flops),
then the 31-bit squares (248 flops), then the four 32-bit magnitudes. That
start area, 652,079 um² on the partition's core, held no cause left but the
RTL's own structure, so release 1.4 changes the detector's RTL after
freeze, bit-exact and cycle-exact at the partition's pins.

=====  ==================================================  ======
stage  registers                                           flops
=====  ==================================================  ======
1      eight 31-bit squares (``corr_square``)              248
2      four 32-bit magnitudes                              128
3      two pair winners with their slots                   68
4      the best cell (magnitude, bin)                      36
5      the best cell again (``rank_*``)                    36
=====  ==================================================  ======

Each stage also carries the word's hypothesis, ok flags and sweep and dump
flags. The first stage squares each stored sum whole. It starts at the SRAM
wrappers' read registers and the dump's data registers, passes the sweep
multiplexer, and had +0.730 ns at placement and +1.927 ns after the tree at
the slow corner, with no credit for the SRAM clock lead. The squares take
one stage where the byte products took two, so the rank stage holds the best
cell one more cycle, and the pins see each result in the same cycle as
before. The best cell is the narrowest point of the pipeline, so the delay
costs 48 flops, against 144 for a delay of the magnitudes. The square is
written as one signed product, which synthesis mapped into fewer cells than
either the folded byte squares (144 product bits a square) or a folded
whole square (136). The detector fell from 113,865 to 91,173 um² at
synthesis and from 1,093 to 742 flops, and the partition's start area from
652,079 to 624,358 um² (``runs/detector_area_1_4.rst``).

Clock structure
---------------

clk_fast and clk_safe enter on the south edge, pass their test muxes
(``u_scan_mux_fast``, ``u_scan_mux_safe``) and meet in ``u_clock_mux`` at
the band. The mux output passes ``u_scan_mux_core`` to ``clk_core_root``.
One tree then reaches the six band SRAMs, the top's registers and the four
partitions' ``clk_core`` pins. Each partition's own tree reaches its two
SRAMs and its registers. Its latency is fixed at the first partition run
and used as the target of the top tree at the partition pins.

======================  ======  =================================
clk_core insertion      budget  note
======================  ======  =================================
pin to mux              0.6 ns  about 940 um up the south channel
mux and test muxes      0.4 ns  kit NAND stages
top tree                1.2 ns  band SRAMs and partition pins
partition tree          1.5 ns  fixed first, target for the top
spare                   1.4 ns  5.1 - (0.6 + 0.4 + 1.2 + 1.5)
total, pin to farthest  5.1 ns  limit in both functional modes
======================  ======  =================================

clk_samp and clk_sys have 2.7 ns of insertion and 0.5 ns of skew. clk_samp
is further bounded at the input registers (see below), so its whole tree
lies below 1.8 ns.

Clock skew
^^^^^^^^^^

The skew limit of 0.6 ns holds across both levels, from the earliest
clk_core sink (an SRAM clock pin) to the latest register. Each level's share
is the spread of its registers and the lead of its SRAM clock pins before
its earliest register. An SRAM wants up to 0.41 ns of hold on its inputs at
the fast corner, so its clock leaf is fed from higher up the tree
(``flow/common/sram_clock.tcl``, ``SRAM_CLOCK_LEVELS``) to save hold
buffers, and the lead moves in whole tree stages. The partition's lead also
sets where the top's tree clocks the partition, because the tree builder
balances a partition's clock pin by its timing view's latency, which is
that of its earliest sink. A partition with less lead is clocked earlier
against the top's registers, and its output paths to the top then need
hold buffers.

The leads were therefore chosen as a pair, the least whole stages that keep
both levels' hold buffers within their goals (334 and 482) and the flat
skew within the limit. These are the trials on release 1.4's outline, each
routed to the end (hold buffers from ``make hold-cells``' count, flat skew
from ``make clock-check`` at the slow corner):

==============  ========  ==============  ==============  ==========
partition lead  top lead  partition hold  top hold        flat skew
==============  ========  ==============  ==============  ==========
0               1         332             708             0.556 ns
0               2         332             448             0.689 ns
1               0         268             572             0.451 ns
1               1         268             450             0.532 ns
1               2         268             382             0.626 ns
2               2         255             497             0.574 ns
==============  ========  ==============  ==============  ==========

Release 1.4 takes one stage at each level. With one stage of lead, three
of the top's SRAM leaves came onto one tree net, which then drove 10 loads
against the fanout limit of 8, so a leaf whose net above is full takes the
nearest net of the same stage and polarity (``SRAM_CLOCK_FANOUT``). That
changed the top's tree, and the release has 268 and 421 hold buffers and a
flat skew of 0.552 ns. Its shares at the slow corner, from the levels'
final reports:

=========  ===============  =========  ========
level      register spread  SRAM lead  share
=========  ===============  =========  ========
partition  0.235 ns         0.198 ns   0.433 ns
top        0.232 ns         0.227 ns   0.459 ns
=========  ===============  =========  ========

The two shares add up to 0.89 ns, more than the limit, while the flat skew
is 0.552 ns (``make clock-check``, from a top SRAM pin at 2.315 ns to a
partition register at 2.866 ns). The partitions' registers (about 2.64 to
2.87 ns from the clk_fast pin) and the top's (2.54 to 2.77 ns) overlap, and
so do the SRAM leads, so the sum of the shares overstates the skew. The flat skew measured on the
routed top is the bound, and ``make clock-check`` holds it to 0.6 ns at both
corners in both functional modes. No split of the 0.6 ns into level shares
that add up was found with leads that meet the hold goals.

Clock mux placement
^^^^^^^^^^^^^^^^^^^

The floorplan (``flow/burwell_acq/macros.tcl``) fixes the 19 cells of
``u_clock_mux``, ``u_scan_mux_fast``, ``u_scan_mux_safe`` and
``u_scan_mux_core`` as one group at the centre of the channel between the
south partitions, where the clk_fast pin's wire enters the band. The six
stages of the clk_fast path stand in one column, one stage a row in signal
order from the band's bottom row up. Each stage's A pin lines up with the
Y pin of the stage below it, so every stage wire is the same short vertical
hop. Each NAND of a pair drives one NAND input, and both see the same load.
The three stages of the
clk_safe path take the column to the west, and the side cells (mode
inverters, scan gates and the falling-edge enable flops) stand outside the
two columns. ``clk_core_root_buffer`` is placed one row above the last
stage, with its A pin over that stage's Y pin. The duty cycle then no
longer depends on where the scan stitching pulls the cells.

Releases 1.1 and 1.2 moved clk_fast's test mux in a routed ECO. With the
group in place that move made the ECO's own stage table worse, from -13.9
to -30.7 ps of distortion at the root buffer in a trial on release 1.2's
outline, and from -9.7 to -35.5 ps in a trial on release 1.3's layout, so
release 1.3 has no ECO. The shortest clk_core phase must stay
at least 3.535 ns at both corners with the SDC's pin drive. The mux check
on the routed top (``make mux-routed`` in release 1.4's ``make signoff``,
commit 072ebfd) gives these figures, beside release 1.3's. The column and
its cells are as in release 1.3, and the pin wire's load changed with the
new outline and its routed neighbours (114 fF and 421 ohm, against 129 fF
and 432 ohm).

.. list-table::
   :header-rows: 1

   * - corner
     - distortion
     - distortion, buf_1 drive
     - shortest phase
     - release 1.3 distortion
     - release 1.3, buf_1 drive
     - release 1.3 shortest phase
   * - slow
     - 21.1 ps
     - 60.4 ps
     - 3.550 ns
     - 8.6 ps
     - 81.6 ps
     - 3.561 ns
   * - fast
     - 5.9 ps
     - 33.6 ps
     - 3.564 ns
     - 0.5 ps
     - 42.9 ps
     - 3.570 ns

The buf_1 columns give the distortion when a ``sg13g2_buf_1`` drives the
clk_fast pin in place of the SDC's driving cell.

Clock gating
------------

Registers that hold for most of a pass have their clock stopped by a
designed gate. Every gate is an ``acq_clock_gate``
(``rtl/common/acq_clock_gate.sv``), which holds one latch-based gate of the
kit, ``sg13g2_slgcp_1``. Its latch is open while the clock is low and closes
at the rising edge, so the enable present just before an edge decides
whether that edge passes. The level's ``scan_en`` drives the test enable,
which holds every gate open in scan_shift so that each gated flip-flop
shifts.

The enable of a gate is the OR of every load, shift, synchronous clear and
falling valid flag of its group. Each term comes from a flip-flop of the
gate's clock with at most one gate level between them. Where a term
would need more logic, a dedicated enable flip-flop computes it one cycle
ahead from the next state. The top's gated registers keep their
asynchronous reset, and each of the top's enables also holds its gate open
while the domain's synchronized reset (``rst_core_n`` or ``rst_samp_n``) is
asserted. Without this term a register whose reset is already low at time
zero sees neither a reset edge nor a clock edge in simulation, and keeps its
random start value. The partition's gated registers have no reset and need
no such term.

The table lists the gates at L = 32, with instances named within their
level. The top's enables also contain the reset term, which the table
leaves out. The open column counts the cycles in which a gate passes an
edge in the power window of the testbench's workload run with
``+full_rate_only`` (its two full_rate searches). The window is 31,926
clk_core cycles, or 9,331 clk_samp cycles.

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 30 22 10

   * - level
     - instance
     - clock
     - registers gated (flops)
     - enable
     - open
   * - partition
     - ``g_shadow[g].u_gate_shadow`` (g = 0 to 3)
     - clk_core
     - shadow chain of lane group g, ``shadow_i`` and ``shadow_q`` of its
       8 lanes (304 each)
     - ``wiped_last[g] || dump_start || dump_active``
     - 27 each
   * - partition
     - ``u_dump.u_gate_port``
     - clk_core
     - SRAM port, ``sums_address``, ``sums_data_i`` and ``sums_data_q``
       (136)
     - ``dump_start || active || read_request``
     - 536
   * - partition
     - ``u_detect.g_stage[0].u_gate_stage``
     - clk_core
     - square stage, ``square_i``, ``square_q`` and ``square_hyp`` (256)
     - ``pick_sweep || cell_valid``
     - 536
   * - partition
     - ``u_detect.g_stage[1].u_gate_stage``
     - clk_core
     - magnitude stage, ``mag`` and ``mag_hyp`` (136)
     - ``square_live``
     - 536
   * - partition
     - ``u_detect.g_stage[2].u_gate_stage``
     - clk_core
     - pair stage, ``pair_mag``, ``pair_slot`` and ``pair_hyp`` (76)
     - ``mag_live``
     - 536
   * - partition
     - ``u_detect.g_stage[3].u_gate_stage``
     - clk_core
     - best cell, ``best_mag``, ``best_bin`` and ``best_hyp`` (44)
     - ``pair_live``
     - 536
   * - partition
     - ``u_detect.g_stage[4].u_gate_stage``
     - clk_core
     - rank stage, ``rank_mag``, ``rank_bin`` and ``rank_hyp`` (44)
     - ``best_live``
     - 536
   * - top
     - ``u_config.u_gate_config``
     - clk_core
     - parser pointers and halves, ``shadow``, the code and playback write
       ports, ``poly_c0`` to ``poly_d1``, ``thr_peak``, ``thr_ratio``,
       ``rate_mode``, ``store_shift``, ``pass_limit``, ``epoch_count``
       (559)
     - ``(state != StateHeader) || search_started``
     - 5
   * - top
     - ``u_predict.u_gate_predict``
     - clk_core
     - every register of the prediction unit (680)
     - ``start || running || draining``
     - 40
   * - top
     - ``u_decision.g_fields[k].u_gate_fields`` (k = 0 to 3)
     - clk_core
     - copies of partition k's peak and runner-up fields (89 each)
     - ``(det_peak_valid[k] && !peak_valid[k]) ||
       (det_runner_done[k] && !runner_done[k])``
     - 4 each
   * - top
     - ``u_decision.u_gate_picks``
     - clk_core
     - win registers of the six ``acq_pick`` stages (270)
     - ``|change_history``
     - 12
   * - top
     - ``u_decision.u_gate_decision``
     - clk_core
     - search number, report fields, global peak, ratio product and
       compare (185)
     - ``tallying || search_armed || window_refused``
     - 32
   * - top
     - ``u_decision.u_gate_result``
     - clk_core
     - result packer, ``packet_events``, ``writing``, ``writing_result``,
       ``word_index`` and ``res_word*`` (41)
     - ``writing || packet_due``
     - 16
   * - top
     - ``u_sample_input.u_gate_capture``
     - clk_samp
     - capture counter, ``capturing`` and ``sample_index`` (17)
     - ``capture_start || capturing``
     - 0
   * - top
     - ``u_sample_input.u_gate_packer``
     - clk_samp
     - requantizer, packer and their flags (77)
     - ``packer_due``
     - 0
   * - top
     - ``u_sample_input.u_gate_transfer``
     - clk_samp
     - word transfer, ``transfer_data``, ``transfer_first``,
       ``transfer_last`` and ``transfer_toggle`` (67)
     - ``packer_full``
     - 0

In all, 1,908 flip-flops of a partition are gated, and 2,091 clk_core and
161 clk_samp flip-flops of the top. In the window three passes end in each
partition. A shadow gate opens for the load and the 8 shifts of each
unload, and the port and each detector stage open for the 24 dumped words
and the 512 reads of two sweeps, each stage one cycle behind the one
before. At the top the configuration gate opens once for each of the
window's three packets (START, MODE, START) and once for each search's
epoch count. Each search opens the prediction gate for its start, 16
steps and 3 drain cycles, the decision gate for 16 cycles and the result
gate for the 8 cycles of its packet. Each partition's fields are taken once
for the peak and once for the runner-up, and the picks gate opens for two
cycles after each of the six flag changes. No capture runs in the window.

The fields gates take their enable from the partitions' flag registers
across the partition pins, through one AND-OR level. This is the only
enable path that crosses a level. The top adds eight free flip-flops for
its enables:

* ``draining`` and its two stages, which keep the gate open for three
  cycles after ``running`` falls while the multiplier pipeline drains
* ``change_history`` (2 bits), which shifts in that some partition flag
  differs from its copy in the decision unit
* ``tallying``, set from the next search state in PeakPick, RunnerPick,
  Product and Compare
* ``packet_due``, set from a next state of Report or a pending event
* ``packer_due``, set from the next values of ``capture_start``,
  ``decimated_valid``, ``nibble_valid`` and ``packer_full``

Some gated registers now hold values that differ from release 1.1 in cycles
where nothing reads them. The Clock gating section of
`Burwell-ACQ interface`_ lists them.

These groups stay free:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - group
     - level
     - reason
   * - input registers
     - partition
     - They follow the pins in each cycle and have no load condition
       inside the partition.
   * - lane accumulators
     - partition
     - They add in every cycle of a pass.
   * - NCO phases and code line
     - partition
     - They step in every cycle of a pass.
   * - clock mux stages
     - top
     - They run on the falling edges of clk_fast and clk_safe and must see
       every edge of both sources during a switch.
   * - synchronizers
     - top
     - A synchronizer must sample in every cycle, or its crossing is seen
       late.
   * - FIFO pointers
     - top
     - Their load condition is a compare of pointers from two domains, not
       a flip-flop of their own clock.
   * - west pin registers and half-band delay line
     - top
     - The first decimated samples of a capture use the samples ahead of
       ``x[0]``, so the filter must shift between captures (R12 of the
       `Burwell-ACQ design review`_).
   * - strobe receiver
     - top
     - It must see every clk_samp edge to take a strobe, and to take its
       reference after a reset.

The broadcast, the code generator, the sample store, the sequencer, the
packet port's data registers and the sample input's clk_core word register
are not gated in this release.

Gate copies in the clock tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The registers of a group can spread over a whole partition or the band.
One gate at the head of their branch would part them from their free
neighbours close to the root. Before the placement is repaired,
``flow/common/clock_gates.tcl`` therefore splits each gate into copies that
drive one leaf cluster each. It cuts a group in halves along the longer
side of its box until each part fits in a count and a span (half the
perimeter of the box), and places each copy at the centre of its cluster.
The partition takes 8 registers (the tree's leaf fanout) within 60 um, and
the top 6 within 45 um (``GATE_CLUSTER_SIZE``, ``GATE_CLUSTER_SPAN``),
because a copy of eight registers at the top still slewed 155 ps at the
typical corner against the limit of 150 ps. Each copy joins the placement
region of its gate. At the top, whose capture registers are legalized into
the sample input strip, the pre-CTS hook splits the copies once more on
legal places. The copies take the gate's clock, enable and test enable. The
tree then reaches the copies and the free registers as siblings under the
same parents, so a gated register and its free neighbour part only at the
gate (R13 of the `Burwell-ACQ design review`_). The span also keeps the
gate's weak output within the clock slew limit where a group's registers
lie far apart, as at the top.

In the partition the tree builder still puts a buffer below most copies. A
trial built the tree on clk_core alone with copies of 6 registers within
45 um, so that no buffer sat below a copy as R13's fix intends, and hold
cells rose from 325 to 381. The SRAM clock then arrived later, while the
SRAM inputs want up to 0.41 ns of hold at the fast corner, and most hold
cells sit on the SRAM data inputs (242 of 325 in that trial). Release 1.3
therefore fed the leaf buffer of the SRAM clock pins from two stages
higher in the tree (``flow/common/sram_clock.tcl``), and hold cells fell to
284 in the partition and 445 at the top. Release 1.4 feeds it from one
stage higher at both levels, for the reasons in `Clock skew`_. The tree
builder now also pairs inverters, so where the stage passed inverts, the
SRAMs' leaf is rebuilt as the opposite cell of the same drive, and the
SRAMs keep the rising edge.

The equivalence check compares the RTL with a netlist in which every copy
is merged back. ``scripts/merge_gate_copies.py`` drops a copy when its
clock, enable and test enable trace through buffers to the same nets as
those of its gate, and moves the copy's loads onto the gate's output. A
copy whose inputs differ from its gate's stops the script before the proof.

Timing budgets
--------------

All figures are at the slow corner with 5% OCV.

* SRAM read to its output register: a 5.2 ns read grows to about 5.5 ns with
  OCV, and 7.143 - 5.5 - 0.214 = 1.43 ns remain. After register setup
  about 1.3 ns is left for wire and skew, so the register sits at the pins.
* Broadcast register to partition input register: the longest route from
  the die centre to a pin cluster is about 460 um with no SRAM in the way.
  A budget of 700 um leaves about 5 ns of the 7.14 ns cycle.
* Sample pins: with an input delay of 13.4 ns, 24.438 - 13.4 - 0.733 =
  10.3 ns remain for setup. With a minimum of 1.5 ns, clk_samp latency at
  the input registers must stay under about 1.3 ns (1.5 ns less 0.05 ns
  uncertainty and the register's hold), or hold needs buffers.
* Stream ports: 20 - 9 - 0.6 = 10.4 ns remain for clock insertion, logic
  and wire on both input and output paths. The ports are registered at the
  east edge. Because the minimum input delay is 0 ns, each input needs
  delay at least equal to the clk_sys latency at its register plus 0.05 ns.
* Long arithmetic is pipelined in the RTL: the 32-bit NCO phase, the 19-bit
  lane adds, the 16-bit squarers of the detector and the polynomial
  multiplier.

In reduced_power the clk_core period is 16.29 ns, and only hold stays as
tight. Hold is closed at the fast corner too.

Scan
----

Every flip-flop is a scan flip-flop and shifts on scan_clk. Chains stay
within one level and hold at most 500 flip-flops, and 450 is the design
target. The first synthesis gave 4,453 flip-flops in a partition and
4,200 in the top, so each level has 10 chains (about 446 and 420 flip-flops
a chain), and the ``scan_in`` and ``scan_out`` ports carry 50 chains, 10 for
the top and 10 for each partition copy. The mux's
falling-edge flip-flops form one run inside a core chain, behind the core
flip-flop nearest to them, so that every chain starts and ends on a
rising-edge flip-flop of its own tree. Scan flip-flops are swapped in after
the floorplan, and the chains are stitched by place after global placement,
with a buffer at each chain port and at ``scan_en``. The ports stand in the
RTL with their outputs tied low.

Verification and measurement
----------------------------

The bit-exact Python model in ``model/`` implements the interface
specification, and ``tests/gen_cases.py`` writes its vectors as hex files
into ``tests/cases/corr/`` and ``tests/cases/top/``. The partition unit test
in ``tests/unit/`` compares every stored word and the detector outputs with
the model at L = 32, 36 and 40, and runs in CI. The top-level testbench in
``tb/`` is written from the specification alone, independently of the RTL.
Its runs must finish within 40 seconds together, and for this reason most
top cases use the pass limit.

============  ======================================================================================================
bench run     content
============  ======================================================================================================
workload      one-pass and two-pass searches in both modes on a preloaded store, latency figures, activity for power
cases         model cases from ``tests/cases/top/``
live          live captures from ``samp.hex``, with either alignment of ``x[0]``
clock_switch  rate mode changes, with strobes during the switch
resets        each reset alone in mid-traffic, and an access in the first cycle after it ends
packets       malformed packets, packets during a search, back-pressure on both streams, events
============  ======================================================================================================

The cases include a peak on a partition boundary bin beside a strong
neighbour, signal energy in the first samples of a capture, a reduced_power
search after a strong full_rate slot, a pass-limited search after a full
one, and a window refusal.

Each target that the sign-off command does not measure gets a short project
script, and a pending key until it passes. Their figures are listed in the
integration notes.

* clock insertion and skew of clk_core, clk_samp and clk_sys, flat
* the mux's shortest output phase over 200 switches each way at random
  select times, in gate-level simulation with SDF at both corners
* flat setup and hold across the hierarchy in all three modes
* DC electromigration from the IR current files and the LEF limits
* a scan shift simulation through every chain
* a four-state reset simulation with no control output unknown after reset
* a hold check bound to every clock gate in all seven bench runs on the RTL,
  with a table of each gate's open cycles in the workload's power window
  against the counts of `Clock gating`_ (``make gate-check``).
  A copy of the RTL with one enable term removed must report misses
  (``make gate-check-bad``).
* a capture after an idle gap of 100,000 clk_samp edges, whose 2 x 1,279
  store words are compared with the model (``make capture``). A copy that
  shifts the half-band delay line only while capturing must fail
  (``make capture-bad``).
* a floorplan check of utilization, channels, keep-out, pin sides, macro
  orientation, routing layers and chain lengths

Search edge flags
-----------------

Bits 3 and 4 of a result header carry the code edge and the Doppler edge
(interface, section Search edge flags). A peak whose exclusion zone of
2 hypotheses and 1 bin reaches past the searched cells may be the clipped
side of the true peak, and the flags let the acquisition software re-centre
the window or the Doppler seeds for the next slot.

The flags came after the RTL freeze. Release 1.5 added them to release
1.4's routed top as a functional ECO, with the RTL, model and test changes
held as patches. Release 1.6 is a base-layer spin, so the patches are now
part of the RTL, the model, the testbench and the cases, and the result
packets are bit-exact with release 1.5's. The RTL changed after freeze
because release 1.5 changed the function. The partition's RTL is
unchanged.

The decision unit already holds every input of the flags in registers when
it writes word 0: the report's status, the passes run ``P``, the report's
rate mode, and the global peak's hypothesis and bin. The flags are compare
logic in ``acq_edge_flags`` in front of ``res_word`` bits 3 and 4, so they
add no register, clock sink, scan cell or crossing. ``N = min(256, P * S)``
needs 9 bits. With ``S`` of L/4 in full_rate and L/2 in reduced_power and
the longest search of ``ceil(1024 / L)`` and ``ceil(512 / L)`` passes,
``P * S`` is at most 256 at 32 lanes, so the clamp is built only at 36 and
40 lanes, where it acts. The status is an input of both flags, because a
refusal clears ``P``, the hypothesis and the bin, which would otherwise set
both.

The flag logic's unit test (``tests/edge_flags``) covers every input of a
legal search at 32, 36 and 40 lanes. The top's testbench checks both flags
in every packet, and ``tests/edge256`` runs searches of 256 hypotheses
whose peaks lie on hypotheses 253 to 255, which take longer than the
testbench gives a case.

Spare cells
-----------

Once the chip's base layers are frozen, only metal changes are allowed, so
each level carries spare cells that a metal-only ECO can wire in. A group
is 13 cells on adjacent sites of one row, 54.24 um long and 205 um²:

======================  =====  ===============================================
cell                    count  use
======================  =====  ===============================================
``sg13g2_inv_2``        2      inversion, a delay
``sg13g2_nand2_2``      2      AND-OR logic, with the inverters any gate
``sg13g2_nor2_2``       2      OR-AND logic
``sg13g2_a21oi_2``      1      an AND-OR term
``sg13g2_a22oi_1``      1      a two-way select or compare term
``sg13g2_o21ai_1``      1      an OR-AND term
``sg13g2_mux2_2``       1      a select
``sg13g2_xnor2_1``      1      a bit compare
``sg13g2_buf_4``        1      a long wire or a fanout
``sg13g2_sdfrbpq_1``    1      a register with reset, in a scan chain
======================  =====  ===============================================

The kinds cover what release 1.5's synthesized flag difference used, and
each can be rebuilt from the others. Every input of a combinational spare
is tied low through the level's shared tie nets, which hold 8 loads at
most, and its output is left open. The flop's D is tied low and its reset
high. Its clock pin is a sink of the free-running tree of the logic around
it, never of a gated branch: clk_samp in the sample input's strip, clk_sys
among the packet port's stream-side registers, and clk_core elsewhere and
in the partition. The floorplan cannot see where that logic will lie (the
packet port's clk_sys registers end up in the band, and the stream strip
holds clk_core registers), so ``flow/common/spare_clocks.tcl`` moves each
spare flop, after global placement, to the root that most of its 16 nearest
flops run on, traced back through buffers, inverters and clock gates. The
scan stitch then takes each spare flop into a chain of its own clock
domain, so the chains shift through every spare, and they stay at 415
(partition) and 454 (top) flops at most. A group's 28 tied pins need
about 4 more tie cells, so a group takes about 235 um² with its ties.

``flow/common/spares.tcl`` places the groups in the floorplan stage, after
the rows are cut and before global placement, as fixed cells whose names
begin with ``spare_``. A group may stand only where a square of its length
around it is free rows, clear of blockages, macros, the keep-out, the
SRAMs' read register strips, the clock mux group and every other group,
which keeps groups out of channels narrower than a group. The script first
places groups over the units that a metal change would touch first, found
from the floorplan: in the partition three along each sums SRAM's pin edge,
beyond its read register strip, where the detector and the accumulation
control sit; in the top three at the partitions' output pins (the decision
unit), three in the stream strip (the packet port's stream side) and three
around the clock mux group (the sequencer and the muxes). It then places
each further group at the free place farthest from every group so far,
until the level has its least count and every free place lies within the
reach.

=========  ============  =====  ======  ===================================
level      least groups  reach  groups  least share
=========  ============  =====  ======  ===================================
partition  24            165    39      1% of the placed cells, 200 um
top        40            260    40      2% of the placed cells, 300 um
=========  ============  =====  ======  ===================================

The reach is shorter than the distance that every logic cell must keep to
a group's centre, because cells also sit in the margin of half a group's
length around the places where a group fits. ``scripts/check_spares.py``
measures the count, the ties, the open outputs, each flop's chain and
clock, and the distance of every logic cell to the nearest complete group
on the routed levels (``make check-spares``), and must fail on three bad
layouts with one fault each (``make check-spares-bad``).

The spares are not in the RTL. Equivalence compares the functional mode
with ``scan_en`` at 0, where a spare flop reaches only scan pins and the
combinational spares reach nothing. LVS and the sign-off's crossings run
with them in.

Default-threshold flag (release 1.7)
------------------------------------

An unplanned engine reset (a watchdog or a single-event protection reset
of the receiver) returns the configuration to its reset values. ``thr_peak``
then reads 0, so a search detects whenever its peak is at least twice its
runner-up (the reset ``thr_ratio`` of 32), and the software cannot tell
such a result from one under its own thresholds. Bit 5 of word 0, default
thresholds, tells it (interface, section Default thresholds flag). The state is one
register on clk_core, ``thr_applied``, cleared by the engine reset as
``thr_peak`` is and set by the THRESH commit that writes ``thr_peak``. The
decision unit loads its inverse into bit 5 of word 0 for status 0. Bit 5 of
the word register carries data in words 1 to 4, so the added term holds the
register's load enable and the word-0 condition of a result packet with
status 0 as well as the flag.

Release 1.6's base layers are frozen, so release 1.7 makes the change on
release 1.6's spare cells as a metal-only ECO of the top. The partition is
unchanged. As in release 1.5, the RTL, model, testbench and cases of the
head stay release 1.6's, so make rebuilds release 1.6, and the changes are
patches in ``eco/default_thresh`` that make applies to a copy.

The ECO works on release 1.6's final routed top, with fill in place, after
its DEF and GDS and the partition's have matched the release run's
checksums. ``scripts/eco_spare_map.py`` finds the literals of the new term
in the routed netlist by their values over random patterns of the
registers, and maps the term by hand onto two groups:

=====================  =======================================================
group                  cells
=====================  =======================================================
register group         the flop (D to the set logic, reset to the engine reset
                       net of its area), an inverter and an ``o21ai`` for
                       ``thr_applied | commit``
term group             a ``nor2``, two ``nand2`` and an inverter that OR the
                       set term into bit 5's next state
=====================  =======================================================

The register group is the complete group with a flop on clk_core's
free-running tree nearest to the commit and reset nets, and the term group
the one nearest to ``res_word[5]``. The flop keeps its clock pin, scan
connections and chain position. Unused inputs stay tied and outputs open.
The layout script (``flow/eco/apply_spares.tcl``) holds every other net,
connects the spares, and routes the changed nets on Metal2 and Metal3, so
that the wiring from Via3 up is unchanged. No cell is added, removed,
moved or resized. No diode can be added, so the antenna check must pass
without a cure. Hold repair would use spare buffers or inverter pairs of a
neighbouring group, or wire.

The ECO has its own level (``build/burwell_acq_eco``) and sign-off
configuration (``signoff/burwell_acq_eco.toml``) with the top's locked
limits, the patched synthesis as its netlist, and a frozen table whose
start is release 1.6's final routed top and which keeps the ports, pins,
pin order, outline, clock tree, base layers and every layer from Via3 up.
Its goals allow no added, removed, moved or resized cell and at most 30
rerouted nets. ``scripts/eco_net_diff.py`` names the nets whose wiring
differs and fails on a clock net, and ``scripts/eco_masks.py`` compares
release 1.6's and 1.7's merged GDS layer by layer and must name only
Metal1 to Metal3 and Via1 to Via2.

Release 1.8 base
----------------

Release 1.8 is a new base-layer spin. The flag of release 1.7 is now in the
RTL, the model, the testbench and the cases, so every result packet equals
release 1.7's, bit 5 included. ``thr_applied`` is an ordinary register of
the configuration unit on ``config_clk``, beside ``thr_peak``, which the
same THRESH commit writes. The release 1.7 patch had put it on the
free-running tree only because its spare flop hung there. The gate's enable
is open at the commit, so the results do not change. The RTL changed after
freeze because release 1.7 changed the function. The partition's RTL, and
its routed database, are release 1.6's. The spares that release 1.7 used
are spares again, and every group is unused.

Scan capture and the root offsets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The kit's scan flop checks setup and hold on D whatever ``SCE`` holds, so
the scan_shift analysis times every functional D path at scan_clk with
every root on scan_clk. That is the capture cycle of a scan test
(``scan_mode`` high, ``scan_en`` low), and the hold buffers on those paths
are needed for capture. The flow's shift scenes leave ``scan_en`` free so
that the gated registers are timed too.

Nothing balances the five roots' trees against each other in scan mode.
On the first routed run of this base, clk_sys's registers took scan_clk
0.843 ns (slow corner) and 0.329 ns (fast) before clk_core's mean, and
clk_samp's 0.482 and 0.207 ns. Their capture paths into clk_core and
clk_sys's result pins then needed 233 of the top's 522 hold buffers. Both
offsets grow from the fast to the slow corner about as a delay cell does,
so ``flow/burwell_acq/pre_cts.tcl`` puts a delay cell on the scan leg of
each of these roots' test muxes, ahead of the tree:

===================  ========================  ===============================
root                 cell                      delay on this load, slow / fast
===================  ========================  ===============================
``u_scan_mux_sys``   ``sg13g2_dlygate4sd3_1``  about 0.65 / 0.30 ns
``u_scan_mux_samp``  ``sg13g2_dlygate4sd2_1``  about 0.35 / 0.17 ns
===================  ========================  ===============================

Functional clocks do not pass the scan gate, so the functional trees,
their insertion and the west pins' budgets are unchanged. The scan port
skew is a limit of the specification (1.2 ns), and the delays bring it
from 0.866 ns to 0.284 ns at the slow corner. The top's hold buffers fell
to 333. ``runs/hold_buffers_1_8.rst`` has the counts by cause and the
attempt that was not kept.

40-lane derivative (release 1.9)
--------------------------------

The 32-lane product's thinnest margin is the reduced_power deadline,
121 us. The specification accepts 32 to 40 lanes a partition, and a faster
clk_fast is closed by the mux's shortest phase of 3.535 ns (141.4 MHz at
50% duty). The derivative therefore has 40 lanes a partition at the same
clocks. It builds the same modules, ``acq_corr`` and ``burwell_acq``, with
the defines ``ACQ_LANES=40`` and ``ACQ_CHAINS=11`` from its design files
(``designs/acq_corr_l40.json`` and ``designs/burwell_acq_l40.json``). Its
levels are ``acq_corr_l40`` and ``burwell_acq_l40``, each with its own flow
settings, build folder and sign-off configuration. Because the cell names
are shared, a chip library holds one product or the other.

Lane count in the RTL
^^^^^^^^^^^^^^^^^^^^^

The sequencer runs ceil(1,024 / L) passes in full_rate and ceil(512 / L) in
reduced_power, and the code generator starts pass p at L/8 x p chips past
the window's start in full_rate and at L/4 x p in reduced_power. At 32
lanes these fold to 32 and 16 passes and to 4p and 8p chips, and the
32-lane netlists are byte-equal to release 1.8's. The partition's scan
ports are ``ACQ_CHAINS`` wide, and the top's are its own 10 chains followed
by each copy's.

=============  ==  =========  =================  ==========  ==========
mode           P   clock      cycles             latency     margin
=============  ==  =========  =================  ==========  ==========
full_rate      26  140 MHz    26 x 10,254 + 310  1,906.5 us  893.5 us
reduced_power  13  61.38 MHz  13 x 10,254 + 318  2,176.9 us  623.1 us
=============  ==  =========  =================  ==========  ==========

A pass covers 10 hypotheses in full_rate and 20 in reduced_power, so the
last pass of a full search runs past hypothesis 255 (to 259). The
partition never writes a sum past the stored range, and the edge flags
clamp the count of hypotheses searched at 256.

Outline
^^^^^^^

The derivative's partition synthesizes to 25,972 cells (436,101 um² of
standard cells), against 22,966 cells and 383,168 um² at 32 lanes. On a
trial outline of 1,441.44 x 926.10 um, derived from the estimate of
697,000 um², its start area measured 696,960 um² with the spares, 52.99%
of the core. ``scripts/outline_size.py`` derives the same outline from
that figure: 243 rows by 2,983 sites, a core of 1,431.84 x 918.54 um and a
die of 1,441.44 x 926.10 um (1,334,918 um²), which stands as the
derivative partition's die goal. Its 4,774 scan flops form 11 chains of
434.

The top keeps the 32-lane floorplan around the larger partitions, with the
same keep-out, pin sides, band and channel:

* Width: 40.32 + 300 + 2 x 1,441.44 + 29.76 + 40.32 = 3,293.28 um.
* Height: 2 x 41.58 + 2 x 926.10 + 589.68 = 2,525.04 um.
* Die: 8,315,664 um² at an aspect ratio of 1.30, the derivative top's die
  goal.

The derivative top synthesizes to 17,306 cells of its own, against the
ceiling of 24,000, and the partition against its ceiling of 40,000.

Pins and spares
^^^^^^^^^^^^^^^

In the 32-lane floorplan every south pin reaches the band through the
channel between the south copies, which has no rows. The derivative's 116
south pins, 8 more than the product's, filled that channel beyond what
detailed routing can take. Its top's own chain ports (``scan_in[9:0]`` and
``scan_out[9:0]``) therefore lie on the south edge below the sample input
strip, whose rows hold their buffers at the pins, and 96 wires remain in the
channel. The pins stay on the south edge, as the pin sides require.

The spare insertion tries a group on every fourth row. In the derivative's
band no such place lies between the two read register regions of an SRAM
channel, so the derivative tries every row, and groups stand in those
channels as they do in the product.

Energy per full search
^^^^^^^^^^^^^^^^^^^^^^

``make search-energy`` measures the block's mean power over the workload's
one- and two-pass searches of each rate mode on the routed netlists, at the
typical corner, and multiplies it by the full search's latency. Its
full_rate power reads 18% below the sign-off's for the 32-lane top (105.60
against 128.99 mW), all of it in the flip-flops' internal power, so the two
products are compared on this measurement alone:

=============  ==============  ===============  ===============  ==========
product        mode            mean power (mW)  full search      energy
=============  ==============  ===============  ===============  ==========
32 lanes       full_rate       105.60           2,345.7 us       247.7 uJ
32 lanes       reduced_power   47.21            2,678.7 us       126.5 uJ
40 lanes       full_rate       117.36           1,906.8 us       223.8 uJ
40 lanes       reduced_power   52.53            2,177.9 us       114.4 uJ
=============  ==============  ===============  ===============  ==========

The 32-lane figures are from release 1.8's build and the 40-lane ones from
the derivative's first routed top (T2 in ``runs/derivative_layout_1_9.rst``).

Hand-off
--------

The Makefile builds the hand-off views from the routed database: GDS, LEF,
Liberty for full_rate and reduced_power at each corner, the netlist, SPEF,
the SDC of each of the three modes, and the pin order. The measured switch
and deadline figures go with them. `Burwell-ACQ integration notes`_ describe
their use.

.. _Burwell-ACQ integration notes: integration.html
