BUILD ?= $(abspath ../../build/murphi)
THREADS ?= 4
MODELS := credit_messages credit_pipeline

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on an error, and its summary must say so as well
$(MODELS): %: $(BUILD)/%
	$(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { grep -v 'states explored in' $(BUILD)/$@.log | tail -60; exit 1; }
	grep -q 'No error found' $(BUILD)/$@.log
	grep -A2 'State Space Explored' $(BUILD)/$@.log | tail -1

clean:
	rm -rf $(BUILD)
