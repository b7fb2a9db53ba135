.. =============================================================================
.. r19c_clean_rebuild.rst    The flow of r19 rebuilt from a clean clone
.. =============================================================================

##################################################
r19c: The Flow of r19 Rebuilt from a Clean Clone
##################################################

r19 took r18's routed database through the ECO, final and view stages. r19c
builds every stage from a clean clone instead: the repository was cloned
into a new folder outside the working copy, with an empty build folder, and
the stages were built there by make (``make final``, resumed as ``make
signoff``, and after the planned stop below as ``make final views``), then
the commands of the ``make signoff`` recipe were run in the same folder. The clone was made at commit 38a9f9d and
moved to commit d255966 before the ECO stage; the two commits have the same
flow, constraints and sign-off configuration and differ only in
documentation, the committed views (r19's) and the open-item list (empty in
d255966). The build was stopped once by the end of a session during the
detailed route and was resumed by make from its global-route database,
which the stage stamps held as built; a second stop, made on purpose
between the detailed route and the ECO stage to keep two detailed routes
from running at once, was resumed the same way.

Stage times at four threads (eight for the detailed route and the ECO),
from the clone's run_times.txt::

   1_synth 93 s       2_pdn 56 s      3_gpl 43 s      3_place 519 s
   4_cts 877 s        5_1_grt 1640 s  5_route 4777 s  5_extract 25 s
   5_eco 1694 s       6_final 117 s   6_gds 13 s      6_scan 5 s

What repeated and what did not
==============================

Compared with r18 and r19 byte for byte (cmp): the synthesised netlist and
the floorplan, grid, scan, global-placement and stitched databases are equal.
The placed database is not: the place stage's optimize_mirroring mirrored
22,580 cells against r18's 22,581, and the tree stage, which ends with the
same step, mirrored 29,618. Every later database differs from r18's and
r19's for that reason. The final netlist (6_final.v) is equal to r19's, so
the ECO made the same repairs, and the ECO stage's log equals r19's line for
line once times and memory are taken out (the same two clock corrections,
32 slew buffers, 28 hold buffers and a rerouted set of 160 nets).

The sign-off run
================

``make signoff`` builds the views and then runs ``signoff run`` and the
project's own checks. Here those commands were run by hand after ``make
final views``, with ``-j 4`` added to ``signoff run`` because another
detailed route ran beside it. Its verdict, from the run's own output::

   SIGNOFF PASS acrux_das: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check was not applicable because the clone's folder had no locked
limits beside it; ``signoff run signoff/acrux_das.toml --only lock`` in the
same clone, once they were there, gave ``PASS lock 2 of 2 items passed``.
The rebuilt check passed on all five committed views, which are equal byte
for byte to the ones the clone built. The record check passed on all 22
figures of runs/signoff.csv. The figures that the run gives equal r19's to
the printed digit:

====================================== ============= =============
Figure                                 r19           r19c
====================================== ============= =============
Setup slack at SS, func                +4.794 ps     +4.794 ps
Hold slack at SS                       +8.0 ps       +8.0 ps
Hold slack at TT                       +9.2 ps       +9.2 ps
Hold slack at FF                       +4.8 ps       +4.8 ps
Port skew, worst offset                42.95 ps      42.95 ps
Clock-pin slew at TT                   58.35 ps      58.35 ps
Wire length                            594,754 um    594,754 um
Vias                                   786,126       786,126
Cell area                              11,324.6 um2  11,324.6 um2
Power over the workload run            65.199 mW     65.199 mW
Static drop                            0.81%         0.81%
Rule deck                              0 markers     0 markers
====================================== ============= =============

The project's own checks in the same clone, as the recipe runs them (the
four-state check, XPROP, ran on the RTL only)::

   XPROP PASS: 2809 clk and 260 pclk edges checked, no unknown control output
   SCAN PASS: 16 chains, 200 bits each, 930 shift cycles
   POWER busy 29.9906 mW, idle 4.3779 mW, ratio 14.60% (limit 15%)
   IDLE POWER PASS

and the recipe ended with status 0.

make signoff at a later commit
==============================

The same folder was then moved to commit dd2dde0, whose flow, constraints
and sign-off configuration equal d255966's (it adds make repeat-check and
documents), with the locked limits now beside it, and plain ``make signoff``
was run. No stage ran again, since every stage stamp was equal; the recipe
ran the sign-off and the project's checks (XPROP on the RTL only)::

   SIGNOFF PASS acrux_das: 30 passed; not applicable: frozen, antenna, levels, faults
   XPROP PASS: 2809 clk and 260 pclk edges checked, no unknown control output
   SCAN PASS: 16 chains, 200 bits each, 930 shift cycles
   POWER busy 29.9906 mW, idle 4.3779 mW, ratio 14.60% (limit 15%)
   IDLE POWER PASS

and make ended with status 0.

Conclusion
==========

A clean clone of the flow of r19 built every stage and passed the whole
sign-off with the committed views and record unchanged. The databases do not
repeat byte for byte, because two flow steps (optimize_mirroring in the
place and the tree stages) do not repeat on the same input; the cells they
flipped otherwise did not move any figure that the sign-off gives. The
cause and the change that removes it are in doc/design_review.rst, I13.
