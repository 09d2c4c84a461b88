Design review
=============

The plan was reviewed before any RTL was written. The reviewers worked
concrete cases through the requirements and the plan, and a second review of
the plan added two cases (S1 and S2). Each finding held for the plan it was
made on. Each was fixed in the plan and then in the design, and the fix
column gives the design as built.

The last column gives the latest result of the test or run that covers the
finding. Unless a row names another run, the results are those of the build
``signoff-clean-8``, ``make signoff`` of RTL ``e83864f`` at ``3592ce9``: its
sign-off runs ``chan-signoff-12`` (partition) and ``top-signoff-11`` (top),
both SIGNOFF PASS with ``record`` included, and the project's checks on its
final databases, which equal those of ``signoff-clean-7`` byte for byte.
Their bench runs pass on the RTL and on the final netlist. ``function_chan``
and ``function_top`` are on ``e83864f``, and ``function_top`` is ``signoff
run signoff/ptc_top.toml --only lock,design,bench,coverage,mutants``. Where
this build did not repeat a test (release runs, trial runs), the row keeps
the earlier result and names its build, ``signoff-clean-3``,
``signoff-clean-4`` (RTL ``dac4e43``) or ``signoff-clean-5``.

Rows F1 to F8 are faults found in the signed-off build of the first full
pass, read as a block owner receiving it would read it. Rows P1 to P11 come
from a review of the new top floorplan and of the shared complex multiplier
and averager, which the size ceiling had brought in after both earlier
reviews. That review worked from the statement of work, the specification
and the floorplan plan alone, before the floorplan was built. Rows F9 to F11
are faults that the runs of the rebuild showed (``runs/top-route-19.rst``,
``runs/chan-route-7.rst``, ``runs/signoff-clean-1.rst``). Rows F12 to F16
are faults of the RTL, the fill and the checks of ``signoff-clean-4``, and
rows F17 to F20 faults of the layout and flow of ``signoff-clean-5``, each
with the case that shows it.

Rows M1 to M3 are the mutants that the benches leave alive. They come from
the mutant runs, not from a review, and no fix is made for them, since no
input within the specification's limits reaches them. ``function_chan`` is
the same run on ``signoff/ptc_chan.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 28 14 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - latest result
   * - R1
     - ``beam_tready`` taken through a register sends a frame twice, or
       loses one when ``beam_tready`` falls.
     - high
     - ``ptc_beam_buffer`` is a two-entry buffer that advances on
       ``beam_tvalid & beam_tready``, with ``beam_tready`` from the pin.
       ``beam_tvalid`` and ``beam_tdata`` are registers. A frame dropped at a
       full buffer is counted in ``FRAME_DROPS``.
     - ``ptc_top_tb`` ``test=stream``
     - pass in ``top-signoff-11``. ``FRAME_DROPS`` equals the frames not
       received.
   * - R2
     - A posted table write is overtaken by ``CONTROL.RUN`` on the north
       strip and refused in the partition after OKAY was returned.
     - high
     - Every channel write returns an acknowledge on the upstream link.
       ``ptc_bridge`` holds ``s_axi_bvalid`` until it arrives, and
       ``ptc_chan_regs`` alone decides a refusal.
     - ``ptc_top_tb`` and ``ptc_chan_tb`` ``test=config``
     - pass in ``top-signoff-11`` and ``chan-signoff-12``
   * - R3
     - A forwarded read reply splits a two-beat pilot message, and the top
       pairs the wrong beats.
     - high
     - Every upstream beat carries type, channel and beat index
       (``ptc_pkg``). ``ptc_pilot_collect`` assembles each channel's pair in
       a register of its own, matched by ``seq``.
     - ``ptc_chan_tb`` and ``ptc_top_tb`` ``test=links``
     - pass in ``chan-signoff-12`` and ``top-signoff-11``
   * - R4
     - At L = 128, 144-cycle rounds fall behind the dumps and the latency
       grows past 190 cycles.
     - high
     - ``ptc_corr`` serves the four channels in one round of at most 72
       cycles, and each partition has one link register in each direction.
       The plan's worst case was 169 cycles.
     - ``ptc_top_tb`` ``test=workload`` and ``test=latency``
     - pass in ``top-signoff-11``, with ``FIGURE correction_latency_cycles``
       148 at ``test=workload`` (L = 16) and 108 to 148 over the runs,
       against 190
   * - R5
     - Two tables at two words an entry fill a 4 KB channel window.
     - medium
     - ``ptc_top_regs`` decodes 8 KB channel windows at 0x2000 + 0x2000 x c
       and the drift log at 0xA000. The map is in the interface
       specification.
     - ``ptc_top_tb`` ``test=config``
     - pass in ``top-signoff-11``
   * - R6
     - A zero averager state or a switched-off pilot makes C wrap or the
       reciprocal undefined.
     - high
     - ``ptc_averager`` loads the first dump after a restart. ``ptc_corr``
       saturates C to Q2.16, and keeps the channel's C when D is below
       ``THRESHOLD`` or 0, counting the event.
     - ``ptc_chan_tb`` and ``ptc_top_tb`` ``test=pilots``
     - pass in ``chan-signoff-12`` and ``top-signoff-11``
   * - R7
     - ``ctl_sync`` mid-period leaves partial sums, stale history and
       channels out of step.
     - high
     - ``ptc_lo_seq`` makes one restart for all channels, taken at the LO
       wrap. It restarts the dump count and the frame and update numbers,
       drops the open period without a dump, loads the averager and empties
       the history.
     - ``ptc_chan_tb`` and ``ptc_top_tb`` ``test=restart``
     - pass in ``chan-signoff-12`` and ``top-signoff-11``
   * - R8
     - Edge SRAMs leave outline points over 150 um from a spare group.
     - medium
     - Edge SRAMs sit 13 um inside the outline with two rows outside them,
       in both floorplan scripts. Spare groups go in after global placement,
       where a core point lies farthest from one (``flow/common/spares.tcl``,
       ``flow/ptc_top/3_1c_spares.tcl``).
     - ``flow/checks/spare_coverage.tcl`` (``make check-chan-physical``,
       ``make check-top-physical``)
     - pass. Partition: 90 groups, 3.01% of its logic area, farthest core
       point 130.5 um from a spare cell. Top: 129 groups, 6.46% of its logic
       area, farthest core point outside the partitions 140.1 um in
       ``signoff-clean-3`` (``make check-chan-physical``,
       ``make check-top-physical``).
   * - R9
     - Neither level measures the drop along the partition's TopMetal1.
     - medium
     - The partition's supply pins are on TopMetal1 at its north end only
       (``flow/ptc_chan/2_3_pdn.tcl``). Each level is allowed 0.8% at the
       workload.
     - ``signoff`` ``ir`` at both levels
     - pass. Partition 0.40% (VDD) and 0.36% (VSS) at the workload
       (``chan-signoff-12``). Top 0.65% (VDD) and 0.78% (VSS), and 1.32% and
       1.43% at 1.25 x with the partition's, against 2.0%
       (``top-signoff-11``).
   * - R10
     - The widths of SRAM, halo and east column exceed the partition and the
       top region.
     - medium
     - SRAMs flush with the partition's west edge, with a 40 um halo on the
       pin side and 20 um on the others. Both floorplan scripts print the
       widths and the aspect, and stop when a macro with its halo does not
       fit.
     - ``flow/ptc_chan/2_1_floorplan.tcl``, ``flow/ptc_top/2_1_floorplan.tcl``,
       ``flow/checks/floorplan_widths.tcl``
     - partition: pass, outline 1,373.28 x 1,243.62 um
       (``make check-chan-physical``, floorplan widths). Top: the floorplan
       stage fits region 904.32 um wide, channels and east strip 19.68 um,
       strips 18.90 um, die 6,495.84 x 1,281.42 um, aspect 5.07. The top's
       check passed in ``signoff-clean-3``.
   * - S1
     - Restarts at an arbitrary sample rotate the two pilots against each
       other by 2 pi x 2n / 16 (pilots in bins 3 and 5, L = 16). At n = 4
       the interpolated pilot is 0 and C is never updated.
     - high
     - The LO counter in ``ptc_lo_seq`` is never cleared after reset, and a
       restart takes effect at its wrap. The tones keep their phase across
       restarts.
     - ``ptc_chan_tb`` and ``ptc_top_tb`` ``test=restart``, model test
       ``test_pilot_phases_same_after_every_restart``
     - pass in ``chan-signoff-12`` and ``top-signoff-11``, and the model test
       at commit ``19b4d8c``
   * - S2
     - A 128-bit log record read as four words can be overwritten between
       the reads, and the words then mix two records.
     - medium
     - In ``ptc_log`` a read of word 0 copies words 1 to 3 of the record
       into a holding register, and reads of words 1 to 3 return them.
     - ``ptc_top_tb`` ``test=log``
     - pass in ``top-signoff-11``
   * - M1
     - Mutant 22 of ``ptc_chan`` (``rtl/ptc_fir.sv`` line 285) moves the
       lower limit of the FIR output from -2^23 to -2^22, and no run
       catches it.
     - low
     - None, since no input within the specification reaches the mutated
       limit. At ``LO_W`` = 12 the largest beam dump is
       256 x (-8192) x (-2048) = 2^32, or 2^24 in the history. The most
       negative accumulator is then 64 x (-2^17) x 2^24 = -2^47, and
       y = -2^47 >>> 25 = -2^22 exactly, which both limits pass unchanged.
       The mutant shows only for y <= -2^22 - 1. ``test=saturate`` drives
       y to -2^22.
     - ``ptc_chan_tb`` ``test=saturate``, mutants of ``function_chan``
     - survivor 22 in the mutants of ``chan-signoff-12``, as expected
   * - M2
     - Mutant 27 of ``ptc_top`` (``rtl/ptc_link_up.sv`` line 81) counts a
       pilot pair that finds the queue full as 3 dropped beats instead of
       2, and no run of ``ptc_top_tb`` catches it.
     - low
     - None in the top, since the queue never holds the 7 beats that the
       mutant needs. At L = 16 a partition's east link brings at most 10
       beats in 16 cycles (three pilot pairs, three beam beats and one
       reply), which leaves room for the partition's own beats of those
       cycles, at most a pilot pair, a beam beat and a reply. A probe of the
       queue count over all 12 runs of ``ptc_top_tb`` read at most 3 of 8
       places. ``ptc_chan_tb`` ``test=overflow``, outside the
       specification's limits, catches the mutant.
     - ``ptc_chan_tb`` ``test=overflow``, mutants of ``function_top``
     - survivor 27 in the mutants of ``top-signoff-11``, as expected. A copy
       of the RTL with the mutant fails ``ptc_chan_tb`` ``test=overflow``.
   * - M3
     - Mutant 109 of ``ptc_top`` (``rtl/ptc_link_up.sv`` line 124) writes
       queue entry 3 in every cycle that the write pointer is on it. That
       overwrites a waiting beat only when the queue holds 8 beats, and no
       run of ``ptc_top_tb`` catches it.
     - low
     - None in the top, for the reason of M2. ``ptc_chan_tb``
       ``test=overflow`` sends three replies before its busy stretch, so
       that the queue fills with both pointers on entry 3, and catches the
       mutant.
     - ``ptc_chan_tb`` ``test=overflow``, mutants of ``function_top``
     - survivor 109 in the mutants of ``top-signoff-11``, as expected. A
       copy of the RTL with the mutant fails ``ptc_chan_tb``
       ``test=overflow``.
   * - F1
     - The partition's abstract carries no antenna data, so the top's repair
       and sign-off can't see the gates behind its inputs, and the kit's deck
       marked 6 gates on the merged GDS (4 hold delay cells on ``u_chan0``
       link inputs).
     - high
     - ``flow/common/lef_antenna.tcl`` writes gate, diffusion and partial
       metal and cut areas on every pin of ``ptc_chan.lef``. Every partition
       input drives one buffer at its pin, its pin net held, so no delay cell
       sits on a pin. The top repairs antennas at global route and after
       detailed routing, and the blanket diodes beside the partition pins
       are gone.
     - sign-off ``antenna`` at both levels; ``make check-chan-antenna`` and
       ``make check-top-antenna`` (the kit's deck as shipped);
       ``check_input_pins`` in the partition's stages
     - partition: sign-off ``antenna`` and the kit's deck pass
       (``chan-signoff-12``, ``make check-chan-antenna``: 0 polygons), 148
       inputs each on one buffer within 23.3 um of its pin.
       Top: sign-off ``antenna`` passes with no note on the partitions'
       inputs (``top-signoff-11``). The kit's deck on the merged GDS marks
       nothing (0 polygons, ``make check-top-antenna``).
   * - F2
     - The partition's tree is 1,904 ``sg13g2_buf_16`` (89,082 um2), with
       2.35 to 2.67 ns of insertion and 0.327 ns of skew at the slow corner.
     - medium
     - The tree is built by levels, by query of the netlist, to the plan in
       the specification's section "Partition clock tree": every flop, lockup
       latch and SRAM clock pin eight cells below ``clk``, each clock gate driving one
       buffer, each buffer sized for its own load, then balanced on a trial
       global route; after the ECO rounds a clock balance round resizes tree
       buffers on the routed, extracted tree (``runs/chan-trunk-trial.rst``).
       The project's clock check takes the targets as its bounds.
     - ``make check-chan-physical`` (clock tree, both corners and modes)
     - pass. Over the 4,390 flop and SRAM clock pins on sign-off's parasitics
       the project's clock check reads 1.568 to 1.790 ns and 0.222 ns of skew
       at the slow corner, and 0.602 to 0.706 ns and 0.104 ns at the fast
       one, in both modes. Sign-off's ``clock_skew_ns`` reads 0.211 ns with
       the 12 lockup latches (``chan-signoff-12``). The clock balance round
       resized 10 buffers (review row F20). Tree cells 20,817 um2 against
       89,082 (23%, stage ``5_6_clock_balance``). Clock network power at the
       workload 6.47 mW against 18.65 mW for the first tree, the partition
       35.74 against 48.2 mW (``chan-signoff-12``).
   * - F3
     - The top's tree was balanced on placement estimates that put ``clk``'s
       tree 0.6 ns longer than extraction did, so the partitions' registers
       came 0.34 to 0.61 ns and ``aclk``'s 0.74 ns after the top's ``clk``
       registers once routed.
     - medium
     - Clock wires are estimated at the routed tree's extracted figures
       before routing, the partitions are balanced with their views'
       latency, the ECO rounds trim each group's root chain on the routed
       parasitics, and the clock check fails when two group means differ by
       more than 0.15 ns.
     - ``make check-top-physical`` (clock tree, slow)
     - pass in ``signoff-clean-3``: the group means within 0.081 ns at the
       slow corner on sign-off's parasitics (``make check-top-physical``).
       In ``signoff-clean-8`` they lie within 0.104 ns on sign-off's
       parasitics (``u_chan1`` 3.909, ``aclk`` 3.891, ``clk`` 3.886,
       ``u_chan0`` 3.850, ``u_chan2`` 3.839, ``u_chan3`` 3.805 ns; the
       clock check of ``make check-top-physical``). The extra hold
       uncertainty stays in the repair at global route only, where the
       estimates put ``clk``'s flops 0.39 ns, ``aclk``'s 0.17 ns and the
       partitions 0.14 to 0.37 ns later than the routed extraction (stages
       ``5_1b_repair`` and ``5_3_eco``). The ECO rounds repair hold on the
       routed parasitics without it.
   * - F4
     - The top's die was 8,528,536 um2 against the goal of 8,324,000 um2,
       with a 150 um routing lane and a 37.80 um north strip.
     - high
     - The floorplan in the specification's section "Floorplan": no lane,
       18.90 um strips, the beam pins over a column west of ``u_log1``.
     - sign-off ``goals`` (``die_area_um2``), ``make check-top-physical``
       (floorplan widths)
     - die 6,495.84 x 1,281.42 um (8,323,899 um2), channels 19.68 um,
       aspect 5.07, no global-route overflow. The die lies under the new
       window of 8,745,000 to 9,076,000 um2, which assumes partitions within
       their own window (``signoff/pending``,
       ``ptc_top:goals:die_area_um2``).
   * - F5
     - The partition's ECO stage was unused: its incremental route stopped on
       stale wires, and a full reroute lost 1.1 ns.
     - medium
     - Two ECO rounds a level, each on sign-off's parasitics from a session
       of its own, routing only the nets they change
       (``flow/common/eco.tcl``).
     - ``chan-route-6`` rounds ``5_3_eco`` and ``5_4_eco``
     - partition: the first ECO round routed 37 nets again (12 scan-out
       gates, 2 buffers of the design repair, 3 resizes), the second and
       third found nothing to change, and the clock balance round resized no
       tree buffer and routed no net. Top: round 1 routed 35 nets again,
       round 2 routed 4; setup +0.226 ns and hold +0.071 ns at sign-off's
       scaling after round 2. In ``signoff-clean-2`` (the previous tree) the
       partition's rounds routed 545, 64 and 4 nets and its clock balance
       round 77.
   * - F6
     - No one target rebuilt both levels and ran sign-off and the project's
       scripts, and no four-state check of the final netlists existed.
     - medium
     - ``make signoff`` (``flow/signoff.sh``) and the four-state check
       (``tests/xprop/xprop.sh``, seen to fail on an unreset flop).
     - ``make check-chan-xprop``, ``make check-top-xprop``
     - ``make signoff`` of ``signoff-clean-8`` passes in one invocation
       from an empty build folder: both sign-off runs say SIGNOFF PASS
       (``chan-signoff-12``, ``top-signoff-11``) and every project script
       passes, the merged DRC among them. The pass before it is
       ``signoff-clean-4`` at ``3c917af`` (``chan-signoff-8``,
       ``top-signoff-7``). The four-state check passes on both levels' final
       netlists (14 and 31 control outputs known after reset). It fails on a
       copy of the top's with an unreset ``s_axi_bvalid`` flop
       (``tests/xprop/xprop_fail.sh``).
   * - F7
     - The top bench's reset run did not reach the statement of work's cases
       (minimum length in mid-traffic, random start, each cycle of a bridge
       transfer), and the partition bench had no reset run.
     - medium
     - ``test=reset`` at both levels and ``test=reset_sweep`` at the top,
       random start states on every run but the workload.
     - ``function_chan``, ``function_top``
     - pass: 12 runs at the partition, 12 at the top, lines and branches
       100 / 100% (``chan-signoff-12``). The top's coverage passes
       (``top-signoff-11``).
   * - F8
     - Run records and the README did not say which run decided what, and
       utilisation was checked against a band instead of the locked goal.
     - low
     - Run records for the runs of this build, utilisation by the locked
       definition against ``die_area_um2``.
     - ``runs/``, ``make check-chan-physical`` (utilisation)
     - ``runs/chan-route-7.rst``, ``runs/top-route-19.rst``,
       ``runs/signoff-clean-1.rst``, ``runs/signoff-clean-2.rst``,
       ``runs/chan-trunk-trial.rst``, ``runs/signoff-clean-3.rst``;
       utilisation by the locked definition 56.11% at the partition, whose
       die (1,707,838 um2) lies under the new window of 1,804,000 to
       1,873,000 um2, so the check fails (``make check-chan-physical``).
       The top's die also lies under its new window. The top read 56.08%
       in ``signoff-clean-3``.
   * - F9
     - The beam stream's wires run 250 to 450 um up the beam column to their
       port buffers (``sg13g2_buf_1``) under the pins, and the antenna ratio
       of those inputs (up to 261 against 200 on Metal4) came back after
       every round of diodes, so detailed routing did not converge.
     - high
     - The beam port buffers are ``sg13g2_buf_4`` beside the registers that
       drive them, so the long wire hangs on a buffer's output and the pin.
     - ``top-route-19``, ``top-route-20``, sign-off ``antenna``
     - antenna nets at global route 56, none after the repair there; after
       detailed routing 7, and none after one round; sign-off ``antenna``
       passes (``top-signoff-11``). The beam stream's inputs had set the
       count in ``top-route-19`` and ``top-route-20``.
   * - F10
     - The top region draws its current over up to 1,000 um of TopMetal1
       from the bus, and its drop at the workload was 1.03% on VSS and
       0.86% on VDD against 0.8%.
     - high
     - A second set of TopMetal1 pairs over the region and 20 um VSS stubs
       (``flow/ptc_top/2_3_pdn.tcl``).
     - sign-off ``ir`` (``top20_check``, ``top-signoff-11``)
     - pass: 0.660% (VSS) and 0.491% (VDD) at the workload with the
       partitions' power (``top-signoff-11``), against 1.03% and 0.86% on the
       earlier grid without it (``top20_check``)
   * - F11
     - On the routed top, the flops behind ``u_beam``'s slot 2 gate came
       0.35 ns after the mean of the ``clk`` flops, and the clock check read
       0.545 ns of skew against its 0.5 ns bound.
     - medium
     - Each clock gate's delay chain gives up or gains whole buffers toward
       the mean in the top's ECO rounds (``flow/ptc_top/5_3_eco.tcl``).
     - ``make check-top-physical`` (clock tree)
     - pass in ``signoff-clean-3``: ``clk`` skew 0.263 ns at the slow
       corner and 0.097 ns at the fast one (``make check-top-physical``).
       In ``signoff-clean-8`` 0.234 ns and 0.084 ns on sign-off's
       parasitics (``make check-top-physical``), and sign-off's ``clocks``
       pass (``top-signoff-11``).
   * - F12
     - With ``ctl_run`` = 1 and L = 18, ``ctl_sync`` sampled at edge 1632
       (restart sample n = 1643) and again at 1642 (n - 1) gave a second
       restart at 1661, so the period from 1643 was discarded and its pilot
       beats with seq 0 never left.
     - high
     - A request that arrives in the cycle of the restart's own edge merges
       into it (``restart_pending`` in ``rtl/ptc_lo_seq.sv``). A request
       sampled at n or later asks for the next restart.
     - ``ptc_chan_tb`` ``test=merge`` (second request at n - 3, n - 2, n - 1
       and n)
     - pass in ``chan-signoff-12`` (bench and the final netlist's
       gatesim) and in ``function_chan``. On the RTL of ``0407d17`` the
       n - 1 case fails: its seq 0 pilot beats never leave
   * - F13
     - At the top with the update number past 128, a restart in operation
       left ``CORR_LAT_MAX`` at 736 to 758 cycles (417 to 5,118 in other
       cases): a correction of a pair from before the restart set
       ``covered``, and update 0 of the new run then counted as 256 updates
       old. ``CORR_LAT_MAX`` was also cleared about six cycles after the
       restart sample, so reads with their beat at n to n + 3 returned the
       old maximum.
     - high
     - A correction counts only when its ``seq`` is an update made since the
       restart and not yet covered (specification, Correction latency
       measurement). The measurement's state and ``CORR_LAT_MAX`` are cleared
       at the restart sample, and a correction applied at it or before it is
       not measured.
     - ``ptc_top_tb`` ``test=restart`` (restart after update 131, every
       channel's ``CORR_LAT_MAX`` held to 190), ``ptc_chan_tb``
       ``test=lat_clear`` and ``test=period``
     - pass: at the top every channel reads 0 to 190 after the
       restart (``top-signoff-11`` bench, ``function_top``), and
       ``test=lat_clear`` reads 0 from the beat at n - 2 on
       (``chan-signoff-12``). On the RTL of ``0407d17`` the top reads 4,076
       to 4,120 cycles and ``test=lat_clear`` 69 at n - 2 to n + 2
   * - F14
     - The partition's TopMetal2 fill stopped 55 um short of its north edge,
       a figure taken from the bus plan, but the top builds its bus half a
       line width south of the plan. The last fill row ended 1.06 um from
       the VSS bus: 436 TM2Fil.c markers on the merged TopMetal2 layer.
     - high
     - The partition reads the bus lines as the top builds them from the
       procedures that the top's grid uses (``flow/common/tm2_bus.tcl``),
       and keeps its TopMetal2 fill 3.0 um from them and from everything
       north of them. The top's grid stops if its lines differ from that
       prediction. Fill at both levels keeps the kit's filler-to-metal space
       from the level's outline on every layer.
     - the merged top GDS by the kit's main deck and filler spacing rules
       (``make check-top-drc-merged``); the same rules on the TopMetal2
       layer of the layout at ``0407d17`` (``tests/flow/tm2_layer.sh``)
     - TopMetal2 layer of ``signoff-clean-5``: no TM2Fil.c marker,
       against 436 for ``0407d17``. The merged GDS of
       ``signoff-clean-5`` and of ``signoff-clean-8``: no marker in 608
       rules (``make
       check-top-drc-merged``)
   * - F15
     - The top removed its TopMetal2 fill only where it overlapped a
       partition, and its fill column in the channel west of ``u_chan3``
       stood 2.60 um from that partition's fill: 438 TM2Fil.b markers.
     - high
     - The top keeps its TopMetal2 fill 3.0 um from every partition outline
       (TM2Fil.b), so no channel position can bring the two fills closer.
     - as F14
     - TopMetal2 layer of ``signoff-clean-5``: no TM2Fil.b marker,
       against 438 for ``0407d17``
   * - F16
     - No run checked the rules between shapes of the two levels: sign-off's
       drc at the top treats ``ptc_chan`` as a black box, and the partition's
       own drc sees none of the top's shapes over or beside it. F14 and F15
       were found by no run.
     - high
     - ``make signoff`` runs the kit's main deck, with its filler tables, on
       the merged top GDS, and the filler spacing rules of the kit's extra
       rules that the main deck leaves out (``flow/checks/merged_drc.sh``).
       It fails on any marker.
     - ``make check-top-drc-merged``, ``tests/flow/merged_drc_fail.sh``
     - the check fails the demonstration's GDS on TM2Fil.c and
       TM2Fil.b and passes it at 3.0 um (``tests/flow/merged_drc_fail.sh``).
       On the merged GDS of ``signoff-clean-8``: no marker in 608 rules
       between or within the levels, and 4,608 off-grid Metal1 pin markers
       inside the kit's SRAM layouts, listed apart
   * - F17
     - In ``signoff-clean-5`` the partition's outline grew by one row, so the
       row above ``u_fir_hist`` was flipped and carried its NWell 1.27 um
       from the SRAM's: 64 NW.b1 markers in sign-off's ``drc``. Any SRAM
       edge meets a flipped row at some outline height.
     - high
     - Each SRAM moves off its die edge, or towards its band, until every
       row above and below it keeps 1.8 um of PWell between the row's NWell
       and the SRAM's, with a flipped row's NWell on its south side. The
       rule and the NWell extents come from the kit's rule table and
       layouts (``flow/common/well_space.tcl``), at both levels. The
       floorplan-widths check fails any row within the rule.
     - sign-off ``drc`` at both levels, ``make check-chan-physical`` and
       ``make check-top-physical`` (floorplan widths)
     - no NW.b1 marker in ``chan-signoff-12``'s ``drc``. The floorplan moved
       ``u_lo_cos`` 1.39 um north, and ``make check-chan-physical`` passes
       (floorplan widths, 0 rows within the rule at each SRAM). On
       ``signoff-clean-5``'s partition the check fails (``ROW_325`` at
       1.27 um)
   * - F18
     - The merged DRC of ``signoff-clean-5`` found no NW.b1 marker where
       sign-off found 64. Sign-off's DRC reads its own copy of the layout,
       which holds no Contact inside the kit SRAMs (in ``u_fir_hist``'s box
       no Activ, Contact or GatPoly and half of the kit's NWell), so an
       SRAM's NWell reaches no supply and is a net apart from the rows'. The
       merged DRC reads the built GDS, in which the SRAM ties its NWell to
       the supply that the grid joins to the rows' VDD, and judges the same
       1.27 um by NW.b (0.62 um, one net). The merged check alone would pass
       a space that sign-off fails.
     - medium
     - None in the merged check, which reads the layout as built. The
       floorplan holds sign-off's stricter reading at every SRAM edge at
       both levels (F17).
     - ``tests/flow/sram_nwell_taps.sh``: the kit's nwell table as sign-off
       runs it, on a partition GDS as built and on a copy whose kit SRAM
       cells lack their 149 Contact shapes; as F17
     - on ``signoff-clean-5``'s partition GDS 0 NW.b1 markers as built and
       64 in the partition's cell without the SRAMs' Contact, the 64 that
       sign-off counted (``edge`` passes, ``clear`` fails); on
       ``signoff-clean-7``'s, equal to ``signoff-clean-8``'s, 0 and 0 (``clear``
       passes). Inside the kit's
       cells the copy leaves the SRAMs' own NWell stripes floating too (44
       and 7 markers), which sign-off does not count. In ``signoff-clean-8``
       neither sign-off nor the merged DRC finds one (``chan-signoff-12``,
       ``make check-top-drc-merged``)
   * - F19
     - In ``signoff-clean-5`` ``u_mixer/_13908_`` (``sg13g2_xor2_1``)
       drove a flop 374 um away at 2.80 ns of slew against 2.51 ns at the
       slow corner. The ECO rounds' design repair times the nets it changes
       on wire-load estimates (EST-0027), and no stage after global route
       repaired slew on the routed wires.
     - high
     - Each ECO round, at both levels, buffers every net whose routed slew
       passes the Liberty limit less 10% with an ``sg13g2_buf_8`` beside its
       driver (``eco_repair_routed_slew`` in ``flow/common/eco.tcl``).
     - ``tests/flow/routed_slew.sh``, sign-off ``electrical``
     - no net over 2.257 ns in any ECO round of ``signoff-clean-8`` and
       ``tests/flow/routed_slew.sh`` passes on its last routed database;
       ``electrical`` passes in ``chan-signoff-12``. On ``signoff-clean-5``'s
       last routed database the test fails on ``u_mixer/_00043_`` at
       2.803 ns
   * - F20
     - In ``signoff-clean-5`` the partition's tree read 1.495 to 1.828 ns
       and 0.334 ns of skew over its flops and SRAMs at the slow corner, and
       sign-off's ``clock_skew_ns`` 0.418 ns with the lockup latches. The
       clock balance round kept only a change that narrowed the whole
       spread, which no single resize does when several branches share an
       end, and it did not count the latches.
     - high
     - The round lowers a tail cost, the squared distance of every pin
       outside 1.56 to 1.78 ns, one resize a step, and counts the lockup
       latches at the falling edge that opens them.
     - ``make check-chan-physical`` (clock tree), sign-off ``clocks``
     - pass: 1.568 to 1.790 ns, skew 0.222 ns at the slow corner and
       0.104 ns at the fast one (``make check-chan-physical`` on
       ``signoff-clean-8``), and ``clock_skew_ns`` 0.211 ns with the latches
       (``chan-signoff-12``). The round resized 10 buffers
   * - P1
     - The north strip goes back to 18.90 um, the width at which a trial
       global route of the first floorplan overflowed, with the same 29 nets.
     - high
     - The strip stays at 18.90 um, proved by global route of the chosen
       outline before detailed routing.
     - global route of ``signoff-clean-8``
     - no overflow in the north strip. The top's global route left 8 gcells
       overflowing by one along the west pins, and its repair stage's last
       route none (``runs/signoff-clean-8.rst``)
   * - P2
     - The beam stream's output budget counts 4.455 ns from the clock pin and
       leaves out the tree's insertion and OCV.
     - medium
     - No change. Port budgets count from the mean clock arrival at the
       registers, as sign-off defines them, and the port registers are
       timed with propagated clocks and 5% OCV.
     - sign-off ``slack`` output setup, ``top-signoff-11``
     - pass: sign-off ``slack`` at every corner in both modes, beam outputs
       included (``top-signoff-11``)
   * - P3
     - The trunk reaches the four partitions with 0.4 to 1.75 ns of latency
       and ``aclk`` has no target, so aclk-to-clk paths fail hold and the
       links see 0.9 ns of skew.
     - medium
     - The top's tree balances each partition's clock pin against the top's
       registers, with the partition's own latency from its timing view, and
       pads ``aclk`` to ``clk``. The clock check fails when two group means
       differ by more than 0.15 ns.
     - ``make check-top-physical`` (clock tree, slow)
     - pass in ``signoff-clean-3``: the group means within 0.081 ns at the
       slow corner on sign-off's parasitics (``make check-top-physical``).
       In ``signoff-clean-8`` they lie within 0.104 ns (``u_chan1`` 3.909,
       ``aclk`` 3.891, ``clk`` 3.886, ``u_chan0`` 3.850, ``u_chan2`` 3.839,
       ``u_chan3`` 3.805 ns; ``make check-top-physical``).
   * - P4
     - No chip tap can be joined from the north edge: every tap lies behind
       a TopMetal2 line of the other net.
     - high
     - Each tap is a TopMetal2 stub of its own net from its bus to the north
       edge. VDD stubs stand over the region and each partition, VSS stubs
       over the channels. The other net's lines are cut 5 um clear.
     - ``flow/ptc_top/2_3_pdn.tcl`` tap check (fails on a moved tap,
       ``tests/flow/supply_taps_fail.sh``), sign-off ``lvs`` and ``ir``,
       ``make check-top-physical`` (taps)
     - the stage's tap check passes. Sign-off ``ir`` and ``lvs`` pass
       (``top-signoff-11``). In its IR solution the taps carry 30.0 to
       30.6 mA (VDD) and 14.3 to 46.3 mA (VSS) and add up to the rail's
       150.92 mA (``make check-top-taps``).
   * - P5
     - The two north-strip TopMetal2 lines sit over rails of one net, so one
       of them has no rail of its own beneath it.
     - low
     - None. pdngen joins each line to its own net's straps, and the grid
       check passes.
     - sign-off ``grid``, ``top-signoff-11``
     - pass (``top-signoff-11``)
   * - P6
     - The IR shares of 1.0% a level at 1.25 x add up to 2.0%, not under it.
     - low
     - The sum is measured, not only budgeted.
     - sign-off ``ir`` at both levels
     - pass: partition 0.40% (VDD) and 0.36% (VSS), top 0.65% and 0.78%,
       sums at 1.25 x 1.32% and 1.43% against 2.0% (``chan-signoff-12``,
       ``top-signoff-11``)
   * - P7
     - The plan's top utilisation counts the die's margin rows as core.
     - medium
     - The utilisation check counts the core outside the partitions, as the
       locked definition does, and fails a die outside the locked
       die-area window.
     - ``make check-top-physical`` (utilisation)
     - pass in ``signoff-clean-8``: 54.01% by the locked definition against
       54%, and the die (8,910,246 um2) inside the window of 8,745,000 to
       9,076,000 um2 (``make check-top-physical``).
   * - P8
     - Points on a channel's centre line and at the core's north-east corner
       can lie over 150 um from every spare group.
     - medium
     - The spare check measures every core point of the top, channels and
       strips included, with the partitions' groups.
     - ``make check-top-physical`` (spare coverage)
     - pass in ``signoff-clean-8``: 131 groups, each with both gates and
       scan flops, and no core point over 150 um from one (``make
       check-top-physical``).
   * - P9
     - A correction that arrives while the shared multiplier forms its four
       products would mix two corrections in one output.
     - high
     - No RTL change: ``ptc_cmul`` copies C and BYPASS into an operand
       register when the FIR output is complete. The specification now says
       so.
     - ``make unit-test``: ``tests/unit/cmul_tb.sv`` drives ``ptc_cmul``
       alone and changes C, BYPASS or both at every offset from 2 cycles
       before to 7 cycles after ``y_valid``, and in every cycle of that
       window. ``tests/unit/cmul_fail.sh`` runs it on a copy without the
       operand register.
     - pass: 300 outputs, each equal to the product with the C and BYPASS
       of its ``y_valid`` cycle. The copy without the operand register
       fails 124 of them, each mixing two corrections.
   * - P10
     - The shared averager could read the accumulators after the next period
       has begun.
     - medium
     - No RTL change: the dump registers hold the period's sums until the
       next dump. The specification now says so.
     - ``ptc_chan_tb`` ``test=pilots``
     - pass in ``chan-signoff-12``
   * - P11
     - The outcome of ``ctl_run`` falling during an averager update is not
       specified.
     - low
     - The specification states that an update that has started completes
       and its message leaves.
     - ``ptc_chan_tb`` ``test=restart``
     - pass in ``chan-signoff-12``