# ==============================================================================
# bench.mk    Testbench runs at four and eight lanes
# ==============================================================================

# Sign-off runs the benches at the configured LANES only. This target builds
# them again with DAS_LANES set and runs every plusargs entry: the bench of
# design.json, then each [[extra_bench]] of the sign-off configuration.

PYTHON         ?= python3
BENCH_LANES    ?= 4 8
BENCH_DIR      ?= build/bench
BENCH_CONFIG   ?= signoff/acrux_das.toml
BENCH_DESIGN   := import json; d = json.load(open("design.json"))
BENCH_RTL       = $(shell $(PYTHON) -c '$(BENCH_DESIGN); print(*d["files"])')
BENCH_TOP       = $(shell $(PYTHON) -c '$(BENCH_DESIGN); print(d["bench"]["top"])')
BENCH_TOPS      = $(shell $(PYTHON) -c '$(BENCH_LIST); print(*[b["top"] for b in benches])')

# Benches of design.json and the sign-off configuration. BENCH_KEY prints one
# key of the bench named by its first argument, with plusargs one a line.
BENCH_LIST     := $(BENCH_DESIGN); import sys, tomllib; \
                  benches = [d["bench"]] + tomllib.load(open("$(BENCH_CONFIG)", "rb")).get("extra_bench", [])
BENCH_KEY      := $(BENCH_LIST); bench = [b for b in benches if b["top"] == sys.argv[1]][0]; \
                  print(*bench[sys.argv[2]], sep="\n" if sys.argv[2] == "plusargs" else " ")
BENCH_KIT      := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_CELLS    := $(BENCH_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(BENCH_KIT)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
BENCH_RAMS     := fakeram_256x64 fakeram_256x128
BENCH_VFLAGS   := --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY

.PHONY: bench-lanes stop-cases

# Case files of das_stop_tb, written by the reference model
stop-cases:
	$(PYTHON) model/gen_stop_cases.py

# The kit's fakeram models OR each write into the old word, so the build uses
# copies with a plain write. Every run is kept going so that all failures show.
# The design.json bench keeps its folder and names; a further bench builds in
# a folder of its own and its runs are named after its top.
bench-lanes:
	@failed=0; \
	for lanes in $(BENCH_LANES); do \
	  dir=$(BENCH_DIR)/lanes$$lanes; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  for ram in $(BENCH_RAMS); do \
	    sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' $(BENCH_KIT)/$$ram.v > $$dir/$$ram.v; \
	    grep -q '<= wd_in;' $$dir/$$ram.v || { echo "$$ram: write not corrected"; exit 1; }; \
	  done; \
	  for top in $(BENCH_TOPS); do \
	    if [ "$$top" = "$(BENCH_TOP)" ]; then work=$$dir; label=""; else work=$$dir/$$top; label="$$top "; fi; \
	    mkdir -p $$work; \
	    files=$$($(PYTHON) -c '$(BENCH_KEY)' $$top files) || exit 1; \
	    verilator $(BENCH_VFLAGS) +define+DAS_LANES=$$lanes --top-module $$top \
	      --Mdir $$work/obj -o bench $(BENCH_RTL) $$files \
	      $(foreach ram,$(BENCH_RAMS),$$dir/$(ram).v) $(addprefix -v ,$(BENCH_CELLS)) \
	      > $$work/build.log 2>&1 || { echo "lanes $$lanes: $${label}build failed, see $$work/build.log"; exit 1; }; \
	    $(PYTHON) -c '$(BENCH_KEY)' $$top plusargs > $$work/runs.txt || exit 1; \
	    while read -r args; do \
	      name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	      $$work/obj/bench +verilator+seed+1 $$args +period_ns=0.938 > $$work/$$name.log 2>&1; \
	      last=$$(sed -n '/^- .*Verilog \$$finish/q;p' $$work/$$name.log | grep -v '^FIGURE \|^ *$$' | tail -n 1); \
	      if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$work/$$name.log; then \
	        echo "lanes $$lanes $$label$$name: pass"; \
	      else \
	        echo "lanes $$lanes $$label$$name: FAIL ($$(grep -m 1 'BENCH ERROR\|%Error\|%Fatal' $$work/$$name.log))"; \
	        failed=1; \
	      fi; \
	    done < $$work/runs.txt; \
	  done; \
	done; \
	exit $$failed
