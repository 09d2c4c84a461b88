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

![The top as built in signoff-clean-2: the region with the two logs west, the four partitions (abstracts, black), the supply bus and stubs at the north edge](doc/img/ptc_top_final.png)

Both levels are signed off. `make signoff` of the build `signoff-clean-2`,
one invocation in a fresh clone at commit `5fbda69` with an empty build
folder, rebuilt the partition and the top from synthesis to their final GDS
in 4 hours 10 minutes and gave
SIGNOFF PASS for `ptc_chan` (`chan-signoff-5`, 30 checks) and for `ptc_top`
(`top-signoff-4`, 31 checks), and every project script passed (`make signoff: PASS`).
`signoff run --release` passes at both levels (`release-chan-2`,
`release-top-2`), and release 1.0 is `runs/release-1.0.rst`. The partition's
clock-tree targets of 1.8 ns insertion and 0.25 ns skew are still missed
in the build; they are listed below and in `signoff/pending`. The
partition's final layout is `doc/img/ptc_chan_final.png`, the top's
congestion map at placement `doc/img/ptc_top_congestion.png`, and
`doc/reports/` holds excerpts of this build's reports: both sign-off runs,
the 10 worst paths of each level in each mode and corner, the project's
checks, the global routes' usage and flat timing.

## Targets and results

All figures are on the RTL frozen at `dac4e43` and come from one build,
`signoff-clean-2`: one `make signoff` in a fresh clone at commit `5fbda69`
with an empty build folder, not restarted. Later commits change only
documents, the unit bench, the excerpt script and the trial tree stage
under `flow/ptc_chan/trial/`, none of which `make signoff` reads. Both levels'
final databases and the partition's views equal, byte for byte, those of
the earlier build `signoff-clean-1` (`runs/signoff-clean-1.rst`), so the
flow repeats exactly at its pinned thread counts. The run's sign-off runs are `chan-signoff-5` (`signoff
run signoff/ptc_chan.toml -j 6`) and `top-signoff-4` (`signoff run
signoff/ptc_top.toml -j 12`); `release-chan-2` and `release-top-2` are the same
runs with `--release`. The project's own checks are the scripts and `make
check-*` targets that `make signoff` runs on the same databases
(`runs/signoff-clean-2.rst`). `runs/runs.csv` lists the flow runs and
`runs/signoff.csv` holds the last recorded sign-off figures.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1.0 sample a channel a cycle | 1.0 at both levels | `chan-signoff-5`, `top-signoff-4` (bench) |
| pilot dump to correction in use | at most 190 cycles | 148 cycles at `test=workload` | `top-signoff-4` (bench) |
| coverage | 90% lines and branches | `ptc_chan` 100% / 100%, `ptc_top` 100% / 99.0% | `function_chan`, `function_top`; coverage passes in `chan-signoff-5`, `top-signoff-4` |
| mutants | 85% of 30, 70% of 20 in control | `ptc_chan` 96.7%, 100%; `ptc_top` 96.7%, 95% (survivors unreachable within the specification, review rows M1 to M3) | `chan-signoff-5`, `top-signoff-4` |
| size | ceiling 1.5 x the planned cells | 39,951 logic cells a partition, 20,747 at the top, 180,551 in all | `chan-signoff-5`, `top-signoff-4` (size) |
| timing, 8.505 ns | setup and hold >= 0 in both modes at every corner | `ptc_chan` setup +0.186 ns, hold +0.016 ns; `ptc_top` setup +0.126 ns, hold +0.094 ns | `chan-signoff-5`, `top-signoff-4` |
| flat timing | both levels' netlists and parasitics | pass at both corners in both modes: worst setup +0.040 ns (slow, across a partition edge), worst hold +0.016 ns (fast, inside a partition), +0.149 ns across a partition edge | `make flat-sta` in `signoff-clean-2` |
| partition clock tree | insertion <= 1.8 ns, skew <= 0.25 ns at slow, tree cells halved | insertion 2.335 ns, skew 0.441 ns (missed); tree cells 42,958 against 89,082 um2 | `chan-signoff-5`, `runs/chan-route-7.rst` |
| clock arrival windows | port registers within 500 ps of the mean; clock-pin slew <= 150 ps (typ) | port skew 0.238 / 0.120 ns, clock slew 120.1 / 59.7 ps (partition / top) | `chan-signoff-5`, `top-signoff-4` |
| top clock groups | group means within 0.15 ns at slow | 0.116 ns, `aclk` 4.209 ns to `u_chan1` 4.094 ns; the top's `clk` flops within 0.236 ns | `make check-top-physical` (clock tree) |
| power at the workload | reported | `ptc_chan` 42.0 mW, of which the clock network 12.57 mW; `ptc_top` 206.8 mW with the four partitions at their own run's figure | `chan-signoff-5`, `top-signoff-4` |
| IR drop | 0.8% a level at the workload, 2.0% in sum at 1.25 x | `ptc_chan` 0.443%, `ptc_top` 0.687% (1.03% on the earlier grid, `top20_check`); sums at 1.25 x 1.19% (VDD) and 1.36% (VSS) | `chan-signoff-5`, `top-signoff-4` |
| supply taps | current of each tap at the workload | 31.1 to 35.4 mA (VDD) and 16.5 to 49.8 mA (VSS) of 172.3 mA a rail, adding up to the rail current | `make check-top-physical` (taps) |
| partition outline | die-area goal 1,943,000 um2 | 1,376.16 x 1,239.84 um, 1,706,218 um2 | `chan-signoff-5` (goals) |
| top outline | die-area goal 8,324,000 um2, channels <= 20 um, 5:1 | 6,515.04 x 1,277.64 um, 8,323,876 um2, channels 19.68 um, aspect 5.10 | `top-signoff-4` (goals), `make check-top-physical` |
| utilisation | 52% (partition), 54% (top) | 57.95% (partition) and 56.22% (top) by the locked definition: both denser than the target, each die within its goal | `make check-chan-physical`, `make check-top-physical` |
| congestion | no overflow | 0 overflows at global route at both levels | `signoff-clean-2` |
| antenna | zero violations, the kit's deck clean | sign-off `antenna` passes at both levels with antenna data on all 274 partition pins; the kit's deck as shipped marks nothing on either final GDS (0 polygons; the top with the partitions merged in) | `chan-signoff-5`, `top-signoff-4`, `make check-*-antenna` |
| DRC, LVS, density | clean | clean at both levels (drc with the density deck, lvs) | `chan-signoff-5`, `top-signoff-4` |
| TM2.bR | 5 um between wide TopMetal2 lines | pass at both levels | `make check-*-tm2` |
| four-state reset | no control output unknown after reset | `ptc_chan` 14 and `ptc_top` 31 control outputs known after reset | `make check-*-xprop` |
| scan | at most 2,000 flops a chain | `ptc_chan` 12 chains of 365 or 366 flops; `ptc_top` 14 chains, 1,638 or 1,642 flops through the partitions and 100 on `aclk`; flush passes on both final netlists | `tests/scan/flush.sh` |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels (30 and 31 checks), and with `--release` | `chan-signoff-5`, `top-signoff-4`, `release-chan-2`, `release-top-2` |

## Status

Closed:

- Specification (`doc/ptc.rst`) with the top's floorplan, power grid, beam
  port buffers, the partition's clock-tree plan and its clock balance round
  as built; interface (`doc/interface.rst`); integration notes
  (`doc/integration.rst`) with this build's figures; one review table
  (`doc/design_review.rst`) with F1 to F11 and P1 to P11 and their latest
  results.
- RTL frozen at `dac4e43`; no test of this build called for an RTL change.
- Benches, coverage and mutants above the bars at both levels, in the
  sign-off runs and in `function_chan` and `function_top`. The three
  surviving mutants can't be reached within the specification's limits
  (rows M1 to M3 of the review table).
- The partition (`chan-route-7` in `signoff-clean-2`): a clock tree to a
  plan, a buffer at every input pin, three ECO rounds and a clock balance
  round that route only the nets they change, antenna data on all 274 pins
  of its abstract, SIGNOFF PASS with 30 checks, and every own check passing.
- The top at its die-area goal (8,323,876 um2, no routing lane, 18.90 um
  strips, 19.68 um channels), supply taps that the chip reaches from the
  north edge on TopMetal2, beam port buffers beside their drivers, antenna
  repair at global route and after routing, two ECO rounds that balance the
  clock groups and the gates' chains on the routed parasitics, SIGNOFF PASS
  with 31 checks.
- `make signoff` in one invocation from an empty build folder, 4 hours 10 minutes,
  with the partition's scripts beside the top's flow and sign-off
  (`runs/signoff-clean-2.rst`).
- Review row P9: the complex multiplier's unit bench changes the correction
  at every offset around the FIR output (`make unit-test`).
- `make handoff` on this build (each view read back with OpenSTA, OpenROAD and KLayout).
- The project's own checks, each seen to fail on a bad input: four-state
  reset check (`tests/xprop/xprop_fail.sh`), TM2.bR
  (`tests/flow/tm2_spacing_fail.sh`), the kit's antenna deck
  (`tests/flow/antenna_deck_fail.sh`), the abstract's antenna data
  (`tests/flow/lef_antenna.sh`), the hand-off read-back
  (`tests/flow/handoff_fail.sh`), the supply taps' currents
  (`tests/flow/tap_currents_fail.sh`), utilisation, spare coverage, decap in
  gaps, floorplan widths and the clock trees (`tests/flow/checks_fail.sh`),
  the supply taps at the floorplan (`tests/flow/supply_taps_fail.sh`), scan
  flush (`tests/scan/break_chain.sh`), flat timing
  (`tests/flow/flat_sta_fail.sh`) and the complex multiplier's unit bench
  (`tests/unit/cmul_fail.sh`).

Open, each with its reason:

- The partition's clock-tree targets are missed: insertion
  2.335 ns and skew 0.441 ns at the slow corner (sign-off)
  against 1.8 and 0.25 ns. About 0.85 ns of the mean is the tree builder's
  eight-buffer delay chain at the head of the ungated tree, which balances
  it against the gated branches, and the kit's only test-enable clock gate
  (`sg13g2_slgcp_1`) adds its own delay (`runs/chan-route-7.rst`). The
  tree's cell area and its clock power fell by 52% and 33%, and the
  project's clock check passes against its 0.5 ns bound. A tree built by
  levels (`flow/ptc_chan/trial/`, `runs/chan-trunk-trial.rst`) meets all
  three targets on its routed, extracted database after a round that
  resizes four tree buffers: insertion 1.390 to 1.599 ns, skew 0.209 ns,
  19,327 um2 of tree cells, and after the build's first ECO round on it
  setup +0.210 ns and hold +0.051 ns at the flow's scaling. It is not in
  the build yet: it needs the remaining ECO rounds, a sign-off run at the
  partition, the top rebuilt on the partition's new views and a new `make
  signoff` (about 4.5 hours).
- The top's hold repair at global route keeps its extra uncertainty (0.20 ns
  at the partitions' and SRAMs' clock pins, 0.30 ns from `clk` to `aclk`),
  since the differences between the clock groups' estimates there are wrong
  by up to 0.26 ns against the routed extraction. The ECO rounds repair hold on the
  routed parasitics without it.
- The partition is denser than its target: 57.95% by the locked definition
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
taps' currents, TopMetal2 spacing, the kit's antenna deck), and fails when
any of them fails (`flow/signoff.sh`, stage times in
`build/signoff_run/times.txt`). The top's sign-off waits only for the
partition's; the partition's scripts run beside it.

    make handoff

writes the chip integrator's views of both levels into `build/handoff/`
(GDS, the netlist that LVS compared, LEF with antenna data, Liberty at three
corners, SPEF, SDC by mode, and a manifest) and reads each back. It refuses
to run unless both levels' final databases are the ones sign-off passed.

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
