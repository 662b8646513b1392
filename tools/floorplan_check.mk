# $(1) layout, $(2) spare list, $(3) log
check-floorplan-top-run = $(PYTHON) scripts/check_floorplan.py top $(1) \
	--block-lef $(abspath $(PIPE_VIEWS)/failover_pipe.lef) --spares $(2) --self-test > $(3) 2>&1 \
	|| { cat $(3); exit 1; }

.PHONY: check-floorplan-top
check-floorplan-top: $(TOP_BUILD)/spares.odb
	@echo "$(call both_grades,floorplan and scan check of failover_top)"
	$(call check-floorplan-top-run,$(TOP_BUILD)/spares.def,$(TOP_BUILD)/spares.txt,$(TOP_BUILD)/logs/check_floorplan.log)
	@cat $(TOP_BUILD)/logs/check_floorplan.log
