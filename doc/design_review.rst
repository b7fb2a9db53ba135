.. =============================================================================
.. design_review.rst    Review findings on the Acrux-DAS specification
.. =============================================================================

###########################
Acrux-DAS Design Review
###########################

=============
1 Findings
=============

The specification was reviewed against the block's targets by working concrete
cases through it. Each finding below gives the failing case, its severity, the
fix or the reason for none, and the testbench run or check that covers it.
Findings S1 to S4 come from a second review of the fixed specification. Run
names are those of the Acrux-DAS Specification, section 13.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 35 15

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Point 15 of a job misses and nothing cancels it in stage 3, so its channel
       cycles read outside the window and the job's result leaves wrong. Its slot
       is freed 16 cycles later while still queued, and the service replays
       another query. In the service a missed point is added twice.
     - high
     - The registered miss cancels the missed point in stages 2 and 3 and its
       remaining channel cycles, in pass and service. A slot is released 16
       cycles after its point 15 passes the hit check.
     - misses
   * - R2
     - Two diverted jobs each hold four of the eight reserved FIFO beats, which
       never arrive. The next job waits forever and the pass never ends.
     - high
     - The freeze cycle that queues a job returns its four credits, and the
       replay reserves them again at point 0.
     - misses
   * - R3
     - The freeze holds the res\_ port register while the consumer takes the
       beat, so it is taken twice. A registered res_ready or axi_arready
       duplicates a beat or an AR request, and a frozen list port loses a
       descriptor beat.
     - high
     - The freeze covers only the issue pipeline, weight unit, read capture,
       lanes and FIFO write side. arready and res_ready enable their output
       registers in the same cycle (480 and 385 ps, registers at the pins). The
       descriptor input and R capture have two-entry skid buffers.
     - handshake
   * - R4
     - At the end of a frame the lane gates close once the scheduler idles, while
       the last point's later channel cycles and the BF16 output are in flight, so
       the last result is stranded. Gate enables reset to closed, so gated
       flip-flops miss their synchronous reset.
     - high
     - Each root-gate request is the scheduler's look-ahead or the unit's own
       occupancy. The output stage is on the free clock. Enable flip-flops reset
       to open.
     - workload (idle tail, every result checked), testbench on netlists
   * - R5
     - desc_ready stays 1 until the edge after rst_n falls, so the producer
       completes a beat that the reset clears.
     - medium
     - Valid and ready outputs are gated by the synchronized core reset, a
       register output, so no port completes a transfer while the logic behind
       it is in reset (see S1).
     - reset_core, reset_apb
   * - R6
     - A point on an integer position has weight factors 65,536, 0, 0 and 0. The
       zero product beside a 2^40 feature sets the alignment, the only nonzero
       product is shifted out, and 1.0 becomes 0.
     - high
     - The weight unit normalizes each corner weight and flags zero weights. The
       lanes align to the largest exponent among nonzero products.
     - arith
   * - R7
     - Features +1.0, -1.0 and 2^-40 at corner weights of 1/4 sum exactly to
       2^-42, but the window keeps only a sticky bit of the third term and gives
       2^-36. Flushing subnormal inputs made products inexact.
     - medium
     - The result is defined as the windowed fused sum, with its width derived
       and the cases where it differs from the exact sum rounded once listed.
       Subnormal inputs and results follow IEEE 754.
     - arith
   * - R8
     - With 3 queries per group and a 100-cycle round trip the window fill takes
       about 642 cycles against 384 of compute. At eight lanes a 200-cycle round
       trip exceeds the fill window.
     - medium
     - The specification states the group size and round trip for which 128
       cycles per head hold, and the outstanding limit is raised (see S4). The
       condition at eight lanes is checked before LANES = 8 is chosen.
     - workload, groups6
   * - R9
     - At eight lanes every bank is read in every cycle. The word read in the
       cycle before a freeze arrives in the frozen cycle, is not captured, and is
       replaced by the missed point's word.
     - high
     - In the freeze cycle the SRAMs are driven from a shadow copy of the
       previous cycle's address and chip enable.
     - bench-lanes
   * - R10
     - The cell ceiling of 100,000 lets synthesis reach 150,000 cells.
     - medium
     - Not adopted. The setting is a ceiling against a runaway netlist, twice
       the estimate because synthesis settings alone move the count by half.
       LANES is set to come nearest 50,000 and the count is reported.
     - cell count of every synthesis
   * - R11
     - A goal of 528 lane-cycles allows 132 cycles per head, 3% above the 128
       that the schedule gives with no bubble per group.
     - medium
     - The goal is 512 lane-cycles, measured over whole groups after the first
       window fill.
     - workload (head_cycles)
   * - R12
     - The catch-all port load bound scan_out and, in shift mode, every non-AXI
       output to 5 fF against the planned 10 fF.
     - medium
     - The catch-all load is 10 fF.
     - sign-off timing check of the constraints
   * - S1
     - rst_n asserted asynchronously at its synchronizer reaches synchronous
       logic through the reset tree on untimed paths, and flip-flops leave the
       reset state at different edges.
     - high
     - Both resets are synchronized on assertion as well as on release.
     - reset_core, reset_apb
   * - S2
     - After rst_n alone the descriptors of the interrupted group ran without
       configuration, and configuration writes were refused while they ran, so
       software was locked out.
     - high
     - CTRL.ENABLE resets to 0 and gates desc_ready. After ENABLE is set the
       stream realigns at the next group header and sets DESC_ERROR.
     - reset_core
   * - S3
     - A large finite offset wraps the 16.8 position back into the image, so a
       point far outside the map samples a pixel inside it.
     - medium
     - Offsets are converted with saturation to [-16384, 16384) pixels and the
       position is 24 bits wide, so a saturated point lies outside every map.
     - edges
   * - S4
     - With every window row split at a 4 KB boundary, 16 outstanding bursts hold
       only half the data in flight, and six-query groups at a 200-cycle round
       trip miss 128 cycles per head.
     - high
     - Up to 32 bursts are outstanding, limited to 256 beats.
     - groups6

=============================
2 Implementation Findings
=============================

The routed designs of r15 and r18 were read against the sign-off's open
classes, and each cause was followed into the flow. The findings below give the case,
its severity, the fix and the run that covers it. Run names are those of
the implementation runs (runs/runs.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 35 15

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - I1
     - Yosys's memory passes merged the words of unpacked register arrays
       (s6_gap, s6_carry, s7_mask, fifo_data and others) into wider words, and
       their flip-flops took the names of other words and bits than the RTL's.
       The comparison with the RTL failed on 956 registers.
     - high
     - Synthesis maps register arrays to flip-flops right after elaboration,
       before any pass can merge words.
     - rtl check, r18
   * - I2
     - scan_en reached 11,245 scan and clock-gate enables through a chain of
       about twenty large buffers built by slew repair, and the weight unit's
       SE pins saw 376 ps at SS against 320 ps.
     - medium
     - The place stage builds a placed four-level tree (clusters of 24, then
       10, then 8) and stops when any SE pin is over 320 ps on the placement
       estimate.
     - electrical check, r18
   * - I3
     - Clock buffers of the SRAM-side registers were placed by the tree builder
       over the SRAM row and legalized into the next channel, so leaf nets
       crossed an SRAM and eight register clock pins saw 65 to 80 ps at TT
       against 60 ps.
     - medium
     - After the tree is built, a buffer that drives only sinks and lies over
       20 um from their centroid moves onto the sink nearest it.
     - clocks check, r18
   * - I4
     - A weak driver (INVx1) on a lane net was estimated at 24 fF and 255 ps
       at global route, just inside the 20% slew margin, and came to 30 fF and
       323 ps once routed. Setup missed by 19.1 ps there, although the routed
       wires are lighter than the estimates on average (88% of the estimated
       capacitance over 918 nets).
     - medium
     - Global route repairs slew with a 35% margin and setup with 10 ps in
       hand. The ECO stage repairs what remains on the extracted wires and is
       the final stage's default source.
     - slack check, r18
   * - I5
     - The technology LEF gives the cuts no resistance, so the flow's own
       extraction took every via as a short, while the sign-off's extraction
       sets the platform's values.
     - low
     - The flow's extractions set the same cut resistances. The ECO session
       then reproduced the sign-off's slack of r15 to 0.01 ps.
     - r16
   * - I6
     - The ECO's detailed route stopped with DRT-1231 on pins of untouched
       nets, and the retry did not fire because the raised error names no pin.
     - medium
     - The stage reads the pins from the router's log and removes the wires
       of each named pin's net before the next attempt.
     - r16, r18
   * - I7
     - The core was sized from every new netlist, and 3.3 um2 more placed area
       would have widened the die past the 41,000 um2 limit of the outline.
     - medium
     - The floorplan takes the core of the RTL freeze (250.452 x 156.600 um)
       as a setting and prints the derivation beside it.
     - goals check, r18
   * - I8
     - write_timing_model leaves out the derates, writes only the late
       clock-to-output table and counts clock latency into the reset arcs, so
       the first timing models were off by up to 451 ps.
     - high
     - The view script times the ports in the same session and sets every
       arc from the block's own derated timing, with the early tables in
       separate files.
     - views-compare, r17
   * - I9
     - The ECO's detailed route never converged and stopped on DRT-1231
       (r16, r18). After two passes over r18's ECO, 1,014 of the router's
       1,019 markers were metal spacing on M1 and M2 between the VDD and VSS
       rails and the tree's root nets, which carry the tree builder's
       double-spacing rule. Read back from the database, their routed pin
       connections sit at single spacing from the rails, which the router
       cannot repair, so it ripped those nets up in every pass and at last
       reached a pin without an access point. Each pass took 23 to 25 minutes.
     - high
     - The ECO stage takes the non-default rule off the clock nets before its
       detailed route; their wires are already drawn. On the same database
       the first pass then took 8:51 and left 204 markers, all at rerouted
       nets.
     - r19
   * - I10
     - The tree builder hung a lane register (g_lane[1].u_lane.s5_weight[0][0])
       on a middle-level net of its gate's tree, 100 um from the driver,
       whose other loads are leaf buffers. Its clock pin saw 76.7 ps at TT
       against 60 ps.
     - medium
     - The ECO stage moves each register on such a net with over 60 ps at SS
       to the nearest leaf net among the net's loads (7.7 um away here).
     - clocks check, r19
   * - I11
     - A branch-alignment BUFx2 drove 43 um of wire to the clock gate of u_fmem
       write group 2 (100 ps of slew, 98.5 ps of delay at SS), so that group
       arrived late and two of its port registers missed the port-skew window
       (57.5 and 47.3 ps against 46.9 at SS).
     - medium
     - The ECO stage sizes up the weakest driver on a late port register's
       clock path, one size at a time, until the register is inside 35 ps,
       and keeps a size only where no more port registers fall outside
       (BUFx2 to BUFx4f here: 34.4 ps worst at SS on r18's wires).
     - clocks check, r19
   * - I12
     - insert_buffer numbers buffer and net names apart, so 523 nets of the
       scan-enable tree took the names of other tree buffers. The SPEF reader
       then took those nets' nodes for pins of the instances and dropped them
       (STA-1652), so the ECO timed the tree's nets without their wires.
     - low
     - The extraction, the ECO and the final stage rename such nets alike
       before writing or reading the SPEF. The place stage still creates the
       names; distinct net names there would rebuild every stage from
       placement and were left for the next full run.
     - r19
   * - I13
     - A clean clone of the flow of r19 gave synthesis, floorplan, grid, scan
       swap, global placement and stitching databases equal to r18's byte for
       byte, but a placed database that differs by one cell mirrored by the
       place stage's optimize_mirroring (22,580 against 22,581). A rebuild
       therefore diverges from r18's database after placement.
     - low
     - Cause found, not removed. The place stage was run twice more side by
       side on r18's stitched database with a database written after each
       step: the databases after the port buffers, the electrical repair,
       the setup repair and the detailed placement were equal byte for byte,
       and only the one after optimize_mirroring differed (22,578 against
       22,581 mirrored cells), so that step alone does not repeat. The tree
       stage ends with the same step (make repeat-check: 29,621 against
       29,617). The clean rebuild r19c passed the whole sign-off with every
       figure equal to r19's and views equal byte for byte, so the flipped
       cells moved nothing the sign-off gives. A flow without both steps
       (r20, commit 0e75a4c) repeated the place, tree and global-route
       stages byte for byte (make repeat-check), but its tree left a lane-0
       branch 151 ps late against its neighbour (-52.3 ps at global route),
       and its ECO stopped on GRT-0703 after sizing a trunk buffer, so it
       was not taken; the flow keeps the steps (runs/r20_repeatable_flow.rst).
     - r19c, r20

=============================================
3 Findings on Release 1.1 (Release 1.2 Work)
=============================================

Release 1.1 (run r19) was read against its records and rebuilt from a clean
checkout. The findings below give the case, its severity, the fix or the
reason for none, and the run that covers it. An item marked open has no fix
in the flow yet.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 35 15

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - A clean clone of d293739, built by ``make signoff`` with an empty build
       folder and an empty HOME, stopped after about five and a half hours at
       the final stage's layout picture (``xvfb-run``: command not found).
       Resumed once xvfb was installed, it ended ``SIGNOFF FAIL``, failed
       ``rebuilt``: the four Liberty models built from the rebuild differ
       from the committed ones by 1,199 to 1,315 entries each. Its hold at
       FF was +3.5 ps, against r19's +4.8 ps.
     - high
     - ``make signoff`` now runs scripts/check_tools.sh before its first
       stage, which names every missing tool and stops. Seen to fail with a
       PATH that lacks yosys, openroad and signoff. The databases' divergence
       is I13 and P7; r23 was built by make from a clean clone and signed
       off.
     - check-tools, r23
   * - P1
     - clk reaches its registers 468.8 ps after the pin at SS, half the period.
       Every gated group is delayed to the latest group's mean by a chain
       ahead of its gate's clock pin; the chains ahead of root gates and on
       the free clock toggle whenever clk runs. The 5% derate on the
       unshared latency costs setup and hold between groups.
     - high
     - Synthesis clock gates are split by register cluster (24 registers
       within 40 um), and every copy is a sink of its root tree, so the
       distance is covered once. Trees are built on the root nets only, the
       free tree's root buffer is removed, the lane trees' buffers take the
       SLVT flavour, and alignment stages that a whole subtree needs go
       ahead of its root once. The latest group before alignment came from
       483.2 to 367.9 ps and the mean insertion at SS from 472.1 to 349.5
       ps at the tree stage; 513 alignment cells against r21's 1,870.
     - r21, r22
   * - P2
     - Leakage is 0.993 mW of the 4.378 mW of idle standard-cell power (r19),
       and no step recovers it on paths with slack.
     - medium
     - A leakage step after the ECO (flow/leakage.tcl) swaps cells one
       flavour down (SL to L or R, L to R), footprint for footprint, timed on
       the ECO's own extraction at SS and FF. It keeps worst setup and hold
       at the smaller of their value and 6 and 5 ps, and reverts every swap
       when its final check fails (seen to fail and revert on a bad input).
       Clock-network cells are never swapped. On r22's routed database it
       swapped 16,961 cells and cut leakage at SS from 0.663 to 0.308 mW.
     - r22
   * - P3
     - Idle leaves the descriptor input, control state, registers, output
       stage and APB bridge on the running clock.
     - medium
     - Open. The table of r21 puts 0.84 mW of idle power (22%) in the
       4,111 registers on the free clock. The outputs of its synthesis gates
       hardly toggle at idle (0.002 mW of switching), so most of that is read
       as the registers hung on the free clock directly; that split was not
       measured. Gating them is an RTL change with the whole bench, coverage
       and mutants to pass again, which was not started.
     - r21
   * - P4
     - The ECO stage's clock step sized up a trunk buffer shared by other
       groups (clkbuf_1_1_0_clk_free, BUFx12 to BUFx24, r20) for one late port
       group, which cost 38.9 ps of setup.
     - high
     - A buffer is a candidate only when every register below it, through
       buffers, is in the late register's group; a gate or macro below it
       excludes it. A size is kept only where worst setup slack does not
       fall. A register behind a split gate copy may have that copy sized
       up or set to SLVT, since the copy drives its group alone. Tried on
       r22's tree database with a 20 ps window (five copies sized).
     - r22
   * - P5
     - The ECO's setup repair stopped on GRT-0703 in the incremental global
       route (r20).
     - high
     - Open. r20's log was not kept. The message belongs to the global
       router's code that builds a net's resistance and capacitance from its
       routed segments, so the repair asked for the parasitics of a net
       whose pin no longer meets the segments that the incremental route
       holds, which fits a resized cell whose pin moved. The case was not
       met in r22 (2 cells resized, 1 hold buffer) and was not reproduced,
       so the stage has no handling for it yet.
     - open
   * - P6
     - The ECO stage takes the tree's double-spacing rule off 405 clock nets
       before its route (I9), because the rule was given to nets whose pin
       connections sit beside the M1 and M2 rails.
     - medium
     - The tree builder gives no rule (-apply_ndr none). The tree stage
       gives its own rule, double spacing on M4 to M7 only, to the trunk and
       the upper tree nets, whose loads are all clock buffers or root gates
       (58 nets in r22); leaf nets keep the default rule. The ECO stage
       keeps the rule through its route.
     - r22
   * - P7
     - The tree's branch latencies depend on cell mirroring, which does not
       repeat (r20: without optimize_mirroring a lane-0 branch came 151 ps
       late), so a clean checkout builds other views (C1).
     - high
     - optimize_mirroring is left out of the place and tree stages. The
       split-gate tree of P1 was built on the placement without it, and its
       latest group is a lane copy at 367.9 ps, no branch out of line. make
       repeat-check passed on r22's 3_place, 4_cts, 5_1_grt, 5_route (eight
       threads) and 5_eco, on r22L's 5_leak and 6_final, and on r23's
       3_place, 4_cts and 5_1_grt. r23 was built by make from a clean
       clone, and the committed views are its own.
     - r22, r23, repeat-check
   * - P8
     - The rule deck ran on 89 of the die's 442 windows in one run.
     - low
     - On r22L, ``signoff run --only drc`` ran with seeds 2 and 3, each with
       its own output folder, beside the sign-off's own draw: each PASS, 0
       markers, 89 windows each. Identified by the centre of each window's
       cell layers in its GDS (rounded to 2 um, an own reading), the three
       draws covered 195 distinct windows of 442. The release run is to
       repeat this.
     - r22L

==================================
4 Findings after Release 1.2 Work
==================================

The scheduler's reaction to CTRL.ENABLE, the project's own checks and the
interface specification were read against the RTL. The findings below give
the case, its severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 35 15

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - CTRL.ENABLE cleared with a group open and no further beats: the
       parser reacted only to the rise of ENABLE, so the group was never
       closed, a diverted job was never served and BUSY stayed 1, and every
       configuration write was refused. Cleared and set again with accepted
       beats still in the input buffer, the block realigned on those beats.
     - high
     - The parser holds a stop request from the clear until its input
       buffer is empty, keeps desc_ready low meanwhile, then closes an open
       group as on a format error without DESC_ERROR, drops a partial query
       and leaves the input unaligned (interface specification, section
       2.3). RTL change after the freeze; the layout was run again (r23).
     - das_stop_tb: stop_open, stop_waiting, stop_sweep; r23
   * - E2
     - The four-state reset check elaborated the RTL only, so scan
       multiplexers, split clock-gate copies, tie cells and repair buffers
       never had a four-state run.
     - medium
     - make xprop-final runs the same bench on the final netlist with the
       kit's cell and SRAM models, from an unknown start, and make signoff
       calls it. Seen to fail with the irq flop's D held unknown.
     - xprop-final, r23
   * - E3
     - CI's floorplan check ran on the global-placement database, before
       stitching, so a chain crossing domains or an empty chain 15 passed CI.
     - medium
     - check-floorplan reads the stitched database and its chain table and
       holds the chains to the rules of the specification, section 10.
       Seen to fail on three rewired copies.
     - check-floorplan
   * - E4
     - The interface specification left open what a count-0 group header
       opens, when DESC_ERROR is set, how the feature address overflows and
       at which edge res_last and irq clear; the specification said a
       saturated point's refill window lies wholly outside the map.
     - low
     - The documents now state the RTL's behaviour: no group, two cycles
       after the beat is read, modulo 2^40, the third edge, and the four
       corners outside the map.
     - documents only
