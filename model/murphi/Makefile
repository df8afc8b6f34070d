BUILD ?= $(abspath ../../build/murphi)
RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 2
LIMIT := 300

MODELS := cid_lifecycle merger_pipeline merger_pipeline_depth1 merger_pipeline_bank3

CID_FAULTS := 1 2 3 4 5 6 7
# faults 2, 7, 8 and 9 need the write-queue term to bind and creations to wait, which at the base size happens only at depth 1
MERGER_FAULTS := 1 3 4 5 6
DEPTH1_FAULTS := 2 7 8 9
# fault 2 shows that the write-queue term binds at depth 2 with three contexts in bank 0
BANK3_FAULTS := 2
FAULT_RUNS := $(CID_FAULTS:%=cid_lifecycle_fault%) \
              $(MERGER_FAULTS:%=merger_pipeline_fault%) \
              $(DEPTH1_FAULTS:%=merger_pipeline_depth1_fault%) \
              $(BANK3_FAULTS:%=merger_pipeline_bank3_fault%)

.PHONY: all faults clean $(MODELS) $(FAULT_RUNS)
.SECONDARY:

all: $(MODELS)

$(MODELS): %: $(BUILD)/%.pass

faults: $(FAULT_RUNS)

$(FAULT_RUNS): %: $(BUILD)/%.fail

# variants are the checked models with one constant changed

$(BUILD)/%.m: %.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/merger_pipeline_depth1.m: merger_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  DEPTH: 2;$$/  DEPTH: 1;/' $< > $@
	grep -q '^  DEPTH: 1;$$' $@

$(BUILD)/merger_pipeline_depth1_fault%.m: $(BUILD)/merger_pipeline_depth1.m
	sed 's/^  FAULT: 0;$$/  FAULT: $*;/' $< > $@
	grep -q '^  FAULT: $*;$$' $@

$(BUILD)/merger_pipeline_bank3.m: merger_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  CONTEXTS: 3;$$/  CONTEXTS: 4;/' $< > $@
	grep -q '^  CONTEXTS: 4;$$' $@

$(BUILD)/merger_pipeline_bank3_fault%.m: $(BUILD)/merger_pipeline_bank3.m
	sed 's/^  FAULT: 0;$$/  FAULT: $*;/' $< > $@
	grep -q '^  FAULT: $*;$$' $@

$(BUILD)/cid_lifecycle_fault%.m: cid_lifecycle.m
	mkdir -p $(BUILD)
	sed 's/^  FAULT: 0;$$/  FAULT: $*;/' $< > $@
	grep -q '^  FAULT: $*;$$' $@

$(BUILD)/merger_pipeline_fault%.m: merger_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  FAULT: 0;$$/  FAULT: $*;/' $< > $@
	grep -q '^  FAULT: $*;$$' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run passes only on a clean exit that reports no error within the limit
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	@status=0; /usr/bin/time -f 'wall %e s' -o $(BUILD)/$*.time \
	  timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	cat $(BUILD)/$*.time; \
	grep 'states,' $(BUILD)/$*.log || true; \
	if [ $$status -eq 124 ]; then echo "$*: over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A2 'error trace for' $(BUILD)/$*.log; echo "$*: FAIL"; exit 1; fi
	@echo "$*: PASS"
	touch $@

# a fault run must end in a reported error, not in a time-out or a crash
$(BUILD)/%.fail: $(BUILD)/%.verifier
	rm -f $@
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(BUILD)/$*.log; then \
	  echo "$*: fault not detected (exit $$status)"; exit 1; fi
	@grep -A2 'error trace for' $(BUILD)/$*.log | tail -1
	@echo "$*: detected"
	touch $@

clean:
	rm -rf $(BUILD)
