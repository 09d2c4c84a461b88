# Channel partition after routing: metal fill, GDS and density (the common
# final stages), then the timing views and the abstract for the top, one
# openroad session a corner.

include flow/common/final.mk

CHAN_FINAL ?= build/ptc_chan
# The final stages take the clock balance's database, the last of the
# rounds that route only the nets they touch.
CHAN_ROUTED ?= $(CHAN_ROUTE_BUILD)/5_6_clock_balance.odb
$(eval $(call final_stage,ptc_chan,$(CHAN_ROUTED),$(CHAN_FINAL),,,$(CHAN_ROUTE_CPUS)))

CHAN_FINAL_VIEWS = $(CHAN_BUILD)/views/ptc_chan_slow.lib $(CHAN_BUILD)/views/ptc_chan_typ.lib \
  $(CHAN_BUILD)/views/ptc_chan_fast.lib $(CHAN_BUILD)/views/ptc_chan.lef
$(CHAN_BUILD)/stamps/6_4_views.sha: $(CHAN_FINAL)/final.odb $(CHAN_FLOW)/6_4_views.tcl $(CHAN_ROUTE_COMMON) \
    flow/common/lef_antenna.tcl chan-force
	$(chan_stamp)
$(CHAN_FINAL_VIEWS) &: $(CHAN_BUILD)/stamps/6_4_views.sha
	mkdir -p $(CHAN_BUILD)/logs
	for corner in slow typ fast; do \
	  CHAN_FINAL=$(CHAN_FINAL) CHAN_CORNER=$$corner $(CHAN_ROUTE_OPENROAD) -exit -log $(CHAN_BUILD)/logs/6_4_views_$$corner.log \
	    $(CHAN_FLOW)/6_4_views.tcl || exit 1; \
	done

.PHONY: chan-views
chan-views: $(CHAN_FINAL_VIEWS)
