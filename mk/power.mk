# ==============================================================================
# power.mk    Idle power against the sustained workload
# ==============================================================================

# The design defaults to the final database. Another stage can be named, for
# example POWER_DESIGN=build/flow/3_place.odb, and POWER_SPEF adds parasitics.
FLOW_OUT     ?= build/flow
FLOW_LIB_DIR ?= $(FLOW_OUT)/lib
POWER_DESIGN ?= $(FLOW_OUT)/6_final.odb
POWER_SPEF   ?=
POWER_DIR    ?= build/power

.PHONY: idle-power power-report power-breakdown clock-group-delays

idle-power: $(POWER_DESIGN) $(FLOW_LIB_DIR)/done
	bash scripts/idle_power.sh $(POWER_DESIGN) $(POWER_SPEF)

# The same run, then the table of both windows with the SRAMs apart. The log
# of an earlier run is removed first, so that a run that stops early leaves
# no table behind.
power-report: $(POWER_DESIGN) $(FLOW_LIB_DIR)/done
	rm -f $(POWER_DIR)/power.log $(POWER_DIR)/power_table.rst
	@status=0; \
	POWER_DIR=$(POWER_DIR) FLOW_LIB_DIR=$(FLOW_LIB_DIR) \
	  bash scripts/idle_power.sh $(POWER_DESIGN) $(POWER_SPEF) || status=1; \
	python3 scripts/power_report.py $(POWER_DIR) $(FLOW_LIB_DIR) || status=1; \
	exit $$status

# The same run, with each window's standard-cell power split by clock-tree
# part into breakdown.txt. A breakdown that does not add up fails the target.
# These two analyses take the design as it is and never run a flow stage.
power-breakdown:
	POWER_DIR=$(POWER_DIR) FLOW_LIB_DIR=$(FLOW_LIB_DIR) POWER_BREAKDOWN=$(POWER_DIR)/breakdown.txt \
	  bash scripts/idle_power.sh $(POWER_DESIGN) $(POWER_SPEF)

# Mean clock insertion delay of each alignment group at SS, with the part
# of it in the alignment cells. The database must have its clock tree.
# FLOW_OUT is moved to POWER_DIR, which takes the fast-corner SRAM views.
clock-group-delays:
	mkdir -p $(POWER_DIR)
	CLOCK_DESIGN=$(POWER_DESIGN) CLOCK_SPEF=$(POWER_SPEF) CLOCK_REPORT=$(POWER_DIR)/clock_group_delays.txt \
	  FLOW_OUT=$(POWER_DIR) FLOW_LIB_DIR=$(FLOW_LIB_DIR) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_SDC=$(FLOW_SDC) \
	  openroad -no_init -exit -threads $(FLOW_THREADS) scripts/clock_group_delays.tcl
