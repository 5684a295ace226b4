MODEL_DIR := build/model
MODEL_NAMES := message tag_pipe
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-faults
.PRECIOUS: $(MODEL_DIR)/%.c

# VERIFIERS

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.check: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# CHECK RUNS

# A run passes only if the verifier exits 0, reports no error and ends
# within the time limit.
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.check)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.check > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_DIR)/$$name.log | tr -s ' \t' ' '); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name passed in $$seconds s:$$states"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "model: $$name did not finish within $(MODEL_TIMEOUT) s"; failed=1; \
	  else \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_DIR)/$$name.log"; \
	    grep -A2 'error trace for the error' $(MODEL_DIR)/$$name.log | tail -1; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# PLANTED FAULTS

# Each fault is a patch applied to a copy of one model under build/, which
# must then fail with the given message.
MODEL_FAULTS := same_cycle_wake discarded_valid

same_cycle_wake_MODEL := tag_pipe
same_cycle_wake_SED := s/queue\[target\].woken := has_way \&/queue[target].woken := false \& has_way \&/
same_cycle_wake_EXPECT := invariant "parked entry waits on a way fetching its line" failed

discarded_valid_MODEL := message
discarded_valid_SED := s/^      ClearWay(set, way);$$/      tags[set][way].state := VALID;/
discarded_valid_EXPECT := invariant "one way per line" failed

define model_fault
	@mkdir -p $(MODEL_DIR)/faults
	@sed -e '$($(1)_SED)' model/$($(1)_MODEL).m > $(MODEL_DIR)/faults/$(1).m
	@if cmp -s model/$($(1)_MODEL).m $(MODEL_DIR)/faults/$(1).m; then \
	  echo "model-faults: the patch for $(1) did not apply"; exit 1; \
	fi
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/faults/$(1).c $(MODEL_DIR)/faults/$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/faults/$(1).check $(MODEL_DIR)/faults/$(1).c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/faults/$(1).check > $(MODEL_DIR)/faults/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -qF '$($(1)_EXPECT)' $(MODEL_DIR)/faults/$(1).log; then \
	  echo 'model-faults: $(1) in $($(1)_MODEL) fails as expected: $($(1)_EXPECT)'; \
	else \
	  echo "model-faults: $(1) in $($(1)_MODEL) was not caught (exit $$status), see $(MODEL_DIR)/faults/$(1).log"; \
	  exit 1; \
	fi

endef

model-faults:
	$(foreach fault,$(MODEL_FAULTS),$(call model_fault,$(fault)))
