.. =============================================================================
.. r22_split_gate_tree.rst    Clock tree with split gates and shared alignment
.. =============================================================================

##############################################
r22: Clock Tree with Split Gates, Flow Repeats
##############################################

Release 1.1's tree (r19) reached the registers 468.8 ps after the clk pin at
SS and aligned every gated group with chains, 1,870 cells in the rebuild r21.
The tree stage of r21 was read group by group (the clock path of the latest
register of each of its 292 groups, cell by cell, at SS before alignment).
The latest group, behind synthesis gate _071774_ of lane 0, came through
eleven cells::

   clk_trunk_buf=38 -> wire2504=66 -> lane 0 root gate=151 -> clkbuf_0=188
   -> clkbuf_1=230 -> clkbuf_leaf=284 -> _071774_ (ICGx2)=316 -> clkbuf_0=352
   -> clkbuf_1=394 -> clkbuf_2=439 -> max_length2505=477 -> clkbuf_leaf=566

The gate's 226 registers lie over 215 by 112 um of the die, so the gate,
moved to their centre, drove a five-level tree of its own below a
three-level root tree. Lane registers spread over the whole die, and the
lane gates' groups were the latest (445 to 483 ps mean), against 209 to 285
ps for the registers on the free clock's leaf nets. Every other group was
delayed to 483 ps, and the free clock's 72 leaf nets each took a BUFx4 and
a chain of its own, all on the running clock.

Cause and fix
=============

* Gates split by register cluster (scripts/clock_gate_split.tcl). A
  synthesis gate is copied once for each cluster of at most 24 registers
  within 40 um (half perimeter), found by splitting at the median of the
  longer side. Each copy takes the gate's clock, enable and scan enable, so
  every register is gated exactly as before, and stands at its cluster's
  centre. 105 of the 186 gates were split into 650 more copies. The copies
  are sinks of the root trees, which now cover the distance once.
* Trees on the root nets only (clk_free, pclk and the five root gates'
  outputs); a copy drives its cluster directly. A copy takes the scan
  enable from its own registers' branch of the scan-enable tree (the
  original branch gave 1.7 ns of slew on SE pins in the first trial).
* The free tree's root buffer, which stood beside clk_free_buf, is
  removed. The lane trees' 105 buffers take the SLVT flavour, since their
  groups were still the latest.
* Alignment shares its stages: the stages that every group below a tree
  cell needs go ahead of that cell once (scripts/clock_balance.tcl), so
  the free clock's registers take one chain at the root of their tree.
* optimize_mirroring is left out of the place and tree stages (finding
  I13), so that every stage repeats.

Trials on the placed database
=============================

Each trial ran the tree stage to the end of the alignment on a placed
database at four threads (r21's, with mirroring, up to 3b; 4a and 4b on the
placement of the place stage without mirroring). Latencies are register
clock arrivals at SS on the placement estimate.

===== ======================================== ================ ============== ===========
Trial Change                                   Group means (ps) Aligned mean   Alignment
                                                                and skew (ps)  cells
===== ======================================== ================ ============== ===========
r21   release 1.1's tree stage                 208.9 to 483.2   472.1, 127.6   1,870
1     gates split (24 registers, 40 um)        230.7 to 393.8   \-             \-
2a    1, enables repaired, ICGx4 copies and    232.2 to 392.1   \-             \-
      wrapper gates, macro clusters of 12
      within 60 um
2b    2a with the builder's macro clusters     230.7 to 388.7   \-             \-
3a    2b, trunk centre buffer, macro clusters  233.2 to 416.7   \-             \-
      of 4 within 25 um
3b    2b, trunk centre buffer, -balance_levels 231.2 to 389.2   \-             \-
4b    2b, free root buffer removed             230.7 to 388.7   370.7, 70.2    576
4a    4b, lane trees in SLVT                   224.4 to 367.9   352.4, 68.3    636 (513
                                                                               in the flow)
===== ======================================== ================ ============== ===========

The trunk centre buffer gave a cleaner edge at the root gates but a stage
more, and was not taken. Smaller macro clusters left longer leaf wires.
The flow takes 4a with three alignment passes instead of four, which left
513 cells (27% of r21's).
