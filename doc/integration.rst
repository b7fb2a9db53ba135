.. =============================================================================
.. integration.rst    Acrux-DAS hard macro for SoC integrators
.. =============================================================================

##################################
Acrux-DAS Integration Datasheet
##################################

.. contents::
   :local:
   :depth: 1

=========
1 Design
=========

Acrux-DAS is the deformable-attention sampler of the perception SoC. It is
delivered as one flat ASAP7 hard macro, ``acrux_das``, built for 1.066 GHz
(938 ps) on clk with the APB bridge on a 10 ns pclk. The SoC places two
copies, one per camera cluster, and each copy has its own ports, supplies,
clocks and resets. The behaviour at the ports and the registers are given in
the Acrux-DAS Interface Specification, and the function in the Acrux-DAS
Specification.

Each figure below names the run that gave it, and every figure is that of
r23, the run of record. Run r23 is the RTL with the scheduler change of the
Acrux-DAS Interface Specification, section 2.3 (the scheduler acts on
CTRL.ENABLE being cleared), built with the flow of r22L from an empty build
folder. The outline, the pins and the power grid have not changed since r15,
and the LEF abstract of r23 equals that of r19 byte for byte. Section 13
gives the sign-off's verdict on r23.

The block contains nine SRAM macros of the ASAP7 platform, eight
fakeram_256x128 and one fakeram_256x64. They are abstract models with a LEF
view and a typical-only Liberty view and no layout, so every SRAM timing,
power and drop figure in this datasheet is an estimate.

========================
2 Outline and Placement
========================

The outline is a rectangle, long east to west. Its figures are given below.

=============================== ============================== =====
Item                            Value                          Run
=============================== ============================== =====
Outline (die)                   254.772 x 160.920 um           r23
Area                            40,997.9 um2                   r23
Core, inset from every edge     2.160 um                       r23
Site columns, row pairs         4,718 columns of 0.054 um,     r23
                                298 pairs of 0.540 um
Routing layers used inside      M2 to M7 signals, M1 to M9     r23
                                supply
=============================== ============================== =====

The orientations are listed below. A rotation by 90 degrees would put the
edge pins on layers across their preferred direction and turn the M9 supply
straps east to west, so it is not allowed.

========================= ======== ===============================================
Orientation               Allowed  Origin (lower-left corner of the placed outline)
========================= ======== ===============================================
R0, MX                    yes      x a multiple of 0.432 um, y a multiple of
                                   2.160 um
MY, R180                  yes      x = 0.324 um plus a multiple of 0.432 um, y a
                                   multiple of 2.160 um
R90, R270, MXR90, MYR90   no
========================= ======== ===============================================

The origins put every pin on an M4 or M5 track of the SoC (pitch 0.048 um,
offset 0.012 um) and the outline on the SoC's site and row-pair grid, so that
the SoC's rows on either side stay aligned. A mirrored copy mirrors its pin
order and the order of its VDD and VSS straps with it.

The keep-out rules around and over the block are given below.

=============================== ===============================================
Rule                            Value
=============================== ===============================================
Standard cells of the SoC       at least 2.0 um from the outline, rows ending
                                on a tap cell, as the block keeps its own rows
                                from its SRAMs
Two copies                      at least 4.0 um apart, each with its own strip
SoC wires over the outline      none on M1 to M8
SoC wires over the outline, M9  only the supply straps of section 4
Pin access                      M4 from the west and east, M5 from the north
                                and south, through the 2.0 um strip
=============================== ===============================================

M8 is closed too because it carries the block's own straps across the whole
outline (VDD and VSS, 1.6 um wide, each at a 10.8 um pitch). The LEF abstract
obstructs M1 to M8 over the outline.

=========
3 Pins
=========

The 671 signal pins sit on the four edges, read from the LEF abstract of
r23 as listed below. Positions are pin centres along the edge, measured from
the outline's south-west corner in R0.

====== ====== ===== ==================== =====================================================
Edge   Layer  Pins  Span                 Ports, in order along the edge
====== ====== ===== ==================== =====================================================
west   M4     397   y 3.372 to 157.548   axi_rdata, axi_rid, axi_rlast, axi_rready, axi_rresp,
                                         axi_rvalid, axi_araddr, axi_arburst, axi_arcache,
                                         axi_arid, axi_arlen, axi_arprot, axi_arready,
                                         axi_arsize, axi_arvalid, desc_data, desc_ready,
                                         desc_valid
east   M4     150   y 87.372 to 157.548  res_data, res_head, res_last, res_ready, res_tag,
                                         res_valid
north  M5     90    x 73.404 to 166.044  apb_paddr, apb_penable, apb_psel, apb_pstrb,
                                         apb_pwdata, apb_pwrite, clk (123.804), rst_n
                                         (126.204), pclk (128.604), presetn (131.004),
                                         apb_prdata, apb_pready, apb_pslverr, irq
south  M5     34    x 3.660 to 35.340    scan_en, scan_in, scan_out, test_mode
====== ====== ===== ==================== =====================================================

Buses run from bit 0 upward in the direction of the span. Every pin is
0.024 um wide and reaches 0.240 um into the outline. The result pins start
above the SRAM row, and the scan pins lie west of it. The LEF abstract gives
the position of every pin.

================
4 Power Hookup
================

The block has one supply pair, VDD and VSS, and no level shifter or power
switch. Its pins are full-height straps on M9, listed below in R0.

====== ====== ======= ======== ====================================== =====================
Net    Layer  Straps  Width    West edges                             Extent
====== ====== ======= ======== ====================================== =====================
VDD    M9     12      1.6 um   x = 7.76 + 21.6 k um, k = 0 to 11      y 2.151 to 158.769 um
VSS    M9     12      1.6 um   x = 5.36 + 21.6 k um, k = 0 to 11      y 2.151 to 158.769 um
====== ====== ======= ======== ====================================== =====================

The SoC's M9 straps over the block must lie on these straps, at their pitch
and position, and every one of the 24 straps must be fed. The block's grid
runs from M9 through M8, M7 (10.8 um pitch) and M6 and M5 (5.4 um) to the
M1 and M2 rails, and M5 straps at 2.7 um cross every SRAM.

The specification allows a static drop of 3% of the supply per rail (18.9 mV
at 0.63 V). The block's own analysis held every M9 strap at the supply along
its whole length, so its figure counts only the drop inside the block. The
limit is shared as given below.

============================== ======= ========= ================================ =====
Part                           Share   At 0.63 V Measured                         Run
============================== ======= ========= ================================ =====
Block, M9 pins to any cell     1.0%    6.3 mV    0.86% on VDD (5.40 mV),          r23
                                                 0.73% on VSS (4.60 mV)
SoC grid, supply to the        2.0%    12.6 mV   not part of the block
block's M9 pins, worst strap
Total                          3.0%    18.9 mV
============================== ======= ========= ================================ =====

The block's analysis drew 61.6 mW at SS, that is 97.8 mA per copy at
0.63 V (r23). This is the workload's average power with each SRAM at its
modelled power plus the allowance of 3.5 mW per SRAM that the Acrux-DAS
Specification, section 9, sets for the drop.

==========
5 Clocks
==========

clk and pclk are asynchronous to each other, and the block has no clock
generator or divider of its own. The insertion delay from each clock pin to
the registers is given below, as the mean over the registers of the midpoint
of early and late arrival, from the sign-off of r23.

======= =========== =========== =========== =====
Clock   SS          TT          FF          Run
======= =========== =========== =========== =====
clk     328.2 ps    250.0 ps    205.5 ps    r23
pclk    141.4 ps    100.1 ps    78.1 ps     r23
======= =========== =========== =========== =====

The SoC balances each clock pin as one sink with this insertion delay. The
port budgets of section 6 count from the same mean arrival, and the 897 clk
port registers lie within 46.9 ps of it (44.6 ps at SS, 30.9 ps at TT and
22.3 ps at FF, r23). The spread over all registers, from the flow's final
clock report of r23, is listed below.

======= ======= ================ =================== =====
Clock   Corner  Registers        Port registers      Run
======= ======= ================ =================== =====
clk     SS      298.3 to 381.6   309.3 to 372.9 ps   r23
clk     FF      182.3 to 230.8   192.1 to 227.8 ps   r23
pclk    SS      136.9 to 150.4   136.9 to 150.4 ps   r23
pclk    FF      75.2 to 83.2     75.2 to 83.2 ps     r23
======= ======= ================ =================== =====

The flow's report gives the same means as the sign-off (328.2 ps for clk
at SS and 205.5 ps at FF). Where the two differ, the SoC takes the
sign-off's figure. The block's timing assumes 28 ps of setup and 8 ps of
hold uncertainty on both clocks, and the clock jitter at the pins must fit
within it.

============================
6 Port Budgets and Loads
============================

A budget is the SoC's part of the cycle, counted from the block's mean clock
arrival of section 5. For an input it is the latest arrival at the pin after
that edge, and for an output the time from the pin to the SoC's capture,
setup included. The minimum delay is 0 ps in both directions. The budgets are
listed below.

============================== ======= ======================= ======================
Ports                          Clock   Budget in and out       Same-cycle path
============================== ======= ======================= ======================
axi\_                          clk     375 ps                  axi_arready to the AR
                                                               output registers
desc\_                         clk     420 ps
res\_                          clk     470 ps                  res_ready to the
                                                               result output
                                                               registers
apb\_, irq                     pclk    5,000 ps
scan_in[n], scan_out[n], n<15  clk     469 ps
scan_in[15], scan_out[15]      pclk    5,000 ps
rst_n, presetn                 none    bounded to 938 ps
                                       without clock latency,
                                       no hold
scan_en, test_mode             none    constant in each mode
============================== ======= ======================= ======================

In the shift mode every port has 5,000 ps on its clock.

Every other input is registered next to its pin and every other output comes
from a register next to its pin. The block's timing assumes the drivers and
loads below. The input capacitance is the pin and wire load on the SoC's
driver, from the extracted wires of r23 at SS. The Liberty models of
section 12 carry the same figures.

================= ================== ============ ===================== =====
Ports             Driver assumed     Load assumed Input capacitance     Run
================= ================== ============ ===================== =====
axi\_             BUFx2_ASAP7_75t_R  5 fF         at most 1.2 fF        r23
desc\_            BUFx2_ASAP7_75t_R  10 fF        at most 0.9 fF        r23
res\_             BUFx2_ASAP7_75t_R  10 fF        0.8 fF (res_ready)    r23
apb\_, irq        BUFx2_ASAP7_75t_R  10 fF        at most 1.0 fF        r23
scan\_, test_mode BUFx2_ASAP7_75t_R  10 fF        3.1 fF (scan_en),     r23
                                                  others at most 0.8 fF
clk, pclk         BUFx2_ASAP7_75t_R  none         2.8 fF, 10.8 fF       r23
rst_n, presetn    BUFx2_ASAP7_75t_R  none         0.7 fF, 0.7 fF        r23
================= ================== ============ ===================== =====

=========
7 Resets
=========

Each domain has its own active-low reset. Both are synchronized by two
flip-flops on assertion and on release, so the SoC can drive them from any
clock. The resets are given below.

======== ================= ========================== ===============================
Reset    Domain            Minimum low                In reset
======== ================= ========================== ===============================
rst_n    core, clk         3 clk cycles (2.814 ns)    from the second clk edge after
                                                      it falls to the second after it
                                                      rises
presetn  APB bridge, pclk  3 pclk cycles (30 ns)      alike on pclk
======== ================= ========================== ===============================

Both clocks must run while a reset is low. The sequence at power-on is:

1. Start clk and pclk, with rst_n and presetn low.
2. Hold both low for their minimum, then release them in either order.
3. Reset the AXI interconnect segment that serves the block with rst_n,
   because outstanding bursts are abandoned by both sides.
4. Expect an APB access to complete at once with PSLVERR until the bridge
   has seen the core leave reset, two to three pclk cycles after rst_n rises.
5. Write the configuration registers, then set CTRL.ENABLE (section 10).

Either reset can also be asserted alone during operation. What each does at
the ports is given in the Acrux-DAS Interface Specification, section 6. With
test_mode at 1 both synchronizers are bypassed and the resets act straight
from their pins.

=========
8 Scan
=========

The block has full scan with one chain set per clock domain, so no chain
crosses between clk and pclk. The chains, as traced in the final database of
r23, are listed below.

========= ======= ============= ========== =====
Chains    Clock   Length        Inverting  Run
========= ======= ============= ========== =====
0 to 13   clk     730 each      no         r23
14        clk     729           yes        r23
15        pclk    96            no         r23
========= ======= ============= ========== =====

Chain n runs from scan_in[n] to scan_out[n]. The chains hold 11,045 scan
flip-flops, and an inverting chain returns the complement of the bit shifted
in. The SRAMs are not on a chain.

The test controls are set as given below.

============== ============ ============ ====================================
Signal         Functional   Shift        Effect
============== ============ ============ ====================================
scan_en        0            1            selects SI on every scan flip-flop
                                         and opens every clock gate
test_mode      0            1            hands both resets to their pins
rst_n, presetn section 7    1            held released while shifting
clk, pclk      938 ps,      10 ns each
               10 ns
============== ============ ============ ====================================

The SoC ties scan_en and test_mode to 0 in mission mode, since the
functional timing takes them as constants. Only the functional and the shift
modes are timed. A shift through all sixteen chains passed on the final
netlist of r23.

=====================
9 AXI Read Master
=====================

The block reads feature maps through an AXI4 read master with 256-bit data
and no write channels. Its attributes are listed below.

================== ==============================================================
Attribute          Value
================== ==============================================================
ID                 one, axi_arid = 0, so data returns in request order and
                   axi_rid is ignored
Burst              INCR, 32-byte beats (axi_arsize = 5), 1 to 16 beats
Address            40 bits, 64-byte aligned, no burst crosses a 4 KB boundary
                   (a row that would cross is split)
Cache, protection  axi_arcache = 4'b0011, axi_arprot = 3'b000
Outstanding        at most 32 bursts and 256 beats, counted from the AR
                   handshake to the R beat
Ready              axi_rready from a register with a two-entry skid buffer,
                   axi_arready acting on the AR registers in the same cycle
Error              axi_rresp[1] = 1 marks an error beat, whose data is replaced
                   by zeros, and sets IRQ_STATUS.AXI_ERROR
Round trip         256 cycles per job for groups of at least three queries
                   with up to 200 cycles from AR to the first R beat
================== ==============================================================

The outstanding limit sizes the interconnect's read tracking for each copy.
The round-trip figure and its derivation are in the Acrux-DAS Interface
Specification, section 8.

=====================
10 Enable and Idle
=====================

Operation is started and stopped by CTRL.ENABLE (address 0x004, bit 0),
which resets to 0. The steps are listed below.

============================== ====================================================
Step                           Rule
============================== ====================================================
Configure                      with ENABLE = 0 and STATUS.BUSY = 0, otherwise the
                               write is refused with PSLVERR
Start                          set ENABLE, after which the descriptor input
                               realigns at the next group header
Stop                           clear ENABLE, after which new beats are refused
                               at once and the accepted work finishes
Done                           STATUS.BUSY (address 0x008, bit 0) reads 0
============================== ====================================================

With ENABLE at 0 or no descriptors to process, the root clock gates of the
scheduler, prefetcher, read capture and lanes close and every SRAM clock is
gated. The descriptor input, control state, registers, output stage and APB
bridge stay on the running clock. The SoC keeps clk running between frames,
and no clock stop is needed to meet the idle limit of section 11.

===========
11 Power
===========

Power is taken at SS (0.63 V, 100 C) on the extracted wires of r23 with the
activity of the workload run of the testbench on the final netlist. Full load
is the sustained window of that run (6,347.9 to 17,153.7 ns) and idle its
quiet tail (17,789.1 to 19,889.8 ns), in which clk runs and no port offers a
transfer. The table below was written by ``make power-report`` with the
final database of r23 and the sign-off's SS extraction
(``POWER_SPEF=build/signoff/acrux_das/parasitics/SS.spef``).

================================== ========== ========== =====
Part                               Full load  Idle       Run
================================== ========== ========== =====
Standard cells, internal           14.368 mW  1.844 mW   r23
Standard cells, switching          10.911 mW  0.866 mW   r23
Standard cells, leakage            0.309 mW   0.460 mW   r23
Standard cells                     25.587 mW  3.170 mW   r23
SRAM macros (9), internal          12.287 mW  0.000 mW   r23
SRAM macros (9), switching         0.027 mW   0.000 mW   r23
SRAM macros (9), leakage           1.160 mW   1.160 mW   r23
SRAM macros (9)                    13.474 mW  1.160 mW   r23
Block                              39.062 mW  4.330 mW   r23
================================== ========== ========== =====

Idle standard-cell power is 12.39% of full load, within the specification's
15% (r23). Of the SRAM power at full load, the eight feature SRAMs draw
13.020 mW and the list SRAM 0.454 mW.

The SRAM rows are estimates. The fakeram Liberty is characterized at 0.7 V
and 25 C only and is read unscaled at SS. It charges a fixed energy per clock
edge (1.345 pJ) and per pin toggle (0.013 pJ), whatever the slew or load, and
a fixed leakage of 128.9 uW per macro, which makes up the whole idle SRAM
figure, since every SRAM clock is gated when idle.

The sign-off's power figure is 61.6 mW at SS in r23. It is the average over
the whole workload run, reset and idle tail included, with the 3.5 mW
allowance added to each SRAM, and it is the figure behind the drop of
section 4.

=================
12 Hand-off Views
=================

The views are built from the final database of r23 by ``make views`` into
build/flow/views. The LEF abstract and the four Liberty models are also kept
in the views folder of the project, and the sign-off of r23 held them equal
to the ones built. The views are listed below.

====================== ========================== ===================================
View                   File                       Contents
====================== ========================== ===================================
Abstract               acrux_das.lef              outline, signal pins on their edges
                                                  and layers, VDD and VSS on M9,
                                                  obstruction over M1 to M8
Timing, slow           acrux_das_ss.lib           functional mode at SS, extracted
                                                  wires, propagated clocks
Timing, fast           acrux_das_ff.lib           functional mode at FF, alike
Timing, early          acrux_das_ss_early.lib,    as the two above, with the early
                       acrux_das_ff_early.lib     clock-to-output tables, for min
                                                  analysis
Layout                 acrux_das.gds              routed block, SRAMs as empty cells
Netlist                acrux_das.v                without physical-only cells
Netlist, physical      acrux_das.phys.v           with fill, tap and decap cells
Parasitics             acrux_das.spef             extracted wires, platform rules
Constraints            acrux_das_func.sdc,        each mode, written out with the
                       acrux_das_shift.sdc        mean-arrival references resolved
====================== ========================== ===================================

The GDS holds no SRAM layout, so the SoC merges the layouts of the nine
memories it uses in place of the fakeram abstracts. The shift mode has no
Liberty model, and its timing at the SoC's scan ports is the budget of
section 6.

================
13 Open Items
================

The sign-off of r23 passed. The run that recorded its figures ended::

   SIGNOFF PASS acrux_das: 29 passed; not applicable: frozen, antenna, levels, faults, record

and ``make signoff`` on the same build, comparing those figures, ended::

   SIGNOFF PASS acrux_das: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands in its open-item list. The checks that had nothing to judge
are listed below with the sign-off's reasons.

============ ==================================================================
Check        Reason given
============ ==================================================================
frozen       the configuration freezes nothing
antenna      the kit has no antenna rules
levels       no macro is a hardened block with a GDS and no netlist
faults       no fault is listed for this run
record       in the run made with --record, its 20 figures were written, not
             compared; in the later run it passed 22 of 22 items
============ ==================================================================

The project's own checks on r23 passed, as listed below.

========================== ======================== ====================================
Check                      Target                   Result
========================== ======================== ====================================
Four-state reset, RTL      ``make xprop``           2,809 clk and 260 pclk edges, no
                                                    unknown control output
Four-state reset, final    ``make xprop-final``     2,809 clk and 260 pclk edges, no
netlist                                             unknown control output
Scan shift                 ``make scan-check``      16 chains, 200 bits each, 930 shift
                                                    cycles
Views against the block    ``make views-compare``   every port figure within 5.0 ps at
                                                    SS and FF, largest difference
                                                    3.4 ps (axi_araddr[35] at SS)
Idle power                 ``make idle-power``,     12.39% of full load, limit 15%
                           sign-off's SS extraction
========================== ======================== ====================================

The items below are what the sign-off's notes and the datasheet leave as
estimates or unshown.

============================== ===================================================== =====
Item                           Figure or reason                                      Run
============================== ===================================================== =====
SRAM timing, power and drop    estimates: the fakeram views are typical only and     r23
                               have no layout
Rule deck                      ran on 89 of the die's 442 windows a draw; three      r23
                               draws (seeds 2 and 3 beside the sign-off's) covered
                               191 distinct windows with 0 judged markers, and
                               the markers of 16 rules that stock blocks also
                               break are not judged
RTL comparison                 scan_en and test_mode held at 0; 13 of 34,981         r23
                               compare points rest on 20,000 random cycles
Shift-mode timing model        none; the scan ports follow the budget of section 6   r23
============================== ===================================================== =====
