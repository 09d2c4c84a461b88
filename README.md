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

![The top as built in signoff-clean-3: the region with the two logs west, the four partitions (abstracts, black), the supply bus and stubs at the north edge](doc/img/ptc_top_final.png)

Both levels are signed off. `make signoff` of the build `signoff-clean-4`,
one invocation in a fresh clone at commit `3c917af` with an empty build
folder, rebuilt the partition and the top from synthesis to their final GDS
in 3 hours 9 minutes and passed whole: SIGNOFF PASS for `ptc_chan`
(`chan-signoff-8`, 30 checks) and for `ptc_top` (`top-signoff-7`, 31
checks), and every project script passed (`make signoff: PASS`,
`runs/signoff-clean-4.rst`).
Its final databases equal, byte for byte, those of `signoff-clean-3`
(`runs/signoff-clean-3.rst`), the first build with the new partition tree,
at `afd53dd`, and its GDS match them shape for shape, so the figures below,
taken from `signoff-clean-3`, are this build's too. In `signoff-clean-3`
`make signoff` had failed only on sign-off's `record` at both levels and
`levels` at the top, since `runs/signoff.csv` still held the previous
tree's figures (power 42.0 against 35.1 mW at the partition); commit
`3c917af` renewed them from `signoff run --record` on its databases
(`chan-signoff-7`, `top-signoff-6`). `signoff run --release` passes at both
levels on the same databases (`release-chan-3` and `release-top-3`, 30 and
31 checks); release 1.1 is `runs/release-1.1.rst`.

The partition's clock tree is now built by levels and meets the
specification's targets over its flop and SRAM clock pins: 1.390 to
1.599 ns and 0.209 ns of skew at the slow corner on sign-off's parasitics,
with 19,327 um2 of tree cells against 89,082 um2 for the tree builder's
first tree. Sign-off's own skew figure reads 0.377 ns because it also
counts the scan chains' lockup latches; that stays open (below). The
partition's final layout is `doc/img/ptc_chan_final.png`, the top's
congestion map from a trial global route of its placed database
`doc/img/ptc_top_congestion.png` (no overflow on any layer), and
`doc/reports/` holds excerpts of this build's reports: the sign-off runs
inside `make signoff`, the record and release runs, the 10 worst paths of
each level in each mode and corner, the project's checks, the global
routes' usage and flat timing.

## Targets and results

All figures are on the RTL frozen at `dac4e43` and come from one build,
`signoff-clean-3`: one `make signoff` in a fresh clone at commit `afd53dd`
with an empty build folder, not restarted (`runs/signoff-clean-3.rst`).
`signoff-clean-4` at `3c917af` rebuilt the same databases byte for byte and
passed `make signoff` whole (`runs/signoff-clean-4.rst`).
Later commits change documents, the recorded figures (`runs/signoff.csv`),
the hand-off's verdict check and its fail demonstration; `make signoff`
reads only the recorded figures among them. The sign-off runs inside
`make signoff` are `chan-signoff-6` (`signoff run signoff/ptc_chan.toml -j
6`) and `top-signoff-5` (`signoff run signoff/ptc_top.toml -j 12`); on the
same databases `chan-signoff-7` and `top-signoff-6` are the runs with
`--record`, and `release-chan-3` and `release-top-3` those with
`--release`. The project's own checks are the scripts and `make check-*`
targets that `make signoff` runs on the same databases. `runs/runs.csv`
lists the flow runs and `runs/signoff.csv` holds the recorded sign-off
figures.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1.0 sample a channel a cycle | 1.0 at both levels | `chan-signoff-6`, `top-signoff-5` (bench) |
| pilot dump to correction in use | at most 190 cycles | 148 cycles at `test=workload` | `top-signoff-5` (bench) |
| coverage | 90% lines and branches | `ptc_chan` 100% / 100%, `ptc_top` 100% / 99.0% | `function_chan`, `function_top`; coverage passes in `chan-signoff-6`, `top-signoff-5` |
| mutants | 85% of 30, 70% of 20 in control | `ptc_chan` 96.7%, 100%; `ptc_top` 96.7%, 95% (survivors unreachable within the specification, review rows M1 to M3) | `chan-signoff-6`, `top-signoff-5` |
| size | ceiling 1.5 x the planned cells | 39,951 logic cells a partition, 20,747 at the top, 180,551 in all | `chan-signoff-6`, `top-signoff-5` (size) |
| timing, 8.505 ns | setup and hold >= 0 in both modes at every corner | `ptc_chan` setup +0.210 ns, hold +0.064 ns; `ptc_top` setup +0.304 ns, hold +0.068 ns | `chan-signoff-6`, `top-signoff-5` |
| flat timing | both levels' netlists and parasitics | pass at both corners in both modes: worst setup +0.163 ns (slow, across a partition edge), worst hold +0.068 ns (fast), +0.228 ns across a partition edge | `make flat-sta` in `signoff-clean-3` |
| partition clock tree | insertion <= 1.8 ns, skew <= 0.25 ns at slow, tree cells halved | over the 4,390 flop and SRAM clock pins 1.390 to 1.599 ns, skew 0.209 ns (slow), 0.127 ns (fast); tree cells 19,327 against 89,082 um2; sign-off's `clock_skew_ns`, which counts the 12 lockup latches too, 0.377 ns (open) | `make check-chan-physical` (clock tree) on `chan-signoff-6`'s parasitics |
| clock arrival windows | port registers within 500 ps of the mean; clock-pin slew <= 150 ps (typ) | port skew 0.085 / 0.091 ns, clock slew 104.4 / 63.6 ps (partition / top) | `chan-signoff-6`, `top-signoff-5` |
| top clock groups | group means within 0.15 ns at slow | 0.081 ns, `u_chan3` 3.740 ns to `u_chan1` 3.821 ns; the top's `clk` flops within 0.263 ns | `make check-top-physical` (clock tree) |
| power at the workload | reported | `ptc_chan` 35.1 mW, of which the clock network 5.74 mW (42.0 and 12.57 mW with the previous tree); `ptc_top` 178.7 mW with the four partitions at their own run's figure | `chan-signoff-6`, `top-signoff-5` |
| IR drop | 0.8% a level at the workload, 2.0% in sum at 1.25 x | `ptc_chan` 0.411% (VDD), 0.356% (VSS); `ptc_top` 0.509% (VDD), 0.679% (VSS); sums at 1.25 x 1.15% (VDD) and 1.29% (VSS) | `chan-signoff-6`, `top-signoff-5` |
| supply taps | current of each tap at the workload | 29.5 to 30.8 mA (VDD) and 13.8 to 46.3 mA (VSS) of 148.9 mA a rail, adding up to the rail current | `make check-top-physical` (taps) |
| partition outline | die-area goal 1,943,000 um2 | 1,376.16 x 1,239.84 um, 1,706,218 um2 | `chan-signoff-6` (goals) |
| top outline | die-area goal 8,324,000 um2, channels <= 20 um, 5:1 | 6,515.04 x 1,277.64 um, 8,323,876 um2, channels 19.68 um, aspect 5.10 | `top-signoff-5` (goals), `make check-top-physical` |
| utilisation | 52% (partition), 54% (top) | 56.03% (partition) and 56.08% (top) by the locked definition: both denser than the target, each die within its goal | `make check-chan-physical`, `make check-top-physical` |
| congestion | no overflow | 0 overflows at global route at both levels | `signoff-clean-3` (`doc/reports/congestion.txt`) |
| antenna | zero violations, the kit's deck clean | sign-off `antenna` passes at both levels with antenna data on all 274 partition pins; the kit's deck as shipped marks nothing on either final GDS (0 polygons; the top with the partitions merged in) | `chan-signoff-6`, `top-signoff-5`, `make check-*-antenna` |
| DRC, LVS, density | clean | clean at both levels (drc with the density deck, lvs) | `chan-signoff-6`, `top-signoff-5` |
| TM2.bR | 5 um between wide TopMetal2 lines | pass at both levels | `make check-*-tm2` |
| four-state reset | no control output unknown after reset | `ptc_chan` 14 and `ptc_top` 31 control outputs known after reset | `make check-*-xprop` |
| scan | at most 2,000 flops a chain | `ptc_chan` 12 chains of 365 or 366 flops; `ptc_top` 14 chains, 1,638 or 1,642 flops through the partitions and 100 on `aclk`; flush passes on both final netlists | `tests/scan/flush.sh` |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels inside `make signoff` (30 and 31 checks), and with `--release`; in `signoff-clean-3`, before the record was renewed, FAIL on `record` (both levels) and `levels` (top) only | `chan-signoff-8`, `top-signoff-7` (`signoff-clean-4`); `release-chan-3`, `release-top-3`; `chan-signoff-6`, `top-signoff-5` |

## Status

Closed:

- Specification (`doc/ptc.rst`) with the top's floorplan, power grid, beam
  port buffers, the partition's clock tree built by levels and its clock
  balance round as built; interface (`doc/interface.rst`); integration
  notes (`doc/integration.rst`) with this build's figures; one review table
  (`doc/design_review.rst`) with F1 to F11 and P1 to P11 and their latest
  results.
- RTL frozen at `dac4e43`; no test of this build called for an RTL change.
- Benches, coverage and mutants above the bars at both levels, in the
  sign-off runs and in `function_chan` and `function_top`. The three
  surviving mutants can't be reached within the specification's limits
  (rows M1 to M3 of the review table).
- The partition (`signoff-clean-3`): a clock tree built by levels to the
  specification's plan, with no tree builder, then resized on the routed
  parasitics by the clock balance round (`runs/chan-trunk-trial.rst`); the
  tree's insertion and skew targets met over its flop and SRAM clock pins,
  tree cells and clock power at 22% and 31% of the first tree's; a buffer
  at every input pin, three ECO rounds that route only the nets they
  change, antenna data on all 274 pins of its abstract, SIGNOFF PASS with
  the renewed record, and every own check passing, the clock check now
  bounded by the targets.
- The top at its die-area goal (8,323,876 um2, no routing lane, 18.90 um
  strips, 19.68 um channels), supply taps that the chip reaches from the
  north edge on TopMetal2, beam port buffers beside their drivers, antenna
  repair at global route and after routing, two ECO rounds that balance the
  clock groups and the gates' chains on the routed parasitics (0.081 ns
  between the group means), SIGNOFF PASS with the renewed record.
- `make signoff` in one invocation from an empty build folder, passing
  whole in `signoff-clean-4` (3 hours 9 minutes) with the partition's
  scripts beside the top's flow and sign-off (`runs/signoff-clean-4.rst`);
  it fails when a check fails, as it did in `signoff-clean-3` on the stale
  record.
- Review row P9: the complex multiplier's unit bench changes the correction
  at every offset around the FIR output (`make unit-test`).
- `make handoff` on `signoff-clean-4` (67 s, each view read back) and on
  `signoff-clean-3` following its release runs (`make handoff
  HANDOFF_SIGNOFF=build/signoff-release`); it now refuses a sign-off run
  that does not say PASS.
- The project's own checks, each seen to fail on a bad input: four-state
  reset check (`tests/xprop/xprop_fail.sh`), TM2.bR
  (`tests/flow/tm2_spacing_fail.sh`), the kit's antenna deck
  (`tests/flow/antenna_deck_fail.sh`), the kit's DRC of the merged top,
  where fill meets the other level's metal and fill
  (`tests/flow/merged_drc_fail.sh`), the abstract's antenna data
  (`tests/flow/lef_antenna.sh`), the hand-off's inputs, verdict and read-back
  (`tests/flow/handoff_fail.sh`), the supply taps' currents
  (`tests/flow/tap_currents_fail.sh`), utilisation, spare coverage, decap in
  gaps, floorplan widths and the clock trees, with the new insertion bound
  (`tests/flow/checks_fail.sh`; the clock check also fails the previous
  build's tree, 0.463 ns and 2.665 ns, `runs/signoff-clean-3.rst`), the
  supply taps at the floorplan (`tests/flow/supply_taps_fail.sh`), scan
  flush (`tests/scan/break_chain.sh`), flat timing
  (`tests/flow/flat_sta_fail.sh`) and the complex multiplier's unit bench
  (`tests/unit/cmul_fail.sh`).

Open, each with its reason:

- Sign-off's `clock_skew_ns` at the partition reads 0.377 ns at the slow
  corner against the target of 0.25 ns (`signoff/pending`,
  `chan_clock_tree`). It counts the 12 lockup latches at the edge that
  opens them; the latch at the end of chain 1, alone on its leaf near its
  port, arrives at 1.146 ns, the others at 1.309 to 1.382 ns, against
  1.323 to 1.523 ns for the flops. The clock balance round counts
  edge-triggered pins only, and two trials showed that no buffer size
  brings that latch in and that moving it to a flop leaf belongs before
  routing (`chan-latch-trial`, `chan-latch-join`,
  `runs/signoff-clean-3.rst`).
- The top's hold repair at global route keeps its extra uncertainty (0.20 ns
  at the partitions' and SRAMs' clock pins, 0.30 ns from `clk` to `aclk`),
  since the differences between the clock groups' estimates there are wrong
  by up to 0.26 ns against the routed extraction (`signoff-clean-2`). The
  ECO rounds repair hold on the routed parasitics without it.
- The partition is denser than its target: 56.03% by the locked definition
  against 52%, within its die-area goal.
- Size: 39,951 logic cells a partition and 20,747 at the top
  against the first estimates of 16,000 and 12,500; `LO_W` = 12 is the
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
