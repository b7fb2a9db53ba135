.. =============================================================================
.. r01_lanes.rst    First synthesis and the choice of LANES
.. =============================================================================

#####################################
r01: First Synthesis and LANES Choice
#####################################

The full RTL was synthesized at commit 28c5673 with the flow's Yosys script
(Kogge-Stone adders, clock gates on register enables, scan-capable flip-flops,
LVT and RVT at SS), once at LANES = 4 and once at LANES = 2. The cell counts
below exclude tap cells and include buffers.

======= =========
LANES   Cells
======= =========
4       92,351
2       65,420
======= =========

At LANES = 2 the largest units are the two lanes (15,244 and 15,192 cells, each
with its FP32 accumulator adder), the weight unit (13,457), the prefetcher with
its walker and staging (8,935), the output stage (3,833), the registers (3,289)
and the feature memory's read and shadow logic (2,480).

The rule of the specification takes the supported value whose count is nearest
50,000, so LANES is 2. The lanes are about twice the planned 8,000 cells each,
mostly from the four 8 x 25 bit products, the 36-bit alignment shifters of the
fused sum and the three-stage FP32 adder with its leading-zero count. The weight
unit is four times its plan because each corner's weight is formed and
normalized in parallel within one cycle. Both stay well under the limit of 1.5
times the 100,000-cell ceiling.

At two lanes a job takes 256 cycles and a head 512 lane-cycles, which meets the
throughput goal. The testbench passed all twelve runs at LANES = 2 (commit
4729cab), with FIGURE head_cycles 256 and FIGURE lanes 2 in the workload run.
