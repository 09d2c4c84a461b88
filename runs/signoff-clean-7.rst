Clean build 7: NW.b1, routed slew, clock balance and the die-area windows
=========================================================================

``signoff-clean-7`` lays out the RTL of ``e83864f`` again, with the flow
changes that answer the failures of ``signoff-clean-5``
(``runs/signoff-clean-5.rst``). It is ``make signoff`` in a fresh clone
with ``build/`` a link to an empty folder, started at ``d3912d0`` at 16:23.
The flow stopped five times and was started again each time from the
stage whose script changed:

- At 16:26 the spare stage stopped: on the larger outline the partition's
  north-west grid point lay in ``u_fir_hist``'s keep-out, 0.4 um under its
  top, and every move out of the box left the core, so 40 groups went to
  one far point. ``a54c7ed`` lets a point move only as far as the core
  allows; the stage then placed 90 groups, the farthest core point 128.3 um
  from one.
- At 16:51 the tree stage stopped on its input-pin check: its hold repair
  put 675 buffers behind the west link inputs, and the legaliser pushed 47
  of their pin buffers up to 61.4 um from their pins (bound 30 um).
  ``0b7163d`` legalises the pin buffers first and holds them FIRM.
- At 17:01 the same stage stopped on DPL-0033: repair had resized four
  FIRM pin buffers, which then overlapped their neighbours. ``50d7e12``
  legalises a resized pin buffer again. The fourth invocation, at that
  commit, built the partition from the tree stage on (``chan-flow`` 5,567 s)
  and the top from synthesis.
- At 19:08 the top's repair stage at global route stopped on GRT-0232: on
  the larger die 8 gcells along the west pins overflowed by one, and the
  incremental route refused to start. ``3b42020`` kept every track of
  Metal2 to Metal4 in the first two gcell columns along those pins. The
  fifth invocation, at that commit at 19:10, found the partition built and
  started its sign-off afresh (the fourth's was stopped in its ``drc``, with
  every check before it passing), but the top's global route then
  overflowed in 81 gcells of that column. It was stopped at 19:28.
  ``c2443a4`` takes that capacity back and lets the repair stage's
  incremental route start on an overflowing route, leaving the 8 gcells to
  detailed routing. The sixth invocation, at that commit at 19:29, started
  the partition's sign-off again and the top from its tree stage.

An earlier clean build at ``6125e8e`` (``signoff-clean-6``), with the old
outlines, was stopped in its partition's detailed route, when it became
clear that a die under its window leaves both sign-off runs OPEN and the
hand-off refuses them. Its outlines were sized into their windows
(``d3912d0``) and this build started afresh.

``make signoff``
-----------------

The lines of the sixth invocation (``build/signoff_run/times.txt``); it
ended ``make signoff: FAIL`` at 22:14:

.. code-block:: text

   chan-flow                     1 s  PASS
   chan-signoff               2300 s  FAIL
   chan is not signed off
   top-flow                   4571 s  PASS
   chan-scan-flush              64 s  PASS
   chan-xprop                    9 s  PASS
   chan-physical               139 s  PASS
   chan-tm2                      2 s  PASS
   chan-antenna-deck          1308 s  PASS
   top-signoff                2708 s  FAIL
   top is not signed off
   top-scan-flush              267 s  PASS
   top-xprop                   140 s  PASS
   flat-sta                    635 s  PASS
   top-physical                203 s  PASS
   top-tm2                       5 s  PASS
   top-drc-merged             2312 s  PASS
   top-antenna-deck           2596 s  PASS

Both sign-off runs failed only on the figures that the outlines moved,
and every project script passed.

Changes
-------

NW.b1 at the SRAM edges
~~~~~~~~~~~~~~~~~~~~~~~

The 64 markers of ``chan-signoff-9`` lay between ``u_fir_hist`` (top edge
1,230.62 um) and the row above it, flipped, whose NWell reaches 0.39 um
below the row's south edge: 1.27 um of PWell against the 1.8 um of NW.b1.
Each floorplan now moves an SRAM off its die edge, or towards its band,
until every row above and below it keeps the rule and 0.05 um more
(``flow/common/well_space.tcl``). The rule comes from the kit's rule table
(``NW_b1``), the cells' NWell from the kit's cell layouts (1.595 to
4.17 um above a row's bottom edge, mirrored in a flipped row) and each
SRAM's NWell from its own layout (down to 0.225 um below its outline).
The floorplan-widths check judges the same at both levels on the final
database. On ``signoff-clean-5``'s partition it fails:

.. code-block:: text

   macro u_fir_hist/g_256x64.u_macro NWell 1111.62 to 1230.62 um, 1 rows within NW.b1 (1.80 um)
   FAIL floorplan_widths: u_fir_hist/g_256x64.u_macro: row ROW_325 (MX at y = 1232.28 um) leaves 1.27 um of PWell to its NWell

and on that build's top it passes. NWells that touch or overlap merge into
one and need no space, as the row under ``u_fir_hist``'s south edge shows.

Why the merged DRC saw none of them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two runs read different layouts of the kit SRAMs. Sign-off judges its
own copy of the partition's GDS (``drc/checked.gds``), in which the SRAMs
have lost their inner layers: inside ``u_fir_hist``'s box that copy holds
no Activ, GatPoly, Contact or Via1, 8,713 um2 of Metal1 against 36,452 um2
and 21,820 um2 of NWell against 43,115 um2 in the GDS that the flow writes.
Without its taps the SRAM's NWell is a net of its own, and the deck asks
NW.b1 of the rows beside it. The merged DRC reads the GDS as built, in
which the SRAM ties its NWell to its supply pins and the grid joins those to
the rows' VDD, so the deck judges the same 1.27 um by NW.b (0.62 um, one
net) and passes it. The kit's ``nwell`` table on ``signoff-clean-5``'s
partition GDS gives no NW.b1 marker in deep mode and none in flat mode;
sign-off's copy gives 322 report items, of which sign-off counts the 64
outside the SRAM.

The merged check therefore reads the nets as built, and sign-off's is the
stricter reading, which holds for any SRAM whose NWell is on another
supply. A merged check with the kit SRAMs cut down to their NWell and
outline (tried on ``signoff-clean-5``'s top, 468 s) still found no NW.b1
marker, and why it differs from sign-off's copy was not settled, so it was
not adopted: the floorplan now holds the stricter space
at every SRAM edge of both levels, and the floorplan-widths check fails any
row within it, so the two runs agree by construction.

Routed slew
~~~~~~~~~~~

Each ECO round at both levels now buffers every net whose routed slew
passes the Liberty limit less 10% (2.257 ns at the slow corner) with an
``sg13g2_buf_8`` beside its driver (``eco_repair_routed_slew``). On
``signoff-clean-5``'s last routed database, with its SPEF,
``tests/flow/routed_slew.sh`` lists the net that sign-off failed and
fails:

.. code-block:: text

   ECO: routed slew 2.803 ns on u_mixer/_00043_ (u_mixer/_13908_/X, 2 pins), threshold 2.257 ns
   routed_slew: FAIL (1 nets over the threshold)

Clock balance round
~~~~~~~~~~~~~~~~~~~

The round kept only a change that narrowed the whole spread. Several
branches shared each end of ``signoff-clean-5``'s routed tree, so no single
resize narrowed it. It now lowers a tail cost, the squared distance of each
clock pin outside 1.56 to 1.78 ns at the slow corner, one resize a step,
and counts the 12 lockup latches at the falling edge that opens them,
where sign-off counts them. On ``signoff-clean-5``'s ``5_5_eco`` database
with its SPEF, without routing the changes:

.. list-table::
   :header-rows: 1

   * - round
     - resized
     - flops and SRAMs, slow (ns)
     - every counted pin, slow (ns)
   * - old (``signoff-clean-5``)
     - 0
     - 1.495 to 1.828, skew 0.334
     - 1.389 to 1.828, skew 0.439
   * - tail cost, flops and SRAMs only
     - 6
     - 1.590 to 1.794, skew 0.204
     - not counted
   * - tail cost with the latches
     - 15
     - 1.590 to 1.793, skew 0.203
     - 1.522 to 1.793, skew 0.271

Outlines
~~~~~~~~

Both outlines take the middle of their die-area windows from the limits.
The partition is 1,430.40 x 1,285.20 um (1,838,350 um2, window 1,804,000
to 1,873,000 um2), the die 6,734.88 x 1,323.00 um (8,910,246 um2, window
8,745,000 to 9,076,000 um2).

Partition
---------

``chan-flow`` of the fourth invocation took 5,567 s from the tree stage.
Global route had no overflow (``Total 1173393 297212 25.33% 0 / 0 / 0``).
No ECO round found a net over 2.257 ns of routed slew. The clock balance
round resized 10 buffers:

.. code-block:: text

   trunk balance: step 0, insertion 1.296 to 1.809 ns, mean 1.640 ns, skew 0.513 ns, tail cost 0.30666
   trunk balance: 10 tree buffers resized, insertion 1.547 to 1.790 ns, skew 0.242 ns
   clock tree, slow corner, late: 4390 clock pins (flops and SRAMs), insertion 1.568 to 1.790 ns, mean 1.676 ns, skew 0.222 ns

``chan-signoff-10``, inside ``make signoff``, failed on ``record`` alone:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 177 s
   PASS  drc          3 of 3 items passed, 2295 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       13 of 15 items passed, 0 s
           fail core_area_um2: 1.8214e+06, recorded as 1.6915e+06 (within 3.38e+04)
           fail die_area_um2: 1.8384e+06, recorded as 1.7078e+06 (within 3.42e+04)
   SIGNOFF FAIL ptc_chan (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` held ``signoff-clean-5``'s figures, renewed from that
build's databases before this one started (``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
at ``e8d38f0``). The new outline moved the core and die areas by 7.7% and
7.6%; every other recorded figure stayed within 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-clean-5`` (``chan-signoff-9``)
     - ``signoff-clean-7`` (``chan-signoff-10``)
   * - outline
     - 1,373.28 x 1,243.62 um
     - 1,430.40 x 1,285.20 um
   * - NW.b1 markers
     - 64
     - 0
   * - pins over the slew limit (slow)
     - 2
     - 0
   * - tree, flops and SRAMs, slow
     - 1.495 to 1.828 ns, skew 0.334 ns
     - 1.568 to 1.790 ns, skew 0.222 ns
   * - ``clock_skew_ns`` (latches included)
     - 0.418 ns
     - 0.211 ns
   * - setup, hold
     - +0.076, +0.043 ns
     - +0.150, +0.086 ns
   * - power at the workload
     - 35.46 mW
     - 35.74 mW
   * - IR drop (VDD, VSS)
     - 0.378%, 0.358%
     - 0.40%, 0.36%
   * - utilisation (locked definition)
     - 56.11%
     - 52.35%

The partition's physical checks pass at both corners (``make
check-chan-physical`` on the final database). Their lines are in
``doc/reports/ptc_chan_checks.txt``.

On the same databases, in a second clone at ``c2443a4`` with ``build/``
linked to this build's folder, ``chan-signoff-11`` (``signoff run
signoff/ptc_chan.toml -j 6 --record --out build/signoff-record/ptc_chan``)
wrote the record and passed:

.. code-block:: text

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ptc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

The top's flow passed (``top-flow`` 4,571 s in the sixth invocation). Its
global route left 8 gcells along the west pins overflowing by one, and its
repair stage's last route none:

.. code-block:: text

   Total           974781        222910           22.87%             2 /  1 /  8
   overflowing gcells after global route: 0

``top-signoff-9``, inside ``make signoff``, passed 29 checks and failed on
``levels``, which reads the partition's failing run, and on ``record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2703 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ptc_chan: build/signoff/ptc_chan/report.json says FAIL
   FAIL  record       18 of 20 items passed, 0 s
           fail core_area_um2: 8.8593e+06, recorded as 8.2746e+06 (within 1.65e+05)
           fail die_area_um2: 8.9102e+06, recorded as 8.3239e+06 (within 1.66e+05)
   SIGNOFF FAIL ptc_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

Setup +0.215 ns and hold +0.074 ns, power 181.13 mW at the workload with
the partitions, IR drop 0.65% (VDD) and 0.78% (VSS), against 0.8% a level.
The VSS figure rose from 0.660% with the longer die; the taps carry 30.0 to
30.6 mA (VDD) and 14.3 to 46.3 mA (VSS) of 150.92 mA a rail. The top's
physical checks pass: utilisation 54.01%, the clock groups within 0.104 ns
and ``clk`` skew 0.234 ns at the slow corner.

On the same databases, in the second clone, ``top-signoff-10``
(``signoff run signoff/ptc_top.toml -j 4 --record --out
build/signoff-record/ptc_top -D partition_run=build/signoff-record/ptc_chan``,
so that ``levels`` reads ``chan-signoff-11``) wrote the record and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3504 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ptc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``make handoff HANDOFF_SIGNOFF=build/signoff-record`` then wrote the chip
integrator's views of both levels from these databases, following those two
runs, and read each back (OpenSTA at three corners, LEF, GDS: the top
6,735.36 x 1,323.00 um with its NWell overhang, the partition 1,430.40 x
1,285.20 um). A fresh ``make signoff`` at the renewed record was not run.
