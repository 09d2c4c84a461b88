# Channel partition from the clock tree to detailed routing, each stage in its
# own openroad session, in a build folder of its own.

CHAN_ROUTE_BUILD ?= build/ptc_chan_route
CHAN_ROUTE_CPUS ?= 2-11
CHAN_ROUTE_COMMON = flow/common/stage.tcl $(CHAN_FLOW)/route_common.tcl $(CHAN_FLOW)/clock_trunk.tcl $(CHAN_FLOW)/func.sdc
CHAN_ROUTE_OPENROAD = CHAN_BUILD=$(CHAN_BUILD) CHAN_ROUTE_BUILD=$(CHAN_ROUTE_BUILD) CHAN_THREADS=$(CHAN_THREADS) \
  taskset -c $(CHAN_ROUTE_CPUS) openroad -no_init -threads $(CHAN_THREADS)

# STAGE: name, input database
define chan_route_stage
$(CHAN_ROUTE_BUILD)/stamps/$(1).sha: $(2) $(CHAN_FLOW)/$(1).tcl $(CHAN_ROUTE_COMMON) chan-force
	$$(chan_stamp)
$(CHAN_ROUTE_BUILD)/$(1).odb: $(CHAN_ROUTE_BUILD)/stamps/$(1).sha
	mkdir -p $(CHAN_ROUTE_BUILD)/logs
	$(CHAN_ROUTE_OPENROAD) -exit -log $(CHAN_ROUTE_BUILD)/logs/$(1).log $(CHAN_FLOW)/$(1).tcl
endef

.PHONY: chan-cts chan-groute chan-droute chan-eco
chan-cts: $(CHAN_ROUTE_BUILD)/4_1_cts.odb
chan-groute: $(CHAN_ROUTE_BUILD)/5_1_global_route.odb
chan-droute: $(CHAN_ROUTE_BUILD)/5_2_detail_route.odb
chan-eco: $(CHAN_ROUTE_BUILD)/5_6_clock_balance.odb

$(eval $(call chan_route_stage,4_1_cts,$(CHAN_BUILD)/3_3_detail_place.odb))
$(eval $(call chan_route_stage,5_1_global_route,$(CHAN_ROUTE_BUILD)/4_1_cts.odb))
$(eval $(call chan_route_stage,5_2_detail_route,$(CHAN_ROUTE_BUILD)/5_1_global_route.odb))
# ECO ROUNDS
# Each reads the routed parasitics from a session of its own and takes what
# the previous round's routing left. A third round follows, since sign-off
# read 0.1 ns less setup than the second round's extraction on paths from
# e_up_valid (chan-route-6).
define chan_eco_round
$(CHAN_ROUTE_BUILD)/stamps/$(2).sha: $(CHAN_ROUTE_BUILD)/$(1).odb $(CHAN_FLOW)/5_3_eco.tcl $(CHAN_ROUTE_COMMON) \
    flow/common/eco.tcl chan-force
	$$(chan_stamp)
$(CHAN_ROUTE_BUILD)/$(2).odb: $(CHAN_ROUTE_BUILD)/stamps/$(2).sha
	mkdir -p $(CHAN_ROUTE_BUILD)/logs
	ECO_IN=$(1) ECO_OUT=$(2) ECO_PARASITICS=1 $(CHAN_ROUTE_OPENROAD) -exit \
	  -log $(CHAN_ROUTE_BUILD)/logs/$(2)_parasitics.log $(CHAN_FLOW)/5_3_eco.tcl
	ECO_IN=$(1) ECO_OUT=$(2) $(CHAN_ROUTE_OPENROAD) -exit -log $(CHAN_ROUTE_BUILD)/logs/$(2).log $(CHAN_FLOW)/5_3_eco.tcl
endef
$(eval $(call chan_eco_round,5_2_detail_route,5_3_eco))
$(eval $(call chan_eco_round,5_3_eco,5_4_eco))
$(eval $(call chan_eco_round,5_4_eco,5_5_eco))

# CLOCK BALANCE
# The tree's buffers change size on the parasitics of a tree whose every net
# is routed, then the round's repairs follow and only the changed nets are
# routed again.
$(CHAN_ROUTE_BUILD)/stamps/5_6_clock_balance.sha: $(CHAN_ROUTE_BUILD)/5_5_eco.odb $(CHAN_FLOW)/5_6_clock_balance.tcl \
    $(CHAN_FLOW)/trunk_balance.tcl $(CHAN_ROUTE_COMMON) flow/common/eco.tcl chan-force
	$(chan_stamp)
$(CHAN_ROUTE_BUILD)/5_6_clock_balance.odb: $(CHAN_ROUTE_BUILD)/stamps/5_6_clock_balance.sha
	mkdir -p $(CHAN_ROUTE_BUILD)/logs
	ECO_PARASITICS=1 $(CHAN_ROUTE_OPENROAD) -exit -log $(CHAN_ROUTE_BUILD)/logs/5_6_clock_balance_parasitics.log \
	  $(CHAN_FLOW)/5_6_clock_balance.tcl
	$(CHAN_ROUTE_OPENROAD) -exit -log $(CHAN_ROUTE_BUILD)/logs/5_6_clock_balance.log $(CHAN_FLOW)/5_6_clock_balance.tcl
