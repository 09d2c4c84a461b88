Clean build 5: the restart and latency fixes and the new fill, laid out
=======================================================================

``signoff-clean-5`` lays out the RTL of commit ``e83864f``: restart
requests that meet the restart's own edge merge into it, and
``CORR_LAT_MAX`` is cleared at the restart sample and counts only
corrections of updates made since the restart. Its fill keeps the kit's
filler spaces across the partition outlines. It is ``make signoff`` in a
fresh clone with ``build/`` a link to an empty folder, started at
``e83864f`` at 07:48. Commits that changed only the top's flow, the checks,
the tests and documents were pulled into the clone while the partition's
flow ran, before anything read them. The run was stopped and started again
twice, each time from the stage whose script changed:

- At 09:19 the partition's first ECO round stopped on its input-pin check:
  ``w_dn_data[32]``'s buffer lay 30.8 um from its pin, over the 30 um
  bound. Global route's hold repair had put a delay cell after that
  buffer, and the legaliser moved the buffer 15 um to make room.
- Commit ``14b9242`` kept the ECO from resizing the input buffers. It
  failed the same way at 09:25, since the buffer had already moved at
  global route, and was reverted (``fddf811``).
- Commit ``5c5e71d`` makes the input buffers FIRM and dont_touch from the
  tree stage on. The third invocation started at 09:30 at that commit and
  rebuilt the partition from the tree stage and the top from synthesis.

.. code-block:: text

   chan-flow                  7017 s  PASS
   chan-signoff               2621 s  FAIL
   chan is not signed off
   top-flow                   6065 s  PASS
   chan-scan-flush              79 s  PASS
   chan-xprop                   11 s  PASS
   chan-physical               173 s  FAIL
   chan-tm2                      5 s  PASS
   chan-antenna-deck          1079 s  PASS

These are the lines of the third invocation when this record was written,
with the top's sign-off still in its ``drc`` and the top's checks not yet
started. The two sign-off runs inside it are ``chan-signoff-9`` and
``top-signoff-8``.

Partition
---------

The outline follows the synthesised area: 1,373.28 x 1,243.62 um against
1,376.16 x 1,239.84 um before, one row taller. ``chan-signoff-9`` failed on
four checks:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 168 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_mixer/prod[44]$_DFF_P_/D 2.803 ns (at most 2.507), u_mixer/_13908_/X 2.797 ns (at most 2.507)
   FAIL  drc          3 of 4 items passed, 2616 s
           fail rule/NW.b1: 64 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (588.57, 1231.26) in ptc_chan, (611.46, 1231.26) in ptc_chan, (623.12, 1231.26) in ptc_chan and 61 more
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2/min: 1.7078e+06 (at least 1.804e+06)
   FAIL  record       14 of 15 items passed, 0 s
           fail wire_length_um: 2.1409e+06, recorded as 2.0905e+06 (within 4.18e+04)
   SIGNOFF FAIL ptc_chan (not signed off): 26 passed; failed: drc, electrical, goals, record; not applicable: frozen, rebuilt, levels, faults

- NW.b1: ``u_fir_hist`` stands 13 um below the north edge of the outline,
  and its top edge (1,230.62 um) lies 1.66 um below the first row above it.
  With one row more, that row is flipped and turns its NWell towards the
  SRAM, where before it turned its PWell. The floorplan must leave 1.8 um
  between the SRAM and an NWell of that row, or keep the row empty over the
  SRAM.
- Slew: ``u_mixer/_13908_`` (``sg13g2_xor2_1``) drives
  ``prod[44]``'s flop 374 um away, both as placed. Global route's design
  repair estimated the net under the limit. The ECO rounds' design repair
  runs on estimated wires (EST-0027), so none of the later stages saw the
  routed slew. A repair of the routed slew in the ECO round, as
  ``eco_buffer_weak_drivers`` does for setup paths, is the fix.
- ``goals``: the die-area window is new in the locked limits
  (``signoff/pending``).
- ``record``: the wire moved by 2.4% against ``runs/signoff.csv``, which
  still holds ``signoff-clean-3``'s figures. The record was not renewed,
  since no level of this build is signed off.

The rest passed: setup +0.076 ns and hold +0.043 ns (was +0.210 and
+0.064), power 35.46 mW (35.11), IR drop 0.378%, bench, coverage 100/100%,
mutants 96.7% with the one survivor of review row M1, LVS and antenna. The
worst setup path now ends in the latency measurement's new test: from
``chan_id[1]`` with its 5.5 ns input budget through the link's channel
match to ``u_regs/covered[2]`` (slow corner, functional mode):

.. code-block:: text

                              5.5000    7.2140 ^ input external delay
     1   17.7962    0.0528    0.0245    7.2385 ^ chan_id[1] (in)
     2   50.8168    0.0408    0.1214    7.3599 ^ input4889/X (sg13g2_buf_16)
     1   23.0796    0.2737    0.2740    7.9107 ^ u_link_dn/_12_/Y (sg13g2_nor3_2)
     1    3.1728    0.0865    0.1135    9.3631 v u_regs/_3022_/Y (sg13g2_a21oi_1)
                    0.0865    0.0002    9.3634 v u_regs/covered[2]$_SDFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                        9.4394   data required time
                                        0.0761   slack (MET)

Global route of both levels had no overflow:

.. code-block:: text

   ptc_chan  Total          1078256        292903           27.16%             0 /  0 /  0
   ptc_top   Total           897931        225651           25.13%             0 /  0 /  0

The partition's own checks inside ``make signoff``:

.. code-block:: text

   clock clk: 4390 clock pins, insertion 1.495 to 1.828 ns, mean 1.714 ns, skew 0.334 ns (at most 0.250 ns)
   clock clk: latest clock pin 1.828 ns (at most 1.800 ns at the slow corner)
   FAIL clock_tree: clock clk skew 0.334 ns over 0.250 ns at the slow corner; clock clk insertion 1.828 ns over 1.800 ns at the slow corner
   FAIL utilisation: die area 1707838 um2 is under the goal of 1804000 um2
   PASS decap_gaps
   PASS floorplan_widths
   PASS spare_coverage
   PASS tm2_spacing
   PASS xprop: 14 outputs known after reset

The tree built by levels on this placement reads 0.334 ns of skew at the
slow corner against 0.209 ns in ``signoff-clean-3``, and its latest pin
1.828 ns. The clock balance round started at that spread and found no
buffer size that narrows it:

.. code-block:: text

   trunk balance: step 0, insertion 1.495 to 1.828 ns, mean 1.714 ns, skew 0.334 ns
   trunk balance: no size narrows the spread further
   trunk balance: 0 tree buffers resized

Utilisation by the locked definition is 56.11%. Scan flush, the four-state
reset check and the kit's antenna deck pass on the partition.

Top
---

The top's flow passed (6,065 s). Its TopMetal2 grid checked its bus lines
against ``tm2_bus_built`` and built them at 1,208.52 to 1,227.52 um (VSS)
and 1,233.52 to 1,252.52 um (VDD). Its second ECO round ended at setup
+0.226 ns and hold +0.071 ns, the figures that ``top-signoff-8``'s timing
reports give at the slow and fast corners. Every check of ``top-signoff-8``
that had ended when this was written passes but ``lvs``:

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 1056 s
           error inside/ptc_chan: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Sign-off judges the partition at the top only through a passing run of its
own, so the top can't pass while the partition fails. Its IR drop reads
0.491% (VDD) and 0.660% (VSS), and ``flow/checks/tap_currents.py`` on its
drop analysis passes (29.8 to 30.3 mA on the VDD taps, 14.0 to 45.9 mA on
the VSS taps, 149.55 mA a rail). Not judged here: the top's ``drc``,
``goals``, ``levels`` and ``record``, and the top's checks (scan flush,
four-state reset, flat timing, clock trees, utilisation, TM2.bR, the kit's
antenna deck).

Fill across the outlines
------------------------

``tests/flow/tm2_layer.sh`` writes the merged top's TopMetal2 layer from
the two levels' databases, and ``flow/checks/merged_drc.sh`` judges it.
TopMetal2 carries no signal at either level, so the floorplan, supply grid
and fill stages fix it. For the layout of ``0407d17``, those stages were
run again in a clone at that commit (``make chan-floorplan`` and ``make
top-floorplan``, then ``flow/common/6_1_fill.tcl`` of that commit with its
keep-outs on each level's ``2_3_pdn.odb``). The partition's TopMetal2 fill
count, 15,540, equals that layout's own report, and the bus lies at
1,204.74 to 1,223.74 um (VSS) as there. The top's estimated partition views
had 8-bit scan ports, against 12 in the RTL, so the top's floorplan stopped
on unconnected pins. The clone ran with the corrected views of ``505e7d4``
and ``9241ec1``, which change no TopMetal2 shape.

.. list-table::
   :header-rows: 1

   * - layout
     - TM2Fil.c (main deck)
     - TM2Fil.b (filler rules)
   * - ``0407d17``, TopMetal2 layer
     - 436, first at (5,789.60, 1,204.21) um
     - 438, first at (5,120.30, 903.73) um
   * - ``signoff-clean-5``, TopMetal2 layer
     - 0
     - 0

The 436 markers lie where the partitions' last fill row ends 1.06 um below
the VSS bus, and the 438 along the 146 top fill shapes of the channel west
of ``u_chan3`` that stood 2.60 um from that partition's fill. In this build
the partition's fill keeps 3.0 um from the bus lines that the top builds
(the partition's fill log reads VSS at 1,189.62 to 1,208.62 um, the top's
grid 1,208.52 to 1,227.52 um over the partition at y = 18.90 um), and the
top's fill 3.0 um from every outline.

The merged GDS
--------------

``make check-top-drc-merged`` at ``2dbf6c6`` ran the kit's main deck (38
tables, density and antenna aside) and the maximal deck's filler spacing
rules on this build's ``ptc_top/final.gds``, on six CPUs beside the top's
sign-off. The main deck took 3,079 s and the filler rules 52 s. It marked
4,608 ``metal1_pin_Offgrid`` places and nothing else. Every one lies inside
one of the 14 placed kit SRAMs, whose own layouts carry off-grid Metal1 pin
shapes (795 in ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 667 and 513 in the
partition's two). Sign-off takes the kit's cells as right, so commit
``6fc0301`` lists such markers apart, and the same reports judged again
(``MERGED_DRC_REUSE=1``) read:

.. code-block:: text

   deck     run time  rules  markers  result
   main       3079 s    590        0  PASS
   filler       52 s     18        0  PASS

   kit SRAMs placed: 14
   not counted: metal1_pin_Offgrid 4608 markers inside the kit's SRAM layouts

   PASS merged_drc: no marker in 608 rules

No rule finds a fault between the shapes of the two levels in this build.
``tests/flow/merged_drc_fail.sh`` fails its bad GDS on TM2Fil.c and
TM2Fil.b and passes its good one, before and after ``6fc0301``.
