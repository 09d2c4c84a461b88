# HAND-OFF
# The chip integrator's views of both levels, from the final databases that
# sign-off judged, into build/handoff/. Every view is then read back.

HANDOFF := build/handoff
# The folder of the sign-off runs whose verdict and inputs the views follow.
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CPUS ?= 11
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -no_init -threads 1 -exit
HANDOFF_ENV = HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_DB=build/$(1)/final.odb HANDOFF_LOGS=$(HANDOFF)/logs

# The top's inputs that no logic reads (the unread_input entries of
# signoff/ptc_top.toml): their abstract pins carry metal area alone.
HANDOFF_TOP_UNREAD = s_axi_awprot* s_axi_arprot* s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1]

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ptc_top $(HANDOFF)/ptc_chan $(HANDOFF)/logs

# COPIES
	$(PYTHON) flow/handoff/collect.py --out $(HANDOFF) --signoff $(HANDOFF_SIGNOFF)

# NETLISTS AND THE TOP'S ABSTRACT
	$(call HANDOFF_ENV,ptc_chan) $(HANDOFF_OPENROAD) -log $(HANDOFF)/logs/netlist_ptc_chan.log flow/handoff/netlist.tcl
	$(call HANDOFF_ENV,ptc_top) HANDOFF_ABSTRACT=1 HANDOFF_UNREAD="$(HANDOFF_TOP_UNREAD)" \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF)/logs/netlist_ptc_top.log flow/handoff/netlist.tcl

# TOP LIBERTY AND PARASITICS, ONE OPENROAD RUN A CORNER
	for corner in slow typ fast; do \
	  $(call HANDOFF_ENV,ptc_top) HANDOFF_CORNER=$$corner HANDOFF_CHAN_VIEWS=$(HANDOFF)/ptc_chan \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF)/logs/views_ptc_top_$$corner.log flow/handoff/top_views.tcl || exit 1; \
	done

# READ BACK AND MANIFEST
	HANDOFF_CPUS=$(HANDOFF_CPUS) flow/handoff/read_back.sh $(HANDOFF)
	$(PYTHON) flow/handoff/manifest.py --out $(HANDOFF)
