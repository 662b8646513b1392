.PHONY: check-floorplan-top
check-floorplan-top: $(TOP_BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py top $(TOP_BUILD)/place.def --block-lef $(abspath $(PIPE_VIEWS)/failover_pipe.lef) \
	    --self-test > $(TOP_BUILD)/logs/check_floorplan.log 2>&1 \
	    || { cat $(TOP_BUILD)/logs/check_floorplan.log; exit 1; }
	@cat $(TOP_BUILD)/logs/check_floorplan.log
