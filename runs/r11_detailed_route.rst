.. =============================================================================
.. r11_detailed_route.rst    Detailed route of the repaired global route
.. =============================================================================

############################################
r11: Detailed Route of the Repaired Global Route
############################################

Detailed routing ran on the global route of r10 (flow of commit 6197dde),
eight threads, M2 to M7 for signals and M4 to M7 for the clock. It took
4,382 s (1 h 12 min of routing, peak memory 27.7 GB) and ended clean. The
router's lines, one per iteration::

   Start 0th optimization iteration.    Number of violations = 17076.   elapsed 00:22:32
   Start 1st optimization iteration.    Number of violations = 1906.    elapsed 00:29:25
   Start 2nd optimization iteration.    Number of violations = 926.     elapsed 00:14:05
   Start 3rd optimization iteration.    Number of violations = 3.       elapsed 00:05:55
   Start 4th guides tiles iteration.    Number of violations = 0.       elapsed 00:00:08
   Total wire length = 580325 um.
   Total number of vias = 762353.

After the first pass the violations were again mostly on M2 (4,503
end-of-line keep-out, 3,255 recheck, 1,140 shorts), as in r08, but 17,076 in
place of 21,409, and the later passes cleared them. Against r08 the tree
needs 447 hold buffers in place of 2,869, and global routing left M2 and M3
half and 40% of their tracks. Wire by layer: M2 125,469 um, M3 147,823,
M4 153,325, M5 47,413, M6 102,324, M7 3,968; M1 carries none.

Filler cells then took 448,971 gaps, and every supply pin was connected
(global_connect).

Timed on the routed wires, extracted with the platform's rules in a session
of its own (flow/extract.tcl), before the ECO stage::

   setup_wns_ss_ps             -15.8
   setup_tns_ss_ps             -73.1
   hold_wns_ss_ps                0.6
   hold_wns_ff_ps              -21.2
   clk    ss   port skew           896     -50.0 ps worst offset, limit 46.9 ps, 3 outside
   clk    ff   port skew           896      52.5 ps worst offset, limit 46.9 ps, 1 outside

Setup came out 3 ps better than on the global-route estimates of r10, and
hold at FF 25 ps worse. These are repaired by the ECO stage (flow/eco.tcl).
