# hand-off views of both levels: GDS, LEF, Liberty by corner, netlist,
# parasitics and constraints
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
TOP_VIEWS := $(TOP_BUILD)/views

.PHONY: handoff views-top
handoff: views-pipe views-top $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v
	mkdir -p $(HANDOFF)/failover_pipe $(HANDOFF)/failover_top
	cp $(PIPE_BUILD)/final.gds $(PIPE_BUILD)/final.v $(PIPE_BUILD)/final.spef $(HANDOFF)/failover_pipe/
	cp $(PIPE_VIEWS)/failover_pipe.lef $(PIPE_VIEWS)/failover_pipe_*.lib $(HANDOFF)/failover_pipe/
	cp constraints/failover_pipe.func.sdc constraints/failover_pipe.shift.sdc $(HANDOFF)/failover_pipe/
	cp $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(HANDOFF)/failover_top/
	cp $(TOP_VIEWS)/failover_top.lef $(TOP_VIEWS)/failover_top_*.lib $(HANDOFF)/failover_top/
	cp constraints/failover_top.func.sdc constraints/failover_top.shift.sdc $(HANDOFF)/failover_top/
	@ls -l $(HANDOFF)/*

views-top: $(HANDOFF_CORNERS:%=$(TOP_VIEWS)/failover_top_%.lib)

# written from the constraints without their driving cells, as the
# partition's views are
$(TOP_VIEWS)/failover_top.views.sdc: constraints/failover_top.func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_VIEWS)/failover_top_%.lib: $(TOP_BUILD)/final.odb $(TOP_VIEWS)/failover_top.views.sdc flow/top/views.tcl
	$(TOP_ENV) SDC=$(TOP_VIEWS)/failover_top.views.sdc CORNERS=$* VIEWS=$(TOP_VIEWS) \
	    $(LAYPNR) -exit flow/top/views.tcl > $(TOP_BUILD)/logs/views_$*.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/views_$*.log; exit 1; }
