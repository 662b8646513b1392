GATESYN ?= gatesyn
GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null | head -1)

.PHONY: synth-pipe synth-top
synth-pipe: $(PIPE_BUILD)/synth.v
synth-top: $(TOP_BUILD)/synth.v

$(PIPE_BUILD)/hash/synth.sig: tools/synth.tcl $(PIPE_SDC) $(PIPE_RTL) FORCE
	$(update-signature)
$(PIPE_BUILD)/hash/synth.sig: SIGNATURE_EXTRA = $(GATESYN_VERSION) $(PIPE_RTL)

$(PIPE_BUILD)/synth.v: $(PIPE_BUILD)/hash/synth.sig
	@mkdir -p $(@D)/synth $(@D)/logs
	@echo "synthesis of failover_pipe"
	DESIGN=failover_pipe SYNTH_OUT=$(@D)/synth SYNTH_NETLIST=$@ THREADS=$(THREADS) \
	SYNTH_SDC=$(PIPE_SDC) SYNTH_FILES="$(PIPE_RTL)" \
	$(GATESYN) tools/synth.tcl > $(@D)/logs/synth.log 2>&1 || { tail -30 $(@D)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]' $(@D)/logs/synth.log || true

# The top sees the partition as a black box, timed by its slow view.
PIPE_SLOW_VIEW := $(PIPE_BUILD)/views/failover_pipe_slow.lib

$(TOP_BUILD)/hash/synth.sig: tools/synth.tcl $(TOP_SDC) $(TOP_RTL) $(PIPE_SLOW_VIEW) FORCE
	$(update-signature)
$(TOP_BUILD)/hash/synth.sig: SIGNATURE_EXTRA = $(GATESYN_VERSION) $(TOP_RTL)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/hash/synth.sig
	@mkdir -p $(@D)/synth $(@D)/logs
	@echo "synthesis of failover_top"
	DESIGN=failover_top SYNTH_OUT=$(@D)/synth SYNTH_NETLIST=$@ THREADS=$(THREADS) \
	SYNTH_SDC=$(TOP_SDC) SYNTH_FILES="$(TOP_RTL)" \
	BLACKBOX=failover_pipe BLACKBOX_LIB=$(PIPE_SLOW_VIEW) \
	$(GATESYN) tools/synth.tcl > $(@D)/logs/synth.log 2>&1 || { tail -30 $(@D)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]' $(@D)/logs/synth.log || true
