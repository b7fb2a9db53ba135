.. =============================================================================
.. r20_repeatable_flow.rst    A flow without the mirroring step, from a clean clone
.. =============================================================================

###########################################################
r20: A Flow without the Mirroring Step, from a Clean Clone
###########################################################

r20 asks whether the flow repeats byte for byte once optimize_mirroring, the
step that does not repeat (doc/design_review.rst, I13), is left out of the
place and the tree stages. It was built by make from a clean clone of
commit 0e75a4c (the place stage of commit 298d1f6 and the tree stage of
0e75a4c without the step; the enable tree's nets named apart from its
buffers). The clone's stages up to stitching are equal to r18's byte for
byte (cmp on 1_synth.v, 2_pdn.odb, 3_gpl.odb and 3_stitch.odb). The run was
not taken: the flow keeps the step, and r19 stays the run of record.

The step alone does not repeat
==============================

The place stage was run twice side by side on r18's stitched database at
four threads, with a database written after each step. Compared by cmp::

   p0_pre_repair   equal     (after the enable tree and the port buffers)
   p1_repaired     equal     (after repair_design)
   p2_pre_timing   equal
   p3_timing       equal     (after repair_timing -setup)
   p4_dpl          equal     (after detailed_placement)
   p5_mirror       differs   (after optimize_mirroring)

   [INFO DPL-0020] Mirrored 22578 instances      (first run)
   [INFO DPL-0020] Mirrored 22581 instances      (second run)

Both runs report the same wire length before the step (473,785.6 um) and
within 0.1 um after it (468,642.8 and 468,642.7 um).

make repeat-check
=================

``make repeat-check REPEAT_STAGE=S`` runs stage S once more in a scratch
folder from the build's own input files, at the thread count that make
gives it, and compares the database that it writes with the build's by md5
(scripts/stage_repeat.sh). On r20's build::

   stage_repeat.sh: PASS, 3_place.odb equal (bc19a6da46eebf32c622d47b5fed2209)
   stage_repeat.sh: FAIL, 4_cts.odb differs (build 7e28a4e3bb8639ba39ff583af2b7436f, again a1f96c609783f3e24ffbebac0ac741f5)

The second line is the check failing on a stage that does not repeat: the
tree stage still ended with optimize_mirroring at that point (29,621 against
29,617 mirrored cells in the two logs, which are otherwise equal). With the
step left out there too (commit 0e75a4c), and the tree and global-route
stages built again::

   stage_repeat.sh: PASS, 4_cts.odb equal (135fcb5da360900b7d09b597201ccc01)
   stage_repeat.sh: PASS, 5_1_grt.odb equal (a867fe7e2056f1a27881d3ec7f1300cc)

On r19's build (flow of r19, which keeps the step), once the other runs had
ended::

   stage_repeat.sh: PASS, 5_eco.odb equal (b731eb188fd8d338c9e3abdfe654bd5e)
   stage_repeat.sh: PASS, 6_final.odb equal (b731eb188fd8d338c9e3abdfe654bd5e)
   stage_repeat.sh: PASS, 5_route.odb equal (2722305b7f6e6827e69725c78e8bf82a)

The detailed route at eight threads (markers 10,915, 1,291, 692 and 16
over its passes, the same counts as r19c's route) and the ECO stage, with its repairs and its
incremental detailed route, repeat. The final stage writes the ECO's database unchanged (the
two digests are one), so its check shows only that; its SPEF, DEF and
netlist were not compared.

What the placement without the step gave
========================================

Each figure at SS (hold also at FF) from the stage's own report, against
r18, whose build ran the same stages with the step:

=================================== ================== ==================
Figure                              r18 (with step)    r20 (without)
=================================== ================== ==================
Place: setup WNS / TNS              -20.3 / -680.7 ps  -25.2 / -1,134.7 ps
Tree: setup WNS                     -57.2 ps           -62.5 ps
Global route: setup WNS / TNS       -26.6 / -250.6 ps  -52.3 / -1,284.2 ps
Global route: hold SS / FF          +10.3 / +7.0 ps    +14.3 / +0.1 ps
Detailed route: setup WNS           -4.0 ps            -15.4 ps
Detailed route: hold SS / FF        -10.8 / -1.6 ps    -15.8 / -10.5 ps
Detailed route: port skew SS        57.5 ps, 2 out     103.3 ps, 2 out
Detailed route: port skew FF        43.3 ps, 0 out     74.0 ps, 4 out
Router violations                   0                  0
=================================== ================== ==================

The worst global-route path runs from g_lane[0].u_lane.s5_feature[3][9] to
s6_gap[3][16] (-52.3 ps). Its launch clock arrives at 593.5 ps and its
capture clock at 442.4 ps, 151 ps apart: the launch register sits on a
four-level branch of its gate's tree with a max-length buffer, and the
capture register on a shallower one. The data path itself is 824 ps. The
tree, built on a placement that differs only in cell orientation, came out
less balanced for this lane than r18's.

The ECO stage stopped
=====================

The ECO's clock corrections on r20's extracted wires found three
s5_feature port registers of lane 0 over their 35 ps target at FF (+50.3,
+46.5 and +57.3 ps; two of them outside the 46.9 ps window) with no slow
buffer on their clock path, and
sized the u_fmem write group's buffers up, one of them a buffer of the
clk_free trunk::

   clock eco: u_fmem.write_data_q[2][120]_reg late (ss +103.3, ff +74.0), clkbal_p2_712797 at 123.8 ps of slew from BUFx2_ASAP7_75t_R to BUFx24_ASAP7_75t_R
   clock eco: u_fmem.write_data_q[2][76]_reg late (ss +67.7, ff +66.4), clkbuf_1_1_0_clk_free at 86.0 ps of slew from BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   port skew: g_lane[0].u_lane.s5_feature[3][2]_reg late (ss +40.6, ff +58.0), no leaf net of its branch near the mean and no faster leaf buffer, left as it is

The setup repair then started at -38.9 ps (u_fmem.write_data_q[2][79]) and
stopped in the incremental global route::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 128 GRT-0703

So r20 has no final database and no sign-off run.

Findings
========

* optimize_mirroring is the only step of the place and tree stages that
  does not repeat; without it those stages and global route repeat byte for
  byte at their thread counts.
* Without it, the tree of r20 left a lane-0 branch 151 ps late against its
  neighbour and two port registers outside the window at FF that the ECO's corrections
  cannot reach. Sizing a trunk buffer for a late port group (BUFx12 to
  BUFx24 on clkbuf_1_1_0_clk_free) is allowed by the ECO's clock step and
  moved a setup path to -38.9 ps: the step should keep to buffers that feed
  only the late group.
* The ECO's setup repair can stop on GRT-0703 in the incremental global
  route. It did not in r19 or r19c.
* The flow keeps optimize_mirroring, and a clean rebuild gives a database
  of its own whose sign-off figures were equal to r19's in r19c. Making the
  flow repeat byte for byte needs the tree to be balanced without relying
  on the step, and the two ECO faults above fixed; none of that was run.
