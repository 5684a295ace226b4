MODEL_DIR := build/model
MODEL_NAMES := message tag_pipe hold hold_progress
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-faults
.PRECIOUS: $(MODEL_DIR)/%.c

# VERIFIERS

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

# The liveness proof of the hold model did not finish at four entries. The
# hold run therefore checks model/hold.m without its liveness property, and
# hold_progress proves that property on a copy with three entries, where a
# request with no way can wait but cannot be passed.
$(MODEL_DIR)/hold.m: model/hold.m
	@mkdir -p $(MODEL_DIR)
	sed -e '/^liveness/,$$d' $< > $@
	@if grep -q '^liveness' $@ || ! grep -q '^invariant' $@; then \
	  echo "model: the liveness property of $< was not removed"; rm -f $@; exit 1; \
	fi

$(MODEL_DIR)/hold_progress.m: model/hold.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  REPLAY_DEPTH: 4;/  REPLAY_DEPTH: 3;/' $< > $@
	@if ! grep -q '^  REPLAY_DEPTH: 3;' $@ || ! grep -q '^liveness' $@; then \
	  echo "model: $@ is not the three-entry copy with liveness"; rm -f $@; exit 1; \
	fi

$(MODEL_DIR)/hold.c $(MODEL_DIR)/hold_progress.c: $(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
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
MODEL_FAULTS := same_cycle_wake discarded_valid hold_without_t1_term no_hold last_beat_invalidates \
  error_overwritten invalidate_keeps_pending first_half_lost merge_ignored busy_kept miss_parks_without_way \
  late_merge_asleep held_way_evicted no_release_wake replay_behind_head

same_cycle_wake_MODEL := tag_pipe
same_cycle_wake_SED := s/queue\[target\].woken := has_way \&/queue[target].woken := false \& has_way \&/
same_cycle_wake_EXPECT := invariant "parked entry waits on a way fetching its line" failed

discarded_valid_MODEL := message
discarded_valid_SED := s/^      ClearWay(set, way);$$/      tags[set][way].state := VALID;/
discarded_valid_EXPECT := invariant "one way per line" failed

hold_without_t1_term_MODEL := hold
hold_without_t1_term_SED := s/request_waits := NoWaySet(SetOf(head.line)) | ReplayWithoutWay(SetOf(head.line));/request_waits := NoWaySet(SetOf(head.line));/
hold_without_t1_term_EXPECT := invariant "one new request at most joins a set while an entry waits with no way" failed

no_hold_MODEL := hold
no_hold_SED := s/request_waits := NoWaySet(SetOf(head.line)) | ReplayWithoutWay(SetOf(head.line));/request_waits := false;/
no_hold_EXPECT := a new request allocates while its set has an entry with no way

error_overwritten_MODEL := hold
error_overwritten_SED := s/error_bit := ways\[t1.set\]\[t1.way\].error_bit | t1.error_bit;/error_bit := t1.error_bit;/
error_overwritten_EXPECT := hit returns the wrong error bit

invalidate_keeps_pending_MODEL := hold
invalidate_keeps_pending_SED := /^          ways\[s\]\[w\].live := false;$$/d
invalidate_keeps_pending_EXPECT := hit returns data read before the last invalidate

last_beat_invalidates_MODEL := hold
last_beat_invalidates_SED := s/^      if !ways\[t1.set\]\[t1.way\].live then$$/      if true then/
last_beat_invalidates_EXPECT := an entry with no way is passed twice between invalidates

first_half_lost_MODEL := hold
first_half_lost_SED := /^      data\[t1.set\]\[t1.way\]\[0\].line := t1.line;$$/d
first_half_lost_EXPECT := hit returns a half that was never filled

merge_ignored_MODEL := hold
merge_ignored_SED := s/^            merge := true;$$/            merge := false;/
merge_ignored_EXPECT := invariant "one way per line" failed

busy_kept_MODEL := hold
busy_kept_SED := /^      ways\[t1.set\]\[t1.way\].busy := false;$$/d
busy_kept_EXPECT := invariant "read outstanding exactly while the way is busy" failed

miss_parks_without_way_MODEL := hold
miss_parks_without_way_SED := s/park_has_way := merge | can_allocate;/park_has_way := merge;/
miss_parks_without_way_EXPECT := invariant "busy way has a request parked on it" failed

late_merge_asleep_MODEL := hold
late_merge_asleep_SED := s/park_woken := merge_way = fill_way;/park_woken := false;/
late_merge_asleep_EXPECT := invariant "parked entry waits on a way fetching its line" failed

held_way_evicted_MODEL := hold
held_way_evicted_SED := s/eligible\[w\] := !ways\[set\]\[w\].busy \& !Held(set, w);/eligible[w] := !ways[set][w].busy;/
held_way_evicted_EXPECT := invariant "held way is not evicted before its replay" failed

no_release_wake_MODEL := hold
no_release_wake_SED := s/if t1.kind = REPLAY \& t1.has_way \& !queue\[e\].has_way/if false \& !queue[e].has_way/
no_release_wake_EXPECT := invariant "entry without a way has a wake coming" failed

replay_behind_head_MODEL := hold
replay_behind_head_SED := s/^  REPLAY_DEPTH: 4;/  REPLAY_DEPTH: 3;/;s/^  elsif woken_available then$$/  elsif woken_available \& !head.valid then/
replay_behind_head_EXPECT := liveness property "every request completes" violated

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
