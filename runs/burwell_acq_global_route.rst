Global route of the top
=======================

The top's first global routes on 2026-12-22 failed with ``GRT-0116``. All
108 south pins (clocks, resets, ``scan_mode``, ``scan_en``, ``scan_in[49:0]``
and ``scan_out[49:0]``) reach the band through the 29.76 um channel between
the south partitions, and the partitions' abstracts block Metal1 to TopMetal1
over their whole area. Each run below changed one thing that the congestion
report of the one before showed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - overflow (tracks)
     - what the report showed
   * - cuts 0.65, 0.5, 0.15, 0.15, 0.15 (Metal2 to TopMetal1)
     - 7,890
     - vertical overflow along the channel, and 15 nets led straight across
       ``u_corr2``, through gcells of no capacity
   * - cuts 0.3, 0.3, 0.1, 0.1, 0
     - 5,545
     - the same, less
   * - cells blocked from the channel above the mux region, Metal2 cut 0.2
     - 1,479
     - the channel's columns held 10 to 27 tracks, short by about 11
   * - Metal2 and Metal4 cut 0
     - 484
     - the first and third columns of the channel held 12 tracks where 33 were
       expected
   * - rows taken out of the channel, cuts 0.3 and 0.1
     - 2,262
     - the channel kept 27 tracks a column, with no stripes or vias left
   * - rows out, Metal2 and Metal4 cut 0
     - 385
     - ``scan_mode`` led across ``u_corr2`` at x = 993 um; the rest at the
       channel's mouth
   * - south pin nets split at the channel top
     - 270
     - all at the mouth, in the mux region, up to 194% of capacity
   * - mux region moved to the top of the channel
     - 0
     -

The short columns came from the power grid. With rows in the channel, the
grid added two TopMetal1 stripes inside it (x = 1782.14 and 1791.26 um)
besides its own at 1800.32 um, each with a via stack down to every Metal1
rail, 3.78 um apart, which closed the vertical tracks beside it. With the
rows gone the stripes stop at the band.

``scan_mode`` goes to the test muxes, to the sample strip and to the reset
bypass of ``u_reset_core`` in the band. Its Steiner tree put a point inside
``u_corr2``, which the router could not leave. A south pin's net with loads
both in the band and south of it now gets a buffer at the top of the channel
for the band's loads. It split one net in the run that first routed, and
none in the latest layout, where the bypass placed otherwise.

The clock mux region first lay at the channel's mouth, beside the clock pins,
which had shortened the clock ports' wires. Its cells took the capacity where
all 108 wires turn into the channel, so it now lies in the band at the
channel's top. ``clk_core`` reaches its registers 3.08 ns after the pin in
the routed layout, within the 5.1 ns allowed.

Final
-----

The latest layout, with the read registers in pin order and the shift mode in
the repair::

  Metal2    578610   44996    7.78%   0 / 0 / 0
  Metal3    495311   88164   17.80%   0 / 0 / 0
  Metal4    672468   69839   10.39%   0 / 0 / 0
  Metal5    761943  128581   16.88%   0 / 0 / 0
  TopMetal1  81567    8019    9.83%   0 / 0 / 0
  GRT-9011 Tightest area (374.4, 1080.0) (403.2, 1108.8) um: 110% of what detailed routing can fill

The partition keeps the cuts 0.65, 0.5 and 0.15, which route it with no
overflow. The top's are 0, 0.3, 0, 0.1 and 0 (``GRT_LAYER_ADJUSTMENTS``).
The band is only 8 to 18% used, so the lower cuts cost little there, and
detailed routing of the top ended with no marker in 16 s. In the run that
first routed, global routing with timing repair took 41 s and left setup at
+0.498 ns and hold at +0.101 ns.
