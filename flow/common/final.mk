# Usage: $(eval $(call final_stage,LEVEL,ROUTED_ODB,OUT_DIR,EXTRA_GDS,EXTRA_LEF,CPUS))
# LEVEL is the design's name. EXTRA_GDS and EXTRA_LEF are the views of hardened
# blocks (the partition's at the top); they and CPUS may be empty. The targets
# are OUT_DIR/final.odb, final.def and final.gds, LEVEL-final and LEVEL-density.

FINAL_FLOW = flow/common
FINAL_CPUS ?= 2-7
FINAL_THREADS ?= 3

# Fill keep-outs of each level (6_1_fill.tcl): the partition keeps its
# TopMetal2 fill 3.0 um from the top's bus as built and north of it (TM2Fil.c);
# the top keeps its own 3.0 um from the partitions' outlines (TM2Fil.b).
FILL_KEEPOUT_BUS_ptc_chan = TopMetal2 3.0
FILL_KEEPOUT_MASTER_ptc_top = TopMetal2 ptc_chan 3.0

# STAMPS
# As in the stage flows: a stamp holds the sha256 sums of its inputs and is
# rewritten only when they differ.
final_stamp = @mkdir -p $(@D); sha256sum $(filter-out final-force,$^) | cmp -s - $@ || sha256sum $(filter-out final-force,$^) > $@

.PHONY: final-force
final-force:

# STAGES: level, routed database, output folder, extra GDS, extra LEF, CPUs
define final_stage
$(3)/stamps/6_1_fill.sha: $(2) $(FINAL_FLOW)/6_1_fill.tcl $(FINAL_FLOW)/tm2_bus.tcl $(FINAL_FLOW)/final.mk final-force
	$$(final_stamp)
$(3)/final.odb: $(3)/stamps/6_1_fill.sha
	mkdir -p $(3)/logs
	IN_DB=$(2) OUT_DB=$(3)/final.odb FILL_TOP_LAYER=TopMetal2 \
	  FILL_KEEPOUT_BUS="$(FILL_KEEPOUT_BUS_$(1))" FILL_KEEPOUT_MASTER="$(FILL_KEEPOUT_MASTER_$(1))" \
	  taskset -c $(or $(6),$(FINAL_CPUS)) openroad -no_init -threads $(FINAL_THREADS) -exit \
	  -log $(3)/logs/6_1_fill.log $(FINAL_FLOW)/6_1_fill.tcl
$(3)/final.def: $(3)/final.odb ;

$(3)/stamps/6_2_stream.sha: $(3)/final.def $(FINAL_FLOW)/6_2_stream.py $(4) $(5) final-force
	$$(final_stamp)
$(3)/final.gds: $(3)/stamps/6_2_stream.sha
	mkdir -p $(3)/logs
	taskset -c $(or $(6),$(FINAL_CPUS)) $(PYTHON_EXE) $(FINAL_FLOW)/6_2_stream.py --def $(3)/final.def --top $(1) \
	  --out $(3)/final.gds $(if $(4),--gds $(4)) $(if $(5),--lef $(5)) > $(3)/logs/6_2_stream.log 2>&1 \
	  || (tail -20 $(3)/logs/6_2_stream.log; exit 1)
	tail -3 $(3)/logs/6_2_stream.log

$(3)/stamps/6_3_density.sha: $(3)/final.gds $(FINAL_FLOW)/6_3_density.sh final-force
	$$(final_stamp)
$(3)/reports/6_3_density.log: $(3)/stamps/6_3_density.sha
	mkdir -p $(3)/reports
	taskset -c $(or $(6),$(FINAL_CPUS)) $(FINAL_FLOW)/6_3_density.sh $(3)/final.gds $(1) $(3)/density \
	  $(FINAL_THREADS) > $$@.tmp || (cat $$@.tmp; exit 1)
	mv $$@.tmp $$@
	cat $$@

.PHONY: $(1)-final $(1)-density
$(1)-final: $(3)/final.gds
$(1)-density: $(3)/reports/6_3_density.log
endef
