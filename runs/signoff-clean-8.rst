Clean build 8: one make signoff at the renewed record
=====================================================

``signoff-clean-8`` is ``make signoff`` in a fresh clone at ``3592ce9``,
with ``build/`` a link to an empty folder, started at 22:36. It lays out
the RTL of ``e83864f`` with the flow of ``signoff-clean-7``
(``runs/signoff-clean-7.rst``), against the record that the ``--record``
runs on that build's databases wrote (``chan-signoff-11``,
``top-signoff-10``). It ran once, without a stop.

``make signoff``
-----------------

The lines of ``build/signoff_run/times.txt``; it ended ``make signoff:
PASS`` at 02:25 the next day:

.. code-block:: text

   chan-flow                  5160 s  PASS
   chan-signoff               2408 s  PASS
   top-flow                   4753 s  PASS
   chan-scan-flush              48 s  PASS
   chan-xprop                    7 s  PASS
   chan-physical                99 s  PASS
   chan-tm2                      2 s  PASS
   chan-antenna-deck           910 s  PASS
   top-signoff                2349 s  PASS
   top-scan-flush              158 s  PASS
   top-xprop                    36 s  PASS
   flat-sta                    460 s  PASS
   top-physical                 70 s  PASS
   top-tm2                       3 s  PASS
   top-antenna-deck           1452 s  PASS
   top-drc-merged             1578 s  PASS

Repeatability
-------------

The flow repeats exactly at its pinned thread counts: the partition's
databases after placement, after the tree stage and at the end
(``3_3_detail_place.odb``, ``4_1_cts.odb``, ``final.odb``) are byte for byte
those of ``signoff-clean-7``, and so are the global route's guides. The
routed SPEF files differ only in their ``*DATE`` line, and both levels'
GDS files only in the time stamps of the library and of each cell (BGNLIB
and BGNSTR records). The top's databases after the tree stage and at the
end (``4_1_cts.odb``, ``final.odb``) are equal byte for byte as well, and
so are the pictures of both levels drawn from the final databases. Every figure of
both sign-off runs equals ``signoff-clean-7``'s except the RTL simulation
time.

Partition
---------

``chan-flow`` took 5,160 s from synthesis. Global route had no overflow
(``Total 1173393 297212 25.33% 0 / 0 / 0``), no ECO round found a net over
2.257 ns of routed slew, and the clock balance round resized 10 buffers:

.. code-block:: text

   trunk balance: 10 tree buffers resized, insertion 1.547 to 1.790 ns, skew 0.242 ns
   clock tree, slow corner, late: 4390 clock pins (flops and SRAMs), insertion 1.568 to 1.790 ns, mean 1.676 ns, skew 0.222 ns

``chan-signoff-12``, inside ``make signoff`` (``signoff run
signoff/ptc_chan.toml -j 6``), passed every check, ``record`` included:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2403 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ptc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.150 ns and hold +0.086 ns, power 35.74 mW at the workload (clock
network 6.47 mW), IR drop 0.40% (VDD) and 0.36% (VSS), ``clock_skew_ns``
0.211 ns, port skew 0.107 ns, clock slew 130.6 ps.

The partition's scripts, beside the top's sign-off, all passed: scan flush
on the final netlist, the four-state reset check (14 control outputs known
after reset), the physical checks at both corners (utilisation 52.35% by
the locked definition, spares, decap in gaps, floorplan widths with no row
within NW.b1 of an SRAM, and the clock tree from 1.568 to 1.790 ns with
0.222 ns of skew at slow and 0.104 ns at fast), TM2.bR and the kit's
antenna deck (0 polygons). Their lines are in
``doc/reports/ptc_chan_checks.txt``.

Top
---

``top-flow`` took 4,753 s from synthesis. Its global route left 8 gcells
along the west pins overflowing by one, and its repair stage's last route
none; detailed routing ended clean:

.. code-block:: text

   Total           974781        222910           22.87%             2 /  1 /  8
   overflowing gcells after global route: 0

``top-signoff-11``, inside ``make signoff`` (``signoff run
signoff/ptc_top.toml -j 12``), passed every check; ``levels`` read
``chan-signoff-12``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2344 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ptc_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.215 ns and hold +0.074 ns, power 181.13 mW at the workload with
the partitions (its own clock network 17.61 mW), IR drop 0.65% (VDD) and
0.78% (VSS) against 0.8% a level. The top's scripts all passed: scan flush
on both levels' final netlists, the four-state reset check (31 control
outputs known after reset), flat timing (functional setup +0.025 ns at the
slow corner, across a partition edge; hold +0.074 ns at the fast corner),
the physical checks (utilisation 54.01%, the clock groups within 0.104 ns,
``clk`` skew 0.234 ns at slow, the taps 30.0 to 30.6 mA on VDD of
150.92 mA), TM2.bR, the kit's antenna deck (0 polygons) and the kit's DRC
of the merged GDS (no marker in 608 rules). Their lines are in
``doc/reports/ptc_top_checks.txt`` and ``doc/reports/flat_sta.txt``.

``make handoff`` then wrote the chip integrator's views of both levels from
these databases, following ``chan-signoff-12`` and ``top-signoff-11``, and
read each back: OpenSTA at three corners with both modes' SDC (82,024 instances at the top,
135,747 in the partition), both LEFs (every input that is read with a gate
area; the top's ten unread inputs, the AXI address bits 1 and 0 and the
protection bits, have none) and both GDS files (the top 6,735.36 x
1,323.00 um with its NWell overhang, the partition 1,430.40 x 1,285.20 um).

Routed slew
-----------

``tests/flow/routed_slew.sh`` on the database of the last ECO round
(``5_5_eco.odb`` with its SPEF) and on that of the clock balance round
(``5_6_clock_balance.odb``) finds no net over 2.257 ns and passes.

NW.b1: the two readings
-----------------------

Sign-off's DRC and the merged DRC read the kit SRAMs' NWell differently
(review row F18). ``tests/flow/sram_nwell_taps.sh`` runs the kit's
``nwell`` and ``nbulay`` tables as sign-off runs them (deep mode, one
thread) on a partition GDS as built and on a copy whose kit SRAM cells lack
their 149 Contact shapes, and counts NW.b1 markers in the partition's own
cell apart from those inside the kit's cells:

.. list-table::
   :header-rows: 1

   * - GDS
     - as built
     - without the SRAMs' Contact
     - ``EXPECT``
   * - ``signoff-clean-5``'s partition
     - 0
     - 64 in ``ptc_chan``, 44 inside the kit's cells
     - ``edge`` passes, ``clear`` fails
   * - ``signoff-clean-7``'s partition (equal to this build's)
     - 0
     - 0 in ``ptc_chan``, 7 inside the kit's cells
     - ``clear`` passes

The 64 are the markers that ``chan-signoff-9`` counted on
``signoff-clean-5``, at ``u_fir_hist``'s top edge (1,230.62 um) against the
row above it (NWell from 1,231.89 um). Without Contact the SRAM's NWell
reaches no supply, so it is a net apart from the rows' NWell and NW.b1
(1.8 um) holds between them. Sign-off's copy of the layout holds no Contact
inside the kit SRAMs, so it reads them so. As built, the SRAM ties its NWell
to the supply that the grid joins to the rows' VDD, and NW.b (0.62 um, one
net) holds, which the merged DRC reads. Inside the kit's cells the copy
also leaves the SRAM's own NWell stripes floating, 1.66 um apart; sign-off
does not count those. The merged DRC reads the nets as built; sign-off's
reading is stricter, and the floorplans hold it at every SRAM edge of both
levels, so both pass.
