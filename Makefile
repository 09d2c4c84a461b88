# Spinel-PTC build and check targets. `make test` is what CI runs.

PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

.PHONY: test model-test unit-test vectors bench-chan bench-top function-chan function-top lock

test: lock model-test unit-test function-chan function-top chan-ci chan-early top-early

lock:
	$(SIGNOFF) lock

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m pytest -q tests/model

vectors:
	$(PYTHON) -m model.gen_chan_vectors
	$(PYTHON) -m model.gen_top_vectors

# UNIT BENCHES
unit-test:
	tests/unit/cmul.sh
	tests/unit/cmul_fail.sh

# BENCHES, COVERAGE AND MUTANTS
bench-chan:
	$(SIGNOFF) run signoff/ptc_chan.toml --only lock,design,bench --out $(BUILD)/signoff/bench_chan

bench-top:
	$(SIGNOFF) run signoff/ptc_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

function-chan:
	$(SIGNOFF) run signoff/ptc_chan.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_chan

function-top:
	$(SIGNOFF) run signoff/ptc_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_top

# SIGN-OFF
# Both levels from a clean checkout to the final GDS, their sign-off runs and
# the project's own scripts; hours, so outside CI.
.PHONY: signoff
signoff:
	flow/signoff.sh

include flow/ptc_chan.mk
include flow/ptc_chan_route.mk
include flow/ptc_chan_final.mk
include flow/ptc_top.mk
include flow/ptc_top_final.mk
include flow/flat.mk
include flow/checks.mk
include flow/handoff.mk
