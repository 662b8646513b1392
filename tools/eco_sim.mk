# unit test of the status registers of the ECO status_sticky, in poppy
# usage: make eco-status-unit (after make eco-src)

ECO_SRC ?= build/eco/src
ECO_UNIT_BUILD ?= build/eco/unit
ECO_UNIT_FILES = $(ECO_SRC)/rtl/failover_pkg.sv $(ECO_SRC)/rtl/clock_gate.sv $(ECO_SRC)/rtl/saturating_counter.sv \
  $(ECO_SRC)/rtl/status_registers.sv $(ECO_SRC)/tb/models/ICGx1_ASAP7_75t_L.v eco/status_sticky/status_unit_tb.sv

.PHONY: eco-status-unit
eco-status-unit: $(ECO_SRC)/designs/failover_top.json
	@mkdir -p $(ECO_UNIT_BUILD)
	@printf '%s\n' $(ECO_UNIT_FILES) > $(ECO_UNIT_BUILD)/files.f
	@status=0; \
	poppy sim -f $(ECO_UNIT_BUILD)/files.f --top status_unit_tb --threads 1 > $(ECO_UNIT_BUILD)/unit.log 2>&1 || status=$$?; \
	grep -h '^ERROR' $(ECO_UNIT_BUILD)/unit.log | head -n 20 || true; \
	last=$$(grep '^UNIT ' $(ECO_UNIT_BUILD)/unit.log | tail -n 1 || true); \
	echo "$${last:-UNIT FAIL: no verdict, see $(ECO_UNIT_BUILD)/unit.log}"; \
	[ $$status = 0 ] && [ "$$last" = "UNIT PASS" ]
CI_TARGETS += eco-status-unit
