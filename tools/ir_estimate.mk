# Static IR estimate of the placed top at the virus power, with the drop at
# each spare cluster. The partitions draw the power of their own sign-off run,
# and the top's cells take the activity of the top's sign-off run.
IR_ESTIMATE_DB ?= $(TOP_BUILD)/spares.odb
IR_ESTIMATE_OUT ?= $(TOP_BUILD)/ir_estimate
IR_ESTIMATE_SPARES ?= $(TOP_BUILD)/spares.txt
IR_ESTIMATE_PARTITION ?= $(SIGNOFF_BUILD)/failover_pipe
IR_ESTIMATE_ACTIVITY ?= $(SIGNOFF_BUILD)/failover_top/activity/activity.tcl
IR_ESTIMATE_SIGNOFF ?= $(SIGNOFF_BUILD)/failover_top/ir

# transitions per clk_core period of a pin that no run names
IR_DEFAULT_ACTIVITY := 0.1

IR_ESTIMATE_ENV = $(TOP_ENV) BUILD=$(patsubst %/,%,$(dir $(IR_ESTIMATE_DB))) CORNERS=slow \
	IR_ESTIMATE_DB=$(IR_ESTIMATE_DB) IR_ESTIMATE_OUT=$(IR_ESTIMATE_OUT) IR_SUPPLY_VOLTS=$(IR_REFERENCE_VOLTS) \
	IR_PARTITION_RUN=$(IR_ESTIMATE_PARTITION) IR_ACTIVITY=$(IR_ESTIMATE_ACTIVITY) \
	IR_DEFAULT_ACTIVITY=$(IR_DEFAULT_ACTIVITY) IR_SOURCES=signoff/failover_top.toml

.PHONY: ir-estimate-top
ir-estimate-top:
	@mkdir -p $(IR_ESTIMATE_OUT)
	$(IR_ESTIMATE_ENV) $(LAYPNR) -exit flow/top/ir_estimate.tcl > $(IR_ESTIMATE_OUT)/stage.log 2>&1 \
	    || { tail -30 $(IR_ESTIMATE_OUT)/stage.log; exit 1; }
	$(PYTHON) scripts/ir_estimate.py $(IR_ESTIMATE_OUT) --reference-volts $(IR_REFERENCE_VOLTS) \
	    --limits signoff/failover_top.limits.toml $(if $(IR_ESTIMATE_SPARES),--spares $(IR_ESTIMATE_SPARES)) \
	    $(if $(IR_ESTIMATE_SIGNOFF),--signoff $(IR_ESTIMATE_SIGNOFF)) --self-test 2>&1 \
	    | tee $(IR_ESTIMATE_OUT)/summary.txt
