.. =============================================================================
.. r10_grt_repair.rst    Repair on global-route parasitics
.. =============================================================================

###########################################
r10: Repair on Global-Route Parasitics
###########################################

The flow was rebuilt from synthesis in an empty build folder (four threads).
Synthesis, placement and the tree stage reproduced r03 and r07: placed WNS
-12.17 ps, and after the tree -21.2 ps setup, +9.0 ps (SS) and +0.1 ps (FF)
hold, with the same clock report. Stage times on this machine: synthesis 88 s,
placement 92 s, tree 651 s.

Global routing gave the same resources and wire as r09 (overflow 0,
704,102 um). Timed on its estimates, before any repair::

   setup_wns_ss_ps             -86.4
   setup_tns_ss_ps          -18684.1
   hold_wns_ss_ps              -29.4
   hold_wns_ff_ps              -43.3

On these estimates the registers' clock arrivals spread by 162.9 ps at SS
(125.1 ps at the tree stage on placement estimates), so both setup and hold
moved. The stage now repairs slew, setup and hold on the global-route
parasitics, then legalizes and routes the touched nets again incrementally
(flow/global_route.tcl). The tool's lines::

   [INFO RSZ-0034] Found 94 slew violations.
   [INFO RSZ-0038] Inserted 164 buffers in 94 nets.
   [INFO RSZ-0094] Found 972 endpoints with setup violations.
       final |      11 |     607 |      192 |      1 |    61 |    +0.1% |    0.051 |    -9749.3 |        0.0 |      0 | ...
   [INFO RSZ-0051] Resized 607 instances: 123 up, 0 up match, 0 down, 484 VT
   [INFO RSZ-0046] Found 89 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 35 hold buffers.

After legalization and the incremental route of the touched nets:

========================== ============== ==============
Figure                     before repair  after repair
========================== ============== ==============
Setup WNS at SS            -86.4 ps       -18.8 ps
Setup TNS at SS            -18.7 ns       -0.08 ns
Hold WNS at SS             -29.4 ps       +5.4 ps
Hold WNS at FF             -43.3 ps       +3.9 ps
Overflow                   0              0
Max-slew violations        94 nets        31 pins
Stage time                 \-             712 s
========================== ============== ==============

The worst path runs from a lane's s7 shift register through the s8 adder,
launched by a leaf whose buffer sits at the end of a long branch net (83 ps in
that buffer and its input wire). Port-register skew on these estimates is
58.5 ps at SS (3 outside) and 52.5 ps at FF (1 outside). An attempt to move
the port registers here, on global-route estimates, showed 27 outside at FF
where placement estimates had 3, so that correction waits for extracted
wires (flow/eco.tcl, after detailed routing). The 31 slew violations, up to
46 ps over 320 ps on data pins, are repaired there too. Setup at -18.8 ps on
estimates is within 2% of the period, so detailed routing was started.
