Clean build 1: make signoff from an empty build folder
======================================================

``signoff-clean-1`` is ``make signoff`` in a fresh clone of the repository,
with ``build/`` a link to an empty folder. It started at commit ``1b3d349``.
Three faults that it or its trials showed were fixed while it ran, and the
run was started again in the same folder at ``98d25bc``, ``bf37bd5`` and
``13e4669``. A stage reruns only when the content of its inputs changes, so
each stage of the final result ran once, at the commit whose inputs it has.
Between starts the checkout also took commits that changed only documents,
the open items and the sign-off record. Its figures are the ones in the
README.

The top of the third start, before the gate chains were trimmed, passed a
whole sign-off run too (SIGNOFF PASS, 31 checks, setup +0.125 ns, hold
+0.064 ns). Only the project's clock check failed it, at 0.545 ns of
``clk`` skew; after the trim the check reads 0.236 ns.

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - what reran
     - why it stopped
   * - 03:48
     - ``1b3d349``
     - everything, from synthesis
     - stopped in the partition's second ECO round, to add the clock
       balance round (``runs/chan-route-7.rst``) and the beam port buffers
       (``runs/top-route-19.rst``)
   * - 05:07
     - ``98d25bc``
     - the partition's ECO rounds 2 and 3 onwards, the top from synthesis
     - stopped in the top's ECO: the layout and timing run of the trial
       ``top-route-20`` read 1.03% of IR drop on VSS against 0.8%
   * - 06:27
     - ``bf37bd5``
     - the top from its power grid on; the partition's sign-off again
     - stopped after the top's flow: the clock check read 0.545 ns of
       skew on the top's ``clk`` flops against 0.5 ns
   * - 07:36
     - ``13e4669``
     - the top's ECO rounds on; both sign-off runs and every script
     - finished: ``make signoff: PASS`` after 96 minutes

The partition's databases are the same, byte for byte, as those of the
earlier runs ``chan-route-6`` (up to its third ECO round) and
``chan-route-7`` (the clock balance round), so the flow repeats exactly at
its pinned thread counts. Streamed GDS files differ only in their time
stamps.

Stage times
-----------

From the stamps and databases of the build folder (each stage's own run, on
its pinned cores, beside the others):

.. list-table::
   :header-rows: 1

   * - stage
     - ``ptc_chan`` (s)
     - ``ptc_top`` (s)
   * - synthesis
     - 70
     - 23
   * - floorplan and power grid
     - 5
     - 7
   * - global placement, scan stitching, spares
     - 176
     - 58
   * - repair and detailed placement
     - 54
     - 236
   * - clock tree
     - 106
     - 97
   * - global route and repair
     - 371
     - 390
   * - detailed route with antenna rounds
     - 2,166
     - 1,078
   * - ECO rounds
     - 1,305, 910, 609
     - 473 and 456
   * - clock balance round
     - 718
     -
   * - fill, GDS, views
     - about 300
     - about 100

The last invocation, at ``13e4669`` (``build/signoff_run/times.txt``; the
partition's flow was up to date, the top's ran from its first ECO round):

.. code-block:: text

   chan-flow                     2 s  PASS
   chan-signoff               1875 s  PASS
   top-flow                   1969 s  PASS
   chan-scan-flush              58 s  PASS
   chan-xprop                    5 s  PASS
   chan-physical               148 s  PASS
   chan-tm2                      3 s  PASS
   chan-antenna-deck           895 s  PASS
   top-signoff                2060 s  PASS
   top-scan-flush              183 s  PASS
   top-xprop                    25 s  PASS
   flat-sta                    507 s  PASS
   top-physical                118 s  PASS
   top-tm2                       4 s  PASS
   top-antenna-deck           1744 s  PASS
   make signoff: PASS

Outside ``make signoff`` and on the same databases: ``release-chan`` and
``release-top`` (``signoff run --release``) give SIGNOFF PASS, ``make
handoff`` passes its read-back in 82 s, and ``top_record`` (``signoff run
signoff/ptc_top.toml --only layout,timing,size,levels --record``, on the top
before the gate chains were trimmed) renewed the top's figures in
``runs/signoff.csv``, which the floorplan and the partitions' power had
moved by more than 2%.

Not run: a single uninterrupted ``make signoff`` from an empty folder at
``13e4669``.
