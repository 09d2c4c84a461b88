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

![The top as built in signoff-clean-5: the region with the two logs west, the four partitions, the supply bus and stubs at the north edge](doc/img/ptc_top_final.png)

The RTL is at `e83864f`. Against the last signed-off RTL (`dac4e43`,
release 1.1), a restart request that meets the restart's own edge now
merges into it, and `CORR_LAT_MAX` is cleared at the restart sample and
counts only corrections of pilot updates made since the restart (review
rows F12 and F13). The fill of both levels keeps the kit's filler spaces
across the partition outlines (F14, F15), and `make signoff` runs the
kit's DRC on the merged top GDS (F16).

The layout of this RTL, build `signoff-clean-5`, is not signed off
(`runs/signoff-clean-5.rst`). Its `make signoff` ran from an empty build
folder at `e83864f` and, after two stops in the partition's first ECO
round, from the tree stage at `5c5e71d`. The partition's sign-off run
`chan-signoff-9` fails on drc (64 NW.b1 markers above `u_fir_hist`),
electrical (one net over its slew limit at the slow corner), the new
die-area window and the record, so `make signoff` fails. The top's run
`top-signoff-8` had not ended when this was written. Every check of it
that had ended passes but `lvs`, which reports an error because no
signed-off run shows `ptc_chan` clean, and its `drc` was still running.
The kit's DRC of the merged top GDS finds no marker between or within the
levels (`make check-top-drc-merged`; the kit SRAMs' own off-grid pin
shapes are listed apart). The last signed-off layout remains
`signoff-clean-4` (`runs/signoff-clean-4.rst`) of RTL `dac4e43`, released
as 1.1 (`runs/release-1.1.rst`); it has the restart and latency faults of
F12 and F13 and the fill faults of F14 and F15.

## Targets and results

Figures are from `signoff-clean-5` (RTL `e83864f`, flow `5c5e71d`): its
sign-off runs `chan-signoff-9` (`signoff run signoff/ptc_chan.toml -j 6`)
and `top-signoff-8` (`signoff run signoff/ptc_top.toml -j 12`), and the
project's checks that its `make signoff` ran on the same databases. The
merged DRC ran on the same GDS at `2dbf6c6` (`make
check-top-drc-merged`). `function_chan` and `function_top` are `make
function-chan` and `make function-top` on RTL `e83864f`. `runs/runs.csv`
lists the flow runs and `runs/signoff.csv` holds the recorded sign-off
figures, still those of `signoff-clean-3`. `doc/reports/` still holds the
report excerpts of `signoff-clean-4`; this build's are in its run record.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1.0 sample a channel a cycle | 1.0 at both levels | `chan-signoff-9`, `top-signoff-8` (bench) |
| pilot dump to correction in use | at most 190 cycles | 148 cycles at `test=workload`; `CORR_LAT_MAX` 0 to 190 in every channel after a restart past update 128 | `top-signoff-8` (bench) |
| coverage | 90% lines and branches | `ptc_chan` 100% / 100%, `ptc_top` 100% / 99.0% | `function_chan`, `function_top`; coverage passes in `chan-signoff-9`, `top-signoff-8` |
| mutants | 85% of 30, 70% of 20 in control | `ptc_chan` 96.7%, 100%; `ptc_top` 96.7%, 95% (survivors unreachable within the specification, review rows M1 to M3) | `chan-signoff-9`, `top-signoff-8` |
| size | ceiling 1.5 x the planned cells | 40,006 logic cells a partition; passes at the top | `chan-signoff-9`, `top-signoff-8` (size) |
| timing, 8.505 ns | setup and hold >= 0 in both modes at every corner | `ptc_chan` setup +0.076 ns, hold +0.043 ns; `ptc_top` setup +0.226 ns, hold +0.071 ns (slack passes; sign-off's timing reports, run not ended) | `chan-signoff-9`, `top-signoff-8` |
| flat timing | both levels' netlists and parasitics | not run in this build: `make signoff` runs it after the top's sign-off, which had not ended | `make flat-sta` in `signoff-clean-5` |
| slew, capacitance, fanout | within the Liberty limits | `ptc_chan`: one net over, 2.80 ns against 2.51 ns at the slow corner (open); `ptc_top` passes | `chan-signoff-9`, `top-signoff-8` (electrical) |
| partition clock tree | insertion <= 1.8 ns, skew <= 0.25 ns at slow | over the 4,390 flop and SRAM clock pins 1.495 to 1.828 ns, skew 0.334 ns (slow), 0.136 ns (fast): both bounds missed (open); sign-off's `clock_skew_ns`, which counts the lockup latches too, 0.418 ns | `make check-chan-physical` (clock tree), `chan-signoff-9` |
| clock arrival windows | port registers within 500 ps of the mean; clock-pin slew <= 150 ps (typ) | `ptc_chan` port skew 0.158 ns, clock slew 112.6 ps; `clocks` passes at the top | `chan-signoff-9`, `top-signoff-8` |
| top clock groups | group means within 0.15 ns at slow | not run in this build (the top's checks follow its sign-off); after the top's second ECO round the group means lie within 0.110 ns (stage log) | `make check-top-physical` (clock tree) |
| power at the workload | reported | `ptc_chan` 35.46 mW, of which the clock network 6.05 mW; `ptc_top` passes `power` (its figure is in the run's report) | `chan-signoff-9`, `top-signoff-8` |
| IR drop | 0.8% a level at the workload, 2.0% in sum at 1.25 x | `ptc_chan` 0.378% (VDD), 0.358% (VSS); `ptc_top` 0.491% (VDD), 0.660% (VSS); sums at 1.25 x 1.09% (VDD) and 1.27% (VSS) | `chan-signoff-9`, `top-signoff-8` |
| supply taps | current of each tap at the workload | 29.8 to 30.3 mA (VDD) and 14.0 to 45.9 mA (VSS) of 149.55 mA a rail, adding up to the rail current (`flow/checks/tap_currents.py` on `top-signoff-8`'s drop analysis) | `make check-top-physical` (taps) |
| partition outline | die-area goal 1,804,000 to 1,873,000 um2 | 1,373.28 x 1,243.62 um, 1,707,838 um2: under the window (open) | `chan-signoff-9` (goals) |
| top outline | die-area goal 8,745,000 to 9,076,000 um2, channels <= 20 um, 5:1 | 6,495.84 x 1,281.42 um, 8,323,899 um2: under the window (open); channels 19.68 um, aspect 5.07 | the top's floorplan stage |
| utilisation | 52% (partition), 54% (top) | 56.11% by the locked definition (partition); the top's check had not run | `make check-chan-physical`, `make check-top-physical` |
| congestion | no overflow | 0 overflows at global route at both levels | `signoff-clean-5` (`runs/signoff-clean-5.rst`) |
| antenna | zero violations, the kit's deck clean | sign-off `antenna` passes at both levels; the kit's deck as shipped marks nothing on the partition's GDS; the top's had not run | `chan-signoff-9`, `top-signoff-8`, `make check-*-antenna` |
| DRC of each level | clean | `ptc_chan`: 64 NW.b1 markers above `u_fir_hist` (open); `ptc_top` still running | `chan-signoff-9`, `top-signoff-8` (drc) |
| DRC across the levels | clean | the kit's main deck and the maximal deck's filler spacing rules on the merged top GDS: no marker (the kit SRAMs' own 4,608 off-grid Metal1 pin markers listed apart) | `make check-top-drc-merged` on `signoff-clean-5` |
| LVS | clean | `ptc_chan` clean; `ptc_top` not judged: sign-off refuses the partition as a black box while its own run fails | `chan-signoff-9`, `top-signoff-8` (lvs) |
| TM2.bR | 5 um between wide TopMetal2 lines | pass on the partition's GDS; the top's grid stage finds no pair closer than 5 um, and the check of its GDS had not run | `make check-*-tm2`, `flow/ptc_top/2_3_pdn.tcl` |
| four-state reset | no control output unknown after reset | `ptc_chan` 14 control outputs known after reset; the top's had not run | `make check-*-xprop` |
| scan | at most 2,000 flops a chain | `ptc_chan` 12 chains; `ptc_top` 14 chains; flush passes on the partition's final netlist; the top's had not run | `tests/scan/flush.sh` |
| sign-off | SIGNOFF PASS at both levels | FAIL at the partition (open) on drc, electrical, goals and record; the top's run had not ended, with an error on `lvs` since the partition is not signed off | `chan-signoff-9`, `top-signoff-8` |

## Status

Closed:

- Specification (`doc/ptc.rst`) with the restart and latency rules of this
  RTL, the top's floorplan, power grid, beam port buffers, the partition's
  clock tree built by levels and its clock balance round as built;
  interface (`doc/interface.rst`); integration notes
  (`doc/integration.rst`); one review table (`doc/design_review.rst`) with
  F1 to F16 and P1 to P11 and their latest results.
- RTL at `e83864f`: restart requests at the restart's own edge merge
  (`test=merge`), `CORR_LAT_MAX` counts only corrections of updates made
  since the restart and is cleared at the restart sample (`test=lat_clear`,
  `test=period`, and the top's `test=restart` after update 131). Each of
  these tests fails on the RTL of `0407d17`.
- Benches, coverage and mutants above the bars at both levels, in the
  sign-off runs and in `function_chan` and `function_top`. The three
  surviving mutants can't be reached within the specification's limits
  (rows M1 to M3 of the review table).
- Fill across the outlines: the partition keeps its TopMetal2 fill 3.0 um
  from the top's bus lines as the top builds them (`flow/common/tm2_bus.tcl`,
  read by both levels), the top keeps its TopMetal2 fill 3.0 um from every
  partition outline, and fill keeps the kit's filler-to-metal space from
  each level's outline. On the merged TopMetal2 layer the kit's rules find
  436 TM2Fil.c and 438 TM2Fil.b markers for the layout of `0407d17` and
  none for `signoff-clean-5`.
- `make signoff` runs the kit's main deck and the maximal deck's filler
  spacing rules on the merged top GDS (`flow/checks/merged_drc.sh`).
- The partition's input buffers stay at their pins from the tree stage on
  (FIRM and dont_touch), which the first attempt of this build showed to be
  needed.
- `make signoff` rebuilds both levels from an empty build folder in one
  invocation (`signoff-clean-4`, 3 hours 9 minutes); it fails when a check
  fails.
- Review row P9: the complex multiplier's unit bench changes the correction
  at every offset around the FIR output (`make unit-test`).
- `make handoff` writes and reads back every view (on `signoff-clean-4`);
  it refuses a sign-off run that does not say PASS, so it does not run on
  `signoff-clean-5`.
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
  the clock trees (`tests/flow/checks_fail.sh`), the supply taps at the
  floorplan (`tests/flow/supply_taps_fail.sh`), scan flush
  (`tests/scan/break_chain.sh`), flat timing
  (`tests/flow/flat_sta_fail.sh`) and the complex multiplier's unit bench
  (`tests/unit/cmul_fail.sh`).

Open, each with its reason:

- Partition DRC, NW.b1 (64 markers, `signoff/pending`): the floorplan puts
  `u_fir_hist` 13 um below the north edge, 1.66 um under the first row
  above it. The outline of this RTL is one row taller, so that row is
  flipped and its NWell faces the SRAM. The floorplan must keep 1.8 um
  between the SRAM and that row's NWell, or leave the row empty over the
  SRAM.
- Partition slew (`signoff/pending`): `u_mixer/_13908_` (`sg13g2_xor2_1`)
  drives a flop 374 um away, 2.80 ns at the slow corner against 2.51 ns.
  The ECO rounds repair slew on estimated wires only; they need a repair
  of the routed slew, as they have for weak drivers on setup paths.
- Die-area windows (`signoff/pending`): the partition's outline
  (1,707,838 um2) and the top's (8,323,899 um2) lie under the locked
  windows (1,804,000 to 1,873,000 and 8,745,000 to 9,076,000 um2). The
  partition's floorplan sizes the core at 52% of the synthesised area and
  the final database reads 56.11% by the locked definition; the outline
  must be sized on the final area.
- The partition's clock tree misses both bounds on this placement: 1.495
  to 1.828 ns and 0.334 ns of skew at the slow corner over its 4,390 flop
  and SRAM clock pins (bounds 1.8 and 0.25 ns, `make
  check-chan-physical`), against 1.390 to 1.599 ns and 0.209 ns in
  `signoff-clean-3`. Sign-off's `clock_skew_ns`, which counts the 12
  lockup latches too, reads 0.418 ns (`signoff/pending`,
  `chan_clock_tree`). The clock balance round found no buffer size that
  narrows the spread, so the tree stage must balance its trunk for this
  placement, and the lockup latch alone on its leaf must join a flop leaf
  before routing (`runs/signoff-clean-3.rst`).
- `record` at the partition (the top's run had not reached it):
  `runs/signoff.csv` keeps the figures of `signoff-clean-3`, the last
  signed-off build, and this build's are not recorded.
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
  16,000; `LO_W` = 12 is the
  setting nearest 16,000 (`runs/chan-size.rst`).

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
| `make check-chan-physical`, `make check-top-physical` | utilisation, spare coverage, decap in gaps, floorplan widths and the clock trees at both corners; at the top also the supply taps' currents (`make check-top-taps`) |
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
- KLayout 0.30 with its Python module (`$PYTHON_EXE`), for the GDS stream, fill, the kit's density and antenna decks and TM2.bR.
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
