LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYPNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null | head -1)

PIPE_VIEWS := $(PIPE_BUILD)/views
TOP_COMMON := $(wildcard flow/common/*.tcl) flow/top/regions.tcl $(wildcard tools/hooks/top_*.tcl)

# The partition enters as its abstract: the LEF and a Liberty view for each
# corner. They are named in full, so that make builds them first and the
# stages' signatures read the same from an empty build folder on.
TOP_ENV = LEVEL=top DESIGN=failover_top BUILD=$(TOP_BUILD) THREADS=$(THREADS) \
	SDC=$(TOP_SDC) \
	BLOCK_LEFS=$(PIPE_VIEWS)/failover_pipe.lef \
	BLOCK_LIBS_SLOW=$(PIPE_VIEWS)/failover_pipe_slow.lib \
	BLOCK_LIBS_FAST=$(PIPE_VIEWS)/failover_pipe_fast.lib \
	BLOCK_LIBS_TYPICAL=$(PIPE_VIEWS)/failover_pipe_typical.lib \
	BLOCK_GDS=$(PIPE_BUILD)/final.gds \
	PRE_GLOBAL_PLACE_TCL=tools/hooks/top_pre_place.tcl \
	PRE_GLOBAL_ROUTE_TCL=tools/hooks/top_pre_route.tcl \
	POST_DETAIL_ROUTE_TCL=tools/hooks/top_post_route.tcl \
	DETAILED_ROUTE_ARGS="-droute_time_limit 1200"

TOP_VIEW_FILES = $(PIPE_VIEWS)/failover_pipe.lef $(PIPE_VIEWS)/failover_pipe_fast.lib \
	$(PIPE_VIEWS)/failover_pipe_slow.lib $(PIPE_VIEWS)/failover_pipe_typical.lib

define top-stage
@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
@echo "$(1) of failover_top"
@start=$$(date +%s); \
$(TOP_ENV) $(LAYPNR) -exit flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
    || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
echo "seconds $$(( $$(date +%s) - start ))" > $(TOP_BUILD)/reports/$(1).time
@cat $(TOP_BUILD)/reports/$(1).summary.txt $(TOP_BUILD)/reports/$(1).time
endef

.PHONY: floorplan-top place-top spares-top cts-top route-top final-top picture-top picture-final-top bump-sources-top
floorplan-top: $(TOP_BUILD)/floorplan.odb
place-top: $(TOP_BUILD)/place.odb
spares-top: $(TOP_BUILD)/spares.odb
cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/route.odb
final-top: $(TOP_BUILD)/final.odb
picture-top: $(TOP_BUILD)/place.png
picture-final-top: $(TOP_BUILD)/final.png
bump-sources-top: $(TOP_BUILD)/bump_sources.toml

$(TOP_BUILD)/hash/floorplan.sig: flow/top/floorplan.tcl flow/top/grid.tcl $(TOP_COMMON) \
	$(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_VIEW_FILES) FORCE
	$(update-signature)
$(TOP_BUILD)/hash/floorplan.sig: SIGNATURE_EXTRA = $(LAYPNR_VERSION)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/hash/floorplan.sig
	$(call top-stage,floorplan)

$(TOP_BUILD)/hash/place.sig: flow/top/place.tcl flow/top/scan_ports.tcl $(TOP_COMMON) \
	$(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(TOP_VIEW_FILES) FORCE
	$(update-signature)
$(TOP_BUILD)/hash/place.sig: SIGNATURE_EXTRA = $(LAYPNR_VERSION)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/hash/place.sig
	$(call top-stage,place)

$(TOP_BUILD)/hash/spares.sig: flow/top/spares.tcl scripts/spare_sites.py $(TOP_COMMON) \
	$(TOP_BUILD)/place.odb $(TOP_SDC) $(TOP_VIEW_FILES) FORCE
	$(update-signature)
$(TOP_BUILD)/hash/spares.sig: SIGNATURE_EXTRA = $(LAYPNR_VERSION)

$(TOP_BUILD)/spares.odb: $(TOP_BUILD)/hash/spares.sig
	$(call top-stage,spares)

$(TOP_BUILD)/hash/cts.sig: flow/top/cts.tcl $(TOP_COMMON) \
	$(TOP_BUILD)/spares.odb $(TOP_SDC) $(TOP_VIEW_FILES) FORCE
	$(update-signature)
$(TOP_BUILD)/hash/cts.sig: SIGNATURE_EXTRA = $(LAYPNR_VERSION)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/hash/cts.sig
	$(call top-stage,cts)

$(TOP_BUILD)/hash/route.sig: flow/top/route.tcl $(TOP_COMMON) \
	$(TOP_BUILD)/cts.odb $(TOP_SDC) $(TOP_VIEW_FILES) FORCE
	$(update-signature)
$(TOP_BUILD)/hash/route.sig: SIGNATURE_EXTRA = $(LAYPNR_VERSION)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/hash/route.sig
	$(call top-stage,route)

# The final stage also writes the netlist, the parasitics and the merged GDS,
# which takes in the partition's own.
$(TOP_BUILD)/hash/final.sig: flow/top/final.tcl $(TOP_COMMON) \
	$(TOP_BUILD)/route.odb $(TOP_SDC) $(TOP_VIEW_FILES) $(PIPE_BUILD)/final.gds FORCE
	$(update-signature)
$(TOP_BUILD)/hash/final.sig: SIGNATURE_EXTRA = $(LAYPNR_VERSION)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/hash/final.sig
	$(call top-stage,final)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb

# The router writes no picture, so the placed DEF is drawn by OpenROAD.
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PIPE_VIEWS=$(PIPE_VIEWS) PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$@ \
	$(OPENROAD) -exit -no_init flow/top/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PIPE_VIEWS=$(PIPE_VIEWS) PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$@ \
	$(OPENROAD) -exit -no_init flow/top/picture.tcl > $(TOP_BUILD)/logs/picture_final.log 2>&1

$(TOP_BUILD)/bump_sources.toml: $(TOP_BUILD)/floorplan.odb scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(TOP_BUILD)/floorplan.def -o $@
