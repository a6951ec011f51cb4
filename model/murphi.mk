# Model checks of the pairing buffer, the gate and the command order

MURPHI_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_DIR := $(or $(BUILD),build)/murphi
MURPHI_MODELS := pair_buffer drain_order
MURPHI_THREADS := 4

.PHONY: model
model: $(MURPHI_MODELS:%=$(MURPHI_DIR)/%.log)

$(MURPHI_DIR)/%.c: $(MURPHI_SOURCE)/%.m
	mkdir -p $(MURPHI_DIR)
	rumur --threads $(MURPHI_THREADS) --deadlock-detection off --output $@ $<

$(MURPHI_DIR)/%.check: $(MURPHI_DIR)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The checker can exit with 0 after a cover that was never hit, so a run
# passes only when its log also ends with the verdict of a clean run.
$(MURPHI_DIR)/%.log: $(MURPHI_DIR)/%.check
	$< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q "No error found" $@.run || { tail -n 60 $@.run; exit 1; }
	mv $@.run $@
	grep "states," $@
