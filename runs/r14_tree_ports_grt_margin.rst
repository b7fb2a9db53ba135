.. =============================================================================
.. r14_tree_ports_grt_margin.rst    Port registers at the tree, hold margin at global route
.. =============================================================================

##############################################################
r14: Port Registers at the Tree Stage, Hold Margin at Global Route
##############################################################

Flow of commit 74c43b5 in build/flow, from the tree stage: the port registers
are moved at the tree stage, and global routing repairs hold with a 15 ps
margin (5 ps in r10).

The tree stage (763 s) moved seven port registers or leaf buffers; its clock
report after repair::

   clk    ss   port skew           896      36.1 ps worst offset, limit 46.9 ps, 0 outside
   clk    ff   port skew           896      44.9 ps worst offset, limit 46.9 ps, 0 outside

with setup -21.2 ps at SS and hold +9.0 ps (SS) and +0.1 ps (FF) as in r07.
Global routing then repaired::

   [INFO RSZ-0034] Found 85 slew violations.
   [INFO RSZ-0038] Inserted 145 buffers in 85 nets.
   [INFO RSZ-0094] Found 864 endpoints with setup violations.
   [INFO RSZ-0051] Resized 734 instances: 156 up, 0 up match, 0 down, 578 VT
   [INFO RSZ-0046] Found 1458 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 350 hold buffers.

========================== ============== ==============
Figure (global-route est.) r10            r14
========================== ============== ==============
Setup WNS at SS            -18.8 ps       -55.1 ps
Setup TNS at SS            -0.08 ns       -0.21 ns
Hold WNS at SS             +5.4 ps        +12.1 ps
Hold WNS at FF             +3.9 ps        +9.7 ps
Hold buffers at this stage 35             350
Port skew, outside         3 SS, 1 FF     0 SS, 2 FF
========================== ============== ==============

The worst setup path now ends behind a hold buffer (hold11701, BUFx2) that
legalization left 24 fF of wire from its loads: 156 ps in that one cell, with
a 192 ps transition. Hold is met with margin, but setup lost 36 ps, so this
database was not routed. The next global route repairs setup once more after
the legalization of the hold buffers and hold again only where that broke it,
and repairs slew with a 20% margin.
