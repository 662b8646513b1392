MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_CC := gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_RUMUR_FLAGS := --quiet --threads $(MODEL_THREADS) --pack-state off

model_faults_messages := NO_TRIM NO_EPOCH_CHECK EPOCH_AT_ISSUE APB_DIRECT ABORT_ONE_SEGMENT NO_WAIT_BOUND
model_faults_pipeline := FORWARD_PROMOTIONS NO_WRITE_THROUGH NO_ARRIVAL_COMMIT_CHECK NO_COMMIT_BOUND

model_pass := $(MODEL_DIR)/messages.pass $(MODEL_DIR)/pipeline.pass
model_fail := $(foreach fault,$(model_faults_messages),$(MODEL_DIR)/messages-$(fault).fail) \
              $(foreach fault,$(model_faults_pipeline),$(MODEL_DIR)/pipeline-$(fault).fail)

# the model checker comes from Debian
model-install:
	@command -v rumur >/dev/null || { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur; }

.PHONY: model-install model model-pass model-fail model-clean model-force

model: model-install model-pass model-fail
	@grep -h . $(model_pass) $(model_fail)

model-pass: $(model_pass)

model-fail: $(model_fail)

model-clean:
	rm -rf $(MODEL_DIR)

model-force:

# design as written: every property must hold
$(MODEL_DIR)/%.pass: formal/%.m model-force
	@mkdir -p $(MODEL_DIR)
	rumur $(MODEL_RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  echo "$*: FAIL (exit $$status after $$seconds s), see $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	states=$$(grep -a -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$*.log | tail -n 1); \
	echo "$*: pass, $$states, $$seconds s" > $@

# each fault switch reintroduces a known error, which the checker must find
$(MODEL_DIR)/messages-%.fail: formal/messages.m model-force
	@$(MAKE) --no-print-directory -f formal/model.mk MODEL_BASE=messages MODEL_FAULT=$* model-fault

$(MODEL_DIR)/pipeline-%.fail: formal/pipeline.m model-force
	@$(MAKE) --no-print-directory -f formal/model.mk MODEL_BASE=pipeline MODEL_FAULT=$* model-fault

model_variant := $(MODEL_DIR)/$(MODEL_BASE)-$(MODEL_FAULT)

.PHONY: model-fault
model-fault:
	@mkdir -p $(MODEL_DIR)
	sed 's/^\(  $(MODEL_FAULT):\) false;/\1 true;/' formal/$(MODEL_BASE).m > $(model_variant).m
	@grep -q '^  $(MODEL_FAULT): true;' $(model_variant).m || { echo "$(MODEL_FAULT): no such switch"; exit 1; }
	rumur $(MODEL_RUMUR_FLAGS) --output $(model_variant).c $(model_variant).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(model_variant) $(model_variant).c -lpthread
	@rm -f $(model_variant).fail
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(model_variant) > $(model_variant).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(model_variant).log; then \
	  echo "$(MODEL_BASE) with $(MODEL_FAULT): no counterexample (exit $$status after $$seconds s)"; exit 1; \
	fi; \
	message=$$(grep -a -A 2 'error trace for the error' $(model_variant).log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	steps=$$(grep -a -c '^Rule ' $(model_variant).log); \
	echo "$(MODEL_BASE) with $(MODEL_FAULT): fails as expected in $$seconds s, $$steps steps: $$message" > $(model_variant).fail
