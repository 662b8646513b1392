EQCHECK ?= eqcheck
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK_BUDGET_S ?= 1200

EQCHECK_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBRARIES := $(foreach vt,LVT SLVT RVT,$(wildcard $(EQCHECK_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(EQCHECK_NLDM)/fakeram_256x64.lib
eqcheck_comma := ,
eqcheck_list = $(subst ' ','$(eqcheck_comma) ',$(patsubst %,'%',$(1)))

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder <level>/eqcheck with its inputs in
# in/. The scan outputs are taken off both sides, because the reference ties
# them low and the netlist drives them from the chains.
#
# $(1) level, $(2) build folder, $(3) top module, $(4) RTL, $(5) clocks,
# $(6) more options of the reference
define eqcheck-level
$(2)/spares.v: $(2)/spares.odb flow/common/write_netlist.tcl
	@echo "placed netlist of $(3) with its spares"
	@BUILD=$(2) NETLIST_STAGE=spares $$(LAYPNR) -exit flow/common/write_netlist.tcl > $(2)/logs/spares_netlist.log 2>&1 \
	    || { tail -20 $(2)/logs/spares_netlist.log; exit 1; }

$(2)/eqcheck/in/ref.v: $(4) tools/eqcheck.mk
	@mkdir -p $$(@D) $(2)/logs
	@echo "equivalence reference of $(3)"
	@$$(GATESYN) ref --top $(3) $$(addprefix --lib ,$$(EQCHECK_LIBRARIES)) $(6) --remove-port scan_out \
	    --findings $$@.findings -o $$@ $(4) > $(2)/logs/eqcheck_ref.log 2>&1 || { tail -20 $(2)/logs/eqcheck_ref.log; exit 1; }

$(2)/eqcheck/in/layout.v: $(2)/spares.v scripts/netlist_drop_ports.py
	@mkdir -p $$(@D)
	@$$(PYTHON) scripts/netlist_drop_ports.py $$< $$@ --top $(3) --port scan_out

$(2)/eqcheck/in/stages/ladder.txt: $(2)/synth.v
	@rm -rf $(2)/eqcheck/in/stages
	@mkdir -p $(2)/eqcheck/in
	@cp -r $(2)/synth/stages $(2)/eqcheck/in/stages

$(2)/eqcheck/%.yaml: tools/eqcheck.job tools/eqcheck.mk
	@mkdir -p $$(@D)
	@sed -e "s|@CANDIDATE@|$$(if $$(filter selftest,$$*),swapped.v,layout.v)|" -e "s|@TOP@|$(3)|g" \
	    -e "s|@LIBERTY@|$$(call eqcheck_list,$$(EQCHECK_LIBRARIES))|" -e "s|@CLOCKS@|$$(call eqcheck_list,$(5))|" \
	    -e "s|@CONTROL_RULE@|$(if $(word 2,$(5)),off,on)|" \
	    -e "s|@THREADS@|$$(THREADS)|" -e "s|@BUDGET@|$$(EQCHECK_BUDGET_S)|" $$< > $$@

.PHONY: eqcheck-$(1) eqcheck-selftest-$(1)
eqcheck-$(1): $(2)/eqcheck/in/ref.v $(2)/eqcheck/in/layout.v $(2)/eqcheck/in/stages/ladder.txt $(2)/eqcheck/job.yaml
	@echo "$$(call both_grades,equivalence of $(3))"
	@cd "$$$$(readlink -f $(2)/eqcheck)"; \
	start=$$$$(date +%s); code=0; \
	$$(EQCHECK) --config job.yaml > job.out 2>&1 || code=$$$$?; \
	echo "seconds $$$$(( $$$$(date +%s) - start ))" > job.time; \
	grep -h 'Verdict' job.out || tail -20 job.out; cat job.time; \
	if [ $$$$code -ne 0 ]; then echo "eqcheck-$(1): exit $$$$code, the placed netlist with spares is not proved equal to the RTL"; exit 1; fi

# One AND gate of a copy becomes an OR gate. Exit 1 (a difference) or 2 (no
# answer) passes the self-test; a refused job compares nothing, so it fails.
eqcheck-selftest-$(1): $(2)/eqcheck/in/ref.v $(2)/eqcheck/in/layout.v $(2)/eqcheck/in/stages/ladder.txt $(2)/eqcheck/selftest.yaml
	@cd "$$$$(readlink -f $(2)/eqcheck)"; \
	sed -E '0,/^( *)AND2x2_ASAP7_75t_(L|SL|R) /s//\1OR2x2_ASAP7_75t_\2 /' in/layout.v > in/swapped.v; \
	if cmp -s in/layout.v in/swapped.v; then echo "eqcheck-selftest-$(1): no AND2x2 gate to swap"; exit 1; fi; \
	diff in/layout.v in/swapped.v | grep '^>' | sed 's/^> */swapped: /' || true; \
	code=0; $$(EQCHECK) --config selftest.yaml > selftest.out 2>&1 || code=$$$$?; \
	grep -h 'Verdict' selftest.out || tail -20 selftest.out; \
	case $$$$code in \
	    1|2) echo "eqcheck-selftest-$(1): the swapped gate gives exit $$$$code, as it should";; \
	    *) echo "eqcheck-selftest-$(1): exit $$$$code on the swapped gate"; exit 1;; \
	esac
endef

$(eval $(call eqcheck-level,pipe,$(PIPE_BUILD),failover_pipe,$(PIPE_RTL),clk_core,))
$(eval $(call eqcheck-level,top,$(TOP_BUILD),failover_top,$(TOP_RTL),clk_core apb_clk,--blackbox failover_pipe))

CI_TARGETS += eqcheck-pipe eqcheck-selftest-pipe
