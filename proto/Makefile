# Protocol models

RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16
THREADS = 4
TIME_LIMIT = 300
OUT ?= ../build/proto

RUMUR_FLAGS = --threads $(THREADS) --pack-state off --deadlock-detection stuck

MODELS = messages pipeline
FAULT_RUNS = $(patsubst %,messages-fault%,1 2 3 4 5 6 7 8 9 10) \
             $(patsubst %,pipeline-fault%,1 2 3 4 5 6 7 8)

ERRORS = failed\|violated\|deadlock$$\|not hit\|error(s) found
COUNTEREXAMPLE = failed\|violated\|deadlock$$

.PHONY: all faults rumur clean $(MODELS) $(FAULT_RUNS)
.SECONDARY:

all: $(MODELS)

# Install the checker where it is missing
rumur:
	@command -v $(RUMUR) > /dev/null || \
	  { echo "installing rumur"; \
	    apt-get update -q && apt-get install -y -q rumur; }

$(OUT):
	mkdir -p $@

# Generate and compile each verifier
$(OUT)/%.c: %.m | rumur $(OUT)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%.c: $(OUT)/%.m | rumur
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run each model and fail on any error, a deadlock or the time limit
$(MODELS): %: $(OUT)/%.bin
	@echo "model $*: running"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h "states, .* rules fired" $(OUT)/$*.log | sed "s/^\s*/model $*: /"; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, over $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(OUT)/$*.log; then \
	  grep -h "$(ERRORS)" $(OUT)/$*.log | sed "s/^\s*/model $*: /"; \
	  echo "model $*: FAIL after $$seconds s, trace in $(OUT)/$*.log"; \
	  exit 1; \
	fi; \
	echo "model $*: PASS in $$seconds s"

# Build each model again with one rule removed and expect a counterexample
faults: $(FAULT_RUNS)

$(OUT)/messages-fault%.m: messages.m | $(OUT)
	sed "s/^  FAULT: 0;/  FAULT: $*;/" $< > $@

$(OUT)/pipeline-fault%.m: pipeline.m | $(OUT)
	sed "s/^  FAULT: 0;/  FAULT: $*;/" $< > $@

$(FAULT_RUNS): %: $(OUT)/%.bin
	@echo "model $*: running, expecting a counterexample"
	@timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1; status=$$?; \
	caught=$$(grep -h "$(COUNTEREXAMPLE)" $(OUT)/$*.log | head -1); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, over $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -eq 0 ] || [ -z "$$caught" ]; then \
	  echo "model $*: FAIL, no counterexample (status $$status)"; exit 1; \
	fi; \
	echo "model $*: caught: $$caught" | sed "s/caught:\s*/caught: /"

clean:
	rm -rf $(OUT)
