.. =============================================================================
.. r18_closure.rst    Closure of the open classes of r15
.. =============================================================================

###########################################
r18: Closure of the Open Classes of r15
###########################################

A new build folder from synthesis with the flow of commit 06423a8, run by
one ``make final``. The changes against r15, each from a cause found in the
routed design of r15:

- Synthesis maps register arrays to flip-flops right after elaboration, so
  that their flip-flops keep the RTL's word and bit names (the rtl check
  failed on 956 registers).
- The floorplan takes the core of the RTL freeze (250.452 x 156.600 um)
  as a setting.
- The place stage builds a placed tree for scan_en (523 buffers in four
  levels for 11,245 pins) and fails on any SE pin over 320 ps.
- The tree stage moves each sink-driving clock buffer that lies over 20 um
  from its sinks onto the sink nearest their centroid.
- Global route repairs slew with a 35% margin and setup with 10 ps in hand.
- Extraction sets the cuts' resistance, the ECO stage reads the SPEF for
  each corner and is the final stage's default source, and it recovers
  from DRT-1231 by the pins that the router's log names.

Synthesis, placement and tree
=============================

The new synthesis gives 68,570 placed cells with scan and the enable tree
(r15: 66,318 synthesized). signoff --only rtl on the synthesized netlist
passed before the run (7 of 7 items; 13 of 34,981 points rest on random
cycles). Placed WNS is -20.3 ps (r15: -12.2 ps), on the lane's s5_feature
to s6_gap paths, whose array is now mapped before optimization.

The enable tree::

   enable tree scan_en: 523 buffers in 4 levels for 11245 pins
   enable tree scan_en: worst transition 131.5 ps at u_prefetch.u_stage.slot_data_q\[0\]\[13\]_reg/SE

The tree stage moved 30 leaf buffers, 20 of them those of u_fmem's write
registers, by 21 to 82 um::

   clock relocate: clkbuf_4_6__f__033708_ moved 76.9 um to u_fmem.write_data_q\[2\]\[80\]_reg
   clock relocate: 30 moves of buffers over 20.0 um from their loads

The moved buffers' input nets are now long, so their registers are clocked
later than the rest of their branch. After the port-register step two port
registers stay outside the window: u_fmem.write_data_q[2][120] (+57.5 ps at
SS) and [2][76] (+47.3 ps), both behind leaf buffers that the step had
already given the SLVT flavour.

Global route
============

Global routing took 1,722 s with no overflow. Its first setup repair, with
the 10 ps margin, ended short of it::

   [INFO RSZ-0034] Found 649 slew violations.
   [INFO RSZ-0038] Inserted 712 buffers in 351 nets.
   [INFO RSZ-0094] Found 741 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1239 instances: 200 up, 0 up match, 0 down, 1039 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

The stage ended at -26.6 ps at SS (TNS -0.25 ns), hold +10.3 ps (SS) and
+7.0 ps (FF). The worst paths start at one register,
g_lane[0].u_lane.s5_feature[3][7], clocked at 572 ps against a capture at
440 ps: its leaf buffer lies 137 um from its parent, and the tree builder's
own wire repair (-repair_clock_nets) put a BUFx16f in that net. A global
route repeated with every clock net set dont_touch gave the same repairs
to the buffer (649 slew violations, 712 buffers, 1,239 resized), so the
repair of global routing was not the source, and that change was dropped.
Detailed routing was started with these figures.

Detailed route and ECO
======================

Detailed routing (eight threads, 4,776 s) ended clean, with 596,978 um of
wire and 785,676 vias. On the extracted wires, before the ECO:

================================ ========== ==========
Figure, extracted wires          r15        r18
================================ ========== ==========
Setup WNS at SS                  -19.1 ps   -4.0 ps
Setup TNS at SS                  -0.17 ns   -0.006 ns
Hold WNS at SS                   -4.4 ps    -10.8 ps
Hold WNS at FF                   -6.4 ps    -1.6 ps
Port skew at SS, outside         38.5, 0    57.5, 2
================================ ========== ==========

The routed wires came out better than the global-route estimate (-26.6 ps
to -4.0 ps), where r15 had gone the other way (+0.1 ps to -19.1 ps).

The ECO stage repaired on those wires::

   port skew: 1 changes
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 6 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   eco: 89146 instances, 44 nets to route again

Its detailed route ran over the whole die again (1,211 violations after
the first pass, 1,019 after the second) and stopped in the third on a pin
of an untouched register, which the stage now recovers from::

   [ERROR DRT-1231] Pin u_prefetch.origin_y\[97\]_reg/D does not have access point
   eco: u_prefetch.origin_y\[97\]_reg/D had no access point, the wires of _038247_ removed
   eco: route repeated, attempt 2

Two attempts later the second stop came on another untouched pin::

   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.s7_mask\[1\]\[4\]_reg/SE does not have access point

The second attempt had restarted the whole route (2,230 violations after
its first pass), and a third would have ended past the time left for a
sign-off run, so the stage was stopped about 95 minutes after its repairs,
and the final stage took the routed database without the ECO
(FLOW_FINAL_SOURCE=5_route). A later start of make views without that
setting started the ECO stage again. It was stopped, and its log replaced
the first one, so the lines above are those read during the run.

The first sign-off run of this database stopped on the netlist: an enable
tree buffer and another tree net had both been named scan_en_tree_0_01, and
Yosys refused the final Verilog. The final stage now renames such nets (523
in r18), and the run was repeated.

Sign-off
========

``signoff run`` with -j 3 on the final database of the route (written by
the final stage of commit c98810d in a folder of its own, and again by make
in the build folder), with ``--record``, took 41 minutes and ended::

   SIGNOFF FAIL acrux_das (not signed off): 24 passed; failed: rtl; open: slack, clocks, electrical

The rtl check failed only on its open-item row (``nothing fails under the
pending row acrux_das:rtl: remove the row``), which is now removed, so with
the list as it stands the verdict is SIGNOFF OPEN; the run was not
repeated. Static drop is 0.82% (VDD) and 0.76% (VSS), the rule deck has no
marker beyond the stock ones, and the goals (die area 40,997.9 um2 against
41,000) pass. The checks of r15's open classes:

=============================== ======================== ===============================
Check                           r15                      r18
=============================== ======================== ===============================
rtl                             956 registers differ     passes (only its pending row
                                                         failed, and was removed)
electrical, SS                  60 pins, worst 376 ps    13 pins, worst 423 ps at
                                on SE pins               wire1750/A; no SE pin over
clocks, clock-pin slew at TT    80.5 ps at 8 pins        76.7 ps at 1 pin
clocks, port skew at SS         38.5 ps                  57.5 ps at 2 registers
slack, setup at SS              -19.1 ps, 15 endpoints   -4.0 ps, 2 endpoints
slack, hold at SS / FF          -4.4 / -5.0 ps           -10.8 / -1.6 ps
=============================== ======================== ===============================

The remaining clock-pin slew miss is g_lane[1].u_lane.s5_weight[0][0] on a
mid-level net of its branch, which the relocation leaves alone because that
buffer also drives other buffers. The port skew misses are the two write
registers behind relocated leaf buffers: the relocation traded the slew of
those leaves for latency, and the port-register step has no faster cell
left for them. A step that moves such a register to its leaf buffer's input
net was written and tried on the routed database's estimates, where it
brought one of the two inside and moved a third register out at FF; it
was not taken into the flow.

Own checks on the same database: scan shift PASS (16 chains, 200 bits each,
930 shift cycles), four-state reset PASS (on the RTL only; the check did not
then run on a netlist), idle power 14.58% at SS (r15:
14.22%, limit 15%), make views and make views-compare PASS (every port
figure within 5 ps at SS and FF).

Not done: a completed ECO on this database, and so the sign-off of the ECO
stage's result; a third attempt for each open class.
