First placements of the correlator partition
============================================

The partition was taken through global placement and legal placement at
140 MHz on 2026-12-22 (``make place-acq_corr``) from the netlist of its first
synthesis. The floorplan follows the plan: the I sums SRAM along the north
edge in R0 and the Q sums SRAM along the south edge in MX, both flush with the
west edge and with their pins facing the core, and all 188 signal pins in one
cluster at the east end of the south edge, on Metal2 and Metal4. Each run
below changed one thing that the one before showed.

Core without the tie cells
--------------------------

The first core was sized from the synthesized area and the scan swap alone.
The floorplan then reported 686,936 um2 of cells and SRAMs, or 56%, because
each tied pin got a tie cell of its own. The core was sized again
with them (see the record of the first synthesis) and starts at 53.0%.

SRAM outputs behind buffers
---------------------------

In the run at 53% SRAM outputs passed a buffer before their registers, and
the repair after global placement left all 128 ``A_DOUT`` pins of the two
SRAMs over their capacitance limit. The SRAM's Liberty limits ``A_DOUT`` to ``6.4e-14``, in a file whose
capacitance unit is the pF, which no wire meets. The flow now reads a copy
with 0.064 pF, the largest load in the pin's own tables. The warning went, but
36 outputs still had a buffer, placed there by the timing repair of global
placement, because the placer had pulled the read registers towards the
detector.

The read registers of each SRAM are now kept in a region 15 um deep just past
a 10 um halo on its pin edge, and the read data nets are closed to repair. A
placement blockage covers each halo, so that no cell but its wires lies
between a SRAM and its registers. A blockage on the east side alone had left
6 repair cells in the pin-side halo.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at global placement (ns)
     - WNS placed (ns)
     - SRAM outputs behind a buffer
     - cells in the SRAM halos
   * - 53%, Liberty as shipped
     - +0.549
     - +0.591
     - 36
     - not checked
   * - corrected Liberty
     - -0.088
     - +0.519
     - 36
     - not checked
   * - read registers in regions, read nets closed to repair
     - +0.406
     - +0.519
     - 0
     - not checked
   * - halos blocked
     - +0.057
     - +0.299
     - 0
     - 0

TNS was 0 in every placed run, and the placer's final overflow 0.099 to 0.101.
The worst paths of the last run are the detector's magnitude compare
(``u_detect.pair_mag`` to ``u_detect.best_mag``) and the NCO phase adders
(``g_group[0].u_nco.increment`` to ``g_group[0].u_nco.phase_odd[31]``), both
well inside the -0.36 ns below which the paths would go back to the RTL.
Hold reads -0.6 ns with ideal clocks, which is the SRAM input hold that the
delay cells after clock tree synthesis must close.

Checks
------

The placement checks (``flow/common/check_place.tcl``) passed on both
databases: every endpoint constrained, every SDC query matched, both SRAMs
fixed inside the core and on the grid, every supply pin on the grid, and
``scan_en`` reaching all 4,453 scan flops through buffers and inverter pairs
with a fanout of 8 at most. The placed netlist is equivalent to the RTL with
``scan_en`` held at 0 (``make equiv-acq_corr``), and
``signoff run signoff/acq_corr.toml --early build/acq_corr/placed.def`` ended
``SIGNOFF PARTIAL`` with lock, sdc, constrained and exceptions passing.

The floorplan check passes everything but the chain lengths: the eight chains
hold 557, 557, 557, 557, 557, 557, 557 and 554 flops, against the limit of
500.

Not checked
-----------

Nothing here was routed, and no clock tree was built. The abstract in
``build/acq_corr/`` (LEF and three timing views) is written from this placed
database, so the top's timing through the partitions is an estimate until the
partition is routed.
