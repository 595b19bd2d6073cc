MURPHI_DIR := model/murphi
MURPHI_BUILD ?= build/murphi
MURPHI_MODELS := holdoff_messages keyslot_pipeline
MURPHI_THREADS ?= 2
MURPHI_TIME_LIMIT ?= 300

.PHONY: model

# models run one after the other to keep to the thread count, a time-out or a missing tool fails
model:
	mkdir -p $(MURPHI_BUILD)
	set -e -o pipefail; \
	for name in $(MURPHI_MODELS); do \
	  rumur --threads $(MURPHI_THREADS) --output $(MURPHI_BUILD)/$$name.c $(MURPHI_DIR)/$$name.m; \
	  cc -O2 -mcx16 -o $(MURPHI_BUILD)/$$name $(MURPHI_BUILD)/$$name.c -lpthread; \
	  timeout $(MURPHI_TIME_LIMIT) $(MURPHI_BUILD)/$$name | tee $(MURPHI_BUILD)/$$name.log | grep -v "states explored in"; \
	  grep -q "No error found" $(MURPHI_BUILD)/$$name.log; \
	done
