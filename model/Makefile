# Runs from the repository root or with make -C model.
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUT := $(ROOT)/build/model
RUMUR := rumur
CC := cc
THREADS := 4
LIMIT := 300

# The bank pipeline model is cut to its first eight edges after reset.
MESSAGES_FLAGS := --threads $(THREADS) --deadlock-detection stuck
PIPELINE_FLAGS := --threads $(THREADS) --deadlock-detection stuck --bound 8

.PHONY: all clean
all: $(OUT)/occ_messages.pass $(OUT)/occ_bank_pipeline.pass

$(OUT)/%.c: $(ROOT)/model/%.m
	mkdir -p $(OUT)
	$(RUMUR) $(if $(findstring pipeline,$*),$(PIPELINE_FLAGS),$(MESSAGES_FLAGS)) --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The checker exits non-zero on an error, and timeout gives 124 after five minutes.
$(OUT)/%.pass: $(OUT)/%.bin
	rm -f $@
	timeout $(LIMIT) $< > $(OUT)/$*.txt; status=$$?; \
	tail -n 4 $(OUT)/$*.txt; \
	if [ $$status -ne 0 ]; then echo "$*: failed with status $$status, see $(OUT)/$*.txt"; exit 1; fi
	grep -q "No error found" $(OUT)/$*.txt
	touch $@

clean:
	rm -rf $(OUT)
