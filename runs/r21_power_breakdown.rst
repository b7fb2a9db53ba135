.. =============================================================================
.. r21_power_breakdown.rst    Idle and full-load power of release 1.1 by part
.. =============================================================================

#################################################
r21: Where Idle Power Goes in Release 1.1's Tree
#################################################

Release 1.1's flow (commit d293739, the flow of r19) was built again from
synthesis in a new build folder, up to global route, as r21. r19's and
r19c's databases were not on this machine, so the breakdown was made on
r21's tree-stage database (4_cts.odb), with the placement estimate for the
wires, at SS, with the workload run's activity (make power-breakdown,
scripts/power_breakdown.tcl). Its ratio is 13.90% (27.789 mW full load,
3.861 mW idle), against r19's 14.60% on extracted wires, so the figures
below show the shares, not the signed-off values. 98.5% of the nets took
their activity from the run. The parts add up to report_power's total
within 0.02%, and no instance is left out (the check fails otherwise; it
was seen to fail with the register patterns removed: 11,801 instances
unclassified).

The table gives each part's standard-cell power in mW and its share of the
window. Root gates are those of the lanes, the prefetch (pf), the read
stage (rd) and the scheduler (sched); free is the free-running clock.

=========================================== ====== ======= ====== ======= ======
Part                                        Cells  Full    Share  Idle    Share
=========================================== ====== ======= ====== ======= ======
clk trunk (two buffers and a repair buffer) 3      0.031   0.1%   0.031   0.8%
root gates                                  5      0.012   0.0%   0.003   0.1%
alignment ahead of synthesis gates, gated   559    0.422   1.5%   0.001   0.0%
alignment ahead of synthesis gates, free    555    0.660   2.4%   0.660   17.1%
alignment at registers, gated               238    0.139   0.5%   0.001   0.0%
alignment at registers, free                518    0.740   2.7%   0.740   19.2%
alignment ahead of root gates               0      \-      \-     \-      \-
tree buffers behind the root gates          1,809  5.094   18.3%  0.110   2.8%
tree buffers, free                          1,085  0.885   3.2%   0.824   21.3%
tree buffers, pclk                          20     0.007   0.0%   0.007   0.2%
synthesis gates, gated                      93     0.067   0.2%   0.003   0.1%
synthesis gates, free and pclk              102    0.098   0.4%   0.049   1.3%
registers behind the root gates             6,838  6.979   25.1%  0.178   4.6%
registers, free                             4,111  1.091   3.9%   0.841   21.8%
registers, pclk                             96     0.007   0.0%   0.007   0.2%
scan-enable tree                            527    0.004   0.0%   0.004   0.1%
all other logic                             64,028 11.552  41.6%  0.404   10.5%
standard cells                              86,749 27.789  100%   3.861   100%
SRAM macros (estimates, not in the sum)     9      13.481  \-     1.160   \-
=========================================== ====== ======= ====== ======= ======

Leakage is 0.881 mW of the idle 3.861 mW. By threshold flavour it splits as
follows.

======== ====== ============== =============
Flavour  Cells  Idle leakage   Share
======== ====== ============== =============
RVT      58,542 0.105 mW       11.9%
LVT      19,198 0.520 mW       59.0%
SLVT     2,847  0.257 mW       29.2%
======== ====== ============== =============

Clock insertion at SS before and in the alignment, by root (scripts/
clock_group_delays.tcl on the same database). The alignment share is the
delay in the alignment cells on the way to each group, averaged over the
branch's registers.

======= ====== ====== ============ ============= ==========
Branch  Groups Sinks  Align cells  Mean (ps)     In cells
======= ====== ====== ============ ============= ==========
free    173    4,120  1,073        479.4         125.2 ps
lane 0  29     2,071  153          462.0         81.6 ps
lane 1  28     2,048  149          464.1         89.3 ps
pf      44     1,172  389          480.9         171.6 ps
rd      5      546    27           500.2         111.0 ps
sched   13     1,001  79           462.5         121.9 ps
======= ====== ====== ============ ============= ==========

Findings
========

* Idle power is the free clock. Its alignment cells (1,073 of them, 36% of
  idle power), its tree buffers (21%) and its registers (22%) make 79% of
  idle standard-cell power. Leakage makes 23%, and 59% of it is in LVT
  cells.
* Nothing aligns ahead of a root gate, because the root gates' groups were
  the latest. The chains ahead of synthesis gates and leaf nets on the free
  clock toggle whenever clk runs.
* The fixes follow in that order: fewer alignment cells on the free clock
  (P1, r22), leakage recovery by flavour (P2), and the free clock's
  registers (P3), which only an RTL change can gate.
