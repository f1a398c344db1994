# ----------------------------------------------------------------------------
# Makefile  Build and run the Murphi models of the swap
# ----------------------------------------------------------------------------

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4

# Never -march=native, the verifiers must run on any host of the team
CFLAGS  := -O2 -mcx16
LDLIBS  := -lpthread

MODELS  := swap_messages swap_pipeline

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

# The pipeline model always has a cycle to fire, so only its liveness property
# can find a stuck state; the message model uses rumur's own deadlock check.
$(BUILD)/swap_messages.c: DEADLOCK := stuck
$(BUILD)/swap_pipeline.c: DEADLOCK := off

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --deadlock-detection $(DEADLOCK) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(BUILD)/%.log: $(BUILD)/%
	$< > $@ 2>&1 || (tail -n 40 $@; false)
	@grep -E "No error found|states," $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
