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
