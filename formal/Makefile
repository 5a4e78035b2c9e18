# ============================================================================
# Makefile    Murphi protocol models, checked by make model
# ============================================================================

BUILD   := ../build/formal
MODELS  := line_order slice_pipeline late_change
THREADS := 4
LIMIT   := 300

.PHONY: all $(MODELS) late_change-switches

all: $(MODELS)

# ----------------------------------------------------------------------------
# Verifier generation and compilation
# ----------------------------------------------------------------------------

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run fails on an error, a deadlock, a crash or the time limit.
$(MODELS): %: $(BUILD)/%.verifier
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -n 40 $(BUILD)/$@.log; echo "$@: FAIL"; exit 1; }
	@grep -q "No error found" $(BUILD)/$@.log || { tail -n 40 $(BUILD)/$@.log; echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$@.log)"

# ----------------------------------------------------------------------------
# Rejected rules of the late change
# ----------------------------------------------------------------------------

# Each entry sets constants of late_change.m and gives the first error that
# its verifier must report. The last entry, the release procedure without its
# counter check, finds none.
SWITCHES := \
  "SET_IN_IS=true|pending bit cleared by an opcode 7 accepted before its release" \
  "OPCODE7_STAGE=STAGE_IS|invariant \"line pending with no opcode 7 owed\" failed" \
  "OPCODE7_STAGE=STAGE_RD|invariant \"line pending with no opcode 7 owed\" failed" \
  "RECORD_LOOKUPS_ONLY=true|pending bit cleared by an opcode 7 of another line" \
  "CAP_COUNTS_OVERFLOW=true|cap count above the cap" \
  "FLAG_UNTIL_FREE=true|deadlock" \
  "FREE_ONLY_IF_WRITTEN=true|deadlock" \
  "FREE_AT_WR=true|pending entry freed" \
  "PENDING_ONLY_ON_HIT=true|victim reinserted while its writeback is queued" \
  "NO_HOLD=true|victim reinserted while its writeback is queued" \
  "LLC_OPCODE7_EARLY=true|invariant \"line pending with no opcode 7 owed\" failed" \
  "RELEASE_WITHOUT_ARM=true|invariant \"cap count differs from the kept releases\" failed" \
  "RELEASE_BESIDE_IS=true|invariant \"cap count differs from the kept releases\" failed" \
  "WAIT_OWED=false|victim reinserted while its writeback is queued" \
  "CAP=TABLE_DEPTH|deadlock" \
  "ARM_SETTLE=1|release acts with a RELEASE_DIRTY in RD or DC" \
  "COUNT_CHECK=false|No error found"

# A switch fails when its constant is missing, the verifier crashes or runs
# out of time, or its first error is not the one given.
late_change-switches: late_change.m
	mkdir -p $(BUILD)/switches
	@for switch in $(SWITCHES); do \
	  settings="$${switch%%|*}"; expect="$${switch#*|}"; \
	  name=$$(echo "$$settings" | tr ' =' '_-'); \
	  model=$(BUILD)/switches/$$name; \
	  cp late_change.m $$model.m; \
	  for setting in $$settings; do \
	    constant="$${setting%%=*}"; value="$${setting#*=}"; \
	    sed -i -E "s/^(  $$constant +: )[^;]*;/\1$$value;/" $$model.m; \
	    grep -q -E "^  $$constant +: $$value;" $$model.m \
	      || { echo "late_change $$settings: FAIL, no constant $$constant"; exit 1; }; \
	  done; \
	  rumur --threads $(THREADS) --deadlock-detection stuttering --output $$model.c $$model.m > /dev/null \
	    && $(CC) -O2 -mcx16 -o $$model.verifier $$model.c -lpthread \
	    || { echo "late_change $$settings: FAIL, no verifier"; exit 1; }; \
	  timeout $(LIMIT) $$model.verifier > $$model.log 2>&1; \
	  status=$$?; \
	  if [ "$$expect" = "No error found" ]; then \
	    found=$$(grep -o "No error found" $$model.log); \
	  else \
	    found=$$(awk '/error trace for the error/ {seen = 1; next} seen && NF {sub(/^[ \t]+/, ""); print; exit}' $$model.log); \
	  fi; \
	  [ $$status -ne 124 ] && [ "$$found" = "$$expect" ] \
	    || { tail -n 20 $$model.log; echo "late_change $$settings: FAIL, found \"$$found\""; exit 1; }; \
	  echo "late_change $$settings: PASS, $$expect, $$(grep -o '[0-9]* states' $$model.log | tail -n 1)"; \
	done
