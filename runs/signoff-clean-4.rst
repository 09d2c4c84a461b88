Clean build 4: make signoff at the renewed record
=================================================

``signoff-clean-4`` is one invocation of ``make signoff`` in a fresh clone
of the repository at commit ``3c917af``, with ``build/`` a link to an empty
folder. That commit is ``afd53dd`` (``signoff-clean-3``) with the sign-off
figures renewed in ``runs/signoff.csv`` and documents; the flow is the
same. Nothing was started again and no file of the checkout changed while
it ran. It ended after 3 hours 9 minutes of wall time (18:21:22 to
21:30:12) with ``make signoff: PASS``:

.. code-block:: text

   chan-flow                  5068 s  PASS
   chan-signoff               1652 s  PASS
   top-flow                   3172 s  PASS
   chan-scan-flush              33 s  PASS
   chan-xprop                    4 s  PASS
   chan-physical                69 s  PASS
   chan-tm2                      2 s  PASS
   chan-antenna-deck           712 s  PASS
   top-signoff                1743 s  PASS
   top-scan-flush              147 s  PASS
   top-xprop                    20 s  PASS
   flat-sta                    396 s  PASS
   top-physical                 71 s  PASS
   top-tm2                       3 s  PASS
   top-antenna-deck           1347 s  PASS
   make signoff: PASS

Its sign-off runs are ``chan-signoff-8`` and ``top-signoff-7``:

.. code-block:: text

   chan-signoff-8: SIGNOFF PASS ptc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   top-signoff-7: SIGNOFF PASS ptc_top: 31 passed; not applicable: frozen, rebuilt, faults

The final databases of both levels (``final.odb``), the partition's
``3_3_detail_place.odb``, ``5_5_eco.odb``, Liberty views and abstract, and
the top's ``3_3_detail_place.odb`` and ``5_4_eco.odb`` equal those of
``signoff-clean-3`` byte for byte. The streamed GDS of both levels differ
in 1,368 and 1,434 bytes of the same length, and KLayout's ``strmcmp``
finds no difference between them and ``signoff-clean-3``'s. Every figure of
``runs/signoff-clean-3.rst`` and of the README therefore holds for this
build too. The partition's scripts ran beside the top's sign-off, and the
top's flow beside the partition's sign-off, as in the build before; the
cores were shared with other runs during the partition's flow.

``make handoff`` on this build, with the checkout moved to the commit
after it (the hand-off's scripts changed after ``3c917af``), wrote and read
back every view of both levels in 67 s; its manifest names
``chan-signoff-8`` and ``top-signoff-7`` (SIGNOFF PASS) as the runs the
views follow.
