BUILD := $(abspath ../../build/murphi)
THREADS := 4
LIMIT := 300
RUMUR := rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
RUMURFLAGS := --threads $(THREADS) --deadlock-detection stuttering

RUNS := lsu_messages_ahb lsu_messages_l2 lsu_pipeline

.PHONY: all broken clean
.SECONDARY:

all: $(addprefix run-,$(RUNS))

# MODEL COPIES
# The two exchanges of the message model share only rst_n, so each runs alone.
$(BUILD)/lsu_messages_ahb.m: lsu_messages.m
	@mkdir -p $(BUILD)
	sed 's/^  L2_TRAFFIC: true;/  L2_TRAFFIC: false;/' $< > $@
	grep -q '^  L2_TRAFFIC: false;' $@

$(BUILD)/lsu_messages_l2.m: lsu_messages.m
	@mkdir -p $(BUILD)
	sed 's/^  AHB_TRAFFIC: true;/  AHB_TRAFFIC: false;/' $< > $@
	grep -q '^  AHB_TRAFFIC: false;' $@

$(BUILD)/lsu_pipeline.m: lsu_pipeline.m
	@mkdir -p $(BUILD)
	cp $< $@

# Without the DR-5 wait a second dirty victim overwrites the victim buffer.
$(BUILD)/broken_dr5.m: $(BUILD)/lsu_messages_l2.m
	sed 's/^    & !(line_valid & line_dirty & vic_full)$$//' $< > $@
	! cmp -s $< $@

# VERIFIERS
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUNS
# A run passes only when the verifier finishes within the limit with no error.
run-%: $(BUILD)/%
	@echo "== $*"
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired|cover|liveness|error' $(BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "FAIL $* (exit $$status), see $(BUILD)/$*.log"; exit 1; \
	fi
	@echo "PASS $*"

broken: $(BUILD)/broken_dr5
	@echo "== broken_dr5 (must fail)"
	@if timeout $(LIMIT) $< > $(BUILD)/broken_dr5.log 2>&1; then \
	  echo "FAIL broken_dr5 passed"; exit 1; \
	fi
	@grep -E 'invariant ".*" failed|Assertion failed' $(BUILD)/broken_dr5.log
	@grep -q 'latest value is held by its owner' $(BUILD)/broken_dr5.log
	@echo "PASS broken_dr5 fails as expected"

clean:
	rm -rf $(BUILD)
