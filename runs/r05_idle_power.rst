.. =============================================================================
.. r05_idle_power.rst    Idle against full-load power, placed netlist
.. =============================================================================

##########################################
r05: Idle Against Full-Load Power, Placed
##########################################

scripts/idle_power.sh ran the workload run of the testbench on the netlist of
build/flow/3_place.odb (commit 0d44e9a, placed, ideal clock, placement
parasitics, SS) and read standard-cell power in its two windows. 69,849 of
69,851 nets took their activity from the simulation (the two left are the clock
ports). The script printed the figures below and FAIL.

======== ======================== ============== =========== ===========
Window   Time                     Standard cells SRAM macros Total
======== ======================== ============== =========== ===========
Busy     6,347.9 to 17,153.7 ns   17.582 mW      13.482 mW   31.064 mW
Idle     17,789.1 to 19,889.8 ns  3.267 mW       1.160 mW    4.427 mW
======== ======================== ============== =========== ===========

The ratio was 18.58% against the limit of 15%. Of the 3.27 mW in the idle
window, 1.80 mW came from 741 cells whose outputs toggled: the input buffers of
the R channel and descriptor data, the repeaters from the west edge and four
clock gates left open. The testbench drove random values on axi_rdata,
axi_rresp, axi_rlast, axi_rid and desc_data in every cycle without valid, idle
tail included. The specification now defines the idle window with the data
lines of the producer and the interconnect holding their last value, and the
testbench does so in the idle tail of the workload run (commit 8cf4e83); it still
drives noise on those lines in every other cycle without valid, so that the
design's disregard of them stays tested.

These figures rest on an ideal clock, so the clock-tree power was missing from
both windows. The measurement was repeated on the netlist after the clock tree
(build/flow/4_cts.odb of r04, testbench of commit 8cf4e83, placement
parasitics, SS). 86,873 of 87,193 nets took their activity from the simulation.
The script printed::

   POWER busy 27.5152 mW, idle 3.3311 mW, ratio 12.11% (limit 15%)
   POWER PASS

The figures before and after are given below.

==================== ================= ==================
Figure               Placed, noisy     After tree, quiet
==================== ================= ==================
Busy standard cells  17.582 mW         27.515 mW
Idle standard cells  3.267 mW          3.331 mW
Ratio                18.58%            12.11%
==================== ================= ==================

The clock tree adds about 10 mW in the busy window and little when idle,
because the root gates close and take their branches with them. The
parasitics are the placement estimate, not extracted wires, and the SRAM views
are typical-only, so the macro figures are estimates. The figure is repeated on
the routed netlist with extracted parasitics as part of make signoff.
