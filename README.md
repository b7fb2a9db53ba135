# Acrux-DAS

Acrux-DAS is the deformable-attention sampler of an automotive perception SoC,
built as one flat ASAP7 hard macro at 1.066 GHz (938 ps). It reads sampling
descriptors, stages feature windows over a 256-bit AXI4 read master into a
double-buffered feature memory of eight SRAMs, forms bilinear samples weighted by
the attention weights with an exact fused four-term sum, accumulates them in FP32
and returns BF16 results on a 128-bit stream. Registers are on APB. The
specification is doc/spec.rst, the ports and registers are in doc/interface.rst.

![Placed layout](runs/place.png)

**Status: not signed off.** The table gives the specification's targets against
the figures of the runs named beside them (runs/runs.rst). Clock-tree figures
come from commit ba7246a, the others from the commit named in each run record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 938 ps, 5% OCV | slack >= 0 | -12.2 ps placed; -21.2 ps after the clock tree | r03, r07 |
| Hold at SS and FF | slack >= 0 | +9.0 ps at SS, +0.1 ps at FF after the tree | r07 |
| Clock skew at port registers | within 46.9 ps of the mean | 49.8 ps worst, 5 registers outside | r07 |
| Throughput | at most 512 lane-cycles per head | 512 (256 cycles at 2 lanes) | bench workload |
| Size | about 50,000 cells | 66,309 at synthesis (LANES = 2) | r01, r04 |
| Outline | rectangle 1.6:1, long east-west | die 254.8 x 160.9 um, core 250.5 x 156.6 um | r03 |
| Starting utilization | 54% | 54.5% after global placement | r03 |
| SLVT share | at most 35% of cells | 1.0% placed | r03 |
| Idle power | at most 15% of full load | 12.1% after the clock tree (placement parasitics) | r05 |
| Static IR drop | at most 3% per rail | not measured on a routed database yet | |
| Signal layers | M1 to M7, no router violation | global route of the balanced tree without overflow; the first detailed route stopped with 21,409 violations after its first pass | r08, r09 |

## What is closed and what is open

Closed: the specification, the interface and the review table; the protocol
model check of the scheduler (make model); the bit-exact reference model; the
full RTL at LANES = 2 with every unit and all nine SRAM macros; the
self-checking testbench, whose twelve runs pass on the RTL and at LANES = 4 and
8 (make bench-lanes), with coverage and mutants passing; the four-state reset
check; the constraints of both modes; placement within 5% of the period;
gate-level runs, equivalence, structure, grid and macro checks on the netlist
after the clock tree; the scan shift check through all sixteen chains.

RTL freeze: the RTL is frozen at commit 3d9b887. A later RTL change needs a
reason from a report, a review or a failing test, stated in its commit message.

Open: setup after the clock tree (-21.2 ps at SS) and port skew just over its
limit at five registers (r07). The first tree clocked the gates 450 ps ahead of
the registers (r04); a study (r06) led to the flow's present tree, with a
hand-built trunk and aligned gated branches (r07). The first detailed route,
on the first tree, left 21,409 violations after its first pass, mostly on M2,
and was stopped (r08). On the balanced tree, with more of M2 and M3 left to the
detailed router, global routing has no overflow and setup reads -85.6 ps on
its estimates (r09). Also open: detailed routing, GDS and the
whole sign-off run; idle power and IR drop on the routed netlist. Each open item
stands in signoff/pending with its figure.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3,
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and
rumur for the protocol models. Debian's xvfb makes the layout pictures.

## Use

The test command, which CI runs:

    make ci

It runs the model's self-test, the four-state reset check, the sign-off checks
lock, design, bench, coverage and mutants, the flow through global placement
with its checks, the early sign-off of the placed database, and the floorplan
checks. The last line counts the steps that passed and failed.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap and stitching, placement into build/flow |
| `make -f mk/flow.mk final` | clock tree, routing, final database and GDS |
| `make signoff` | every stage to GDS, then the whole sign-off and the project's own checks |
| `make bench-lanes` | the testbench at LANES = 4 and 8 |
| `make model` | the Murphi models of the scheduler (outside CI) |
| `make xprop` | the four-state reset check |
| `make scan-check` | a shift through every scan chain of the final netlist |
| `make idle-power` | idle against full-load standard-cell power from the workload run |

build/ may be a link to a folder outside the checkout; every result is rebuilt
from committed files.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, top acrux_das, package das_pkg |
| tb/ | the self-checking testbench |
| model/ | reference model, case generator and Murphi models |
| tests/ | generated cases (tests/cases) and the benches of the own checks |
| sdc/ | constraints of the func and shift modes |
| flow/, scripts/, mk/ | flow stages, OpenDB scripts and make fragments |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface and design review |
| runs/ | table of runs and their records |
