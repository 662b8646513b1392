# Setup at the slow corner on a placed database, with the wire estimate of
# placement and ideal clocks, or after the tree: every endpoint below the
# margin with its worst slack, sorted into classes by
# scripts/endpoint_classes.py.
PLACED_TIMING_BUILD ?= build/checks/placed
# TIMED_STAGE names the database: place here unless given
placed_stage = $(or $(TIMED_STAGE),place)
SLACK_MARGIN ?= 400
PATH_MARGIN ?= 100

.PHONY: placed-timing-pipe placed-timing-top
placed-timing-pipe: $(PIPE_BUILD)/$(placed_stage).odb
	@mkdir -p $(PLACED_TIMING_BUILD)/pipe_$(placed_stage)
	$(PIPE_ENV) CORNERS=slow SLACK_MARGIN=$(SLACK_MARGIN) PATH_MARGIN=$(PATH_MARGIN) STAGE_INPUT=$(placed_stage) ENDPOINTS=$(PLACED_TIMING_BUILD)/pipe_$(placed_stage)/endpoints.csv \
	    PATHS=$(PLACED_TIMING_BUILD)/pipe_$(placed_stage)/paths.txt $(LAYPNR) -exit scripts/placed_timing.tcl \
	    > $(PLACED_TIMING_BUILD)/pipe_$(placed_stage)/timing.log 2>&1 || { tail -20 $(PLACED_TIMING_BUILD)/pipe_$(placed_stage)/timing.log; exit 1; }
	@grep -E '^(placed timing|setup_)' $(PLACED_TIMING_BUILD)/pipe_$(placed_stage)/timing.log
	$(PYTHON) scripts/endpoint_classes.py --level failover_pipe $(PLACED_TIMING_BUILD)/pipe_$(placed_stage)/endpoints.csv --margin $(SLACK_MARGIN) --self-test \
	    | tee $(PLACED_TIMING_BUILD)/pipe_$(placed_stage)/classes.txt

placed-timing-top: $(TOP_BUILD)/$(placed_stage).odb
	@mkdir -p $(PLACED_TIMING_BUILD)/top_$(placed_stage)
	$(TOP_ENV) CORNERS=slow SLACK_MARGIN=$(SLACK_MARGIN) PATH_MARGIN=$(PATH_MARGIN) STAGE_INPUT=$(placed_stage) ENDPOINTS=$(PLACED_TIMING_BUILD)/top_$(placed_stage)/endpoints.csv \
	    PATHS=$(PLACED_TIMING_BUILD)/top_$(placed_stage)/paths.txt $(LAYPNR) -exit scripts/placed_timing.tcl \
	    > $(PLACED_TIMING_BUILD)/top_$(placed_stage)/timing.log 2>&1 || { tail -20 $(PLACED_TIMING_BUILD)/top_$(placed_stage)/timing.log; exit 1; }
	@grep -E '^(placed timing|setup_)' $(PLACED_TIMING_BUILD)/top_$(placed_stage)/timing.log
	$(PYTHON) scripts/endpoint_classes.py --level failover_top $(PLACED_TIMING_BUILD)/top_$(placed_stage)/endpoints.csv --margin $(SLACK_MARGIN) --self-test \
	    | tee $(PLACED_TIMING_BUILD)/top_$(placed_stage)/classes.txt

# The reset's assertion from rst_core_n to the ready outputs in each grade,
# with that grade's constraints, on the routed layout unless TIMED_STAGE
# names another stage. It reads the database that it is given and never
# builds one.
reset_stage = $(or $(TIMED_STAGE),final)
reset_inputs = $(TOP_BUILD)/$(reset_stage).odb $(if $(filter final,$(reset_stage)),$(TOP_BUILD)/final.spef)

# $(1) grade, $(2) suffix of its constraints
define reset-assertion
.PHONY: reset-assertion-top-$(1)
reset-assertion-top-$(1): RESET_OUT = $$(CHECKS_BUILD)/$(1)/reset_assertion_$$(reset_stage)
reset-assertion-top-$(1):
	@for input in $$(reset_inputs); do \
	    test -f $$$$input || { echo "reset-assertion-top-$(1): no $$$$input"; exit 1; }; \
	done
	@mkdir -p $$(RESET_OUT) && rm -f $$(RESET_OUT)/report.txt
	$$(TOP_ENV) SDC=constraints/failover_top$(2).func.sdc CORNERS=slow STAGE_INPUT=$$(reset_stage) RESET_SELF_TEST=1 \
	    RESET_REPORT=$$(RESET_OUT)/report.txt RESET_PATHS=$$(RESET_OUT)/paths.txt \
	    $$(LAYPNR) -exit scripts/reset_assertion.tcl > $$(RESET_OUT)/timing.log 2>&1 \
	    || { tail -20 $$(RESET_OUT)/timing.log; exit 1; }
	@cat $$(RESET_OUT)/report.txt
	@grep -q '^reset assertion PASS' $$(RESET_OUT)/report.txt && grep -q '^self-test PASS' $$(RESET_OUT)/report.txt
endef

$(foreach grade,$(GRADES),$(eval $(call reset-assertion,$(grade),$(GRADE_SUFFIX_$(grade)))))

.PHONY: reset-assertion-top
reset-assertion-top: $(GRADES:%=reset-assertion-top-%)
