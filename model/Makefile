# Murphi models of the directory protocol, run outside CI
#
# Requires the rumur model checker (Debian package rumur: apt-get install rumur).

BUILD ?= $(abspath $(CURDIR)/../build/model)
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
CFLAGS_MODEL = -O2 -mcx16
LDLIBS_MODEL = -lpthread

# Each run is a copy of a model with some constants changed.
# A pass run must end with "No error found"; a counterexample run
# must stop on the named property, and fails the target otherwise.

PASS_RUNS = messages messages-three pipeline pipeline-retired pipeline-retired-two
FAIL_RUNS = shared-ack exclusive-ack link-credit link-credit-copy early-ack \
            writer-starved no-forward no-forward-plru retired-allocate retired-steer \
            retired-busy

messages_SOURCE = messages.m
messages_EDIT =
messages_DEADLOCK = stuck

messages-three_SOURCE = messages.m
messages-three_EDIT = -e 's/^  AGENTS: 2;/  AGENTS: 3;/' -e 's/^  LINES: 2;/  LINES: 1;/' \
  -e 's/^  RESETS: 2;/  RESETS: 1;/' -e 's/^  INBOX: 3;/  INBOX: 2;/'
messages-three_DEADLOCK = stuck

pipeline_SOURCE = pipeline.m
pipeline_EDIT =
pipeline_DEADLOCK = off

# three ways with way 0 retired, so two ways in service still see evictions
RETIRED_EDIT = -e 's/^  WAYS: 2;/  WAYS: 3;/' -e 's/^  RETIRED: 0;/  RETIRED: 1;/'

pipeline-retired_SOURCE = pipeline.m
pipeline-retired_EDIT = $(RETIRED_EDIT)
pipeline-retired_DEADLOCK = off

# two ways with way 1 retired and a second recall index, so that the one way
# in service can be busy while an index is free
RETIRED_TWO_EDIT = -e 's/^  RETIRED: 0;/  RETIRED: 2;/' -e 's/^  INDICES: 1;/  INDICES: 2;/'

pipeline-retired-two_SOURCE = pipeline.m
pipeline-retired-two_EDIT = $(RETIRED_TWO_EDIT)
pipeline-retired-two_DEADLOCK = off

shared-ack_SOURCE = messages.m
shared-ack_EDIT = -e 's/^  SHARED_ACK_RULE: true;/  SHARED_ACK_RULE: false;/' -e 's/^  RESETS: 2;/  RESETS: 0;/'
shared-ack_DEADLOCK = stuck
shared-ack_EXPECT = every copy is tracked, under recall or about to be snooped

exclusive-ack_SOURCE = messages.m
exclusive-ack_EDIT = -e 's/^  EXCLUSIVE_ACK_RULE: true;/  EXCLUSIVE_ACK_RULE: false;/' -e 's/^  RESETS: 2;/  RESETS: 0;/'
exclusive-ack_DEADLOCK = stuck
exclusive-ack_EXPECT = every copy is tracked, under recall or about to be snooped

link-credit_SOURCE = messages.m
link-credit_EDIT = -e 's/^  LINK_RULE: true;/  LINK_RULE: false;/' -e 's/^  EARLY_ACK_CHECK: true;/  EARLY_ACK_CHECK: false;/'
link-credit_DEADLOCK = stuck
link-credit_EXPECT = an acknowledgment of an earlier recall on the index is counted

link-credit-copy_SOURCE = messages.m
link-credit-copy_EDIT = -e 's/^  LINK_RULE: true;/  LINK_RULE: false;/' -e 's/^  REUSE_CHECK: true;/  REUSE_CHECK: false;/' \
  -e 's/^  EARLY_ACK_CHECK: true;/  EARLY_ACK_CHECK: false;/'
link-credit-copy_DEADLOCK = stuck
link-credit-copy_EXPECT = every copy is tracked, under recall or about to be snooped

early-ack_SOURCE = messages.m
early-ack_EDIT = -e 's/^  EARLY_ACK_DROP: true;/  EARLY_ACK_DROP: false;/'
early-ack_DEADLOCK = stuck
early-ack_EXPECT = an acknowledgment sent before a link reset is counted

writer-starved_SOURCE = messages.m
writer-starved_EDIT = -e 's/^  AGENTS: 2;/  AGENTS: 3;/' -e 's/^  LINES: 2;/  LINES: 1;/' \
  -e 's/^  STARVE_WITNESS: false;/  STARVE_WITNESS: true;/' -e 's/^  RESETS: 2;/  RESETS: 0;/' \
  -e 's/^  WRITES: 1;/  WRITES: 0;/' -e 's/^  INBOX: 3;/  INBOX: 1;/'
writer-starved_DEADLOCK = stuck
writer-starved_EXPECT = a writer is retried round a cycle

no-forward_SOURCE = pipeline.m
no-forward_EDIT = -e 's/^  FORWARD: true;/  FORWARD: false;/'
no-forward_DEADLOCK = off
no-forward_EXPECT = row differs from the sequential reference

no-forward-plru_SOURCE = pipeline.m
no-forward-plru_EDIT = -e 's/^  FORWARD_PLRU: true;/  FORWARD_PLRU: false;/'
no-forward-plru_DEADLOCK = off
no-forward-plru_EXPECT = PLRU bits differ from the sequential reference

retired-allocate_SOURCE = pipeline.m
retired-allocate_EDIT = $(RETIRED_EDIT) -e 's/^  RETIRE_ALLOCATE: true;/  RETIRE_ALLOCATE: false;/'
retired-allocate_DEADLOCK = off
retired-allocate_EXPECT = row differs from the sequential reference

retired-steer_SOURCE = pipeline.m
retired-steer_EDIT = $(RETIRED_EDIT) -e 's/^  STEER: true;/  STEER: false;/'
retired-steer_DEADLOCK = off
retired-steer_EXPECT = PLRU bits differ from the sequential reference

retired-busy_SOURCE = pipeline.m
retired-busy_EDIT = $(RETIRED_TWO_EDIT) -e 's/^  RETIRE_BUSY: true;/  RETIRE_BUSY: false;/'
retired-busy_DEADLOCK = off
retired-busy_EXPECT = an eviction finds no way to take

.PHONY: model pass fail clean tool $(PASS_RUNS) $(FAIL_RUNS)

model: pass fail
	@echo "model: every run gave its expected result; logs in $(BUILD)"

pass: $(PASS_RUNS)
fail: $(FAIL_RUNS)

tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(BUILD)

# generate, compile and run one variant
$(BUILD)/%: tool
	@sed -e '' $($*_EDIT) $($*_SOURCE) > $@.m
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $($*_DEADLOCK) --output $@.c $@.m
	@$(CC) $(CFLAGS_MODEL) -o $@ $@.c $(LDLIBS_MODEL)

$(PASS_RUNS): %: tool
	@$(MAKE) --no-print-directory $(BUILD)/$*
	@start=$$(date +%s); timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; rc=$$?; \
	  end=$$(date +%s); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log | tail -1); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then \
	    echo "PASS $*: $$states, $$((end - start)) s"; \
	  else \
	    echo "FAIL $*: exit $$rc after $$((end - start)) s, see $(BUILD)/$*.log"; \
	    grep -m1 -A2 'error trace for the error' $(BUILD)/$*.log; exit 1; \
	  fi

$(FAIL_RUNS): %: tool
	@$(MAKE) --no-print-directory $(BUILD)/$*
	@start=$$(date +%s); timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; rc=$$?; \
	  end=$$(date +%s); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log | tail -1); \
	  if [ $$rc -ne 124 ] && grep -q 'error trace for the error' $(BUILD)/$*.log \
	     && grep -A2 'error trace for the error' $(BUILD)/$*.log | grep -qF '$($*_EXPECT)'; then \
	    echo "COUNTEREXAMPLE $*: \"$($*_EXPECT)\" after $$states, $$((end - start)) s"; \
	  else \
	    echo "FAIL $*: the expected counterexample was not found, see $(BUILD)/$*.log"; exit 1; \
	  fi

clean:
	rm -rf $(BUILD)
