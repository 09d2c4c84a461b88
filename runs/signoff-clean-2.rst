Clean build 2: one make signoff from an empty build folder
==========================================================

``signoff-clean-2`` is one invocation of ``make signoff`` in a fresh clone
of the repository at commit ``5fbda69``, with ``build/`` a link to an empty
folder. Nothing was started again and no file of the checkout changed while
it ran. It rebuilt the partition and the top from synthesis to their final
GDS, ECO rounds and the partition's clock balance round included, ran
``signoff run`` on ``ptc_chan`` and then on ``ptc_top``, then every project
script, and ended with ``make signoff: PASS`` after 4 hours 10 minutes of wall time
(4:09:31).

The final databases of both levels (``final.odb``), the partition's Liberty
views at three corners and its ``3_3_detail_place.odb`` and ``5_5_eco.odb``
equal those of ``signoff-clean-1`` byte for byte. Sign-off's parasitics and
the streamed GDS differ only in their time stamps, and every figure of the
two sign-off reports is the same but the simulators' run time. Its sign-off
runs are ``chan-signoff-5`` and ``top-signoff-4``.

Later commits change only documents, the unit bench ``tests/unit/`` with its
``make unit-test`` target, the trial tree stage under ``flow/ptc_chan/trial/``
and the excerpt script ``flow/common/excerpts.py``. ``make signoff`` reads
none of them.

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

Stage times
-----------

From the databases' times in the build folder. Each stage ran once, on its
pinned cores. The top's stages ran beside the partition's sign-off and,
from its detailed route on, beside a trial on three of the top's seven
cores, which slowed them.

.. list-table::
   :header-rows: 1

   * - stage
     - ``ptc_chan`` (s)
     - ``ptc_top`` (s)
   * - synthesis and floorplan
     - 78
     - 44
   * - power grid, global placement, scan stitching, spares
     - 107
     - 65
   * - repair and detailed placement
     - 54
     - 218
   * - clock tree
     - 120
     - 78
   * - global route and repair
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
   * - fill, views and GDS
     - 238
     - 138
   * - the kit's density deck
     - 249
     - 638
   * - sign-off run
     - 1,731
     - 1,982

The whole run fits in six hours. It can also be split at the saved
databases: the partition's flow ends at ``build/ptc_chan/final.odb`` and its
views, the top's at ``build/ptc_top/final.odb``, and each stage restarts
from the database of the stage before it.

Outside make signoff
--------------------

On the same databases:

- ``release-chan-2`` (``signoff run signoff/ptc_chan.toml --release -j 6``)
  gave SIGNOFF PASS with 30 checks in 16 minutes, beside the top's flow.
- ``release-top-2`` (``signoff run signoff/ptc_top.toml --release -j 8``)
  gave SIGNOFF PASS with 31 checks in 29 minutes, beside the top's scripts.
- ``make handoff`` wrote both levels' views and read each back in 76 s.
- ``flow/common/worst_paths.sh ptc_chan build/signoff/ptc_chan
  build/worst_paths`` and the same for ``ptc_top`` wrote the 10 worst setup and hold endpoints
  of each level in both modes at the slow and fast corners from the sign-off
  runs' netlists and parasitics (``doc/reports/ptc_chan_worst_paths.txt``,
  ``doc/reports/ptc_top_worst_paths.txt``).
- ``flow/common/excerpts.py build signoff-clean-2 doc/reports`` copied the
  excerpts in ``doc/reports/`` from the build's logs and reports.
- The top's report stage (``flow/ptc_top/3_4_report.tcl``) on the placed
  database drew the congestion map of its trial global route
  (``doc/img/ptc_top_congestion.png``), with no overflow on any layer.

Warnings read
-------------

The top's power grid stage prints 414 warnings PDN-1050 ("Ignoring
non-fixed instance for grid"), all for the two logs' macro grids. Each names
a tie cell whose instance name begins with the SRAM's (130 ``sg13g2_tiehi``
and 284 ``sg13g2_tielo`` under ``u_log0.g_512x64.u_macro_*`` and
``u_log1.g_512x64.u_macro_*``, counted on ``2_3_pdn.odb``).
``define_pdn_grid -instances`` takes the SRAM's name as a pattern, so it
matches them too, and the tool skips them because only the SRAMs are
fixed. The SRAMs' own grids are built, and sign-off's grid
check passes.

Each of the project's clock checks prints one warning STA-0101 ("object
'NULL' not found") for every clock-network driver whose output has no net:
365 in the partition and 303 at the top. In the partition these are the
tree builder's 326 dummy-load inverters and 39 ``sg13g2_buf_8`` tree buffers
left without loads when the gate taps moved their gates up the branch. The
check counts such a driver as one with no loads, as intended, and passes.
The 39 buffers still load their input nets, so the tree's balance counts
them; they cost 39 cells and their share of clock power.
