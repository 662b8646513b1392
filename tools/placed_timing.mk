# Setup at the slow corner on a placed database, with the wire estimate of
# placement and ideal clocks, or after the tree: every endpoint below the
# margin with its worst slack, sorted into classes by
# scripts/endpoint_classes.py.
PLACED_TIMING_BUILD ?= build/checks/placed
TIMED_STAGE ?= place
SLACK_MARGIN ?= 400
PATH_MARGIN ?= 100

.PHONY: placed-timing-pipe placed-timing-top
placed-timing-pipe: $(PIPE_BUILD)/$(TIMED_STAGE).odb
	@mkdir -p $(PLACED_TIMING_BUILD)/pipe_$(TIMED_STAGE)
	$(PIPE_ENV) CORNERS=slow SLACK_MARGIN=$(SLACK_MARGIN) PATH_MARGIN=$(PATH_MARGIN) STAGE_INPUT=$(TIMED_STAGE) ENDPOINTS=$(PLACED_TIMING_BUILD)/pipe_$(TIMED_STAGE)/endpoints.csv \
	    PATHS=$(PLACED_TIMING_BUILD)/pipe_$(TIMED_STAGE)/paths.txt $(LAYPNR) -exit scripts/placed_timing.tcl \
	    > $(PLACED_TIMING_BUILD)/pipe_$(TIMED_STAGE)/timing.log 2>&1 || { tail -20 $(PLACED_TIMING_BUILD)/pipe_$(TIMED_STAGE)/timing.log; exit 1; }
	@grep -E '^(placed timing|setup_)' $(PLACED_TIMING_BUILD)/pipe_$(TIMED_STAGE)/timing.log
	$(PYTHON) scripts/endpoint_classes.py --level failover_pipe $(PLACED_TIMING_BUILD)/pipe_$(TIMED_STAGE)/endpoints.csv --margin $(SLACK_MARGIN) --self-test \
	    | tee $(PLACED_TIMING_BUILD)/pipe_$(TIMED_STAGE)/classes.txt

placed-timing-top: $(TOP_BUILD)/$(TIMED_STAGE).odb
	@mkdir -p $(PLACED_TIMING_BUILD)/top_$(TIMED_STAGE)
	$(TOP_ENV) CORNERS=slow SLACK_MARGIN=$(SLACK_MARGIN) PATH_MARGIN=$(PATH_MARGIN) STAGE_INPUT=$(TIMED_STAGE) ENDPOINTS=$(PLACED_TIMING_BUILD)/top_$(TIMED_STAGE)/endpoints.csv \
	    PATHS=$(PLACED_TIMING_BUILD)/top_$(TIMED_STAGE)/paths.txt $(LAYPNR) -exit scripts/placed_timing.tcl \
	    > $(PLACED_TIMING_BUILD)/top_$(TIMED_STAGE)/timing.log 2>&1 || { tail -20 $(PLACED_TIMING_BUILD)/top_$(TIMED_STAGE)/timing.log; exit 1; }
	@grep -E '^(placed timing|setup_)' $(PLACED_TIMING_BUILD)/top_$(TIMED_STAGE)/timing.log
	$(PYTHON) scripts/endpoint_classes.py --level failover_top $(PLACED_TIMING_BUILD)/top_$(TIMED_STAGE)/endpoints.csv --margin $(SLACK_MARGIN) --self-test \
	    | tee $(PLACED_TIMING_BUILD)/top_$(TIMED_STAGE)/classes.txt

# The reset's assertion through the gate synchronizers' clear pins to the
# top's outputs, which neither the flow nor sign-off times. It reads the
# database that it is given and never builds one.
.PHONY: reset-assertion-top
reset-assertion-top:
	@test -f $(TOP_BUILD)/$(TIMED_STAGE).odb || { echo "reset-assertion-top: no $(TOP_BUILD)/$(TIMED_STAGE).odb"; exit 1; }
	@mkdir -p $(PLACED_TIMING_BUILD)/reset_$(TIMED_STAGE)
	$(TOP_ENV) CORNERS=slow STAGE_INPUT=$(TIMED_STAGE) RESET_REPORT=$(PLACED_TIMING_BUILD)/reset_$(TIMED_STAGE)/report.txt \
	    $(LAYPNR) -exit scripts/reset_assertion.tcl > $(PLACED_TIMING_BUILD)/reset_$(TIMED_STAGE)/timing.log 2>&1 \
	    || { tail -20 $(PLACED_TIMING_BUILD)/reset_$(TIMED_STAGE)/timing.log; exit 1; }
	@grep -E 'VIOLATED|MET' $(PLACED_TIMING_BUILD)/reset_$(TIMED_STAGE)/report.txt | head -12
