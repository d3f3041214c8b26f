# ============================================================================
# Makefile : generate, build and run the Murphi models
# ============================================================================

BUILD   := ../build/model
THREADS := 3
CC      := cc
CFLAGS  := -std=c11 -O2 -mcx16

# ----------------------------------------------------------------------------
# Generator options
# ----------------------------------------------------------------------------
# reorder.m idles in a state that only the clock leaves, which is not a
# deadlock, so its progress check is the drain assertion instead.
RUMUR_OPTIONS_link    := --pack-state off
RUMUR_OPTIONS_reorder := --pack-state off --deadlock-detection off

MODELS := link reorder

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

# ----------------------------------------------------------------------------
# Generate and compile
# ----------------------------------------------------------------------------
$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) $(RUMUR_OPTIONS_$*) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# A run passes only on a clean exit that reports no error and a finished
# search. The verifier's full output is kept in $(BUILD)/<model>.out.
$(MODELS): %: $(BUILD)/%.bin
	@echo "== $*"
	@$(BUILD)/$*.bin > $(BUILD)/$*.out 2>&1 \
	  || { tail -n 40 $(BUILD)/$*.out; echo "$*: verifier failed"; exit 1; }
	@grep -q 'No error found' $(BUILD)/$*.out \
	  || { echo "$*: no 'No error found' line"; exit 1; }
	@grep -q 'State Space Explored' $(BUILD)/$*.out \
	  || { echo "$*: search did not finish"; exit 1; }
	@grep -E '^\s+cover ' $(BUILD)/$*.out
	@grep -E '^\s+[0-9]+ states, [0-9]+ rules fired in' $(BUILD)/$*.out

clean:
	rm -rf $(BUILD)
