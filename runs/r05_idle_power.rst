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

The figures rest on an ideal clock, so the clock-tree power, most of the idle
power, is missing from both windows. The SRAM views are typical-only, so the
macro figures are estimates. The measurement is repeated on the netlist after
the clock tree.
