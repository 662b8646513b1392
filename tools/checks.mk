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

# The partition's port budgets allow 30 ps between its tree and the top's.
CLOCK_OFFSET_PS := 30

# IR drop shares are counted of the slow corner's supply.
IR_REFERENCE_VOLTS := 0.63

.PHONY: checks checks-pipe checks-top
checks: checks-pipe checks-top
checks-pipe: flat-timing-pipe clock-report-pipe vt-share-pipe ir-map-pipe
checks-top: flat-timing-top clock-report-top vt-share-top ir-map-top

# flat timing
.PHONY: flat-timing-pipe flat-timing-top
flat-timing-pipe:
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/flat_timing.py $(FLAT_COMMON) --top failover_pipe --level failover_pipe=$(PIPE_BUILD) \
	    --spares failover_pipe=$(PIPE_BUILD)/spares.txt \
	    --sdc constraints/failover_pipe.func.sdc --port-skip 'scan_*' \
	    --out $(CHECKS_BUILD)/flat_pipe 2>&1 | tee $(CHECKS_BUILD)/flat_timing_pipe.log

# $(1) the top's build folder, $(2) its spare list, $(3) the outputs' name,
# $(4) more options
flat-timing-top-run = $(PYTHON) scripts/flat_timing.py $(FLAT_COMMON) --top failover_top --block failover_pipe \
	--level failover_pipe=$(PIPE_BUILD) --level failover_top=$(1) \
	--spares failover_pipe=$(PIPE_BUILD)/spares.txt --spares failover_top=$(2) $(4) \
	--sdc constraints/failover_top.func.sdc --port-skip 'scan_* rst_core_n apb_rst_n' \
	--out $(CHECKS_BUILD)/flat_$(3) 2>&1 | tee $(CHECKS_BUILD)/flat_timing_$(3).log

flat-timing-top:
	@mkdir -p $(CHECKS_BUILD)
	$(call flat-timing-top-run,$(TOP_BUILD),$(TOP_BUILD)/spares.txt,top)


# clock arrival, from the flat timing sessions
.PHONY: clock-report-pipe clock-report-top
clock-report-pipe: flat-timing-pipe
	$(PYTHON) scripts/clock_report.py $(CHECKS_BUILD)/flat_pipe --offset-ps $(CLOCK_OFFSET_PS) --self-test \
	    2>&1 | tee $(CHECKS_BUILD)/clock_report_pipe.log

clock-report-top: flat-timing-top
	$(PYTHON) scripts/clock_report.py $(CHECKS_BUILD)/flat_top --offset-ps $(CLOCK_OFFSET_PS) --self-test \
	    2>&1 | tee $(CHECKS_BUILD)/clock_report_top.log


# threshold voltage mix
.PHONY: vt-share-pipe vt-share-top
vt-share-pipe:
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/vt_share.py failover_pipe=$(PIPE_BUILD)/final.v --self-test 2>&1 | tee $(CHECKS_BUILD)/vt_share_pipe.log

vt-share-top:
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/vt_share.py failover_top=$(TOP_BUILD)/final.v --self-test 2>&1 | tee $(CHECKS_BUILD)/vt_share_top.log


# static IR drop maps, from the sign-off run of each level
.PHONY: ir-map-pipe ir-map-top
ir-map-pipe:
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/ir_map.py $(SIGNOFF_BUILD)/failover_pipe/ir --name failover_pipe \
	    --limits signoff/failover_pipe.limits.toml --reference-volts $(IR_REFERENCE_VOLTS) \
	    --out $(CHECKS_BUILD)/ir_pipe --self-test 2>&1 | tee $(CHECKS_BUILD)/ir_map_pipe.log

ir-map-top:
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/ir_map.py $(SIGNOFF_BUILD)/failover_top/ir --name failover_top \
	    --limits signoff/failover_top.limits.toml --reference-volts $(IR_REFERENCE_VOLTS) \
	    --out $(CHECKS_BUILD)/ir_top --self-test 2>&1 | tee $(CHECKS_BUILD)/ir_map_top.log

# Static IR drop of the whole block, from the bumps through the top into the
# partitions' cells, at 1.2 times the virus power, from the sign-off runs of
# both levels.
BLOCK_IR_LIMIT_PCT := 3.0
BLOCK_IR_SCALE := 1.2
BLOCK_IR_TOP_RUN = $(SIGNOFF_BUILD)/failover_top
BLOCK_IR = $(PYTHON) scripts/block_ir.py --top-run $(BLOCK_IR_TOP_RUN) \
	--block-run $(SIGNOFF_BUILD)/failover_pipe --block failover_pipe \
	--top-limits signoff/failover_top.limits.toml --block-limits signoff/failover_pipe.limits.toml \
	--reference-volts $(IR_REFERENCE_VOLTS) --limit-pct $(BLOCK_IR_LIMIT_PCT) --scale $(BLOCK_IR_SCALE)

.PHONY: block-ir block-ir-self-test
block-ir:
	@mkdir -p $(CHECKS_BUILD)/block_ir
	$(BLOCK_IR) --out $(CHECKS_BUILD)/block_ir 2>&1 | tee $(CHECKS_BUILD)/block_ir/log.txt

block-ir-self-test:
	@mkdir -p $(CHECKS_BUILD)/block_ir
	$(BLOCK_IR) --out $(CHECKS_BUILD)/block_ir --self-test 2>&1 | tee $(CHECKS_BUILD)/block_ir/self_test.log


# Spare cells: their types, ties and places, and every register's distance to
# the nearest spare of each type, on the routed layout of each level.
SPARE_RADIUS_UM := 20
SPARE_REPORT = $(PYTHON) scripts/spare_report.py --radius $(SPARE_RADIUS_UM) --self-test

.PHONY: spare-report-pipe spare-report-top spare-report-placed-pipe
checks-pipe: spare-report-pipe
checks-top: spare-report-top

spare-report-pipe:
	@mkdir -p $(CHECKS_BUILD)
	$(SPARE_REPORT) --level failover_pipe --def $(PIPE_BUILD)/final.def --spares $(PIPE_BUILD)/spares.txt \
	    --synth $(PIPE_BUILD)/synth.v --map $(CHECKS_BUILD)/spares_pipe.csv 2>&1 | tee $(CHECKS_BUILD)/spare_report_pipe.log

spare-report-top:
	@mkdir -p $(CHECKS_BUILD)
	$(SPARE_REPORT) --level failover_top --def $(TOP_BUILD)/final.def --spares $(TOP_BUILD)/spares.txt \
	    --synth $(TOP_BUILD)/synth.v --map $(CHECKS_BUILD)/spares_top.csv 2>&1 | tee $(CHECKS_BUILD)/spare_report_top.log

# the partition's placement with its spares, in CI
spare-report-placed-pipe: $(PIPE_BUILD)/spares.odb
	@mkdir -p $(CHECKS_BUILD)
	$(SPARE_REPORT) --level failover_pipe --def $(PIPE_BUILD)/spares.def --spares $(PIPE_BUILD)/spares.txt \
	    --synth $(PIPE_BUILD)/synth.v --map $(CHECKS_BUILD)/spares_placed_pipe.csv 2>&1 | tee $(CHECKS_BUILD)/spare_report_placed_pipe.log
CI_TARGETS += spare-report-placed-pipe
