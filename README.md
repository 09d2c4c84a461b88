# Spinel-PTC

Spinel-PTC is the pilot-tone gain calibration and channel equalizer of a
four-button beam position monitor receiver, in IHP SG13G2 at 117.57 MHz
(8.505 ns). Four channel partitions (`ptc_chan`, hardened once and placed
four times) each take one 14-bit ADC sample a cycle, mix it with three tones
from two LO table SRAMs, integrate over one table period, filter and
decimate the beam tone and apply a complex correction. The top (`ptc_top`)
holds the AXI4-Lite registers, the correction unit that turns the averaged
pilots into corrections, a drift log in two SRAMs and the 192-bit beam
stream. The specification is `doc/ptc.rst`, the ports and registers are in
`doc/interface.rst`, the design review with its results is
`doc/design_review.rst`, and the integration notes are `doc/integration.rst`.

![The top as built in signoff-clean-8: the region with the two logs west, the four partitions, the supply bus and stubs at the north edge](doc/img/ptc_top_final.png)

The RTL is at `e83864f`: a restart request that meets the restart's own
edge merges into it, and `CORR_LAT_MAX` is cleared at the restart sample and
counts only corrections of pilot updates made since the restart (review rows
F12 and F13). The fill of both levels keeps the kit's filler spaces across
the partition outlines (F14, F15), and `make signoff` runs the kit's DRC on
the merged top GDS (F16).

The layout of this RTL is build `signoff-clean-8` (`runs/signoff-clean-8.rst`):
one `make signoff` from an empty build folder at `3592ce9`, which passed.
Both sign-off runs inside it, `chan-signoff-12` and `top-signoff-11`, say
SIGNOFF PASS (30 and 31 checks, `record` and the top's `levels` among them),
and every project script passed, the kit's DRC of the merged top GDS among
them. Against the layout before it (`signoff-clean-5`), the SRAMs keep NW.b1
to the rows beside them (F17, F18), the ECO rounds repair routed slew (F19),
the clock balance round lowers the tree's tails and counts the lockup
latches (F20), and both outlines lie in the middle of their die-area
windows. `make handoff` wrote and read back every view of both levels from
this build.

## Targets and results

Figures are from `signoff-clean-8` (RTL `e83864f`, flow `3592ce9`). Its
`make signoff` runs `chan-signoff-12` (`signoff run signoff/ptc_chan.toml
-j 6`) and `top-signoff-11` (`signoff run signoff/ptc_top.toml -j 12`), and
the project's checks on the same databases. `runs/runs.csv` lists the flow
runs, `runs/signoff.csv` holds the recorded sign-off figures (written by
`chan-signoff-11` and `top-signoff-10` on the databases of
`signoff-clean-7`, which this build's equal byte for byte), and
`doc/reports/` holds report excerpts of this build.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1.0 sample a channel a cycle | 1.0 at both levels | `chan-signoff-12`, `top-signoff-11` (bench) |
| pilot dump to correction in use | at most 190 cycles | 148 cycles at `test=workload`; `CORR_LAT_MAX` 0 to 190 in every channel after a restart past update 128 | `top-signoff-11` (bench) |
| coverage | 90% lines and branches | `ptc_chan` 100% / 100%, `ptc_top` 100% / 99.0% | `chan-signoff-12`, `top-signoff-11` |
| mutants | 85% of 30, 70% of 20 in control | `ptc_chan` 96.7%, 100%; `ptc_top` 96.7%, 95% (survivors unreachable within the specification, review rows M1 to M3) | `chan-signoff-12`, `top-signoff-11` |
| size | ceiling 1.5 x the planned cells | 40,006 logic cells a partition; 20,747 logic cells at the top | `chan-signoff-12`, `top-signoff-11` (size) |
| timing, 8.505 ns | setup and hold >= 0 in both modes at every corner | `ptc_chan` setup +0.150 ns, hold +0.086 ns; `ptc_top` setup +0.215 ns, hold +0.074 ns | `chan-signoff-12`, `top-signoff-11` |
| flat timing | both levels' netlists and parasitics | pass in both modes at both corners: functional setup +0.025 ns at the slow corner, on a path across a partition edge, and hold +0.074 ns at the fast corner | `make flat-sta` |
| slew, capacitance, fanout | within the Liberty limits | both levels pass; no net over 90% of the slew limit after the partition's ECO rounds | `chan-signoff-12`, `top-signoff-11` (electrical) |
| partition clock tree | insertion <= 1.8 ns, skew <= 0.25 ns at slow | over the 4,390 flop and SRAM clock pins 1.568 to 1.790 ns, skew 0.222 ns (slow), 0.104 ns (fast); sign-off's `clock_skew_ns`, which counts the lockup latches too, 0.211 ns | `make check-chan-physical` (clock tree), `chan-signoff-12` |
| clock arrival windows | port registers within 500 ps of the mean; clock-pin slew <= 150 ps (typ) | `ptc_chan` port skew 0.107 ns, clock slew 130.6 ps; `ptc_top` port skew 0.102 ns, clock slew 61.8 ps; `clocks` passes at both levels | `chan-signoff-12`, `top-signoff-11` |
| top clock groups | group means within 0.15 ns at slow | within 0.104 ns (`u_chan1` 3.909 to `u_chan3` 3.805 ns); `clk` skew 0.234 ns at slow, 0.084 ns at fast | `make check-top-physical` (clock tree) |
| power at the workload | reported | `ptc_chan` 35.74 mW, of which the clock network 6.47 mW; `ptc_top` 181.13 mW with the four partitions, of which its own clock network 17.61 mW | `chan-signoff-12`, `top-signoff-11` |
| IR drop | 0.8% a level at the workload, 2.0% in sum at 1.25 x | `ptc_chan` 0.40% (VDD), 0.36% (VSS); `ptc_top` 0.65% (VDD), 0.78% (VSS); sums at 1.25 x 1.32% (VDD) and 1.43% (VSS) | `chan-signoff-12`, `top-signoff-11` |
| supply taps | current of each tap at the workload | 30.0 to 30.6 mA (VDD) and 14.3 to 46.3 mA (VSS) of 150.92 mA a rail, adding up to the rail current (`flow/checks/tap_currents.py` on `top-signoff-11`'s drop analysis) | `make check-top-physical` (taps) |
| partition outline | die-area goal 1,804,000 to 1,873,000 um2 | 1,430.40 x 1,285.20 um, 1,838,350 um2 | `chan-signoff-12` (goals) |
| top outline | die-area goal 8,745,000 to 9,076,000 um2, channels <= 20 um, 5:1 | 6,734.88 x 1,323.00 um, 8,910,246 um2; channels 19.68 um, aspect 5.09 | `top-signoff-11` (goals), the top's floorplan stage |
| utilisation | 52% (partition), 54% (top) | 52.35% by the locked definition (partition); 54.01% (top) | `make check-chan-physical`, `make check-top-physical` |
| congestion | no overflow | the partition 0 at global route; the top 8 gcells along its west pins at global route, 0 after its repair stage | `signoff-clean-8` (`runs/signoff-clean-8.rst`) |
| antenna | zero violations, the kit's deck clean | sign-off `antenna` passes at both levels; the kit's deck as shipped: nothing marked on either level's GDS (0 polygons) | `chan-signoff-12`, `top-signoff-11`, `make check-*-antenna` |
| DRC of each level | clean | `ptc_chan` clean (no NW.b1 marker); `ptc_top` clean | `chan-signoff-12`, `top-signoff-11` (drc) |
| DRC across the levels | clean | the kit's main deck and the maximal deck's filler spacing rules on the merged top GDS: no marker in 608 rules (the kit SRAMs' own 4,608 off-grid Metal1 pin markers listed apart) | `make check-top-drc-merged` |
| LVS | clean | `ptc_chan` clean; `ptc_top` clean | `chan-signoff-12`, `top-signoff-11` (lvs) |
| TM2.bR | 5 um between wide TopMetal2 lines | pass on both levels' GDS; the top's grid stage finds no pair closer than 5 um | `make check-*-tm2`, `flow/ptc_top/2_3_pdn.tcl` |
| four-state reset | no control output unknown after reset | `ptc_chan` 14 and `ptc_top` 31 control outputs known after reset | `make check-*-xprop` |
| scan | at most 2,000 flops a chain | `ptc_chan` 12 chains; `ptc_top` 14 chains; flush passes on both levels' final netlists | `tests/scan/flush.sh` |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels inside `make signoff`, `record` included | `chan-signoff-12`, `top-signoff-11` |

## Status

Closed:

- Specification (`doc/ptc.rst`) with the restart and latency rules of this
  RTL, the floorplan in the die-area windows with the SRAMs' NW.b1 space, the
  top's power grid, beam port buffers, the partition's clock tree built by
  levels and its clock balance round as built; interface
  (`doc/interface.rst`); integration notes (`doc/integration.rst`); one
  review table (`doc/design_review.rst`) with F1 to F20 and P1 to P11 and
  their latest results.
- RTL at `e83864f`: restart requests at the restart's own edge merge
  (`test=merge`), `CORR_LAT_MAX` counts only corrections of updates made
  since the restart and is cleared at the restart sample (`test=lat_clear`,
  `test=period`, and the top's `test=restart` after update 131). Each of
  these tests fails on the RTL of `0407d17`.
- Benches, coverage and mutants above the bars at both levels, in the
  sign-off runs. The surviving mutants can't be reached within the
  specification's limits (rows M1 to M3 of the review table).
- NW.b1 at every SRAM edge of both levels: each floorplan moves an SRAM
  until the rows above and below it keep the rule, read from the kit
  (`flow/common/well_space.tcl`), and the floorplan-widths check fails a row
  within it (it fails `signoff-clean-5`'s partition at 1.27 um).
- The two readings of the SRAMs' NWell: sign-off's copy of the layout holds
  no Contact inside the kit SRAMs, so an SRAM's NWell reaches no supply and
  NW.b1 (1.8 um, different nets) holds beside it; the merged DRC reads the
  built GDS, where the SRAM ties its NWell to the supply, and holds NW.b
  (0.62 um, one net). `tests/flow/sram_nwell_taps.sh` runs the kit's nwell
  table on a partition GDS as built and on a copy without the SRAMs'
  Contact: on `signoff-clean-5`'s partition 0 and 64 markers in the
  partition's cell, sign-off's 64; on `signoff-clean-7`'s (equal to
  `signoff-clean-8`'s), 0 and 0. The
  floorplan keeps the stricter space, so both readings pass.
- Routed slew: each ECO round buffers every net over the Liberty limit less
  10% on the routed parasitics (`tests/flow/routed_slew.sh` fails
  `signoff-clean-5`'s last routed database on the net that sign-off failed).
- The partition's clock balance round on the routed tree lowers the squared
  distance of every clock pin outside 1.56 to 1.78 ns, lockup latches
  included at their opening edge.
- Both outlines in the middle of their die-area windows, sized from the
  limits by the floorplans.
- Fill across the outlines, and `make signoff` runs the kit's main deck and
  the maximal deck's filler spacing rules on the merged top GDS
  (`flow/checks/merged_drc.sh`).
- `make handoff` writes and reads back every view of both levels from the
  databases of `signoff-clean-8`, following `chan-signoff-12` and
  `top-signoff-11`; it refuses a sign-off run that does not say PASS.
- Every ECO of this layout is a stage of the flow that `make signoff` runs
  (the ECO rounds and the partition's clock balance round); no ECO script
  or metal patch is kept outside the build.
- The project's own checks, each seen to fail on a bad input: four-state
  reset check (`tests/xprop/xprop_fail.sh`), TM2.bR
  (`tests/flow/tm2_spacing_fail.sh`), the kit's antenna deck
  (`tests/flow/antenna_deck_fail.sh`), the kit's DRC of the merged top,
  where fill meets the other level's metal and fill
  (`tests/flow/merged_drc_fail.sh`), the abstract's antenna data
  (`tests/flow/lef_antenna.sh`), the hand-off's inputs, verdict and read-back
  (`tests/flow/handoff_fail.sh`), the supply taps' currents
  (`tests/flow/tap_currents_fail.sh`), utilisation against the die-area
  window at both ends, spare coverage, decap in gaps, floorplan widths and
  the clock trees, the SRAMs' NW.b1 space among them
  (`tests/flow/checks_fail.sh`, and `signoff-clean-5`'s partition), routed slew (`tests/flow/routed_slew.sh`
  on `signoff-clean-5`), the supply taps at the floorplan
  (`tests/flow/supply_taps_fail.sh`), scan flush
  (`tests/scan/break_chain.sh`), flat timing
  (`tests/flow/flat_sta_fail.sh`) and the complex multiplier's unit bench
  (`tests/unit/cmul_fail.sh`).

Open, each with its reason:

- The top's VSS drop reads 0.78% at the workload against 0.8% a level. The sum at 1.25 x (1.43%) keeps its margin against 2.0%.
- Flat timing meets setup by 0.025 ns at the slow corner on a path across a partition edge, where each level alone reads +0.150 ns (partition) and +0.215 ns (top).
- The partition's latest clock pin is 1.790 ns against the bound of 1.8 ns; the balance round's window ends at 1.78 ns and it found no size to bring the late end lower.
- The top's global route leaves 8 gcells along the west pins overflowing by one; its repair stage's last route has none, and detailed routing ended clean.
- The top's hold repair at global route keeps its extra uncertainty (0.20 ns
  at the partitions' and SRAMs' clock pins, 0.30 ns from `clk` to `aclk`),
  since the differences between the clock groups' estimates there are wrong
  by up to 0.26 ns against the routed extraction (`signoff-clean-2`). The
  ECO rounds repair hold on the routed parasitics without it.
- The throughput goal of the specification allows 8 cycles of output
  jitter over the span; the locked limit and the benches hold the figure to
  1.0, which the benches meet.
- The bench of the partition ignores pilot beats that leave within 27
  cycles of a restart for its latency count, since they can belong to the
  run before; a beat of the run before that waits longer in the queue would
  confuse the count, and no vector makes one. The top bench's lower bound
  on `CORR_LAT_MAX` is not reset at a restart, which no run needs.
- Size: 40,006 logic cells a partition against the first estimate of
  16,000; `LO_W` = 12 is the setting nearest 16,000 (`runs/chan-size.rst`).

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff lock`, the model's tests, the complex multiplier's unit
bench, both benches with coverage and
mutants through `signoff`, the partition's flow through global placement
with its checks, and `signoff run --early` at both levels.

    make signoff

rebuilds both levels to their final GDS, ECO rounds and the partition's
clock balance round included, runs `signoff run` on `ptc_chan` and then on
`ptc_top`, then the project's own scripts (scan flush, four-state reset
check, flat timing, physical checks with the clock trees and the supply
taps' currents, TopMetal2 spacing, the kit's antenna deck, the kit's DRC
of the top's GDS with the partitions merged in), and fails when
any of them fails (`flow/signoff.sh`, stage times in
`build/signoff_run/times.txt`). The top's sign-off waits only for the
partition's; the partition's scripts run beside it.

    make handoff

writes the chip integrator's views of both levels into `build/handoff/`
(GDS, the netlist that LVS compared, LEF with antenna data, Liberty at three
corners, SPEF, SDC by mode, and a manifest) and reads each back. It refuses
to run unless both levels' final databases are the ones that the sign-off
runs in `build/signoff/` (or `HANDOFF_SIGNOFF`) judged, and unless both runs
say SIGNOFF PASS.

Other targets:

| target | does |
|---|---|
| `make model-test` | the model's pytest suite |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make unit-test` | the complex multiplier's unit bench and its fail demonstration |
| `make function-chan`, `make function-top` | bench, coverage and mutants of one level |
| `make chan-place`, `make chan-cts`, `make chan-groute`, `make chan-droute`, `make chan-eco` | the partition's stages, `chan-eco` through the clock balance round |
| `make chan-views`, `make ptc_chan-final`, `make ptc_chan-density` | the partition's views, fill, GDS and the kit's density deck |
| `make top-place`, `make top-cts`, `make top-groute`, `make top-droute`, `make top-eco` | the top's stages |
| `make ptc_top-final`, `make ptc_top-density` | the top's fill, GDS with the partition's, density |
| `make check-chan-physical`, `make check-top-physical` | utilisation, spare coverage, decap in gaps, floorplan widths with the SRAMs' NW.b1 space, and the clock trees at both corners; at the top also the supply taps' currents (`make check-top-taps`) |
| `make check-chan-xprop`, `make check-top-xprop` | four-state reset check of a final netlist in Icarus |
| `make check-chan-tm2`, `make check-top-tm2` | TopMetal2 spacing (TM2.bR) on a final GDS |
| `make check-chan-antenna`, `make check-top-antenna` | the kit's antenna deck as shipped, on a final GDS |
| `make check-top-drc-merged` | the kit's main deck and the maximal deck's filler spacing rules on the top's GDS with the partitions merged in |
| `make flat-sta` | flat timing over both levels' sign-off netlists and parasitics |
| `make chan-early`, `make top-early` | `signoff run --early` on each level |

`build/` holds every built file and can be removed at any time.

## Tools

- `signoff` 1.6d, the project's sign-off command.
- OpenROAD 26Q2 and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ihp-sg13g2 platform.
- Yosys 0.69 with `read_slang`, Verilator 5.046, Icarus Verilog 13, OpenSTA 3.1.0 (`sta`, flat timing).
- KLayout 0.30 with its Python module (`$PYTHON_EXE`), for the GDS stream, fill, the floorplans' NWell extents, the kit's density, antenna and DRC decks and TM2.bR.
- The IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2` (standard cells, SRAM macros and their models).
- Python 3.11 with NumPy and pytest.

## Layout

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the two benches |
| `model/` | the bit-accurate model and the vector generators |
| `tests/model/`, `tests/cases/` | the model's tests and generated bench vectors |
| `tests/unit/` | unit bench of the complex multiplier (review row P9) |
| `tests/scan/`, `tests/xprop/`, `tests/flow/` | scan flush, four-state check and the checks' fail demonstrations |
| `flow/` | constraints and flow stages of both levels, checks, hand-off |
| `signoff/` | `signoff` configurations, locked limits and open items |
| `designs/` | the design descriptions that `signoff` reads |
| `doc/` | specification, interface, integration notes, review, pictures and report excerpts |
| `runs/` | run table, sign-off figures and run records |
