# Protocol models

RUMUR := rumur
RUMUR_FLAGS := --deadlock-detection stuck --pack-state off --colour off
MODEL_CC := cc -O2 -mcx16
MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300

# Runs that must pass
MODEL_PASS := messages messages_hold bank_pipe bank_pipe_four_ways bank_pipe_eco

messages_MODEL := slc_messages

# Response and miss ports held low for ever, with lookups and victims of other lines
messages_hold_MODEL := slc_messages
messages_hold_SET := HOLD_OUTPUTS=true EVICT_BUFFERS=1 MAX_VERSION=0

# Four fill lines on three ways. On four ways the final liveness pass alone takes
# more than the time limit.
bank_pipe_MODEL := slc_bank_pipe
bank_pipe_SET := WAYS=3

# Four fill lines on four ways, without the liveness property
bank_pipe_four_ways_MODEL := slc_bank_pipe
bank_pipe_four_ways_SET := CHECK_COMMANDS_END=false

# The late change on three ways and two fill lines. With four lines it explores
# more than 9 million states, and its liveness pass does not end in time.
bank_pipe_eco_MODEL := slc_bank_pipe
bank_pipe_eco_SET := ECO_ANSWER=true WAYS=3 FILL_LINES=2

# Bad variants, each with one rule of the design removed, that must fail with the
# given message. They run on one thread so that the search, and with it the first
# error found, is the same on every run.
MODEL_FAIL := r1_no_miss_wait r1_no_queue_check r3_no_victim_entries r6_rejected_stays \
  s1_lookup_passes_victim s2_no_dirty_status s3_no_eviction_buffer s3_dirty_eviction_returns_token \
  fill_wait_messages \
  rmw_no_exclusion rmw_stale_row fill_wait_pipe r5_ages_wrap r4_eco_keeps_install

r1_no_miss_wait_MODEL := slc_messages
r1_no_miss_wait_SET := MISS_WAITS_FOR_EVICTION=false
r1_no_miss_wait_EXPECT := miss overtook the writeback of its line

r1_no_queue_check_MODEL := slc_messages
r1_no_queue_check_SET := MISS_QUEUE_CHECKS_WRITEBACKS=false
r1_no_queue_check_EXPECT := miss overtook the writeback of its line

r3_no_victim_entries_MODEL := slc_messages
r3_no_victim_entries_SET := $(messages_hold_SET) VICTIM_RESERVE=0
r3_no_victim_entries_EXPECT := deadlock

# Banks 0 and 1 take no fills, so that the search on one thread ends within the time
# limit. With nothing else to do, the slice stops once dropped entries fill the
# tracker, so the failure shows as a deadlock.
r6_rejected_stays_MODEL := slc_messages
r6_rejected_stays_SET := REJECTED_VICTIM_RETIRES=false NORMAL_COVERS=false OTHER_BANK_FILLS=false
r6_rejected_stays_EXPECT := deadlock

s1_lookup_passes_victim_MODEL := slc_messages
s1_lookup_passes_victim_SET := WEST_STATION_ORDER=false
s1_lookup_passes_victim_EXPECT := same-line operations completed out of acceptance order

s2_no_dirty_status_MODEL := slc_messages
s2_no_dirty_status_SET := HIT_REPORTS_DIRTY=false
s2_no_dirty_status_EXPECT := invariant "every owned copy holds the latest data" failed

s3_no_eviction_buffer_MODEL := slc_messages
s3_no_eviction_buffer_SET := FILL_TAKES_TOKEN=false
s3_no_eviction_buffer_EXPECT := invariant "the hub has a free buffer for every eviction a bank can send" failed

s3_dirty_eviction_returns_token_MODEL := slc_messages
s3_dirty_eviction_returns_token_SET := DIRTY_EVICTION_KEEPS_TOKEN=false
s3_dirty_eviction_returns_token_EXPECT := invariant "the hub has a free buffer for every eviction a bank can send" failed

fill_wait_messages_MODEL := slc_messages
fill_wait_messages_SET := FILL_BUFFER_WAIT=false
fill_wait_messages_EXPECT := same-line operations completed out of acceptance order

rmw_no_exclusion_MODEL := slc_bank_pipe
rmw_no_exclusion_SET := TAG_RMW_EXCLUSION=false
rmw_no_exclusion_EXPECT := two returns in one cycle

rmw_stale_row_MODEL := slc_bank_pipe
rmw_stale_row_SET := TAG_RMW_EXCLUSION=false RETURN_PORT_CHECK=false
rmw_stale_row_EXPECT := hit returned stale data

fill_wait_pipe_MODEL := slc_bank_pipe
fill_wait_pipe_SET := FILL_BUFFER_WAIT=false
fill_wait_pipe_EXPECT := invariant "no line is held by the cluster and the bank" failed

r5_ages_wrap_MODEL := slc_bank_pipe
r5_ages_wrap_SET := AGE_PERMUTATION=false
r5_ages_wrap_EXPECT := invariant "ages form a permutation" failed

r4_eco_keeps_install_MODEL := slc_bank_pipe
r4_eco_keeps_install_SET := ECO_ANSWER=true ECO_CANCELS_INSTALL=false
r4_eco_keeps_install_EXPECT := invariant "no line is held by the cluster and the bank" failed

.PHONY: model $(addprefix model-,$(MODEL_PASS) $(MODEL_FAIL))

model: $(addprefix model-,$(MODEL_PASS) $(MODEL_FAIL))
	@echo "model: $(words $(MODEL_PASS)) runs passed, $(words $(MODEL_FAIL)) bad variants failed as expected"

# A run that times out, finds an error it should not, or fails for another reason
# than the expected one fails the target.
$(addprefix model-,$(MODEL_PASS) $(MODEL_FAIL)): model-%:
	@test -n "$($*_MODEL)" || { echo "model $*: no such run"; exit 1; }
	@command -v $(RUMUR) > /dev/null || { echo "model $*: $(RUMUR) is not installed (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: model/$($*_MODEL).m $($*_SET)"

	@# apply the settings to a copy, failing on a constant that is not there
	@cp model/$($*_MODEL).m $(MODEL_BUILD)/$*.m
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: .*;" $(MODEL_BUILD)/$*.m || { echo "model $*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$*.m; \
	done

	@# generate and build the verifier
	$(RUMUR) $(RUMUR_FLAGS) --threads $(if $($*_EXPECT),1,4) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread

	@# run it and judge the result
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in" $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, no result within $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ -z '$($*_EXPECT)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; \
	    grep -E "failed|violated|deadlock|not hit|error" $(MODEL_BUILD)/$*.log | head -n 5; \
	    exit 1; \
	  fi; \
	  echo "model $*: pass, $$summary"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF -- '$($*_EXPECT)' $(MODEL_BUILD)/$*.log; then \
	    echo 'model $*: FAIL, the bad variant did not fail with: $($*_EXPECT)'; exit 1; \
	  fi; \
	  echo 'model $*: failed as expected with: $($*_EXPECT)'; echo "model $*: $$summary"; \
	fi
