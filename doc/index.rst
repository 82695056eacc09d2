Burwell-ACQ
===========

Burwell-ACQ is the burst acquisition engine of a navigation satellite's
crosslink ranging receiver. It captures one millisecond of samples at each
slot, searches 256 half-chip code phases by 16 Doppler bins around the
predicted code phase and Doppler, and reports the strongest cell and the
runner-up. It is built in IHP SG13G2 for 140 MHz at the slow corner.

* `Burwell-ACQ specification <plan.html>`_ gives the search organization,
  clocks, resets, memories, floorplan, budgets and the verification plan.
* `Burwell-ACQ interface <interface.html>`_ specifies the ports, packets,
  registers, results and the order of events.
* `Burwell-ACQ integration notes <integration.html>`_ are for the chip team
  that places and runs the block.
* `Burwell-ACQ design review <design_review.html>`_ lists the review
  findings, their fixes and the runs that cover them.
