# Flat timing across the hierarchy: the top's and the partitions' final
# netlists and sign-off parasitics, in both modes at the slow and fast
# corners, one sta session each. Reads the whole sign-off runs of both levels.

FLAT_TOP_OUT ?= build/signoff/ptc_top
FLAT_CHAN_OUT ?= build/signoff/ptc_chan
FLAT_BUILD ?= build/flat
FLAT_CPUS ?= 14

.PHONY: flat-sta
flat-sta:
	mkdir -p $(FLAT_BUILD)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner TOP_OUT=$(FLAT_TOP_OUT) CHAN_OUT=$(FLAT_CHAN_OUT) \
	    FLAT_REPORTS=$(FLAT_BUILD)/$$mode/$$corner taskset -c $(FLAT_CPUS) sta -no_init -exit flow/flat/flat_sta.tcl \
	    > $(FLAT_BUILD)/$$mode-$$corner.log 2>&1 || status=1; \
	  grep -E '^(flat|PASS|FAIL) ' $(FLAT_BUILD)/$$mode-$$corner.log || status=1; \
	done; done; exit $$status
