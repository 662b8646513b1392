# testbench runs, the reference model and the four-state reset check
# usage: make -f tools/sim.mk bench | bench-poppy | cases | model-check | reset-x-check

SIM_BUILD ?= build/bench
PYTHON ?= python3
SIM_THREADS ?= 4
PERIOD_NS ?= 0.941

RTL_FILES := rtl/failover_pkg.sv $(filter-out rtl/failover_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.v))
BENCH_FILES := tb/failover_tb_pkg.sv tb/failover_tb.sv
BENCH_RUNS := virus_workload model_table model_events core_reset apb_reset walker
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

reset-x-check:
	$(PYTHON) scripts/reset_x_check --simulator "poppy sim" --build $(SIM_BUILD)/reset_x

reset-x-self-test:
	$(PYTHON) scripts/reset_x_check --simulator "poppy sim" --build $(SIM_BUILD)/reset_x --self-test
