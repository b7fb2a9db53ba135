.. =============================================================================
.. r17_views.rst    Hand-off views of the r15 database
.. =============================================================================

#########################################
r17: Hand-off Views of the r15 Database
#########################################

The hand-off views were written by ``make -f mk/views.mk views`` from the
final database of r15 (6_final.odb, 6_final.gds, 6_final.v and 6_final.spef
of the build of commit 212b87c), with FLOW_OUT set to a folder of links to
those files. A build from scratch took 158 s with two sessions of two
threads at a time. The folder views/ under FLOW_OUT then holds the files
below.

====================== ================================================ ======================
File                   Contents                                         Written by
====================== ================================================ ======================
acrux_das.gds          the final GDS                                    copy of 6_final.gds
acrux_das.lef          abstract with pins, supply pins and obstruction  flow/views.tcl
acrux_das.v            netlist without fill and tap cells               copy of 6_final.v
acrux_das.phys.v       every placed cell, with supply connections       flow/views.tcl
acrux_das.spef         parasitics of the routed wires                   copy of 6_final.spef
acrux_das_ss.lib       late timing model at SS, for max analysis        flow/views_model.tcl
acrux_das_ss_early.lib early timing model at SS, for min analysis       flow/views_model.tcl
acrux_das_ff.lib       late timing model at FF, for max analysis        flow/views_model.tcl
acrux_das_ff_early.lib early timing model at FF, for min analysis       flow/views_model.tcl
acrux_das_func.sdc     functional constraints, resolved                 flow/views_sdc.tcl
acrux_das_shift.sdc    scan shift constraints, resolved                 flow/views_sdc.tcl
====================== ================================================ ======================

The block has no decap cells, so the physical-only cells are the 443,674
fillers and 6,162 taps. The LEF and the four Liberty files are committed
under views/, equal to the built ones.

Abstract
========

write_abstract_lef writes VDD and VSS correctly, as USE POWER and USE GROUND
pins with their twelve 1.6 um straps each on M9, and the signal pins on the
die edges (548 on M4, 125 on M5). With -bloat_occupied_layers its
obstruction is a full-die rectangle on every layer, the implant layers and
M9 included, so the M9 rectangle covers the supply pins. flow/views.tcl
keeps the rectangles on M1 to M8 only. M8 stays blocked because the grid's
M8 straps (1.6 um at a 10.8 um pitch) lie under the M9 pins. The abstract
without the option listed every shape (3.4 MB).

Timing models
=============

Each corner is written in a session of its own with only that corner's
Liberty, the final database, 6_final.spef and propagated clocks. The
platform's rcx_patterns.rules holds a single process corner, and the final
stage and the sign-off time every corner on that one extraction, so the
SPEF was not extracted again per corner. The constraints are the functional
SDC without its set_driving_cell, on the data ports as well as the clocks,
because the top level times its own driver into the model's pin
capacitance and a driving cell counted into the arcs would be counted
twice.

The first comparison took the models as write_timing_model wrote them from
the SDC without the clocks' driving cells, with the SDC's BUFx2 drivers on
both sides. Against the block at SS they were off by much more than a few
ps::

   clock     insertion_max   block 560.0  view 526.3  diff -33.7   (clk)
   axi       output_max      block 973.4  view 919.7  diff -53.7   (axi_arvalid)
   axi       output_min      block 627.5  view 687.4  diff +280.9  (axi_arvalid)
   reset     setup           block 794.9  view 926.1  diff +451.3  (rst_n)

Four causes were found. write_timing_model leaves out set_timing_derate,
so every arc was the plain timing (insertion and clock-to-output about 5%
short). It writes one clock-to-output table, the late one, which then
served min analysis too. At the port's load that table read 743.0 ps for
res_data[109], where the plain timing of the block gives 713.8 ps. And the
resets, which the SDC bounds with set_max_delay -ignore_clock_latency, got
a setup arc that counts the clock latency.

flow/views_model.tcl therefore times the ports in the same session, derated
and plain, and sets each arc from the block's own timing. Setup and hold
arcs are moved by the change of their slack under the derates. The
clock-to-output tables are moved so that they read the block's derated
late, or early, arrival at the port's load. The clock tree paths are the
earliest and latest register clock-pin arrivals, and a reset's setup arc
is its data delay and setup time. The ports are timed before the model is
written, because a path search after write_timing_model crashed the session
(SIGSEGV in Path::minMax).

A second, early clock-to-output arc in the same library was ignored by
OpenSTA (desc_ready read 870.7 ps in min analysis against 574.3 ps in the
block), so the early tables go into a library of their own, which is read
with ``read_liberty -min`` beside the late one read with ``-max``. The two
differ only in those tables. write_timing_model also lists VDD and VSS as
signal inputs, and the script turns them into pg_pin groups with a
voltage_map at the corner's nominal voltage.

The models carry the block's 5% derates and no clock uncertainty. A top
level must not derate the instance again.

Constraints
===========

flow/views_sdc.tcl reads each mode's SDC as built, with SS and FF loaded
and 6_final.spef read for each, as the flow chooses the reference pins, and
writes it with write_sdc. The port budgets then name their registers
(u_fmem.rd_word[233]_reg/CLK for clk and u_apb.wdata_q[7]_reg/CLK for pclk
in func), and the file needs no helper script. The SRAM derates, which the
two-corner session names by the library copies fakeram_*_ff, are written
for ``*/fakeram_*``. Read back at SS on the extracted wires, the func file
gives setup -19.13 ps, hold -4.39 ps and a total of -169.6 ps, against
-19.1 ps, -4.4 ps and -0.17 ns in r15.

Views against the block
=======================

``make -f mk/views.mk views-compare`` times the block (the final database
on 6_final.spef) and a wrapper that instantiates the LEF abstract with the
late and early models, one corner a session, and scripts/compare_views.py
compares them. Both sides read the functional SDC without driving cells,
with every input arriving at its clock's edge, and the wrapper is not
derated. For an input the setup figure is the latest arrival that the port
allows and the hold figure the earliest (ps after the edge at the clock
pin), for an output the late and early clock-to-output, and for each clock
the earliest and latest insertion. The outputs are timed again at 20 fF,
two to four times the SDC's loads. The tolerance is 5 ps on every port
figure at both corners, and a figure timed on one side only fails.

The worst figure of each interface and the largest difference are given
in the table below (ps, r17).

========= =============== ======== ======== ======= ======== ======== =======
Interface Figure          Block SS View SS  Diff SS Block FF View FF  Diff FF
========= =============== ======== ======== ======= ======== ======== =======
axi       setup           896.4    896.4    0.0     911.6    911.6    0.0
axi       hold            386.2    386.2    0.0     246.2    246.2    0.0
axi       output_max      955.5    955.5    0.0     566.0    566.0    0.0
axi       output_min      614.5    614.5    0.0     359.0    359.0    0.0
axi       output_max_20ff 990.3    988.0    -3.8    583.3    581.8    -2.2
axi       output_min_20ff 643.6    644.6    +1.0    376.2    376.5    -0.6
desc      setup           1023.8   1023.8   0.0     1004.6   1004.6   0.0
desc      hold            391.0    391.0    0.0     240.8    240.8    0.0
desc      output_max      874.1    874.1    0.0     512.1    512.1    0.0
res       setup           993.0    993.0    0.0     984.9    984.9    0.0
res       hold            365.8    365.8    0.0     234.6    234.6    0.0
res       output_max      849.9    849.9    0.0     511.2    511.2    0.0
res       output_max_20ff 865.5    864.3    -1.8    519.1    518.2    -1.1
apb       setup           9728.0   9728.0   0.0     9869.8   9869.8   0.0
apb       hold            50.0     50.0     0.0     51.8     51.8     0.0
apb       output_max      509.5    509.5    0.0     275.0    275.0    0.0
irq       output_max      386.5    386.5    0.0     227.9    227.9    0.0
reset     setup           801.3    801.3    0.0     859.0    859.0    0.0
scan      setup           1017.8   1017.8   0.0     968.8    968.8    0.0
scan      hold            386.5    386.5    0.0     235.9    235.9    0.0
clock     insertion_max   542.2    542.2    0.0     338.6    338.6    0.0
========= =============== ======== ======== ======= ======== ======== =======

Every figure at the SDC's loads agrees within 0.01 ps, and at 20 fF the
views are within 3.8 ps (axi_araddr[27], late clock-to-output at SS, the
view early)::

   VIEWS PASS: every port figure within 5.0 ps at SS and FF

The clock insertion of clk runs from 346.0 to 542.2 ps at SS and from 217.3
to 338.6 ps at FF, that of pclk from 111.5 to 145.8 ps and from 73.5 to
94.0 ps. The unread inputs (apb_penable, axi_rid, axi_rresp[0]), scan_en
and test_mode (held by case analysis) and the constant AXI outputs have no
arc and no timing in the block.

The check was seen to fail once on a bad input, a copy of the FF model with
the rise setup arc of axi_rdata[0] raised by 20 ps::

   ff axi_rdata[0]  setup  block 1052.80 view 1035.78 diff -17.02
   VIEWS FAIL: 1 figures differ by more than 5.0 ps or are timed on one side only

Two builds of the views in separate folders gave equal files, every one of
them. No written file carries a date (write_sdc runs with -no_timestamp,
and the abstract and the models have none).

Not checked and open
====================

The arcs at the SDC's loads are set from the block's timing under the same
constraints as the comparison, so agreement there shows that the written
files reproduce that timing (arc placement, rise and fall, the model pair,
the abstract's pins), not an independent extraction. The 20 fF figures
are the independent part.

Only OpenSTA read the models, and the late and early pair relies on a
reader that takes a min and a max library. The models were characterized
with ideal input and clock transitions, and their setup, hold and clock
tree arcs are scalars, so a slow driver at the top is not reflected in
them. pclk has 12.9 fF of pin capacitance, 10.6 fF of it wire to its first
two buffers. In the block the SDC's BUFx2 gives those buffers a 111 ps
transition at SS, which the clock tree paths do not follow, and a BUFx2
driving the pin as a lumped load at the top takes 43.5 ps at SS (19.0 ps at
FF). pclk therefore needs a strong driver at the top.

The abstract carries no antenna figures and was not used in a routed top.
The shift mode has no model. The resolved shift SDC was not read back. The
sign-off's check of rebuilt views was not run, and the target is not yet
included by the Makefile.

The committed views were later replaced by those of r18, built by make views
from r18's final database, whose comparison also passed (every port figure
within 5 ps at SS and FF; runs/r18_closure.rst).
