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
