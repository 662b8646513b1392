LAYPNR ?= laypnr
CHECKS_BUILD ?= build/checks
SIGNOFF_BUILD ?= build/signoff

# The router's timer takes seconds for a flat corner of the top, where a
# plain timer takes minutes. Its port paths read up to 25 ps worse than the
# sign-off timer's, because it clocks the reference pin of a port delay by
# its early arrival with reconvergence credit.
FLAT_TIMER = $(LAYPNR) -threads $(THREADS) -exit
# Sign-off's extraction is taken where its run read the layout under build/,
# compared by content; FLAT_EXTRACTION=signoff demands it.
FLAT_EXTRACTION ?= auto
FLAT_COMMON = --timer "$(FLAT_TIMER)" --signoff $(SIGNOFF_BUILD) --extraction $(FLAT_EXTRACTION) \
	--threads $(THREADS) --self-test

# IR drop shares are counted of the slow corner's supply.
IR_REFERENCE_VOLTS := 0.63

# The partition keeps 348 ps of each port path in both grades, and its port
# budgets leave 30 ps between its tree and the top's in each.
CLOCK_OFFSET_PS_941 := 30
CLOCK_OFFSET_PS_1200 := 30

# Static IR drop of the whole block, from the bumps through the top into the
# partitions' cells, at 1.2 times the virus power of a grade's two runs.
BLOCK_IR_LIMIT_PCT := 3.0
BLOCK_IR_SCALE := 1.2
block_ir = $(PYTHON) scripts/block_ir.py --top-run $(TOP_RUN_$(1)) --block-run $(PIPE_RUN_$(1)) --block failover_pipe \
	--top-limits signoff/failover_top$(GRADE_SUFFIX_$(1)).limits.toml \
	--block-limits signoff/failover_pipe$(GRADE_SUFFIX_$(1)).limits.toml --period-ns $(GRADE_PERIOD_$(1)) \
	--reference-volts $(IR_REFERENCE_VOLTS) --limit-pct $(BLOCK_IR_LIMIT_PCT) --scale $(BLOCK_IR_SCALE)

# Checks that judge the netlist or the layout alone run once for both grades.
both_grades = $(1), one run for grades $(firstword $(GRADES)) and $(lastword $(GRADES)), which sign off the same layout

# The checks of one grade, $(1), whose configurations and constraints end in
# $(2), on that grade's sign-off runs.
define grade-checks
PIPE_RUN_$(1) ?= $$(SIGNOFF_BUILD)/failover_pipe$(2)
TOP_RUN_$(1) ?= $$(SIGNOFF_BUILD)/failover_top$(2)
GRADE_CHECKS_$(1) = $$(CHECKS_BUILD)/$(1)

.PHONY: checks-pipe-$(1) checks-top-$(1) flat-timing-pipe-$(1) flat-timing-top-$(1) clock-report-pipe-$(1) \
	clock-report-top-$(1) ir-map-pipe-$(1) ir-map-top-$(1) block-ir-$(1) block-ir-self-test-$(1)
checks-pipe-$(1): flat-timing-pipe-$(1) clock-report-pipe-$(1) vt-share-pipe ir-map-pipe-$(1) spare-report-pipe
checks-top-$(1): flat-timing-top-$(1) clock-report-top-$(1) vt-share-top ir-map-top-$(1) spare-report-top \
	block-ir-$(1) block-ir-self-test-$(1)

# flat timing
flat-timing-pipe-$(1):
	@mkdir -p $$(GRADE_CHECKS_$(1))
	$$(PYTHON) scripts/flat_timing.py $$(FLAT_COMMON) --top failover_pipe --level failover_pipe=$$(PIPE_BUILD) \
	    --run failover_pipe=$$(PIPE_RUN_$(1)) --spares failover_pipe=$$(PIPE_BUILD)/spares.txt \
	    --sdc constraints/failover_pipe$(2).func.sdc --port-skip 'scan_*' \
	    --out $$(GRADE_CHECKS_$(1))/flat_pipe 2>&1 | tee $$(GRADE_CHECKS_$(1))/flat_timing_pipe.log

flat-timing-top-$(1):
	@mkdir -p $$(GRADE_CHECKS_$(1))
	$$(PYTHON) scripts/flat_timing.py $$(FLAT_COMMON) --top failover_top --block failover_pipe \
	    --level failover_pipe=$$(PIPE_BUILD) --level failover_top=$$(TOP_BUILD) \
	    --run failover_pipe=$$(PIPE_RUN_$(1)) --run failover_top=$$(TOP_RUN_$(1)) \
	    --spares failover_pipe=$$(PIPE_BUILD)/spares.txt --spares failover_top=$$(TOP_BUILD)/spares.txt \
	    --sdc constraints/failover_top$(2).func.sdc --port-skip 'scan_* rst_core_n apb_rst_n' \
	    --out $$(GRADE_CHECKS_$(1))/flat_top 2>&1 | tee $$(GRADE_CHECKS_$(1))/flat_timing_top.log

# clock arrival and the offset at the partitions' edges, from the flat timing
clock-report-pipe-$(1): flat-timing-pipe-$(1)
	$$(PYTHON) scripts/clock_report.py $$(GRADE_CHECKS_$(1))/flat_pipe --offset-ps $$(CLOCK_OFFSET_PS_$(1)) \
	    --grade $(1) --self-test 2>&1 | tee $$(GRADE_CHECKS_$(1))/clock_report_pipe.log

clock-report-top-$(1): flat-timing-top-$(1)
	$$(PYTHON) scripts/clock_report.py $$(GRADE_CHECKS_$(1))/flat_top --offset-ps $$(CLOCK_OFFSET_PS_$(1)) \
	    --grade $(1) --self-test 2>&1 | tee $$(GRADE_CHECKS_$(1))/clock_report_top.log

# static IR drop maps of each level's run
ir-map-pipe-$(1):
	@mkdir -p $$(GRADE_CHECKS_$(1))
	$$(PYTHON) scripts/ir_map.py $$(PIPE_RUN_$(1))/ir --name failover_pipe$(2) \
	    --limits signoff/failover_pipe$(2).limits.toml --reference-volts $$(IR_REFERENCE_VOLTS) \
	    --out $$(GRADE_CHECKS_$(1))/ir_pipe --self-test 2>&1 | tee $$(GRADE_CHECKS_$(1))/ir_map_pipe.log

ir-map-top-$(1):
	@mkdir -p $$(GRADE_CHECKS_$(1))
	$$(PYTHON) scripts/ir_map.py $$(TOP_RUN_$(1))/ir --name failover_top$(2) \
	    --limits signoff/failover_top$(2).limits.toml --reference-volts $$(IR_REFERENCE_VOLTS) \
	    --out $$(GRADE_CHECKS_$(1))/ir_top --self-test 2>&1 | tee $$(GRADE_CHECKS_$(1))/ir_map_top.log

# the whole block's IR drop
block-ir-$(1):
	@mkdir -p $$(GRADE_CHECKS_$(1))/block_ir
	$$(call block_ir,$(1)) --out $$(GRADE_CHECKS_$(1))/block_ir 2>&1 | tee $$(GRADE_CHECKS_$(1))/block_ir/log.txt

block-ir-self-test-$(1):
	@mkdir -p $$(GRADE_CHECKS_$(1))/block_ir
	$$(call block_ir,$(1)) --out $$(GRADE_CHECKS_$(1))/block_ir --self-test 2>&1 \
	    | tee $$(GRADE_CHECKS_$(1))/block_ir/self_test.log
endef

$(foreach grade,$(GRADES),$(eval $(call grade-checks,$(grade),$(GRADE_SUFFIX_$(grade)))))

# A name without its grade runs the check in every grade.
GRADED_CHECKS := checks-pipe checks-top flat-timing-pipe flat-timing-top clock-report-pipe clock-report-top \
	ir-map-pipe ir-map-top block-ir block-ir-self-test
.PHONY: checks $(GRADED_CHECKS)
checks: checks-pipe checks-top
$(foreach check,$(GRADED_CHECKS),$(eval $(check): $(GRADES:%=$(check)-%)))


# threshold voltage mix
.PHONY: vt-share-pipe vt-share-top
vt-share-pipe:
	@mkdir -p $(CHECKS_BUILD)
	@echo "$(call both_grades,SLVT share of failover_pipe)" | tee $(CHECKS_BUILD)/vt_share_pipe.log
	$(PYTHON) scripts/vt_share.py failover_pipe=$(PIPE_BUILD)/final.v --self-test 2>&1 | tee -a $(CHECKS_BUILD)/vt_share_pipe.log

vt-share-top:
	@mkdir -p $(CHECKS_BUILD)
	@echo "$(call both_grades,SLVT share of failover_top)" | tee $(CHECKS_BUILD)/vt_share_top.log
	$(PYTHON) scripts/vt_share.py failover_top=$(TOP_BUILD)/final.v --self-test 2>&1 | tee -a $(CHECKS_BUILD)/vt_share_top.log


# Spare cells: their types, ties and places, and every register's distance to
# the nearest spare of each type, on the routed layout of each level.
SPARE_RADIUS_UM := 20
SPARE_REPORT = $(PYTHON) scripts/spare_report.py --radius $(SPARE_RADIUS_UM) --self-test

.PHONY: spare-report-pipe spare-report-top spare-report-placed-pipe
spare-report-pipe:
	@mkdir -p $(CHECKS_BUILD)
	@echo "$(call both_grades,spare report of failover_pipe)" | tee $(CHECKS_BUILD)/spare_report_pipe.log
	$(SPARE_REPORT) --level failover_pipe --def $(PIPE_BUILD)/final.def --spares $(PIPE_BUILD)/spares.txt \
	    --synth $(PIPE_BUILD)/synth.v --map $(CHECKS_BUILD)/spares_pipe.csv 2>&1 | tee -a $(CHECKS_BUILD)/spare_report_pipe.log

spare-report-top:
	@mkdir -p $(CHECKS_BUILD)
	@echo "$(call both_grades,spare report of failover_top)" | tee $(CHECKS_BUILD)/spare_report_top.log
	$(SPARE_REPORT) --level failover_top --def $(TOP_BUILD)/final.def --spares $(TOP_BUILD)/spares.txt \
	    --synth $(TOP_BUILD)/synth.v --map $(CHECKS_BUILD)/spares_top.csv 2>&1 | tee -a $(CHECKS_BUILD)/spare_report_top.log

# the partition's placement with its spares, in CI
spare-report-placed-pipe: $(PIPE_BUILD)/spares.odb
	@mkdir -p $(CHECKS_BUILD)
	$(SPARE_REPORT) --level failover_pipe --def $(PIPE_BUILD)/spares.def --spares $(PIPE_BUILD)/spares.txt \
	    --synth $(PIPE_BUILD)/synth.v --map $(CHECKS_BUILD)/spares_placed_pipe.csv 2>&1 | tee $(CHECKS_BUILD)/spare_report_placed_pipe.log
CI_TARGETS += spare-report-placed-pipe
