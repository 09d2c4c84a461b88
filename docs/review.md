# Review table

Each design-review finding, its fix as built, and the run that shows it.
The findings and their failing cases are summarised in `doc/design_review.rst`
(R1..R10 from the first review, S1 and S2 from the second review of the plan).
"Run" names a bench run (`signoff run ... --only bench`, run name as signoff prints it) or a flow run, with the commit it ran on.

| id | fix as built | run | result |
|---|---|---|---|
| R1 | `ptc_beam_buffer`: two-entry buffer; `beam_tvalid`/`beam_tdata` registers; advance on `beam_tvalid & beam_tready` with `beam_tready` from the pin; drop counted in `FRAME_DROPS` | `ptc_top_tb` `test=stream` | pass: `test=stream` on dac4e43 (`build/signoff/function_top`); FRAME_DROPS equals the frames not received |
| R2 | `ptc_bridge` holds `s_axi_bvalid` until the partition's acknowledge; `ptc_chan_regs` decides every refusal | `ptc_top_tb` `test=config`; `ptc_chan_tb` `test=config` | pass: `ptc_top_tb` `test=config` and `ptc_chan_tb` `test=config` on dac4e43 |
| R3 | upstream beats carry type, channel and beat index (`ptc_pkg`); `ptc_pilot_collect` assembles each channel's pair by `seq` | `ptc_chan_tb` `test=links`; `ptc_top_tb` `test=links` | pass: `ptc_chan_tb` `test=links` and `ptc_top_tb` `test=links` on dac4e43 |
| R4 | `ptc_corr` serves four channels in one round of at most 72 cycles; one link register a partition a direction | `ptc_top_tb` `test=workload`, `test=latency` | pass: FIGURE correction_latency_cycles 148 (`test=workload`, L = 16) and at most 148 over all runs, on dac4e43; goal 190 |
| R5 | 8 KB channel windows decoded in `ptc_top_regs`; map in `doc/interface.rst` | `ptc_top_tb` `test=config` | pass: `ptc_top_tb` `test=config` on dac4e43 |
| R6 | `ptc_averager` loads the first dump after a restart; `ptc_corr` saturates C and keeps C below `THRESHOLD` or at D = 0 | `ptc_chan_tb` `test=pilots`; `ptc_top_tb` `test=pilots` | pass: `ptc_chan_tb` `test=pilots` and `ptc_top_tb` `test=pilots` on dac4e43 |
| R7 | `ptc_lo_seq`: one restart, taken at the LO wrap, clears the dump count, frame and update numbers, loads the averager and empties the history | `ptc_chan_tb` `test=restart`; `ptc_top_tb` `test=restart` | pass: `test=restart` at both levels on dac4e43 |
| R8 | edge SRAMs 13 um inside the outline in both floorplan scripts; spare groups after global placement, added where a core point lies farthest from one (`flow/common/spares.tcl`, `flow/ptc_top/3_1c_spares.tcl`) | `flow/checks/spare_coverage.tcl` | pass at the partition: 90 groups, 2.57% of cell area, farthest core point 130.2 um from a spare cell (run chan-route-5, `make check-chan-physical`); pass at the top: 134 groups, 5.88% of the top's cell area, farthest core point outside the partitions 132.19 um (run top-route-17, `make check-top-physical`) |
| R9 | partition supply pins on TopMetal1 at the north end only (`flow/ptc_chan/2_3_pdn.tcl`) | `signoff` `ir` at both levels | pass at the partition: 0.509% (VDD) and 0.456% (VSS) at the workload against 0.8%, 0.64% at 1.25 x (`chan-signoff`, commit 0644d20); top: 0.741% (VDD) and 0.731% (VSS) against 0.8%, sum with the partition's at 1.25 x 1.56% against 2.0% (`top-signoff-2`, run top-route-17, commit d50c899) |
| R10 | SRAMs flush with the partition's west edge; halos 40/20 um; floorplan scripts print widths and fail when a macro does not fit | `flow/ptc_chan/2_1_floorplan.tcl`, `flow/ptc_top/2_1_floorplan.tcl` | pass: both floorplan scripts print widths and aspect and fail when a macro with its halo does not fit; partition 1,376.16 x 1,239.84 um, top region 824.64 um, channels 19.68 um, die aspect 5.03 (runs chan-place-3, top-place-2); first full pass: partition outline unchanged; top region 974.88 um (logs, halos and a 150 um lane), north strip 37.80 um, die 6,577.92 x 1,296.54 um, aspect 5.07 (`flow/ptc_top/2_1_floorplan.tcl`); the lane holds cells in its northern 45.36 um for the beam port buffers (run top-route-17) |
| S1 | LO counter never cleared after reset; a restart takes effect at its wrap (`ptc_lo_seq`) | `ptc_chan_tb` `test=restart`; model test `test_pilot_phases_same_after_every_restart` | pass: `test=restart` at both levels and the model test on dac4e43 |
| S2 | `ptc_log`: a read of word 0 copies words 1 to 3 of the record into a holding register | `ptc_top_tb` `test=log` | pass: `ptc_top_tb` `test=log` on dac4e43 |
