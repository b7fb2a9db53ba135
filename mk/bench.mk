# ==============================================================================
# bench.mk    Testbench runs at four and eight lanes
# ==============================================================================

# Sign-off runs the bench at the configured LANES only. This target builds it
# again with DAS_LANES set and runs every plusargs entry of design.json.

PYTHON         ?= python3
BENCH_LANES    ?= 4 8
BENCH_DIR      ?= build/bench
BENCH_DESIGN   := import json; d = json.load(open("design.json"))
BENCH_RTL       = $(shell $(PYTHON) -c '$(BENCH_DESIGN); print(*d["files"])')
BENCH_FILES     = $(shell $(PYTHON) -c '$(BENCH_DESIGN); print(*d["bench"]["files"])')
BENCH_TOP       = $(shell $(PYTHON) -c '$(BENCH_DESIGN); print(d["bench"]["top"])')
BENCH_RUNS     := $(PYTHON) -c '$(BENCH_DESIGN); print(*d["bench"]["plusargs"], sep="\n")'
BENCH_KIT      := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_CELLS    := $(BENCH_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(BENCH_KIT)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
BENCH_RAMS     := fakeram_256x64 fakeram_256x128
BENCH_VFLAGS   := --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY

.PHONY: bench-lanes

# The kit's fakeram models OR each write into the old word, so the build uses
# copies with a plain write. Every run is kept going so that all failures show.
bench-lanes:
	@failed=0; \
	for lanes in $(BENCH_LANES); do \
	  dir=$(BENCH_DIR)/lanes$$lanes; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  for ram in $(BENCH_RAMS); do \
	    sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' $(BENCH_KIT)/$$ram.v > $$dir/$$ram.v; \
	    grep -q '<= wd_in;' $$dir/$$ram.v || { echo "$$ram: write not corrected"; exit 1; }; \
	  done; \
	  verilator $(BENCH_VFLAGS) +define+DAS_LANES=$$lanes --top-module $(BENCH_TOP) \
	    --Mdir $$dir/obj -o bench $(BENCH_RTL) $(BENCH_FILES) \
	    $(foreach ram,$(BENCH_RAMS),$$dir/$(ram).v) $(addprefix -v ,$(BENCH_CELLS)) \
	    > $$dir/build.log 2>&1 || { echo "lanes $$lanes: build failed, see $$dir/build.log"; exit 1; }; \
	  $(BENCH_RUNS) > $$dir/runs.txt; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    $$dir/obj/bench +verilator+seed+1 $$args +period_ns=0.938 > $$dir/$$name.log 2>&1; \
	    last=$$(sed -n '/^- .*Verilog \$$finish/q;p' $$dir/$$name.log | grep -v '^FIGURE \|^ *$$' | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$dir/$$name.log; then \
	      echo "lanes $$lanes $$name: pass"; \
	    else \
	      echo "lanes $$lanes $$name: FAIL ($$(grep -m 1 'BENCH ERROR\|%Error\|%Fatal' $$dir/$$name.log))"; \
	      failed=1; \
	    fi; \
	  done < $$dir/runs.txt; \
	done; \
	exit $$failed
