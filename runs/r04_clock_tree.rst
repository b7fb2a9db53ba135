.. =============================================================================
.. r04_clock_tree.rst    First clock tree and global route
.. =============================================================================

######################################
r04: First Clock Tree and Global Route
######################################

The flow ran from the placement of r03 through scan stitching, the clock tree
with repair at SS and FF, and global routing (commit 2afb48b, four threads).
Stitching made 15 chains of 730 or 731 flip-flops on clk and one of 96 on pclk,
and the shift simulation passed through all 16 chains of the netlist after the
tree (931 shift cycles, Icarus). The clock report of the stage reads::

   clock  corner sinks        count   min_ps  mean_ps  max_ps  skew_ps
   clk    ss   registers      10962    500.9    628.8   788.9    287.9
   clk    ss   macros             9    649.7    696.9   725.3     75.5
   clk    ss   port skew        896    144.1 ps worst offset, limit 46.9 ps, 349 outside

The figures after each stage are given below.

===================== =============== ============ ==================
Figure                After placement After tree   After global route
===================== =============== ============ ==================
Setup WNS at SS       -12.2 ps        -145.9 ps    -365.4 ps
Setup TNS at SS       -0.78 ns        -23.1 ns     -99.8 ns
Hold WNS at SS        +23.0 ps        -161.4 ps    -165.3 ps
Hold WNS at FF        \-              -119.8 ps    -124.1 ps
Global-route overflow \-              \-           0
===================== =============== ============ ==================

The cause is the tree, not the logic. The design has four root gates at the
clock pin and about 190 clock gates that synthesis put on register enables
below them, each SRAM behind its own wrapper gate. The tree builder clocks
every gate about 450 ps ahead of the registers and pads the gated branches
with about 250 delay buffers, which gives 288 ps of skew at SS and puts the
enables of the root gates at half a period. Hold repair then added 2,869
buffers, most on the scan inputs of chains that cross branches, and some of
them landed on setup-critical paths (the worst setup path after the tree
passes three). Two other tree settings were tried and were worse: clustering
the gates with the registers (-no_insertion_delay) gave 456 ps of skew, and
taking the SRAM clock pins off their nets during the build clocked the SRAMs
about 450 ps early.

The fix that follows is a hand-built trunk from the clk pin to the root gates
and the first level of synthesis gates, with the leaf trees built below it,
chains stitched within one gated branch where they can be, and the kit's
hold delay cells allowed in hold repair. Detailed routing was started on this
database to get a first routed layout and sign-off report.
