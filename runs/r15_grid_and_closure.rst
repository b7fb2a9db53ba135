.. =============================================================================
.. r15_grid_and_closure.rst    Power grid with M7 straps; closure at global route
.. =============================================================================

##########################################################
r15: Power Grid with M7 Straps, Closure at Global Route
##########################################################

A new build folder from synthesis, flow of commit 212b87c: the power grid
has M7 straps (0.544 um, 10.8 um pitch) that feed the M6 straps, M8 lands on
M7 at 10.8 um, and the SRAM grid's M5 straps run at 2.7 um; the port registers
are moved at the tree stage; global routing repairs slew with a 20% margin,
setup, hold with a 15 ps margin, and then setup again after the hold buffers
are legalized. The shift mode holds both resets released and the sign-off
configuration budgets the scan ports in func.

Synthesis and placement gave the same netlist and placement as before the
grid change (placed WNS -12.2 ps); the floorplan check and the early sign-off
of the placed database pass. The tree stage took 770 s and global routing
1,333 s. The global route's repairs::

   [INFO RSZ-0034] Found 343 slew violations.
   [INFO RSZ-0038] Inserted 441 buffers in 228 nets.
   [INFO RSZ-0094] Found 817 endpoints with setup violations.
   [INFO RSZ-0051] Resized 523 instances: 108 up, 0 up match, 0 down, 415 VT
   [INFO RSZ-0046] Found 1391 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 261 hold buffers.
   [INFO RSZ-0094] Found 22 endpoints with setup violations.
   [INFO RSZ-0051] Resized 15 instances: 3 up, 0 up match, 0 down, 12 VT

========================== ============== ============== ==============
Figure (global-route est.) r10            r14            r15
========================== ============== ============== ==============
Setup WNS at SS            -18.8 ps       -55.1 ps       +0.1 ps
Setup TNS at SS            -0.08 ns       -0.21 ns       0.0
Hold WNS at SS             +5.4 ps        +12.1 ps       +16.2 ps
Hold WNS at FF             +3.9 ps        +9.7 ps        +9.3 ps
Port skew, outside         3 SS, 1 FF     0 SS, 2 FF     0 SS, 0 FF
Max-slew violations        31             0              0
Overflow                   0              0              0
========================== ============== ============== ==============

Port skew on these estimates is 34.1 ps at SS and 38.6 ps at FF. With timing
met on the estimates and no overflow, detailed routing was started.

Detailed routing (eight threads, 5,357 s) ended clean::

   Number of violations = 16972.   (first pass)
   Number of violations = 1913.
   Number of violations = 945.
   Number of violations = 2.
   Number of violations = 0.
   Total wire length = 584217 um.
   Total number of vias = 773359.

The final stage took the routed database directly (FLOW_FINAL_SOURCE=5_route),
since the ECO's detailed route had cost an hour in r12. On the routed wires,
extracted with the platform's rules, setup is -19.1 ps at SS and hold -4.4 ps
(SS) and -6.4 ps (FF); port skew is 38.5 ps at SS and 36.8 ps at FF, inside
46.9 ps. The routed picture is runs/route.png.

The whole sign-off ran on this database and GDS with --record, which wrote
runs/signoff.csv::

   SIGNOFF FAIL acrux_das (not signed off): 20 passed; failed: ir, drc, sdc,
   record; open: rtl, slack, clocks, electrical

where ir, drc, sdc and record failed only on open-item rows under which
nothing failed any more. The grid change cleared the drop and the deck:

========================== ============== ==============
Figure                     r13            r15
========================== ============== ==============
Setup WNS at SS            -15.8 ps       -19.1 ps
Hold WNS (worst corner)    -19.7 ps FF    -5.0 ps FF
Port skew, worst           52.9 ps        38.5 ps
Clock-pin slew at TT       76.6 ps, 28    80.5 ps, 8
Data pins over 320 ps, SS  97             60
Static IR drop             5.25%          0.83%
Rule-deck markers          158            0
Router violations          0              0
Cell area                  11,074 um2     11,230 um2
Utilization                59.1%          59.5%
Power at SS, workload      64.8 mW        64.9 mW
========================== ============== ==============

The worst setup paths run from a lane's s6_finite register to its s7_mask
registers through an INVx1 that drives 30 fF of routed wire with a 323 ps
transition: the global-route estimate had this net shorter, and the path met
timing there. The hold misses are 5 ps or less at four endpoints. The slew
misses are on scan-enable pins in the weight unit (the scan enable is left
untimed in the flow, and its tree was not buffered for transition) and on
data nets like the one above. The clock-pin slew misses are behind the
BUFx4 branch-alignment buffers of free-clock register groups. These need a
repair on the extracted wires, which is the ECO stage's job; it was not run
on this database in this session.

The project's own scripts on this database (the four-state check, XPROP,
ran on the RTL only)::

   XPROP PASS: 2809 clk and 260 pclk edges checked, no unknown control output
   SCAN PASS: 16 chains, 200 bits each, 931 shift cycles
   POWER busy 29.5708 mW, idle 4.2064 mW, ratio 14.22% (limit 15%)
   IDLE POWER PASS

The idle-power run used the final stage's own extraction (6_final.spef), with
the same rules as the sign-off's. SLVT cells are 4.5% of the logic cells.

With signoff/pending reduced to the four checks that still fail, the whole
sign-off ran again on the same database and GDS::

   SIGNOFF OPEN acrux_das (not signed off): 25 passed; open: rtl, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock and the recorded figures (record, 22 of 22) passing.
