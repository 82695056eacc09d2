Burwell-ACQ design review
=========================

Findings R1 to R16 come from the reviews of the plan, R12 to R14 from
that of the release 1.2 plan, R15 and R16 from the release 1.3 review of
area recovery and a smaller outline, R17 to R21 from the release 1.4 review
of the detector's arithmetic, R22 to R26 from the release 1.5 review of the
search-edge flag ECO, R27 to R30 from the release 1.6 review of the flags in
the RTL and the spare cells, R31 to R35 from the release 1.7 review of the
metal-only ECO, R36 to R39 from the release 1.8 review of the next base,
R40 to R46 from the release 1.9 review of the 40-lane derivative, S1
to S5 from a second review, and S6 to S8 from simulation of release 1.8's
top and its full search.
Each row gives the failing case, the fix and the run that covers it, and
the status column changes as results land.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 14 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Timing one pass and multiplying by the pass count counts the tail
       once per pass. In reduced_power a realistic tail of about 570 cycles gives
       2,815 us.
     - high
     - The peak is tracked during the dump, one sweep follows the last
       pass, and the tail stays under 400 cycles (310 measured in full_rate,
       318 in reduced_power). The figure is the one-pass latency plus (P - 1)
       measured pass intervals.
     - bench run ``workload``
     - met: 2,345.7 us full_rate, 2,678.7 us reduced_power
   * - R2
     - With the global peak in one partition at bin 7, the partition that
       holds bin 8 cannot apply the exclusion zone and reports the peak's
       sidelobe as runner-up.
     - high
     - Each copy gets its first global bin as a static ``srch_`` setting,
       and the peak is broadcast as a code phase and a global bin.
     - bench run ``cases`` (peak on a boundary bin, both modes)
     - met
   * - R3
     - At L = 40 the last pass reaches hypothesis 259 and the word address
       wraps onto pass 0. At L = 36 the offset of 4.5 chips has no whole-chip
       tap.
     - medium
     - Hypotheses above 255 are neither written nor detected, the offset is
       counted in half-chips with the tap picked by pass parity, and the
       window start is at most 6,026.
     - partition unit test at L = 32, 36 and 40
     - met: 27 of 27 cases
   * - R4
     - The code delay line holds the last chips of a pass when the next
       starts, and its first samples correlate against old chips.
     - medium
     - The line is refilled with 16 chips before the samples of each pass.
       The boundary takes 24 core cycles as built (a start cycle, 16 fill
       cycles and 7 cycles of store and code prefetch), 8 more than the
       plan's budget, and the measured deadline still holds. The boundary
       makes a full search miss the requirements' cycle count (S8).
     - bench run ``cases`` (energy in the first samples), partition unit test
     - met, boundary over budget
   * - R5
     - After an odd number of strobes, a reset of one side alone clears its
       toggle and the receiver sees a strobe at no slot boundary.
     - high
     - The receiver is held in reset while either reset is asserted and
       takes the synchronized toggle level as its reference on release.
     - bench run ``resets``
     - met
   * - R6
     - A reduced_power search after a full_rate slot sweeps fields that it
       never wrote and reports the old burst again.
     - high
     - Every dump writes whole words, with slots 2 and 3 zero in
       reduced_power, and the masks are tied high.
     - bench run ``cases`` (reduced_power after full_rate), gate-level runs
       from random starts
     - met, RTL and gate level
   * - R7
     - A reset of one stream side in mid-packet leaves the parser
       misaligned, so data words are parsed as headers or stored as code.
     - high
     - A reset of either side is a packet boundary, and after an engine
       reset the clk_sys side discards the rest of the open packet.
     - bench runs ``resets`` and ``packets``
     - met
   * - R8
     - An AND-OR mux output and a mux2 test mux shorten every low phase of
       clk_fast to about 3.48 ns, even with no switch.
     - medium
     - The mux and test muxes use NAND-NAND stages whose rise and fall
       delays cancel, and the distortion is checked at both corners.
     - bench run ``switch``, the gate-level mux measurement with SDF
     - met: 3.545 ns slow, 3.558 ns fast with the routed load
   * - R9
     - Three band SRAMs per row block Metal1 to Metal4 between the pin
       clusters and the die centre.
     - medium
     - The band SRAMs stand in two stacks of three at the band's ends, and
       the band grows to about 600 um.
     - first placement's picture and congestion map in ``runs/``
     - met: global route without overflow at the pin clusters
   * - R10
     - One delay cell per SRAM data input leaves hold 0.21 ns short at the
       slow corner.
     - medium
     - The masks are tied and delay cells are budgeted on each data input
       (about 2,100 cells). Hold repair placed 167 delay cells in a partition
       and 445 at the top (1,113 in all), and a repair on extracted
       parasitics after routing cleared the last SRAM data-input miss.
     - first routed sign-off run, hold at the SRAM pins
     - met: hold +0.014 ns partition, +0.083 ns top
   * - R11
     - An average cell of 17 um² leaves 8 um² for each cell that is not a
       scan flip-flop, so the core would start near 61% instead of 53%.
     - medium
     - The first synthesis replaced the estimate: 24,132 cells of
       17.0 um² on average, and the core was sized from that area.
     - first synthesis's cell count and area in ``runs/``
     - met: core 1,423.68 x 910.98 um at 53.0%
   * - R12
     - With the whole clk_samp side gated outside a capture, the half-band
       delay line keeps the tail of the previous capture, or unknown values
       after reset. The first decimated samples of the next capture then
       use samples one slot old, and store word 0 differs from the model.
     - medium
     - The west pin registers, the delay line and the strobe receiver stay
       free. Only the packer, the word transfer and the capture counter are
       gated.
     - ``make capture`` (a capture after an idle gap of 100,000 clk_samp
       edges, 2 x 1,279 words compared with the model, and a copy that
       shifts the delay line only while capturing, which fails on word 0),
       four-state reset check
     - met: 2,558 words, 0 mismatches
   * - R13
     - A gate at the head of a branch parts its whole group from the free
       registers beside it close to the root. The paths between them (a
       lane accumulator into its shadow register, the SRAM port into its
       SRAM) lose their common clock path, and the skew and variation of
       two branches fall on hold.
     - medium
     - Each gate is split in the layout into one copy for each leaf cluster
       (at most 8 registers within 60 um in the partition, 6 within 45 um at
       the top), placed among its registers.
       Free registers and SRAM clock pins hang on siblings under the same
       parent.
     - hold at the fast corner in every mode at both levels and flat, with
       the hold cell counts in the run record
     - met in release 1.2: hold +0.054 ns partition, +0.081 ns top, +0.073
       ns flat; hold cells 382 and 501 against release 1.1's 334 and 482.
       In the partition the tree builder put a buffer below 509 of the 738
       copies (``runs/release_1_2.rst``). Release 1.3 met its hold target
       (284 and 445 hold cells) by leading the SRAM clocks, not by removing
       the buffers below the copies
   * - R14
     - The locked testbench checks only outputs, so it cannot see a wrong
       enable. A missing term can corrupt a register that only some runs
       read (the prediction enable without ``draining`` still passes the
       workload run), and an extra term changes only power.
     - medium
     - A hold check is bound to each gate beside the locked testbench
       (``tests/gates``). It fails when a live register's D differs from
       its Q at an edge that the gate stops, and a table compares each
       gate's open cycles in the workload's power window with the count
       derived from the specification.
     - ``make gate-check`` in every locked bench run on the RTL,
       ``make gate-check-bad`` (dropping ``dump_active`` from the shadow
       enable gives misses). The one survivor in new enable logic of the
       sign-off's mutant run (test enable of partition 0's fields gate
       inverted, which only holds that gate open) is caught by the pick
       trees' hold check, not by any output.
     - met: 52 gates, 0 misses, every open count as expected
   * - R15
     - The area goals of release 1.3 rest on a tie count that the flow has
       not reached. The partition goal of 1,240,000 um² at 53% allows a
       start area of about 657,200 um², which is 40,700 um² (5.8%) below
       release 1.2's. A saving of 4.5% from shared ties alone takes about
       340 ties a partition, or about 14 loads a tie. The repair of release
       1.2 stopped at 1,049 ties (about 4.5 loads a tie) and saves 3.8%.
       With 1.3% from area mapping the partition comes to about
       1,249,700 um² and the die to about 7,923,000 um², and both goals are
       missed.
     - medium
     - The outline is fixed only after a synthesis and a global placement
       with shared ties have measured the start area, the tie count and
       the loads a tie. The tie's output limit of 0.3 pF allows far more
       than 14 loads, so span and routing set the bound. If the ties stay
       near 1,050, area mapping must find about 2%, and the run record
       states where. The goals stand, under the three-attempt rule.
     - start area by cell class of the first 1.3 placement against
       release 1.2's, with the tie count, the loads a tie and the mapped
       logic area, in the release 1.3 run record
     - missed, listed as pending. The ties are shared at 8 loads a tie,
       the fanout limit that the Liberty gives and the sign-off holds, so
       14 cannot be reached. The start area is 652,079 um² and the die
       1,249,617 um², 0.78% over the goal after three attempts: shared
       ties, high-effort mapping, and mapping with an area goal, which
       saved only about 600 um² more of start area and cost 0.31 ns of
       setup slack (release 1.3, commit adb5a27). Met in release 1.4 at
       the fourth attempt, the detector's arithmetic (R17 to R20): start
       area 624,358 um², die 1,197,156 um²
   * - R16
     - The locked limits hold the outline of release 1.2, so a smaller
       outline was expected to fail the sign-off or to need a change of
       the lock.
     - none
     - Not a fault. The locked die area is a ceiling (die_area_um2 at most
       1,316,530 um² in the partition and 8,262,100 um² at the top), so a
       smaller outline passes it, and the goals of release 1.3 are set in
       the project's own configuration. The frozen check of the ECO stage
       compares the outline within one build. Note that the repair and
       clock cells added after the start of placement raise the routed
       utilization of a smaller core by about two points, so the first
       global route of the new outline is compared with release 1.2's
       overflow and congestion before detailed routing.
     - first global route of the 1.3 outline against release 1.2's
       overflow and congestion
     - no change needed. The 1.3 outline (1,249,617 and 7,886,986 um²)
       passes the locked ceilings, and release 1.3 has no ECO stage and no
       frozen table
   * - R17
     - The detector's first stage was timed from the SRAM macro's
       clock-to-output with credit for the SRAM clock lead. The wrapper
       registers the macro's output, so that budget rejects even release
       1.3's form, or invites moving the squares ahead of the read register.
     - high
     - The stage is timed from the SRAM wrappers' read registers and the
       dump's data registers, through the sweep multiplexer, on the common
       tree with no lead credit. The read register stays. Whole squares are
       taken only on that stage's placed slack.
     - ``make first-stage-paths`` and ``make first-stage-layout``, in
       ``runs/detector_area_1_4.rst``, and setup at every corner in
       sign-off
     - met: +0.730 ns at placement, +1.927 ns after the tree, so the first
       stage holds whole squares
   * - R18
     - The start-area threshold ignored row and site rounding. A start
       area of 647,000 um² gives a die of 1,240,063 um², over the goal.
     - medium
     - The die is computed from the measured start area by the release
       1.3 derivation (``scripts/outline_size.py``), with 1,000 um² held
       back for the re-measure on the new core, before any pin moves.
     - derivation table in ``runs/detector_area_1_4.rst``
     - met: the largest start area is 646,937 um² (234 rows by 2,875
       sites). Release 1.4 measured 624,386 um², and 624,358 um² on its own
       core
   * - R19
     - Carry-save pipeline registers add bits: a folded square reduced to
       two rows is 58 bits against 49 registered byte-product bits.
     - medium
     - Only whole squares or whole magnitudes are registered.
     - flops by stage of the detector before and after, in
       ``runs/detector_area_1_4.rst``
     - met: whole squares in the first stage, detector flops 1,093 to 742
   * - R20
     - The partial-product counts were overstated. The RTL forms a square
       from 200 product bits, not 256. Folded byte squares take 144 and a
       whole folded square 136, and a whole square in the first stage also
       takes in the merge.
     - medium
     - The saving is sized against 200 bits a square, and the byte squares
       are folded first.
     - detector synthesis by stage for each source state, in
       ``runs/detector_area_1_4.rst``
     - met, with a finding: folding the byte squares in the RTL made the
       detector larger (113,865 to 122,868 um²), and the whole square
       written as folded rows took 106,036 um² against 91,173 um² as one
       signed product, so release 1.4 keeps the product
   * - R21
     - A skew split restated to measured figures need not add up. With
       each level's SRAM lead near 0.3 ns and 0.1 ns between the levels the
       shares come to about 0.7 ns, over the 0.6 ns limit.
     - low to medium
     - Each level's share is a register spread and an SRAM lead term, each
       lead the least whole number of tree stages that keeps the hold
       buffers within the goal, and the shares add up to 0.6 ns or less.
       Flat skew is checked on the first routed top of the new outline,
       before closure.
     - ``make clock-check`` on the first routed top of the 1.4 outline and
       on the release, and the lead trials in the release 1.4 run record
     - partly met. The leads are one stage at each level, the least pair
       that keeps both hold counts within their goals and the flat skew
       within the limit, since the partition's lead also sets where the
       top's tree clocks it. The flat skew is 0.552 ns. The shares, 0.433 ns
       in the partition and 0.459 ns in the top, add up to 0.89 ns because
       the levels' register windows overlap, so the flat figure remains the
       bound
   * - R22
     - With the flow's ECO hook, the ECO's database becomes the top's final
       database, so the top's own configuration reads it against the
       unpatched RTL and the locked bench. Its rtl check fails on res_word
       bits 3 and 4, and three locked cases fail (saturate_full reads
       0xA000000B for 0xA0000003). The routed database that the hook reads
       already holds fill.
     - medium
     - The ECO is a level of its own (``build/burwell_acq_eco``, its own
       synthesis, DEF, GDS and sign-off name), started from a copy of
       release 1.4's routed top before fill. ``make signoff`` runs three
       configurations.
     - ``make signoff`` of the release 1.5 commit
     - met, see the release 1.5 run record
   * - R23
     - A configuration under a name other than the locked ones was thought
       to fail the lock check.
     - not a fault
     - ``signoff/burwell_acq_eco.toml`` includes the top's locked limits
       under a name of its own.
     - the ECO's lock check in CI
     - passes (35 locked files equal)
   * - R24
     - A refusal clears the passes run, so ``N`` is 0, and with ``hp`` and
       the bin cleared both flags would be set: the refused header would
       read 0xA2010018 for 0xA2010000.
     - low
     - The report's status is an input of both flags, which stay zero
       unless the status is 0.
     - case ``edge_reduced_high`` of the patched bench (a refused window,
       0xA2030000), and ``make eco-unit-bad`` (status term dropped)
     - met
   * - R25
     - ``P * S`` is at most 256 at 32 lanes in both rate modes, so a mutant
       that removes the clamp to 256 survives every case.
     - low
     - The clamp is built only where the lane count lets the longest search
       pass hypothesis 255 (36 and 40 lanes), and ``N`` is 9 bits.
     - ``make eco-unit`` at 32, 36 and 40 lanes, and ``make eco-unit-bad``
       (clamp removed at 36 and 40 lanes)
     - met
   * - R26
     - If the interface document gave only the new bits, noburst would read
       0xA0000012 by the document and 0xA0000002 by the committed model.
     - low
     - The interface document gives both bits for both databases, zero in
       release 1.4's. The model and the tests change only through the ECO's
       patches.
     - the locked bench on release 1.4 and the patched bench on the ECO,
       both in ``make signoff``
     - met
   * - R27
     - Once the locked bench and cases are release 1.5's patched ones, every
       CI run on a head with release 1.4's bench fails the lock. The patched
       bench fails on release 1.4's RTL, so a landing that brings the bench
       without the RTL fails the bench. ``make signoff`` at release 1.5's
       commit, built beside the new lock, fails the lock on the same file.
     - medium
     - The RTL, model, bench, cases, generator, the flag logic's unit test
       and the interface document are folded in one commit, the first of
       release 1.6. Releases up to 1.5 are rebuilt from their own commits
       in a fresh clone with nothing beside it (README, section Earlier
       releases).
     - CI's lock, design and bench checks on the fold commit and at the
       release commit
     - met
   * - R28
     - A group is about 205 um² with 28 tied pins, which need about 4 more
       tie cells at the fanout limit of 8. Had release 1.4 ended near the
       646,937 um² that the die goal allows, the outline derived at 53%
       with the spares would be 235 rows by 2,885 sites, about
       1,249,000 um², and the goal would be missed.
     - medium
     - The start area is measured with the spares and their ties and
       compared with release 1.4's 624,358 um². The outline is derived
       again at 53% from the new start area (632,401 um² on the trial
       outline, 1,212,146 um² of die), and the top's die grows to
       7,694,852 um².
     - the floorplan check of start utilization, and the die goals in the
       release run
     - met
   * - R29
     - One bad layout with a group removed and a spare output loaded fails
       on the loaded output alone. Removing one of the extra groups over
       the detector leaves every cell within 200 um of another group, so
       the distance measure is never seen to fail.
     - low
     - Three bad layouts, one fault each: a group removed that is the only
       one within reach of some cells, a spare output loaded, and a spare
       flop left out of its chain.
     - ``make check-spares-bad`` in ``make signoff``
     - met
   * - R30
     - Groups in the stream strip and the sample input's strip would hang
       their flop on clk_core. A metal-only fix there that needs a register
       would move the flop's clock pin to the other tree in metal, an
       unbalanced sink on a tree held to 0.5 ns of skew, and the spares
       would pull clk_core branches into the west strip.
     - low
     - Each group's flop hangs on the free-running tree of its area:
       clk_samp in the sample input's strip, clk_sys in the stream strip,
       clk_core elsewhere and in the partition.
     - the spare check's report of each flop's clock, and the clock check
       on every tree
     - met
   * - R31
     - Routed databases are not committed, so make rebuilds release 1.6
       before the ECO. A router change or a run at another thread count
       moves one repair buffer, the ECO finds its spares by query and wires
       them where the rebuild put them, and the frozen start and the mask
       list's 1.6 GDS are that same rebuild, so every check passes on masks
       that do not fit the wafers.
     - high
     - Before the ECO, make compares the rebuilt partition and top DEFs
       and GDS with the checksums of release 1.6's release run, committed
       as ``eco/release_1_6.sha256``, and stops on any difference. The GDS
       checksum zeroes only the library and structure dates. ``make
       signoff`` rebuilds release 1.6 at its 8 threads, and the ECO's
       steps run at 8 threads too.
     - ``make release-checksums`` ahead of the ECO stage, and
       ``release-checksums-bad`` (one changed DEF line stops it)
     - met
   * - R32
     - Bit 5 of the result word carries hypothesis, magnitude and
       runner-up bits in words 1 to 4. An OR of the flag gated by the
       status alone turns a peak at hypothesis 0x12 into 0x32 in word 1
       after a reset with no THRESH.
     - medium
     - The added term holds the word register's load enable, word 0 of a
       result packet with status 0 and the flag. The layout already holds
       the load enable and the word-0 condition as nets, which the mapping
       finds by their values, so the term takes 4 spare cells and the
       register's set logic 2 more.
     - the new cases with peak hypotheses whose bit 5 is clear and set,
       and equivalence of the ECO top with the patched synthesis
     - met
   * - R33
     - Metal1 to Metal5 allow a cumulative antenna ratio of 200 without
       diffusion, about 226 um of Metal2 on a spare input of 0.2262 um² of
       gate, and the top's worst cell lies 282.7 um from its group. A diode
       is a new cell and a jump to Metal4 changes a frozen layer.
     - medium
     - The patch uses the group with a free-running flop nearest to the
       commit net and the group nearest to the word register, so the only
       long new connection is the flag, driven by the spare flop. The
       changed nets are routed on Metal2 and Metal3 with no antenna cure,
       and the sign-off's antenna check judges them (the router's own check,
       which the ECO's report gives, found none).
     - the antenna check of the ECO top's sign-off
     - met
   * - R34
     - A tie net that loses a pin must lose its stub too, or the freed
       input stays shorted to the tie. The frozen check counts rerouted
       nets but does not name them, and its clock tree item compares cells,
       places and sinks, not wires, so a clock leaf rerouted on Metal2
       would pass. The plan's layer list also left out Via3.
     - low
     - A tie net changes only where a pin leaves it. Via3 is among the
       frozen layers. ``scripts/eco_net_diff.py`` lists every net whose
       wiring differs between the start and the ECO's DEF and fails on a
       clock net.
     - ``make eco-net-diff`` and ``eco-net-diff-bad`` (one clock net's
       segment moved) in ``make signoff``, and LVS of the ECO top
     - met
   * - R35
     - With the reset ``thr_ratio`` of 32 a search detects only when its
       peak is at least twice its runner-up (1,000 against 600 gives
       16,000 < 19,200), so not every search detects. A THRESH packet open
       when a capture is accepted does complete while the search is busy.
     - low
     - The plan states both rules as the interface document gives them.
       The flag stays right because the search starts after that packet
       ends.
     - the new cases with a THRESH packet open at a capture and with reset
       thresholds and a peak under twice its runner-up
     - met
   * - R36
     - The fold, landed alone, fails CI and ``make signoff``. The ECO's
       patched-copy step applies the flag patches to a head that already
       holds them and stops, its model, cases and bench runs fail with it,
       and the bench run that expects release 1.6's netlist to fail now
       passes.
     - high
     - The landing that folds the flag also retires the ECO's patches,
       configuration, checksum manifest, make and CI steps and its level in
       ``make signoff``, with the tool-specific make includes in a
       tools-only commit. Release 1.7's commit keeps them.
     - CI 40 of 40 on the fold (5bc1ec8, 809 s) and on 1df4371, and
       ``make signoff`` of the release with two levels
       (``runs/release_1_8.rst``)
     - met
   * - R37
     - A scan-leg delay sized at the fast corner can take clk_samp's port
       registers past the scan port skew limit of 1.2 ns at the slow
       corner (0.866 ns in release 1.6), since a delay cell slows about 2.3
       times from the fast to the slow corner.
     - medium
     - The offsets of clk_samp's launch, capture and port registers from
       clk_core's and from the scan_clk mean were measured at both corners
       first. Both roots' offsets grow from fast to slow as a delay cell
       does, and each delay was sized from both corners. An attempt counts
       only with the port skew and hold passing at both corners.
     - ``make hold-causes`` offset tables, the sign-off's port skew (0.284
       ns at the slow corner) and hold checks (``runs/hold_buffers_1_8.rst``,
       ``runs/release_1_8.rst``)
     - met
   * - R38
     - The kit's extra DRC rules have run in ``make signoff`` since release
       1.4, and release 1.4 gave each level's register spread and SRAM lead,
       so a record that calls them new claims what is not so.
     - low
     - Only scan shift power and its IR drop are new figures. The spread and
       lead are restated for the new base, and the extra rules run in
       ``make signoff`` as before.
     - the wording of ``runs/release_1_8.rst``
     - met
   * - R39
     - The folded flag register keeps a comment that it runs on free-running
       clk_core for the metal ECO's spare flops, while ``thr_peak``, which
       the same commit writes, is on the gated ``config_clk``.
     - low
     - ``thr_applied`` is an ordinary register on ``config_clk`` beside
       ``thr_peak``. The gate's enable (state not at the header) is open at
       the commit, and the config gate's hold assertion covers it.
     - the locked bench bit-exact on RTL and netlists, ``make gate-check``,
       and equivalence in the release run
     - met
   * - R40
     - At 40 lanes the sequencer still runs 32 and 16 passes and the code
       generator starts pass p at 4p and 8p chips, so a burst on hypothesis
       100 is reported as 124, a peak on 250 is missed, and the latency
       stays near 2,346 us while the testbench, which scales short searches
       by its own pass count, reports about 1,907 us and passes.
     - high
     - The sequencer runs ceil(1,024 / L) and ceil(512 / L) passes and the
       code generator offsets pass p by L/8 x p and L/4 x p chips, each
       folding to the old constant at 32 lanes. The testbench's
       ``full_count`` run times a full search in each rate mode with the
       peak on hypotheses 250 and 255, and checks the passes run and the
       measured latency against the scaled figure.
     - ``make bench-full-count-l40`` and its bad sequencer copy (26 and 13
       passes, 1,906.7 and 2,177.6 us, within 0.24 us of the scaled
       figures, ``runs/bench_lanes_1_9.rst``)
     - met
   * - R41
     - A parameter passed down the top cannot make a 40-lane level under
       the sign-off, which builds hardened blocks and the testbench with no
       override, and the testbench reads the 32-lane cases.
     - high
     - The lane count, the partition's chain count and the testbench's
       case folder are defines of each product's design files, 32 lanes
       and 10 chains by default, and no override sits on the partition
       instances.
     - the derivative's lock, design and bench checks in CI, and the
       32-lane bench equal to release 1.8's on every run
       (``runs/bench_lanes_1_9.rst``)
     - met
   * - R42
     - The top flow and the own checks find the partition by master name
       or fixed folder. The partition clock offset check passes a top whose
       copies it cannot find, and flat timing of the derivative would link
       the 32-lane partition.
     - medium
     - Cells keep the names ``acq_corr`` and ``burwell_acq``, the
       derivative's levels, builds and views carry ``_l40``, and every
       top script and own check takes the partition from the top's sign-off
       configuration and fails when it finds no copy, pin or report.
     - ``make partition-clock-bad`` (copies renamed, the check fails), and
       the derivative's clock check counting 4,774 registers in each 40-lane
       copy
     - met
   * - R43
     - Level skew shares that add to 0.55 ns cannot be met with the hold
       goals (0.842 ns in release 1.8's levels).
     - medium
     - The flat clk_core skew is the bound, at most 0.6 ns in both
       functional modes at both corners, with each level's register spread
       and SRAM lead reported beside it.
     - the derivative's clock check in the fresh build of
       ``runs/derivative_clock_tree.rst``: 0.547 ns at the slow corner
     - met
   * - R44
     - The chain count is fixed at 10 a partition and 50 at the top, so
       the stitch stops on a missing ``scan_in[10]`` and the scan testbench
       shifts 50 of 54 chains.
     - medium
     - One chain count, 11 at 40 lanes and 10 at 32, set by the define,
       sizes the ports, slices, stitch, scan testbench and chain tracer.
     - ``make scan-shift TOP=burwell_acq_l40`` (54 of 54) and the
       product's (50 of 50), with their bad chains
     - met
   * - R45
     - The derivative's cases are not the 32-lane cases with new pass
       counts: the code-edge flag follows the hypotheses searched, and the
       generator asserts a 256-hypothesis search at 32 lanes.
     - low
     - The generator takes the lane count and derives the edge cells from
       the hypotheses searched.
     - ``make cases cases-bad`` at both lane counts, the bad case on a
       40-lane file
     - met
   * - R46
     - The 32-lane checksum step fails once the shared RTL changes, since a
       renamed synthesized net changes the DEF.
     - low
     - The 32-lane netlists are compared with release 1.8's first. While
       they are equal, the DEFs and GDS must match release 1.8's
       checksums; otherwise the netlists are proved equal and the levels
       signed off again.
     - ``make netlists-1_8`` (both equal), and a development layout whose
       four files match ``release/release_1_8.sha256``; the release run is
       still to come
     - open
   * - S1
     - A refused slot strobe still starts a capture in clk_samp. Its words
       are mixed into the last passes, or stored from address 0 and searched
       as a partial capture.
     - high
     - First-word and last-word markers travel with the sample words. A
       capture whose first word arrives while the sequencer is not ready is
       discarded whole and reported as ``strobe refused``.
     - bench runs ``live`` and ``switch`` (a rate-mode packet taken 44
       clk_sys cycles after the strobe, so that the first word arrives
       while the mux is switching)
     - met, for a busy search and during a clock switch (refused and
       reported, and the next strobe gives the model's result)
   * - S2
     - Configuration for the next slot overwrites the code or samples of a
       running search.
     - high
     - The parser begins no packet from an accepted capture until its
       result is formed and stalls the stream with ``cfg_ready``. An open
       packet completes first, and the search waits for its end.
     - bench run ``packets``
     - met
   * - S3
     - Each reset clears logic of the other running clock domain
       asynchronously, so that domain leaves reset at a random point of its
       clock.
     - high
     - A pin clears only its own domain asynchronously, apart from
       ``cfg_ready`` (S7), whose clear is released through a clk_sys
       synchronizer. The other domain gets a synchronous clear through a
       synchronizer, and FIFO transfers are blocked before cleared pointers
       can be sampled.
     - bench run ``resets``
     - met
   * - S4
     - An engine reset leaves a result packet open with no last word.
     - high
     - The output word and a packet-open flag live in clk_sys under
       ``sys_rst_n`` alone. The offered word is held until taken, and an
       abort word with ``res_last`` ends the packet.
     - bench run ``resets``
     - met
   * - S5
     - A search with a pass limit can report a runner-up from an earlier
       search in words that it did not write.
     - medium
     - The sweep still reads all 256 words so that the tail stays
       representative, but only hypotheses written in the current search
       compete.
     - bench run ``cases`` (pass limit after a full search), partition unit
       test
     - met
   * - S6
     - A reset of a FIFO's read side after its write side has raised the
       link request, but before it has seen the acknowledge, leaves both
       sides waiting for each other. ``cfg_ready`` never rises again, or a
       START is taken and its packet never comes.
     - high
     - The read side steps a two-bit Gray phase (idle, request seen low,
       acknowledged, dropped) that the write side synchronizes. The write
       side raises its request only in the seen-low phase and withdraws a
       waiting request once the read side leaves that phase, so a reset of
       either side ends in a full relink. With each reset held for three
       edges of both clocks, no order of clock edges leaves the link down.
     - bench run ``reset_pairs`` at both lane counts, ``make link-model``
     - met
   * - S7
     - ``cfg_ready`` falls only after the engine reset has crossed the
       input FIFO's link, so the port takes two or three words after
       ``rst_n`` asserts and drops them.
     - high
     - Either reset clears ``cfg_ready`` at its assertion, through a
       reset synchronizer on clk_sys (``u_reset_cfg``).
     - bench run ``cfg_reset`` at both lane counts
     - met
   * - S8
     - A pass takes 24 boundary cycles beside its 10,230 sample cycles, so
       the passes of a full search take ceil(1,024 / L) x 10,254 cycles
       against the requirement's ceil(1,024 / L) x 10,230.
     - medium
     - None in this release. Hiding the boundary needs the next pass's
       code fill to overlap the last samples of the pass before, in the
       partition's code line as well as in the sequencer.
     - full-count runs at both lane counts
     - missed
