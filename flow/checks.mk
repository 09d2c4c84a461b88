# Physical checks of the tapeout targets that signoff does not measure, on a
# given database of either level. Every check runs, each in its own openroad
# session with its own log in build/checks/, and the target fails if one fails.
#   make check-chan-physical CHAN_CHECK_DB=... CHAN_CHECK_SPEF=...
#   make check-top-physical TOP_CHECK_DB=... TOP_CHECK_SPEF=...
# A placed top has no SPEF: TOP_CHECK_PARASITICS=placement times its clocks on
# estimated parasitics instead.

CHECKS_BUILD ?= build/checks
CHECKS_CPUS ?= 0-1
CHECKS_THREADS ?= 2
CHECKS_OPENROAD = CHECK_THREADS=$(CHECKS_THREADS) taskset -c $(CHECKS_CPUS) openroad -no_init -threads $(CHECKS_THREADS) -exit

# The final database, and the parasitics that the views stage extracts from
# it: typical for the checks that read one SPEF, and each corner's own
# (CORNER in the name) for the clock tree.
CHAN_CHECK_DB ?= build/ptc_chan/final.odb
CHAN_CHECK_SPEF ?= build/ptc_chan/views/ptc_chan_typ.spef
CHAN_CHECK_CORNER_SPEF ?= build/ptc_chan/views/ptc_chan_CORNER.spef
TOP_CHECK_DB ?= $(or $(TOP_RESULTS),build/ptc_top/results)/3_3_detail_place.odb
TOP_CHECK_SPEF ?=
TOP_CHECK_PARASITICS ?=
TOP_CHECK_CHAN_LEF ?= $(or $(TOP_VIEWS),build/ptc_top/views)/ptc_chan.lef

# No skew target is stated. The default is the 500 ps that signoff allows
# between a port register's clock arrival and the mean in a design with SRAMs.
CHAN_SKEW_LIMIT_NS ?= 0.5
TOP_SKEW_LIMIT_NS ?= 0.5

# CHECKS: level, environment
define physical_checks
	mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for check in utilisation spare_coverage decap_gaps floorplan_widths; do \
	  log=$(CHECKS_BUILD)/$(1)_$$check.log; \
	  $(2) $(CHECKS_OPENROAD) flow/checks/$$check.tcl > $$log 2>&1 || status=1; \
	  echo "$$(tail -1 $$log)  ($$log)"; \
	done; \
	for corner in slow fast; do \
	  log=$(CHECKS_BUILD)/$(1)_clock_tree_$$corner.log; \
	  CHECK_CORNER=$$corner $(2) $(if $(3),CHECK_SPEF=$(subst CORNER,$$corner,$(3))) $(CHECKS_OPENROAD) \
	    flow/checks/clock_tree.tcl > $$log 2>&1 || status=1; \
	  echo "$$(tail -1 $$log)  ($$log)"; \
	done; \
	exit $$status
endef

.PHONY: check-chan-physical check-top-physical
check-chan-physical:
	$(call physical_checks,ptc_chan,CHECK_DB=$(CHAN_CHECK_DB) CHECK_SPEF=$(CHAN_CHECK_SPEF) \
	  SKEW_LIMIT_NS=$(CHAN_SKEW_LIMIT_NS),$(CHAN_CHECK_CORNER_SPEF))

check-top-physical:
	$(call physical_checks,ptc_top,CHECK_DB=$(TOP_CHECK_DB) CHECK_SPEF=$(TOP_CHECK_SPEF) \
	  CHECK_PARASITICS=$(TOP_CHECK_PARASITICS) CHAN_LEF=$(TOP_CHECK_CHAN_LEF) SKEW_LIMIT_NS=$(TOP_SKEW_LIMIT_NS))
