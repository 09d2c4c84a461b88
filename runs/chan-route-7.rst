Partition route 7: a clock balance round on the routed tree
==========================================================

Run ``chan-route-7`` takes the routed database of ``chan-route-6`` after its
three ECO rounds (``5_5_eco.odb``) and adds one round,
``flow/ptc_chan/5_6_clock_balance.tcl``. The stages before it are unchanged,
and the clean build of ``signoff-clean-1`` gave the same databases, byte for
byte, up to and including this round.

Cause
-----

On ``chan-route-6``'s routed database, with the flow's extraction scaled as
sign-off scales it, the clock arrivals at the slow corner spread over
0.554 ns, over the project's own bound of 0.5 ns. The FIR's lane flops set
both ends. Without them the spread is 0.407 ns.

.. list-table::
   :header-rows: 1

   * - group
     - clock pins
     - arrival, slow (ns)
     - mean (ns)
   * - ungated flops
     - 1,158
     - 2.314 to 2.675
     - 2.522
   * - SRAM clock pins
     - 3
     - 2.569 to 2.675
     - 2.619
   * - flops behind the 37 large gates
     - 2,073
     - 2.268 to 2.570
     - 2.431
   * - flops behind the 193 FIR lane gates
     - 1,156
     - 2.139 to 2.693
     - 2.385

The tree stage moves each gate to the tree net whose arrival suits its
flops, on placement estimates. The first ECO round then gives every lane
gate a ``sg13g2_buf_4`` leaf for the clock-pin slew, which adds 0.15 ns on a
two-flop lane and 0.21 to 0.24 ns on an eight-flop lane, and the placement
estimates read the tree 0.15 ns later than its extraction. The earliest 2%
are lane flops behind eleven eight-flop gates, seven of them on one net at
the end of an eight-buffer delay chain. The latest are two-flop lanes on
late delay nets, 28 ungated flops behind late leaves and the ``u_lo_cos``
SRAM at 2.675 ns.

Fix
---

The new round joins the unit that holds the earliest or the latest flop (a
gate's clock pin, an ungated leaf buffer's input or an SRAM clock pin) to
another net of the ungated tree, with fewer than 8 loads and a pin within
120 um, whose arrival brings the unit's flops nearest the mean. It repeats
until the spread is 0.30 ns or no move helps. No cell moves, so only the
two nets of each move are routed again. The round's repairs follow, as in
the ECO rounds.

.. code-block:: text

   ECO: 38 clock tree pins moved, predicted insertion 2.246 to 2.645 ns, skew 0.399 ns
   ECO: 23 instances added, 0 resized
   ECO: 77 nets routed again, antenna violations after 0 rounds: 0
   clock balance routed in 1672 s

.. list-table::
   :header-rows: 1

   * - figure (flow extraction, sign-off scaling)
     - before (``5_5_eco``)
     - after (``5_6_clock_balance``)
   * - insertion, slow (ns)
     - 2.139 to 2.693, mean 2.443
     - 2.202 to 2.665, mean 2.452
   * - skew, slow (ns)
     - 0.554
     - 0.463
   * - insertion, fast (ns)
     - 0.827 to 1.036
     - 0.855 to 1.033
   * - skew, fast (ns)
     - 0.210
     - 0.178
   * - setup, slow (ns)
     - +0.275
     - +0.301
   * - hold, fast (ns)
     - +0.051
     - +0.017
   * - tree cells (um2)
     - 42,958
     - 42,958

The 38 moves are 34 lane gates, three leaf buffers and one SRAM clock pin.
The 23 new cells are the round's hold buffers: the moved gates bring some
flops up to 0.1 ns earlier.

What it does not reach
----------------------

The prediction (0.399 ns) missed the routed result (0.463 ns) by 0.064 ns,
since it counts the new net's arrival without the load that the move adds.
The spread is now between units, each within 0.154 ns. The specification's
targets of 0.25 ns of skew and 1.8 ns of insertion are still missed. About
0.85 ns of the mean is the builder's eight-buffer delay chain at the head
of the ungated tree, and reaching 1.8 ns would take a trunk of our own with
taps kept for the gates at a planned depth. A trial that built the lane
gates' leaves before the tree and balanced on placement estimates read
0.437 ns at the tree stage and 0.638 ns at global route, worse than the
build's 0.574 ns there, so it was dropped.
