Search-edge flag ECO (release 1.5)
==================================

Release 1.5 is release 1.4 with two new header bits, the code edge and the
Doppler edge of a result packet (``doc/interface.rst``, section Search edge
flags). The change was made after sign-off, so it is an ECO on release
1.4's routed top. The frozen RTL, scripts and tests stay as they are and
still build and sign off release 1.4. The change is held in
``eco/edge_flags/`` as three patches that ``make eco-src`` applies to a copy
under ``build/burwell_acq_eco/src``. The ECO has a level of its own
(``build/burwell_acq_eco``, configuration ``signoff/burwell_acq_eco.toml``).
Every figure below comes from the release 1.5 run (``make signoff`` on a
fresh clone of commit 78ac1ac with an empty build folder, 8 threads)
unless a line names another run.

Flow
----

``make eco`` runs these steps in the ECO's folder:

1. Synthesis of the patched copy with the release's script and settings
   (``build/burwell_acq_eco/synth.v``).
2. The netlist difference (``scripts/eco_patch.py``). It pairs every
   register input, block input and output port of release 1.4's synthesis
   and the patched one by name. Points whose logic has the same structure
   are equal. The rest are simulated over 48 x 4,096 random patterns in
   which each source gets its own probability of a one, so that wide
   conditions such as equal FIFO pointers occur. A point that differs in
   one pattern has changed. Only points in the decision unit may change.
   For each changed point the new cone is copied back to shared sources
   (registers, ports, blocks), and a net of the new cone whose values
   equal those of a released net that the routed database still holds is
   taken from the database instead. A match over the patterns is no
   proof, so the sign-off equivalence check of the edited netlist against
   the patched synthesis is what shows the patch right.
3. The layout script (``flow/eco/apply_patch.tcl``) on a copy of release
   1.4's routed top taken before fill (``5_2_route.odb``). It finds every
   object by name, creates the new cells and nets, moves the changed
   register inputs to them, and removes backwards from the old input nets
   each cell that nothing reads any more. A read net that would pass the
   library's fanout limit of 8 gets a buffer for its new loads. Each new
   cell goes on the nearest free sites to the mean of the pins it connects,
   clear of other nets' Metal1 wires and Via1 cuts. Repair then works on
   the new paths alone: every other cell and net is ``dont_touch``, so it
   can only resize the new cells and buffer their own nets, to the flow's
   setup margin of 0.3 ns. The new and repaired cells are legalized with
   every other cell locked. The changed nets lose their wires and are
   routed again by an incremental global route and a detailed route, and
   the free sites are filled.
4. The top's own final stage, extraction and GDS (``do-6_report``,
   ``do-gds``) in the ECO's folder, and ``make views TOP=burwell_acq_eco``
   for the hand-off views.

Netlist difference
------------------

From ``build/burwell_acq_eco/difference.txt``::

   old netlist build/burwell_acq/synth.v: 17102 cells, 14801 observed points
   new netlist build/burwell_acq_eco/synth.v: 17034 cells, 14801 observed points
   sequential cells of the old netlist: 4208
   sequential cells of the new netlist: 4208
   sequential cells: the same names in both netlists
   points of equal structure: 9631 of 14801
   points that differ in simulation: 2
     u_decision.res_word[3]/D
     u_decision.res_word[4]/D
   points of other structure that no pattern told apart (48 x 4096 patterns): 5168
   cells to add: 57, reusing 8 nets of the released logic
   released cells that only the changed points read: 7 of 44
   sequential cells to add: 0
   netlist difference: PASS

Synthesis restructured 5,168 points of unchanged logic, which the patterns
did not tell apart from release 1.4's. The sign-off equivalence check
proves every register of the edited netlist equal to the patched
synthesis, so none of them changed. The change adds no register, clock
gate, latch or scan cell: both netlists hold the same 4,208 sequential
cells by name, and the 57 cells to add are all combinational
(a22oi 12, nand2 10, o21ai 8, nor3 5, xnor2 4, nor2 3 and 15 others).
No clock sink, chain or crossing is added, and the crossings check finds
the same 18 of 18 schemes.

Cells added, removed and moved
------------------------------

From the ECO script's report (``build/burwell_acq_eco/eco.txt``) and the
sign-off run's frozen check:

.. list-table::
   :header-rows: 1

   * - item
     - count
     - note
   * - cells of the synthesized difference
     - 57
     - fixed by ``make`` from the patched synthesis before the layout runs
   * - fanout buffers
     - 6
     - on ``report_rate_mode``, ``det_gpeak_hyp[3]``, ``word_index[0]``,
       ``word_index[2]`` and two internal nets, each behind one buffer
   * - repair buffers
     - 1
     - ``sg13g2_buf_8``; repair also resized 2 new cells up and 5 fanout
       buffers down
   * - cells added
     - 64
     - goal at most 67 (57 and 10 for repair)
   * - cells removed
     - 7
     - ``_23461_`` to ``_23467_`` (3 a22oi, 2 nand3, nand2, nand2b), the
       released logic in front of ``res_word`` bits 3 and 4, listed under
       ``[frozen] except``
   * - start cells moved
     - 0
     - goal 0
   * - nets routed again by the script
     - 109
     - 42 read nets, 57 new cones' nets, 6 fanout nets and the old inputs
   * - nets whose wires differ from the start
     - 72
     - 45 that the script routed again and 27 others that the router moved
       (``scripts/eco_rerouted.py``); the frozen check's ``nets_rerouted``
       (143) also counts the 64 added and 7 removed nets

.. image:: ../doc/images/burwell_acq_eco_change.png
   :width: 600
   :alt: the changed area of the ECO's top, with the new cells' nets highlighted

The picture (``make eco-images``) shows the changed area, about 620 by
350 um above the south band, with the nets of the new cells highlighted.
New cells were placed a median of 5.7 um from their targets, and 109.6 um
at most, where no free site lay nearer.

Slack on the new paths
----------------------

The worst setup path of the block is now a new one, from
``u_decision.det_gpeak_hyp[3]`` through 13 new cells to
``u_decision.res_word[3]``, at +0.548 ns (full_rate, slow corner, sign-off
run). Release 1.4's worst path was +0.649 ns. The flow's own extraction
gave the new paths +0.904 ns of setup and +0.346 ns of hold.

Before and after
----------------

Both tops come from the same release run, and the partition is shared.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``burwell_acq``)
     - release 1.5 (``burwell_acq_eco``)
   * - setup, worst, slow corner
     - +0.649 ns
     - +0.548 ns, on a new path
   * - hold, worst, fast corner
     - +0.080 ns
     - +0.080 ns
   * - power on the workload
     - 123.46 mW
     - 123.46 mW (123.458)
   * - cell area
     - 458,880 um²
     - 459,450 um²
   * - wire length
     - 2,565,790 um
     - 2,576,022 um
   * - hold buffers in the top
     - 421
     - 421
   * - latencies, full_rate and reduced_power
     - 2,345.7 and 2,678.7 us
     - 2,345.7 and 2,678.7 us
   * - flat setup and hold
     - +0.679 and +0.087 ns
     - +0.679 and +0.087 ns
   * - clk_core insertion and skew, flat, slow
     - 3.010 and 0.552 ns
     - 3.011 and 0.553 ns
   * - shortest clk_core phase, duty distortion
     - 3.550 ns, 21.1 ps
     - 3.550 ns, 21.2 ps
   * - scan_shift port skew
     - 0.770 ns
     - 0.771 ns
   * - IR drop, top
     - 0.037%
     - 0.037%
   * - scan chains shifted, EM items
     - 50 of 50, 22 of 22
     - 50 of 50, 22 of 22
   * - synthesized cells of the top
     - 17,092
     - 17,024

Tried and not kept
------------------

The router moved other nets out of the way of the new wires. In the
release run 27 nets that the script did not route again changed their
wires, none of them a clock net (one is the clock mux's enable
``u_clock_mux.fast_stage2``, whose mux check still passes). Development
runs with other placements of the new cells moved 41 to 51 such nets, two
``clk_core`` leaf nets among them. A trial that held every other net with
``FIXED`` and ``dont_touch`` during the route, with the new cells also
clear of Metal2, changed no other net's wires. The new cells then lay on
sites farther from their targets and their nets took longer paths, and the
sign-off slack check gave the new path -0.245 ns of setup (the flow's
extraction +0.214 ns). A second repair on the extracted wires added 11
buffers, over the allowance, and the router then found a pin without
access (``DRT-0073``) under a held wire. The released script lets the router
move other nets, and the moved nets are counted above.

Checks of the ECO
-----------------

- The patched bench fails on release 1.4's synthesized netlists in its
  ``cases`` and ``search`` runs, on the flags alone, and passes the other
  five (``make eco-bench-release``, in CI).
- ``make eco-unit`` checks the flag logic at 32, 36 and 40 lanes over every
  status, rate mode, legal pass count, peak hypothesis and bin, and
  ``make eco-unit-bad`` sees the clamp removed at 36 and 40 lanes and the
  status term dropped at every lane count.
- A flag wired to the wrong bit fails the ECO's equivalence. With the
  inputs of ``res_word[3]`` and ``res_word[4]`` swapped in a copy of the
  ECO's DEF, ``signoff run --only equiv`` on a scratch copy of the
  configuration that named that DEF gave::

     FAIL  equiv        5 of 6 items passed, 16 s
             fail registers: 2 of 4208 registers' next states differ from the synthesised netlist: u_decision.res_word[3], u_decision.res_word[4]

  This was run once, on the development build of commit 48da4f3, and is not
  a committed test.
- The sign-off mutant run on the patched RTL placed one mutant in the flag
  logic (``done`` stuck at 0), and the bench caught it. Its survivors all
  lie outside the flag logic, as listed in the run's mutant notes.

Not checked
-----------

- The held-wire trial above was not carried further, so the router's moves
  of other nets stand.
- The flag logic was simulated at 36 and 40 lanes in its unit test only.
  The block is built at 32 lanes.
- Case ``N = 256`` (peaks at hypotheses 254 and 255) is in the unit test and
  the model test, not in the bench's cases.
