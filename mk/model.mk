# ==============================================================================
# model.mk    Murphi protocol and issue pipeline checks
# ==============================================================================

# Not part of CI. The issue model takes about three minutes on four threads.

MODEL_DIR     ?= build/model
MODEL_SRC     := model/murphi
MODEL_NAMES   := das_protocol das_issue
MODEL_THREADS ?= 4

.PHONY: model

# A model passes only when its verifier prints "No error found". Both models
# run even if the first fails.
model:
	@mkdir -p $(MODEL_DIR); failed=0; \
	for name in $(MODEL_NAMES); do \
	  rumur --deadlock-detection stuttering --threads $(MODEL_THREADS) \
	    --output $(MODEL_DIR)/$$name.c $(MODEL_SRC)/$$name.m || { failed=1; continue; }; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || { failed=1; continue; }; \
	  $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  if grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "$$name: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_DIR)/$$name.log)"; \
	  else \
	    echo "$$name: FAIL, see $(MODEL_DIR)/$$name.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
