# Checks of the tapeout targets that signoff does not measure. Each writes its
# log to build/checks/ and prints one line, and a target fails if one of its
# checks fails. A placed top has no SPEF: TOP_CHECK_PARASITICS=placement times
# its clocks on estimated parasitics.

CHECKS_BUILD ?= build/checks
CHECKS_CPUS ?= 0-1
CHECKS_THREADS ?= 2
CHECKS_OPENROAD = CHECK_THREADS=$(CHECKS_THREADS) taskset -c $(CHECKS_CPUS) openroad -no_init -threads $(CHECKS_THREADS) -exit

# INPUTS
# CORNER in a SPEF path stands for the corner's full name.
CHAN_CHECK_DB ?= build/ptc_chan/final.odb
CHAN_CHECK_GDS ?= build/ptc_chan/final.gds
CHAN_CHECK_NETLIST ?= build/signoff/ptc_chan/layout/final.v
CHAN_CHECK_CORNER_SPEF ?= build/signoff/ptc_chan/parasitics/CORNER.spef
TOP_CHECK_DB ?= build/ptc_top/final.odb
TOP_CHECK_GDS ?= build/ptc_top/final.gds
TOP_CHECK_NETLIST ?= build/signoff/ptc_top/layout/final.v
TOP_CHECK_CORNER_SPEF ?= build/signoff/ptc_top/parasitics/CORNER.spef
TOP_CHECK_PARASITICS ?=
TOP_CHECK_CHAN_LEF ?= build/ptc_chan/views/ptc_chan.lef

# LIMITS
# The partition's tree has the specification's targets: skew at most 0.25 ns
# at either corner and the latest register at most 1.8 ns at the slow corner.
# The top states no skew target; its default is the 500 ps that signoff
# allows between a port register's clock arrival and the mean in a design
# with SRAMs.
CHAN_SKEW_LIMIT_NS ?= 0.25
CHAN_INSERTION_LIMIT_NS ?= 1.8
TOP_SKEW_LIMIT_NS ?= 0.5
TOP_BALANCE_LIMIT_NS ?= 0.15

# PHYSICAL CHECKS
# level, environment, SPEF pattern. The clock tree is checked at both corners
# in both modes.
define physical_checks
	@mkdir -p $(CHECKS_BUILD)
	@status=0; passed=0; count=0; \
	for check in utilisation spare_coverage decap_gaps floorplan_widths; do \
	  log=$(CHECKS_BUILD)/$(1)_$$check.log; \
	  count=$$((count + 1)); \
	  if $(2) $(CHECKS_OPENROAD) flow/checks/$$check.tcl > $$log 2>&1; then passed=$$((passed + 1)); else status=1; fi; \
	  echo "$$(tail -1 $$log)  ($$log)"; \
	done; \
	for run in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  corner=$${run%%:*}; \
	  spef=$$(echo "$(3)" | sed "s/CORNER/$${run#*:}/"); \
	  for mode in func shift; do \
	    log=$(CHECKS_BUILD)/$(1)_clock_tree_$${corner}_$$mode.log; \
	    count=$$((count + 1)); \
	    if CHECK_CORNER=$$corner CHECK_MODE=$$mode $(2) $(if $(3),CHECK_SPEF=$$spef) $(CHECKS_OPENROAD) \
	        flow/checks/clock_tree.tcl > $$log 2>&1; then passed=$$((passed + 1)); else status=1; fi; \
	    echo "$$(tail -1 $$log)  ($$log)"; \
	  done; \
	done; \
	echo "$(1) physical checks: $$passed of $$count passed"; \
	exit $$status
endef

# ONE CHECK
# log name, command
define one_check
	@mkdir -p $(CHECKS_BUILD)
	@log=$(CHECKS_BUILD)/$(1).log; \
	$(2) > $$log 2>&1; \
	status=$$?; \
	echo "$$(tail -1 $$log)  ($$log)"; \
	exit $$status
endef

.PHONY: check-chan-physical check-top-physical check-top-layout
check-chan-physical:
	$(call physical_checks,ptc_chan,CHECK_DB=$(CHAN_CHECK_DB) SKEW_LIMIT_NS=$(CHAN_SKEW_LIMIT_NS) \
	  SLOW_INSERTION_LIMIT_NS=$(CHAN_INSERTION_LIMIT_NS),$(CHAN_CHECK_CORNER_SPEF))

# At the top the supply taps' currents come last, after every other check.
check-top-physical:
	@status=0; $(MAKE) --no-print-directory check-top-layout || status=1; \
	$(MAKE) --no-print-directory check-top-taps || status=1; exit $$status

check-top-layout:
	$(call physical_checks,ptc_top,CHECK_DB=$(TOP_CHECK_DB) CHECK_PARASITICS=$(TOP_CHECK_PARASITICS) \
	  CHAN_LEF=$(TOP_CHECK_CHAN_LEF) SKEW_LIMIT_NS=$(TOP_SKEW_LIMIT_NS) BALANCE_LIMIT_NS=$(TOP_BALANCE_LIMIT_NS),$(if \
	  $(TOP_CHECK_PARASITICS),,$(TOP_CHECK_CORNER_SPEF)))

# FOUR-STATE RESET
.PHONY: check-chan-xprop check-top-xprop
check-chan-xprop:
	$(call one_check,ptc_chan_xprop,XPROP_BUILD=build/xprop taskset -c $(CHECKS_CPUS) \
	  tests/xprop/xprop.sh ptc_chan $(CHAN_CHECK_NETLIST))

check-top-xprop:
	$(call one_check,ptc_top_xprop,XPROP_BUILD=build/xprop taskset -c $(CHECKS_CPUS) \
	  tests/xprop/xprop.sh ptc_top $(TOP_CHECK_NETLIST) $(CHAN_CHECK_NETLIST))

# TOPMETAL2 SPACING
.PHONY: check-chan-tm2 check-top-tm2
check-chan-tm2:
	$(call one_check,ptc_chan_tm2,taskset -c $(CHECKS_CPUS) $(PYTHON_EXE) flow/checks/tm2_spacing.py $(CHAN_CHECK_GDS) ptc_chan)

check-top-tm2:
	$(call one_check,ptc_top_tm2,taskset -c $(CHECKS_CPUS) $(PYTHON_EXE) flow/checks/tm2_spacing.py $(TOP_CHECK_GDS) ptc_top)

# ANTENNA DECK
# The kit's deck on the top's GDS, with the partition merged in, took 26
# minutes on two threads.
.PHONY: check-chan-antenna check-top-antenna
check-chan-antenna:
	$(call one_check,ptc_chan_antenna,ANTENNA_THREADS=$(CHECKS_THREADS) taskset -c $(CHECKS_CPUS) \
	  flow/checks/antenna_deck.sh $(CHAN_CHECK_GDS) ptc_chan $(CHECKS_BUILD)/ptc_chan_antenna)

check-top-antenna:
	$(call one_check,ptc_top_antenna,ANTENNA_THREADS=$(CHECKS_THREADS) taskset -c $(CHECKS_CPUS) \
	  flow/checks/antenna_deck.sh $(TOP_CHECK_GDS) ptc_top $(CHECKS_BUILD)/ptc_top_antenna)

# MERGED DRC
# The kit's main deck and the maximal deck's filler spacing rules on the top's
# GDS, which holds the partitions' cells. Sign-off's DRC of the top sees each
# partition as a black box and the partition's own run sees nothing of the
# top, so only this run checks the spaces between the shapes of the two
# levels. Density and antenna rules are left out, since 6_3_density.sh and
# the antenna deck check them. The deck runs one table a thread.
MERGED_DRC_THREADS ?= $(shell taskset -c $(CHECKS_CPUS) nproc)
.PHONY: check-top-drc-merged
check-top-drc-merged:
	$(call one_check,ptc_top_drc_merged,MERGED_DRC_THREADS=$(MERGED_DRC_THREADS) taskset -c $(CHECKS_CPUS) \
	  flow/checks/merged_drc.sh $(TOP_CHECK_GDS) ptc_top $(CHECKS_BUILD)/ptc_top_drc_merged)

# SUPPLY TAPS
# The current from each of the top's taps in sign-off's static IR solution,
# which must add up to the rail's current.
TOP_CHECK_IR ?= build/signoff/ptc_top/ir
.PHONY: check-top-taps
check-top-taps:
	$(call one_check,ptc_top_taps,taskset -c $(CHECKS_CPUS) $(PYTHON_EXE) flow/checks/tap_currents.py $(TOP_CHECK_IR) 5 VDD VSS)
