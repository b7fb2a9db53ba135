.. =============================================================================
.. interface.rst    Acrux-DAS ports, registers and ordering rules
.. =============================================================================

####################################
Acrux-DAS Interface Specification
####################################

.. contents::
   :local:
   :depth: 1

==========
1 Ports
==========

Acrux-DAS takes sampling descriptors on a 64-bit valid and ready stream, reads
feature maps through an AXI4 read master with 256-bit data, and delivers results
as 128-bit valid and ready beats. Registers are on APB. The core runs on clk
(938 ps) and the APB bridge on pclk (10 ns), and the two clocks are
asynchronous.

The interfaces are listed below. A budget is the external part of a path,
counted from the mean clock arrival at the port registers, and applies to both
directions of the interface.

==================== ======== ======= ====== ========================================
Interface            Prefix   Clock   Edge   Budget
==================== ======== ======= ====== ========================================
Descriptor stream    desc\_   clk     west   420 ps
AXI4 read master     axi\_    clk     west   375 ps
Result stream        res\_    clk     east   470 ps
APB4 slave           apb\_    pclk    north  5 ns (50% of pclk)
Interrupt            irq      pclk    north  5 ns (50% of pclk)
Clocks and resets             north          none
Scan                 scan\_           south  set per mode in the constraints
==================== ======== ======= ====== ========================================

Every input is registered next to its pin and every output comes from a register
next to its pin, except that axi_arready and res_ready enable their channel's
output registers in the same cycle.

The clock, reset and scan ports are listed below.

=============== ==== ===== ============================================================
Port            Dir  Width Description
=============== ==== ===== ============================================================
clk             in   1     core clock, 938 ps
rst_n           in   1     core reset, active low
pclk            in   1     APB clock, 10 ns
presetn         in   1     APB reset, active low
scan_en         in   1     scan shift enable, 0 in functional operation
test_mode       in   1     test mode, resets taken from the pins, 0 in functional
                           operation
scan_in         in   16    scan chain inputs, chains 0 to 14 on clk and 15 on pclk
scan_out        out  16    scan chain outputs, 0 until the chains are stitched
=============== ==== ===== ============================================================

The descriptor and result ports are listed below.

=============== ==== ===== ============================================================
Port            Dir  Width Description
=============== ==== ===== ============================================================
desc_valid      in   1     descriptor beat offered
desc_ready      out  1     descriptor beat accepted at the edge where both are 1
desc_data       in   64    descriptor beat (section 2)
res_valid       out  1     result beat offered
res_ready       in   1     result beat taken at the edge where both are 1
res_data        out  128   eight BF16 channels (section 3)
res_tag         out  16    query tag of the beat's job
res_head        out  3     head of the beat's group
res_last        out  1     1 on the fourth beat of a job
=============== ==== ===== ============================================================

The AXI4 read master ports are listed below. The master has no write channels.

=============== ==== ===== ============================================================
Port            Dir  Width Description
=============== ==== ===== ============================================================
axi_araddr      out  40    burst address, 64-byte aligned
axi_arlen       out  8     beats - 1, at most 15
axi_arsize      out  3     5 (32-byte beats)
axi_arburst     out  2     2'b01 (INCR)
axi_arid        out  4     0
axi_arcache     out  4     4'b0011
axi_arprot      out  3     3'b000
axi_arvalid     out  1     read request offered
axi_arready     in   1     read request taken at the edge where both are 1
axi_rdata       in   256   read data
axi_rresp       in   2     2'b10 and 2'b11 mark an error beat
axi_rlast       in   1     last beat of a burst
axi_rid         in   4     ignored
axi_rvalid      in   1     read beat offered
axi_rready      out  1     read beat taken at the edge where both are 1
=============== ==== ===== ============================================================

The APB4 slave and interrupt ports are listed below.

=============== ==== ===== ============================================================
Port            Dir  Width Description
=============== ==== ===== ============================================================
apb_psel        in   1     select
apb_penable     in   1     access phase
apb_pwrite      in   1     1 for a write
apb_paddr       in   12    byte address
apb_pwdata      in   32    write data
apb_pstrb       in   4     write byte strobes
apb_prdata      out  32    read data, 0 on an error
apb_pready      out  1     end of the access phase
apb_pslverr     out  1     error response
irq             out  1     interrupt, level, pclk domain
=============== ==== ===== ============================================================

=====================
2 Descriptor Stream
=====================

A beat is accepted at a clk edge where desc_valid and desc_ready are both 1.
Once desc_valid is 1 the producer holds it and desc_data until the beat is
accepted. desc_ready is a register output and can fall for a time at any beat,
for example while the descriptor list has no free slot. It is 0 while ENABLE is
0 and while the core is in reset.

2.1 Beat formats
----------------

Bits [63:62] give the beat type. The fields are given below. Bits not listed are
reserved. The producer writes them as 0 and the block ignores them.

====== ============= ==================================================================
Type   Beat          Fields
====== ============= ==================================================================
01     group header  [2:0] head, [7:4] query count (1 to 15), [20:8] tile_x and
                     [33:21] tile_y (13 bits each, level-0 pixels)
10     query header  [15:0] tag, [36:16] ref_x and [57:37] ref_y (unsigned 13.8 fixed
                     point, level-0 pixels)
11     point         [15:0] attention weight, [31:16] y offset and [47:32] x offset
                     (BF16, offsets in pixels of the point's level), [49:48] point,
                     [51:50] level
00     none          always a format error
====== ============= ==================================================================

A group is a group header, then for each query a query header and 16 point
beats. Beat i of a query (i from 0 to 15) must have level i / 4 and point i mod
4.

2.2 Format errors
-----------------

The following are format errors:

- a beat of type 00
- a group header with a query count of 0
- a beat whose type is not the one expected at its position in the stream
- a point beat whose level and point do not match its index

On a format error IRQ_STATUS.DESC_ERROR is set and the query being received, if
any, is dropped. Its group is closed with the queries already complete, and a
group with no complete query gives no result. Its window is fetched all the
same, because every accepted group header with a nonzero query count opens a
group. Beats are then discarded until a group header. If the offending beat is
itself a group header with a nonzero query count, it starts the next group at
once. A group header with a query count of 0 opens no group.

Every discarded beat sets DESC_ERROR. The bit is set two clk cycles after the
block reads the offending or discarded beat from its input buffer, which can be
long after the beat was accepted while the descriptor list or group table is
full.

2.3 ENABLE and realignment
--------------------------

CTRL.ENABLE resets to 0. When it goes from 0 to 1 the input is unaligned, and
beats are discarded until the first group header. Every discarded beat sets
DESC_ERROR (section 2.2). After rst_n alone the producer may be in the middle of
a group, so software restores the configuration, sets ENABLE, and the stream
realigns at the next group.

Clearing ENABLE stops the acceptance of new beats at once, and the work already
accepted finishes. If a group is open at that point, it is closed as on a format
error (without setting DESC_ERROR) once the beats already accepted have been
written, so that BUSY can fall. If ENABLE is set again before those beats have
been written, desc_ready stays 0 until they have, and the input is then
unaligned as after any rise.

=================
3 Result Stream
=================

A job gives four result beats, k = 0 to 3, which leave one after the other.
Channel 8k + j of the job is in res_data[16j+15:16j] of beat k, as BF16.
res_tag is the job's query tag and res_head its group's head. res_last is 1 on
beat 3.

A beat is taken at a clk edge where res_valid and res_ready are both 1. While
res_ready is 0 the beat and res_valid are held. res_ready acts on the output
registers in the same cycle, so a new beat can follow at every edge. The output
FIFO holds eight beats and every job reserves its four beats before its first
point is issued. Backpressure on res_ready therefore holds back the issue of new
jobs and never the lanes, and no result is lost.

==============================
4 AXI Read Master
==============================

The master uses one ID, so read data returns in request order. Each burst is
INCR with 32-byte beats and at most 16 beats, and never crosses a 4 KB boundary.
At most 32 bursts and 256 beats are outstanding, counted from the AR handshake
to the R beat. axi_rready is a register output backed by a two-entry skid
buffer.

4.1 Feature maps
----------------

The feature map of level l and head h holds 32 BF16 channels of pixel (x, y) in
64 bytes at::

   FM_BASE[l] + h * HEAD_PITCH[l] + y * ROW_PITCH[l] + 64 * x

The sum is taken modulo 2^40. Channel c is at byte offset 2c, little endian. A
pixel exists when 0 <= x < WIDTH[l] and 0 <= y < HEIGHT[l]. Bases and pitches
are 64-byte aligned.

4.2 Requests
------------

A window row is one burst of two beats per pixel for the pixels inside the map,
split at a 4 KB boundary. Beat 0 of a pixel carries channels 0 to 15 and beat 1
channels 16 to 31, channel 16 n + k of the pixel in rdata[16k+15:16k] of beat n.
Rows outside the map and pixels outside the map are not read. Requests are made
in the window order of a fill, levels 0 to 3, rows in ascending y and pixels in
ascending x. The origins are given in the Acrux-DAS Specification, section 4.

4.3 Error responses
-------------------

A beat with rresp of 2'b10 or 2'b11 is an error beat. Its data is replaced by
zeros, IRQ_STATUS.AXI_ERROR is set and processing goes on. axi_rid is ignored.

=============
5 Registers
=============

The registers sit in the core domain and are reached through the APB bridge,
which adds wait states while an access crosses to the core and back. The address
is a 12-bit byte address and data is 32 bits. The register map is given below,
with l from 0 to 3.

============== ================= ====== ============= ===========================================
Address        Name              Access Reset         Fields
============== ================= ====== ============= ===========================================
0x000          ID                RO     0x4441_5301   constant
0x004          CTRL              RW     0             [0] ENABLE
0x008          STATUS            RO     LANES << 8    [0] BUSY, [11:8] LANES
0x00C          IRQ_STATUS        W1C    0             [0] AXI_ERROR, [1] DESC_ERROR
0x010          IRQ_ENABLE        RW     0             [1:0], one enable per IRQ_STATUS bit
0x014          JOB_COUNT         RO     0             jobs whose fourth beat has left at the
                                                      result port, wraps
0x018          MISS_COUNT        RO     0             registered misses in pass and service,
                                                      wraps
0x01C          REFILL_COUNT      RO     0             completed refills, wraps
0x100 + 0x20 l FM_BASE_LO[l]     RW cfg 0             [31:6] address bits 31:6, [5:0] read 0
0x104 + 0x20 l FM_BASE_HI[l]     RW cfg 0             [7:0] address bits 39:32
0x108 + 0x20 l HEAD_PITCH_LO[l]  RW cfg 0             [31:6] pitch bits 31:6, [5:0] read 0
0x10C + 0x20 l HEAD_PITCH_HI[l]  RW cfg 0             [7:0] pitch bits 39:32
0x110 + 0x20 l ROW_PITCH[l]      RW cfg 0             [31:6] bytes, [5:0] read 0
0x114 + 0x20 l WIDTH[l]          RW cfg 0             [13:0] pixels
0x118 + 0x20 l HEIGHT[l]         RW cfg 0             [13:0] pixels
0x11C + 0x20 l WIN_MARGIN[l]     RW cfg 0             [2:0] pixels
============== ================= ====== ============= ===========================================

Registers are word aligned, and an address with paddr[1:0] other than 0 is
unmapped. Bits outside the listed fields read as 0 and ignore writes. STATUS
reads 0x400 at four lanes. BUSY is 1 while any descriptor beat, job, fill,
refill, token or result beat is in the block, the output FIFO included. The
counters are 32 bits and count the events named in the table.

The access rules are given below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Access
     - Response
   * - read of a mapped register
     - data, PSLVERR = 0
   * - write of CTRL, IRQ_STATUS or IRQ_ENABLE
     - performed, PSLVERR = 0
   * - write of a RW cfg register with ENABLE = 0 and BUSY = 0
     - performed, PSLVERR = 0
   * - write of a RW cfg register with ENABLE = 1 or BUSY = 1
     - refused, no change, PSLVERR = 1
   * - write of a RO register
     - no change, PSLVERR = 1
   * - any access to an unmapped address
     - no change, prdata = 0, PSLVERR = 1
   * - any access started while the bridge's copy of the core reset is 1
     - completed at once, prdata = 0, PSLVERR = 1

On a write, pstrb selects the bytes written. A byte whose strobe is 0 keeps its
value, and in IRQ_STATUS it clears nothing. A 1 written to an IRQ_STATUS bit
clears it and a 0 leaves it.

The events that set IRQ_STATUS are an error beat on the R channel (AXI_ERROR)
and a format error or a realignment discard (DESC_ERROR). irq is OR(IRQ_STATUS &
IRQ_ENABLE), computed in the core, synchronized into pclk and driven from a pclk
register.

==========
6 Resets
==========

Both resets are synchronized on assertion and on release by two flip-flops. The
core is in reset from the second clk edge after rst_n falls until the second clk
edge after it rises. rst_n must be low for at least three clk cycles and presetn
for at least three pclk cycles.

The effect of each reset alone is given below.

================ ==================================================================
Reset            Effect
================ ==================================================================
rst_n alone      desc_ready, res_valid, axi_arvalid and axi_rready are 0 while the
                 core is in reset. The core is cleared: registers, configuration,
                 descriptor list, miss queue, FIFOs and counters. ENABLE returns to
                 0. Outstanding AXI bursts are abandoned by both sides, because
                 the interconnect segment is reset with rst_n. While the bridge's
                 synchronized copy of the core reset is 1, an APB access completes
                 at once (pready = 1 in the access phase) with PSLVERR = 1 and
                 prdata = 0.
presetn alone    The core runs on and keeps its registers. The bridge is cleared
                 and apb_pready is 0 while it is in reset. irq is 0 from the third
                 pclk edge after presetn falls to the third after it rises, and
                 then follows the synchronized core level.
================ ==================================================================

A transfer that completed at an edge before the core entered reset is lost with
the reset. No port completes a transfer while the logic behind it is in reset,
because the valid and ready outputs are gated by the core reset, which is itself
a register output. res_last is 0 from the third clk edge after rst_n falls
until the first beat. res_data, res_tag, res_head, axi_araddr and axi_arlen
hold no defined value while their valid is 0.

After rst_n the producer may be in the middle of a group. Software restores the
configuration and sets ENABLE, and the stream realigns at the next group header
with DESC_ERROR set (section 2.3).

An APB access in flight when presetn falls, whose request has already reached
the core, completes in the core (a write takes effect, a read is performed), and
its response is discarded. After presetn rises the bridge waits until the core's
acknowledge of that access has returned to 0 before it sends a new request, so
the first access after presetn is served normally, with extra wait states if
needed.

An APB access already passed to the core when rst_n falls keeps its handshake,
because the request and acknowledge are not reset with the core. The core
performs it if it sees the request before or after its reset, and answers it
with PSLVERR = 1 without performing it if it sees the request during the reset.
A write performed before the reset is cleared by it. The bridge's copy of the
core reset lags by two to three pclk cycles, so a reset shorter than that can
pass without any access being refused.

========================================
7 Contention and Ordering
========================================

The outcome wherever two requests meet on one address or resource is given
below. Where the order is free, the entry says so.

======================================= ==========================================================
Where requests meet                     Outcome
======================================= ==========================================================
Result port, between jobs               Results leave in completion order. A group's pass jobs
                                        leave in arrival order, skipping the diverted ones, then
                                        the diverted jobs in the order of their misses. Every
                                        result of group g leaves before any result of group g + 1.
                                        A job's four beats are consecutive.
Descriptor list port                    Point reads first, then query-header reads, then
                                        descriptor writes. A write that waits is held in the
                                        skid buffer and desc_ready falls. No beat is lost.
Descriptor list slot                    A slot is written only after it has been released, 16
                                        cycles after its job's point 15 hit, and a diverted
                                        job's slot is kept until the job completes.
Feature buffer, fill and reads          Group g reads buffer g mod 2. The fill of group g writes
                                        it only after group g - 2 has released it, that is when
                                        its pass and service have ended and none of its tokens
                                        is in stages 0 to 4.
Feature buffer, refill and reads        A refill writes the buffer in service only after issue
                                        has stopped and no token is in stages 0 to 4. Reads
                                        resume after refill_done.
AXI port, fill and refill               A refill's bursts follow the bursts of a fill in flight,
                                        and its data returns after the fill's data.
Window origin table                     An origin changes when its fill or refill is requested,
                                        while no token of that buffer is in flight.
APB access while BUSY = 1               Reads are served. Writes to CTRL, IRQ_STATUS and
                                        IRQ_ENABLE are performed. Writes to RW cfg registers are
                                        refused with PSLVERR.
Configuration write while ENABLE = 1    Refused with PSLVERR and no change. To reconfigure,
                                        software clears ENABLE, waits for BUSY = 0, writes the
                                        configuration and sets ENABLE.
APB access in flight at presetn         Performed in the core, response discarded, next access
                                        served normally (section 6).
APB access in flight at rst_n           Performed before or after the core reset, or refused
                                        with PSLVERR if the core sees it during the reset. The
                                        order is free (section 6).
W1C and event on one IRQ_STATUS bit     The event wins, and the bit stays 1.
Counter read and counted event          The read returns the count before that cycle's event.
ENABLE cleared during a group           Accepted beats are processed, the open group is closed
                                        (section 2.3).
Format error and group header           A group header with a nonzero query count that ends a
                                        group by a format error starts the next group at once.
Error beat during a fill or refill      Zeros are written in its place and processing goes on.
Reset and transfers                     No transfer completes while the logic behind the port is
                                        in reset (section 6).
======================================= ==========================================================

================
8 Throughput
================

At the configured two lanes a job takes 256 cycles when no point misses, and the
block sustains one job per 256 cycles (512 lane-cycles, which is also the figure
at four and eight lanes) for groups of at least three queries with an AXI round
trip of up to 200 cycles, windows that cross 4 KB boundaries included. At four
lanes the same holds for groups of at least six queries. The derivation and the group sizes at two and eight
lanes are given in the Acrux-DAS Specification, section 7. Smaller groups or
longer round trips leave gaps between groups while the next window is filled.
