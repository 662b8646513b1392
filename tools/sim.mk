# testbench runs, the reference model and the four-state reset check
# usage: make -f tools/sim.mk bench | bench-poppy | cases | model-check | reset-x-check | crossing-jitter | status-unit

SIM_BUILD ?= build/bench
PYTHON ?= python3
SIM_THREADS ?= 4
PERIOD_NS ?= 0.941

RTL_FILES := rtl/failover_pkg.sv $(filter-out rtl/failover_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.v))
BENCH_FILES := tb/failover_tb_pkg.sv tb/failover_tb.sv
BENCH_RUNS := virus_workload model_table model_events core_reset apb_reset walker liveness_reads uncorrectable_status ready_gate one_edge_reset
CASE_FILES := $(foreach name,model_table model_events,tests/cases/$(name)_program.hex tests/cases/$(name)_stream.hex)

VERILATOR_BENCH := $(SIM_BUILD)/verilator/failover_tb

.PHONY: bench bench-poppy cases model-check reset-x-check reset-x-self-test

$(SIM_BUILD)/files.f: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(RTL_FILES) $(BENCH_FILES) > $@

$(VERILATOR_BENCH): $(SIM_BUILD)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module failover_tb \
	  --Mdir $(SIM_BUILD)/verilator -j $(SIM_THREADS) -o failover_tb -f $(SIM_BUILD)/files.f \
	  > $(SIM_BUILD)/verilator_build.log 2>&1

# every run as the sign-off command runs it: from the root, period last
bench: $(VERILATOR_BENCH) $(CASE_FILES)
	@status=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BENCH) +test=$$run +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v '^- ' $(SIM_BUILD)/$$run.log | tail -n 1); \
	  printf '%-16s %-12s %6.2f s\n' $$run "$$last" $$seconds; \
	  grep -h '^FIGURE' $(SIM_BUILD)/$$run.log || true; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	printf 'all runs %.2f s\n' $$total; \
	exit $$status

bench-poppy: $(SIM_BUILD)/files.f $(CASE_FILES)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  poppy sim -f $(SIM_BUILD)/files.f --top failover_tb +test=$$run +period_ns=$(PERIOD_NS) \
	    > $(SIM_BUILD)/poppy_$$run.log 2> $(SIM_BUILD)/poppy_$$run.err; \
	  last=$$(tail -n 1 $(SIM_BUILD)/poppy_$$run.log); \
	  printf '%-16s %s\n' $$run "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# the reference model writes the bench programs; the files in tests/cases are kept current
cases:
	$(PYTHON) model/failover_cases.py --out tests/cases

model-check:
	cd model && $(PYTHON) -m unittest -v test_failover_model
	$(PYTHON) model/failover_cases.py --out $(SIM_BUILD)/cases
	@for file in $(notdir $(CASE_FILES)); do \
	  cmp -s $(SIM_BUILD)/cases/$$file tests/cases/$$file || { echo "tests/cases/$$file is out of date: make -f tools/sim.mk cases"; exit 1; }; \
	done
	@echo "tests/cases matches the reference model"

# the four-state check and its self-test at each clk_core period of RESET_X_PERIODS
RESET_X_PERIODS ?= 0.941 0.833
.PHONY: $(RESET_X_PERIODS:%=reset-x-check-%) $(RESET_X_PERIODS:%=reset-x-self-test-%)
reset-x-check: $(RESET_X_PERIODS:%=reset-x-check-%)
reset-x-self-test: $(RESET_X_PERIODS:%=reset-x-self-test-%)

$(RESET_X_PERIODS:%=reset-x-check-%): reset-x-check-%:
	$(PYTHON) scripts/reset_x_check --simulator "poppy sim" --build $(SIM_BUILD)/reset_x_$* --period-ns $*

$(RESET_X_PERIODS:%=reset-x-self-test-%): reset-x-self-test-%:
	$(PYTHON) scripts/reset_x_check --simulator "poppy sim" --build $(SIM_BUILD)/reset_x_self_test_$* --period-ns $* --self-test

# The crossing under synchronizer jitter: bench models take the place of
# sync_2ff and reset_sync, and each seed is one run of poppy or of the
# Verilator build, at each clk_core period of CROSSING_PERIODS. The models
# take their window from the bench, 1.9 periods, because the crossing paths
# are bounded by one period. CROSSING_RTL points the runs at a copy of the RTL.
CROSSING_BUILD ?= build/xjitter
CROSSING_RTL ?= rtl
CROSSING_PERIODS ?= 0.941 0.833
CROSSING_SEEDS ?= $(shell seq 1 50)
CROSSING_CYCLES ?= 4000
CROSSING_ARGS ?=
CROSSING_FILES = $(CROSSING_RTL)/failover_pkg.sv \
  $(filter-out %/failover_pkg.sv %/sync_2ff.sv %/reset_sync.sv,$(sort $(wildcard $(CROSSING_RTL)/*.sv))) \
  $(sort $(wildcard tb/models/*.v)) tb/crossing_sync_2ff.sv tb/crossing_reset_sync.sv tb/crossing_tb.sv
CROSSING_WINDOW = SYNC_WINDOW=crossing_tb.sync_window_ns
CROSSING_VERILATOR = $(CROSSING_BUILD)/verilator/crossing_tb
CROSSING_POPPY_TARGETS = $(CROSSING_PERIODS:%=crossing-jitter-%)
CROSSING_VERILATOR_TARGETS = $(CROSSING_PERIODS:%=crossing-jitter-verilator-%)

.PHONY: crossing-jitter crossing-jitter-verilator crossing-files crossing-verilator-build
.PHONY: $(CROSSING_POPPY_TARGETS) $(CROSSING_VERILATOR_TARGETS)
CI_TARGETS += crossing-jitter crossing-jitter-verilator

crossing-jitter: $(CROSSING_POPPY_TARGETS)
crossing-jitter-verilator: $(CROSSING_VERILATOR_TARGETS)

# rewritten only when the list changes, so that the Verilator build is kept
crossing-files:
	@mkdir -p $(CROSSING_BUILD)
	@printf '%s\n' $(CROSSING_FILES) > $(CROSSING_BUILD)/files.f.new
	@cmp -s $(CROSSING_BUILD)/files.f.new $(CROSSING_BUILD)/files.f && rm $(CROSSING_BUILD)/files.f.new \
	  || mv $(CROSSING_BUILD)/files.f.new $(CROSSING_BUILD)/files.f

# seed logs of one simulator and period, then one line for each failing seed and the total
define crossing-summary
failed=0; \
for seed in $(CROSSING_SEEDS); do \
  log=$(CROSSING_BUILD)/$(1)_$(2)_seed$$seed.log; \
  if [ "$$(cat $(CROSSING_BUILD)/$(1)_$(2)_seed$$seed.rc)" = 0 ] && grep -qx 'BENCH PASS' $$log; then continue; fi; \
  failed=$$((failed + 1)); \
  printf 'seed %-4s %s\n' $$seed "$$(grep -m 1 '^ERROR' $$log || tail -n 1 $$log)"; \
done; \
printf '%s at %s ns: %d of %d seeds failed, %d apb_clk cycles each, %.1f s\n' $(1) $(2) $$failed \
  $(words $(CROSSING_SEEDS)) $(CROSSING_CYCLES) $$(echo "$$(date +%s.%N) - $$start" | bc); \
[ $$failed = 0 ]
endef

# one seed in poppy at period $(1); the cache keeps the build between seeds
define crossing-poppy-seed
poppy sim --cache $(CROSSING_BUILD)/cache_$(1) --threads 1 --build-threads 1 -f $(CROSSING_BUILD)/files.f \
  +define+SYNC_JITTER +define+$(CROSSING_WINDOW) --top crossing_tb --seed $(2) +seed=$(2) +period_ns=$(1) \
  +cycles=$(CROSSING_CYCLES) $(CROSSING_ARGS) > $(CROSSING_BUILD)/poppy_$(1)_seed$(2).log 2>&1; \
echo $$? > $(CROSSING_BUILD)/poppy_$(1)_seed$(2).rc
endef

# the first seed fills the cache alone, the others run side by side
$(CROSSING_POPPY_TARGETS): crossing-jitter-%: crossing-files
	@mkdir -p $(CROSSING_BUILD)/cache_$*
	@start=$$(date +%s.%N); \
	$(call crossing-poppy-seed,$*,$(firstword $(CROSSING_SEEDS))); \
	printf '%s\n' $(wordlist 2,$(words $(CROSSING_SEEDS)),$(CROSSING_SEEDS)) | xargs -r -P $(SIM_THREADS) -I {} \
	  sh -c '$(call crossing-poppy-seed,$*,{})'; \
	$(call crossing-summary,poppy,$*)

$(CROSSING_VERILATOR): $(CROSSING_BUILD)/files.f $(CROSSING_FILES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DSYNC_JITTER -D$(CROSSING_WINDOW) \
	  --top-module crossing_tb --Mdir $(CROSSING_BUILD)/verilator -j $(SIM_THREADS) -o crossing_tb \
	  -f $(CROSSING_BUILD)/files.f > $(CROSSING_BUILD)/verilator_build.log 2>&1

crossing-verilator-build: crossing-files
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(CROSSING_VERILATOR)

$(CROSSING_VERILATOR_TARGETS): crossing-jitter-verilator-%: crossing-verilator-build
	@start=$$(date +%s.%N); \
	printf '%s\n' $(CROSSING_SEEDS) | xargs -P $(SIM_THREADS) -I {} sh -c \
	  '$(CROSSING_VERILATOR) +verilator+seed+{} +seed={} +period_ns=$* +cycles=$(CROSSING_CYCLES) $(CROSSING_ARGS) \
	     > $(CROSSING_BUILD)/verilator_$*_seed{}.log 2>&1; \
	   echo $$? > $(CROSSING_BUILD)/verilator_$*_seed{}.rc'; \
	$(call crossing-summary,verilator,$*)

# Unit test of the status registers: STATUS.uncorrectable_seen against a
# clear and a pulse in the same clk_core cycle, which the APB ports cannot
# show. STATUS_RTL points it at a copy of the RTL.
STATUS_UNIT_BUILD ?= build/status_unit
STATUS_RTL ?= rtl
STATUS_UNIT_FILES = $(STATUS_RTL)/failover_pkg.sv $(STATUS_RTL)/clock_gate.sv $(STATUS_RTL)/saturating_counter.sv \
  $(STATUS_RTL)/status_registers.sv tb/models/ICGx1_ASAP7_75t_L.v tb/status_unit_tb.sv

.PHONY: status-unit
CI_TARGETS += status-unit
status-unit:
	@mkdir -p $(STATUS_UNIT_BUILD)
	@printf '%s\n' $(STATUS_UNIT_FILES) > $(STATUS_UNIT_BUILD)/files.f
	@status=0; \
	poppy sim -f $(STATUS_UNIT_BUILD)/files.f --top status_unit_tb --threads 1 > $(STATUS_UNIT_BUILD)/unit.log 2>&1 || status=$$?; \
	grep -h '^ERROR' $(STATUS_UNIT_BUILD)/unit.log | head -n 20 || true; \
	last=$$(grep '^UNIT ' $(STATUS_UNIT_BUILD)/unit.log | tail -n 1 || true); \
	echo "$${last:-UNIT FAIL: no verdict, see $(STATUS_UNIT_BUILD)/unit.log}"; \
	[ $$status = 0 ] && [ "$$last" = "UNIT PASS" ]
