Search edge flag ECO
====================

This ECO sets bits 3 and 4 of a result header, the code edge and the
Doppler edge, which tell you that a search's global peak lies on the edge
of the cells searched. The interface document gives their rules in its
section Search edge flags. Release 1.4's sources stay as they are. The
change is held as three patches that the build applies to a copy of them,
and that copy is the source of release 1.5.

Patches
-------

.. list-table::
   :header-rows: 1

   * - patch
     - contents
   * - ``rtl.patch``
     - the flag logic in a module of its own (``rtl/top/acq_edge_flags.sv``),
       and its instance in the decision unit in front of bits 3 and 4 of
       word 0
   * - ``model.patch``
     - the reference model's flags, with the count of hypotheses searched
       taken from one function
   * - ``tests.patch``
     - the testbench, which checks both flags of every result packet against
       the packet's own fields and reads its cases from a ``+cases=`` folder,
       the case generator with three new cases, every case's expected packets
       from the patched model, and the flag logic's unit test

The flag logic adds no register. The decision unit loads both flags into
``res_word`` with word 0, as it loads every other header bit. The clamp of
the hypothesis count to 256 is only built at a lane count whose longest
search runs past hypothesis 255 (36 and 40, never 32).

The new cases put the global peak on each edge and just inside it. In
``edge_full`` (full_rate, pass limit 1, 8 hypotheses) the peaks fall on
hypotheses 0, 1, 2, 5, 6 and 7 and on bins 0, 1, 14 and 15.
``edge_reduced_low`` and ``edge_reduced_high`` (reduced_power, pass limit 2,
32 hypotheses) take hypotheses 0 to 2 and 29 to 31 and bins 4, 5, 10 and 11.
``edge_reduced_high`` ends with a refused window, whose cleared fields lie on
both edges. Three existing cases change in their headers alone:
``saturate_full`` (``0xA000000B``), ``noburst`` (``0xA0000012``) and the
second packet of ``short_after_long`` (``0xA001000A``).

Applying the patches
--------------------

``make eco-src`` copies ``rtl/``, ``model/``, ``tb/``, ``tests/gen_cases.py``
and ``tests/cases/top/`` to ``build/burwell_acq_eco/src/`` and applies the
three patches there with ``patch -p1 --fuzz=0``. A hunk that is rejected, or
that applies with fuzz or at an offset, stops the build, and the previous
copy stays in place. The target then writes
``build/burwell_acq_eco/design.json``, a copy of ``design.json`` whose RTL
files, bench file, bench data and model point into the copy, with the new
module before the top. Each bench run gets ``+cases=`` with the copy's case
folder, since the bench runs from the project's root. Every target below
makes the copy afresh, which takes under a second.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - check
   * - ``eco-unit``
     - the flag logic against the rules, over every status, rate mode, pass
       count up to the longest search, peak hypothesis and bin, at 32, 36 and
       40 lanes
   * - ``eco-unit-bad``
     - the unit test must catch the flag logic without the clamp (at 36 and
       40 lanes) and without the status term
   * - ``eco-model``
     - the patched model's flags on small examples
   * - ``eco-cases``
     - the patched generator must give the cases that the patches hold
   * - ``eco-bench``
     - the patched testbench on the patched RTL, every run of the design
       description
   * - ``eco-bench-netlist``
     - the same runs on the ECO's synthesized top with the partition's netlist
   * - ``eco-bench-release``
     - the same runs on release 1.4's synthesized netlists, which must fail
       on the flags and on nothing else

The netlist targets read the partition's and the release's netlists from
the build folder. You can point them at another build with
``ECO_RELEASE_BUILD``.

To change the function, edit the patched copy, keep a clean copy beside it,
and write each patch again with ``diff -ruN`` from the two trees, one patch
for each part above. Run ``tests/gen_cases.py`` in the patched copy when the
model or the cases change.
