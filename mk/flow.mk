# ==============================================================================
# flow.mk    Physical flow of acrux_das to the final GDS
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Runs repeat exactly only at a fixed thread count. Detailed routing, the
# longest stage, has a count of its own.
FLOW_THREADS       ?= 4
FLOW_ROUTE_THREADS ?= 8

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

# Core of the RTL freeze (54% of the frozen netlist), which the outline
# limit holds; empty to size the core from the utilization again
FLOW_CORE_WIDTH  ?= 250.452
FLOW_CORE_HEIGHT ?= 156.600

# Placement
FLOW_PLACE_DENSITY ?= 0.60

# Clock tree and repair
FLOW_REPAIR_PASSES  ?= 100
FLOW_HOLD_MARGIN_PS ?= 10
FLOW_GRT_HOLD_MARGIN_PS ?= 15
FLOW_ECO_HOLD_MARGIN_PS ?= 5

# Database that the final stage takes: the leakage step after the ECO
# stage, 5_eco for the ECO stage's repair on the extracted wires, or
# 5_route for the database as the detailed router left it (r13, r15)
FLOW_FINAL_SOURCE ?= 5_leak

# Slack that the leakage step keeps, in ps
FLOW_LEAK_SETUP_MARGIN_PS ?= 6
FLOW_LEAK_HOLD_MARGIN_PS  ?= 5

# Global route capacity reduction on M2 to M7
FLOW_GRT_ADJUSTMENT ?= 0.25

export FLOW_THREADS FLOW_OUT FLOW_RTL FLOW_LANES FLOW_PLATFORM FLOW_LIB_DIR FLOW_SDC
export FLOW_PERIOD_PS FLOW_UTILIZATION FLOW_ASPECT FLOW_DIE_MARGIN FLOW_MACRO_HALO
export FLOW_CORE_WIDTH FLOW_CORE_HEIGHT
export FLOW_PLACE_DENSITY FLOW_REPAIR_PASSES FLOW_HOLD_MARGIN_PS FLOW_GRT_HOLD_MARGIN_PS
export FLOW_GRT_ADJUSTMENT FLOW_ROUTE_THREADS FLOW_ECO_HOLD_MARGIN_PS FLOW_FINAL_SOURCE
export FLOW_LEAK_SETUP_MARGIN_PS FLOW_LEAK_HOLD_MARGIN_PS

OPENROAD        := openroad -no_init -exit -threads $(FLOW_THREADS)
OPENROAD_ROUTE  := openroad -no_init -exit -threads $(FLOW_ROUTE_THREADS)
OPENROAD_PYTHON := openroad -no_init -exit -python
STAMP           := scripts/flow_stamp.sh
CLOCK           := date +%s

FLOW_TCL   := flow/common.tcl
LATE_TCL   := flow/common.tcl flow/corners.tcl
RTL_FILES  := $(sort $(wildcard $(FLOW_RTL)/*.sv))
SDC_FILES  := sdc/acrux_das_func.sdc sdc/acrux_das_shift.sdc

# Stage commands log to build/flow/NAME.log and add their run time to
# build/flow/run_times.txt
define timed
	@start=$$($(CLOCK)); \
	$(2) 2>&1 | tee $(FLOW_OUT)/$(1).log; \
	echo "$(1) $$(( $$($(CLOCK)) - start )) s" >> $(FLOW_OUT)/run_times.txt
endef

.PHONY: synth floorplan pdn scan stitch place cts grt route eco leak final scan-check repeat-check
.PHONY: ci-flow check-floorplan FORCE
FORCE:

synth:     $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn:       $(FLOW_OUT)/2_pdn.odb
scan:      $(FLOW_OUT)/2_scan.odb
stitch:    $(FLOW_OUT)/3_stitch.odb
place:     $(FLOW_OUT)/3_place.odb $(FLOW_OUT)/3_place.png
cts:       $(FLOW_OUT)/4_cts.odb
grt:       $(FLOW_OUT)/5_1_grt.odb $(FLOW_OUT)/5_1_grt.png
route:     $(FLOW_OUT)/5_route.odb
eco:       $(FLOW_OUT)/5_eco.odb
leak:      $(FLOW_OUT)/5_leak.odb
final:     $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds $(FLOW_OUT)/6_final.png \
           $(FLOW_OUT)/6_final.scan.tsv $(FLOW_OUT)/5_1_grt.png

# ------------------------------------------------------------------------------
# Kit Liberty, uncompressed for Yosys and ABC
# ------------------------------------------------------------------------------

# Synthesis and placement read SS. Repair from the clock tree on reads SS
# and FF together, so that hold is fixed at the fast corner.
LIB_GROUPS  := AO INVBUF OA SIMPLE SEQ
LIB_CORNERS := SS FF

$(FLOW_OUT)/lib.stamp: FORCE
	@$(STAMP) $@ "$(FLOW_PLATFORM) $(LIB_GROUPS) $(LIB_CORNERS)"

$(FLOW_LIB_DIR)/done: $(FLOW_OUT)/lib.stamp
	rm -rf $(FLOW_LIB_DIR)
	mkdir -p $(FLOW_LIB_DIR)
	for group in $(LIB_GROUPS); do \
	  for vt in LVT RVT SLVT; do \
	    for corner in $(LIB_CORNERS); do \
	      for file in $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_$${corner}_*; do \
	        name=$$(basename $$file .gz); \
	        if [[ $$file == *.gz ]]; then zcat $$file > $(FLOW_LIB_DIR)/$$name; else cp $$file $(FLOW_LIB_DIR)/$$name; fi; \
	      done; \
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
	@$(STAMP) $@ "$(FLOW_UTILIZATION) $(FLOW_ASPECT) $(FLOW_DIE_MARGIN) $(FLOW_MACRO_HALO) $(FLOW_CORE_WIDTH) $(FLOW_CORE_HEIGHT)" $(FLOORPLAN_INPUTS)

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

# Chains are stitched by location once global placement has put the flops
$(FLOW_OUT)/stitch.stamp: $(FLOW_OUT)/3_gpl.odb FORCE
	@$(STAMP) $@ "" $(FLOW_OUT)/3_gpl.odb $(FLOW_OUT)/2_scan.tsv scripts/scan_stitch.py

$(FLOW_OUT)/3_stitch.odb: $(FLOW_OUT)/stitch.stamp
	$(call timed,3_stitch,$(OPENROAD_PYTHON) scripts/scan_stitch.py $(FLOW_OUT)/3_gpl.odb $@ \
	  $(FLOW_OUT)/2_scan.tsv $(FLOW_OUT)/3_stitch.tsv)

$(FLOW_OUT)/place.stamp: $(FLOW_OUT)/3_stitch.odb FORCE
	@$(STAMP) $@ "$(FLOW_THREADS)" $(FLOW_OUT)/3_stitch.odb $(FLOW_TCL) flow/place.tcl \
	  scripts/scan_enable_tree.tcl $(SDC_FILES)

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/place.stamp
	$(call timed,3_place,$(OPENROAD) flow/place.tcl)

$(FLOW_OUT)/image.stamp: $(FLOW_OUT)/3_place.odb FORCE
	@$(STAMP) $@ "" $(FLOW_OUT)/3_place.odb flow/image.tcl

# The pictures need an X display, which xvfb-run gives. Each is drawn from
# one database in one view: placement, congestion or routing.
define picture
	FLOW_IMAGE_DB=$(1) FLOW_IMAGE_PNG=$(2) FLOW_IMAGE_VIEW=$(3) \
	  xvfb-run -a -s "-screen 0 1920x1080x24" openroad -no_init -threads $(FLOW_THREADS) -gui flow/image.tcl \
	  > $(2:.png=.image.log) 2>&1
	test -s $(2)
endef

$(FLOW_OUT)/3_place.png: $(FLOW_OUT)/image.stamp
	$(call picture,$(FLOW_OUT)/3_place.odb,$@,placement)

# ------------------------------------------------------------------------------
# 4. Clock tree
# ------------------------------------------------------------------------------

$(FLOW_OUT)/cts.stamp: $(FLOW_OUT)/3_place.odb $(FLOW_LIB_DIR)/done FORCE
	@$(STAMP) $@ "$(FLOW_THREADS) $(FLOW_REPAIR_PASSES) $(FLOW_HOLD_MARGIN_PS)" \
	  $(FLOW_OUT)/3_place.odb $(LATE_TCL) flow/cts.tcl scripts/clock_report.tcl scripts/clock_balance.tcl \
	  scripts/port_skew.tcl scripts/clock_relocate.tcl scripts/clock_gate_split.tcl \
	  $(SDC_FILES)

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/cts.stamp
	$(call timed,4_cts,$(OPENROAD) flow/cts.tcl)

# ------------------------------------------------------------------------------
# 5. Global and detailed route
# ------------------------------------------------------------------------------

$(FLOW_OUT)/grt.stamp: $(FLOW_OUT)/4_cts.odb FORCE
	@$(STAMP) $@ "$(FLOW_THREADS) $(FLOW_GRT_ADJUSTMENT) $(FLOW_REPAIR_PASSES) $(FLOW_GRT_HOLD_MARGIN_PS)" \
	  $(FLOW_OUT)/4_cts.odb $(LATE_TCL) flow/global_route.tcl scripts/clock_report.tcl $(SDC_FILES)

$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/grt.stamp
	$(call timed,5_1_grt,$(OPENROAD) flow/global_route.tcl)

$(FLOW_OUT)/5_1_grt.png: $(FLOW_OUT)/5_1_grt.odb flow/image.tcl
	$(call picture,$(FLOW_OUT)/5_1_grt.odb,$@,congestion)

$(FLOW_OUT)/route.stamp: $(FLOW_OUT)/5_1_grt.odb FORCE
	@$(STAMP) $@ "$(FLOW_ROUTE_THREADS)" $(FLOW_OUT)/5_1_grt.odb $(LATE_TCL) flow/route.tcl

$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/route.stamp
	$(call timed,5_route,$(OPENROAD_ROUTE) flow/route.tcl)

# Timing and port-skew ECO on the routed database, with incremental routing
$(FLOW_OUT)/extract.stamp: $(FLOW_OUT)/5_route.odb FORCE
	@$(STAMP) $@ "" $(FLOW_OUT)/5_route.odb $(FLOW_TCL) flow/extract.tcl scripts/net_names.tcl

$(FLOW_OUT)/5_route.spef: $(FLOW_OUT)/extract.stamp
	$(call timed,5_extract,$(OPENROAD) flow/extract.tcl)

$(FLOW_OUT)/eco.stamp: $(FLOW_OUT)/5_route.spef FORCE
	@$(STAMP) $@ "$(FLOW_ROUTE_THREADS) $(FLOW_REPAIR_PASSES) $(FLOW_ECO_HOLD_MARGIN_PS)" \
	  $(FLOW_OUT)/5_route.odb $(FLOW_OUT)/5_route.spef $(LATE_TCL) flow/eco.tcl scripts/clock_report.tcl \
	  scripts/clock_balance.tcl scripts/port_skew.tcl scripts/clock_eco.tcl scripts/net_names.tcl \
	  scripts/constant_outputs.tcl scripts/flow_figures.tcl $(SDC_FILES)

$(FLOW_OUT)/5_eco.odb: $(FLOW_OUT)/eco.stamp
	$(call timed,5_eco,$(OPENROAD_ROUTE) flow/eco.tcl)

# Threshold flavours swapped for leakage on the ECO's routed database,
# timed on its own extraction
$(FLOW_OUT)/extract_eco.stamp: $(FLOW_OUT)/5_eco.odb FORCE
	@$(STAMP) $@ "" $(FLOW_OUT)/5_eco.odb $(FLOW_TCL) flow/extract.tcl scripts/net_names.tcl

$(FLOW_OUT)/5_eco.spef: $(FLOW_OUT)/extract_eco.stamp
	$(call timed,5_extract_eco,FLOW_EXTRACT_SOURCE=5_eco $(OPENROAD) flow/extract.tcl)

$(FLOW_OUT)/leak.stamp: $(FLOW_OUT)/5_eco.spef FORCE
	@$(STAMP) $@ "$(FLOW_THREADS) $(FLOW_LEAK_SETUP_MARGIN_PS) $(FLOW_LEAK_HOLD_MARGIN_PS)" \
	  $(FLOW_OUT)/5_eco.odb $(FLOW_OUT)/5_eco.spef $(LATE_TCL) flow/leakage.tcl \
	  scripts/leakage_recovery.tcl scripts/net_names.tcl $(SDC_FILES)

$(FLOW_OUT)/5_leak.odb: $(FLOW_OUT)/leak.stamp
	$(call timed,5_leak,$(OPENROAD) flow/leakage.tcl)

# ------------------------------------------------------------------------------
# 6. Final database, GDS and scan chains
# ------------------------------------------------------------------------------

$(FLOW_OUT)/final.stamp: $(FLOW_OUT)/$(FLOW_FINAL_SOURCE).odb FORCE
	@$(STAMP) $@ "$(FLOW_THREADS) $(FLOW_FINAL_SOURCE)" $(FLOW_OUT)/$(FLOW_FINAL_SOURCE).odb $(LATE_TCL) flow/final.tcl \
	  scripts/clock_report.tcl scripts/flow_figures.tcl scripts/net_names.tcl $(SDC_FILES)

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/final.stamp
	$(call timed,6_final,$(OPENROAD) flow/final.tcl)

# Chain lengths and inversions as traced in the final database, for the
# shift simulation
$(FLOW_OUT)/6_final.scan.tsv: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/3_stitch.tsv scripts/scan_trace.py
	$(call timed,6_scan,$(OPENROAD_PYTHON) scripts/scan_trace.py $< $(FLOW_OUT)/3_stitch.tsv $@)

# KLayout reads the LEFs named in the technology file relative to the DEF's
# folder, and a GDS streamed with wrong paths loses its vias with only a
# warning, so the file is written next to the DEF. The SRAM abstracts have
# no GDS and stay empty cells.
KLAYOUT_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram_256x128.lef $(FLOW_PLATFORM)/lef/fakeram_256x64.lef
KLAYOUT_GDS  := $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_OUT)/klayout.lyt: $(FLOW_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_OUT)

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/klayout.lyt
	$(call timed,6_gds,GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz \
	  -rd design_name=acrux_das \
	  -rd in_def=$(FLOW_OUT)/6_final.def \
	  -rd in_files="$(KLAYOUT_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$(FLOW_OUT)/6_final.tmp.gds \
	  -rd tech_file=$(FLOW_OUT)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	mv $(FLOW_OUT)/6_final.tmp.gds $@

$(FLOW_OUT)/6_final.png: $(FLOW_OUT)/6_final.odb flow/image.tcl
	$(call picture,$(FLOW_OUT)/6_final.odb,$@,routing)

# One stage run again from the build's own input and its database compared
# with the build's byte for byte (3_place, 4_cts, 5_1_grt, 5_route, 5_eco, 5_leak or
# 6_final), which shows that a rebuild from a clean checkout repeats it
REPEAT_STAGE ?= 3_place

repeat-check:
	bash scripts/stage_repeat.sh $(REPEAT_STAGE) $(FLOW_OUT) $(FLOW_OUT)/repeat/$(REPEAT_STAGE)

# Shift through every chain of the final netlist
scan-check: $(FLOW_OUT)/6_final.scan.tsv
	bash scripts/scan_shift_check.sh $(FLOW_OUT)/6_final.v $< $(FLOW_OUT)/scan_shift

# ------------------------------------------------------------------------------
# Checks for CI
# ------------------------------------------------------------------------------

# The stages already stop on an STA warning while the SDC is read (a pattern
# that matches nothing), on check_setup findings such as an unconstrained
# endpoint, and on a supply net that check_power_grid finds open. The
# floorplan check adds macro legality, supply pins, pin sides, halos,
# orientations, layers, utilization, the scan swap and the chains. It reads
# the stitched database, so that the chains exist: each is traced from
# scan_in to scan_out, compared with the chain table, and held to its clock
# (found from the clock pins), to balance and to its last flop.
check-floorplan: $(FLOW_OUT)/3_stitch.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_OUT)/3_stitch.odb $(FLOW_OUT)/3_stitch.tsv \
	  | tee $(FLOW_OUT)/3_stitch.check

ci-flow: check-floorplan
