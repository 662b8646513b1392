# Hand-off views of both levels under build/handoff. handoff-views needs only
# the layouts; handoff also takes the reports of the sign-off runs of both
# levels in every grade, which must have read the layouts and constraints
# that are handed off.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_PROCESSES := SS TT FF
TOP_VIEWS := $(TOP_BUILD)/views
PIPE_HANDOFF := $(HANDOFF)/failover_pipe
TOP_HANDOFF := $(HANDOFF)/failover_top

# fill, decap and tap cells, which the logical netlist leaves out
PHYSICAL_ONLY := ^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$

.PHONY: handoff handoff-views handoff-reports views-top update-views-pipe update-views-top

# $(1) level, $(2) build folder, $(3) views folder, $(4) hand-off folder,
# $(5) more inputs and $(6) more options of the scan chain file
define handoff-level
$(4)/$(1).gds: $(2)/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final.gds $$@

$(4)/$(1).def: $(2)/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final.def $$@

$(4)/$(1).spef: $(2)/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final.spef $$@

$(4)/$(1).physical.v: $(2)/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@

$(4)/$(1).v: $(4)/$(1).physical.v
	grep -v -E '$$(PHYSICAL_ONLY)' $$< > $$@
	@echo "$(1): $$$$(( $$$$(wc -l < $$<) - $$$$(wc -l < $$@) )) fill, decap and tap cells left out of $$@"

# The abstracts lose the first line, which names the writer, as they are
# committed under views/.
$(4)/$(1).lef: $(3)/$(1).lef
	@mkdir -p $$(@D)
	sed '1{/generated-by/d}' $$< > $$@

$(4)/$(1)_%.lib: $(3)/$(1)_%.lib
	@mkdir -p $$(@D)
	sed '1{/generated-by/d}' $$< > $$@

$(4)/sdc/$(1)%.sdc: constraints/$(1)%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(4)/$(1).scan_chains.csv $(4)/$(1).scan_order.csv &: $(2)/final.odb $(2)/scan_flush/cells.v \
	tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v scripts/scan_chains.py scripts/scan_flush.py $(5)
	$$(PYTHON) scripts/scan_chains.py $(2)/final.v --top $(1) --models $(2)/scan_flush/cells.v \
	    --models tb/models/ICGx1_ASAP7_75t_L.v --models tb/models/fakeram_256x64.v $(6) \
	    --summary $(4)/$(1).scan_chains.csv --order $(4)/$(1).scan_order.csv

# the spare map, with the report that checked it
$(4)/$(1).spares.csv: $(2)/final.odb $(2)/spares.txt scripts/spare_report.py
	@mkdir -p $$(@D)
	$$(PYTHON) scripts/spare_report.py --level $(1) --def $(2)/final.def --spares $(2)/spares.txt \
	    --synth $(2)/synth.v --radius $$(SPARE_RADIUS_UM) --map $$@ > $(4)/$(1).spare_report.txt \
	    || { cat $(4)/$(1).spare_report.txt; rm -f $$@; exit 1; }

# the shift mode's constraints and each grade's functional ones
$(1)_HANDOFF_FILES := $(addprefix $(4)/$(1),.gds .def .spef .physical.v .v .lef .pins.csv .scan_chains.csv .spares.csv) \
	$(HANDOFF_CORNERS:%=$(4)/$(1)_%.lib) $(4)/sdc/$(1).shift.sdc \
	$(foreach grade,$(GRADES),$(4)/sdc/$(1)$(GRADE_SUFFIX_$(grade)).func.sdc)
endef

$(eval $(call handoff-level,failover_pipe,$(PIPE_BUILD),$(PIPE_BUILD)/views,$(PIPE_HANDOFF),,))
$(eval $(call handoff-level,failover_top,$(TOP_BUILD),$(TOP_VIEWS),$(TOP_HANDOFF),$(PIPE_BUILD)/final.odb,\
	--block failover_pipe=$(PIPE_BUILD)/final.v))

$(PIPE_HANDOFF)/failover_pipe.pins.csv: $(PIPE_BUILD)/final.odb scripts/pin_map.py
	$(PYTHON) scripts/pin_map.py $(PIPE_BUILD)/final.def --pins $@

$(TOP_HANDOFF)/failover_top.pins.csv $(TOP_HANDOFF)/failover_top.bumps.csv &: $(TOP_BUILD)/final.odb \
	scripts/pin_map.py scripts/bump_sources.py
	$(PYTHON) scripts/pin_map.py $(TOP_BUILD)/final.def --pins $(TOP_HANDOFF)/failover_top.pins.csv \
	    --bumps $(TOP_HANDOFF)/failover_top.bumps.csv

# The sign-off run of each level reads its abstracts as committed, so they
# are written along with the views.
views-pipe: $(PIPE_HANDOFF)/failover_pipe.lef $(HANDOFF_CORNERS:%=$(PIPE_HANDOFF)/failover_pipe_%.lib)
views-top: $(HANDOFF_CORNERS:%=$(TOP_VIEWS)/failover_top_%.lib) $(TOP_HANDOFF)/failover_top.lef \
	$(HANDOFF_CORNERS:%=$(TOP_HANDOFF)/failover_top_%.lib)

handoff-views: views-pipe views-top $(failover_pipe_HANDOFF_FILES) $(failover_top_HANDOFF_FILES) \
	$(TOP_HANDOFF)/failover_top.bumps.csv
	@ls -l $(PIPE_HANDOFF) $(TOP_HANDOFF)

# Reports of each grade's sign-off runs under reports/<grade>/ of each level,
# the resolved constraints that they read under sdc/, named as their
# configuration, and the block's IR drop of each grade, then the manifest.
HANDOFF_GRADES = $(foreach grade,$(GRADES),--grade $(grade)=$(GRADE_PERIOD_$(grade)))
handoff_runs = $(foreach grade,$(GRADES),$(addprefix --run $(grade):,$(HANDOFF_RUNS_$(grade))))

handoff: handoff-views handoff-reports

# $(1) grade, $(2) suffix of its configurations
define handoff-grade
HANDOFF_RUNS_$(1) ?= failover_pipe=$$(PIPE_RUN_$(1)) failover_top=$$(TOP_RUN_$(1))

.PHONY: handoff-reports-$(1)
handoff-reports-$(1): handoff-views
	$$(PYTHON) scripts/handoff_manifest.py $$(HANDOFF) --check --self-test $$(HANDOFF_GRADES) \
	    $$(addprefix --run $(1):,$$(HANDOFF_RUNS_$(1)))
	@for run in $$(HANDOFF_RUNS_$(1)); do \
	    level=$$$${run%%=*}; folder=$$$${run#*=}; target=$$(HANDOFF)/$$$$level; reports=$$$$target/reports/$(1); \
	    mkdir -p $$$$reports/ir $$$$reports/timing $$$$target/sdc; \
	    cp $$$$folder/report.json $$$$reports/signoff.json; \
	    cp $$$$folder/power/instances.tsv $$$$reports/power_instances.tsv; \
	    for net in VDD VSS; do cp $$$$folder/ir/$$$$net.log $$$$folder/ir/$$$$net.voltage.csv $$$$reports/ir/; done; \
	    for mode in $$(HANDOFF_MODES); do for process in $$(HANDOFF_PROCESSES); do \
	        timing=$$$$folder/timing/$$$$mode/$$$$process; \
	        cp $$$$timing/effective.sdc $$$$target/sdc/$$$$level$(2).$$$$mode.$$$$process.sdc; \
	        cp $$$$timing/setup.rpt $$$$reports/timing/$$$$mode.$$$$process.setup.rpt; \
	        cp $$$$timing/hold.rpt $$$$reports/timing/$$$$mode.$$$$process.hold.rpt; \
	    done; done; \
	    echo "$$$$level in grade $(1): reports of $$$$folder copied"; \
	done
	@mkdir -p $$(HANDOFF)/block_ir/$(1)
	@code=0; $$(call block_ir,$(1)) --out $$(HANDOFF)/block_ir/$(1) > $$(HANDOFF)/block_ir/$(1)/log.txt 2>&1 || code=$$$$?; \
	    grep -E '^(pass|fail|block IR|grade)' $$(HANDOFF)/block_ir/$(1)/log.txt; \
	    if [ $$$$code -gt 1 ]; then echo "handoff: the block IR analysis of grade $(1) could not run"; exit 1; fi
endef

$(foreach grade,$(GRADES),$(eval $(call handoff-grade,$(grade),$(GRADE_SUFFIX_$(grade)))))

handoff-reports: $(GRADES:%=handoff-reports-%)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_GRADES) $(handoff_runs) \
	    $(foreach grade,$(GRADES),--expect block_ir/$(grade)/report.txt) $(addprefix --skip ,$(HANDOFF_SKIP))

# committed abstracts, which sign-off's rebuilt check holds to a fresh build
update-views-pipe: $(PIPE_HANDOFF)/failover_pipe.lef $(HANDOFF_CORNERS:%=$(PIPE_HANDOFF)/failover_pipe_%.lib)
	mkdir -p views
	cp $^ views/

update-views-top: $(TOP_HANDOFF)/failover_top.lef
	mkdir -p views
	cp $^ views/

# The top's views are written from its constraints without their driving
# cells, as the partition's are, one corner a session. Their signature holds
# the view script, the scripts it sources, the constraints, the database, the
# partition's views and the router's version.
$(TOP_BUILD)/hash/views.sig: flow/top/views.tcl $(wildcard flow/common/*.tcl) $(TOP_SDC) \
	$(TOP_BUILD)/final.odb $(PIPE_BUILD)/views/failover_pipe.lef \
	$(HANDOFF_CORNERS:%=$(PIPE_BUILD)/views/failover_pipe_%.lib) FORCE
	$(update-signature)
$(TOP_BUILD)/hash/views.sig: SIGNATURE_EXTRA = $(LAYPNR_VERSION)

$(TOP_VIEWS)/failover_top_%.lib: $(TOP_BUILD)/hash/views.sig
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TOP_SDC) > $(TOP_VIEWS)/failover_top.views.sdc
	$(TOP_ENV) SDC=$(TOP_VIEWS)/failover_top.views.sdc CORNERS=$* VIEWS=$(TOP_VIEWS) \
	    $(LAYPNR) -exit flow/top/views.tcl > $(TOP_BUILD)/logs/views_$*.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/views_$*.log; exit 1; }

$(TOP_VIEWS)/failover_top.lef: $(TOP_VIEWS)/failover_top_slow.lib
