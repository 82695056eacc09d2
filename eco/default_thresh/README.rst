Default thresholds ECO
======================

This ECO sets bit 5 of result word 0, the default thresholds flag, in every
packet of status 0 whose search ran before any well-formed THRESH packet
since the last engine reset. The interface document gives its rule in its
section Default thresholds flag. Release 1.6's sources stay as they are.
The change is held as three patches that the build applies to a copy of
them, and that copy is the source of release 1.7.

The RTL change is one register and one gate term, so that the metal ECO
can map it onto spare cells:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/top/acq_config.sv``
     - output ``thr_applied``, a register on ``clk_core`` (not the gated
       ``config_clk``) cleared by ``rst_core_n`` and set by
       ``data_take && thresh_commit``, the condition that writes
       ``thr_peak``. After synthesis it is ``u_config.thr_applied``.
   * - ``rtl/top/acq_decision.sv``
     - input ``thr_applied``, and bit 5 of word 0 of a result packet is
       ``!thr_applied && report_status == StatusDone``. Event packets and
       the other words are unchanged.
   * - ``rtl/top/burwell_acq.sv``
     - the wire between them. The top ports, the partition ports and the
       packet formats are unchanged.

Patches
-------

.. list-table::
   :header-rows: 1

   * - patch
     - contents
   * - ``rtl.patch``
     - the three RTL files above
   * - ``model.patch``
     - the reference model's flag, with ``rst_n`` and ``sys_rst_n`` as
       entries of a configuration stream, a packet that stays open between
       calls, and a capture whose search waits for the open packet's end,
       and the model's own test (``tests/default_thresh/``)
   * - ``tests.patch``
     - the testbench with a new run, ``+test=default_thresh``, the case
       generator, and four new cases with their expected packets from the
       patched model

In a case's ``cfg.hex`` a line whose first digit is 2 pulses ``rst_n``, and
3 pulses ``sys_rst_n`` alone. The rest of the line holds the number of
result packets before the pulse, and the testbench pulses the reset once
those packets have come and every word before the line has been taken. The
testbench compares each packet with the expected one. When a packet differs
in bit 5 of word 0 alone, the run goes on and fails at its end with the
count of such packets, so a netlist without the flag shows every packet
that should carry it.

New cases
---------

Every case starts from both resets and leaves out THRESH until it says
otherwise, so its searches run on ``thr_peak`` 0 and ``thr_ratio`` 32.

.. list-table::
   :header-rows: 1

   * - case
     - searches, flag in brackets
   * - ``thresh_default_full``
     - full_rate. Peak hypothesis 0x12 (set), a noise window whose peak is
       under twice its runner-up, 108,322 against 70,969, so no detection
       (set), a refused window (zero), hypothesis 0x25 after a THRESH
       (clear), then ``rst_n``, and hypothesis 0x12 again (set)
   * - ``thresh_default_reduced``
     - reduced_power. Hypothesis 0x12 (set), hypothesis 9 after a THRESH
       (clear), then ``sys_rst_n`` alone, and the same search (clear)
   * - ``thresh_malformed``
     - full_rate, hypothesis 5 in every search. A search (set), then a
       THRESH of header only, one ended early by ``cfg_last``, one a word
       too long and one with a reserved header bit, each with its event
       packet (zero) and a search (set), a THRESH cut by ``sys_rst_n`` and a
       search (set), and a well-formed THRESH with the reset values and a
       search (clear)
   * - ``thresh_open_capture``
     - the samples of ``live_full``, captured while a THRESH packet with
       ``thr_peak`` 0xFFFFFFFF is open. Its last word is held until the
       capture has ended, and the search then applies it (clear, no
       detection).

The malformed THRESH packets carry a peak threshold of 0xFFFFFFFF, so a
packet that wrongly took effect would also end the detection. The peak
hypotheses 0x12 and 0x25 give word 1 bit 5 clear under a set flag and set
under a clear one, which shows that the flag stays in word 0. The run takes
about 3.5 ms of simulated time, and about 8 s in the sign-off's simulator.

Every existing case keeps its expected words. Its THRESH packet comes
before its first search and after every ``rst_n``, so the patched
generator writes the existing top, partition, 256-hypothesis and ratio
cases byte for byte as release 1.6 holds them.

Applying the patches
--------------------

``make eco-src`` copies ``rtl/``, ``model/``, ``tb/``, ``tests/gen_cases.py``
and ``tests/cases/top/`` to ``build/burwell_acq_eco/src/`` and applies the
three patches there with ``patch -p1 --fuzz=0``. A hunk that is rejected, or
that applies with fuzz or at an offset, stops the build, and the previous
copy stays in place. The target then writes
``build/burwell_acq_eco/design.json``, a copy of ``design.json`` whose RTL
files, bench file, bench data and model point into the copy, with the new
bench run added. Each bench run gets ``+cases=`` with the copy's case
folder, since the bench runs from the project's root. Every target below
makes the copy afresh, which takes under a second. Synthesis of the ECO's
top reads the copy's RTL (``ECO_SRC``).

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - check
   * - ``eco-src-bad``
     - the patches must not apply to a copy of the release with one blank
       line added above word 0 of the decision unit
   * - ``eco-model``
     - the patched model's flag on small examples, and the new cases
       against the model
   * - ``eco-model-bad``
     - the model test must catch a THRESH packet that leaves the flag set,
       and a ``sys_rst_n`` that sets it
   * - ``eco-cases``
     - the patched generator must give the cases that the patches hold, and
       the release's other cases unchanged
   * - ``eco-cases-bad``
     - the comparison must catch one changed word in the new cases
   * - ``eco-bench``
     - the patched testbench on the patched RTL, every run of the design
       description
   * - ``eco-bench-bad``
     - the new run must catch the patched RTL without the status term, and
       with the flag cleared by any data word
   * - ``eco-bench-release``
     - the same runs on release 1.6's synthesized netlists, which must fail
       on the flag and on nothing else
   * - ``eco-bench-release-bad``
     - that check must fail on a bench that passes (the patched RTL)
   * - ``eco-bench-netlist``
     - the same runs on the ECO's synthesized top with the partition's
       netlist

The netlist targets read the partition's and the release's netlists from
the build folder. You can point them at another build with
``ECO_RELEASE_BUILD``.

To change the function, edit the patched copy, keep a clean copy of the
release beside it, and write each patch again with ``diff -ruN`` from the
two trees, one patch for each part above. Run ``tests/gen_cases.py`` in the
patched copy when the model or the cases change.
