Burwell-ACQ interface
=====================

This page gives everything that you can see at the ports of ``burwell_acq``
and of its correlator partition ``acq_corr``: the pins, the packet formats,
the configuration registers, the result packet, the arithmetic that fixes
every result bit, and the outcome wherever two requests meet on one
resource. The reference model in ``model/`` implements exactly these rules.

Top-level ports
---------------

All data ports are registered at the pins. Inputs are sampled on the rising
edge of the clock in the table, and outputs change after that edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_fast``
     - in
     - 1
     - own
     - south
     - 140 MHz synthesizer clock, one source of clk_core
   * - ``clk_safe``
     - in
     - 1
     - own
     - south
     - 61.38 MHz reference clock, the other source of clk_core, selected after reset
   * - ``clk_sys``
     - in
     - 1
     - own
     - south
     - 50 MHz SoC fabric clock of both streams and the slot strobe
   * - ``scan_clk``
     - in
     - 1
     - own
     - south
     - 25 MHz shift clock, used on every root while ``scan_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - none
     - south
     - engine reset, asserted low, asynchronous (clk_core, clk_samp, clock mux)
   * - ``sys_rst_n``
     - in
     - 1
     - none
     - south
     - stream-port reset, asserted low, asynchronous (clk_sys side)
   * - ``clk_samp``
     - in
     - 1
     - own
     - west
     - 40.92 MHz sample clock, forwarded with the samples
   * - ``samp_i``
     - in
     - 4
     - clk_samp
     - west
     - in-phase sample, two's complement
   * - ``samp_q``
     - in
     - 4
     - clk_samp
     - west
     - quadrature sample, two's complement
   * - ``cfg_data``
     - in
     - 32
     - clk_sys
     - east
     - configuration word
   * - ``cfg_valid``
     - in
     - 1
     - clk_sys
     - east
     - configuration word valid
   * - ``cfg_last``
     - in
     - 1
     - clk_sys
     - east
     - last word of a configuration packet
   * - ``cfg_ready``
     - out
     - 1
     - clk_sys
     - east
     - a word is taken in every cycle with ``cfg_valid`` and ``cfg_ready`` high
   * - ``res_data``
     - out
     - 32
     - clk_sys
     - east
     - result word
   * - ``res_valid``
     - out
     - 1
     - clk_sys
     - east
     - result word valid
   * - ``res_last``
     - out
     - 1
     - clk_sys
     - east
     - last word of a result packet
   * - ``res_ready``
     - in
     - 1
     - clk_sys
     - east
     - a word is given in every cycle with ``res_valid`` and ``res_ready`` high
   * - ``slot_strobe``
     - in
     - 1
     - clk_sys
     - east
     - start of a slot, high for one or more clk_sys cycles, a rising edge counts
   * - ``scan_mode``
     - in
     - 1
     - none
     - south
     - test mode: scan_clk on every clock root, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - shift enable
   * - ``scan_in``
     - in
     - 50
     - scan_clk
     - south
     - chain inputs (bits 9:0 top, bits 10k+19:10k+10 partition ``u_corrk``)
   * - ``scan_out``
     - out
     - 50
     - scan_clk
     - south
     - chain outputs, same order as ``scan_in``, tied low in the RTL

Streams follow the usual valid/ready rules. A sender holds data, last and
valid stable until the word is taken, and never waits for ready before it
raises valid. A receiver may change ready at any time.

Configuration packets
---------------------

A configuration packet is one header word and zero or more data words, and
its final word carries ``cfg_last``. The header's bits 31:24 give the type.
Bits that a type does not use must be zero.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - header bits 23:0
     - data words
   * - ``0x01``
     - POLY
     - zero
     - 5: ``c0``, ``c1``, ``c2``, ``d0``, ``d1``
   * - ``0x02``
     - CODE
     - bits 7:0 first code word address ``a``
     - 2 to 512, an even number: low then high half of code words ``a``, ``a+1``, ...
   * - ``0x03``
     - THRESH
     - zero
     - 2: ``thr_peak``, then ``thr_ratio`` in bits 7:0
   * - ``0x04``
     - MODE
     - bit 0 rate mode, bits 10:8 store shift, bits 23:16 pass limit
     - none
   * - ``0x05``
     - PLAYBACK
     - bits 10:0 first store word ``w`` (at most 1279)
     - 2 to 2560, an even number: low then high half of store words ``w``, ``w+1``, ...
   * - ``0x06``
     - START
     - zero
     - none

A packet is malformed when its type is unknown, a reserved header bit is
set, its length is wrong for its type, a CODE packet runs past word 255, or
a PLAYBACK packet runs past store word 1279. ``cfg_last`` ends a packet at
any word. The parser applies each data word as it arrives, so a malformed
CODE or PLAYBACK packet keeps the words written before its fault. A low half
without its high half is not written. A malformed POLY, THRESH, MODE or
START packet changes nothing, and a malformed START starts no search. Each
malformed packet sets the ``bad packet`` bit of the next event packet, and
the parser skips words up to ``cfg_last``.

The configuration registers and their reset values:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - reset
     - set by
     - meaning
   * - ``c0``
     - 32, signed
     - 0
     - POLY
     - code phase at the polynomial's epoch, in chips of the segment, with 16 fraction bits
   * - ``c1``
     - 32, signed
     - 0
     - POLY
     - code phase rate, chips per search, 16 fraction bits
   * - ``c2``
     - 32, signed
     - 0
     - POLY
     - code phase acceleration, chips per search squared, 16 fraction bits
   * - ``d0``
     - 32
     - 0
     - POLY
     - carrier word of the Doppler center at the epoch (NCO increment per sample)
   * - ``d1``
     - 32, signed
     - 0
     - POLY
     - carrier word change per search
   * - ``epoch count``
     - 16
     - 0
     - POLY clears it
     - searches started since the last POLY packet, saturating at 65535. A window refusal counts as a search started.
   * - ``thr_peak``
     - 32
     - 0
     - THRESH
     - least peak magnitude for a detection
   * - ``thr_ratio``
     - 8
     - 32
     - THRESH
     - least ratio of peak to runner-up magnitude, in sixteenths
   * - ``rate mode``
     - 1
     - 1
     - MODE
     - 0 full_rate (clk_fast), 1 reduced_power (clk_safe)
   * - ``store shift``
     - 3
     - 2
     - MODE
     - right shift of lane sums before they are stored
   * - ``pass limit``
     - 8
     - 0
     - MODE
     - passes of the next searches, 0 for a full search

Note that the rate mode selects the clock. After reset the engine runs in
reduced_power on clk_safe, and a MODE packet with bit 0 clear moves it to
clk_fast (see `Clock switch`_).

Code segment and sample store
-----------------------------

The code SRAM holds 16,384 chips. Chip ``n`` is bit ``n mod 64`` of code word
``n div 64``, and a 1 stands for the chip value -1. A CODE data pair carries
the low word (bits 31:0, chips ``64a`` to ``64a+31``) first.

The sample store holds 1,280 words of 16 samples. Sample ``k`` of a capture
is nibble ``k mod 16`` of store word ``k div 16``, at bits ``4s+3:4s``. A
nibble is ``{i_sign, i_mag, q_sign, q_mag}``. A sign bit of 1 is negative,
and a magnitude bit of 1 stands for 3, of 0 for 1. A capture is 20,460
samples, so word 1,278 holds samples 20,448 to 20,459 in nibbles 0 to 11 and
zero in nibbles 12 to 15. Word 1,279 is never read by a search.

Sample input
------------

Input samples ``x[n]`` are the complex values ``samp_i + j samp_q`` taken at
the pins on each clk_samp edge. A capture starts at a slot strobe and takes
40,920 input samples, ``x[0]`` to ``x[40919]``. The samples before
``x[0]`` are the ones that the pins held before the capture, and zero
after ``rst_n``.

The half-band decimator gives

``y[k] = -x[2k+1] + 9 x[2k-1] + 16 x[2k-2] + 9 x[2k-3] - x[2k-5]``

for ``k`` from 0 to 20,459, separately on I and Q. The requantizer gives
each part a sign bit of 1 when ``y < 0``, and a magnitude bit of 1 when
``|y| >= 48``.

The strobe reaches clk_samp through a toggle and a two-stage synchronizer.
``x[0]`` is the sample taken three to four clk_samp edges after the clk_sys
edge that follows the first one to sample ``slot_strobe`` high. A strobe
while a capture is running, or while either reset is asserted, is ignored.

Search
------

A search runs ``P`` passes over the capture. ``P`` is the pass limit if it is
not zero and smaller than the full count, else the full count. The full count
is ``ceil(1024 / L)`` in full_rate and ``ceil(512 / L)`` in reduced_power,
where ``L`` is the lane count of a partition (32). Pass ``p`` covers
hypotheses ``p * S`` to ``p * S + S - 1``, with ``S = L/4`` in full_rate and
``S = L/2`` in reduced_power. Hypotheses above 255 are computed but neither
stored nor detected.

Prediction
^^^^^^^^^^

At the start of a search, with ``t`` the epoch count before it is
incremented:

* ``c = c0 + c1 * t + c2 * t * t`` in 32-bit two's complement, products
  taken to 48 bits and wrapped to 32;
* the center chip is ``(c + 0x8000) >> 16``, arithmetic;
* the window start is ``W = center - 64``;
* the carrier word is ``f = d0 + d1 * t`` wrapped to 32 bits.

When ``W < 0`` or ``W > 6026`` the search is refused and an event packet
with status ``0x02`` is sent instead.

Correlation
^^^^^^^^^^^

Global bin ``b`` (0 to 15) has the carrier increment
``inc(b) = f + (2b - 15) * 52480`` modulo ``2**32``. In full_rate partition
``k`` owns bins ``4k`` to ``4k+3`` in slots 0 to 3. In reduced_power it owns
bins ``4 + 2k`` and ``5 + 2k`` in slots 0 and 1, and slots 2 and 3 are
stored as zero.

For sample ``k`` of a pass the carrier phase is ``phi = k * inc mod 2**32``,
and its octant ``o = phi >> 29`` selects the three-level carrier

.. list-table::
   :header-rows: 1

   * - octant
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 1
     - 1
     - 0
     - -1
     - -1
     - -1
     - 0
     - 1
   * - sin
     - 0
     - 1
     - 1
     - 1
     - 0
     - -1
     - -1
     - -1

The wiped-off sample is ``u = s * (cos - j sin)``, so
``u_i = s_i cos + s_q sin`` and ``u_q = s_q cos - s_i sin``, where ``s`` is
the capture sample with parts of -3, -1, 1 or 3.

Hypothesis ``h`` correlates sample ``k`` with chip
``(W + floor((k + h) / 2)) mod 16384`` of the segment. With chip value
``r = +1 or -1`` the sums over the pass are ``I = sum r * u_i`` and
``Q = sum r * u_q`` over ``k`` from 0 to 20,459. They never overflow 19 bits.

Stored sums
^^^^^^^^^^^

A stored sum is ``sat16((v + half) >> shift)``, with ``half`` equal to
``2**(shift-1)`` (0 when ``shift`` is 0), an arithmetic shift, and
saturation to -32768 and 32767. The I and Q SRAMs of a partition hold
hypothesis ``h`` at word ``h``, slot ``g`` in bits ``16g+15:16g``.

Detection
^^^^^^^^^

A cell is a hypothesis and a bin. Its magnitude is ``I*I + Q*Q`` of its
stored sums, an unsigned 32-bit number. Only cells of the current search
take part: hypotheses below ``min(256, P * S)`` and the partition's own
bins.

* Peak: the largest magnitude. On equal magnitude the lower hypothesis wins,
  then the lower bin.
* Exclusion zone: every cell within 2 hypotheses and 1 bin of the peak
  (``|h - hp| <= 2`` and ``|b - bp| <= 1``), the peak included.
* Runner-up: the largest magnitude outside the zone, with the same order on
  ties. When no cell is outside the zone the runner-up is absent and its
  fields are zero.
* Detection: ``peak >= thr_peak`` and ``16 * peak >= thr_ratio * runner``
  (a runner-up of zero when absent).

Result and event packets
------------------------

Every packet on the result stream has six words, and the sixth carries
``res_last``.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:28
     - ``0xA``
   * - 0
     - 27:24
     - status: 0 search done, 1 event only, 2 window refused
   * - 0
     - 23:16
     - search number, counting every search start and window refusal from 0 after ``rst_n``
   * - 0
     - 15:8
     - events: bit 0 bad packet, bit 1 strobe refused, others zero
   * - 0
     - 7:0
     - flags: bit 0 detected, bit 1 runner-up present, bit 2 reduced_power, bit 3 code
       edge and bit 4 Doppler edge (see `Search edge flags`_), bit 5 default thresholds
       from release 1.7 on (see `Default thresholds flag`_), others zero
   * - 1
     - 31:16
     - passes run
   * - 1
     - 15:12
     - zero
   * - 1
     - 11:8
     - peak bin
   * - 1
     - 7:0
     - peak hypothesis
   * - 2
     - 31:0
     - peak magnitude
   * - 3
     - 15:0
     - runner-up bin in bits 11:8 and hypothesis in bits 7:0, upper bits zero
   * - 4
     - 31:0
     - runner-up magnitude
   * - 5
     - 31:16
     - window start ``W`` modulo 2^14 in bits 29:16, bits 31:30 zero
   * - 5
     - 15:0
     - zero

Events (a bad packet, a refused strobe) are collected and sent in the next
packet. A result packet carries the events collected before its search
ended, and later ones go in the next packet. When no search result is due,
they go out in an event packet of status 1 with all other fields zero, as
soon as the stream is free. A window refusal gives status 2, with the search
number, ``W`` in word 5 and the other fields zero.

Search edge flags
^^^^^^^^^^^^^^^^^

Bits 3 and 4 of word 0 tell you that the global peak lies on the edge of the
cells that the search covered, so that the true peak may lie outside them.
The engine sets them in packets of status 0, whether or not the search
detected, and keeps them zero in packets of status 1 and 2. The peak
hypothesis ``hp`` and bin ``bp`` are those of word 1, and
``N = min(256, P * S)`` is the number of hypotheses searched.

.. list-table::
   :header-rows: 1

   * - bit
     - flag
     - set when
   * - 3
     - code edge
     - ``hp <= 1`` or ``hp >= N - 2``
   * - 4
     - Doppler edge
     - ``bp`` is 0 or 15 in full_rate, 4 or 11 in reduced_power

The flags came in after the RTL freeze. Release 1.4 left both bits zero,
and release 1.5 added them as a functional ECO on release 1.4's routed top.
From release 1.6 they are part of the RTL and of the reference model in
``model/``, and the result packets are bit-exact with release 1.5's.

An engine reset while a packet is open on the result stream ends it with
the abort word ``0xAF000000`` carrying ``res_last``, after the word already
offered has been taken. A packet that ends before its sixth word with this
word was cut by a reset.

Default thresholds flag
^^^^^^^^^^^^^^^^^^^^^^^

Bit 5 of word 0 tells you that the search ran on the reset thresholds
(``thr_peak`` 0 and ``thr_ratio`` 32), because no well-formed THRESH packet
has been applied since ``rst_n`` was last released. At these values a search
detects only when its peak is at least twice its runner-up, so a peak of
1,000 against a runner-up of 600 is not detected (16,000 < 19,200). The
engine sets the bit in packets of status 0, whether or not the search
detected, and keeps it zero in packets of status 1 and 2.

.. list-table::
   :header-rows: 1

   * - after
     - bit 5 in packets of status 0
   * - the release of ``rst_n``
     - set
   * - a well-formed THRESH packet
     - clear until the next engine reset
   * - a malformed THRESH packet (wrong length, a reserved header bit set,
       ended early by ``cfg_last``), or one cut by ``sys_rst_n``
     - unchanged
   * - ``sys_rst_n`` alone
     - unchanged

A THRESH packet that is open when a capture is accepted ends before the
search starts (see `Order of events`_), so the bit describes the thresholds
that the search applied.

Release 1.6 leaves bit 5 zero. Release 1.7 added the flag to release 1.6's
routed top as a metal-only change, and from release 1.8 it is in the RTL.
The result packets of releases 1.7 and 1.8 are the same, bit 5 included.

Order of events
---------------

A search is busy from the first word of an accepted capture, or the START
packet, until its result packet has been written whole into the result
FIFO.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a configuration packet while a search is busy
     - the parser begins no packet, and ``cfg_ready`` falls once the input FIFO is full
   * - a packet open when a capture is accepted
     - the packet completes, and the search starts at the later of capture end and the packet's end
   * - a PLAYBACK packet open when a capture's first word arrives
     - the capture is refused
   * - a CODE packet during a search
     - held off by the rule above, so the search uses its own code
   * - a slot strobe while a capture runs
     - ignored in clk_samp, no event
   * - a capture whose first word arrives while a search is busy, a clock switch runs, or the engine is leaving reset
     - all its words, its end included, are discarded, and the event ``strobe refused`` is reported
   * - a MODE packet that changes the rate mode
     - taken only while idle; the clock switch starts at once
   * - a START packet with no stored capture
     - the search runs on whatever the store holds
   * - back-pressure on the result stream
     - results wait in the FIFO; the search stays busy until its packet is written, so later captures are refused.
       The input and result FIFOs hold eight words each, and the result port one more on offer, so configuration goes
       on only while results are taken.
   * - a window outside the code segment
     - no pass runs; status 2 is sent
   * - an event while a result packet is being sent
     - kept for the next packet

Clock switch
^^^^^^^^^^^^

The clock mux selects clk_fast when the rate mode is 0 and clk_safe when it
is 1. Each source's enable changes only on that source's falling edge, after
the other enable has fallen, so no output phase is shorter than half a
source period. The sequencer is not ready while the mux reports a source
other than the rate mode selects.

Resets
^^^^^^

Each domain's flip-flops are cleared asynchronously only by the reset of
their own pin, with one exception: ``cfg_ready`` is cleared by either reset
at its assertion. A reset of the other side reaches a domain through a
synchronizer and clears it synchronously. No port takes a transfer while
the logic behind it is in reset, and a packet cut by a reset is not
reported as a bad packet.

.. list-table::
   :header-rows: 1

   * - in flight
     - ``rst_n`` alone
     - ``sys_rst_n`` alone
   * - capture
     - lost; the next capture needs a new strobe
     - continues, since the strobe receiver and capture are in the engine
   * - search
     - lost, no result
     - continues; its result is sent if it is formed after the reset ends, else dropped
   * - configuration packet
     - registers return to reset values; the clk_sys side keeps ``cfg_ready`` low during the reset and discards the rest of the open packet up to ``cfg_last``
     - the parser drops the open packet; words already applied stay
   * - result packet
     - the word on offer stays until taken, then the abort word ends the packet
     - the packet is dropped, the receiver having been reset with it
   * - slot strobe
     - the receiver is held in reset and takes the synchronized toggle level as its reference on release, so no strobe is seen
     - as for ``rst_n``
   * - pending events
     - lost
     - kept, and sent in the next packet
   * - code SRAM and sample store
     - contents kept
     - contents kept

``cfg_ready`` is low from the assertion of either reset until both sides
are out of reset and their synchronizers have settled. ``res_valid`` is low
in the same window, with one exception: during an engine reset alone, a word
already on offer stays until it is taken, and the abort word follows when a
packet was open.

No word is taken at a clk_sys edge after either reset asserts. A word
offered during reset is taken once ``cfg_ready`` rises, and applied. Words
still in the input FIFO when a reset asserts may be lost.

Partition ports
---------------

All ``acq_corr`` ports are on clk_core, and every input is registered at the
pin cluster.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - reset, asserted low, from the top's synchronizer
   * - ``srch_nco_base``
     - in
     - 32
     - carrier increment of slot 0
   * - ``srch_first_bin``
     - in
     - 4
     - global bin of slot 0
   * - ``srch_rate_mode``
     - in
     - 1
     - 0 full_rate, 1 reduced_power
   * - ``srch_pass_count``
     - in
     - 6
     - passes of the search, ``P``
   * - ``srch_store_shift``
     - in
     - 3
     - right shift before storing
   * - ``bc_samp``
     - in
     - 8
     - samples ``2t`` (bits 7:4) and ``2t+1`` (bits 3:0) as nibbles
   * - ``bc_samp_valid``
     - in
     - 1
     - the sample pair is part of the pass
   * - ``bc_samp_last``
     - in
     - 1
     - last sample pair of the pass
   * - ``bc_code``
     - in
     - 1
     - next chip of the replica stream
   * - ``bc_code_valid``
     - in
     - 1
     - ``bc_code`` is valid
   * - ``bc_pass_start``
     - in
     - 1
     - first cycle of a pass, one cycle before its first chip
   * - ``bc_pass_index``
     - in
     - 6
     - pass number, valid with ``bc_pass_start``
   * - ``det_gpeak_hyp``
     - in
     - 8
     - global peak hypothesis, valid with ``det_sweep_start``
   * - ``det_gpeak_bin``
     - in
     - 4
     - global peak bin, valid with ``det_sweep_start``
   * - ``det_sweep_start``
     - in
     - 1
     - start of the exclusion sweep
   * - ``det_peak_valid``
     - out
     - 1
     - the last pass is stored and the peak fields hold
   * - ``det_peak_mag``
     - out
     - 32
     - partition peak magnitude
   * - ``det_peak_hyp``
     - out
     - 8
     - partition peak hypothesis
   * - ``det_peak_bin``
     - out
     - 4
     - partition peak global bin
   * - ``det_runner_done``
     - out
     - 1
     - the sweep has ended and the runner-up fields hold
   * - ``det_runner_found``
     - out
     - 1
     - a cell outside the zone was found
   * - ``det_runner_mag``
     - out
     - 32
     - partition runner-up magnitude
   * - ``det_runner_hyp``
     - out
     - 8
     - partition runner-up hypothesis
   * - ``det_runner_bin``
     - out
     - 4
     - partition runner-up global bin
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 10
     - chain inputs
   * - ``scan_out``
     - out
     - 10
     - chain outputs, tied low in the RTL

Broadcast timing
^^^^^^^^^^^^^^^^

A pass on the broadcast is one cycle with ``bc_pass_start`` high, then 16
cycles of chips alone (``bc_code_valid`` high), then 10,230 cycles with both
``bc_code_valid`` and ``bc_samp_valid`` high, the last with
``bc_samp_last``. The first chip of pass ``p`` is chip ``W + floor(p*S/2)``
and the chips follow in order, one a cycle. The static ``srch_`` inputs
hold from one cycle before the first ``bc_pass_start`` of a search until
``det_runner_done``. ``det_peak_valid`` falls at ``bc_pass_start`` of pass
0 and ``det_runner_done`` at ``det_sweep_start``.

Clock gating
------------

Release 1.2 stops the clock of register groups while they hold (see the
Clock gating section of `Burwell-ACQ specification`_). No port, result bit,
result timing or latency changes. Every output of the top and every input
of a partition is cycle-identical to release 1.1. The workload's timed
searches take 62,958 clk_core cycles (``bench_cycles``), and the measured
latency stays 2,345.7 us in full_rate and 2,678.7 us in reduced_power.

A partition's peak fields (``det_peak_mag``, ``det_peak_hyp``,
``det_peak_bin``) are defined only while ``det_peak_valid`` is high, and its
runner-up fields (``det_runner_found``, ``det_runner_mag``,
``det_runner_hyp``, ``det_runner_bin``) only while ``det_runner_done`` is
high. The top takes each set once, at the edge after its flag rises.

Inside the engine a gated register can hold a value other than release
1.1's, but only in cycles in which it is dead and nothing reads it. These
registers are dead as follows:

.. list-table::
   :header-rows: 1

   * - registers
     - level
     - dead
   * - lane shadow chain (``shadow_i``, ``shadow_q``)
     - partition
     - outside its load at the end of a pass and its unload by the dump
       that follows
   * - SRAM port address and data (``sums_address``, ``sums_data_i``,
       ``sums_data_q``)
     - partition
     - in every cycle outside a dump or a sweep, since no SRAM write or
       read takes them then
   * - detector stage registers (square, magnitude, pair, best, rank)
     - partition
     - while the stage holds no valid cell (every ok flag of the stage
       low)
   * - decision unit's copies of partition k's peak fields
     - top
     - while ``det_peak_valid[k]`` is low
   * - decision unit's copies of partition k's runner-up fields
     - top
     - while ``det_runner_done[k]`` is low
   * - pick trees (win registers of the six ``acq_pick`` stages)
     - top
     - until every partition's flag is high (``det_peak_valid`` for the
       peak picks, ``det_runner_done`` for the runner-up picks)
   * - requantized sample nibble (``u_sample_input.nibble``)
     - top
     - between decimated samples

.. _Burwell-ACQ specification: plan.html
