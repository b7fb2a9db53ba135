.. =============================================================================
.. r19_eco_closure.rst    The ECO stage completed on r18's routed database
.. =============================================================================

#####################################################
r19: The ECO Stage Completed on r18's Routed Database
#####################################################

r19 takes the routed database of r18 (build folder of r18; synthesis to
detailed route unchanged, their stage stamps equal to the committed flow's)
and runs the extraction, the ECO stage, the final stage, the views and the
sign-off with the flow of the commit named below. Three things stood
between r18 and a completed ECO; each was found from the router's or the
timer's own output.

Why the ECO's detailed route never ended
========================================

The ECO stage of r18 was repeated in a scratch folder with the same repairs
(44 nets to route again), with ``-drc_report_iter_step 1`` so that the
router wrote its markers after each pass. The first pass took 23:23 and
left 1,211 markers, the second 1,019. The marker file of the second pass::

   1014 violation type: Metal Spacing
      5 violation type: Lef58CutSpacingTable

   383 Metal Spacing on M2 between VDD or VSS and a clknet_* net
   228 Metal Spacing on M1 between VDD or VSS and a clknet_* net
   229 Metal Spacing on M2 between VDD or VSS and a clock gate's output net
    74 Metal Spacing on M1 between VDD or VSS and a clock gate's output net

for example::

   violation type: Metal Spacing
           srcs: net:VSS net:clknet_0__049942_
           bbox = (8.1180, 111.7890) - (8.1540, 111.8070) on Layer M1

Every such net is a root net of a gate's tree, which the tree builder gives
its double-spacing rule (405 nets, CTS_NDR_0 to CTS_NDR_199). Their pin
connections were routed at single spacing from the rails, which the router
accepted while it routed them, but read back from the database it counts
the rule against them, cannot repair them (the rails and pins are fixed),
and rips the nets up in every pass. In the third pass such a rip-up reached
a pin without an access point (DRT-1231), as in r16 and in r18.

The same database with the rule taken off those 405 nets (their wires are
already drawn) gave a first pass of 8:51 with 204 markers, all at rerouted
nets, and 81 in the second pass when the test was stopped to free the
memory. The ECO stage now takes the rule off before its route.

r19a: first complete ECO, setup lost on unestimated nets
========================================================

With that change and the two clock corrections of scripts/clock_eco.tcl
(commit 20e89c8), the ECO stage ran to its end in 2,316 s::

   clock eco: g_lane[1].u_lane.s5_weight[0][0]_reg on middle-level net clknet_2_1__leaf__028696_ at 83.2 ps, moved to leaf net clknet_leaf_14__028696_, 7.7 um away
   clock eco: u_fmem.write_data_q[2][120]_reg late (ss +57.5, ff +40.2), clkbal_p2_712797 at 100.0 ps of slew from BUFx2_ASAP7_75t_R to BUFx4f_ASAP7_75t_R
   clock eco: u_fmem.write_data_q[2][76]_reg inside the window after the changes above
   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0038] Inserted 32 buffers in 27 nets.
   [INFO RSZ-0032] Inserted 29 hold buffers.
   eco: 89189 instances, 165 nets to route again
   eco: non-default rule taken off 405 clock nets before the route
   [INFO DRT-0199]   Number of violations = 1090.      (first pass, 8:25)
   [INFO DRT-0199]   Number of violations = 35.        (second pass)
   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.s7_mask\[1\]\[4\]_reg/SE does not have access point
   eco: route repeated, attempt 2
   WARNING: detailed route after the ECO left 15 violations

The retry routed the scan-enable net of that register, and the router then
stopped at 15 markers that 60 passes did not move: shorts and end-of-line
keep-outs on M2 and M3 and cut spacing on V5, each at a net that the ECO
had created or rerouted. The stage now removes the wires of the nets named
in the last marker file and routes them again, up to three times.

The routed result, extracted in a session of its own and timed at SS and
FF, had port skew within the window (34.4 ps at SS, 43.2 ps at FF), no
register on a middle-level tree net, hold +1.3 ps (SS) and +2.1 ps (FF),
one pin over 320 ps (325 ps), and setup -47.4 ps at SS::

   _097389_/Y (BUFx3_ASAP7_75t_L)       84.1
   load_slew14089/Y (BUFx2_ASAP7_75t_L) 66.3
   load_slew14088/Y (BUFx2_ASAP7_75t_L) 77.3
   _097390_/Y (BUFx2_ASAP7_75t_R)       82.7
   ...
   -47.4   slack (VIOLATED)   u_prefetch.skid_read_q_reg to slot_data_q[0][245]

The two load_slew buffers came from the ECO's slew repair. The session had
read the SPEF but made no estimate, so every net that the repairs created
was timed without wires (EST-0027) and the buffers looked free. The stage
now makes the placement estimate once its clock edits are done and reads
the SPEF over it: the routed nets keep their extracted wires and the new
ones get the estimate. On r18's wires, repair_design then left setup at
+0.8 ps instead of losing it (test session). Making the estimate before the
clock edits' pin moves stopped the estimator (EST-0104), so it follows
them.

r19b: routed clean, one constant output over the transition limit
=================================================================

The ECO stage of commit c2ee99a (the estimate under the SPEF and the
clean-up routes) repaired::

   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0038] Inserted 32 buffers in 27 nets.
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   eco: 89188 instances, 150 nets to route again

The setup repair ended 3.3 ps short of its 5 ps margin on the estimate,
which counts a resized cell's nets at the placement estimate (pessimistic
here: the estimate gives -29.3 ps where the extracted wires give -4.0 ps).
The route needed no retry and no clean-up (1,120, 31, 14 and 0 markers in
four passes; the stage took 1,450 s). The final stage, which reads the
SPEF of the final database at SS and FF as the sign-off does, gave:

================================ ========== ==========
Figure, final stage              r18        r19b
================================ ========== ==========
Setup WNS at SS                  -4.0 ps    +2.7 ps
Hold WNS at SS                   -10.8 ps   +8.0 ps
Hold WNS at FF                   -1.6 ps    +4.3 ps
Port skew at SS / FF             57.5 / 43  41.3 / 43.3 ps
Pins over 320 ps at SS           13         1
Router violations                0          0
================================ ========== ==========

The pin left over is _059427_/Y at 325.3 ps, the BUFx2 that drives the
constant output axi_arcache[0]: placement put the five constant outputs'
buffers beside their shared tie cell at the east edge, 256 um from their
ports on the west edge, and repair_design leaves nets with a constant driver
alone, at r18 and here alike. The ECO stage now moves each such buffer that
stands over 200 um from its port beside the port, with a tie cell of its
own (scripts/constant_outputs.tcl; five buffers, and the shared tie cell,
left without loads, is removed).

r19: the ECO result of record
=============================

The ECO stage of commit 38a9f9d, by ``make eco`` in r18's build folder,
took 1,280 s::

   clock eco: g_lane[1].u_lane.s5_weight[0][0]_reg on middle-level net clknet_2_1__leaf__028696_ at 83.2 ps, moved to leaf net clknet_leaf_14__028696_, 7.7 um away
   clock eco: u_fmem.write_data_q[2][120]_reg late (ss +57.5, ff +40.2), clkbal_p2_712797 at 100.0 ps of slew from BUFx2_ASAP7_75t_R to BUFx4f_ASAP7_75t_R
   port skew: g_lane[0].u_lane.s5_feature[2][2]_reg late (ss +13.6, ff +36.9), leaf buffer clkbuf_leaf_22__013227_ from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL
   constant output: 5 buffers moved beside their ports
   constant output: _059406_ has no load left and is removed
   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0038] Inserted 32 buffers in 27 nets.
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   eco: 89192 instances, 160 nets to route again
   eco: non-default rule taken off 405 clock nets before the route
   [INFO DRT-0199]   Number of violations = 1137.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.

No DRT-1231 stop and no clean-up route was needed. The final stage (106 s)
gave 83,021 cells (4.7% SLVT), 11,324.6 um2 of cells, utilization 59.8%,
and on the final SPEF at SS and FF:

================================ ========== ========== ==========
Figure, final stage              r18        r19b       r19
================================ ========== ========== ==========
Setup WNS at SS                  -4.0 ps    +2.7 ps    +4.8 ps
Hold WNS at SS                   -10.8 ps   +8.0 ps    +8.0 ps
Hold WNS at FF                   -1.6 ps    +4.3 ps    +4.2 ps
Port skew at SS                  57.5 ps    41.3 ps    41.2 ps
Port skew at FF                  43 ps      43.3 ps    42.9 ps
Pins over 320 ps at SS           13         1          0
Router violations                0          0          0
================================ ========== ========== ==========

``make views`` rebuilt the views from this database and the LEF and the four
Liberty files under views/ were replaced by them. ``make views-compare``
passed (every port figure within 5.0 ps at SS and FF; the largest
difference -3.54 ps at axi_araddr[30], output delay at 20 fF, SS).

Sign-off
========

With the three rows of signoff/pending removed (a first run had shown that
nothing failed under the slack and electrical rows, and was stopped),
``signoff run signoff/acrux_das.toml --record -j 6`` on this database and
the rebuilt views took 28 minutes and ended::

   SIGNOFF PASS acrux_das: 29 passed; not applicable: frozen, antenna, levels, faults, record

================================ ========================= =========================
Check, figure                    r18                       r19
================================ ========================= =========================
slack, setup at SS               -4.0 ps, 2 endpoints      +4.8 ps
slack, hold at SS / TT / FF      -10.8 / \- / -1.6 ps      +8.0 / +9.2 / +4.8 ps
clocks, port skew SS / TT / FF   57.5 / 46.1 / \- ps       41.2 / 36.4 / 43.0 ps
clocks, clock-pin slew at TT     76.7 ps, 1 pin over       58.4 ps, none over
electrical, worst slew at SS     423 ps, 13 pins over      257 ps, none over
ir, static drop VDD / VSS        0.82 / 0.76%              0.81 / 0.76%
drc, deck markers                0                         0
routing                          clean                     clean, 594,754 um, 786,126 vias
rtl                              passes                    passes
power, workload at SS            65.2 mW                   65.2 mW
================================ ========================= =========================

The run's notes that bound these passes: the rule deck ran on 89 of the
die's 442 windows; the RTL comparison holds scan_en and test_mode at 0 and
13 of 34,981 compare points rest on 64 random runs; paths through the
SRAMs and their power are estimates, since their views are typical only.

Own checks: four-state reset PASS (2,809 clk and 260 pclk edges; on the
RTL only, as the check did not then run on a netlist), and on the same
database scan shift PASS (16 chains, 200 bits each, 930 shift cycles),
make power-report on the final stage's SPEF (43.467 mW full load, 5.538 mW
idle, idle standard-cell power 14.60%), make views-compare PASS.

Not done: the whole flow from a clean checkout with this commit's flow;
r19 starts from r18's routed database, whose stage stamps equal the
committed flow's. A clean clone of 38a9f9d was started with ``make final``
after the sign-off of r19. Its 1_synth.v, 2_floorplan, 2_pdn, 2_scan, 3_gpl and
3_stitch databases have the same md5 sums as r18's; its 3_place database
does not, and the only difference in the two placement logs is::

   < [INFO DPL-0020] Mirrored 22581 instances        (r18)
   > [INFO DPL-0020] Mirrored 22580 instances        (clean clone)
   < [INFO DPL-0022] HPWL after           468642.7 u
   > [INFO DPL-0022] HPWL after           468642.6 u

so the mirroring step of the place stage does not repeat exactly, and the
later stages of a clean rebuild diverge from r18's. That rebuild was not
finished.
