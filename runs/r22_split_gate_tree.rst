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

The flow run
============

r22 ran the flow of commit 8f20ec7 (the ECO's clock step of eccdef1) under
make, from r21's stitched database through the ECO and the final stage, at
four threads (eight for detailed routing). The place stage without
mirroring had been run on its own from the same input and its database was
taken; `make repeat-check` then ran it again and found it equal byte for
byte, as it did for the tree and global-route stages::

   stage_repeat.sh: PASS, 3_place.odb equal (782a85ce9cde3e4484cebafa42687348)
   stage_repeat.sh: PASS, 4_cts.odb equal (12546a29a138aea11ac44afb700f937c)
   stage_repeat.sh: PASS, 5_1_grt.odb equal (1d3cbe9ea714a43424961fd286fc0a69)

and later, at eight threads, the detailed route and the ECO::

   stage_repeat.sh: PASS, 5_route.odb equal (2706fda1b886fa6edccfaad039b90743)
   stage_repeat.sh: PASS, 5_eco.odb equal (084913e88222ca52781fd1eef1ffa2af)

and on r22L the leakage step and the final stage, which writes its source
database unchanged::

   stage_repeat.sh: PASS, 5_leak.odb equal (36c4adf2d800e36ff33a5233eb3f5729)
   stage_repeat.sh: PASS, 6_final.odb equal (36c4adf2d800e36ff33a5233eb3f5729)

The tree stage wrote::

   clock gate split: 105 gates split into 650 more copies (clusters of at most 24 registers within 40.0 um)
   clock_upper rule on 58 trunk and upper tree nets
   lane trees: 105 buffers to SLVT
   before alignment: 940 clock groups, mean latency 224.4 to 367.9 ps
   alignment: 513 cells

Global routing had no overflow and inserted 2,010 hold buffers (r21: 387),
since more of each path's clock latency is unshared and takes the 5% derate.
Detailed routing ended with no violation in 49 minutes (579,657 um). The
ECO, with the upper clock nets keeping their double spacing, rerouted 41
nets and converged to no violation (136, 10, 3, 0). On its extracted wires
before repair, port skew was 34.3 ps at SS and no port register was outside
35 ps, so its clock step changed nothing.

r22L took r22's ECO database through the leakage step (commit 682818c),
then the final stage and the views by their recipes' commands::

   leakage: 20358 cells may move down a flavour
     kind       sequential      other      total
     SL to L             0        831        831
     SL to R             0        672        672
     L to R          10689       4769      15458
     check          before      after      limit
     ss setup         8.45       6.08       6.00
     ss hold          6.65      27.94       5.00
     ff setup       185.24     177.92       6.00
     ff hold          6.58      11.95       5.00
   leakage: standard-cell leakage at SS 0.6631 mW before, 0.3082 mW after (53.5% saved)

The final clock report of r22L::

   clock  corner sinks             count    min_ps   mean_ps    max_ps   skew_ps
   clk    ss   registers         10949     296.0     324.7     370.4      74.4
   clk    ss   port skew           897      34.3 ps worst offset, limit 46.9 ps, 0 outside
   clk    ff   registers         10949     182.0     200.9     232.1      50.1
   clk    ff   port skew           897      20.4 ps worst offset, limit 46.9 ps, 0 outside

The table below gives r19 (release 1.1), r22 (the new tree, before the
leakage step) and r22L. Power is standard-cell power at SS from the
workload run on each final stage's own extraction (make power-breakdown);
r19's is from its sign-off. Slack is from the flow's final report; TT and
the sign-off's own figures are in the sign-off record of r22L.

=============================== ============== ============== ==============
Figure                          r19            r22            r22L
=============================== ============== ============== ==============
Idle standard-cell power        4.378 mW       3.628 mW       3.165 mW
Full-load standard-cell power   29.99 mW       26.43 mW       25.38 mW
Ratio                           14.60%         13.73%         12.47%
Leakage, idle window            0.993 mW       0.886 mW       0.468 mW
clk insertion at SS / FF        468.8 / 278.6  325.1 / 201.2  324.7 / 200.9
Alignment cells                 not recorded   513            513
Setup WNS at SS                 +4.8 ps        +8.5 ps        +6.1 ps
Hold WNS at SS / FF             +8.0 / +4.8    +6.7 / +6.6    +27.9 / +11.9
Port skew at SS / FF            41.2 / 43.0    34.4 / 20.4    34.3 / 20.4
Cells                           83,021         78,725         78,725
SLVT share                      4.7%           4.7%           2.8%
=============================== ============== ============== ==============

Idle power is short of the 12% aim. In r22L the free clock's tree buffers
take 1.479 mW of the 3.165 mW idle (47%), its registers 0.711 mW, its
alignment cells 0.332 mW and its gate copies 0.155 mW. Splitting the free
clock's 101 synthesis gates into 281 copies moved the tree wires that lay
behind those gates ahead of them, onto the running clock. A tree that keeps
the free clock's gates high in the tree, with the distance behind them,
and gating of the free clock's own registers (P3) are the next steps.
r21's free tree buffers took 0.824 mW at the tree stage, against 1.203 mW
for r22 at the same stage.

The sign-off on r22L, with the views of r22L in place, first ran against
r19's runs/signoff.csv and failed only its record check::

   fail cell_area_um2: 10852, recorded as 11325 (within 226)
   fail excepted_endpoints: 2466, recorded as 2418 (within 0.02)
   fail power_mw: 61.434, recorded as 65.199 (within 1.3)
   fail timed_endpoints: 48715, recorded as 47415 (within 948)
   fail wire_length_um: 5.784e+05, recorded as 5.9475e+05 (within 1.19e+04)
   SIGNOFF FAIL acrux_das (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The figures moved with the tree: fewer cells and wires, less power, and
the gate copies' enable pins as new endpoints. The run with --record then
ended::

   SIGNOFF PASS acrux_das: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures: setup +6.1, +118.9 and +178.6 ps at SS, TT and FF; hold
+25.7, +19.5 and +11.9 ps; clk insertion 324.7, 245.7 and 200.9 ps; port
skew 34.3 ps; clock-pin slew 59.3 ps at TT; drop 0.88%; 61.4 mW over the
whole workload run. The project's own checks passed on r22L: idle power
(12.47% on the sign-off's SS parasitics), scan shift (16 chains) and make
views-compare (within 5 ps), and the four-state reset check passed on the
RTL (it did not then run on a netlist).

The rule deck ran again on r22L with seeds 2 and 3, each in its own output
folder (``signoff run --only drc --seed N``)::

   PASS  drc          3 of 3 items passed, 1496 s
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
   PASS  drc          3 of 3 items passed, 1498 s

Each window was identified by the centre of its cell layers in the window
GDS that the run left, rounded to 2 um. The sign-off's own draw and the two
seeds covered 195 distinct windows (25, 23 and 33 shared between pairs).

Not run in this record: a clean-checkout make signoff of this flow.
