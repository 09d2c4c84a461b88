Partition clock trunk trial: a tree built by levels
====================================================

The trial's stages are now the build's: ``4_1_cts_trunk.tcl`` became
``flow/ptc_chan/4_1_cts.tcl``, ``5_6_trunk_balance.tcl`` became the clock
balance round ``flow/ptc_chan/5_6_clock_balance.tcl`` (after the ECO rounds,
on their routed database), and ``clock_trunk.tcl``, ``trunk_balance.tcl``,
``extracted_tree.tcl`` and ``clock_slew_typical.tcl`` moved from
``flow/ptc_chan/trial/`` to ``flow/ptc_chan/``. The paths below are those of
the trial.

Run ``chan-trunk-trial`` replaces the partition's tree stage with
``flow/ptc_chan/trial/4_1_cts_trunk.tcl``, which builds the whole tree by
script and calls no tree builder. Everything else of the stage is kept: the
input and scan-out buffers, the SRAM clock pins as sinks, setup and hold
repair, the reports and ``check_input_pins``. The baseline, run
``chan-trunk-base``, takes the same placed database through the present
``4_1_cts.tcl``. Both start from ``3_3_detail_place.odb`` of this branch's
build and run the tree stage and ``5_1_global_route.tcl`` at 3 threads on
CPUs 12 to 14.

Plan
----

Every register and SRAM clock pin sits exactly seven cells below the ``clk``
pin: the pin buffer, then levels 5 to 0. A clock gate takes the place of one
buffer and drives only the buffer beside it, so no ``sg13g2_slgcp_1`` drives
a flop or a long wire. The levels are built from the registers up. At each
level the loads are cut into groups of at most 8 along the longer side of
their box, at the widest gap, and a group's box is bounded (200, 400 and
700 um on levels 0 to 2). A leaf sits at its flops' centroid and a buffer
above it at the centre of its loads' box.

.. list-table::
   :header-rows: 1

   * - level
     - cells (``chan-trunk-trial``)
     - loads
   * - pin buffer
     - 1 ``sg13g2_buf_16`` at the ``clk`` pin
     - the root
   * - 5 (root)
     - 1 ``sg13g2_buf_16`` at the centre of the tree
     - 3 level-4 buffers, the 5 FIR stage gates
   * - 4
     - 3 ``sg13g2_buf_16``
     - 6 to 8: level-3 buffers, 2 gates of more than 64 flops
   * - 3
     - 24 (10 ``buf_16``, 6 ``buf_8``, 5 ``buf_4``, 1 ``buf_2``, 2 ``buf_1``)
     - 1 to 8: level-2 buffers, 30 gates of 14 to 64 flops
   * - 2
     - 69 (35 ``buf_8``, 17 ``buf_4``, 10 ``buf_2``, 7 ``buf_16``)
     - 1 to 8: level-1 buffers, the 193 FIR lane gates
   * - 1
     - 130 (46 ``buf_8``, 43 ``buf_4``, 25 ``buf_16``, 7 ``buf_2``, 9 ``buf_1``)
     - 1 to 8 leaves, mean 4.8
   * - 0 (leaves)
     - 814 (294 ``buf_4``, 264 ``buf_8``, 134 ``buf_2``, 86 ``buf_1``,
       36 ``buf_16``)
     - 1 to 8 flops or SRAM clock pins within 200 um, mean 5.4

Below a gate, the branch takes as many levels as its flop count needs (a
lane gate's buffer is its leaf), so its gate hangs on the level above. The
five FIR stage gates, whose flops spread over more than 900 um, take one more
level and hang on the root. The three SRAM clock pins are leaf loads like
the flops.

Cause and fix
-------------

The first builds of this trial (tree stage only, not kept) used fixed sizes
per level and no bound on a group's box. They read 1.589 to 2.172 ns at the
slow corner on placement estimates (0.584 ns of skew), and three causes
stood out in the worst arrivals:

- Leaves of up to 750 um inside the FIR stage branches (flops in the two
  rows north of ``u_fir_hist`` grouped with flops in band B). Bounding the
  box fixed that, but left isolated flops on leaves of one or two.
- The FIR stage gates' branches came last by about 0.3 ns, on their drivers'
  long nets (289 fF of wire on ``u_stage5_gate``'s driver). They now take a
  level more and hang one higher.
- The placement estimate gives every clock wire 2.5 ohm/um, and the tree's
  upper nets are routed on Metal4 and Metal5. The baseline read 0.453 ns of
  skew at the tree stage and 0.574 ns at global route, so balancing on
  placement estimates steered the wrong nets.

The stage therefore sizes each buffer for 0.20 ns into its own load from the
slow Liberty tables, then runs a global route of the placed design only for
its parasitics. On those it moves the loads of one- and two-load buffers
that come early to a neighbour of the same level and branch (46 loads, 54
buffers removed), resizes top-down in three passes to bring each buffer's
registers to the mean, and resizes the leaves once more after a last route.
A step that lifts a late unit one level moved nothing in this run. The
in-stage estimate (1.550 to 1.786 ns) was within 0.03 ns of the global route
stage's own (1.524 to 1.772 ns).

.. code-block:: text

   clock tree join: 46 loads to other buffers, 54 tree buffers removed, mean 1.639 ns
   clock tree balance: 301 buffers resized
   clock tree balance: 94 buffers resized
   clock tree balance: 36 buffers resized
   clock tree lift: 0 moved, mean 1.672 ns
   clock tree, slow corner, late: 4390 clock pins (flops and SRAMs), insertion 1.550 to 1.786 ns, mean 1.675 ns, skew 0.236 ns
   clock tree built in 264 s

Figures
-------

Arrivals are at the edge-triggered register and SRAM clock pins (late at the
slow corner, early at the fast one), as ``report_tree`` gives them. The tree
stage reads placement estimates, global route its own routes. Tree cells
are the buffers and dummy loads, counted after the tree stage; neither
global route repair nor its antenna step changed them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``chan-trunk-base``
     - ``chan-trunk-trial``
   * - tree cells
     - 458 ``buf_16``, 545 ``buf_8``, 302 ``buf_4``, 326 inverters as
       dummy loads
     - 83 ``buf_16``, 351 ``buf_8``, 359 ``buf_4``, 152 ``buf_2``, 97 ``buf_1``
   * - tree cell area (um2)
     - 40,065.6
     - 19,337.9
   * - tree stage, slow: insertion (ns)
     - 2.349 to 2.802, mean 2.588
     - 1.546 to 1.959, mean 1.799
   * - tree stage, slow: skew (ns)
     - 0.453
     - 0.414
   * - tree stage, fast: insertion, skew (ns)
     - 0.965 to 1.161, mean 1.059; 0.196
     - 0.671 to 0.876, mean 0.811; 0.205
   * - tree stage: setup, hold WNS before repair (ns)
     - -0.966, -0.524
     - -0.881, -0.296
   * - tree stage: setup, hold WNS after repair (ns)
     - +0.059, +0.048
     - +0.177, +0.050
   * - tree stage: hold buffers
     - 473
     - 318
   * - global route, slow: insertion (ns)
     - 2.306 to 2.880, mean 2.609
     - 1.527 to 1.769, mean 1.667
   * - global route, slow: skew (ns)
     - 0.574
     - 0.242
   * - global route, fast: insertion, skew (ns)
     - 0.916 to 1.181, mean 1.035; 0.264
     - 0.610 to 0.755, mean 0.683; 0.145
   * - global route: setup WNS, TNS after repair (ns)
     - -0.041, -0.207
     - +0.116, 0.000
   * - global route: hold WNS after repair (ns)
     - +0.050
     - +0.054
   * - global route: hold buffers
     - 86
     - 11
   * - global route: overflow
     - 0 (Metal2 62.94%)
     - 0 (Metal2 62.50%)
   * - global route: wire length (um)
     - 2,942,488
     - 2,887,401
   * - clock pin slew, typical, global route (largest, pins over 150 ps)
     - 0.380 ns, 985
     - 0.123 ns, 0

At global route the trial meets the specification's clock targets: the
latest register at 1.769 ns against 1.8 ns, 0.242 ns of skew against
0.25 ns, and 19,338 um2 of tree cells against 44,541 um2. The baseline's
``clkbuf_0_u_averager/diff_clk/X`` drives 16 loads against the limit of 8;
the trial has no fanout, slew or capacitance violator at global route.

.. code-block:: text

   global route, after repair, functional mode:
   worst slack max 0.116
   worst slack min 0.054
   clock tree, slow corner, late: 4390 clock pins (flops and SRAMs), insertion 1.527 to 1.769 ns, mean 1.667 ns, skew 0.242 ns
   clock tree, fast corner, early: 4390 clock pins (flops and SRAMs), insertion 0.610 to 0.755 ns, mean 0.683 ns, skew 0.145 ns

Detailed route
--------------

The trial's global route database went on through ``5_2_detail_route.tcl``
at 3 threads: 0 routing violations after 2,594 s, and the 10 antenna
violations on the routed wires gone after one round (3,663 s in all).
``flow/ptc_chan/trial/extracted_tree.tcl`` then extracted it with the kit's
rules, scaled as sign-off scales them (capacitance 1.12 at the slow corner,
0.88 at the fast one). No baseline was routed at 3 threads, so the routed
reference is ``chan-route-7``, today's tree after its ECO rounds and its
clock balance round (6 threads).

.. list-table::
   :header-rows: 1

   * - figure (routed, extracted, sign-off scaling)
     - ``chan-route-7``
     - ``chan-trunk-trial``
   * - insertion, slow (ns)
     - 2.202 to 2.665, mean 2.452
     - 1.321 to 1.636, mean 1.515
   * - skew, slow (ns)
     - 0.463
     - 0.315
   * - insertion, fast (ns)
     - 0.855 to 1.033
     - 0.492 to 0.637, mean 0.575
   * - skew, fast (ns)
     - 0.178
     - 0.145
   * - setup, hold WNS (ns)
     - +0.301, +0.017
     - +0.210, +0.044
   * - tree cell area (um2)
     - 42,958
     - 19,338
   * - clock pin slew, typical (largest)
     - not recorded
     - 0.104 ns, none over 150 ps

On the routed wires the insertion meets its target and the skew does not.
4,362 of the 4,390 pins lie between 1.40 and 1.65 ns. The early end is the
``u_lo_sin`` clock pin (1.321 ns) and the flops beside it, under
``clkbuf_level3_7``, an ``sg13g2_buf_1`` with one load that the balance had
chosen on the global route's parasitics to slow this isolated branch.
Routed, the branch comes 0.19 ns before the mean. The late end is the
``u_stage2_gate`` branch at 1.636 ns.

.. code-block:: text

   clock tree, slow corner, late: 4390 clock pins (flops and SRAMs), insertion 1.321 to 1.636 ns, mean 1.515 ns, skew 0.315 ns
   clock tree, fast corner, early: 4390 clock pins (flops and SRAMs), insertion 0.492 to 0.637 ns, mean 0.575 ns, skew 0.145 ns
   clock group sram            3 pins, slow 1.321 to 1.456 mean 1.403, fast 0.492 to 0.581 mean 0.531
   detailed route, extracted, functional mode:
   worst slack max 0.210
   worst slack min 0.044

The project's clock check (``flow/checks/clock_tree.tcl``, both corners and
both modes, on these parasitics) passes against its bound of 0.5 ns, with
the largest slew on the tree 0.264 ns at ``clkbuf_level1_12/A`` (slow). The
extracted database also shows 2.58 ns of slew against 2.51 ns on
``tbl_wdata[27]`` (``u_regs/_2096_``, an ``sg13g2_nor2_1``, and the two
repair buffers it drives) and ``u_fir/place13620/X`` at a fanout of 15, of
which 7 are antenna diodes. Neither is a clock net, and no routed baseline
at 3 threads exists to compare them with.

What failed or was not checked
------------------------------

- The skew target is met at global route only. On placement estimates (the
  tree stage's own figures, as for the baseline) the skew is 0.414 ns, and
  on the routed, extracted database 0.315 ns. The balance trusts one global
  route's parasitics, and a branch slowed with a one-load ``sg13g2_buf_1``
  did not keep its delay once routed.
- The margins are thin: 0.031 ns of insertion and 0.008 ns of skew at global
  route, while the in-stage route put the earliest register 0.026 ns later
  than the stage's own route did.
- The ECO rounds (``5_3_eco.tcl``), the clock balance round and ``make
  signoff`` were not run on the trial. The ECO's leaf buffers for gates that
  drive flops and its net splits should find nothing to do, since every gate
  drives one buffer and no net has more than 8 loads, but that is unchecked.
- The shift mode's constraints were read only by the project's clock check
  after detailed route. As in the baseline, the stages repair and report
  hold with the test controls free, and shift setup was not reported.
- No detailed route of the baseline was run at 3 threads, so the routed
  baseline figures are those of ``chan-route-7`` (6 threads, after its ECO
  rounds and clock balance round).
- The specification's clock-tree section still describes today's tree.

Balance on the routed tree
--------------------------

Run ``chan-trunk-balance`` adds one round to the trial,
``flow/ptc_chan/trial/5_6_trunk_balance.tcl``, on the detailed route's
database and the SPEF that ``extracted_tree.tcl`` wrote from it (sign-off
scaling). It changes buffer sizes only. Every cell that changed and every
net on it is then handled as in the clock balance round: the resized cells
and the round's hold buffers are legalised with everything else locked, the
wires of their nets are taken out, and only those nets are routed again.
Each OpenROAD session ran at 2 threads on CPUs 12 and 13.

On the routed wires the spread came from two places.

- The early end is one branch of 22 registers under ``clkbuf_level3_7``
  (1.321 to 1.393 ns, mean 1.374 ns against 1.515 ns). The ``u_lo_sin``
  SRAM clock pin sits on two more one-load stages (``clkbuf_level1_76``,
  ``clkbuf_leaf_582``) and is earliest. ``clkbuf_level3_7`` is already an
  ``sg13g2_buf_1``, so a smaller size can slow the branch only below it,
  at ``clkbuf_level2_17``.
- The late end is ``clknet_level4_2``. Two ``sg13g2_buf_4`` on that net
  drive heavy loads and give the two latest level-3 outputs, 1.050 and
  1.075 ns, against 0.80 to 1.01 ns for the other 22.
  ``clkbuf_level3_19`` drives the ``u_stage2_gate`` gate, an
  ``sg13g2_buf_16`` and two more buffers, and its branch reads 1.552 to
  1.636 ns. ``clkbuf_level3_11`` feeds the lane
  gates of ``g_coef[35]`` and ``g_coef[37]`` (1.591 to 1.628 ns).

Routed parasitics stay on their nets when a cell changes size, so the round
times each trial size with the tool itself rather than from the cell tables.
At each step it tries every size of every tree buffer above the registers
within 20 ps of either end, keeps the one change that narrows the spread
most (a lower level wins a near tie), and stops at 0.20 ns or when no size
gains 3 ps. Slew is held to 0.30 ns above the leaves and 0.20 ns at them,
as in the tree stage. Four buffers changed:

.. list-table::
   :header-rows: 1

   * - buffer
     - loads
     - size
     - registers below, slow (ns)
   * - ``clkbuf_level2_17``
     - 2
     - ``buf_8`` to ``buf_2``
     - 1.321 to 1.393, now 1.420 to 1.486
   * - ``clkbuf_level2_45``
     - 4
     - ``buf_8`` to ``buf_2``
     - 1.385 to 1.460, now 1.524 to 1.599
   * - ``clkbuf_level3_19``
     - 4
     - ``buf_4`` to ``buf_8``
     - 1.552 to 1.636, now 1.440 to 1.529
   * - ``clkbuf_level3_11``
     - 2
     - ``buf_4`` to ``buf_8``
     - 1.591 to 1.628, now 1.483 to 1.520

The two upsized buffers must change together. Either one alone adds load to
``clknet_level4_2`` and makes the other branch the late end (``buf_8`` at
``clkbuf_level3_19`` alone moves the late end from 1.636 to 1.631 ns only).
The prediction held after routing: 1.390 to 1.598 ns in the round, 1.390 to
1.599 ns on the new extraction.

.. code-block:: text

   trunk balance: clkbuf_level2_17 sg13g2_buf_8 to sg13g2_buf_2 (level 2, 2 loads), predicted 1.385 to 1.636 ns, skew 0.251 ns
   trunk balance: clkbuf_level2_45 sg13g2_buf_8 to sg13g2_buf_2 (level 2, 4 loads), predicted 1.390 to 1.636 ns, skew 0.246 ns
   trunk balance: clkbuf_level3_19 sg13g2_buf_4 to sg13g2_buf_8 (level 3, 4 loads), predicted 1.390 to 1.631 ns, skew 0.241 ns
   trunk balance: clkbuf_level3_11 sg13g2_buf_4 to sg13g2_buf_8 (level 3, 2 loads), predicted 1.390 to 1.598 ns, skew 0.209 ns
   ECO: 1 instances added, 4 resized
   ECO: 5 instances new, resized or moved; 9 nets to route, 0 of them had wires
   ECO: 9 nets routed again, antenna violations after 0 rounds: 0
   trunk balance routed in 1602 s
   clock tree, slow corner, late: 4390 clock pins (flops and SRAMs), insertion 1.390 to 1.599 ns, mean 1.510 ns, skew 0.209 ns
   clock tree, fast corner, early: 4390 clock pins (flops and SRAMs), insertion 0.498 to 0.622 ns, mean 0.573 ns, skew 0.124 ns

The nine nets routed again are ``clknet_level4_2``, ``clknet_level3_19``,
``clknet_level3_11``, ``clknet_level3_7``, ``clknet_level2_17``,
``clknet_level3_17``, ``clknet_level2_45`` and the two nets of the one hold
buffer. The router read 28 violations after its first pass over them, 1
after the second and third, and none at the end (17 min). Setup repair found
nothing to do. The log's "0 of them had wires" means that these nets had
already lost their wires in the session before the round took them out.
Run ``chan-trunk-probe`` traced when: a copy of the build's clock balance
round (``flow/ptc_chan/5_6_clock_balance.tcl``, which took this round's
steps) on the trial's routed database, with parasitics extracted as the
round extracts them, stopped before the routing and printed, after each step, whether four of the
resized buffers' nets (``clknet_level2_17``, ``clknet_level2_45``,
``clknet_level3_19``, ``clknet_level4_2``) still had wires. They kept them
through the size search, the removal of the fillers, the start of the
incremental global route, the size changes, the reports and the setup
repair (which changed nothing), and all four had lost them after the hold
repair (``repair_timing -hold``). A plain ``swapMaster``, a move and
``estimate_parasitics -global_routing`` with the incremental route open kept
the wires in a separate session. So the wires go inside the hold repair,
while the incremental global route is open; which call takes them out was
not traced in the tool's code. The same log line reads 0 in the build's
second and third ECO rounds, whose repairs also run inside an incremental
route. The nets that lose their wires are among those that the round routes
again, and every signal net of the written database has its wires.

.. code-block:: text

   probe start: clknet_level2_17:wire clknet_level3_19:wire clknet_level4_2:wire clknet_level2_45:wire
   probe after_balance: clknet_level2_17:wire clknet_level3_19:wire clknet_level4_2:wire clknet_level2_45:wire
   probe after_remove_fillers: clknet_level2_17:wire clknet_level3_19:wire clknet_level4_2:wire clknet_level2_45:wire
   probe after_start: clknet_level2_17:wire clknet_level3_19:wire clknet_level4_2:wire clknet_level2_45:wire
   probe after_swap: clknet_level2_17:wire clknet_level3_19:wire clknet_level4_2:wire clknet_level2_45:wire
   probe after_report_tree: clknet_level2_17:wire clknet_level3_19:wire clknet_level4_2:wire clknet_level2_45:wire
   probe after_setup_repair: clknet_level2_17:wire clknet_level3_19:wire clknet_level4_2:wire clknet_level2_45:wire
   probe after_hold_repair: clknet_level2_17:none clknet_level3_19:none clknet_level4_2:none clknet_level2_45:none
   probe after_legalise: clknet_level2_17:none clknet_level3_19:none clknet_level4_2:none clknet_level2_45:none


.. list-table::
   :header-rows: 1

   * - figure (routed, extracted, sign-off scaling)
     - before (``chan-trunk-trial``, ``5_2_detail_route``)
     - after (``chan-trunk-balance``, ``5_6_trunk_balance``)
   * - insertion, slow (ns)
     - 1.321 to 1.636, mean 1.515
     - 1.390 to 1.599, mean 1.510
   * - skew, slow (ns)
     - 0.315
     - 0.209
   * - insertion, fast (ns)
     - 0.492 to 0.637, mean 0.575
     - 0.498 to 0.622, mean 0.573
   * - skew, fast (ns)
     - 0.145
     - 0.124
   * - setup WNS, slow (ns)
     - +0.210
     - +0.210
   * - hold WNS, fast (ns)
     - +0.044
     - +0.038
   * - nets routed again
     - (whole design)
     - 9
   * - routing violations, antenna violations
     - 0, 0
     - 0, 0
   * - tree cell area (um2)
     - 19,337.9
     - 19,327.0
   * - clock pin slew, typical (largest)
     - 0.104 ns, none over 150 ps
     - 0.104 ns, none over 150 ps

The project's clock check passes at both corners in both modes on the new
parasitics, run with the specification's bound of 0.25 ns in place of the
check's usual 0.5 ns. The largest slew on the tree is still 0.264 ns at
``clkbuf_level1_12/A`` (slow).

.. code-block:: text

   clock clk: 4390 clock pins, insertion 1.390 to 1.599 ns, mean 1.510 ns, skew 0.209 ns (at most 0.250 ns)
   PASS clock_tree
   5_6_trunk_balance, extracted, functional mode:
   worst slack max 0.210
   worst slack min 0.038

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``clkbuf_level2_45`` overshoots. It was chosen to lift one flop
  (``u_mixer/g_tone[1].low_q[5]``, 1.385 ns) by 5 ps, since the next
  earliest register was already at 1.390 ns, and it moved all 54 of its
  registers by about 0.135 ns. They now set the late end (1.599 ns,
  ``clkbuf_leaf_750``). A ``buf_4`` there gives the same spread (that flop
  at 1.464 ns) and lost only on the order of the trial, since the first of
  two equal sizes wins. Making the smaller change win a tie should leave
  more than the present 0.041 ns of margin, but that was not run. Note
  that the two one-load stages above that flop make it earlier, not later,
  when they are made smaller (1.352 to 1.364 ns): a smaller cell loads its
  driver less, and its own delay into one flop hardly changes.
- No unit was moved to another net. Resizing reached the target, so that
  step was not written.
- Hold fell from +0.044 to +0.038 ns at ``u_mixer/sample[12]`` (D), which
  the round's hold repair had brought to +0.054 ns on the old wires. The
  round's repairs are setup and hold only; the clock balance round's design
  repair, its scan-out gating and its leaf buffers for gates were left out,
  and the slew and fanout violators listed above on non-clock nets are
  unchanged.
- The round reads the SPEF of ``5_2_detail_route`` and does not check that
  it is newer than the database.
- Shift-mode setup and hold, ``make signoff``, the KLayout rule decks and
  LVS were not run on the new database.

The build's ECO round on the balanced tree
------------------------------------------

Run ``chan-trunk-eco`` is the build's own first ECO round
(``flow/ptc_chan/5_3_eco.tcl``, unchanged) with ``ECO_IN`` set to
``5_6_trunk_balance`` and ``ECO_OUT`` to ``5_7_trunk_eco``, in the trial's
build folder at 8 threads on CPUs 4 to 11. As expected for this tree, the
round found no clock gate that drives flops and no tree net over 8 loads.
It gated the 12 scan outputs, repaired one slew and one fanout violation
(one cell resized, two buffers), repaired the six hold endpoints under
0.05 ns, and routed 44 nets again with no violation left and no antenna
violation after one round (925 s).

.. code-block:: text

   ECO: 12 scan_out ports gated by scan_en
   ECO: 0 clock gates given a leaf buffer, 0 buffers added to split tree nets over 8 loads
   ECO: 20 instances added, 1 resized
   ECO: 44 nets routed again, antenna violations after 1 rounds: 0
   clock tree, slow corner, late: 4390 clock pins (flops and SRAMs), insertion 1.390 to 1.599 ns, mean 1.510 ns, skew 0.209 ns
   clock tree, fast corner, early: 4390 clock pins (flops and SRAMs), insertion 0.498 to 0.622 ns, mean 0.573 ns, skew 0.124 ns
   after the ECO, functional mode:
   worst slack max 0.210
   worst slack min 0.051

On the round's own extraction (sign-off scaling) setup stays at +0.210 ns,
hold rises to +0.051 ns and the tree is unchanged. The second and third ECO
rounds, a sign-off run and the top on the partition's new views were not
run.

The build's clock balance round on the trial's routed database
---------------------------------------------------------------

Run ``chan-trunk-smoke`` ran the build's new clock balance round
(``flow/ptc_chan/5_6_clock_balance.tcl``: the trial's balance steps, with
the parasitics extracted in a session of its own as in the ECO rounds) on
the trial's ``5_2_detail_route.odb`` in place of ``5_5_eco.odb``, at 3
threads on CPUs 12 to 14, before the build used it. It resized the same
four buffers to the same sizes as ``chan-trunk-balance``, routed the same 9
nets again with no violation and no antenna violation left (1,371 s), and
ended at 1.390 to 1.599 ns, 0.209 ns of skew at the slow corner, setup
+0.210 ns and hold +0.054 ns on its own extraction.
