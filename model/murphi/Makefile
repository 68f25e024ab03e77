BUILD ?= ../../build/murphi
THREADS ?= 2
LIMIT_SECONDS ?= 300
RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -std=c11 -O2 -mcx16
RUMUR_FLAGS := --quiet --threads $(THREADS) --deadlock-detection off

MODELS := linefill issue issue_revb
LINEFILL_BUGS := BUG_VICTIM_AT_LAST_BEAT BUG_NO_READY_HOLD BUG_REGISTERED_READY BUG_SHARED_SLOT BUG_PORT_RESET_ALONE BUG_BEAT_FOR_PRESENTED
ISSUE_BUGS := BUG_JOINT_ISSUE BUG_NO_READY_DROP BUG_HELD_STAGE_SKIPS_RESET BUG_NO_SHARED_FILL
REVB_BUGS := BUG_SHARE_WITHOUT_HITS BUG_SHARE_CLEARS_COLLIDE BUG_NO_READY_DROP

.PHONY: all bugs fill-slot clean tools
.SECONDARY:

all: $(MODELS:%=run-%)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install it with apt-get install rumur"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found"; exit 1; }

$(BUILD):
	mkdir -p $@

# CLEAN MODELS
$(BUILD)/%.c: %.m | $(BUILD) tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# Revision B is the issue model with its revision switch set.
$(BUILD)/issue_revb.m: issue.m | $(BUILD)
	sed 's/^  REVISION_B: false;/  REVISION_B: true;/' $< > $@
	grep -q '^  REVISION_B: true;' $@ || { echo "switch REVISION_B not found in issue.m"; rm -f $@; exit 1; }

$(BUILD)/issue_revb.c: $(BUILD)/issue_revb.m | tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only with the verifier's own "No error found" line, so a crash,
# a time-out or a cover that was never reached fails.
run-%: $(BUILD)/%.bin
	@start=$$(date +%s); \
	timeout $(LIMIT_SECONDS) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -v '^\s*$$' $(BUILD)/$*.log | grep -A2 -E 'error trace for|not hit' ; \
	  echo "MODEL $* FAIL (exit $$status, $$((end - start)) s, log $(BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "MODEL $* PASS: $$states in $$((end - start)) s"

# NEGATIVE RUNS
# Each bug switch is set in a copy of the model, and the run must end in a
# counterexample. Its length is the number of clock edges in the trace.
bugs: $(foreach bug,$(LINEFILL_BUGS),bug-linefill-$(bug)) $(foreach bug,$(ISSUE_BUGS),bug-issue-$(bug)) \
      $(foreach bug,$(REVB_BUGS),bug-issue_revb-$(bug))

define negative_run
bug-$(1)-$(2): $(3) | $(BUILD) tools
	@sed 's/^  $(2): false;/  $(2): true;/' $$< > $(BUILD)/$(1)_$(2).m
	@grep -q '^  $(2): true;' $(BUILD)/$(1)_$(2).m || { echo "switch $(2) not found in $$<"; exit 1; }
	@$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1)_$(2).c $(BUILD)/$(1)_$(2).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1)_$(2).bin $(BUILD)/$(1)_$(2).c -lpthread
	@timeout $(LIMIT_SECONDS) $(BUILD)/$(1)_$(2).bin > $(BUILD)/$(1)_$(2).log 2>&1; \
	if grep -q 'error(s) found' $(BUILD)/$(1)_$(2).log; then \
	  edges=$$$$(grep -c 'Rule .* fired' $(BUILD)/$(1)_$(2).log); \
	  reason=$$$$(grep -v '^\s*$$$$' $(BUILD)/$(1)_$(2).log | grep -A1 'error trace for' | tail -1 | sed 's/.*: //; s/^[[:space:]]*//'); \
	  echo "BUG $(1) $(2) CAUGHT after $$$$edges edges: $$$$reason"; \
	else \
	  echo "BUG $(1) $(2) MISSED (log $(BUILD)/$(1)_$(2).log)"; exit 1; \
	fi
.PHONY: bug-$(1)-$(2)
endef

$(foreach bug,$(LINEFILL_BUGS),$(eval $(call negative_run,linefill,$(bug),linefill.m)))
$(foreach bug,$(ISSUE_BUGS),$(eval $(call negative_run,issue,$(bug),issue.m)))
$(foreach bug,$(REVB_BUGS),$(eval $(call negative_run,issue_revb,$(bug),$(BUILD)/issue_revb.m)))

# The fill slot never has to act, so the model must also pass without it, in both revisions.
fill-slot: fill-slot-issue fill-slot-issue_revb

define fill_slot_run
fill-slot-$(1): $(2) | $(BUILD) tools
	@sed 's/^  BUG_NO_FILL_SLOT: false;/  BUG_NO_FILL_SLOT: true;/' $$< > $(BUILD)/$(1)_no_fill_slot.m
	@grep -q '^  BUG_NO_FILL_SLOT: true;' $(BUILD)/$(1)_no_fill_slot.m || { echo "switch BUG_NO_FILL_SLOT not found in $$<"; exit 1; }
	@$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1)_no_fill_slot.c $(BUILD)/$(1)_no_fill_slot.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1)_no_fill_slot.bin $(BUILD)/$(1)_no_fill_slot.c -lpthread
	@timeout $(LIMIT_SECONDS) $(BUILD)/$(1)_no_fill_slot.bin > $(BUILD)/$(1)_no_fill_slot.log 2>&1; \
	if grep -q 'No error found' $(BUILD)/$(1)_no_fill_slot.log; then \
	  echo "FILL SLOT never needed in $(1): $$$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$(1)_no_fill_slot.log) without it"; \
	else \
	  echo "FILL SLOT needed in $(1) (log $(BUILD)/$(1)_no_fill_slot.log)"; exit 1; \
	fi
.PHONY: fill-slot-$(1)
endef

$(eval $(call fill_slot_run,issue,issue.m))
$(eval $(call fill_slot_run,issue_revb,$(BUILD)/issue_revb.m))

clean:
	rm -rf $(BUILD)
