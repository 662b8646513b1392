# Release 1.2: the metal-only ECO status_sticky of the top. Its RTL, bench and
# reference-model changes are patches, applied here to a copy of the sources
# under build/eco/src, so that the sources of release 1.1 stay as they are.
ECO_NAME := status_sticky
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.v) $(wildcard model/*.py) \
	designs/failover_top.json

.PHONY: eco-src
eco-src: $(ECO_SRC)/designs/failover_top.json

$(ECO_BUILD)/hash/src.sig: $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py FORCE
	$(update-signature)

# The copy keeps the folders' names, so that each patch applies with -p1, and
# its design description, patched too, names the patched files.
$(ECO_SRC)/designs/failover_top.json: $(ECO_BUILD)/hash/src.sig
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model designs $(ECO_SRC)/
	for p in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$p; done
	$(PYTHON) scripts/eco_design.py $@ --prefix $(ECO_SRC) -o $@

# The patched model's own tests, and its bench programs against tests/cases,
# which the patched bench runs: they may differ only in STATUS bit 5, which
# the bench's reference model judges.
.PHONY: eco-model-check
eco-model-check: $(ECO_SRC)/designs/failover_top.json
	cd $(ECO_SRC)/model && $(PYTHON) -m unittest -v test_failover_model
	$(PYTHON) $(ECO_SRC)/model/failover_cases.py --out $(ECO_BUILD)/cases
	$(PYTHON) $(ECO_DIR)/cases_check.py --self-test tests/cases $(ECO_BUILD)/cases
	$(PYTHON) $(ECO_DIR)/cases_check.py tests/cases $(ECO_BUILD)/cases
CI_TARGETS += eco-model-check

# picture of the ECO'd part of the top for the documents
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py $(ECO_BUILD)/final.def --changed $(ECO_BUILD)/changed_nets.txt \
	    --spares $(ECO_BUILD)/spares.txt --used $(ECO_BUILD)/spares_used.txt --window 0,360,160,393.4 \
	    -o doc/images/failover_top_eco_north.png
