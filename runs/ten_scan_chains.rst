Ten scan chains at both levels
==============================

Both levels were taken through placement again on 2026-12-22 with ten scan
chains each (``SCAN_CHAINS = 10``), after the partition's RTL gained
``scan_in[9:0]`` and ``scan_out[9:0]`` and the top's ``scan_in[49:0]`` and
``scan_out[49:0]``. The floorplan check passes every item at both levels
(23 at the partition, 32 at the top).

Chain lengths
-------------

.. list-table::
   :header-rows: 1

   * - level
     - domain
     - chains
     - flops a chain
   * - acq_corr
     - clk_core
     - 10
     - 446 (chain 9 holds 439)
   * - burwell_acq
     - clk_core, headed by the clock mux
     - 8
     - 444 (chain 7 holds 439)
   * - burwell_acq
     - clk_sys
     - 1
     - 394
   * - burwell_acq
     - clk_samp
     - 1
     - 259

Synchronizers
-------------

The stitch was meant to keep each synchronizer's stages together and in
order, so that a first stage never ends a chain. Its pattern never matched,
because the database keeps the brackets of a name escaped
(``u_sequencer.u_safe_sync.stages\[0\]``), and every stage was stitched as a
flop of its own. The pattern now takes the escaped form too, and the
synchronizers of the top are kept whole.

Scan inputs in the functional modes
-----------------------------------

The placement check had reported 40 unconstrained endpoints at the top: the
scan inputs of the chain heads and ``u_corrK/scan_in``. The timer does time
these paths, since ``set_max_delay -from [get_ports scan_in*]`` bounds them::

  Startpoint: scan_in[0] (input port)
  Endpoint: u_clock_mux.fast_stage1$_DFF_NN0_
  Path Group: path delay
     7.00    7.00   max_delay
            6.55   slack (MET)

but ``check_setup`` lists every endpoint that has no clocked arrival. A
clocked input delay on ``scan_in`` would give one, at the price of a port
timed for setup with its hold cut, which sign-off refuses, and the shift mode
times these pins against ``scan_clk`` already. So the SDC keeps the bound as
it was, and the placement check now counts an endpoint as bounded when a
path to it has a required time. It lists 50 such endpoints at the top and
still fails on any other. An early sign-off run on the placed top passed
``exceptions``, ``constrained`` and ``sdc``.

The clock mux's falling-edge flops head the first chain, and two shift paths
there cross clocks (``u_clock_mux.fast_stage2`` to ``safe_stage1``'s scan
input, ``safe_stage2`` to the next flop's scan input). The head now ends with
the sequencer's safe enable synchronizer (``SCAN_HEAD``), so the second path
has a fixed end, and the functional SDC bounds both by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on the
named scan inputs. The pins exist only after the scan swap, so the SDC sets
these bounds only where it finds them.

.. list-table::
   :header-rows: 1

   * - level
     - WNS global placement (ns)
     - WNS placed (ns)
     - TNS placed (ns)
     - hold placed, ideal (ns)
   * - acq_corr
     -
     - +0.548
     - 0
     - -0.567
   * - burwell_acq, eight chains
     - -1.075
     - -1.079
     - -2.000
     -
   * - burwell_acq, ten chains
     - -0.069
     - +0.010
     - 0
     - -0.564

The worst path at the top is now ``u_sample_store.pair_count[0]`` to
``u_sample_store.current_word[49]``, whose last gate drives a wire across
the band. It met once the tree was built.
