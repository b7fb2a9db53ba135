# ==============================================================================
# views.mk    Hand-off views of the final database
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Defaults for a run without mk/flow.mk, which sets these otherwise
FLOW_THREADS  ?= 4
FLOW_OUT      ?= build/flow
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_LIB_DIR  ?= $(FLOW_OUT)/lib
OPENROAD      ?= openroad -no_init -exit -threads $(FLOW_THREADS)

export FLOW_THREADS FLOW_OUT FLOW_PLATFORM FLOW_LIB_DIR

VIEWS_OUT     := $(FLOW_OUT)/views
VIEWS_COMPARE := $(FLOW_OUT)/views_compare
VIEWS_SDC     := sdc/acrux_das_func.sdc sdc/acrux_das_shift.sdc
VIEWS_TCL     := flow/common.tcl flow/views_common.tcl

export VIEWS_OUT

VIEWS_FILES := acrux_das.gds acrux_das.lef acrux_das_ss.lib acrux_das_ss_early.lib \
  acrux_das_ff.lib acrux_das_ff_early.lib \
  acrux_das.v acrux_das.phys.v acrux_das.spef acrux_das_func.sdc acrux_das_shift.sdc

.PHONY: views views-compare

views: $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES))

$(VIEWS_OUT) $(VIEWS_COMPARE):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Copies of the final stage's files
# ------------------------------------------------------------------------------

$(VIEWS_OUT)/acrux_das.gds: $(FLOW_OUT)/6_final.gds | $(VIEWS_OUT)
	cp $< $@

# The final stage writes the netlist without fill and taps, and the SPEF,
# with the database
$(FLOW_OUT)/6_final.v $(FLOW_OUT)/6_final.spef: | $(FLOW_OUT)/6_final.odb ;

$(VIEWS_OUT)/acrux_das.v: $(FLOW_OUT)/6_final.v | $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/acrux_das.spef: $(FLOW_OUT)/6_final.spef | $(VIEWS_OUT)
	cp $< $@

# ------------------------------------------------------------------------------
# Abstract, models and constraints
# ------------------------------------------------------------------------------

$(VIEWS_OUT)/acrux_das.lef $(VIEWS_OUT)/acrux_das.phys.v &: $(FLOW_OUT)/6_final.odb \
    $(VIEWS_TCL) flow/views.tcl | $(VIEWS_OUT)
	$(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_OUT)/views.log

# One session a corner writes its late and early model
$(VIEWS_OUT)/acrux_das_%.lib $(VIEWS_OUT)/acrux_das_%_early.lib: $(FLOW_OUT)/6_final.odb \
    $(FLOW_OUT)/6_final.spef $(VIEWS_SDC) $(VIEWS_TCL) flow/views_model.tcl | $(VIEWS_OUT)
	VIEWS_CORNER=$$(tr a-z A-Z <<< $*) $(OPENROAD) flow/views_model.tcl 2>&1 \
	  | tee $(FLOW_OUT)/views_model_$*.log

$(VIEWS_OUT)/acrux_das_%.sdc: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.spef sdc/acrux_das_%.sdc \
    $(VIEWS_TCL) flow/corners.tcl flow/views_sdc.tcl | $(VIEWS_OUT)
	VIEWS_MODE=$* $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(FLOW_OUT)/views_sdc_$*.log

# ------------------------------------------------------------------------------
# Views against the block
# ------------------------------------------------------------------------------

# The block is timed on its extracted wires, the views in a wrapper that
# instantiates the abstract with its model, each at one corner a session
$(VIEWS_COMPARE)/block_%.tsv: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.spef $(VIEWS_SDC) \
    $(VIEWS_TCL) scripts/compare_views.tcl | $(VIEWS_COMPARE)
	COMPARE_SIDE=block COMPARE_CORNER=$* COMPARE_OUT=$@ $(OPENROAD) scripts/compare_views.tcl 2>&1 \
	  | tee $(VIEWS_COMPARE)/block_$*.log

$(VIEWS_COMPARE)/view_%.tsv: $(VIEWS_OUT)/acrux_das_%.lib $(VIEWS_OUT)/acrux_das_%_early.lib \
    $(VIEWS_OUT)/acrux_das.lef $(VIEWS_SDC) $(VIEWS_TCL) scripts/compare_views.tcl | $(VIEWS_COMPARE)
	COMPARE_SIDE=view COMPARE_CORNER=$* COMPARE_OUT=$@ $(OPENROAD) scripts/compare_views.tcl 2>&1 \
	  | tee $(VIEWS_COMPARE)/view_$*.log

views-compare: $(foreach side,block view,$(foreach corner,ss ff,$(VIEWS_COMPARE)/$(side)_$(corner).tsv)) \
    scripts/compare_views.py
	python3 scripts/compare_views.py $(VIEWS_COMPARE) | tee $(VIEWS_COMPARE)/compare.txt
