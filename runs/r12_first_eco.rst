.. =============================================================================
.. r12_first_eco.rst    First ECO on the routed database, stopped by the router
.. =============================================================================

####################################################
r12: First ECO on the Routed Database, Stopped
####################################################

The ECO stage (flow/eco.tcl of commit 11be671) read the clean route of r11
and its extraction, and timed it: setup -15.8 ps at SS, hold -21.2 ps at FF,
port skew 3 registers outside at SS and 1 at FF, 39 nets over the slew limit.
It then made these changes::

   port skew: 6 changes
   [INFO RSZ-0034] Found 39 slew violations.
   [INFO RSZ-0038] Inserted 52 buffers in 39 nets.
   [INFO RSZ-0051] Resized 8 instances: 2 up, 0 up match, 0 down, 6 VT
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 31 hold buffers.
   eco: 86921 instances, 201 nets to route again

The port-skew changes were two registers moved to a nearby leaf net of their
branch and four leaf buffers given their SLVT flavour. Setup repair reached
+0.8 ps on the extracted wires; hold repair stopped 5.1 ps short of its 3 ps
margin on an AXI input path into the prefetcher's skid buffer.

The detailed route of the 201 nets then took as long as a full route: the
new cells, legalized among routed wires, gave 1,967 violations after the
first pass and 1,064 after the second, and in the third pass the router
stopped::

   [ERROR DRT-1231] Pin u_out.partial\[1\]\[23\]_reg/SI does not have access point

on a net that the ECO had not touched. The stage wrote no database. 59 minutes
of routing were lost.

Changes that follow from it: the port registers are moved at the tree
stage, ahead of timing repair, where the moves cost no detailed route (the
tree stage's placement estimates named the same registers as the extracted
wires); hold is repaired at global route with a 15 ps margin, since the worst
FF hold path lost 25 ps from the global-route estimate to the extracted wires
(r11); the ECO stage passes a database with nothing to fix unchanged, and on
DRT-1231 it removes the wires of that pin's net and routes again. Moving the
registers at global route instead was tried first (commit 9b85fd6) and
stopped the setup repair there with EST-0104, an inconsistent parasitics
state after the pin moves under incremental global routing. The whole
sign-off run of this session was made on the route of r11 without the ECO
(r13).
