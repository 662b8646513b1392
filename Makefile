SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

THREADS ?= 8
PYTHON ?= python3
PIPE_BUILD := build/pipe
TOP_BUILD := build/top

# One layout of each level is signed off in two speed grades. A grade's
# configurations and functional constraints carry its suffix, and its own
# checks read its sign-off runs and its clk_core period.
GRADES := 941 1200
GRADE_SUFFIX_941 :=
GRADE_SUFFIX_1200 := _1200
GRADE_PERIOD_941 := 0.941
GRADE_PERIOD_1200 := 0.833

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

-include tools/*.mk
-include formal/model.mk

.PHONY: help ci signoff signoff-pipe signoff-top signoff-pipe-1200 signoff-top-1200 own-checks clean-pipe clean-top \
	FORCE
help:
	@echo "targets: ci signoff own-checks handoff model, and the stages of each level (tools/README.rst)"

# The sign-off function checks need only the sources, so they run beside the
# layout checks, which share the build folders and run one after another.
.PHONY: ci-layout ci-function
ci:
	$(MAKE) --no-print-directory -k -j 2 ci-layout ci-function

ci-layout:
	$(MAKE) --no-print-directory -k ci-flow $(CI_TARGETS) model-selftest early-pipe early-top early-pipe-1200 \
	    early-top-1200 SIGNOFF_JOBS=4

# sign-off groups that need no layout, and the early checks of each level.
# The 941 ps configurations run the whole function group, the 1,200 MHz
# grade's the lock, the design and the bench at 833 ps: mutants and coverage
# judge the same RTL and bench, whatever the clock.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_CHECKS_1200 ?= lock,design,bench
SIGNOFF_OUT := build/signoff

.PHONY: function-pipe function-top function-pipe-1200 function-top-1200 early-pipe early-top early-pipe-1200 \
	early-top-1200 model-selftest
# The 941 ps top's mutants take the longest and get the most jobs.
ci-function:
	$(MAKE) --no-print-directory -k -j 4 function-pipe function-top function-pipe-1200 function-top-1200 \
	    JOBS_function-top=5 JOBS_function-pipe=4 JOBS_function-pipe-1200=2 JOBS_function-top-1200=2

function_jobs = $(or $(JOBS_$@),$(SIGNOFF_JOBS))

function-pipe:
	$(SIGNOFF) run signoff/failover_pipe.toml --only $(CI_CHECKS) -j $(function_jobs) --out $(SIGNOFF_OUT)/ci_pipe_function

function-top:
	$(SIGNOFF) run signoff/failover_top.toml --only $(CI_CHECKS) -j $(function_jobs) --out $(SIGNOFF_OUT)/ci_top_function

function-pipe-1200:
	$(SIGNOFF) run signoff/failover_pipe_1200.toml --only $(CI_CHECKS_1200) -j $(function_jobs) --out $(SIGNOFF_OUT)/ci_pipe_1200_function

function-top-1200:
	$(SIGNOFF) run signoff/failover_top_1200.toml --only $(CI_CHECKS_1200) -j $(function_jobs) --out $(SIGNOFF_OUT)/ci_top_1200_function

early-pipe: $(PIPE_BUILD)/place.def
	$(SIGNOFF) run signoff/failover_pipe.toml --early $(PIPE_BUILD)/place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_pipe_early

# The top's early run reads the partition's Liberty view of every corner.
early-top: $(TOP_BUILD)/synth.v $(TOP_VIEW_FILES)
	$(SIGNOFF) run signoff/failover_top.toml --early $(TOP_BUILD)/synth.v -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_top_early

early-pipe-1200: $(PIPE_BUILD)/place.def
	$(SIGNOFF) run signoff/failover_pipe_1200.toml --early $(PIPE_BUILD)/place.def -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci_pipe_1200_early

early-top-1200: $(TOP_BUILD)/synth.v $(TOP_VIEW_FILES)
	$(SIGNOFF) run signoff/failover_top_1200.toml --early $(TOP_BUILD)/synth.v -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci_top_1200_early

model-selftest: model-check reset-x-check reset-x-self-test

clean-pipe:
	rm -rf $(PIPE_BUILD)

clean-top:
	rm -rf $(TOP_BUILD)

FORCE:


# Both levels from the sources to GDS, the whole sign-off of each level in
# both grades, partitions first, the project's own checks of both grades, and
# the hand-off, which takes the reports of the runs. The runs share the build
# folders and the checks read the runs, so run it without -j, and with -k, so
# that every check runs.
signoff: signoff-pipe signoff-pipe-1200 signoff-top signoff-top-1200 own-checks handoff

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, and
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

signoff-pipe: views-pipe
	$(SIGNOFF) run signoff/failover_pipe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-pipe-1200: views-pipe | signoff-pipe
	$(SIGNOFF) run signoff/failover_pipe_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: views-top | signoff-pipe-1200
	$(SIGNOFF) run signoff/failover_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-1200: views-top | signoff-top
	$(SIGNOFF) run signoff/failover_top_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The own checks of one grade. Those that judge the netlist or the layout
# alone are the same targets in both grades, so make runs them once.
define own-checks-grade
.PHONY: own-checks-$(1) own-checks-pipe-$(1) own-checks-top-$(1)
own-checks-pipe-$(1): checks-pipe-$(1) scan-flush-pipe eqcheck-pipe check-floorplan-pipe \
	reset-x-check-$(GRADE_PERIOD_$(1)) reset-x-self-test-$(GRADE_PERIOD_$(1))
own-checks-top-$(1): checks-top-$(1) scan-flush-top check-floorplan-top reset-assertion-top-$(1)
own-checks-$(1): own-checks-pipe-$(1) own-checks-top-$(1)
endef
$(foreach grade,$(GRADES),$(eval $(call own-checks-grade,$(grade))))

.PHONY: own-checks-pipe own-checks-top
own-checks: $(GRADES:%=own-checks-%)
own-checks-pipe: $(GRADES:%=own-checks-pipe-%)
own-checks-top: $(GRADES:%=own-checks-top-%)

# Pictures of the routed levels for the documents, the cells coloured by
# unit, drawn by scripts/cell_map.py from the final DEFs.
CELL_LEFS = $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
.PHONY: pictures
pictures: $(PIPE_BUILD)/final.odb $(TOP_BUILD)/final.odb
	$(PYTHON) scripts/cell_map.py $(PIPE_BUILD)/final.def doc/images/failover_pipe.png $(CELL_LEFS) --scale 0.125 \
	    --colour 'u_liveness=2060e0' --colour 'u_table=20a020' --colour 'u_maint_buffer=e00000'
	$(PYTHON) scripts/cell_map.py $(TOP_BUILD)/final.def doc/images/failover_top.png $(CELL_LEFS) \
	    --lef $(PIPE_BUILD)/views/failover_pipe.lef --scale 0.5 --colour 'u_north\.u_walker=e00000' \
	    --colour 'u_north\.u_master=2060e0' --colour 'u_north=f0a000' --colour 'u_spine_row=20a020' \
	    --colour 'u_south|u_apb=a040c0' --colour 'u_west|u_east=00a0a0'
