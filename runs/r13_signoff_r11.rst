.. =============================================================================
.. r13_signoff_r11.rst    Whole sign-off run on the route of r11
.. =============================================================================

############################################
r13: Whole Sign-off Run on the Route of r11
############################################

The final stage took the clean route of r11 directly, without the ECO
(``make -f mk/flow.mk final FLOW_FINAL_SOURCE=5_route``, flow of commit
74c43b5 for that stage), and streamed the GDS with the platform's technology
file. The routed picture is runs/route.png. Then the whole sign-off ran,
``signoff run signoff/acrux_das.toml``, every group, in the func and shift
modes at SS, TT and FF, in 14 minutes. Its verdict::

   SIGNOFF FAIL acrux_das (not signed off): 20 passed; failed: rtl, routing, ir,
   drc, electrical, sdc, record; open: slack, clocks; not applicable: frozen,
   antenna, rebuilt, levels, faults

Passed: lock, size, placement, structure, design, bench, coverage (99.5% of
lines, 98.8% of branches), equiv (final netlist against synthesis, every
register and output proved), crossings, grid, mutants, macros, parasitics,
corners, lvs, gatesim (24 runs on the synthesised and final netlists),
power (64.8 mW at SS on the workload run), constrained, exceptions, goals
(512 lane-cycles per head).

The misses, with the tool's figures:

========== ===================================================================
Check      Figure and diagnosis
========== ===================================================================
slack      Setup -15.8 ps at SS in func (three lane adder paths); hold -19.7 ps
           at FF and -7.5 ps at TT, scan_in[13] to the SI pin of a lane
           register on a late leaf clock, 8 endpoints at FF. In shift, output
           setup -527 ps at SS from rst_n to axi_arvalid: in test mode the
           reset pin gates the AXI valid outputs, and the shift budgets (5 ns
           in, 5 ns out of the 10 ns period) leave that port-to-port path
           nothing.
clocks     Port skew 50.0 ps at SS (3 registers) and 52.9 ps at FF (1
           register) against 46.9 ps; clock-pin slew 76.6 ps at TT against
           60 ps at 28 pins.
electrical 97 data pins over the 320 ps transition limit at SS, worst
           432 ps (_090020_/A1); one at TT and FF.
ir         Static drop 5.05% on VDD and 5.25% on VSS against 3%, worst over
           the SRAM row, where the nine SRAMs draw 41.8 of the 64.8 mW.
drc        140 markers of M6.W.2 (M6 wider than 640 nm across) and 18 of
           V7.M7.EN.1, all on the via stacks from the M5 straps to the M8
           straps; 31,643 stock markers are counted apart.
rtl        956 of 11,282 registers' next states differ from the RTL; 284
           RTL registers have no partner and 40 netlist registers have none
           (g_lane[*].u_lane.s6_gap, u_out.partial, s7_mask, fifo_data). The
           differing registers are in unpacked multi-dimensional arrays,
           whose flip-flops the flow's synthesis names with other indices
           than the sign-off's RTL reading does; not yet resolved.
sdc        The scan ports have no [[timing.port]] entry in the func mode.
routing    Only the stale open-item row for routing: the route is clean
           (0 violations, 0 opens, 0 shorts).
record     runs/signoff.csv holds no recorded figures yet.
========== ===================================================================

The project's own scripts on the same database and the sign-off's SS
extraction (the four-state check, XPROP, ran on the RTL only)::

   XPROP PASS: 2809 clk and 260 pclk edges checked, no unknown control output
   SCAN PASS: 16 chains, 200 bits each, 931 shift cycles
   POWER busy 29.4465 mW, idle 4.1981 mW, ratio 14.26% (limit 15%)
   IDLE POWER PASS

SLVT cells are 4.6% of the logic cells and utilization is 59.1% of the core
(6_final.figures of the same database). Clock latency at SS is 452 ps on
average and the registers' skew 137 ps.

What follows from it: the power grid gets M7 straps that feed the M6 straps
and replaces the M5-to-M8 via stacks (drop and rule deck); the shift mode
holds both resets released, as the tester does while shifting; the scan ports
get their functional budget in the sign-off configuration; and the
port-register alignment moves to the tree stage (r12).
