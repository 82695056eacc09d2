Burwell-ACQ constraints
=======================

Burwell-ACQ is timed in three modes at both levels: ``full_rate``,
``reduced_power`` and ``scan_shift``. Each mode has its own SDC file in
``constraints/``, and the files that the modes share are sourced from there.
Sign-off reads every SDC from the project's root, so the ``source`` lines
name paths relative to it. The constraints name ports and the leaf pins of
the flat netlist only.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - period (ns)
     - modes
   * - ``clk_fast``
     - port ``clk_fast``
     - 7.1428
     - full_rate, reduced_power
   * - ``clk_safe``
     - port ``clk_safe``
     - 16.2919
     - full_rate, reduced_power
   * - ``clk_core``
     - ``u_scan_mux_core.u_gate_out/Y``, generated
     - 7.1428 from clk_fast, 16.2919 from clk_safe
     - full_rate, reduced_power
   * - ``clk_samp``
     - port ``clk_samp``
     - 24.4379
     - full_rate, reduced_power
   * - ``clk_sys``
     - port ``clk_sys``
     - 20.0
     - full_rate, reduced_power
   * - ``scan_clk``
     - port ``scan_clk`` (top), port ``clk_core`` (partition)
     - 40.0
     - scan_shift

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. Cells
and nets are derated by 5% early and late. Every input is driven by
``sg13g2_buf_4`` and every output carries 20 fF.

``clk_core`` is a combinational generated clock at the output of the
clk_core test mux. Its latency therefore follows the clock path through the
test muxes and the glitch-free mux, and never the mux's enable registers.
Case analysis fixes the mode:

.. list-table::
   :header-rows: 1

   * - mode
     - ``u_clock_mux.u_gate_fast/B``
     - ``u_clock_mux.u_gate_safe/B``
     - ``scan_mode``
     - ``scan_en``
   * - full_rate
     - 1
     - 0
     - 0
     - 0
   * - reduced_power
     - 0
     - 1
     - 0
     - 0
   * - scan_shift
     - free
     - free
     - 1
     - 1

The enables are held at the output gates rather than at the rate-mode
register, so the select and status paths of the mux stay timed as
crossings. The switch between sources is not a static timing case. It is
checked in gate-level simulation.

Top port budgets
----------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (min, max)
     - output (min, max)
     - counted from
   * - ``samp_i``, ``samp_q``
     - clk_samp
     - 1.5, 13.4 ns
     -
     - the clk_samp pin
   * - ``cfg_*``, ``res_*``, ``slot_strobe``
     - clk_sys
     - 0, 9.0 ns
     - 0, 9.0 ns
     - the mean clk_sys arrival
   * - ``scan_in``, ``scan_out`` and the data ports in scan_shift
     - scan_clk
     - 0, 10.0 ns
     - 0, 10.0 ns
     - the mean scan_clk arrival

The sample interface is timed at the pins, so 24.438 - 13.4 - 0.733 =
10.3 ns remain for the path to the input registers. Its minimum of 1.5 ns
leaves about 1.3 ns for the clk_samp latency at those registers before hold
needs buffers. The stream ports keep 20 - 9 - 0.6 = 10.4 ns inside. In the
functional modes the chain ports carry no data and are bounded by a
7.0 ns ``set_max_delay`` without a hold check.

Partition budgets
-----------------

The tightest path across the partition boundary is the broadcast. It leaves
a register of ``u_broadcast`` at the die centre and reaches an input
register at a partition's pin cluster through at most 700 um of top wire,
with no SRAM in the way. Of the 7.1428 ns cycle, 3.5 ns are kept for the top
side:

.. list-table::
   :header-rows: 1

   * - top side of the broadcast
     - slow corner
   * - register clock to output
     - 0.45 ns
   * - 700 um of buffered wire, 5% derate included
     - 1.5 ns
   * - clk_core skew between the top and the partition
     - 0.1 ns
   * - margin
     - 1.45 ns
   * - total, the partition's input delay
     - 3.5 ns

The partition keeps 7.1428 - 3.5 - 0.2143 = 3.43 ns from its pin to the
input register's setup. Its inputs are registered at the pin cluster, so
almost all of this is spare. The detector outputs (``det_peak_*``,
``det_runner_*``) run the same wire the other way to ``u_decision`` and get
the same split. The minimum is 0 ns on both sides, because the top's
shortest clock to output at the fast corner is about as large as the 0.1 ns
skew between the levels. The partition must therefore hold its inputs from
the mean clock arrival on. Every budget counts from the mean clk_core arrival at the partition's
registers.

.. list-table::
   :header-rows: 1

   * - partition ports
     - mode
     - input (min, max)
     - output (min, max)
   * - all but ``clk_core`` and ``scan_en``
     - full_rate, reduced_power
     - 0, 3.5 ns
     - 0, 3.5 ns
   * - all but ``clk_core`` and ``scan_en``
     - scan_shift
     - 0, 10.0 ns
     - 0, 10.0 ns

The same absolute budgets apply in reduced_power, where the 16.29 ns period
leaves more room on both sides. These entries are the project's own and
stand in ``signoff/acq_corr.toml``.

Exceptions
----------

Every crossing ends in a synchronizer, or in a register whose load follows
from one. Each is bounded by ``set_max_delay -ignore_clock_latency 7.0``,
just under the shortest period of any clock that it joins, and has its hold
check removed. The bound keeps the bits of a Gray pointer or of a held word
within one cycle of one another. No clock groups and no false paths between
clocks are used.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - ends in
   * - configuration FIFO pointer and link
     - clk_sys, clk_core (and back)
     - ``u_cfg_fifo`` pointer, request, acknowledge synchronizers
   * - configuration FIFO words
     - clk_sys, clk_core
     - the reader of ``u_cfg_fifo.memory``, behind the write pointer
   * - result FIFO pointer and link
     - clk_core, clk_sys (and back)
     - ``u_res_fifo`` pointer, request, acknowledge synchronizers
   * - result FIFO words
     - clk_core, clk_sys
     - the result output register, behind the write pointer
   * - slot strobe toggle
     - clk_sys, clk_samp
     - ``u_sample_input.u_toggle_sync``
   * - stream-side reset state
     - clk_sys, clk_samp
     - ``u_sample_input.u_sys_reset_sync``
   * - sample word toggle
     - clk_samp, clk_core
     - ``u_sample_input.u_word_sync``
   * - sample word, first flag and capture end
     - clk_samp, clk_core
     - ``u_sample_input.word_*``, behind the word toggle
   * - mux select and the other source's enable
     - clk_core, clk_fast, clk_safe
     - ``u_clock_mux`` first falling-edge stages
   * - mux status
     - clk_fast, clk_safe, clk_core
     - ``u_sequencer.u_fast_sync``, ``u_safe_sync``

The reset pins ``rst_n`` and ``sys_rst_n`` are asynchronous. In the
functional modes they reach only the reset synchronizers and the mux's
falling-edge stages, and are bounded to 7.0 ns. In scan_shift the
synchronizers are bypassed and the pins reach every flop, so they are
bounded to 20 ns, half the scan_clk period. Neither has a hold check.

Under the functional case analysis the mux's enables are constant, so the
crossing check sees no mux crossing and the configuration lists none. The
timing exceptions on the mux still bound its paths.

Exception endpoints
-------------------

The table gives every path exception of the top with the endpoints it
covers in each mode. An endpoint is a checked pin (a register's data, scan
or reset input, a macro input or an output port) that a path named by the
exception's ``-from``, ``-through`` and ``-to`` reaches, with the mode's
case analysis in force and every other exception left out. Each bound and
its ``set_false_path -hold`` name the same paths and share one row. The
counts are those of the routed layouts of commit 4126296 (``make exception-table``). You can make
them again in a few seconds a level with ``scripts/exception_table.tcl``,
from the project's root:

.. code-block:: sh

   EXCEPTION_LEVEL=burwell_acq EXCEPTION_OUT=/tmp/exceptions \
   EXCEPTION_NETLIST=build/burwell_acq/orfs/results/ihp-sg13g2/burwell_acq/base/6_final.v \
   EXCEPTION_LIBERTY="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/kit/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib build/acq_corr/acq_corr_slow.lib" \
   sta -no_init -no_splash -exit scripts/exception_table.tcl

Set ``EXCEPTION_SPEF`` to read the parasitics too, which changes no count.
The script also writes, for each mode, every endpoint with its launch and
capture clocks, and it names the exceptions that have one clock, or a
generated clock and its master, at both ends.

.. list-table::
   :header-rows: 1

   * - group
     - exception (bound, and hold removed)
     - full_rate
     - reduced_power
     - scan_shift
     - reason
   * - scan chain ports
     - ``-from [get_ports scan_in*]``, 7.0 ns
     - 50
     - 50
     -
     - the chain inputs are static in the functional modes (10 chain heads of the top and 40 partition pins)
   * - scan chain ports
     - ``-to [get_ports scan_out*]``, 7.0 ns
     - 50
     - 50
     -
     - the chain outputs are not sampled in the functional modes
   * - clock mux stages inside a chain
     - ``-from clk_core -to scan_lockup*/D``, 7.0 ns (reduced_power only)
     -
     - 1
     -
     - scan_en is low, so the lockup latch ahead of ``fast_stage1`` feeds a scan input that is never loaded
   * - clock mux stages inside a chain
     - ``-from clk_fast -to u_clock_mux.safe_stage1*/SCD``, 7.0 ns
     - 1
     - 1
     -
     - as above
   * - clock mux stages inside a chain
     - ``-from clk_safe -to u_sequencer.u_safe_sync.stages*/SCD``, 7.0 ns (full_rate only)
     - 1
     -
     -
     - as above
   * - asynchronous resets
     - ``-from [get_ports {rst_n sys_rst_n}]``, 7.0 ns
     - 10
     - 10
     -
     - release reaches only the six reset synchronizer stages and the four falling-edge stages of the mux
   * - asynchronous resets
     - ``-from [get_ports {rst_n sys_rst_n}]``, 20.0 ns
     -
     -
     - 3,293
     - the synchronizers are bypassed and the tester holds both pins (3,288 reset pins, the 4 partitions' ``rst_core_n`` and one data pin)
   * - configuration FIFO
     - ``-from clk_sys`` to the write pointer and request synchronizers
     - 5
     - 5
     -
     - Gray pointer bits and a level, each into its own synchronizer
   * - configuration FIFO
     - ``-from clk_core`` to the read pointer, acknowledge and seen synchronizers
     - 6
     - 6
     -
     - as above, back to clk_sys
   * - configuration FIFO
     - ``-from u_packet_port.u_cfg_fifo.memory*/CLK -to clk_core``
     - 33
     - 33
     -
     - a word is read only behind the synchronized write pointer (``u_config.word_data``, ``word_last``)
   * - result FIFO
     - ``-from clk_core`` to the write pointer and request synchronizers
     - 5
     - 5
     -
     - Gray pointer bits and a level, each into its own synchronizer
   * - result FIFO
     - ``-from clk_sys`` to the read pointer, acknowledge and seen synchronizers
     - 6
     - 6
     -
     - as above, back to clk_core
   * - result FIFO
     - ``-from u_packet_port.u_res_fifo.memory*/CLK -to clk_sys``
     - 34
     - 34
     -
     - a word is loaded only behind the synchronized write pointer (``res_data``, ``res_last`` and ``res_open``)
   * - slot strobe
     - ``-from clk_sys -to u_sample_input.u_toggle_sync.stages*/D``
     - 1
     - 1
     -
     - toggle into a two-stage synchronizer
   * - slot strobe
     - ``-from clk_sys -to u_sample_input.u_sys_reset_sync.stages*/D``
     - 1
     - 1
     -
     - stream-side reset state into its own synchronizer
   * - sample words
     - ``-from clk_samp -to u_sample_input.u_word_sync.stages*/D``
     - 1
     - 1
     -
     - word toggle into a two-stage synchronizer
   * - sample words
     - ``-from u_sample_input.transfer_*/CLK -to clk_core``
     - 66
     - 66
     -
     - the held word and its flags are loaded behind the synchronized toggle
   * - clock mux select
     - ``-from {clk_core other_source}`` to the first stage of clk_core's source
     - 1
     - 1
     -
     - the select and the other source's enable into a synchronizer's first stage
   * - clock mux select
     - ``-from {clk_core core_source}`` to the first stage of the other source
     - 1
     - 1
     -
     - the select and this source's enable into the other source's synchronizer
   * - clock mux status
     - ``-from other_source`` to that source's enable synchronizer in the sequencer
     - 1
     - 1
     -
     - the other source's enable, synchronized into clk_core
   * - all, counted once
     -
     - 273
     - 273
     - 3,293
     -

Under the functional case analysis the functional reset bound also ends at
three mux inputs (``_13808_/A1``, ``_18588_/A1``, ``_21019_/A1``) whose
fanout the case analysis cuts. Nothing is checked there, so they are not
counted.

Each functional mode names clk_core's source (``core_source``) before it
reads the shared SDC, and the mux's select, status and scan-input bounds
cover only paths between different sources. The paths of one source are
timed as ordinary paths: without a bound they had +4.0 ns (select into
``safe_stage1`` in reduced_power), +4.5 and +9.0 ns (status) and +0.29 ns
(scan input) of setup on the layout of commit 42b6902. One bound keeps a
generated clock and its master at both ends. In full_rate the select from
clk_core enters ``fast_stage1``, and in reduced_power ``safe_stage1``. Timed
as a path, the full_rate one misses setup by 0.17 ns, because it has half a
cycle from a register on the core tree. It is bounded because that stage is
the first of a two-stage synchronizer. The select changes while clk_core
may come from either source, so a late select can only move the switch by
one cycle of the source. ``make mux`` checks this at gate level: 200
switches each way at random select times, with every output phase at least
3.5 ns and every switch within 2 periods of the old source plus 2.5 of the
new and 2 ns.

The partition has no path exception. The sign-off command also counts case
analysis as an exception, which gives 3 for the partition (``scan_en`` in
each mode) and 46 for the top (38 path exceptions and 8 case analysis
lines) before the narrowing above, and 48 on the layout of commit 4126296.
Case analysis covers no endpoint in the sense of this table.
