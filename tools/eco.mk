# Release 1.2, the metal-only ECO of the top: synthesis of the patched RTL
# with the project's synthesis script and settings, and the ECO stages on
# release 1.1's routed top.
ECO_TOP_RTL = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/designs/failover_top.json 2>/dev/null)

.PHONY: synth-eco
synth-eco: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/hash/synth.sig: tools/synth.tcl constraints/failover_top.func.sdc $(ECO_SRC)/designs/failover_top.json \
	$(PIPE_BUILD)/views/failover_pipe_slow.lib FORCE
	$(update-signature)
$(ECO_BUILD)/hash/synth.sig: SIGNATURE_EXTRA = $(GATESYN_VERSION) $(shell cat $(ECO_BUILD)/hash/src.sig 2>/dev/null | sha256sum)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/hash/synth.sig
	@mkdir -p $(@D)/synth $(@D)/logs
	@echo "synthesis of the patched failover_top"
	DESIGN=failover_top SYNTH_OUT=$(@D)/synth SYNTH_NETLIST=$@ THREADS=$(THREADS) \
	SYNTH_SDC=constraints/failover_top.func.sdc SYNTH_FILES="$(ECO_TOP_RTL)" \
	BLACKBOX=failover_pipe BLACKBOX_LIB=$(PIPE_BUILD)/views/failover_pipe_slow.lib \
	$(GATESYN) tools/synth.tcl > $(@D)/logs/synth.log 2>&1 || { tail -30 $(@D)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]' $(@D)/logs/synth.log || true

# The patch is mapped onto the spare cells' types alone, at their LVT size.
ECO_SPARE_CELLS := NAND2x1 NOR2x1 INVx1 BUFx2 AOI22x1 OAI22x1 AO22x1 XOR2x1
ECO_MAP_LIBRARIES = $(foreach group,SIMPLE INVBUF AO OA,$(firstword $(wildcard \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*)))

$(ECO_BUILD)/patch_mapped.v: $(ECO_DIR)/patch.v tools/eco.mk
	@mkdir -p $(@D)/logs
	@cells=$$(for f in $(ECO_MAP_LIBRARIES); do zcat -f $$f | sed -n 's/^ *cell *( *\([A-Za-z0-9_]*\).*/\1/p'; done | sort -u); \
	allowed=" $(addsuffix _ASAP7_75t_L,$(ECO_SPARE_CELLS)) "; dont_use=""; \
	for cell in $$cells; do case "$$allowed" in *" $$cell "*) ;; *) dont_use="$$dont_use --dont-use $$cell";; esac; done; \
	$(GATESYN) --top status_sticky_patch $(addprefix --lib ,$(ECO_MAP_LIBRARIES)) $$dont_use -o $@ $< \
	    > $(@D)/logs/patch_map.log 2>&1 || { tail -20 $(@D)/logs/patch_map.log; exit 1; }
	@grep -E 'FLOW-040' $(@D)/logs/patch_map.log || true

$(ECO_BUILD)/plan.tcl $(ECO_BUILD)/gates.csv $(ECO_BUILD)/spares_used.txt $(ECO_BUILD)/spares.txt &: \
	$(ECO_BUILD)/patch_mapped.v $(ECO_DIR)/bind.tsv $(ECO_DIR)/barred.txt scripts/eco_plan.py $(TOP_BUILD)/final.def \
	$(TOP_BUILD)/spares.txt
	$(PYTHON) scripts/eco_plan.py --mapped $(ECO_BUILD)/patch_mapped.v --bind $(ECO_DIR)/bind.tsv --bar $(ECO_DIR)/barred.txt \
	    --def $(TOP_BUILD)/final.def --spares $(TOP_BUILD)/spares.txt --min-y 360 \
	    --plan $(ECO_BUILD)/plan.tcl --gates $(ECO_BUILD)/gates.csv \
	    --used $(ECO_BUILD)/spares_used.txt --unused $(ECO_BUILD)/spares.txt > $(ECO_BUILD)/logs/plan.log
	@head -2 $(ECO_BUILD)/logs/plan.log

# The ECO stages start from release 1.1's routed top, whose DEF must be the
# one that run T4 signed off.
ECO_BASE_SHA256 := 9299dc57239ddefb54bdf918022e95f25612f646960c7e62e93a1842624b8fbb
ECO_VIEW_FILES := $(addprefix $(PIPE_BUILD)/views/failover_pipe,.lef _slow.lib _fast.lib _typical.lib)
ECO_ENV = ECO_OUT=$(ECO_BUILD) THREADS=$(THREADS) SDC=constraints/failover_top.func.sdc \
	BLOCK_LEF=$(PIPE_VIEWS)/failover_pipe.lef BLOCK_GDS=$(PIPE_BUILD)/final.gds \
	BLOCK_LIB_SLOW=$(PIPE_VIEWS)/failover_pipe_slow.lib BLOCK_LIB_FAST=$(PIPE_VIEWS)/failover_pipe_fast.lib

.PHONY: eco-base eco-top
eco-base: $(TOP_BUILD)/final.def
	@digest=$$(sha256sum $(TOP_BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$digest" != "$(ECO_BASE_SHA256)" ]; then \
	    echo "eco-base: $(TOP_BUILD)/final.def has the SHA-256 $$digest, not release 1.1's $(ECO_BASE_SHA256)"; \
	    echo "eco-base: the ECO applies only to release 1.1's routed top"; exit 1; fi; \
	echo "eco-base: $(TOP_BUILD)/final.def is release 1.1's routed top ($$digest)"

eco-top: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/hash/edit.sig: $(ECO_DIR)/edit.tcl $(ECO_BUILD)/plan.tcl $(TOP_BUILD)/final.odb FORCE
	$(update-signature)
$(ECO_BUILD)/edit.def $(ECO_BUILD)/changed_nets.txt $(ECO_BUILD)/gained_pins.txt &: $(ECO_BUILD)/hash/edit.sig | eco-base
	@echo "ECO edit of failover_top"
	$(ECO_ENV) ECO_BASE_DB=$(TOP_BUILD)/final.odb ECO_PLAN=$(ECO_BUILD)/plan.tcl \
	    $(LAYPNR) -exit $(ECO_DIR)/edit.tcl > $(ECO_BUILD)/logs/edit.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/edit.log; exit 1; }
	@grep '^eco edit' $(ECO_BUILD)/logs/edit.log

ECO_REGISTER = $(shell sed -n 's/^set eco_register //p' $(ECO_BUILD)/plan.tcl 2>/dev/null)

$(ECO_BUILD)/hash/route.sig: $(ECO_DIR)/route.tcl $(ECO_BUILD)/edit.def $(ECO_BUILD)/changed_nets.txt \
	$(ECO_BUILD)/gained_pins.txt $(ECO_VIEW_FILES) FORCE
	$(update-signature)
$(ECO_BUILD)/hash/route.sig: SIGNATURE_EXTRA = $(LAYPNR_VERSION) $(THREADS)
$(ECO_BUILD)/routed_scratch.def $(ECO_BUILD)/branch.txt &: $(ECO_BUILD)/hash/route.sig
	@echo "ECO routing of failover_top"
	@mkdir -p $(ECO_BUILD)/reports
	$(ECO_ENV) $(LAYPNR) -exit $(ECO_DIR)/route.tcl > $(ECO_BUILD)/logs/route.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/route.log; exit 1; }
	@grep '^eco route' $(ECO_BUILD)/logs/route.log

$(ECO_BUILD)/final.def: $(ECO_BUILD)/routed_scratch.def scripts/eco_splice.py
	$(PYTHON) scripts/eco_splice.py $(ECO_BUILD)/edit.def $(ECO_BUILD)/routed_scratch.def \
	    --changed $(ECO_BUILD)/changed_nets.txt --branch $(ECO_BUILD)/branch.txt -o $@

$(ECO_BUILD)/hash/final.sig: $(ECO_DIR)/final.tcl $(ECO_BUILD)/final.def $(ECO_VIEW_FILES) $(PIPE_BUILD)/final.gds FORCE
	$(update-signature)
$(ECO_BUILD)/hash/final.sig: SIGNATURE_EXTRA = $(LAYPNR_VERSION) $(THREADS)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/hash/final.sig
	@echo "ECO final stage of failover_top"
	$(ECO_ENV) ECO_DEF=final.def ECO_REGISTER='$(ECO_REGISTER)' \
	    ECO_CLOCK_NET=$$(awk '$$2 == "clock" {print $$1}' $(ECO_BUILD)/changed_nets.txt) \
	    $(LAYPNR) -exit $(ECO_DIR)/final.tcl > $(ECO_BUILD)/logs/final.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/final.log; exit 1; }
	@cat $(ECO_BUILD)/reports/final.summary.txt
$(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb

# Registers whose next state the RTL change altered, from the equivalence of
# release 1.1's synthesized top with the patched one. The checker refuses a
# path through a link, so it runs in the resolved folder.
ECO_CHANGED_REGISTERS := u_north.u_status.register_word[5]$$_DFFE_PP_ u_north.u_status.uncorrectable_sticky$$_DFF_P_
.PHONY: eco-register-diff
eco-register-diff: $(ECO_BUILD)/synth.v $(TOP_BUILD)/synth.v
	@mkdir -p $(ECO_BUILD)/register_diff/in
	@cp $(TOP_BUILD)/synth.v $(ECO_BUILD)/register_diff/in/base.v
	@cp $(ECO_BUILD)/synth.v $(ECO_BUILD)/register_diff/in/eco.v
	@{ echo "input_paths: ['in/base.v', 'in/eco.v']"; \
	   echo "verilog_design1_top: 'failover_top'"; echo "verilog_design2_top: 'failover_top'"; \
	   echo "liberty_files: [$(call eqcheck_list,$(EQCHECK_LIBRARIES) $(abspath $(PIPE_VIEWS))/failover_pipe_slow.lib)]"; \
	   echo "mode: settled"; echo "clock: ['clk_core', 'apb_clk']"; echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; echo "threads: $(THREADS)"; echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	   echo "report_json: 'report.json'"; echo "log_file: 'eqcheck.log'"; } > $(ECO_BUILD)/register_diff/job.yaml
	@cd "$$(readlink -f $(ECO_BUILD)/register_diff)"; code=0; $(EQCHECK) --config job.yaml > job.out 2>&1 || code=$$?; \
	    case $$code in 0|1|2) ;; *) tail -20 job.out; echo "eco-register-diff: the checker ended with $$code"; exit 1;; esac
	$(PYTHON) scripts/eco_register_diff.py $(ECO_BUILD)/register_diff/report.json \
	    $(foreach register,$(ECO_CHANGED_REGISTERS),--expect '$(register)') | tee $(ECO_BUILD)/register_diff/summary.txt

# Timing of the joined clock leaf in release 1.1's top, by the same final
# stage, for the record's comparison.
.PHONY: eco-leaf-base
eco-leaf-base: $(ECO_BUILD)/base/reports/final.leaf.txt
$(ECO_BUILD)/base/reports/final.leaf.txt: $(ECO_DIR)/final.tcl $(TOP_BUILD)/final.def $(ECO_BUILD)/changed_nets.txt \
	$(ECO_BUILD)/plan.tcl
	@mkdir -p $(ECO_BUILD)/base/reports $(ECO_BUILD)/base/logs
	ln -sfn $(abspath $(TOP_BUILD))/final.def $(ECO_BUILD)/base/final.def
	$(ECO_ENV) ECO_OUT=$(ECO_BUILD)/base ECO_DEF=final.def \
	    ECO_REGISTER='u_north.u_status.register_word\[5\]$$_DFFE_PP_' \
	    ECO_CLOCK_NET=$$(awk '$$2 == "clock" {print $$1}' $(ECO_BUILD)/changed_nets.txt) \
	    $(LAYPNR) -exit $(ECO_DIR)/final.tcl > $(ECO_BUILD)/base/logs/final.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/base/logs/final.log; exit 1; }

.PHONY: eco-leaf-table
eco-leaf-table: $(ECO_BUILD)/base/reports/final.leaf.txt $(ECO_BUILD)/final.odb scripts/eco_leaf_table.py
	$(PYTHON) scripts/eco_leaf_table.py $(ECO_BUILD)/base/reports/final.leaf.txt $(ECO_BUILD)/reports/final.leaf.txt \
	    --register '$(ECO_REGISTER)' -o $(ECO_BUILD)/leaf_timing.csv
