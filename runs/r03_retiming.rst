.. =============================================================================
.. r03_retiming.rst    Placed setup timing after retiming
.. =============================================================================

#######################################
r03: Placed Setup Timing After Retiming
#######################################

The placement stage gained setup repair (repair_timing at SS with ideal
clocks) after r02. On the RTL of r02 that alone brought the worst slack from
-352.9 ps to -44.1 ps, with 830 endpoints still failing, mostly in cycle 3 of
the weight unit, the lanes and the SRAM write path. The tool reported for that
run::

   worst slack max -44.07
   tns max -18578.33
   Startpoint: u_weight.s3_odd_x_reg
   Endpoint: u_weight.product_shift[2][1]_reg

The causes and fixes, all in the RTL (commit 3d9b887), are listed below.

- Weight unit. Cycle 2 shifted the reference by the level and selected the
  origin ahead of the hit check, and cycle 4 multiplied a normalized wx * wy by
  the attention significand. The scaled reference and its distance from the
  origin now come from registers in cycle 1. The four corner factors are
  formed from one product frac_x * frac_y in carry-save form, cycle 3 counts
  their leading zeros and multiplies, and cycle 4 adds and shifts, since
  siga * (wxy << lz) = (siga * wxy) << lz.
- SRAM writes. Data, address and chip enable reached the macros through the
  staging multiplexers and the read and write select. Each bank write is now
  registered in the channel between the two macros of its pair, and the fill
  completion flags are delayed by the same cycle.
- Lanes. The sticky bit of the alignment waited for the shift, and one cycle
  held both the sum and the leading-zero count. The exponent differences are
  formed in cycles 6 and 7 with a mask of the bits that leave the window, and
  one stage is added (sum in 9, normalization in 10, rounding in 11).
- Accumulator adder. Four stages in place of three, with both exponent
  differences saturated before the order is known. A point's first channel
  still reaches its accumulator within 16 cycles of issue.
- Scheduler queues. The pops now follow the job start by one cycle.

The figures before and after are given below, both with the same flow.

============================== =========== ===========
Figure                         Before      After
============================== =========== ===========
WNS at SS                      -44.1 ps    -12.2 ps
TNS                            -18.58 ns   -0.78 ns
Failing endpoints              830         218
SLVT share                     4.6%        1.0%
Cell area                      9,219 um2   9,619 um2
============================== =========== ===========

The remaining worst paths are in the lanes' exponent-difference stage
(-12.2 ps), the weight unit's cycle 3 (-11.5 ps) and the lanes' sum stage
(-11.0 ps). The placed WNS is within 5% of the period (-47 ps). The testbench
passed at LANES = 2, 4 and 8 on the new RTL. Hold, the clock tree and routing
were not part of this run.
