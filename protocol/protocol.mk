PROTOCOL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_CHECK := $(PROTOCOL_DIR)/check_model.sh

export MODEL_THREADS ?= 4
export MODEL_TIMEOUT ?= 300

.PHONY: model model-faults

model:
	$(MODEL_CHECK) $(PROTOCOL_DIR)/hsa_messages.m $(MODEL_BUILD)
	$(MODEL_CHECK) $(PROTOCOL_DIR)/hsa_bank_pipeline.m $(MODEL_BUILD)

# every variant carries one known bug and must fail with its own message.
# one thread keeps the search breadth first, so the trace is the shortest one.
model-faults: export MODEL_THREADS = 1
model-faults:
	$(MODEL_CHECK) $(PROTOCOL_DIR)/hsa_messages.m $(MODEL_BUILD) FAULT_EARLY_REALLOCATION \
	  "close for another occupancy of the slot"
	$(MODEL_CHECK) $(PROTOCOL_DIR)/hsa_messages.m $(MODEL_BUILD) FAULT_CLOSE_SHORTCUT \
	  "claim result that the slot does not expect"
	$(MODEL_CHECK) $(PROTOCOL_DIR)/hsa_bank_pipeline.m $(MODEL_BUILD) FAULT_EARLY_CLEAR \
	  "count differs from the held records"
	$(MODEL_CHECK) $(PROTOCOL_DIR)/hsa_bank_pipeline.m $(MODEL_BUILD) FAULT_LATE_CLEAR \
	  "live owner differs from the reference"
	$(MODEL_CHECK) $(PROTOCOL_DIR)/hsa_bank_pipeline.m $(MODEL_BUILD) FAULT_ONE_BYPASS \
	  "outcome differs from the reference"
