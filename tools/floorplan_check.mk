.PHONY: check-floorplan-top
check-floorplan-top: $(TOP_BUILD)/spares.odb
	$(PYTHON) scripts/check_floorplan.py top $(TOP_BUILD)/spares.def --block-lef $(abspath $(PIPE_VIEWS)/failover_pipe.lef) \
	    --spares $(TOP_BUILD)/spares.txt --self-test > $(TOP_BUILD)/logs/check_floorplan.log 2>&1 \
	    || { cat $(TOP_BUILD)/logs/check_floorplan.log; exit 1; }
	@cat $(TOP_BUILD)/logs/check_floorplan.log
