# Acrux-DAS

Acrux-DAS is the deformable-attention sampler of an automotive perception SoC,
built as one flat ASAP7 hard macro at 1.066 GHz (938 ps). It reads sampling
descriptors, stages feature windows over a 256-bit AXI4 read master into a
double-buffered feature memory of eight SRAMs, forms bilinear samples weighted by
the attention weights with an exact fused four-term sum, accumulates them in FP32
and returns BF16 results on a 128-bit stream. Registers are on APB. The
specification is doc/spec.rst, the ports and registers are in doc/interface.rst.

![Placed layout](runs/place.png)

**Status: not signed off.** The figures below come from commit 3d9b887 and the
runs named beside them (runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 938 ps, 5% OCV | slack >= 0 | -12.2 ps at placement, ideal clocks | r03 |
| Hold at SS and FF | slack >= 0 | not judged yet (no clock tree) | |
| Throughput | at most 512 lane-cycles per head | 512 (256 cycles at 2 lanes) | bench workload |
| Size | about 50,000 cells | 65,420 at synthesis (LANES = 2) | r01 |
| Outline | rectangle 1.6:1, long east-west | core 250.5 x 156.6 um | r03 |
| Starting utilization | 54% | 54.5% after global placement, 55.4% placed | r03 |
| SLVT share | at most 35% of cells | 1.0% | r03 |
| Static IR drop | at most 3% per rail | not measured | |
| Idle power | at most 15% of full load | not measured | |
| Signal layers | M1 to M7 | not routed yet | |

## What is closed and what is open

Closed: the specification, the interface and the review table; the protocol
model check of the scheduler (make model); the bit-exact reference model; the
full RTL at LANES = 2 with every unit and all nine SRAM macros; the
self-checking testbench, whose twelve runs pass on the RTL, with line and branch
coverage and mutants passing; the four-state reset check; the constraints of
both modes; the flow through placement with its floorplan checks.

Open: setup timing closure to zero (placed WNS -12.2 ps, within the 5% bar of
-47 ps), the clock tree, routing and GDS, and the whole sign-off run. Each open item is listed in
signoff/pending with its figure.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3,
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and
rumur for the protocol models. Debian's xvfb makes the layout pictures.

## Use

The test command, which CI runs:

    make ci

It runs the model's self-test, the four-state reset check, the sign-off checks
lock, design, bench and mutants, the flow through global placement with its
checks, the early sign-off of the placed database, and the floorplan checks.
The last line counts the steps that passed and failed.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap, placement into build/flow |
| `make bench-lanes` | the testbench at LANES = 4 and 8 |
| `make model` | the Murphi models of the scheduler (outside CI) |
| `make xprop` | the four-state reset check |
| `make signoff` | every stage to GDS, then the whole sign-off |

build/ may be a link to a folder outside the checkout; every result is rebuilt
from committed files.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, top acrux_das, package das_pkg |
| tb/ | the self-checking testbench |
| model/ | reference model, case generator and Murphi models |
| tests/ | generated cases (tests/cases) and the reset-check bench |
| sdc/ | constraints of the func and shift modes |
| flow/, scripts/, mk/ | flow stages, OpenDB scripts and make fragments |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface and design review |
| runs/ | table of runs and their records |
