# Murphi models

BUILD_DIR ?= $(abspath $(CURDIR)/../../build/murphi)
THREADS ?= 2
TIME_LIMIT ?= 300
export THREADS TIME_LIMIT

RUN = sh $(CURDIR)/run_check.sh
MESSAGES = $(CURDIR)/vcarb_messages.m
PIPELINE = $(CURDIR)/vcarb_pipeline.m

.PHONY: all model messages pipeline faults

all: model

model: messages pipeline
	@echo "models: all passed"

# message model, one run per credit configuration
messages:
	@$(RUN) messages_posted $(MESSAGES) 1 0 pass $(BUILD_DIR)
	@$(RUN) messages_completion $(MESSAGES) 2 0 pass $(BUILD_DIR)
	@$(RUN) messages_mixed $(MESSAGES) 3 0 pass $(BUILD_DIR)

# pipeline model, with a counted mask and with the slot mask
pipeline:
	@$(RUN) pipeline_counted_mask $(PIPELINE) 1 0 pass $(BUILD_DIR)
	@$(RUN) pipeline_slot_mask $(PIPELINE) 2 0 pass $(BUILD_DIR)

# Each wrong variant must fail, with the error named here.
faults:
	@$(RUN) fault_posted_passes_posted $(MESSAGES) 1 1 'passed an earlier one illegally' $(BUILD_DIR)
	@$(RUN) fault_block_freed_at_grant $(MESSAGES) 1 2 'payload (missing|of another packet)' $(BUILD_DIR)
	@$(RUN) fault_grant_without_data_credit $(MESSAGES) 1 3 'without egress credit' $(BUILD_DIR)
	@$(RUN) fault_link_credit_at_grant $(MESSAGES) 1 4 'link credit conserved|without a free window slot' $(BUILD_DIR)
	@$(RUN) fault_completions_of_one_transaction $(MESSAGES) 2 5 'passed an earlier one illegally' $(BUILD_DIR)
	@$(RUN) fault_fabric_without_data_credit $(MESSAGES) 1 6 'deadlock' $(BUILD_DIR)
	@DEADLOCK_DETECTION=off $(RUN) fault_fabric_without_data_credit_liveness $(MESSAGES) 3 6 'window drains' $(BUILD_DIR)
	@$(RUN) fault_mask_one_cycle_short $(PIPELINE) 1 1 'has left the window|granted twice' $(BUILD_DIR)
	@$(RUN) fault_wrapping_stamps $(PIPELINE) 2 2 'passes an earlier entry illegally' $(BUILD_DIR)
	@$(RUN) fault_eligible_without_present $(PIPELINE) 2 3 'passes an earlier entry illegally' $(BUILD_DIR)
	@$(RUN) fault_completion_mask_never_expires $(PIPELINE) 1 4 'window drains' $(BUILD_DIR)
	@$(RUN) fault_slot_mask_one_cycle $(PIPELINE) 2 5 'has left the window|granted twice' $(BUILD_DIR)
	@echo "faults: every wrong variant failed as expected"
