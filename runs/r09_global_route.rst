.. =============================================================================
.. r09_global_route.rst    Global route of the balanced tree
.. =============================================================================

######################################
r09: Global Route of the Balanced Tree
######################################

The tree stage of r07 ran in build/flow (flow of commit ea3ae47, 1,478 s) and
reproduced the clock report and slack of r07 line for line. Global routing then
ran with the adjustment raised on the pin layers (0.50 on M2, 0.40 on M3, 0.25
above) in place of 0.25 on every layer, 266 s at four threads. The tool
reported::

   M2              498443        230809           46.31%             0 /  0 /  0
   M3              766614        242961           31.69%             0 /  0 /  0
   Total          4324758        998190           23.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 704029 um

The figures against the global route of r04 are given below. Slack is timed on
the global-route estimates, before extraction.

========================== ============== ==============
Figure                     r04            r09
========================== ============== ==============
Overflow                   0              0
Wire length                793,987 um     704,029 um
Setup WNS at SS            -365.4 ps      -85.6 ps
Setup TNS at SS            -99.8 ns       -18.1 ns
Hold WNS at SS             -165.3 ps      -25.0 ps
Hold WNS at FF             -124.1 ps      -48.9 ps
Antenna nets               0              0
========================== ============== ==============

The congestion map is runs/congestion_r09.png. Setup on the estimates is
-85.6 ps, so timing is not yet near enough for detailed routing by the
project's rule; the paths of this stage are the next thing to read. Hold on the
estimates fails by 25 ps at SS and 49 ps at FF, where the tree stage met it,
because the global-route wires differ from the placement estimate that hold
repair used. Detailed routing was not started on this database.
