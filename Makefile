SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

THREADS ?= 8
PYTHON ?= python3
PIPE_BUILD := build/pipe
TOP_BUILD := build/top

# rtl file lists come from the design descriptions, package first
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
PIPE_UNITS := failover_pipe pipe_liveness pipe_maint_buffer pipe_table ecc_decode sram_256x64 clock_gate
PIPE_RTL := $(or $(call design_files,failover_pipe),rtl/failover_pkg.sv $(PIPE_UNITS:%=rtl/%.sv))
TOP_RTL := $(or $(call design_files,failover_top),rtl/failover_pkg.sv $(filter-out rtl/failover_pkg.sv,$(wildcard rtl/*.sv)))

CI_TARGETS :=

# A signature file changes only when the content of its prerequisites or of
# SIGNATURE_EXTRA changes, so the stages behind it ignore dates.
define update-signature
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(SIGNATURE_EXTRA)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

-include eco/*.mk
-include tools/*.mk
-include formal/model.mk

.PHONY: help ci signoff signoff-pipe signoff-top signoff-eco own-checks own-checks-pipe clean-pipe clean-top FORCE
help:
	@echo "targets: ci signoff handoff model, and the stages of each level (tools/README.rst)"

ci: ci-flow $(CI_TARGETS) ci-signoff

# sign-off groups that need no layout, and the early checks of each level
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CI_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_OUT := build/signoff

.PHONY: ci-signoff function-pipe function-top function-eco early-pipe early-top model-selftest
ci-signoff: model-selftest
	$(MAKE) --no-print-directory -k -j 3 function-pipe function-top function-eco SIGNOFF_JOBS=5
	$(MAKE) --no-print-directory -k early-pipe early-top

function-pipe:
	$(SIGNOFF) run signoff/failover_pipe.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_pipe_function

function-top:
	$(SIGNOFF) run signoff/failover_top.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_top_function

# the ECO'd top of release 1.2, on the patched sources
function-eco: eco-src
	$(SIGNOFF) run signoff/failover_top_eco.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_eco_function

early-pipe: $(PIPE_BUILD)/place.def
	$(SIGNOFF) run signoff/failover_pipe.toml --early $(PIPE_BUILD)/place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_pipe_early

# The top's early run reads the partition's Liberty view of every corner.
early-top: $(TOP_BUILD)/synth.v $(TOP_VIEW_FILES)
	$(SIGNOFF) run signoff/failover_top.toml --early $(TOP_BUILD)/synth.v -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_top_early

model-selftest: model-check reset-x-check reset-x-self-test

clean-pipe:
	rm -rf $(PIPE_BUILD)

clean-top:
	rm -rf $(TOP_BUILD)

FORCE:


# Release 1.2: both levels of release 1.1 from the sources to GDS, the ECO
# on the routed top, the whole sign-off of the partition and of the ECO'd
# top, the project's own checks of both, and the hand-off. Run with -k, so
# that every check runs. The sign-off of release 1.1's top stays the target
# signoff-top, and own-checks its own checks.
signoff: signoff-pipe signoff-eco own-checks-pipe own-checks-eco handoff

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, and
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

signoff-pipe: views-pipe
	$(SIGNOFF) run signoff/failover_pipe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: views-top
	$(SIGNOFF) run signoff/failover_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The ECO'd top is judged after the partition, whose whole run its levels
# check reads.
signoff-eco: views-pipe eco-src eco-top $(ECO_BUILD)/synth.v build/handoff/failover_top_eco/failover_top_eco.lef | signoff-pipe
	$(SIGNOFF) run signoff/failover_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

own-checks-pipe: checks-pipe scan-flush-pipe eqcheck-pipe check-floorplan-pipe reset-x-check reset-x-self-test
own-checks: own-checks-pipe checks-top scan-flush-top check-floorplan-top block-ir block-ir-self-test
