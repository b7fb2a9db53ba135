.. =============================================================================
.. r06_clock_tree_study.rst    Clock tree study on the placed database
.. =============================================================================

##################################
r06: Clock Tree Study at LANES = 2
##################################

r04 left 288 ps of register skew and 144 ps at the port registers. Five trees
were built from the placed database of r03 (build/flow/3_place.odb), four
threads each, to find the cause and a fix. A report of register latency by gated
branch showed every branch tight within itself (1 to 50 ps) but the branches far
apart. In one slow branch at SS the root gates under the pin were reached
through three levels of the clk tree (244 ps), the ICGx1 root gate alone took
136 ps, and the registers behind a second gate came at 828 ps, while registers
behind one gate on the free clock came at about 280 ps.

The runs and their figures at SS (slack before repair) are listed below.

==== ================================================= ================= ====== ============ ========================
Run  Change                                            Insertion (ps)    Skew   Port skew    Setup / hold SS / hold FF
==== ================================================= ================= ====== ============ ========================
r04  flow stage of commit 2afb48b                      500.9 to 788.9    287.9  144.1 (349)  repaired, see r04
a1   r04 with synthesis gates at their registers       540.1 to 794.1    254.1  137.2 (422)  -196.0 / -249.8 / -172.8
a2   -clk_nets on clk and every gate output            276.8 to 778.5    501.6  242.6 (861)  -271.3 / -454.0 / -278.8
b1   hand trunk, larger gates, -clk_nets, alignment    401.8 to 554.3    152.5  52.8 (3)     -153.7 / -146.8 / -90.2
b4   b1 with chains at their loads, SRAMs at their     401.8 to 524.6    122.8  50.4 (4)     -130.8 / -113.2 / -83.4
     wrapper gates
==== ================================================= ================= ====== ============ ========================

The tree of b4 has these parts. The clk pin drives one BUFx16f under the pin,
which drives the five root gates directly and a second BUFx16f whose net takes
every other clk sink. The root gates are ICGx5 and the 195 synthesis gates
ICGx2, each moved to the centroid of its registers. clock_tree_synthesis runs
with -clk_nets on the free net, pclk and every gate output, so the trunk is
kept. Delay chains then bring each gated group up to the latest group's mean
(470 ps at SS), ahead of the gate's clock pin; the SRAMs are delayed at their
wrapper gate. The chains took 1,759 cells, 20 of them HB4xp67.

The flow's repair on b4 (run c1), with the HB*xp67 hold cells allowed, gave the
figures below against r04. The tool reported at the end of setup and hold
repair::

   final |  7 | 2584 |  89 | 0 | 56 | +0.1% |  -9.466 | -9740.1 | -147.2 | 33 | g_lane[0].u_lane.s8_sum[7]_reg/D
   [INFO RSZ-0032] Inserted 415 hold buffers.
   clk    ss   port skew   896   -49.8 ps worst offset, limit 46.9 ps, 5 outside

========================== ============== ==============
Figure                     r04            c1
========================== ============== ==============
Setup WNS at SS            -145.9 ps      -21.2 ps
Setup TNS at SS            -23.1 ns       -0.24 ns
Hold WNS at SS             -161.4 ps      +9.0 ps
Hold WNS at FF             -119.8 ps      +0.1 ps
Hold buffers               2,869          415
Register skew, SS and FF   288 and 188 ps 125 and 80 ps
Port skew, SS and FF       144 and 90 ps  50 and 50 ps
========================== ============== ==============

Port skew is still over the limit of 46.9 ps at five registers (three
u_fmem.rd_word at +48 to +50 ps, two u_prefetch.skid_data_q at -49 ps at SS).
The share of the drop in hold buffers due to the tree and to the HB cells was
not separated. Two registers lose their clock path in the trunk's report
(CTS-0179). These runs were made with scripts outside the flow; their steps are
being folded into flow/cts.tcl, and the routed run of r07 still uses the tree of
r04.
