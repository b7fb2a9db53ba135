.. =============================================================================
.. r16_eco_r15.rst    ECO stage on the routed database of r15
.. =============================================================================

#########################################
r16: ECO Stage on the Routed r15 Database
#########################################

The ECO stage (flow/eco.tcl of commit 84cfb5e) was run on the routed
database of r15 in a folder of its own, from the extraction to the detailed
route, at eight threads. Extraction took 24 s. On that SPEF, read for both
corners, the session reproduced the sign-off's slack of r15 exactly: setup
-19.13 ps at SS, hold -4.39 ps at SS and -4.99 ps at FF.

The repairs on the extracted wires::

   port skew: 11 changes
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 9 nets.
   [INFO RSZ-0094] Found 15 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   eco: 88314 instances, 69 nets to route again

================================ ============== ========================
Figure, extracted wires of r15   Before the ECO After repair, unrouted
================================ ============== ========================
Setup WNS at SS                  -19.1 ps       +3.0 ps
Hold WNS at SS / FF              -4.4 / -6.4 ps +3.2 ps (worst corner)
Port registers moved             \-             11
================================ ============== ========================

The detailed route of the 69 nets then ran over the whole die. Its first
pass took 25 minutes and ended with 1,264 violations, the second with
1,030. Ten minutes into the third the router stopped::

   [ERROR DRT-1231] Pin u_regs.fm_base_lo_q\[3\]\[16\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_out.write_pointer\[0\]_reg/SE does not have access point
   Error: eco.tcl, 179 detailed route after the ECO failed: DRT-1231

The stage was written to remove the wires of such a pin's net and route
again, but the error that the router raises says only DRT-1231. The pins
are named in the log, which the stage now reads (commit after 84cfb5e),
removing the wires of every named pin's net before the next attempt. The
run was not repeated, because the closure run r18 needed the memory for its
own detailed route (31 GB here). Both pins are scan-enable pins of nets
that the ECO did not touch.

Not established: whether the repaired database routes clean and holds its
slack once routed. The ECO's repair used the SPEF for unchanged nets and no
parasitics for new ones (EST-0027 at every repair command).
