# Hand-off of the ECO'd top of release 1.2 under build/handoff/failover_top_eco,
# from the ECO's final stage (tools/eco.mk). The module is still failover_top,
# with its constraints; the files are named after the hand-off.
ECO_HANDOFF = $(HANDOFF)/failover_top_eco
ECO_VIEWS = $(ECO_BUILD)/views
ECO_HANDOFF_NAME := failover_top_eco
ECO_OUT = $(ECO_HANDOFF)/$(ECO_HANDOFF_NAME)

.PHONY: handoff-eco views-eco
handoff: handoff-eco
handoff-reports: handoff-eco

$(ECO_OUT).gds: $(ECO_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(ECO_BUILD)/final.gds $@

$(ECO_OUT).def: $(ECO_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(ECO_BUILD)/final.def $@

$(ECO_OUT).spef: $(ECO_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(ECO_BUILD)/final.spef $@

$(ECO_OUT).physical.v: $(ECO_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(ECO_BUILD)/final.v $@

$(ECO_OUT).v: $(ECO_OUT).physical.v
	grep -v -E '$(PHYSICAL_ONLY)' $< > $@
	@echo "$(ECO_HANDOFF_NAME): $$(( $$(wc -l < $<) - $$(wc -l < $@) )) fill, decap and tap cells left out of $@"

$(ECO_HANDOFF)/sdc/$(ECO_HANDOFF_NAME).%.sdc: constraints/failover_top.%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The views are written as views-top writes the top's, from the ECO'd
# database, one corner a session.
$(ECO_BUILD)/hash/views.sig: flow/top/views.tcl $(wildcard flow/common/*.tcl) constraints/failover_top.func.sdc \
	$(ECO_BUILD)/final.odb $(PIPE_BUILD)/views/failover_pipe.lef \
	$(HANDOFF_CORNERS:%=$(PIPE_BUILD)/views/failover_pipe_%.lib) FORCE
	$(update-signature)
$(ECO_BUILD)/hash/views.sig: SIGNATURE_EXTRA = $(LAYPNR_VERSION)

$(ECO_VIEWS)/failover_top_%.lib: $(ECO_BUILD)/hash/views.sig
	@mkdir -p $(@D) $(ECO_BUILD)/logs
	grep -v '^set_driving_cell' constraints/failover_top.func.sdc > $(ECO_VIEWS)/failover_top.views.sdc
	$(TOP_ENV) BUILD=$(ECO_BUILD) SDC=$(ECO_VIEWS)/failover_top.views.sdc CORNERS=$* VIEWS=$(ECO_VIEWS) \
	    $(LAYPNR) -exit flow/top/views.tcl > $(ECO_BUILD)/logs/views_$*.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/views_$*.log; exit 1; }

$(ECO_VIEWS)/failover_top.lef: $(ECO_VIEWS)/failover_top_slow.lib

views-eco: $(ECO_VIEWS)/failover_top.lef $(HANDOFF_CORNERS:%=$(ECO_VIEWS)/failover_top_%.lib)

$(ECO_OUT).lef: $(ECO_VIEWS)/failover_top.lef
	@mkdir -p $(@D)
	sed '1{/generated-by/d}' $< > $@

$(ECO_OUT)_%.lib: $(ECO_VIEWS)/failover_top_%.lib
	@mkdir -p $(@D)
	sed '1{/generated-by/d}' $< > $@

# The chain that took the spare flip-flop is one longer, so the chain files
# are written again from the ECO's netlist.
$(ECO_OUT).scan_chains.csv $(ECO_OUT).scan_order.csv &: \
	$(ECO_BUILD)/final.odb $(PIPE_BUILD)/final.odb $(TOP_BUILD)/scan_flush/cells.v \
	tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v scripts/scan_chains.py scripts/scan_flush.py
	@mkdir -p $(ECO_HANDOFF)
	$(PYTHON) scripts/scan_chains.py $(ECO_BUILD)/final.v --top failover_top --models $(TOP_BUILD)/scan_flush/cells.v \
	    --models tb/models/ICGx1_ASAP7_75t_L.v --models tb/models/fakeram_256x64.v \
	    --block failover_pipe=$(PIPE_BUILD)/final.v \
	    --summary $(ECO_OUT).scan_chains.csv --order $(ECO_OUT).scan_order.csv

# the spare map with the used spares marked, and the report that checked it
# against release 1.1's layout and spare list
$(ECO_OUT).spares.csv $(ECO_OUT).spare_reach.csv &: \
	$(ECO_BUILD)/final.odb $(ECO_BUILD)/spares.txt $(ECO_BUILD)/spares_used.txt $(TOP_BUILD)/final.def \
	$(TOP_BUILD)/spares.txt scripts/spare_report.py
	@mkdir -p $(ECO_HANDOFF)
	$(PYTHON) scripts/spare_report.py --level failover_top --def $(ECO_BUILD)/final.def --spares $(ECO_BUILD)/spares.txt \
	    --used $(ECO_BUILD)/spares_used.txt --base-def $(TOP_BUILD)/final.def --base-spares $(TOP_BUILD)/spares.txt \
	    --synth $(ECO_BUILD)/synth.v --radius $(SPARE_RADIUS_UM) --map $(ECO_OUT).spares.csv \
	    --reach $(ECO_OUT).spare_reach.csv > $(ECO_OUT).spare_report.txt \
	    || { cat $(ECO_OUT).spare_report.txt; rm -f $(ECO_OUT).spares.csv $(ECO_OUT).spare_reach.csv; exit 1; }

# used spares, rewired and rerouted nets and changed layers, against release
# 1.1's routed top
$(ECO_OUT).changes.csv $(ECO_OUT).changes.txt &: \
	$(ECO_BUILD)/final.odb $(TOP_BUILD)/final.def $(ECO_BUILD)/changed_nets.txt $(ECO_BUILD)/spares_used.txt \
	scripts/eco_changes.py
	@mkdir -p $(ECO_HANDOFF)
	$(PYTHON) scripts/eco_changes.py --base $(TOP_BUILD)/final.def --eco $(ECO_BUILD)/final.def \
	    --changed $(ECO_BUILD)/changed_nets.txt --used $(ECO_BUILD)/spares_used.txt --self-test \
	    --csv $(ECO_OUT).changes.csv --summary $(ECO_OUT).changes.txt

ECO_HANDOFF_FILES = $(addprefix $(ECO_OUT),.gds .def .spef .physical.v .v .lef \
	.scan_chains.csv .spares.csv .changes.csv) $(HANDOFF_CORNERS:%=$(ECO_OUT)_%.lib) \
	$(HANDOFF_MODES:%=$(ECO_HANDOFF)/sdc/$(ECO_HANDOFF_NAME).%.sdc)

handoff-eco: $(ECO_HANDOFF_FILES)
	@ls -l $(ECO_HANDOFF)
