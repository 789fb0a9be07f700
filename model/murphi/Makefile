ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
OUT := $(ROOT)/build/model
MODELS := $(basename $(notdir $(wildcard $(dir $(lastword $(MAKEFILE_LIST)))*.m)))

THREADS ?= 2
TIME_LIMIT ?= 300

# Every model runs even when an earlier one fails.
MAKEFLAGS += --keep-going

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(MODELS): %: $(OUT)/%.pass

$(OUT)/%.c: %.m | $(OUT)
	rumur --threads $(THREADS) --output $@ $<

$(OUT)/%.verifier: $(OUT)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A time-out exits with 124 and fails like any other error.
$(OUT)/%.pass: $(OUT)/%.verifier
	@rm -f $@
	@timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1 || { tail -n 40 $(OUT)/$*.log; echo "$*: FAIL, see $(OUT)/$*.log"; exit 1; }
	@grep -q "No error found" $(OUT)/$*.log || { echo "$*: FAIL, no verdict in $(OUT)/$*.log"; exit 1; }
	@grep -E "states, .* rules fired" $(OUT)/$*.log | tail -n 1
	@echo "$*: PASS"
	@touch $@

$(OUT):
	mkdir -p $@

clean:
	rm -rf $(OUT)
