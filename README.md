# Acrux-DAS

Acrux-DAS is the deformable-attention sampler of an automotive perception SoC,
built as one flat ASAP7 hard macro at 1.066 GHz (938 ps). It reads sampling
descriptors, stages feature windows over a 256-bit AXI4 read master into a
double-buffered feature memory of eight SRAMs, forms bilinear samples weighted by
the attention weights with an exact fused four-term sum, accumulates them in FP32
and returns BF16 results on a 128-bit stream. Registers are on APB. The
specification is doc/spec.rst, the ports and registers are in doc/interface.rst.

![Routed layout](runs/route.png)

**Status: not signed off.** A whole sign-off run on routed GDS has been made
in both modes (runs/r13_signoff_r11.rst, on the route of r11, flow of commit
74c43b5): SIGNOFF FAIL, with every miss listed in signoff/pending. The table
gives the specification's targets against that run unless another run is
named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 938 ps, 5% OCV | slack >= 0 | -15.8 ps (func); shift -527 ps on rst_n to axi_arvalid | r13 |
| Hold at SS, TT and FF | slack >= 0 | +0.6 ps SS, -7.5 ps TT, -19.7 ps FF | r13 |
| Port-register skew | within 46.9 ps of the mean | 50.0 ps SS, 52.9 ps FF | r13 |
| Clock-pin slew at TT | at most 60 ps | 76.6 ps at 28 pins | r13 |
| Data transition | at most 320 ps | 97 pins over at SS, worst 432 ps | r13 |
| Throughput | at most 512 lane-cycles per head | 512 (256 cycles at 2 lanes) | r13 |
| Size | about 50,000 cells | 63,179 logic cells, 80,667 placed (LANES = 2) | r13 |
| Outline | rectangle 1.6:1, long east-west | die 254.8 x 160.9 um, core 250.5 x 156.6 um | r13 |
| Starting utilization | 54% | 54.5% after global placement; 59.1% routed | r03, r13 |
| SLVT share | at most 35% of cells | 4.6% | r13 |
| Idle power | at most 15% of full load | 14.26% (standard cells, SS, extracted wires) | r13 |
| Static IR drop | at most 3% per rail | 5.05% VDD, 5.25% VSS | r13 |
| Signal layers | M1 to M7, no router violation | M2 to M7, 0 violations, 0 opens, 0 shorts | r11, r13 |
| Rule deck | no marker | 158 markers on the power grid's M5-to-M8 via stacks | r13 |
| RTL against final netlist | equal | 956 registers differ (naming of unpacked arrays suspected, not established) | r13 |

## What is closed and what is open

Closed: the specification, the interface and the review table; the protocol
model check of the scheduler (make model); the bit-exact reference model; the
full RTL at LANES = 2 with every unit and all nine SRAM macros; the
self-checking testbench, whose twelve runs pass on the RTL and at LANES = 4 and
8 (make bench-lanes), with coverage (99.5% of lines, 98.8% of branches) and
mutants passing; the four-state reset check; gate-level runs of the
synthesised and the final netlist; equivalence of the final netlist with the
synthesised one; structure, crossings, grid, macros, placement, LVS-style
tracing of the GDS (lvs), power and the throughput goal on the routed
database (r13); a detailed route with no violation (r11); the scan shift check
through all sixteen chains.

The level is flat: acrux_das has no hardened partitions, so flat timing
across a hierarchy does not apply, and its own timing is the flat timing.

RTL freeze: the RTL is frozen at commit 3d9b887, with the die of 254.8 x
160.9 um that 54% starting utilization gave. A later RTL change needs a reason
from a report, a review or a failing test, stated in its commit message.

Open, each in signoff/pending with its figure (r13): setup by 15.8 ps and hold
by 19.7 ps at FF; port skew at four registers and clock-pin slew at 28; 97
data pins over the transition limit; static drop 5.25% over the SRAM row and
158 rule-deck markers, both from the power grid's via stacks from M5 to M8;
the shift mode's reset-to-output path; the RTL comparison; the scan ports'
functional budget in the configuration; and the recorded figures. The first
ECO on the routed database was stopped by the router (DRT-1231, r12). The
next run moves the port registers at the tree stage, repairs hold at global
route with a larger margin, adds M7 straps to the power grid, and holds the
resets released in shift.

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
| `make -f mk/flow.mk final` | clock tree, global and detailed routing, the ECO on the routed database, final database and GDS |
| `make -f mk/flow.mk final FLOW_FINAL_SOURCE=5_route` | the same, with the routed database taken as the router left it |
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
