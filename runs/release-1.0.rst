Release 1.0
===========

Release 1.0 of Spinel-PTC is the RTL of ``dac4e43`` and the flow of commit
``5fbda69``, built by one ``make signoff`` from an empty build folder as the
build ``signoff-clean-2`` (``runs/signoff-clean-2.rst``). The documents of
the release were written from that build and committed after it; they
change nothing that the flow or a sign-off verdict reads.

``signoff run --release`` passes at both levels on that build's final
databases: ``release-chan-2`` (``signoff run signoff/ptc_chan.toml --release -j 6``)
and ``release-top-2`` (``signoff run signoff/ptc_top.toml --release -j 8``).
Both report SIGNOFF PASS, with 30 checks for ``ptc_chan`` and 31 for
``ptc_top``, and nothing is listed as open under a sign-off check.

.. code-block:: text

   release-chan-2: SIGNOFF PASS ptc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release-top-2: SIGNOFF PASS ptc_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` wrote the chip integrator's views of both levels from the
same databases and read each back (76 s; each view read back with
OpenSTA, OpenROAD and KLayout).

Duration
--------

The flow stages of the build, each in its own run on its pinned cores:

.. list-table::
   :header-rows: 1

   * - stage
     - ``ptc_chan`` (s)
     - ``ptc_top`` (s)
   * - synthesis and floorplan
     - 78
     - 44
   * - power grid, placement, scan stitching, spares
     - 161
     - 283
   * - clock tree
     - 120
     - 78
   * - global route, repair and antennas
     - 387
     - 425
   * - detailed route with antenna rounds
     - 2,128
     - 1,772
   * - ECO rounds
     - 1,457, 731 and 725
     - 654 and 587
   * - clock balance round
     - 719
     -
   * - fill, views, GDS and the kit's density deck
     - 487
     - 776
   * - sign-off run
     - 1,731
     - 1,982

The whole ``make signoff`` (``build/signoff_run/times.txt``):

.. code-block:: text

   chan-flow                  6994 s  PASS
   chan-signoff               1731 s  PASS
   top-flow                   4622 s  PASS
   chan-scan-flush              38 s  PASS
   chan-xprop                    5 s  PASS
   chan-physical               131 s  PASS
   chan-tm2                      1 s  PASS
   chan-antenna-deck           827 s  PASS
   top-signoff                1982 s  PASS
   top-scan-flush              138 s  PASS
   top-xprop                    26 s  PASS
   flat-sta                    442 s  PASS
   top-physical                107 s  PASS
   top-tm2                       3 s  PASS
   top-antenna-deck           1374 s  PASS
   make signoff: PASS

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
     - ``chan-signoff-5``, ``top-signoff-4`` (bench)
   * - pilot dump to correction in use
     - at most 190 cycles
     - 148 cycles at ``test=workload``
     - ``top-signoff-4`` (bench)
   * - coverage
     - 90% lines and branches
     - ``ptc_chan`` 100% / 100%, ``ptc_top`` 100% / 99.0%
     - ``function_chan``, ``function_top``; coverage passes in ``chan-signoff-5``, ``top-signoff-4``
   * - mutants
     - 85% of 30, 70% of 20 in control
     - ``ptc_chan`` 96.7%, 100%; ``ptc_top`` 96.7%, 95% (survivors unreachable within the specification, review rows M1 to M3)
     - ``chan-signoff-5``, ``top-signoff-4``
   * - size
     - ceiling 1.5 x the planned cells
     - 39,951 logic cells a partition, 20,747 at the top, 180,551 in all
     - ``chan-signoff-5``, ``top-signoff-4`` (size)
   * - timing, 8.505 ns
     - setup and hold >= 0 in both modes at every corner
     - ``ptc_chan`` setup +0.186 ns, hold +0.016 ns; ``ptc_top`` setup +0.126 ns, hold +0.094 ns
     - ``chan-signoff-5``, ``top-signoff-4``
   * - flat timing
     - both levels' netlists and parasitics
     - pass at both corners in both modes: worst setup +0.040 ns (slow, across a partition edge), worst hold +0.016 ns (fast, inside a partition), +0.149 ns across a partition edge
     - ``make flat-sta`` in ``signoff-clean-2``
   * - partition clock tree
     - insertion <= 1.8 ns, skew <= 0.25 ns at slow, tree cells halved
     - insertion 2.335 ns, skew 0.441 ns (missed); tree cells 42,958 against 89,082 um2
     - ``chan-signoff-5``, ``runs/chan-route-7.rst``
   * - clock arrival windows
     - port registers within 500 ps of the mean; clock-pin slew <= 150 ps (typ)
     - port skew 0.238 / 0.120 ns, clock slew 120.1 / 59.7 ps (partition / top)
     - ``chan-signoff-5``, ``top-signoff-4``
   * - top clock groups
     - group means within 0.15 ns at slow
     - 0.116 ns, ``aclk`` 4.209 ns to ``u_chan1`` 4.094 ns; the top's ``clk`` flops within 0.236 ns
     - ``make check-top-physical`` (clock tree)
   * - power at the workload
     - reported
     - ``ptc_chan`` 42.0 mW, of which the clock network 12.57 mW; ``ptc_top`` 206.8 mW with the four partitions at their own run's figure
     - ``chan-signoff-5``, ``top-signoff-4``
   * - IR drop
     - 0.8% a level at the workload, 2.0% in sum at 1.25 x
     - ``ptc_chan`` 0.443%, ``ptc_top`` 0.687% (1.03% on the earlier grid, ``top20_check``); sums at 1.25 x 1.19% (VDD) and 1.36% (VSS)
     - ``chan-signoff-5``, ``top-signoff-4``
   * - supply taps
     - current of each tap at the workload
     - 31.1 to 35.4 mA (VDD) and 16.5 to 49.8 mA (VSS) of 172.3 mA a rail, adding up to the rail current
     - ``make check-top-physical`` (taps)
   * - partition outline
     - die-area goal 1,943,000 um2
     - 1,376.16 x 1,239.84 um, 1,706,218 um2
     - ``chan-signoff-5`` (goals)
   * - top outline
     - die-area goal 8,324,000 um2, channels <= 20 um, 5:1
     - 6,515.04 x 1,277.64 um, 8,323,876 um2, channels 19.68 um, aspect 5.10
     - ``top-signoff-4`` (goals), ``make check-top-physical``
   * - utilisation
     - 52% (partition), 54% (top)
     - 57.95% (partition) and 56.22% (top) by the locked definition: both denser than the target, each die within its goal
     - ``make check-chan-physical``, ``make check-top-physical``
   * - congestion
     - no overflow
     - 0 overflows at global route at both levels
     - ``signoff-clean-2``
   * - antenna
     - zero violations, the kit's deck clean
     - sign-off ``antenna`` passes at both levels with antenna data on all 274 partition pins; the kit's deck as shipped marks nothing on either final GDS (0 polygons; the top with the partitions merged in)
     - ``chan-signoff-5``, ``top-signoff-4``, ``make check-*-antenna``
   * - DRC, LVS, density
     - clean
     - clean at both levels (drc with the density deck, lvs)
     - ``chan-signoff-5``, ``top-signoff-4``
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
     - SIGNOFF PASS at both levels (30 and 31 checks), and with ``--release``
     - ``chan-signoff-5``, ``top-signoff-4``, ``release-chan-2``, ``release-top-2``


Open at release
---------------

- The partition's clock-tree targets of 1.8 ns insertion and 0.25 ns skew at
  the slow corner are missed (insertion 2.335 ns and skew 0.441 ns at
  sign-off, ``runs/chan-route-7.rst``). Sign-off's clock checks pass, and
  so does the project's clock check against its 0.5 ns bound. A tree built
  by levels reads 1.390 to 1.599 ns and 0.209 ns once routed and
  balanced (``runs/chan-trunk-trial.rst``) and is not in this release.
