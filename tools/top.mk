LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYPNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null | head -1)

PIPE_VIEWS := $(PIPE_BUILD)/views
TOP_COMMON := $(wildcard flow/common/*.tcl) flow/top/regions.tcl

# The partition enters as its abstract: the LEF, and a Liberty view for each
# corner that exists yet.
TOP_ENV = LEVEL=top DESIGN=failover_top BUILD=$(TOP_BUILD) THREADS=$(THREADS) \
	SDC=constraints/failover_top.func.sdc \
	BLOCK_LEFS=$(PIPE_VIEWS)/failover_pipe.lef \
	BLOCK_LIBS_SLOW="$(wildcard $(PIPE_VIEWS)/failover_pipe_slow.lib)" \
	BLOCK_LIBS_FAST="$(wildcard $(PIPE_VIEWS)/failover_pipe_fast.lib)" \
	BLOCK_LIBS_TYPICAL="$(wildcard $(PIPE_VIEWS)/failover_pipe_typical.lib)"

TOP_VIEW_FILES = $(PIPE_VIEWS)/failover_pipe.lef $(wildcard $(PIPE_VIEWS)/failover_pipe_*.lib)

define top-stage
@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
@echo "$(1) of failover_top"
@start=$$(date +%s); \
$(TOP_ENV) $(LAYPNR) -exit flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
    || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
echo "seconds $$(( $$(date +%s) - start ))" > $(TOP_BUILD)/reports/$(1).time
@cat $(TOP_BUILD)/reports/$(1).summary.txt $(TOP_BUILD)/reports/$(1).time
endef

.PHONY: floorplan-top place-top picture-top bump-sources-top
floorplan-top: $(TOP_BUILD)/floorplan.odb
place-top: $(TOP_BUILD)/place.odb
picture-top: $(TOP_BUILD)/place.png
bump-sources-top: $(TOP_BUILD)/bump_sources.toml

$(TOP_BUILD)/hash/floorplan.sig: flow/top/floorplan.tcl flow/top/grid.tcl $(TOP_COMMON) \
	$(TOP_BUILD)/synth.v constraints/failover_top.func.sdc $(TOP_VIEW_FILES) FORCE
	$(update-signature)
$(TOP_BUILD)/hash/floorplan.sig: SIGNATURE_EXTRA = $(LAYPNR_VERSION)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/hash/floorplan.sig
	$(call top-stage,floorplan)

$(TOP_BUILD)/hash/place.sig: flow/top/place.tcl $(TOP_COMMON) \
	$(TOP_BUILD)/floorplan.odb constraints/failover_top.func.sdc $(TOP_VIEW_FILES) FORCE
	$(update-signature)
$(TOP_BUILD)/hash/place.sig: SIGNATURE_EXTRA = $(LAYPNR_VERSION)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/hash/place.sig
	$(call top-stage,place)

# The router writes no picture, so the placed DEF is drawn by OpenROAD.
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PIPE_VIEWS=$(PIPE_VIEWS) PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$@ \
	$(OPENROAD) -exit -no_init flow/top/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

$(TOP_BUILD)/bump_sources.toml: $(TOP_BUILD)/floorplan.odb scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(TOP_BUILD)/floorplan.def -o $@
