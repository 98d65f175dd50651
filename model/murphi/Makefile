BUILD   ?= ../../build/murphi
THREADS ?= 2
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -std=gnu11 -O2 -mcx16
MODELS  := bank update_file

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# Deadlock detection is off because every run ends in an idle state that only
# stutters. Progress is checked by the liveness property of each model.
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --colour off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.verifier
	@echo "checking $*"
	@$< > $@.part 2>&1 || { tail -n 80 $@.part; echo "FAIL $*"; exit 1; }
	@grep -q "No error found" $@.part || { tail -n 80 $@.part; echo "FAIL $*"; exit 1; }
	@mv $@.part $@
	@tail -n 3 $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.log.part)
