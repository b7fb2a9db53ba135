.. =============================================================================
.. r23_enable_stop.rst    Stop on ENABLE cleared, laid out by a new run
.. =============================================================================

###############################################
r23: Stop on ENABLE Cleared, Whole Flow Again
###############################################

Clearing CTRL.ENABLE with a descriptor group open left the group open. The
parser of das_sched reacted only to the rise of ENABLE: with no further
beats, entry_closed never rose, the miss service never started for a
diverted job, and core_busy, which counts the parser in RX_QUERY or
RX_POINT, stayed 1. STATUS.BUSY read 1 for more than 100,000 cycles and
every configuration write was refused, so the stop and reconfigure procedure
of the interface specification, section 7, waited forever. Cleared and set
again while accepted beats waited in the input buffer, the block took those
beats as the start of the realigned stream.

Cause and fix
=============

The parser now holds a stop request (stop_q) from the clear until its skid
buffer is empty, and desc_ready stays low while it is pending, even if
ENABLE is set again. The beats in the buffer are parsed as usual. Once it
is empty, an open group is closed as on a format error without DESC_ERROR,
a partial query is dropped and its slot freed, and the parser is left
unaligned. Every rise of ENABLE now follows a completed stop, so the rise
logic (enable_q, enable_rise) is gone. Commit 9ea7017; design review E1.

A further bench, tb/das_stop_tb.sv, checks the behaviour from the interface
specification, section 2.3, with cases written by the reference model
(model/gen_stop_cases.py). It is an [[extra_bench]] of the sign-off
configuration and runs in make bench-lanes.

========================== =================================== ==================================
Run                        418f03e scheduler (LANES = 2 and 8) 9ea7017 scheduler (2, 4 and 8)
========================== =================================== ==================================
stop_open                  FAIL: BUSY stays 1, no refill,      pass
                           config write refused
stop_open +clear_after=700 FAIL                                pass
stop_waiting               FAIL: 0x6E97's results where        pass
                           0x6E9A's belong
stop_sweep                 FAIL at 10 of 11 clear points       pass
========================== =================================== ==================================

The twelve runs of the design's bench pass at LANES = 2, 4 and 8 with the
new scheduler. The bench leaves out backpressure on the result port during
a stop, resets during a stop and the irq pin. A clear with two beats
waiting is tried at one timing only, and the sweep's eleven points all lie
in one stream. The 4,000-cycle bound on BUSY is about twice the longest
stop measured (1,480 cycles).

The flow run
============

The RTL change was laid out by a new run of the whole flow, not as an ECO.
The flow is r22L's (commit 682818c; no stage input differs up to 9ea7017
but rtl/das_sched.sv). A fresh clone of 9ea7017 with an empty build folder
and an empty HOME ran ``make final views`` in 1 h 46 min. Stage times, at
four threads and eight for detailed routing and the ECO::

   1_synth 76 s     2_pdn 51 s     3_gpl 35 s     3_place 435 s
   4_cts 507 s      5_1_grt 1720 s 5_route 1245 s 5_eco 927 s
   5_leak 477 s     6_final 133 s

The tree stage split 103 synthesis gates into 626 more copies (r22: 105
into 650), gave its rule to 58 upper nets and took 549 alignment cells
(r22: 513); before alignment its groups lay between 218.5 and 375.1 ps.
Global routing had no overflow and inserted 1,820 hold buffers. Detailed
routing ended with no violation in 21 minutes. The ECO sized one late port
register's gate copy (_095886__split_4, ICGx2 to ICGx5 SLVT), inserted 7
slew and 14 hold buffers, moved five constant-output buffers beside their
ports, and rerouted 60 nets to no violation (137, 3, 1, 0). The leakage
step swapped 16,701 cells and cut leakage at SS from 0.652 to 0.304 mW.

================ ======== ======== ======== ======== ========
Stage            Setup SS Hold SS  Setup FF Hold FF  Overflow
================ ======== ======== ======== ======== ========
4_cts            -9.6     +8.8     +166.8   +7.2     \-
5_1_grt          +10.1    +15.3    +191.5   +6.8     0
5_eco (before)   +9.4     +1.8     +198.5   +0.3     0
5_leak (before)  +9.4     +5.8     +198.6   +5.4     0
6_final          +6.1     +25.8    +194.6   +9.4     0
================ ======== ======== ======== ======== ========

make repeat-check passed on r23's place, tree and global-route stages::

   stage_repeat.sh: PASS, 3_place.odb equal (89d91ea019a402da1b25c340486fe670)
   stage_repeat.sh: PASS, 4_cts.odb equal (c7f41ea3028a4d9a99e2440b64184c41)
   stage_repeat.sh: PASS, 5_1_grt.odb equal (b85d2035fe3e7c0b54ad4db5348f1c59)

Sign-off
========

r23's views were committed (af9d0e0), and the clone, moved to that commit
(no stage ran again, every stamp equal), ran ``signoff run
signoff/acrux_das.toml --record -j 4``::

   SIGNOFF PASS acrux_das: 29 passed; not applicable: frozen, antenna, levels, faults, record

================================ ============== ==============
Figure                           r22L           r23
================================ ============== ==============
Setup WNS at SS / TT / FF (ps)   +6.1 / +118.9  +3.5 / +129.2
                                 / +178.6       / +192.5
Hold WNS at SS / TT / FF (ps)    +25.7 / +19.5  +25.8 / +15.8
                                 / +11.9        / +9.4
clk insertion mean, SS (ps)      324.7          328.2
Port skew, worst corner (ps)     34.3           44.6 (SS)
Clock-pin slew at TT (ps)        59.3           56.6
Worst data transition (ps)       \-             291 (shift, SS)
Static drop VDD / VSS            0.88%          0.86% / 0.73%
Power, workload run (mW)         61.4           61.6
Cells, flow count                78,725         78,796
SLVT share                       2.8%           2.5%
Idle / full-load cell power      3.165 / 25.385 3.170 / 25.587
                                 mW, 12.47%     mW, 12.39%
================================ ============== ==============

r23's worst setup path at SS is the output path from the core reset
synchronizer to axi_rready (+3.5 ps); the worst register path is +6.1 ps.
Port skew is within its 46.9 ps window by 2.3 ps: the late register is
u_prefetch.skid_data_q[0][130]_reg (372.9 ps at SS against a mean of
328.2), which the ECO's port-skew step left as it was, with no leaf net of
its branch near the mean and no faster leaf buffer.

The record check did not compare: with --record it wrote r23's 20 figures
to runs/signoff.csv. The coverage and mutants checks ran both benches:
lines 99.73%, branches 98.92% (99.5% and 98.8% by the design's bench
alone); mutants 28 of 30 and 20 of 20 in control logic. Two survived, and
no input at the ports can expose either. Survivor 21 inverts one input bit
of a partial-product majority in term 2 of lane 0 (rtl/das_lane.sv, line
138); the gate's output changes only when a weight's significand bit 0 is
1, and make weight-lsb proves with Yosys's SAT solver that no loaded weight
has it::

   WEIGHT_LSB PASS: significand bit 0 of every loaded weight is 0; bit 1 can be 1

On an RTL copy whose weight significand has bit 0 forced to 1 it printed
``WEIGHT_LSB FAIL: bit 0 not proved``. Survivor 16 holds the scheduler
gate's enable at 1 (rtl/das_clkctl.sv, line 46), so the gate stays open
(21,205 edges of clk_sched in the workload run against 15,441). The
registers that the extra edges move are read only under a valid bit that
those edges cannot set. This is argued from the RTL and not proved; in a
scratch run the 16 runs of both benches, from zeros and from all ones,
gave equal values on every port in every cycle with and without the
mutant.

The project's own checks on r23's build passed::

   XPROP PASS: 2809 clk and 260 pclk edges checked, no unknown control output       (make xprop, RTL)
   XPROP PASS: 2809 clk and 260 pclk edges checked, no unknown control output       (make xprop-final)
   SCAN PASS: 16 chains, 200 bits each, 930 shift cycles                            (make scan-check)
   VIEWS PASS: every port figure within 5.0 ps at SS and FF                         (make views-compare)
   POWER busy 25.5874 mW, idle 3.1697 mW, ratio 12.39% (limit 15%)                  (make idle-power, sign-off SS SPEF)

The clone was then moved to commit 210ea1a, which changed no stage input,
and plain ``make signoff`` ran with an empty HOME. No stage ran again; the
recipe's tool check, sign-off and own checks printed::

   TOOLS PASS: 18 commands, the ASAP7 platform and read_slang found
   SIGNOFF PASS acrux_das: 30 passed; not applicable: frozen, antenna, levels, faults
   XPROP PASS: 2809 clk and 260 pclk edges checked, no unknown control output
   XPROP PASS: 2809 clk and 260 pclk edges checked, no unknown control output
   SCAN PASS: 16 chains, 200 bits each, 930 shift cycles
   POWER busy 25.5874 mW, idle 3.1697 mW, ratio 12.39% (limit 15%)

and make exited 0. Its record check passed 22 of 22 items against the
runs/signoff.csv that the --record run had written.

Before this run, the four-state reset check had elaborated the RTL only.
The records of r19 and r22 that report it on their databases ran it on
the RTL, not on those databases' netlists. make xprop-final is its first
run on a final netlist.

The rule deck ran again with ``signoff run --only drc --seed 2`` and
``--seed 3``, each with its own output folder: each PASS, 0 markers, 89
windows each. Identified by the centre of the cell boundary layer (100/0)
in each window's GDS, rounded to 2 um (an own reading), the three draws
covered 191 distinct windows of 442.

Not run on r23: ``signoff run --release``, and make repeat-check on the
detailed route, ECO, leakage and final stages.
