# Acrux-DAS

Acrux-DAS is the deformable-attention sampler of an automotive perception SoC,
built as one flat ASAP7 hard macro at 1.066 GHz (938 ps). It reads sampling
descriptors, stages feature windows over a 256-bit AXI4 read master into a
double-buffered feature memory of eight SRAMs, forms bilinear samples weighted by
the attention weights with an exact fused four-term sum, accumulates them in FP32
and returns BF16 results on a 128-bit stream. Registers are on APB. The
specification is doc/spec.rst, the ports and registers are in doc/interface.rst.

![Routed layout](runs/route.png)

**Status: release 1.1 is signed off on two databases only: r19's and r19c's.** On r19 (flow of commit 38a9f9d) the sign-off ended SIGNOFF PASS with 29 checks passed, five not applicable (frozen, antenna, levels, faults, record), and nothing in signoff/pending. A rebuild of the same flow from a clean clone (r19c) passed again, with every figure and view equal. **A clean rebuild of release 1.1 can fail, and `make signoff` from a clean checkout does not pass in general.** The place and tree stages end with a mirroring step that does not repeat, so every rebuild makes a database of its own (doc/design_review.rst, I13). A clean clone of d293739 was built with `make signoff`, an empty build folder and an empty HOME. It ended `SIGNOFF FAIL acrux_das (not signed off): 29 passed; failed: rebuilt`:
- All four committed Liberty models differ from the ones built from that rebuild, by 1,199 to 1,315 entries each, for example `acrux_das/apb_pwrite/timing/rise_constraint/values` (16.84138 against 17.37138) in views/acrux_das_ff.lib. The LEF matched.
- The other figures of that rebuild: setup +7.5 ps at SS; hold +3.5 ps at FF (below r19's +4.8); port-register skew 34.2, 35.2 and 44.4 ps at SS, TT and FF; clock-pin slew 58.7 ps at TT; idle power 14.61%.
- Its place stage mirrored 22,581 cells, and its tree stage 29,618. Its ECO made 31 slew buffers and 159 rerouted nets, against r19's 32 and 160, and sized the trunk buffer clkbuf_1_1_0_clk_free from BUFx12 to BUFx12f. Its port-skew step left one port register 46.3 ps late at FF, against a window of 46.9 ps.
- Its first attempt stopped after about five and a half hours: `xvfb-run` was not installed and nothing checked for it. `make signoff` now checks every tool it calls before the first stage (scripts/check_tools.sh).

Release 1.2 is the work in progress: a flow that repeats, and idle and clock power recovery (section "Release 1.2 work" below). Its development run r22L (flow of commit 682818c) is signed off: `signoff run signoff/acrux_das.toml --record` ended `SIGNOFF PASS acrux_das: 29 passed` (frozen, antenna, levels, faults and record not applicable) and wrote runs/signoff.csv, at 324.7 ps of clk insertion delay at SS and 12.47% idle power. It is not a clean-checkout build, and release 1.2 is not declared.

The run of record is r19 (runs/r19_eco_closure.rst): r18's routed database
(synthesis to detailed route with the flow of commit c98810d, whose stage
stamps equal the committed flow's) taken through the ECO stage, the final
stage and the views by the flow of commit 38a9f9d, and the whole sign-off
run on that database with its figures recorded in runs/signoff.csv. r19c
(runs/r19c_clean_rebuild.rst) built every stage of the same flow from a
clean clone and passed the whole sign-off and the project's own checks with
the committed views and record unchanged; its figures equal r19's to the
printed digit. The table gives the specification's targets against r19
unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 938 ps, 5% OCV | slack >= 0 | +4.8 ps at SS (+135.9 TT, +196.4 FF); shift mode +4.5 ns | r19 |
| Hold at SS, TT and FF | slack >= 0 | +8.0 ps SS, +9.2 ps TT, +4.8 ps FF | r19 |
| Port-register skew | within 46.9 ps of the mean | 41.2 ps SS, 36.4 ps TT, 43.0 ps FF | r19 |
| Clock-pin slew at TT | at most 60 ps | 58.4 ps, 0 of 11,045 pins over | r19 |
| Data transition | at most 320 ps | 0 pins over; worst 257 ps at SS | r19 |
| Throughput | at most 512 lane-cycles per head | 512 (256 cycles at 2 lanes) | r19 |
| Size | about 50,000 cells | 83,021 placed cells with scan, tree and repair (LANES = 2) | r19 |
| Outline | die at most 41,000 um2, 1.6:1, long east-west | die 254.772 x 160.920 um (40,997.9 um2) | r19 |
| Starting utilization | 54% | 55.5% after placement (r18); 59.8% routed | r19 |
| SLVT share | at most 35% of cells | 4.7% | r19 |
| Idle power | at most 15% of full load | 14.60% (standard cells, SS, extracted wires of the final stage) | r19 |
| Power at SS, workload | \- | 43.5 mW full load, 5.5 mW idle (SRAMs 13.5 and 1.2 mW, estimates); 65.2 mW over the whole workload run (sign-off) | r19 |
| Static IR drop | at most 3% per rail | 0.81% VDD, 0.76% VSS | r19 |
| Signal layers | M1 to M7, no router violation | M2 to M7, 0 violations | r19 |
| Rule deck | no marker | 0 (57,059 markers of 18 rules that stock blocks break too, counted apart; the deck ran on 89 of the die's 442 windows) | r19 |
| RTL against final netlist | equal | equal (rtl check passes; 13 of 34,981 compare points rest on 64 random runs of 20,000 cycles) | r19 |

## What is closed and what is open

Closed: the specification, the interface and the review tables; the protocol
model check of the scheduler (make model); the bit-exact reference model; the
full RTL at LANES = 2 with every unit and all nine SRAM macros; the
self-checking testbench, whose twelve runs pass on the RTL and at LANES = 4 and
8 (make bench-lanes), with coverage and mutants passing; the four-state reset
check; gate-level runs of the synthesised and the final netlist; the whole
sign-off on the routed database of r19 (SIGNOFF PASS with `signoff run signoff/acrux_das.toml --record`, commit 38a9f9d plus the views of r19) and on its rebuild from a clean clone (r19c); the scan shift
through all sixteen chains, the four-state reset check and idle power on the
same database; the hand-off views (make views) and their comparison with the
block (make views-compare, every port figure within 5 ps at SS and FF, r19);
the integration datasheet (doc/integration.rst).

The level is flat: acrux_das has no hardened partitions, so flat timing
across a hierarchy does not apply, and its own timing is the flat timing.

RTL freeze: the RTL is frozen at commit 3d9b887, with the die of 254.772 x
160.920 um that 54% starting utilization gave; the flow holds that core as a
setting. A later RTL change needs a reason from a report, a review or a
failing test, stated in its commit message. No RTL change was made after
the freeze.

Open: nothing stands in signoff/pending. What the sign-off run of r19
left out, from its own notes: the rule deck ran on 89 of the die's 442
windows (another --seed draws others); the RTL comparison holds scan_en and
test_mode at 0 and rests 13 of its 34,981 compare points on random runs;
the SRAM figures (timing, power, drop) are estimates, since the fakeram
views are typical only and have no layout.

From a clean checkout (r19c): in a clone of the repository with an empty
build folder, make built every stage from synthesis to the views, and the
commands of the `make signoff` recipe then ran there. The sign-off run
(with `-j 4` added, as another route ran beside it) ended
`SIGNOFF PASS acrux_das: 29 passed`, with lock not applicable there because
the clone's folder had no locked limits beside it (`--only lock` passed once
they were); xprop, scan shift, idle power (14.60%) and make views-compare
passed. The five committed views equal the rebuilt ones byte for byte, and
the record check passed on all 22 figures. The clone was stopped twice
between stages (once by the end of a session, once to keep two detailed
routes apart) and make resumed it from the last database each time. In
the same folder, moved to commit dd2dde0 (same flow and configuration,
locked limits beside it), plain `make signoff` rebuilt nothing, since every
stage stamp was equal, and ended with status 0: `SIGNOFF PASS acrux_das: 30
passed`, and xprop, scan shift and idle power passed.

Weaknesses that stay (doc/design_review.rst, I9 to I13): the ECO stage
takes the tree's non-default rule off the clock nets before its route, so
the clock nets it reroutes get single spacing; the scan-enable tree's net
names still collide with instance names at the place stage and are renamed
in the later stages; the tree stage can still hang a register on a
middle-level net and give a branch-alignment buffer a long wire, which the
ECO stage corrects on the extracted wires; the mirroring step
(optimize_mirroring) at the end of the place and tree stages does not repeat
on the same database (22,578 to 22,581 and 29,617 to 29,621 mirrored cells
over runs), so a clean rebuild gives a database of its own, which in r19c
differed from r19's (other cell orientations, and the wires that follow)
but in no sign-off figure. A flow
without that step repeated the place, tree and global-route stages byte for
byte (r20), but is not the signed-off flow (runs/r20_repeatable_flow.rst).
`make repeat-check REPEAT_STAGE=3_place` and `=4_cts` therefore fail on
this flow. On r19's build the ECO stage (repairs and incremental detailed
route at eight threads) repeated byte for byte (`REPEAT_STAGE=5_eco`), and
so did the final stage, which writes the ECO's database unchanged, and
the whole detailed route at eight threads (`REPEAT_STAGE=5_route`). r20 also showed two faults of the ECO stage that r19 and r19c did
not meet: its clock step may size up a trunk buffer for a late port group
(BUFx12 to BUFx24 on clkbuf_1_1_0_clk_free), which cost 38.9 ps of setup
there, and its setup repair can stop on GRT-0703 in the incremental global
route.

## Releases

Release 1.0 (tag v1.0, commit 8a48b9f) carried r18's figures and was not
signed off.

Release 1.1 is the commit that carries this section, tagged v1.1. Its
figures come from r19: r18's routed database (flow of commit c98810d)
through the ECO stage, the final stage and the views of commit 38a9f9d.
`signoff run signoff/acrux_das.toml --release` on that database ended
SIGNOFF PASS (30 passed, its record check within 2% of runs/signoff.csv on
22 figures; frozen, antenna, levels and faults not applicable), after the
`--record` run that wrote runs/signoff.csv (SIGNOFF PASS, 29 passed). The
project's own checks pass on the same database: four-state reset, scan
shift through all sixteen chains, idle power (14.60% on the sign-off's SS
parasitics) and make views-compare. Release 1.1's views (r19's LEF
abstract and Liberty models at SS and FF) and its runs/signoff.csv are those
of tag v1.1; the views folder of later commits holds r22L's.

Release 1.1 is built from its tag with

    make final
    make views
    signoff run signoff/acrux_das.toml --release

which, in a build folder holding r18's routed database, repeat r19 (the
stage stamps of synthesis to detailed route are equal to that commit's).
From a clean checkout the same commands, or `make signoff`, run every stage.
r19c did so from a clone of this flow and passed the whole sign-off with
views equal byte for byte to the committed ones. That result does not hold in
general: the place and tree stages do not repeat (doc/design_review.rst,
I13), and another clean clone of d293739 built a database whose Liberty
models differ from the committed ones, so its sign-off failed `rebuilt`
(Status above). Release 1.1 is signed off only on r19's and r19c's
databases. No database, GDS or netlist is committed.

## Release 1.2 work

Release 1.2 is not yet declared. Its flow is committed, and run r22L is
its result so far. r22L was built from synthesis to the final stage on this
machine, with the flow of commit 682818c. The stages up to the ECO ran under
make in a clone of 8f20ec7/eccdef1, whose stage inputs are equal. The
leakage step, the final stage and the views then ran by their recipes'
commands. This is not yet the clean-checkout `make signoff` that the
release needs. The records are runs/r21_power_breakdown.rst and
runs/r22_split_gate_tree.rst, and the review items are C1 and P1 to P8 in
doc/design_review.rst.

What changed from release 1.1:
- Synthesis clock gates are split by register cluster, and the trees are
  built on the root nets only. Alignment stages that a whole subtree needs
  go ahead of its root once. Insertion delay at SS fell from 468.8 to 324.7
  ps, and alignment cells from 1,870 (r21, release 1.1's flow rebuilt) to
  513.
- optimize_mirroring is gone from the place and tree stages. `make
  repeat-check` passed on every stage it covers: r22's 3_place, 4_cts,
  5_1_grt, 5_route (eight threads) and 5_eco, and r22L's 5_leak and 6_final
  (the final stage writes its source database unchanged, so that pass
  shows little).
- A leakage step after the ECO swaps cells to lower-leakage flavours of the
  same footprint. It cut leakage at SS from 0.663 to 0.308 mW.
- The upper clock nets carry their own double-spacing rule on M4 to M7
  through the ECO, which no longer strips it.
- The ECO's clock step sizes only buffers of the late group, and keeps no
  size that loses setup.
- `make signoff` checks its tools first. `make power-breakdown` splits
  power by clock-tree part.

The table compares release 1.1 (r19) with r22L. Slack, insertion delay,
skew, slew and drop are the sign-off's own figures on each database. Power
is standard-cell power at SS from the workload run (make idle-power on the
sign-off's SS parasitics; the final stage's own extraction gave the same
figures).

| Figure | r19 (release 1.1) | r22L |
|---|---|---|
| Idle / full-load standard-cell power | 4.378 / 29.99 mW, 14.60% | 3.165 / 25.38 mW, 12.47% |
| Leakage, idle window | 0.993 mW | 0.468 mW |
| clk insertion delay, SS / TT / FF | 468.8 / 347.4 / 278.6 ps | 324.7 / 245.7 / 200.9 ps |
| Alignment cells | not recorded (1,870 in r21) | 513 |
| Setup WNS at SS / TT / FF | +4.8 / +135.9 / +196.4 ps | +6.1 / +118.9 / +178.6 ps |
| Hold WNS at SS / TT / FF | +8.0 / +9.2 / +4.8 ps | +25.7 / +19.5 / +11.9 ps |
| Port-register skew (worst corner) | 43.0 ps | 34.3 ps |
| Clock-pin slew at TT | 58.4 ps | 59.3 ps |
| Static drop | 0.81% | 0.88% |
| Power over the whole workload run (sign-off) | 65.2 mW | 61.4 mW |
| Cells (placed, with tree and repair) | 83,021 | 78,725 |
| SLVT share | 4.7% | 2.8% |

Setup slack at TT and FF is smaller than r19's, because the leakage step
slowed 15,458 cells to RVT where slack allowed; setup at SS and hold at
every corner are larger. The first sign-off run on r22L, against r19's
runs/signoff.csv, passed every check but the record check, whose figures
moved with the new tree (cell area 10,852 against 11,325 um2, wire 578,405
against 594,754 um, power 61.4 against 65.2 mW, timed endpoints 48,715
against 47,415). The `--record` run then passed and wrote r22L's figures to
runs/signoff.csv. On r22L the project's own checks pass: idle power
(12.47%), scan shift through all sixteen chains, the four-state reset check
and make views-compare (every port figure within 5 ps at SS and FF).

Still open for release 1.2:
- Idle power is 12.47% against the aim of 12%. The free clock's tree now
  reaches every copy of the free clock's split gates, so its buffers toggle
  at idle: they take 1.48 mW, 47% of idle power in r22L. The free clock's
  registers take 0.71 mW (P3, RTL gating, not started).
- A clean-checkout `make signoff` of this flow, which would show that the
  committed views and record are what a new build makes; the integration
  datasheet and the specification's power figures at r22L's figures;
  `signoff run --release`; and the tag.
- Clock-pin slew is 59.3 ps at TT against 60 ps, with little margin.
- Global routing inserted 2,010 hold buffers (r21: 387), since more of
  each path's clock latency is unshared.
- P5 (GRT-0703 in the ECO's setup repair) has no handling.
- The rule deck: on r22L, seeds 2 and 3 of `signoff run --only drc` passed
  beside the sign-off's own draw; together they covered 195 of the die's
  442 windows (P8), so 247 windows were never checked.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, xvfb-run,
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and
rumur for the protocol models. Debian's xvfb gives xvfb-run, which the layout
pictures need. `make check-tools` (scripts/check_tools.sh) names any tool that
is missing; `make signoff` runs it before its first stage.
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
| `make final` | clock tree, global and detailed routing, the ECO stage on the extracted wires (r19), final database and GDS |
| `make final FLOW_FINAL_SOURCE=5_route` | the same without the ECO stage, as r18 was signed off |
| `make views` | hand-off views in build/flow/views: GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC |
| `make views-compare` | the views' port timing against the block's on its extracted wires |
| `make power-report` | idle and full-load power at SS from the workload run, cells and SRAMs apart |
| `make signoff` | the tool check, every stage to GDS and the views, then the whole sign-off and the project's own checks |
| `make check-tools` | names every tool that `make signoff` calls and that is missing |
| `make bench-lanes` | the testbench at LANES = 4 and 8 |
| `make model` | the Murphi models of the scheduler (outside CI) |
| `make xprop` | the four-state reset check |
| `make scan-check` | a shift through every scan chain of the final netlist |
| `make idle-power` | idle against full-load standard-cell power from the workload run |
| `make repeat-check REPEAT_STAGE=5_1_grt` | one stage run again from the build's own input, its database compared byte for byte (3_place, 4_cts, 5_1_grt, 5_route, 5_eco, 6_final) |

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
