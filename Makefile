# ==============================================================================
# Makefile    Acrux-DAS build, test and sign-off targets
# ==============================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF_CFG  := signoff/acrux_das.toml
FLOW_THREADS ?= 4

.PHONY: all ci test-model xprop xprop-final weight-lsb signoff-function signoff-early signoff check-tools

all: place

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Each step runs even when an earlier one failed; the last line counts them
CI_STEPS := test-model xprop signoff-function ci-flow signoff-early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

check-tools:
	bash scripts/check_tools.sh

test-model:
	$(PYTHON) model/test_model.py

xprop:
	bash scripts/xprop_check.sh

signoff-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early:
	signoff run $(SIGNOFF_CFG) --early build/flow/3_gpl.odb --out build/signoff/early

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# The reset check on a flow netlist and the kit's cell models. Any netlist of
# the flow can be given (XPROP_NETLIST=build/flow/1_synth.v).
XPROP_NETLIST ?= $(FLOW_OUT)/6_final.v

xprop-final:
	XPROP_OUT=$(FLOW_OUT)/xprop_final bash scripts/xprop_check.sh --netlist $(XPROP_NETLIST)

# Mutant 21 of the sign-off's draw changes its gate only when a weight's
# significand bit 0 is set, which this proof excludes
weight-lsb:
	bash scripts/weight_lsb_check.sh

# Every tool is checked before the first stage, then the stages and views
# are built; the command and the project's own scripts all run, and any
# failure fails the target
signoff:
	bash scripts/check_tools.sh
	$(MAKE) --no-print-directory final views
	@status=0; \
	signoff run $(SIGNOFF_CFG) || status=1; \
	$(MAKE) --no-print-directory xprop || status=1; \
	$(MAKE) --no-print-directory xprop-final || status=1; \
	$(MAKE) --no-print-directory scan-check || status=1; \
	$(MAKE) --no-print-directory idle-power POWER_SPEF=build/signoff/acrux_das/parasitics/SS.spef || status=1; \
	exit $$status

include mk/model.mk
include mk/bench.mk
include mk/flow.mk
include mk/power.mk
include mk/views.mk
