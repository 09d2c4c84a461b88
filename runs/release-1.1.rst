Release 1.1
===========

Release 1.1 of Spinel-PTC is the RTL of ``dac4e43`` with the partition's
clock tree built by levels, built by one ``make signoff`` from an empty
build folder at commit ``afd53dd`` as the build ``signoff-clean-3``
(``runs/signoff-clean-3.rst``), with the sign-off record renewed on its
databases at commit ``3c917af``. Release 1.0 (``runs/release-1.0.rst``) is
the build ``signoff-clean-2`` with the previous tree.

``make signoff`` of that build ended FAIL: sign-off's ``record`` failed at
both levels, since ``runs/signoff.csv`` held the previous tree's figures,
and ``levels`` at the top, since it read the partition's failing run. Every
other check of both runs and every project script passed. On the same
databases, with the renewed record:

.. code-block:: text

   chan-signoff-7 (--record): SIGNOFF PASS ptc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   top-signoff-6 (--record): SIGNOFF PASS ptc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   release-chan-3: SIGNOFF PASS ptc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release-top-3: SIGNOFF PASS ptc_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff HANDOFF_SIGNOFF=build/signoff-release`` wrote the chip
integrator's views of both levels from these databases, following the
release runs, and read each back in 87 s, each view read back with OpenSTA, OpenROAD and KLayout; its manifest names the release runs' reports.

``make signoff`` at the release's commit ``3c917af`` then passed whole in
a fresh clone with an empty build folder (``signoff-clean-4``, 3 hours 9 minutes,
``runs/signoff-clean-4.rst``): SIGNOFF PASS for ``ptc_chan``
(``chan-signoff-8``, 30 checks) and ``ptc_top`` (``top-signoff-7``, 31
checks) and every project script passing, on final databases equal byte for
byte to those of ``signoff-clean-3`` and GDS that match them shape for
shape. The block is signed off.

Duration
--------

.. list-table::
   :header-rows: 1

   * - stage
     - ``ptc_chan`` (s)
     - ``ptc_top`` (s)
   * - synthesis and floorplan
     - 64
     - 45
   * - power grid, placement, scan stitching, spares
     - 149
     - 260
   * - clock tree
     - 262
     - 92
   * - global route, repair and antennas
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
   * - fill, views, GDS and the kit's density deck
     - 457
     - 969
   * - sign-off run
     - 1,710
     - 2,166

The whole ``make signoff`` (``build/signoff_run/times.txt``), 3 hours
30 minutes:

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

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - throughput
     - 1.0 sample a channel a cycle
     - 1.0 at both levels
     - ``chan-signoff-6``, ``top-signoff-5`` (bench)
   * - pilot dump to correction in use
     - at most 190 cycles
     - 148 cycles at ``test=workload``
     - ``top-signoff-5`` (bench)
   * - coverage
     - 90% lines and branches
     - ``ptc_chan`` 100% / 100%, ``ptc_top`` 100% / 99.0%
     - ``function_chan``, ``function_top``; coverage passes in ``chan-signoff-6``, ``top-signoff-5``
   * - mutants
     - 85% of 30, 70% of 20 in control
     - ``ptc_chan`` 96.7%, 100%; ``ptc_top`` 96.7%, 95% (survivors unreachable within the specification, review rows M1 to M3)
     - ``chan-signoff-6``, ``top-signoff-5``
   * - size
     - ceiling 1.5 x the planned cells
     - 39,951 logic cells a partition, 20,747 at the top, 180,551 in all
     - ``chan-signoff-6``, ``top-signoff-5`` (size)
   * - timing, 8.505 ns
     - setup and hold >= 0 in both modes at every corner
     - ``ptc_chan`` setup +0.210 ns, hold +0.064 ns; ``ptc_top`` setup +0.304 ns, hold +0.068 ns
     - ``chan-signoff-6``, ``top-signoff-5``
   * - flat timing
     - both levels' netlists and parasitics
     - pass at both corners in both modes: worst setup +0.163 ns (slow, across a partition edge), worst hold +0.068 ns (fast), +0.228 ns across a partition edge
     - ``make flat-sta`` in ``signoff-clean-3``
   * - partition clock tree
     - insertion <= 1.8 ns, skew <= 0.25 ns at slow, tree cells halved
     - over the 4,390 flop and SRAM clock pins 1.390 to 1.599 ns, skew 0.209 ns (slow), 0.127 ns (fast); tree cells 19,327 against 89,082 um2; sign-off's ``clock_skew_ns``, which counts the 12 lockup latches too, 0.377 ns (open)
     - ``make check-chan-physical`` (clock tree) on ``chan-signoff-6``'s parasitics
   * - clock arrival windows
     - port registers within 500 ps of the mean; clock-pin slew <= 150 ps (typ)
     - port skew 0.085 / 0.091 ns, clock slew 104.4 / 63.6 ps (partition / top)
     - ``chan-signoff-6``, ``top-signoff-5``
   * - top clock groups
     - group means within 0.15 ns at slow
     - 0.081 ns, ``u_chan3`` 3.740 ns to ``u_chan1`` 3.821 ns; the top's ``clk`` flops within 0.263 ns
     - ``make check-top-physical`` (clock tree)
   * - power at the workload
     - reported
     - ``ptc_chan`` 35.1 mW, of which the clock network 5.74 mW (42.0 and 12.57 mW with the previous tree); ``ptc_top`` 178.7 mW with the four partitions at their own run's figure
     - ``chan-signoff-6``, ``top-signoff-5``
   * - IR drop
     - 0.8% a level at the workload, 2.0% in sum at 1.25 x
     - ``ptc_chan`` 0.411% (VDD), 0.356% (VSS); ``ptc_top`` 0.509% (VDD), 0.679% (VSS); sums at 1.25 x 1.15% (VDD) and 1.29% (VSS)
     - ``chan-signoff-6``, ``top-signoff-5``
   * - supply taps
     - current of each tap at the workload
     - 29.5 to 30.8 mA (VDD) and 13.8 to 46.3 mA (VSS) of 148.9 mA a rail, adding up to the rail current
     - ``make check-top-physical`` (taps)
   * - partition outline
     - die-area goal 1,943,000 um2
     - 1,376.16 x 1,239.84 um, 1,706,218 um2
     - ``chan-signoff-6`` (goals)
   * - top outline
     - die-area goal 8,324,000 um2, channels <= 20 um, 5:1
     - 6,515.04 x 1,277.64 um, 8,323,876 um2, channels 19.68 um, aspect 5.10
     - ``top-signoff-5`` (goals), ``make check-top-physical``
   * - utilisation
     - 52% (partition), 54% (top)
     - 56.03% (partition) and 56.08% (top) by the locked definition: both denser than the target, each die within its goal
     - ``make check-chan-physical``, ``make check-top-physical``
   * - congestion
     - no overflow
     - 0 overflows at global route at both levels
     - ``signoff-clean-3`` (``doc/reports/congestion.txt``)
   * - antenna
     - zero violations, the kit's deck clean
     - sign-off ``antenna`` passes at both levels with antenna data on all 274 partition pins; the kit's deck as shipped marks nothing on either final GDS (0 polygons; the top with the partitions merged in)
     - ``chan-signoff-6``, ``top-signoff-5``, ``make check-*-antenna``
   * - DRC, LVS, density
     - clean
     - clean at both levels (drc with the density deck, lvs)
     - ``chan-signoff-6``, ``top-signoff-5``
   * - TM2.bR
     - 5 um between wide TopMetal2 lines
     - pass at both levels
     - ``make check-*-tm2``
   * - four-state reset
     - no control output unknown after reset
     - ``ptc_chan`` 14 and ``ptc_top`` 31 control outputs known after reset
     - ``make check-*-xprop``
   * - scan
     - at most 2,000 flops a chain
     - ``ptc_chan`` 12 chains of 365 or 366 flops; ``ptc_top`` 14 chains, 1,638 or 1,642 flops through the partitions and 100 on ``aclk``; flush passes on both final netlists
     - ``tests/scan/flush.sh``
   * - sign-off
     - SIGNOFF PASS at both levels
     - inside ``make signoff`` FAIL on ``record`` (both levels) and ``levels`` (top) only; on the same databases SIGNOFF PASS with the renewed record (29 and 30 checks) and with ``--release``
     - ``chan-signoff-6``, ``top-signoff-5``; ``chan-signoff-7``, ``top-signoff-6``, ``release-chan-3``, ``release-top-3``

Open at release
---------------

- Sign-off's ``clock_skew_ns`` at the partition reads 0.377 ns at the slow
  corner against the target of 0.25 ns, since it counts the 12 lockup
  latches; over the flop and SRAM clock pins the tree reads 0.209 ns
  (``signoff/pending``, ``chan_clock_tree``).
- The top's hold repair at global route keeps its extra uncertainty, for
  the reason given in the README.
- The partition is denser than its target (56.03% against 52%), within its
  die-area goal.
