# $(1) layout, $(2) spare list, $(3) log
check-floorplan-top-run = $(PYTHON) scripts/check_floorplan.py top $(1) \
	--block-lef $(abspath $(PIPE_VIEWS)/failover_pipe.lef) --spares $(2) --self-test > $(3) 2>&1 \
	|| { cat $(3); exit 1; }

.PHONY: check-floorplan-top check-floorplan-eco
check-floorplan-top: $(TOP_BUILD)/spares.odb
	$(call check-floorplan-top-run,$(TOP_BUILD)/spares.def,$(TOP_BUILD)/spares.txt,$(TOP_BUILD)/logs/check_floorplan.log)
	@cat $(TOP_BUILD)/logs/check_floorplan.log

# The ECO'd top has no placed database of its own, so its routed layout is
# checked, with the unused spares taken out of the scan check.
check-floorplan-eco: $(ECO_TOP_BUILD)/final.def $(ECO_SPARES)
	@mkdir -p $(CHECKS_BUILD)
	$(call check-floorplan-top-run,$(ECO_TOP_BUILD)/final.def,$(ECO_SPARES),$(CHECKS_BUILD)/check_floorplan_top_eco.log)
	@cat $(CHECKS_BUILD)/check_floorplan_top_eco.log
