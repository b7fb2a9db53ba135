# ==============================================================================
# power.mk    Idle power against the sustained workload
# ==============================================================================

# The design defaults to the final database. Another stage can be named, for
# example POWER_DESIGN=build/flow/3_place.odb, and POWER_SPEF adds parasitics.
FLOW_OUT     ?= build/flow
FLOW_LIB_DIR ?= $(FLOW_OUT)/lib
POWER_DESIGN ?= $(FLOW_OUT)/6_final.odb
POWER_SPEF   ?=

.PHONY: idle-power

idle-power: $(POWER_DESIGN) $(FLOW_LIB_DIR)/done
	bash scripts/idle_power.sh $(POWER_DESIGN) $(POWER_SPEF)
