# Acrux-DAS

Acrux-DAS is the deformable-attention sampler of an automotive perception SoC,
built as one flat ASAP7 hard macro at 1.066 GHz (938 ps). It reads sampling
descriptors, stages feature windows over a 256-bit AXI4 read master into a
double-buffered feature memory of eight SRAMs, forms bilinear samples weighted by
the attention weights with an exact fused four-term sum, accumulates them in FP32
and returns BF16 results on a 128-bit stream. Registers are on APB. The
specification is doc/spec.rst, the ports and registers are in doc/interface.rst.

![Routed layout](runs/route.png)

**Status: not signed off.** The whole sign-off runs on routed GDS in both
modes. Its latest run (runs/r15_grid_and_closure.rst, flow of commit
212b87c) gives SIGNOFF OPEN: every check passes but setup and hold by up to
19 ps, clock-pin slew at 8 registers, transition at 60 pins, and the RTL
comparison, each listed in signoff/pending. The table gives the
specification's targets against that run unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 938 ps, 5% OCV | slack >= 0 | -19.1 ps, 15 endpoints | r15 |
| Hold at SS, TT and FF | slack >= 0 | -4.4 ps SS, -0.5 ps TT, -5.0 ps FF | r15 |
| Port-register skew | within 46.9 ps of the mean | 38.5 ps | r15 |
| Clock-pin slew at TT | at most 60 ps | 80.5 ps at 8 pins | r15 |
| Data transition | at most 320 ps | 60 pins over at SS, worst 376 ps | r15 |
| Throughput | at most 512 lane-cycles per head | 512 (256 cycles at 2 lanes) | r15 |
| Size | about 50,000 cells | 63,179 logic cells, 82,116 placed (LANES = 2) | r15 |
| Outline | rectangle 1.6:1, long east-west | die 254.8 x 160.9 um, core 250.5 x 156.6 um | r15 |
| Starting utilization | 54% | 54.5% after global placement; 59.5% routed | r03, r15 |
| SLVT share | at most 35% of cells | 4.5% | r15 |
| Idle power | at most 15% of full load | 14.22% (standard cells, SS, extracted wires) | r15 |
| Static IR drop | at most 3% per rail | 0.83% | r15 |
| Signal layers | M1 to M7, no router violation | M2 to M7, 0 violations, 0 opens, 0 shorts | r15 |
| Rule deck | no marker | 0 (stock markers counted apart) | r15 |
| RTL against final netlist | equal | 956 registers differ (unpacked arrays; cause not established) | r13, r15 |

## What is closed and what is open

Closed: the specification, the interface and the review table; the protocol
model check of the scheduler (make model); the bit-exact reference model; the
full RTL at LANES = 2 with every unit and all nine SRAM macros; the
self-checking testbench, whose twelve runs pass on the RTL and at LANES = 4 and
8 (make bench-lanes), with coverage (99.5% of lines, 98.8% of branches) and
mutants passing; the four-state reset check; gate-level runs of the
synthesised and the final netlist; equivalence of the final netlist with the
synthesised one; structure, crossings, grid, macros, placement, parasitics,
corners, constraints, exceptions, the rule deck, routing (no violation, open
or short), LVS-style tracing of the GDS (lvs), power, static drop, port skew,
the recorded figures and the throughput goal on the routed database (r15);
the scan shift through all sixteen chains, the four-state reset check and
idle power on the same database.

The level is flat: acrux_das has no hardened partitions, so flat timing
across a hierarchy does not apply, and its own timing is the flat timing.

RTL freeze: the RTL is frozen at commit 3d9b887, with the die of 254.8 x
160.9 um that 54% starting utilization gave. A later RTL change needs a reason
from a report, a review or a failing test, stated in its commit message.

Open, each in signoff/pending with its figure (r15): setup by 19.1 ps on a
lane's s6_finite to s7_mask paths, behind a net that routing made longer than
its global-route estimate; hold by up to 5 ps at four endpoints; clock-pin
slew at 8 registers behind the branch-alignment buffers of free-clock groups;
transition on scan-enable pins and a few data nets; and the RTL comparison.
The power grid with M7 straps cleared the static drop (5.25% to 0.83%) and
the rule deck (158 markers to none), the tree stage's port-register step the
port skew, and the shift mode's reset path and the scan ports' budgets are
met (r13 to r15). The ECO stage on the routed database, which repairs on the
extracted wires, was not run on the database of r15 in this session; the
first ECO was stopped by the router (r12).

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3,
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and
rumur for the protocol models. Debian's xvfb makes the layout pictures.
Detailed routing runs at eight threads and takes about 28 GB of memory.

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
| `make -f mk/flow.mk final` | clock tree, global and detailed routing, final database and GDS, as in the runs of record |
| `make -f mk/flow.mk final FLOW_FINAL_SOURCE=5_eco` | the same, with the ECO stage's repair on the extracted wires before the final database (not run to the end yet) |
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
