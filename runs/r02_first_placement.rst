.. =============================================================================
.. r02_first_placement.rst    First placement at LANES = 2
.. =============================================================================

###############################
r02: First Placement at 938 ps
###############################

The flow ran from synthesis to detailed placement at commit e4a8240, four
threads, with repair_design but no setup repair. The floorplan followed the
plan: the feature SRAMs in one row along the south edge in four face-to-face
pairs, the list SRAM in the west region with its pins facing east, AXI and
descriptor pins on the west edge, result pins on the east edge and APB in the
north. The tool reported::

   worst slack max -352.89
   tns max -405912.38
   worst slack min 30.20

The figures of the stage are listed below.

===================== ============
Figure                Value
===================== ============
Cells                 67,637
Tap cells             5,902
Scan flip-flops       9,410
Cell area             9,151 um2
Core                  247.4 x 154.4 um (38,213 um2)
Utilization           55.6%
SLVT share            0%
===================== ============

The failing endpoints were grouped by unit to find the causes. Most come from
stages that carry more logic than one cycle holds, not from placement.

==================================== ========= ========
Unit and path                        Endpoints Worst ps
==================================== ========= ========
weight unit, cycle 4 corner weights  160       -353
lanes, single-stage adders           1,595     -350
scheduler, miss-queue counters       70        -314
root clock-gate enables              19        -255
prefetcher staging to SRAM inputs    1,041     -253
prefetcher address generation        340       -151
res_valid port                       1         -155
axi_arvalid port                     1         -105
registers                            44        -86
==================================== ========= ========

The fix is in the RTL: the corner-weight product moves into cycle 3, the SRAM
inputs get registers beside the macros, and the long adders of the lanes are
split. The placement stage also gets setup repair (repair_timing at SS), which
this run did not have. Hold was not repaired and is judged after the clock
tree.
