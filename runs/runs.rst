.. =============================================================================
.. runs.rst    Table of implementation runs
.. =============================================================================

#############################
Acrux-DAS Implementation Runs
#############################

Each run that decided something is listed below, newest last. Slack is at the
SS corner with 938 ps, 28 ps setup uncertainty and 5% derates, before the clock
tree (ideal clocks) unless the stage says otherwise. Area is the standard-cell
area without tap cells. A dash marks a figure that the stage does not give.

==== ========= ============== ======== ========= ======== ========= ========= ================
Run  Commit    Stage reached  WNS ps   TNS ns    Hold ps  Overflow  DRC       Cell area um2
==== ========= ============== ======== ========= ======== ========= ========= ================
r01  28c5673   synthesis      \-       \-        \-       \-        \-        \-
r02  e4a8240   placement      -352.9   -405.9    +30.2    \-        \-        9,151
r03  3d9b887   placement      -12.2    -0.78     +22.9    \-        \-        9,619
r04  2afb48b   global route   -365.4   -99.8     -165.3   0         \-        \-
r05  8cf4e83   clock tree     \-       \-        \-       \-        \-        \-
r06  f2d5183   clock tree     -21.2    -0.24     +9.0     \-        \-        \-
r07  ba7246a   clock tree     -21.2    -0.25     +0.1     \-        \-        \-
r08  2afb48b   detailed route \-       \-        \-       0         21,409    \-
r09  ea3ae47   global route   -85.6    -18.1     -48.9    0         \-        \-
r10  6197dde   global route   -18.8    -0.08     +3.9     0         \-        \-
r11  6197dde   detailed route -15.8    -0.07     -21.2    0         0         \-
r12  11be671   ECO, stopped   \-       \-        \-       0         1,064     \-
r13  74c43b5   sign-off       -15.8    -0.07     -19.7    0         0 / 158   11,074
r14  74c43b5   global route   -55.1    -0.21     +9.7     0         \-        \-
r15  212b87c   global route   +0.1     0.0       +9.3     0         \-        \-
r15  212b87c   sign-off       -19.1    -0.17     -5.0     0         0 / 0     11,230
r16  84cfb5e   ECO, stopped   +3.0     \-        +3.2     0         \-        \-
r17  c79d8e8   views          \-       \-        \-       \-        \-        \-
r18  c98810d   global route   -26.6    -0.25     +7.0     0         \-        \-
r18  c98810d   sign-off       -4.0     -0.01     -10.8    0         0 / 0     11,316
r19a 20e89c8   ECO, extracted -47.4    -0.29     +1.3     0         15        \-
r19b c2ee99a   final stage    +2.7     0.0       +4.3     0         0         11,324
r19  38a9f9d   final stage    +4.8     0.0       +4.2     0         0         11,325
r19  38a9f9d   sign-off       +4.8     0.0       +4.8     0         0 / 0     11,325
r19c d255966   sign-off       +4.8     0.0       +4.8     0         0 / 0     11,325
r20  0e75a4c   global route   -52.3    -1.28     +0.1     0         \-        \-
r20  0e75a4c   ECO, stopped   -15.4    -0.15     -15.8    0         0         \-
r21  d293739   clock tree     -57.2    -3.43     -21.1    \-        \-        \-
r21  d293739   global route   -20.9    -0.16     +3.0     0         \-        \-
r22  8f20ec7   clock tree     -30.3    -0.32     -20.8    \-        \-        \-
r22  8f20ec7   global route   +9.3     0.0       +4.2     0         \-        \-
r22  eccdef1   final stage    +8.5     0.0       +6.6     0         0         10,852
r22L 682818c   sign-off       +6.1     0.0       +11.9    0         0 / 0     10,852
r23  9ea7017   global route   +10.1    0.0       +6.8     0         \-        \-
r23  9ea7017   final stage    +6.1     0.0       +9.4     0         0         10,868
r23  af9d0e0   sign-off       +3.5     0.0       +9.4     0         0 / 0     10,868
==== ========= ============== ======== ========= ======== ========= ========= ================

The records are r01_lanes.rst (cell count and the choice of LANES),
r02_first_placement.rst (the first placement at LANES = 2), r03_retiming.rst
(setup repair and the retimed RTL), r04_clock_tree.rst (the first clock tree
and global route) r05_idle_power.rst (idle power, 12.1% after the tree) and
r06_clock_tree_study.rst (a balanced tree with a hand-built trunk) and
r07_balanced_tree_flow.rst (that tree as the flow's stage) and
r08_first_route.rst (the first detailed route, stopped after its first pass)
and r09_global_route.rst (global route of the balanced tree) and
r10_grt_repair.rst (repair on global-route parasitics) and
r11_detailed_route.rst (the first clean detailed route; slack on its
extracted wires, before the ECO) and r12_first_eco.rst (the first ECO,
stopped by the router) and r13_signoff_r11.rst (the whole sign-off run on
the route of r11) and r14_tree_ports_grt_margin.rst (port registers at the
tree stage and a 15 ps hold margin at global route) and
r15_grid_and_closure.rst (power grid with M7 straps, closure at global
route) and r16_eco_r15.rst (the ECO stage on r15's routed database, stopped
by DRT-1231; its slack is after repair, before routing) and r17_views.rst
(the hand-off views of r15 and their comparison with the block) and
r18_closure.rst (the open classes of r15 at their causes; sign-off on the
routed database before the ECO) and r19_eco_closure.rst (the ECO stage
completed on r18's routed database: why its route never ended, two failed
ECO results and the final one with its sign-off) and
r19c_clean_rebuild.rst (the flow of r19 built from a clean clone and signed
off again) and r20_repeatable_flow.rst (the place and tree stages without
their mirroring step: repeated byte for byte, but the ECO stopped; not
taken) and r21_power_breakdown.rst (release 1.1's flow rebuilt to global
route, and its power split by part) and r22_split_gate_tree.rst (the tree
with split gates and shared alignment, and the flow without mirroring) and
r23_enable_stop.rst (the scheduler's stop on ENABLE cleared, laid out by a
new run of the whole flow from a clean clone).
The r19 rows start from r18's routed database; r19c is the same flow
built from a clean clone; r20's second row gives the routed database before
the ECO, which stopped. r19a and r19b are ECO
results that were read and not taken, and r19's final-stage figures are
those of the final stage, which reads the SPEF at SS and FF as the
sign-off does.
For r13 the DRC column gives the router's violations and then the rule
deck's markers.
The hold column gives the worst of SS and FF where both were timed.

runs/signoff.csv holds the main figures of the sign-off run of r23 (r19's
are in tag v1.1, r22L's in commit 418f03e). It is written by ``signoff run signoff/acrux_das.toml
--record`` and is not edited by hand; the sign-off's record check compares
each later run with it.
