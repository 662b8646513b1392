POPPY ?= poppy
GATESYN ?= gatesyn

SCAN_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBRARIES := $(foreach vt,LVT SLVT RVT,$(wildcard $(SCAN_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

# The cell models come from the Liberty files, which give none for the clock
# gate, so the bench's model of the clock gate and of the SRAM are added.
SCAN_MODELS = $(1)/scan_flush/cells.v tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v
SCAN_BUILD := $(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
	--Mdir {folder}/obj --top-module {top} -o {top} {files}
SCAN_RUN := {folder}/obj/{top}

%/scan_flush/cells.v: $(SCAN_LIBRARIES)
	@mkdir -p $(@D)
	@$(GATESYN) models $(addprefix --lib ,$(SCAN_LIBRARIES)) -o $@ > $(@D)/cells.log 2>&1 || { cat $(@D)/cells.log; exit 1; }

# $(1) level, $(2) build folder, $(3) top module, $(4) netlist, $(5) more
# options: clocks, held inputs, hardened blocks, $(6) netlists of the blocks
define scan-flush-level
.PHONY: scan-flush-$(1)
scan-flush-$(1): $(4) $(6) $(call SCAN_MODELS,$(2)) scripts/scan_flush.py
	@echo "$$(call both_grades,scan flush of $(3))"
	@$$(PYTHON) scripts/scan_flush.py $(4) --top $(3) $$(addprefix --models ,$(call SCAN_MODELS,$(2))) $(5) \
	    --work $(2)/scan_flush --build-command '$$(SCAN_BUILD)' --run-command '$$(SCAN_RUN)' --self-test \
	    | tee $(2)/scan_flush/report.txt
endef

# Shift holds both resets inactive, and at the top scan_mode bypasses their
# synchronizers. The partitions are hardened, so the top runs with the
# partition's own final netlist.
SCAN_TOP_OPTIONS = --clock clk_core --clock apb_clk --hold scan_en=1 --hold scan_mode=1 --hold rst_core_n=1 \
	--hold apb_rst_n=1 --block failover_pipe=$(PIPE_BUILD)/final.v
$(eval $(call scan-flush-level,pipe,$(PIPE_BUILD),failover_pipe,$(PIPE_BUILD)/final.v,\
	--clock clk_core --hold scan_en=1 --hold rst_core_n=1 --spares $(PIPE_BUILD)/spares.txt,$(PIPE_BUILD)/spares.txt))
$(eval $(call scan-flush-level,top,$(TOP_BUILD),failover_top,$(TOP_BUILD)/final.v,\
	$(SCAN_TOP_OPTIONS) --spares $(TOP_BUILD)/spares.txt,$(PIPE_BUILD)/final.v $(TOP_BUILD)/spares.txt))


$(PIPE_BUILD)/final.v: $(PIPE_BUILD)/final.odb
$(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb
$(PIPE_BUILD)/spares.txt $(PIPE_BUILD)/spares.def: $(PIPE_BUILD)/spares.odb
$(TOP_BUILD)/spares.txt $(TOP_BUILD)/spares.def: $(TOP_BUILD)/spares.odb
