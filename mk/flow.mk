# ==============================================================================
# flow.mk    Physical flow of acrux_das through placement
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Runs repeat exactly only at a fixed thread count
FLOW_THREADS ?= 4

FLOW_OUT      ?= build/flow
FLOW_RTL      ?= rtl
FLOW_LANES    ?=
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_LIB_DIR  ?= $(FLOW_OUT)/lib
FLOW_SDC      ?= sdc/acrux_das_func.sdc

# Synthesis
FLOW_PERIOD_PS ?= 938

# Floorplan
FLOW_UTILIZATION ?= 54
FLOW_ASPECT      ?= 1.6
FLOW_DIE_MARGIN  ?= 2.16
FLOW_MACRO_HALO  ?= 2.0

# Placement
FLOW_PLACE_DENSITY ?= 0.60

export FLOW_THREADS FLOW_OUT FLOW_RTL FLOW_LANES FLOW_PLATFORM FLOW_LIB_DIR FLOW_SDC
export FLOW_PERIOD_PS FLOW_UTILIZATION FLOW_ASPECT FLOW_DIE_MARGIN FLOW_MACRO_HALO
export FLOW_PLACE_DENSITY

OPENROAD        := openroad -no_init -exit -threads $(FLOW_THREADS)
OPENROAD_PYTHON := openroad -no_init -exit -python
STAMP           := scripts/flow_stamp.sh
CLOCK           := date +%s

FLOW_TCL   := flow/common.tcl
RTL_FILES  := $(sort $(wildcard $(FLOW_RTL)/*.sv))
SDC_FILES  := sdc/acrux_das_func.sdc sdc/acrux_das_shift.sdc

# Stage commands log to build/flow/NAME.log and add their run time to
# build/flow/run_times.txt
define timed
	@start=$$($(CLOCK)); \
	$(2) 2>&1 | tee $(FLOW_OUT)/$(1).log; \
	echo "$(1) $$(( $$($(CLOCK)) - start )) s, $(FLOW_THREADS) threads" >> $(FLOW_OUT)/run_times.txt
endef

.PHONY: synth floorplan pdn scan place ci-flow check-floorplan FORCE
FORCE:

synth:     $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn:       $(FLOW_OUT)/2_pdn.odb
scan:      $(FLOW_OUT)/2_scan.odb
place:     $(FLOW_OUT)/3_place.odb $(FLOW_OUT)/3_place.png

# ------------------------------------------------------------------------------
# Kit Liberty, uncompressed for Yosys and ABC
# ------------------------------------------------------------------------------

LIB_GROUPS := AO INVBUF OA SIMPLE SEQ

$(FLOW_OUT)/lib.stamp: FORCE
	@$(STAMP) $@ "$(FLOW_PLATFORM) $(LIB_GROUPS)"

$(FLOW_LIB_DIR)/done: $(FLOW_OUT)/lib.stamp
	rm -rf $(FLOW_LIB_DIR)
	mkdir -p $(FLOW_LIB_DIR)
	for group in $(LIB_GROUPS); do \
	  for vt in LVT RVT SLVT; do \
	    for file in $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_SS_*; do \
	      name=$$(basename $$file .gz); \
	      if [[ $$file == *.gz ]]; then zcat $$file > $(FLOW_LIB_DIR)/$$name; else cp $$file $(FLOW_LIB_DIR)/$$name; fi; \
	    done; \
	  done; \
	done
	cp $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(FLOW_LIB_DIR)/
	touch $@

# ------------------------------------------------------------------------------
# 1. Synthesis
# ------------------------------------------------------------------------------

$(FLOW_OUT)/synth.stamp: $(FLOW_LIB_DIR)/done FORCE
	@$(STAMP) $@ "$(FLOW_PERIOD_PS) $(FLOW_LANES)" flow/synth.tcl $(RTL_FILES)

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/synth.stamp
	$(call timed,1_synth,yosys -q -l $(FLOW_OUT)/1_synth.yosys.log -c flow/synth.tcl)
	cp $(FLOW_OUT)/1_synth.hier.stat $(FLOW_OUT)/1_synth.stat

# ------------------------------------------------------------------------------
# 2. Floorplan, power grid and scan swap
# ------------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(FLOW_OUT)/1_synth.v $(FLOW_TCL) flow/floorplan.tcl flow/tapcell.tcl \
  scripts/place_macros.py scripts/place_pins.py $(SDC_FILES)

$(FLOW_OUT)/floorplan.stamp: $(FLOW_OUT)/1_synth.v FORCE
	@$(STAMP) $@ "$(FLOW_UTILIZATION) $(FLOW_ASPECT) $(FLOW_DIE_MARGIN) $(FLOW_MACRO_HALO)" $(FLOORPLAN_INPUTS)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/floorplan.stamp
	$(call timed,2_1_init,$(OPENROAD) flow/floorplan.tcl)
	$(call timed,2_2_macros,$(OPENROAD_PYTHON) scripts/place_macros.py $(FLOW_OUT)/2_1_init.odb $(FLOW_OUT)/2_2_macros.odb)
	$(call timed,2_3_pins,$(OPENROAD_PYTHON) scripts/place_pins.py $(FLOW_OUT)/2_2_macros.odb $(FLOW_OUT)/2_3_pins.odb)
	$(call timed,2_floorplan,$(OPENROAD) flow/tapcell.tcl)

$(FLOW_OUT)/pdn.stamp: $(FLOW_OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ "$(FLOW_MACRO_HALO) $(FLOW_THREADS)" $(FLOW_OUT)/2_floorplan.odb $(FLOW_TCL) flow/pdn.tcl

$(FLOW_OUT)/2_pdn.odb: $(FLOW_OUT)/pdn.stamp
	$(call timed,2_pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_OUT)/scan.stamp: $(FLOW_OUT)/2_pdn.odb FORCE
	@$(STAMP) $@ "" $(FLOW_OUT)/2_pdn.odb scripts/scan_swap.py

$(FLOW_OUT)/2_scan.odb: $(FLOW_OUT)/scan.stamp
	$(call timed,2_scan,$(OPENROAD_PYTHON) scripts/scan_swap.py $(FLOW_OUT)/2_pdn.odb $@ $(FLOW_OUT)/2_scan.tsv)

# ------------------------------------------------------------------------------
# 3. Placement
# ------------------------------------------------------------------------------

$(FLOW_OUT)/gpl.stamp: $(FLOW_OUT)/2_scan.odb FORCE
	@$(STAMP) $@ "$(FLOW_PLACE_DENSITY) $(FLOW_THREADS)" $(FLOW_OUT)/2_scan.odb $(FLOW_TCL) flow/global_place.tcl $(SDC_FILES)

$(FLOW_OUT)/3_gpl.odb: $(FLOW_OUT)/gpl.stamp
	$(call timed,3_gpl,$(OPENROAD) flow/global_place.tcl)

$(FLOW_OUT)/place.stamp: $(FLOW_OUT)/3_gpl.odb FORCE
	@$(STAMP) $@ "$(FLOW_THREADS)" $(FLOW_OUT)/3_gpl.odb $(FLOW_TCL) flow/place.tcl $(SDC_FILES)

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/place.stamp
	$(call timed,3_place,$(OPENROAD) flow/place.tcl)

$(FLOW_OUT)/image.stamp: $(FLOW_OUT)/3_place.odb FORCE
	@$(STAMP) $@ "" $(FLOW_OUT)/3_place.odb flow/image.tcl

# The picture needs an X display, which xvfb-run gives
$(FLOW_OUT)/3_place.png: $(FLOW_OUT)/image.stamp
	FLOW_IMAGE_DB=$(FLOW_OUT)/3_place.odb FLOW_IMAGE_PNG=$@ \
	  xvfb-run -a -s "-screen 0 1920x1080x24" openroad -no_init -gui flow/image.tcl > $(FLOW_OUT)/3_place.image.log 2>&1
	test -s $@

# ------------------------------------------------------------------------------
# Checks for CI
# ------------------------------------------------------------------------------

# The stages already stop on an STA warning while the SDC is read (a pattern
# that matches nothing), on check_setup findings such as an unconstrained
# endpoint, and on a supply net that check_power_grid finds open. The
# floorplan check adds macro legality, supply pins, pin sides, halos,
# orientations, layers, utilization and the scan swap.
check-floorplan: $(FLOW_OUT)/3_gpl.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_OUT)/3_gpl.odb | tee $(FLOW_OUT)/3_gpl.check

ci-flow: check-floorplan
