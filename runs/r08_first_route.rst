.. =============================================================================
.. r08_first_route.rst    First detailed route, stopped
.. =============================================================================

##################################
r08: First Detailed Route, Stopped
##################################

Detailed routing ran on the global route of r04 (the first tree, 2,869 hold
buffers), commit 2afb48b, four threads. Global routing had reported no
overflow at 23.6% of the resources::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          4812371       1133847           23.56%             0 /  0 /  0

The congestion map (runs/congestion.png) shows the load in the channels
between the macro pairs, along the top edge of the memory row and in the
north half, where the lanes and the weight unit sit. The first pass of the
detailed router took 1 h 56 min and left 21,409 violations, most of them on M2::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1109      0    213      0    141      0     11
   Metal Spacing       41    545      0   1318      0    464      0     95
   Recheck             10   3348      0   2180      0    620      0    135
   Short                0   2104     78    497     14    380     20     98
   eolKeepOut           0   5904      0    743      0    663      0     48

The first optimization iteration then took 22 minutes for its first tenth, so
the run was stopped; no routed database or GDS came from it. The global route
of 0.25 adjustment on every layer left the router too little room on M2, where
the ASAP7 cells have their pins, and the density around the lanes and the
memory row rose with the hold buffers of the first tree.

The next run routes the tree of r07, which needs 412 hold buffers in place of
2,869, with the global-route adjustment raised on M2 and M3 so that global
routing spreads the wires before the detailed router sees them, and judges the
change at global route before it starts detailed routing.
