Clean build 3: make signoff with the partition's tree built by levels
=====================================================================

``signoff-clean-3`` is one invocation of ``make signoff`` in a fresh clone
of the repository at commit ``afd53dd``, with ``build/`` a link to an empty
folder. It is the first build with the partition's clock tree built by
levels (the trial of ``runs/chan-trunk-trial.rst``, now
``flow/ptc_chan/4_1_cts.tcl`` and the clock balance round
``flow/ptc_chan/5_6_clock_balance.tcl``) and with the partition's clock
check bounded by the specification's targets (skew 0.25 ns, latest register
1.8 ns at the slow corner). Nothing was started again and no file of the
checkout changed while it ran. It ended after 3 hours 30 minutes of wall
time (15:00:32 to 18:30:28) with ``make signoff: FAIL``:

.. code-block:: text

   chan-flow                  5083 s  PASS
   chan-signoff               1710 s  FAIL
   chan is not signed off
   top-flow                   3961 s  PASS
   chan-scan-flush              44 s  PASS
   chan-xprop                    7 s  PASS
   chan-physical               112 s  PASS
   chan-tm2                      3 s  PASS
   chan-antenna-deck           935 s  PASS
   top-signoff                2166 s  FAIL
   top is not signed off
   top-scan-flush              160 s  PASS
   top-xprop                    23 s  PASS
   flat-sta                    400 s  PASS
   top-physical                 70 s  PASS
   top-tm2                       2 s  PASS
   top-antenna-deck           1386 s  PASS
   make signoff: FAIL

The two sign-off runs inside it are ``chan-signoff-6`` and
``top-signoff-5``. Each failed on sign-off's ``record`` alone, and the top
also on ``levels``:

.. code-block:: text

   chan-signoff-6:
           fail cell_area_um2: 7.323e+05, recorded as 7.643e+05 (within 1.53e+04)
           fail power_mw: 35.109, recorded as 42.035 (within 0.841)
           fail wire_length_um: 2.0905e+06, recorded as 2.1403e+06 (within 4.28e+04)
   SIGNOFF FAIL ptc_chan (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   top-signoff-5:
           fail wire_length_um: 1.6765e+06, recorded as 1.7594e+06 (within 3.52e+04)
   SIGNOFF FAIL ptc_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

``record`` compares a run's main figures with ``runs/signoff.csv``, which
held the previous build's. The new tree moved them by more than the 2%
allowed: the partition's power from 42.0 to 35.1 mW, its cell area by 4.2%,
its wire by 2.3%, and with them the top's power, setup slack and wire.
``levels`` at the top reads the partition's sign-off run, which had failed
on its record. The figures must come from a build, so a change that moves
them fails the first ``make signoff`` after it by design.

Record and release on the same databases
----------------------------------------

After the run, on the final databases of this build (a second clone at
``afd53dd``, then at the commits that renewed the record, with ``build/``
linked to this build's folder, each run with ``--out`` a folder of its own):

- ``chan-signoff-7``: ``signoff run signoff/ptc_chan.toml -j 6 --record``:
  SIGNOFF PASS, 29 checks, ``record`` written (commit ``b7f104f``).
- ``release-chan-3``: ``signoff run signoff/ptc_chan.toml --release -j 6``
  with the renewed record: SIGNOFF PASS, 30 checks.
- ``top-signoff-6``: ``signoff run signoff/ptc_top.toml -j 6 --record -D
  partition_run=build/signoff-record/ptc_chan`` (``levels`` reads the
  partition's passing run): SIGNOFF PASS, 30 checks, ``record`` written
  (commit ``3c917af``).
- ``release-top-3``: ``signoff run signoff/ptc_top.toml --release -j 7 -D
  partition_run=build/signoff-release/ptc_chan``: SIGNOFF PASS, 31 checks.

Their console output is in ``doc/reports/`` (``*_signoff_record.txt``,
``*_release.txt``). ``make handoff HANDOFF_SIGNOFF=build/signoff-release``
then wrote and read back every view of both levels in 87 s, and
``tests/flow/handoff_fail.sh`` with the same folder passed (every spoilt
view failed). The hand-off now refuses a sign-off run that does not say
PASS; on the reports of the runs inside ``make signoff`` it stops with
``handoff: the sign-off run build/signoff/ptc_top/report.json says FAIL,
not PASS``.

``tests/flow/checks_fail.sh`` on this build's databases first found two
of its own cases stale: since the partition has carried its own spare
groups, removing the script's synthetic group 0 and running the spare
check on the routed partition both passed. The script now removes the
partition's own spares first, and every case is as expected, the clock
check's new insertion bound among them. A further ``make signoff`` from a clean checkout at the
commit with the renewed record would pass ``record`` and ``levels`` if the
flow repeats its databases, as ``signoff-clean-2`` repeated
``signoff-clean-1``'s byte for byte. ``signoff-clean-4`` did so and passed
(``runs/signoff-clean-4.rst``).

Stage times
-----------

From the databases' times in the build folder; each stage ran once, on its
pinned cores. The top's stages ran beside the partition's sign-off and
its record run.

.. list-table::
   :header-rows: 1

   * - stage
     - ``ptc_chan`` (s)
     - ``ptc_top`` (s)
   * - synthesis and floorplan
     - 64
     - 45
   * - power grid, global placement, scan stitching, spares
     - 99
     - 58
   * - repair and detailed placement
     - 50
     - 202
   * - clock tree
     - 262
     - 92
   * - global route and repair
     - 272
     - 334
   * - detailed route with antenna rounds
     - 1,826
     - 1,735
   * - ECO rounds
     - 1,190, 102 and 102
     - 437 and 89
   * - clock balance round
     - 659
     -
   * - fill, views and GDS
     - 218
     - 136
   * - the kit's density deck
     - 239
     - 833
   * - sign-off run
     - 1,710
     - 2,166

Against ``signoff-clean-2`` the partition's flow took 5,083 s instead of
6,994 s: the detailed route 302 s less, the first ECO round 267 s less, and
the second and third rounds found nothing to change (102 s each, against
731 and 725 s).

The partition's clock tree
--------------------------

The tree stage gave the same figures as the trial, whose stage it now is,
at the build's 6 threads as at the trial's 3: at global route 1.527 to
1.769 ns, 0.242 ns of skew at the slow corner, setup +0.116 ns and hold
+0.054 ns. Routed, the tree read 1.321 to 1.636 ns and 0.315 ns, as in the
trial, and the clock balance round resized the same four buffers
(``clkbuf_level2_17``, ``clkbuf_level2_45`` to ``sg13g2_buf_2``;
``clkbuf_level3_19``, ``clkbuf_level3_11`` to ``sg13g2_buf_8``) and routed
7 nets again with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-clean-2``
     - ``signoff-clean-3``
   * - tree cells
     - 458 ``buf_16``, 545 ``buf_8``, 302 ``buf_4``, 326 inverters as
       dummy loads, 39 ``buf_8`` left without loads
     - 83 ``buf_16``, 351 ``buf_8``, 357 ``buf_4``, 154 ``buf_2``,
       97 ``buf_1``
   * - tree cell area (um2)
     - 42,958
     - 19,327
   * - slow: insertion, skew (ns; project's clock check on sign-off's
       parasitics, 4,390 flop and SRAM clock pins)
     - 2.202 to 2.665, 0.463
     - 1.390 to 1.599, 0.209
   * - fast: insertion, skew (ns; the same)
     - 0.855 to 1.033, 0.178
     - 0.517 to 0.644, 0.127
   * - sign-off's ``clock_latency_ns`` and ``clock_skew_ns`` (slow)
     - 2.335, 0.441
     - 1.437, 0.377
   * - clock-pin slew at typical (sign-off, largest)
     - 120.1 ps
     - 104.4 ps
   * - clock network power at the workload (sign-off's ``clock_power_mw``)
     - 12.57 mW
     - 5.74 mW
   * - partition power at the workload
     - 42.0 mW
     - 35.1 mW
   * - setup, hold (sign-off)
     - +0.186, +0.016 ns
     - +0.210, +0.064 ns

The first tree (``chan-route-5``) had 89,082 um2 of tree cells and
18.65 mW of clock power, so the new tree takes 22% and 31% of them.

.. code-block:: text

   clock clk: 4390 clock pins, insertion 1.390 to 1.599 ns, mean 1.510 ns, skew 0.209 ns (at most 0.250 ns)
   clock clk: latest clock pin 1.599 ns (at most 1.800 ns at the slow corner)
   PASS clock_tree
   clock clk: 4390 clock pins, insertion 0.517 to 0.644 ns, mean 0.592 ns, skew 0.127 ns (at most 0.250 ns)
   PASS clock_tree

Sign-off's ``clock_skew_ns`` (0.377 ns) is wider because its sinks include
the 12 lockup latches, at the edge that opens them. Read from sign-off's
own list of sinks (``timing/func/slow_1p08V_125C/sta.tsv`` of
``chan-signoff-6``), the 4,387 flops lie at 1.323 to 1.523 ns (0.199 ns)
and the latches at 1.146 ns (``scan_chain1_lockup_end``) and 1.309 to
1.382 ns (the other 11). Each latch is a leaf load like a flop;
``scan_chain1_lockup_end`` is alone on ``clknet_leaf_842``, an
``sg13g2_buf_4`` with no other load, below ``clkbuf_level1_142``. The
balance counts edge-triggered pins only, so nothing moved it. Listed as
``chan_clock_tree`` in ``signoff/pending``.

A copy of the project's clock check that printed both arrivals at the
latches' ``GATE_N`` pins (the final database with ``chan-signoff-6``'s slow
parasitics; run ``chan-latch-probe``) shows that the lone latch is early at
both edges. At the rising edge, which the check uses for the flops, it
reads 1.326 ns against 1.390 to 1.599 ns for the flops, and the other 11
latches 1.466 to 1.539 ns; at the falling edge, less half a period, it
reads 1.204 ns and the others 1.375 to 1.451 ns. Counted at either edge,
that one latch alone would take the skew past 0.25 ns.

.. code-block:: text

   latch scan_chain1_lockup_end/GATE_N rise 1.326 fall 5.456
   latch scan_chain11_lockup_end/GATE_N rise 1.467 fall 5.627
   latch scan_chain6_lockup_end/GATE_N rise 1.539 fall 5.703

Run ``chan-latch-trial`` counted the latches' ``GATE_N`` pins (rising
edge) with the flops in the tree's balance procedures (``trunk_subtrees``
and ``trunk_arrivals`` in a trial copy of ``flow/ptc_chan/clock_trunk.tcl``,
not committed), on this build's databases at 2 threads. The tree stage
built the same tree: its join step, which moves the loads of a one- or
two-load buffer that comes more than 0.1 ns early, left the latch on
``clknet_leaf_842``. The clock balance round on ``5_5_eco.odb`` then took
the latch as the early end and stopped at 0.273 ns, since no size of any
buffer above it narrowed the spread further:

.. code-block:: text

   trunk balance: step 0, insertion 1.321 to 1.636 ns, mean 1.515 ns, skew 0.315 ns
   trunk balance: clkbuf_level3_19 sg13g2_buf_4 to sg13g2_buf_8 (level 3, 4 loads), predicted 1.321 to 1.631 ns, skew 0.309 ns
   trunk balance: clkbuf_level3_11 sg13g2_buf_4 to sg13g2_buf_8 (level 3, 2 loads), predicted 1.321 to 1.598 ns, skew 0.277 ns
   trunk balance: clkbuf_level2_17 sg13g2_buf_8 to sg13g2_buf_2 (level 2, 2 loads), predicted 1.326 to 1.598 ns, skew 0.273 ns
   trunk balance: no size narrows the spread further

So resizing cannot bring that latch in; it needs a structural change.

Run ``chan-latch-join`` tried one in a trial copy of the clock balance
round (not committed), on the same ``5_5_eco.odb`` at 2 threads: before
the size search, every leaf whose only loads are lockup latches gave them
to the nearest leaf within 400 um that has room and drives a flop, and the
emptied buffers went. It moved the 6 latches of two such leaves
(``clkbuf_leaf_111`` with chains 7 to 11, 17 to 46 um away, and
``clkbuf_leaf_842`` with chain 1, 29.8 um away) and removed five buffers
(``clkbuf_leaf_111``, ``clkbuf_level1_18``, ``clkbuf_leaf_842``,
``clkbuf_level1_142``, ``clkbuf_level2_77``). The size search then made
the same four changes as the build and predicted 1.390 to 1.598 ns for the
flops. Its hold repair stopped on ``EST-0104`` (inconsistent parasitics
state), since the moved pins had no parasitics in the routed SPEF, and the
session aborted in the detailed router at 80% of its first pass, with no
message. The latches' arrivals after the change were therefore not
measured. A version for the build would make the move in the tree stage,
before any routing, or in a session of its own before the round's
parasitics are extracted.

The project's clock check, with the new insertion bound, fails where it
should: on this build's ``5_6_clock_balance`` tree with a bound of 1.0 ns,
and on ``signoff-clean-2``'s final partition with sign-off's parasitics:

.. code-block:: text

   FAIL clock_tree: clock clk insertion 1.599 ns over 1.000 ns at the slow corner
   FAIL clock_tree: clock clk skew 0.463 ns over 0.250 ns at the slow corner; clock clk insertion 2.665 ns over 1.800 ns at the slow corner

The top
-------

The top balanced its groups to the partition's new latency: at the tree
stage the partitions read 1.846 to 3.242 ns against 3.795 ns for the top's
``clk`` flops, and two rounds of chains and one trim brought the six
groups within 0.090 ns on placement estimates (0.114 ns after the stage's
last legalisation). After the ECO rounds, on the routed parasitics, and in the
project's clock check on sign-off's:

.. code-block:: text

   clock groups, slow corner: clk 3.779 ns, aclk 3.820 ns, partitions 3.796, 3.821, 3.773, 3.740 ns; spread 0.081 ns
   group balance 0.081 ns, u_chan3 registers to u_chan1 registers (at most 0.150 ns)

The top's insertion fell from about 4.2 ns to 3.8 ns, its setup rose from
+0.126 to +0.304 ns and hold from +0.094 (``top-signoff-4``'s figure) to
+0.068 ns. Its power at the workload, with each partition at its own run's
figure, is 178.7 mW against 206.8 mW.

What was not done
-----------------

- ``make signoff`` did not pass whole at ``afd53dd``; see above. It passed
  at ``3c917af`` in ``signoff-clean-4``.
- The second and third ECO rounds of the partition changed nothing and
  were kept.
- The clock balance round does not count the lockup latches.
