First synthesis of the correlator partition
===========================================

The partition ``acq_corr`` was synthesized on 2026-12-22 at the slow corner
(``make synth-acq_corr``) from the RTL of commit ``a02666d``, with
``rtl/corr`` and ``rtl/common/acq_sram.sv`` unchanged from that commit
(``git status --short rtl`` listed only ``rtl/top/`` as new). The lane count
is the default, L = 32. Synthesis keeps every register and its polarity, and
its own estimate met 7.14 ns with 0.03 ns to spare.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - logic cells without buffers
     - 23,230
     - 401,948
   * - buffers
     - 902
     - 8,141
   * - flops
     - 4,453
     - 218,176
   * - all standard cells
     - 24,132
     - 410,090
   * - SRAMs
     - 2
     - 186,361

The plan's estimate was 18,000 cells and about 2,700 flops. The flops are
4,437 ``sg13g2_dfrbpq_1`` and 16 ``sg13g2_dfrbpq_2``.

Core area
---------

The core is sized so that the partition starts placement at 53% utilization,
counting the SRAMs. The floorplan removes the synthesis buffers, gives each
tied pin its own tie cell (4,366 ``sg13g2_tiehi``, most of them on the reset
pins of flops without a reset, and 311 ``sg13g2_tielo``) and swaps every flop
for its scan twin. The area at the start of placement is then:

.. list-table::
   :header-rows: 1

   * - part
     - area (um2)
   * - cells without buffers
     - 401,948
   * - scan flops over plain ones (4,453 flops, 14.5 um2 each)
     - 64,752
   * - tie cells added for single loads
     - 33,875
   * - two SRAMs
     - 186,361
   * - total, as the floorplan reports it
     - 686,936

At 53% this needs 1,296,106 um2. The plan's aspect ratio of 1,290 to 825 is
kept, which gives a core of 1,423.68 x 910.98 um (2,966 sites of 0.48 um and
241 rows of 3.78 um), 1,296,944 um2 and 52.97%. The die adds 4.8 um on the
east and west and one row (3.78 um) on the north and south, for
1,433.28 x 918.54 um. The repair after global placement shares the tie cells
again, so utilization falls to 52% once the placement is legal.

A first placement sized the core without the tie cells (1,388.16 x 888.30 um)
and started at 56%, which is why the tie cells are counted here.

Scan chains
-----------

4,453 flops in the eight chains of ``scan_in[7:0]`` make 557 flops a chain,
over the limit of 500. Nine chains would hold 495 and ten 446, so either the
partition gets more scan ports or about 450 flops go. The floorplan check
fails on this until one of them is done.

Lane count
----------

Four copies at L = 32 are 96,528 cells before the top and before any layout
buffers. The top's first synthesis adds 17,247 (113,775 in all), so L = 32,
the smallest lane count allowed, is the one nearest 84,000 placed cells.
