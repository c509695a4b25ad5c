BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
RUMURFLAGS ?= --quiet --threads $(THREADS) --pack-state off
CFLAGS ?= -O2 -mcx16

MODELS := protocol reorder
PROTOCOL_VARIANTS := DISCARD_OLD_ANSWERS NEW_JOB_ON_GENERATION OPEN_AT_FIRST_BEAT \
                     RELEASE_AFTER_JOBS_SENT OUTER_TAG_SELECTS_SLOT
# RELEASE_WAITS_FOR_WRITES stays in the model as in the design, but with the completion
# taken two edges late it can no longer bind, and its run finds no trace
REORDER_VARIANTS := DIRTY_AT_ISSUE BYPASS_BOTH_WRITES BYPASS_NEWEST_FIRST \
                    RELEASE_NEEDS_CREDIT CREDIT_COUNTS_BOTH_RECORDS END_AT_LAST_READ_NEEDS_TWO \
                    ROUND_END_IN_PIPELINE READY_TWO_EDGES_LATE READY_TAKEN_FROM_NEXT_SLOT \
                    COPY_TAKEN_FROM_NEXT_SLOT NEXT_VIEW_CLEARED_AT_RELEASE_END \
                    NEXT_VIEW_AFTER_FIRST_READ NEXT_READY_ONE_EDGE_LATE

.PHONY: all counterexamples clean
.SECONDARY:
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.log)

# each run turns one design rule off and must end in an error trace
counterexamples: $(PROTOCOL_VARIANTS:%=$(BUILD)/protocol-%.trace) \
                 $(REORDER_VARIANTS:%=$(BUILD)/reorder-%.trace)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/protocol-%.m: protocol.m | $(BUILD)
	sed 's/^  $* : true;/  $* : false;/' $< > $@
	grep -q '^  $* : false;' $@

$(BUILD)/reorder-%.m: reorder.m | $(BUILD)
	sed 's/^  $* : true;/  $* : false;/' $< > $@
	grep -q '^  $* : false;' $@

# one thread gives the shortest trace, and the same one every run
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --threads 1 --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.verifier
	$< > $@.part 2>&1 || { tail -n 40 $@.part; echo "$*: model check failed, log in $@.part"; exit 1; }
	grep -E 'cover|states,' $@.part
	mv $@.part $@

$(BUILD)/%.trace: $(BUILD)/%.verifier
	! $< > $(BUILD)/$*.log 2>&1 || { echo "$*: no counterexample found"; exit 1; }
	sed -n '/error trace/,/End of the error trace/p' $(BUILD)/$*.log \
	  | grep -E '^(Startstate|Rule)|Assertion failed|Invariant|deadlock' > $@
	grep -qE 'Assertion failed|Invariant|deadlock' $@
	cat $@

clean:
	rm -rf $(BUILD)
