BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
RUMUR_FLAGS = --threads $(THREADS) --value-type int16_t --pack-state off --deadlock-detection stuttering
CC = gcc
CFLAGS = -std=c11 -O2 -mcx16

MODELS = fetch window

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A verifier that is stopped, crashes or prints no verdict fails here too.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -60 $(BUILD)/$*.log; echo "$*: FAIL"; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log || { echo "$*: no verdict"; exit 1; }
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -1 | sed "s/^\s*/$*: /"
	touch $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.pass)
