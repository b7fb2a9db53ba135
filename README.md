# Acrux-DAS

Acrux-DAS is the deformable-attention sampler of an automotive perception SoC,
built as one flat ASAP7 hard macro at 1.066 GHz (938 ps). It reads sampling
descriptors, stages feature windows over a 256-bit AXI4 read master into a
double-buffered feature memory of eight SRAMs, forms bilinear samples weighted by
the attention weights with an exact fused four-term sum, accumulates them in FP32
and returns BF16 results on a 128-bit stream. Registers are on APB. The
specification is doc/spec.rst, the ports and registers are in doc/interface.rst.

![Routed layout](runs/route.png)

**Status: not signed off. Release 1.0.** The whole sign-off runs on routed
GDS in both modes. Its latest run, r18 (runs/r18_closure.rst, flow of commit
c98810d, sign-off figures recorded in runs/signoff.csv), ended SIGNOFF FAIL
only because the rtl check, which now passes, still had its row in the
open-item list. That row is removed. Every other check passes but setup
and hold by up to 10.8 ps, port skew and clock-pin slew at three registers,
and transition at 13 data pins, each listed in signoff/pending, so with the
list as it now stands the verdict is SIGNOFF OPEN (not rerun). r18's final database was taken from the routed
database before the ECO, because the ECO stage's detailed route was stopped
twice by the router (DRT-1231). The table gives the specification's targets
against r18 unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 938 ps, 5% OCV | slack >= 0 | -4.0 ps, 2 endpoints | r18 |
| Hold at SS, TT and FF | slack >= 0 | -10.8 ps SS, -1.6 ps FF, 5 endpoints | r18 |
| Port-register skew | within 46.9 ps of the mean | 57.5 ps at 2 registers | r18 |
| Clock-pin slew at TT | at most 60 ps | 76.7 ps at 1 pin | r18 |
| Data transition | at most 320 ps | 13 pins over at SS, worst 423 ps | r18 |
| Throughput | at most 512 lane-cycles per head | 512 (256 cycles at 2 lanes) | r18 |
| Size | about 50,000 cells | 82,957 placed cells with scan, tree and repair (LANES = 2) | r18 |
| Outline | die at most 41,000 um2, 1.6:1, long east-west | die 254.772 x 160.920 um (40,997.9 um2) | r18 |
| Starting utilization | 54% | 55.5% after placement; 59.7% routed | r18 |
| SLVT share | at most 35% of cells | 4.7% | r18 |
| Idle power | at most 15% of full load | 14.58% (standard cells, SS, extracted wires) | r18 |
| Power at SS, workload | \- | 43.5 mW full load, 5.5 mW idle (SRAMs 13.5 and 1.2 mW, estimates) | r18 |
| Static IR drop | at most 3% per rail | 0.82% VDD, 0.76% VSS | r18 |
| Signal layers | M1 to M7, no router violation | M2 to M7, 0 violations | r18 |
| Rule deck | no marker | 0 (stock markers counted apart) | r18 |
| RTL against final netlist | equal | equal (rtl check passes) | r18 |

## What is closed and what is open

Closed: the specification, the interface and the review tables; the protocol
model check of the scheduler (make model); the bit-exact reference model; the
full RTL at LANES = 2 with every unit and all nine SRAM macros; the
self-checking testbench, whose twelve runs pass on the RTL and at LANES = 4 and
8 (make bench-lanes), with coverage and mutants passing; the four-state reset
check; gate-level runs of the synthesised and the final netlist; equivalence
of the final netlist with the synthesised one and with the RTL (r18, after
synthesis stopped merging the words of register arrays); structure,
crossings, grid, macros, placement, parasitics, corners, constraints,
exceptions, routing, LVS-style tracing of the GDS, power and static drop on
the routed database of r18; the scan shift through all sixteen chains, the
four-state reset check and idle power on the same database; the hand-off
views (make views) and their comparison with the block (make views-compare,
every port figure within 5 ps at SS and FF, r18); the integration datasheet
(doc/integration.rst).

The level is flat: acrux_das has no hardened partitions, so flat timing
across a hierarchy does not apply, and its own timing is the flat timing.

RTL freeze: the RTL is frozen at commit 3d9b887, with the die of 254.772 x
160.920 um that 54% starting utilization gave; the flow holds that core as a
setting. A later RTL change needs a reason from a report, a review or a
failing test, stated in its commit message. No RTL change was made after
the freeze.

Open, each in signoff/pending with its figure (r18): setup by 4.0 ps and
hold by up to 10.8 ps at five endpoints, and 13 data pins over the
transition limit, all on the routed database before the ECO; port skew at
two u_fmem write registers whose leaf buffers the tree stage moved beside
them; clock-pin slew at one lane register on a mid-level tree net. The ECO
stage repaired setup, hold and slew on the extracted wires of r15 and r18
(r16, r18), but its detailed route over the whole die was stopped by
DRT-1231 on pins of untouched nets, in r16 once and in r18 twice, after
about 50 minutes each time; the stage now recovers and repeats, and a
complete ECO run is the next work. `make signoff` takes the ECO stage by
default and so fails until the router completes it. Setup, hold and
transition have three recorded attempts (r15, r16, r18) and the clock
classes two (r15, r18); since the ECO stage has not completed on either
database, none is declared missed for good.

## Release 1.0

Release 1.0 is the commit that carries this section, tagged v1.0. It is not
signed off: the items above stay open, so `signoff run --release` was not
made. Its figures come from r18 (flow of commit c98810d). The release builds
from a clean checkout with

    make final FLOW_FINAL_SOURCE=5_route
    make views FLOW_FINAL_SOURCE=5_route
    signoff run signoff/acrux_das.toml

which reproduce r18's final database from the route without the ECO, and
with `make signoff` and `make views` once the ECO stage completes. The
views folder holds the LEF abstract and the Liberty models at SS and FF of
r18, which the sign-off holds equal to what make views builds.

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
| `make final` | clock tree, global and detailed routing, the ECO stage on the extracted wires, final database and GDS |
| `make final FLOW_FINAL_SOURCE=5_route` | the same without the ECO stage, as in the run of record r18 |
| `make views` | hand-off views in build/flow/views: GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC |
| `make views-compare` | the views' port timing against the block's on its extracted wires |
| `make power-report` | idle and full-load power at SS from the workload run, cells and SRAMs apart |
| `make signoff` | every stage to GDS and the views, then the whole sign-off and the project's own checks |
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
| doc/ | specification, interface, design review and integration datasheet |
| views/ | committed LEF abstract and Liberty models, rebuilt by make views |
| runs/ | table of runs and their records |
