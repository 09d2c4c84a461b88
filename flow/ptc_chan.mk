# Channel partition: synthesis by ORFS, then the stages in flow/ptc_chan/, each
# in its own openroad session that reads the previous database and writes its own.

CHAN_BUILD ?= build/ptc_chan
CHAN_FLOW = flow/ptc_chan
CHAN_CPUS ?= 2-11
CHAN_THREADS = 10
CHAN_VARIANT ?= base
CHAN_RUN = taskset -c $(CHAN_CPUS)
CHAN_RESULTS = $(CHAN_BUILD)/results/ihp-sg13g2/ptc_chan/$(CHAN_VARIANT)
CHAN_SYNTH_ODB = $(CHAN_RESULTS)/1_synth.odb
CHAN_COMMON = flow/common/stage.tcl $(CHAN_FLOW)/func.sdc
CHAN_RTL = $(wildcard rtl/ptc_pkg.sv rtl/ptc_sram.sv rtl/ptc_clock_gate.sv rtl/ptc_chan*.sv \
  rtl/ptc_lo_seq.sv rtl/ptc_mixer.sv rtl/ptc_integrator.sv rtl/ptc_fir.sv rtl/ptc_cmul.sv \
  rtl/ptc_averager.sv rtl/ptc_link_dn.sv rtl/ptc_link_up.sv)

# Scan chains are stitched after global placement once the stitch stage exists.
CHAN_STITCH = $(wildcard $(CHAN_FLOW)/3_1b_scan_stitch.tcl)
CHAN_PLACED = $(CHAN_BUILD)/$(if $(CHAN_STITCH),3_1b_scan_stitch,3_1_global_place).odb

CHAN_ORFS = $(CHAN_RUN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(CHAN_FLOW)/config.mk \
  WORK_HOME=$(abspath $(CHAN_BUILD)) FLOW_VARIANT=$(CHAN_VARIANT) NUM_CORES=$(CHAN_THREADS)
CHAN_OPENROAD = CHAN_BUILD=$(CHAN_BUILD) CHAN_SYNTH_ODB=$(CHAN_SYNTH_ODB) CHAN_THREADS=$(CHAN_THREADS) \
  $(CHAN_RUN) openroad -no_init -threads $(CHAN_THREADS)
chan_openroad = mkdir -p $(CHAN_BUILD)/logs && $(CHAN_OPENROAD) -exit -log $(CHAN_BUILD)/logs/$(1).log $(CHAN_FLOW)/$(1).tcl

# STAMPS
# A stage reruns when the content of its inputs changes, not their dates: its
# stamp holds their sha256 sums and is rewritten only when they differ.
chan_stamp = @mkdir -p $(@D); sha256sum $(filter-out chan-force,$^) | cmp -s - $@ || sha256sum $(filter-out chan-force,$^) > $@

# STAGE: name, input database, other inputs
define chan_stage
$(CHAN_BUILD)/stamps/$(1).sha: $(2) $(CHAN_FLOW)/$(1).tcl $(CHAN_COMMON) $(3) chan-force
	$$(chan_stamp)
$(CHAN_BUILD)/$(1).odb: $(CHAN_BUILD)/stamps/$(1).sha
	$$(call chan_openroad,$(1))
endef

.PHONY: chan-force chan-synth chan-floorplan chan-place chan-report chan-ci chan-early
.DELETE_ON_ERROR:
chan-force:

chan-synth: $(CHAN_SYNTH_ODB)
chan-floorplan: $(CHAN_BUILD)/2_3_pdn.odb
chan-place: $(CHAN_BUILD)/3_3_detail_place.odb
chan-report: $(CHAN_BUILD)/reports/3_4_report.done

# SYNTHESIS
# ORFS does not track the configuration, so any change starts synthesis afresh.
$(CHAN_BUILD)/stamps/1_synth.sha: $(CHAN_RTL) $(CHAN_FLOW)/config.mk $(CHAN_FLOW)/func.sdc chan-force
	$(chan_stamp)
$(CHAN_SYNTH_ODB): $(CHAN_BUILD)/stamps/1_synth.sha
	$(CHAN_ORFS) clean_synth
	$(CHAN_ORFS) synth

# FLOORPLAN AND PLACEMENT
$(eval $(call chan_stage,2_1_floorplan,$(CHAN_SYNTH_ODB),flow/common/well_space.tcl flow/common/nwell_extents.py \
  signoff/ptc_chan.limits.toml))
$(eval $(call chan_stage,2_2_scan_replace,$(CHAN_BUILD)/2_1_floorplan.odb))
$(eval $(call chan_stage,2_3_pdn,$(CHAN_BUILD)/2_2_scan_replace.odb))
$(eval $(call chan_stage,3_1_global_place,$(CHAN_BUILD)/2_3_pdn.odb))
$(eval $(call chan_stage,3_1b_scan_stitch,$(CHAN_BUILD)/3_1_global_place.odb,flow/common/scan_stitch.tcl))
$(eval $(call chan_stage,3_1c_spares,$(CHAN_BUILD)/3_1b_scan_stitch.odb,flow/common/spares.tcl))
$(eval $(call chan_stage,3_2_resize,$(CHAN_BUILD)/3_1c_spares.odb))
$(eval $(call chan_stage,3_3_detail_place,$(CHAN_BUILD)/3_2_resize.odb))

# REPORTS
# The func run draws the pictures in an offscreen window.
$(CHAN_BUILD)/stamps/3_4_report.sha: $(CHAN_BUILD)/3_3_detail_place.odb $(CHAN_FLOW)/3_4_report.tcl \
    $(CHAN_COMMON) $(CHAN_FLOW)/shift.sdc chan-force
	$(chan_stamp)
$(CHAN_BUILD)/reports/3_4_report.done: $(CHAN_BUILD)/stamps/3_4_report.sha
	mkdir -p $(CHAN_BUILD)/logs
	CHAN_MODE=func QT_QPA_PLATFORM=offscreen $(CHAN_OPENROAD) -gui -log $(CHAN_BUILD)/logs/3_4_report_func.log \
	  $(CHAN_FLOW)/3_4_report.tcl
	CHAN_MODE=shift $(CHAN_OPENROAD) -exit -log $(CHAN_BUILD)/logs/3_4_report_shift.log $(CHAN_FLOW)/3_4_report.tcl
	touch $@

# VIEWS FOR THE TOP
# From the final database: flow/ptc_chan_final.mk.

# CI
# Synthesis to global placement (and the chains), then the constraints, macros,
# supplies and the floorplan and scan targets on that database.
chan-ci: $(CHAN_PLACED)
	$(if $(CHAN_STITCH),,@echo "note: no $(CHAN_FLOW)/3_1b_scan_stitch.tcl, so the chains are not stitched")
	for mode in func shift; do \
	  CHAN_MODE=$$mode CHAN_DB=$(CHAN_PLACED) $(CHAN_OPENROAD) -exit -log $(CHAN_BUILD)/logs/check_ci_$$mode.log \
	    $(CHAN_FLOW)/check_ci.tcl || exit 1; \
	done
	CHAN_DB=$(CHAN_PLACED) $(CHAN_OPENROAD) -exit -log $(CHAN_BUILD)/logs/check_targets.log $(CHAN_FLOW)/check_targets.tcl

chan-early: $(CHAN_PLACED)
	$(CHAN_RUN) signoff run signoff/ptc_chan.toml --early $(CHAN_PLACED) --out build/signoff/early_chan
