LAYPNR ?= laypnr
LAYPNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null | head -1)
OPENROAD ?= openroad

# One layout serves both grades, so the flow closes the 833 ps constraints,
# which are those of 941 ps with a shorter period.
PIPE_SDC := constraints/failover_pipe_1200.func.sdc
TOP_SDC := constraints/failover_top_1200.func.sdc
PIPE_FLOW_COMMON := $(filter-out flow/common/write_netlist.tcl,$(wildcard flow/common/*.tcl)) flow/pipe/settings.tcl
PIPE_ENV := DESIGN=failover_pipe BUILD=$(PIPE_BUILD) THREADS=$(THREADS) SDC=$(PIPE_SDC)

# Each stage reads the database of the stage before it. Its signature holds
# the content of the stage script, the shared settings, the constraints, the
# database it reads and the router's version.
define pipe-stage
$(PIPE_BUILD)/hash/$(1).sig: flow/pipe/$(1).tcl $(2) $(PIPE_FLOW_COMMON) $(PIPE_SDC) FORCE
	$$(update-signature)
$(PIPE_BUILD)/hash/$(1).sig: SIGNATURE_EXTRA = $(LAYPNR_VERSION)

$(PIPE_BUILD)/$(1).odb: $(PIPE_BUILD)/hash/$(1).sig
	@mkdir -p $(PIPE_BUILD)/logs $(PIPE_BUILD)/reports
	@echo "$(1) of failover_pipe"
	@start=$$$$(date +%s); \
	$(PIPE_ENV) $(LAYPNR) -exit flow/pipe/$(1).tcl > $(PIPE_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -30 $(PIPE_BUILD)/logs/$(1).log; exit 1; }; \
	echo "seconds $$$$(( $$$$(date +%s) - start ))" > $(PIPE_BUILD)/reports/$(1).time
	@cat $(PIPE_BUILD)/reports/$(1).summary.txt

.PHONY: $(1)-pipe
$(1)-pipe: $(PIPE_BUILD)/$(1).odb
endef

$(eval $(call pipe-stage,floorplan,$(PIPE_BUILD)/synth.v flow/pipe/grid.tcl))
$(eval $(call pipe-stage,place,$(PIPE_BUILD)/floorplan.odb))
$(eval $(call pipe-stage,spares,$(PIPE_BUILD)/place.odb flow/common/spares.tcl scripts/spare_sites.py))
$(eval $(call pipe-stage,cts,$(PIPE_BUILD)/spares.odb))
$(eval $(call pipe-stage,route,$(PIPE_BUILD)/cts.odb))
$(eval $(call pipe-stage,final,$(PIPE_BUILD)/route.odb))
$(PIPE_BUILD)/final.def $(PIPE_BUILD)/final.gds: $(PIPE_BUILD)/final.odb

# Messages of the constraint reader and of check_setup that CI refuses: a
# name that matches nothing, an exception left empty, an unconstrained end.
PIPE_REFUSED := not found|does nothing|unconstrained endpoints|missing set_(input|output)_delay|no clock

.PHONY: ci-flow check-floorplan-pipe image-pipe
ci-flow: $(PIPE_BUILD)/spares.odb check-floorplan-pipe
	@if grep -E '$(PIPE_REFUSED)' $(PIPE_BUILD)/logs/floorplan.log $(PIPE_BUILD)/logs/place.log; then \
	    echo "ci-flow: the constraints leave names unmatched or endpoints unconstrained"; exit 1; fi
	@echo "ci-flow: failover_pipe placed with its spares and checked"

check-floorplan-pipe: $(PIPE_BUILD)/spares.odb
	@echo "$(call both_grades,floorplan and scan check of failover_pipe)"
	$(PYTHON) scripts/check_floorplan.py pipe $(PIPE_BUILD)/spares.def --spares $(PIPE_BUILD)/spares.txt --self-test > $(PIPE_BUILD)/logs/check_floorplan.log 2>&1 \
	    || { cat $(PIPE_BUILD)/logs/check_floorplan.log; exit 1; }
	@cat $(PIPE_BUILD)/logs/check_floorplan.log

image-pipe: $(PIPE_BUILD)/place.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PIPE_BUILD)/place.def LAYOUT_IMAGE=$(PIPE_BUILD)/place.png \
	    $(OPENROAD) -exit scripts/layout_image.tcl > $(PIPE_BUILD)/logs/image.log 2>&1

$(PIPE_BUILD)/place.def: $(PIPE_BUILD)/place.odb

# Views, a session for each corner, from the functional constraints without
# their driving cells, which the timing model would count into every arc.
PIPE_VIEWS := $(PIPE_BUILD)/views
PIPE_VIEW_SDC := $(PIPE_VIEWS)/failover_pipe.views.sdc

.PHONY: views-pipe
views-pipe: $(PIPE_VIEWS)/failover_pipe_slow.lib $(PIPE_VIEWS)/failover_pipe_fast.lib $(PIPE_VIEWS)/failover_pipe_typical.lib

$(PIPE_BUILD)/hash/views.sig: flow/pipe/views.tcl $(PIPE_BUILD)/final.odb $(PIPE_FLOW_COMMON) $(PIPE_SDC) FORCE
	$(update-signature)
$(PIPE_BUILD)/hash/views.sig: SIGNATURE_EXTRA = $(LAYPNR_VERSION)

$(PIPE_VIEWS)/failover_pipe_%.lib: $(PIPE_BUILD)/hash/views.sig
	@mkdir -p $(PIPE_VIEWS)
	grep -v '^set_driving_cell' $(PIPE_SDC) > $(PIPE_VIEW_SDC)
	$(PIPE_ENV) SDC=$(PIPE_VIEW_SDC) CORNERS=$* $(LAYPNR) -exit flow/pipe/views.tcl > $(PIPE_BUILD)/logs/views_$*.log 2>&1 \
	    || { tail -30 $(PIPE_BUILD)/logs/views_$*.log; exit 1; }

$(PIPE_VIEWS)/failover_pipe.lef: $(PIPE_VIEWS)/failover_pipe_slow.lib
