# Acrux-DAS

Acrux-DAS is the deformable-attention sampler of an automotive perception SoC,
built as one flat ASAP7 hard macro at 1.066 GHz (938 ps). It reads sampling
descriptors, stages feature windows over a 256-bit AXI4 read master into a
double-buffered feature memory of eight SRAMs, forms bilinear samples weighted by
the attention weights with an exact fused four-term sum, accumulates them in FP32
and returns BF16 results on a 128-bit stream. Registers are on APB. The
specification is doc/spec.rst, the ports and registers are in doc/interface.rst.

![Routed layout of r23](runs/route.png)

**Status: r23 is signed off.** r23 is the RTL and flow of commit 9ea7017,
built by make from an empty build folder in a fresh clone with an empty HOME
(`make final views`, 1 h 46 min at four threads, detailed route and ECO at
eight). Its views were committed (af9d0e0), and `signoff run
signoff/acrux_das.toml --record` on that build ended
`SIGNOFF PASS acrux_das: 29 passed; not applicable: frozen, antenna, levels, faults, record` and wrote runs/signoff.csv. The project's own checks pass on the
same build: the four-state reset check on the RTL and on the final netlist,
the scan shift through all sixteen chains, idle power (12.39%) and make
views-compare. The same clone, moved to commit 210ea1a (no stage input
changed, so no stage ran again), then ran plain `make signoff` with an empty
HOME: `SIGNOFF PASS acrux_das: 30 passed; not applicable: frozen, antenna,
levels, faults`, the record check passing 22 of 22 items against
runs/signoff.csv, and the four-state checks, the scan shift and idle power
passed; make exited 0. The record is runs/r23_enable_stop.rst. The figures below are
r23's sign-off figures unless another source is named.

| Target | Specification | Measured (r23) |
|---|---|---|
| Setup at SS, 938 ps, 5% OCV | slack >= 0 | +3.5 ps at SS, on the output path from the core reset synchronizer to axi_rready (worst register path +6.1 ps); +129.2 ps TT, +192.5 ps FF; shift mode +4.47 ns |
| Hold at SS, TT and FF | slack >= 0 | +25.8 ps SS, +15.8 ps TT, +9.4 ps FF |
| Port-register skew | within 46.9 ps of the mean | 44.6 ps SS, 30.9 ps TT, 22.3 ps FF |
| Clock-pin slew at TT | at most 60 ps | 56.6 ps, 0 of 11,045 pins over |
| Data transition | at most 320 ps | 0 pins over; worst 291 ps (shift mode, SS) |
| clk insertion delay | \- | 328.2 / 250.0 / 205.5 ps at SS / TT / FF (mean over the registers) |
| Throughput | at most 512 lane-cycles per head | 512 (256 cycles at 2 lanes) |
| Size | about 50,000 cells | 62,810 cells without buffers and ties; 78,796 placed cells with scan, tree and repair (flow) |
| Outline | die at most 41,000 um2, 1.6:1, long east-west | die 254.772 x 160.920 um (40,997.9 um2) |
| Starting utilization | 54% | 54.4% at stitching; 58.6% routed (flow) |
| SLVT share | at most 35% of cells | 2.5% (flow) |
| Idle power | at most 15% of full load | 12.39%, 3.170 of 25.587 mW (standard cells, SS, the sign-off's SS parasitics, make idle-power) |
| Power at SS, workload | \- | 61.6 mW over the whole workload run (sign-off); 39.06 mW full load and 4.33 mW idle for the block from make power-report on the sign-off's SS parasitics (SRAMs 13.47 and 1.16 mW, estimates) |
| Static IR drop | at most 3% per rail | 0.86% VDD, 0.73% VSS |
| Signal layers | M1 to M7, no router violation | M2 to M7, 0 violations |
| Rule deck | no marker | 0 (56,944 markers of 16 rules that stock blocks break too, counted apart; the deck ran on 89 of the die's 442 windows) |
| RTL against final netlist | equal | equal (13 of 34,981 compare points rest on 20,000 random cycles) |

## What is closed and what is open

Closed: the specification, the interface and the review tables; the protocol
model check of the scheduler (make model); the bit-exact reference model; the
full RTL at LANES = 2 with every unit and all nine SRAM macros; the
self-checking testbench, whose twelve runs pass on the RTL and at LANES = 4
and 8, and the stop bench (tb/das_stop_tb.sv), whose four runs pass at
LANES = 2, 4 and 8 (make bench-lanes); coverage and mutants with both
benches; gate-level runs of the synthesised and the final netlist; the whole
sign-off of r23; the scan shift, the four-state reset check (RTL and final
netlist) and idle power on r23; the hand-off views (make views) and their
comparison with the block (make views-compare); the integration datasheet
(doc/integration.rst), at r23's figures.

The level is flat: acrux_das has no hardened partitions, so flat timing
across a hierarchy does not apply, and its own timing is the flat timing.

RTL freeze: the RTL was frozen at commit 3d9b887, with the die of 254.772 x
160.920 um that 54% starting utilization gave; the flow holds that core as a
setting. One change was made after the freeze, in commit 9ea7017: clearing
CTRL.ENABLE with a descriptor group open left the group open and BUSY at 1,
and a clear and set with beats waiting realigned on beats accepted before
the clear (doc/design_review.rst, E1). The scheduler now holds a stop until
its input buffer is empty and then closes the open group. The change was laid
out by a new run of the whole flow (r23), not as an ECO, so no ECO script or
patch belongs to it.

Open, and listed with their reasons:
- Idle power is 12.39% of full load: within the specification's 15%, but
  above the aim of 12% set for release 1.2. The free clock's tree reaches
  every copy of the free clock's split gates, so its buffers toggle at idle
  (47% of idle power in r22L, whose tree r23 shares); the free clock's
  registers are not gated (doc/design_review.rst, P3, not started).
- Port skew at SS is 44.6 ps against the 46.9 ps window. The late register,
  u_prefetch.skid_data_q[0][130]_reg, has no leaf net of its branch near
  the mean, so the ECO's port-skew step left it.
- Setup at SS has 3.5 ps of slack, on the core reset's path to axi_rready.
- Survivors of the mutants check (which passes, 28 of 30): no input at the ports can expose
  either, so no test was added for them. Survivor 21 inverts one input bit
  of a partial-product majority in term 2 of lane 0 (das_lane), which
  changes the gate only when a weight's significand bit 0 is 1; `make
  weight-lsb` proves with Yosys's SAT solver that no loaded weight has that
  bit set (four cycles from free registers of das_weight's second stage;
  it fails on an RTL copy that sets the bit). Survivor 16 holds the
  scheduler gate's enable at 1 (das_clkctl), which keeps the gate open: the
  registers that the extra edges move are read only under a valid bit that
  those edges cannot set. That is argued from the RTL, not proved; the 16
  runs of both benches, from zeros and from all ones, gave equal values on
  every port in every cycle with and without the mutant (a scratch run).
- The ECO's setup repair can stop on GRT-0703 in the incremental global
  route (P5). It was not met in r22 or r23, and the stage has no handling
  for it.
- The rule deck runs on 89 of the die's 442 windows a draw. On r23 the
  sign-off's own draw and `signoff run --only drc` with seeds 2 and 3 (each
  PASS, 0 markers) covered 191 distinct windows (identified by the centre of
  each window's cell boundary layer, an own reading), so 251 windows were
  never checked.
- The RTL comparison holds scan_en and test_mode at 0 and rests 13 of its
  34,981 compare points on 20,000 random cycles. SRAM timing, power and drop are
  estimates, since the fakeram views are typical only and have no layout.
- The stop bench has no result-port backpressure during a stop, no reset
  during a stop and no check of the irq pin; a clear with two beats waiting
  is tried at one timing, and the sweep's eleven clear points lie in one
  stream.
- The four-state reset check covers an idle block with APB accesses: no
  descriptor or AXI traffic, no check of data outputs, test mode not
  exercised, and no delays but 20 ps on flip-flop outputs.
- CI's chain check reads the stitched database; chains after the tree and
  routing are traced only by make signoff (final stage and scan shift). It
  knows a synchronizer's first stage by its name (meta_q_reg) or by a D
  input that comes through buffers alone from a reset port or the other
  clock.
- Global routing inserts about 1,800 hold buffers (1,820 in r23; 387 with
  release 1.1's tree), since more of each path's clock latency is unshared.

## Releases

Release 1.0 (tag v1.0, commit 8a48b9f) carried r18's figures and was not
signed off. Release 1.1 (tag v1.1, commit d255966) was signed off on r19
(`signoff run --release`: SIGNOFF PASS, 30 passed), with r19's views and
record; its RTL has the fault E1, and its flow's place and tree stages do
not repeat (doc/design_review.rst, I13). Release 1.2 is not declared: no
`--release` run was made on r23, and idle power misses its aim of 12%.

r23's flow is release 1.1's with these changes (runs/r22_split_gate_tree.rst):
- Synthesis clock gates are split by register cluster, and the trees are
  built on the root nets only; alignment stages that a whole subtree needs
  go ahead of its root once. Insertion delay at SS fell from 468.8 ps (r19)
  to 328.2 ps (mean over the registers).
- optimize_mirroring is gone from the place and tree stages, and `make
  repeat-check` passes on every stage it covers (r22, r22L; on r23 it was
  run on the place, tree and global-route stages).
- A leakage step after the ECO swaps cells to lower-leakage flavours of the
  same footprint (r23: leakage at SS 0.652 to 0.304 mW).
- The upper clock nets carry their own double-spacing rule on M4 to M7
  through the ECO.
- The ECO's clock step sizes only buffers of the late group, and keeps no
  size that loses setup.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, xvfb-run,
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and
rumur for the protocol models. Debian's xvfb gives xvfb-run, which the layout
pictures need. `make check-tools` (scripts/check_tools.sh) names any tool that
is missing; `make signoff` runs it before its first stage.
Detailed routing runs at eight threads and takes about 16 GB of memory, the ECO up to about 32 GB.

## Use

The test command, which CI runs:

    make ci

It runs the model's self-test, the four-state reset check on the RTL, the
sign-off checks lock, design, bench, coverage and mutants (both benches), the
flow through scan stitching, the early sign-off of the placed database, and
the floorplan and chain checks on the stitched database. The last line counts
the steps that passed and failed.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap and stitching, placement into build/flow |
| `make final` | clock tree, global and detailed routing, the ECO stage on the extracted wires, the leakage step, final database and GDS |
| `make views` | hand-off views in build/flow/views: GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC |
| `make views-compare` | the views' port timing against the block's on its extracted wires |
| `make power-report` | idle and full-load power at SS from the workload run, cells and SRAMs apart |
| `make power-breakdown` | idle and full-load power split by clock-tree part |
| `make signoff` | the tool check, every stage to GDS and the views, then the whole sign-off and the project's own checks |
| `make check-tools` | names every tool that `make signoff` calls and that is missing |
| `make check-floorplan` | the floorplan, scan and chain rules on the stitched database (in CI) |
| `make bench-lanes` | the testbench and the stop bench at LANES = 4 and 8 (BENCH_LANES) |
| `make stop-cases` | the stop bench's cases from the reference model |
| `make model` | the Murphi models of the scheduler (outside CI) |
| `make xprop` | the four-state reset check on the RTL |
| `make weight-lsb` | the proof that no loaded weight has significand bit 0 set (mutant 21) |
| `make xprop-final` | the four-state reset check on the final netlist (XPROP_NETLIST for another) |
| `make scan-check` | a shift through every scan chain of the final netlist |
| `make idle-power` | idle against full-load standard-cell power from the workload run |
| `make repeat-check REPEAT_STAGE=5_1_grt` | one stage run again from the build's own input, its database compared byte for byte (3_place, 4_cts, 5_1_grt, 5_route, 5_eco, 5_leak, 6_final) |

build/ may be a link to a folder outside the checkout; every result is rebuilt
from committed files.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, top acrux_das, package das_pkg |
| tb/ | the self-checking testbench and the stop bench |
| model/ | reference model, case generators and Murphi models |
| tests/ | generated cases (tests/cases) and the benches of the own checks |
| sdc/ | constraints of the func and shift modes |
| flow/, scripts/, mk/ | flow stages, OpenDB scripts and make fragments |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review and integration datasheet |
| views/ | committed LEF abstract and Liberty models of r23, rebuilt by make views |
| runs/ | table of runs and their records |
