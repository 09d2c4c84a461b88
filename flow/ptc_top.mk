# Top level: synthesis by ORFS, then the stages in flow/ptc_top/, each in its own
# openroad session that reads the previous database and writes its own.

TOP_BUILD := $(abspath build/ptc_top)
TOP_FLOW := $(abspath flow/ptc_top)
TOP_RESULTS := $(TOP_BUILD)/results
TOP_VIEWS := $(TOP_BUILD)/views
TOP_UNITS := $(TOP_BUILD)/units
TOP_CPUS ?= 8-11
TOP_THREADS ?= 4
TOP_RUN := taskset -c $(TOP_CPUS)
TOP_ENV := PROJECT_DIR=$(abspath .) TOP_BUILD=$(TOP_BUILD) VIEWS_DIR=$(TOP_VIEWS) TOP_THREADS=$(TOP_THREADS)
TOP_OPENROAD = $(TOP_ENV) $(TOP_RUN) openroad -no_init -threads $(TOP_THREADS) -exit
TOP_COMMON = flow/common/stage.tcl $(TOP_FLOW)/func.sdc
TOP_RTL = $(wildcard rtl/ptc_pkg.sv rtl/ptc_sram.sv rtl/ptc_clock_gate.sv rtl/ptc_reset_sync.sv \
  rtl/ptc_axi_slave.sv rtl/ptc_bridge.sv rtl/ptc_top_regs.sv rtl/ptc_pilot_collect.sv rtl/ptc_log.sv \
  rtl/ptc_beam_buffer.sv rtl/ptc_link_ep.sv rtl/ptc_top_*.sv rtl/ptc_corr*.sv rtl/ptc_top.sv)

# ORFS runs synthesis only, into a folder of its own.
top_orfs = $(TOP_RUN) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  NUM_CORES=$(TOP_THREADS) WORK_HOME=$(1) RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs \
  OBJECTS_DIR=$(1)/objects REPORTS_DIR=$(1)/reports

# A stage's log; on failure its last lines.
top_log = > $(TOP_BUILD)/logs/$(1).log 2>&1 || (tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1)
top_openroad = $(TOP_OPENROAD) $(TOP_FLOW)/$(1).tcl $(call top_log,$(1))

# STAMPS
# A stage reruns when the content of its inputs changes, not their dates: its
# stamp holds their sha256 sums and is rewritten only when they differ. The
# partition's files are summed as TOP_FOREIGN and are no prerequisites, so that
# this flow never starts the partition's.
top_stamp = @mkdir -p $(@D) $(TOP_BUILD)/logs; sha256sum $(filter-out top-force,$^) $(TOP_FOREIGN) | cmp -s - $@ \
  || sha256sum $(filter-out top-force,$^) $(TOP_FOREIGN) > $@

# STAGE: name, input database, other inputs
define top_stage
$(TOP_BUILD)/stamps/$(1).sha: $(2) $(TOP_FLOW)/$(1).tcl $(TOP_COMMON) $(3) top-force
	$$(top_stamp)
$(TOP_RESULTS)/$(1).odb: $(TOP_BUILD)/stamps/$(1).sha
	$$(call top_openroad,$(1))
endef

.PHONY: top-force top-views top-synth top-floorplan top-place top-report top-early
.DELETE_ON_ERROR:
top-force:

top-views: $(TOP_VIEWS)/ptc_chan.lef
top-synth: $(TOP_BUILD)/reports/1_4_cell_count.txt
top-floorplan: $(TOP_RESULTS)/2_3_pdn.odb
top-place: $(TOP_RESULTS)/3_3_detail_place.odb
top-report: $(TOP_BUILD)/reports/3_4_report.done

# PARTITION VIEWS
# The partition's own views once it has written them, copied so that a partition
# run in progress can't change them under a top run. Before that, the abstract of
# its newest floorplan database, with estimated timing. The copies keep the
# partition's dates, so they are touched to follow their stamp.
CHAN_VIEW_FILES = $(addprefix build/ptc_chan/views/,ptc_chan.lef ptc_chan_slow.lib ptc_chan_typ.lib ptc_chan_fast.lib)
CHAN_FLOORPLAN ?= $(firstword $(shell ls -t build/ptc_chan/2_3_pdn.odb build/ptc_chan/2_1_floorplan.odb 2>/dev/null))
CHAN_VIEW_SOURCE = $(if $(wildcard $(CHAN_VIEW_FILES)),$(CHAN_VIEW_FILES),$(CHAN_FLOORPLAN))
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/,ptc_chan.lef ptc_chan_slow.lib ptc_chan_typ.lib ptc_chan_fast.lib)

$(TOP_BUILD)/stamps/1_3_chan_views.sha: private TOP_FOREIGN = $(CHAN_VIEW_SOURCE)
$(TOP_BUILD)/stamps/1_3_chan_views.sha: $(TOP_FLOW)/1_3_chan_views.tcl top-force
	$(top_stamp)
$(TOP_VIEW_FILES) &: $(TOP_BUILD)/stamps/1_3_chan_views.sha
	$(if $(wildcard $(CHAN_VIEW_FILES)),CHAN_VIEWS=$(abspath build/ptc_chan/views),CHAN_ODB=$(abspath $(CHAN_FLOORPLAN))) \
	  $(call top_openroad,1_3_chan_views)
	touch $(TOP_VIEW_FILES)

# SYNTHESIS
# ORFS does not track the configuration, so any change starts synthesis afresh.
# The partition is a black box whose ports come from its Liberty view, so a new
# view starts it too. The second run keeps the hierarchy only to count the cells
# of each unit; the flow goes on from the flat netlist.
$(TOP_BUILD)/stamps/1_synth.sha: $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/func.sdc $(TOP_VIEWS)/ptc_chan_typ.lib \
    top-force
	$(top_stamp)
$(TOP_RESULTS)/1_synth.v $(TOP_UNITS)/results/1_2_yosys.v &: $(TOP_BUILD)/stamps/1_synth.sha
	$(call top_orfs,$(TOP_BUILD)) clean_synth synth $(call top_log,synth)
	$(call top_orfs,$(TOP_UNITS)) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 clean_synth synth \
	  $(call top_log,synth_units)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

$(TOP_BUILD)/stamps/1_4_cell_count.sha: $(TOP_RESULTS)/1_synth.v $(TOP_UNITS)/results/1_2_yosys.v \
    $(TOP_FLOW)/1_4_cell_count.tcl top-force
	$(top_stamp)
$(TOP_BUILD)/reports/1_4_cell_count.txt: $(TOP_BUILD)/stamps/1_4_cell_count.sha
	mkdir -p $(@D)
	COUNT_NETLIST=$(TOP_RESULTS)/1_synth.v $(call top_openroad,1_4_cell_count)
	grep -A2 "^CELLS" $(TOP_BUILD)/logs/1_4_cell_count.log > $@
	COUNT_NETLIST=$(TOP_UNITS)/results/1_2_yosys.v $(call top_openroad,1_4_cell_count)
	grep -A30 "^CELLS" $(TOP_BUILD)/logs/1_4_cell_count.log >> $@
	cat $@

# FLOORPLAN AND PLACEMENT
# Scan chains are stitched after global placement once the stitch stage exists;
# the partition's chain lengths only complete its report.
TOP_STITCH ?= $(wildcard $(TOP_FLOW)/3_1b_scan_stitch.tcl)
TOP_PLACED = $(if $(TOP_STITCH),3_1c_spares,3_1_global_place)
export TOP_PLACED

$(eval $(call top_stage,2_1_floorplan,$(TOP_RESULTS)/1_synth.v,$(TOP_VIEW_FILES) flow/common/well_space.tcl \
  flow/common/nwell_extents.py signoff/ptc_top.limits.toml))
$(eval $(call top_stage,2_2_scan_replace,$(TOP_RESULTS)/2_1_floorplan.odb))
$(eval $(call top_stage,2_3_pdn,$(TOP_RESULTS)/2_2_scan_replace.odb,flow/common/tm2_bus.tcl))
$(eval $(call top_stage,3_1_global_place,$(TOP_RESULTS)/2_3_pdn.odb))
$(TOP_BUILD)/stamps/3_1b_scan_stitch.sha: private TOP_FOREIGN = $(wildcard build/ptc_chan/3_1b_scan_stitch.chains)
$(eval $(call top_stage,3_1b_scan_stitch,$(TOP_RESULTS)/3_1_global_place.odb,flow/common/scan_stitch.tcl))
$(eval $(call top_stage,3_1c_spares,$(TOP_RESULTS)/3_1b_scan_stitch.odb,flow/common/spares.tcl))
$(eval $(call top_stage,3_2_resize,$(TOP_RESULTS)/3_1c_spares.odb))
$(eval $(call top_stage,3_3_detail_place,$(TOP_RESULTS)/3_2_resize.odb))

# REPORTS
# The func session draws the pictures in an offscreen window and ends with a
# trial global route for congestion.
$(TOP_BUILD)/stamps/3_4_report.sha: $(TOP_RESULTS)/3_3_detail_place.odb $(TOP_FLOW)/3_4_report.tcl \
    $(TOP_COMMON) $(TOP_FLOW)/shift.sdc top-force
	$(top_stamp)
$(TOP_BUILD)/reports/3_4_report.done: $(TOP_BUILD)/stamps/3_4_report.sha
	mkdir -p $(@D)
	TOP_MODE=func QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) -gui $(TOP_FLOW)/3_4_report.tcl \
	  $(call top_log,3_4_report_func)
	TOP_MODE=shift $(TOP_OPENROAD) $(TOP_FLOW)/3_4_report.tcl $(call top_log,3_4_report_shift)
	touch $@

# EARLY SIGN-OFF
# On the synthesised netlist, which CI builds in a few minutes. Give TOP_EARLY a
# placed database (make top-early TOP_EARLY=build/ptc_top/results/3_3_detail_place.odb)
# to judge the stitched chains too.
TOP_EARLY ?= $(TOP_RESULTS)/1_synth.v
top-early: $(TOP_EARLY)
	$(TOP_RUN) signoff run signoff/ptc_top.toml --early $(TOP_EARLY) --out build/signoff/early_top

# CLOCK TREE AND ROUTE
# From the placed database to the routed one, in a build folder of its own,
# each stage in its own openroad session on cores and threads of its own.
TOP_ROUTE := $(abspath build/ptc_top_route)
TOP_ROUTE_CPUS ?= 8-14
TOP_ROUTE_THREADS ?= 7
TOP_ROUTE_OPENROAD = PROJECT_DIR=$(abspath .) TOP_BUILD=$(TOP_BUILD) TOP_ROUTE=$(TOP_ROUTE) VIEWS_DIR=$(TOP_VIEWS) \
  TOP_THREADS=$(TOP_ROUTE_THREADS) taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit
TOP_ROUTE_COMMON = $(TOP_COMMON) $(TOP_FLOW)/route_common.tcl $(TOP_VIEW_FILES)

# STAGE: name, input database
define top_route_stage
$(TOP_ROUTE)/stamps/$(1).sha: $(2) $(TOP_FLOW)/$(1).tcl $(TOP_ROUTE_COMMON) top-force
	$$(top_stamp)
$(TOP_ROUTE)/$(1).odb: $(TOP_ROUTE)/stamps/$(1).sha
	mkdir -p $(TOP_ROUTE)/logs
	$(TOP_ROUTE_OPENROAD) $(TOP_FLOW)/$(1).tcl > $(TOP_ROUTE)/logs/$(1).log 2>&1 \
	  || (tail -30 $(TOP_ROUTE)/logs/$(1).log; exit 1)
endef

.PHONY: top-cts top-groute top-droute top-eco
top-cts: $(TOP_ROUTE)/4_1_cts.odb
top-groute: $(TOP_ROUTE)/5_1b_repair.odb
top-droute: $(TOP_ROUTE)/5_2_detail_route.odb
top-eco: $(TOP_ROUTE)/5_4_eco.odb

$(eval $(call top_route_stage,4_1_cts,$(TOP_RESULTS)/3_3_detail_place.odb))
$(eval $(call top_route_stage,5_1_global_route,$(TOP_ROUTE)/4_1_cts.odb))
$(eval $(call top_route_stage,5_1b_repair,$(TOP_ROUTE)/5_1_global_route.odb))
$(eval $(call top_route_stage,5_2_detail_route,$(TOP_ROUTE)/5_1b_repair.odb))
# ECO ROUNDS
# Each reads the routed parasitics from a session of its own; the second
# takes what the first round's routing left.
define top_eco_round
$(TOP_ROUTE)/stamps/$(2).sha: $(TOP_ROUTE)/$(1).odb $(TOP_FLOW)/5_3_eco.tcl $(TOP_ROUTE_COMMON) \
    flow/common/eco.tcl top-force
	$$(top_stamp)
$(TOP_ROUTE)/$(2).odb: $(TOP_ROUTE)/stamps/$(2).sha
	mkdir -p $(TOP_ROUTE)/logs
	ECO_IN=$(1) ECO_OUT=$(2) ECO_PARASITICS=1 $(TOP_ROUTE_OPENROAD) $(TOP_FLOW)/5_3_eco.tcl \
	  > $(TOP_ROUTE)/logs/$(2)_parasitics.log 2>&1 || (tail -30 $(TOP_ROUTE)/logs/$(2)_parasitics.log; exit 1)
	ECO_IN=$(1) ECO_OUT=$(2) $(TOP_ROUTE_OPENROAD) $(TOP_FLOW)/5_3_eco.tcl \
	  > $(TOP_ROUTE)/logs/$(2).log 2>&1 || (tail -30 $(TOP_ROUTE)/logs/$(2).log; exit 1)
endef
$(eval $(call top_eco_round,5_2_detail_route,5_3_eco))
$(eval $(call top_eco_round,5_3_eco,5_4_eco))
