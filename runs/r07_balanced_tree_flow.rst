.. =============================================================================
.. r07_balanced_tree_flow.rst    Balanced tree as the flow's stage
.. =============================================================================

####################################
r07: Balanced Clock Tree in the Flow
####################################

The tree of r06 (hand-built trunk, larger gates at their registers, trees only
below the gates, aligned gated branches, hold repair with the HB*xp67 cells)
became the flow's tree stage, flow/cts.tcl with scripts/clock_balance.tcl. The
stage ran from synthesis in a separate build folder, four threads, 1,783 s for
the tree stage. Up to the alignment the database equals run b4 of r06, and the
clock reports are the same line for line::

   clk    ss   registers         10962     398.5     460.7     523.6     125.1
   clk    ss   port skew           896     -49.8 ps worst offset, limit 46.9 ps, 5 outside
   clk    ff   registers         10962     245.4     275.3     325.2      79.8
   clk    ff   port skew           896      49.8 ps worst offset, limit 46.9 ps, 3 outside

The figures of the stage against r04 are given below.

========================== ============== ==============
Figure                     r04            r07
========================== ============== ==============
Setup WNS at SS            -145.9 ps      -21.2 ps
Setup TNS at SS            -23.1 ns       -0.25 ns
Setup WNS at FF            +125.0 ps      +204.7 ps
Hold WNS at SS             -161.4 ps      +9.0 ps
Hold WNS at FF             -119.8 ps      +0.1 ps
Hold buffers               2,869          412
Register skew at SS        287.9 ps       125.1 ps
Port skew at SS            144.1 ps       49.8 ps
========================== ============== ==============

Setup repair resized 22 more cells than in c1 of r06, with the same worst slack,
probably because the flow repairs in the session that built the tree while c1
read a saved database. This was not confirmed. Open after this stage: port skew
at five registers just over 46.9 ps, setup at -21.2 ps with a clock-gate enable
as the worst endpoint before repair, 32 max-slew violations on signal pins, and
1,001 CTS-0179 warnings. Routing of this tree was not run in this stage.
