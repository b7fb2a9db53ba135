.. =============================================================================
.. spec.rst    Acrux-DAS specification, floorplan and clocking
.. =============================================================================

#########################
Acrux-DAS Specification
#########################

.. contents::
   :local:
   :depth: 1

=========
1 Design
=========

Acrux-DAS is the deformable-attention sampler of the perception SoC. For each
query it reads sampling descriptors, stages the feature windows it needs from
memory over AXI, forms the bilinear sample of every sampling point, weights it
by the point's attention weight and accumulates the sixteen points of one head
into 32 BF16 channels. The SoC places two copies, one per camera cluster.

The block is a flat hard macro on ASAP7, closed at 1.066 GHz (938 ps) with nine
SRAM macros. It was planned at about 50,000 standard-cell instances, and the
first synthesis at the chosen two lanes gave 65,420 (runs r01). The sign-off
level ``acrux_das`` is also the top module. It has no hardened partitions, so its own
timing is the flat timing and no partition budgets exist. Ports, registers and
the behaviour seen at them are specified in the Acrux-DAS Interface
Specification.

The units are listed below with the plan's size at four lanes and the size
that the first synthesis gave at two lanes (runs r01).

============== ======================= ==================================== ======== ========
Unit           Modules                 Function                             Plan,    r01,
                                                                            4 lanes  2 lanes
============== ======================= ==================================== ======== ========
Scheduler      das_sched, das_missq    descriptor input and list, job       7,000    2,990
                                       issue, miss queue and miss service
Weight unit    das_weight              position, hit check, corner          3,000    13,457
                                       weights, freeze source
Prefetcher     das_prefetch, das_fmem  AXI read master, window fill, bank   6,000    11,415
                                       ports
Lanes          das_lane, das_out       corner products, fused sum, FP32     32,000   34,269
                                       accumulation, BF16 output
Control        das_apb, das_regs,      APB bridge, registers,               2,000    3,289
               das_clkctl              synchronizers, root clock gates
Total                                                                       50,000   65,420
============== ======================= ==================================== ======== ========

The counts include buffers and leave out tap cells. r01 gives the registers
(3,289) but not the scheduler, the APB bridge or the clock control, so the
scheduler row of r01 holds what the total leaves for those three and the
control row holds das_regs alone. The units differ from the plan for the
reasons below.

- Each lane takes about 15,200 cells against the planned 8,000, from its
  four 8 x 25 bit products, the 36-bit alignment shifters of the fused sum
  and the three-stage FP32 adder with its leading-zero count. The lanes row
  at two lanes holds two lanes and the output stage (3,833).
- The weight unit is four times its plan, because the four corner weights
  are formed and normalized in parallel within one cycle.
- The prefetcher (8,935) and the feature memory logic (2,480) are mostly wide
  registers: the two-entry R skid buffer and the two staging slots, 256 bits
  each, and the 512-bit read capture and the shadow read address beside the
  macros.
- The scheduler, counted with the APB bridge and the clock control, came out
  at less than half its estimate. r01 does not break it down further.
- The registers alone exceed the control estimate. They hold eight
  configuration registers for each of the four levels and three 32-bit
  counters.

SRAMs, clock gates and synchronizers are used only through their wrappers
(das_sram_256x64, das_sram_256x128, das_icg, das_sync, das_rst_sync). The
memories are listed below.

============== ================ ==============================================
Instance       Macro            Use
============== ================ ==============================================
u_list         fakeram_256x64   descriptor list, 15 slots of 17 entries
u_fm0 to u_fm3 fakeram_256x128  buffer 0, banks 0 to 3
u_fm4 to u_fm7 fakeram_256x128  buffer 1, banks 0 to 3
============== ================ ==============================================

The size is set by LANES in das_pkg (macro ``DAS_LANES``), which can be 2, 4 or
8. A point then takes CYCLES_PER_PT = 32 / LANES cycles. Four lanes were
planned. After the first synthesis LANES is set to the supported value whose
cell count is nearest 50,000, and eight lanes are chosen only if the group sizes
of the SoC meet the condition of section 7. The first synthesis gave 92,351
cells at four lanes and 65,420 at two (runs r01), so LANES is 2. The frozen
RTL, retimed after the first placement, synthesizes to 66,309 cells (runs
r15), and to 66,103 once register arrays are mapped before optimization
(runs r18). A job then takes 256 cycles and a head 512 lane-cycles, the same work
per lane as 128 cycles at four lanes. LANES must not exceed 8, because the
freeze of section 6 needs at least four cycles per point.

===================================
2 Work Units and Descriptor Stream
===================================

The producer sorts descriptors by reference-point tile and, within a tile, by
head. A group is one tile and one head. It is a group header, then for each
query a query header and sixteen point beats in level-then-point order. The
group header gives the head, the query count (1 to 15) and the tile origin in
level-0 pixels. The query header gives the query tag and the reference point in
level-0 pixels. A point beat gives the level and point index, the x and y
offsets in pixels of its level and the attention weight, all three in BF16. The
producer folds the half-pixel convention into the reference point and offsets.
Bit fields, format errors and the realignment after ENABLE rises are given in
the Acrux-DAS Interface Specification, section 2.

A job is one query of one group. It has sixteen points and gives 32 output
channels in four result beats of eight channels.

The scheduler writes query headers and point beats into the descriptor list. The
list holds 15 slots of 17 entries, entry 0 for the query header and entry 1 + i
for point i, at address 17 s + k for slot s and entry k. A query header needs a
free slot, and the input stalls until one is free. Group headers go to a group
table that holds two groups, the one being processed and the next.

A slot is released RELEASE_DELAY = 16 cycles after its job's point 15 passes the
hit check. Once point 15 has hit, the job can no longer be diverted, so the
slot's entries are not needed again. A diverted job keeps its slot while it
waits in the miss queue.

Groups are processed in arrival order, and group g uses feature buffer g mod 2.
Every accepted group header with a nonzero query count opens a group and takes
the next buffer, even when a format error later leaves the group with no
complete query. Its window is then still fetched and its pass is empty. A job
can issue only when all 17 of its list entries are written.

===============================
3 Pipeline and Cycle Budget
===============================

A token is one channel cycle c (0 to CYCLES_PER_PT - 1) of one point. Lane i
computes channel c * LANES + i, which lies in word cg = (c * LANES) / 8 at
element (c * LANES + i) mod 8. The scheduler issues one token per cycle, with no
bubble between points, jobs or groups, so a job takes 16 * CYCLES_PER_PT cycles
(128 at four lanes). Every valid token reads all four banks of its buffer.

The stages of a point are given below. Cycle 0 is the cycle in which the point's
first token (c = 0) is in stage 0, and the later tokens follow one cycle apart.

====== ================ ===========================================================
Cycle  Unit             Work
====== ================ ===========================================================
0      scheduler        token in stage 0, list address of the point presented
1      weight unit      s1 registers valid, list word out of the SRAM, BF16 offsets
                        converted to fixed point
2      weight unit      position, floor, fraction and hit check, miss registered,
                        product frac_x * frac_y
3      weight unit      bank addresses to the SRAMs (rd_valid, rd_buffer, rd_addr),
                        corner factors and their leading-zero count, freeze cycle
                        of a missed point
4      weight unit,     SRAM words out and captured beside the macros, corner
       feature memory   weights normalized and registered (s4_weight, s4_token)
5      lanes            words and weights registered at each lane
6, 7   lanes            corner products, exponent differences
8      lanes            alignment with sticky bits
9-11   lanes            four-term sum, normalization, rounding to FP32
12-15  lanes            FP32 accumulation, result registered for a last-point token
16 on  output           BF16 rounding, beat assembly, FIFO write
====== ================ ===========================================================

The first token of a point reaches its accumulator within 16 cycles of its
issue, which is the window that the replay rules of section 6 assume. A
channel's accumulator is revisited every CYCLES_PER_PT cycles, at least every
four, so the four accumulation cycles need no forwarding. At eight lanes the
accumulator is written in exactly the cycle in which it is read again.

Each stage holds at most 20 to 25 gate levels at the slow corner. The 33-bit
lane product takes two stages. In cycle 4 only the buffer select follows the
SRAM output, because the macro's clock-to-output time takes a quarter of the
cycle (section 12).

The list SRAM has a single port. Point reads (c = 0 tokens) have priority, then
query-header reads, then descriptor writes. A job's query header is read in the
cycle in which the previous job's last token is in stage 0, so that jobs follow
back to back, and is passed to the weight unit with s1_header. The weight unit
keeps it in one header register and takes the tag and reference point from it
only with the job's point 0, never for a token in stage 2 or later. A job's
point 0 issues only when no c = 0 token is in stages 0 to 2 and no freeze is
active, which costs no cycle at four or more cycles per point and makes every
decision on credits and queues final. The descriptor input has a registered
ready and a two-entry skid buffer, so a write that waits for the port never
loses a beat.

Each lane hands the FP32 result of a last-point token to das_out, which rounds
it to BF16, assembles beat k = (c * LANES) / 8 and writes complete beats into an
eight-entry FIFO. A job issues its point 0 only when four FIFO beats are
reserved. The credit counter is 8 at reset, is decreased by 4 at a job's point
0, increased by 4 when a job is diverted and by 1 for each beat taken at the
port. The FIFO therefore never overflows and res_ready never stalls the
datapath.

======================================
4 Feature Memory and Window Mapping
======================================

Each buffer holds one head's window at all four levels, an 8 x 8 pixel window
per level. Buffer 0 is u_fm0 to u_fm3 (banks 0 to 3) and buffer 1 is u_fm4 to
u_fm7. The window origin (ox, oy) is kept for each buffer and level as a signed
16-bit pixel coordinate. Window pixel (u, v), with u and v from 0 to 7, is map
pixel (ox + u, oy + v) of that level. The address of a feature map pixel in
system memory is given in the Acrux-DAS Interface Specification, section 4.

The placement of a window pixel in the banks is given below.

============= ======================================================
Item          Rule
============= ======================================================
Bank          b = 2 v[0] + u[0]
Address       {l[1:0], v[2:1], u[2:1], cg[1:0]}, 8 bits
Word cg       channels 8 cg to 8 cg + 7
Channel 8cg+k bits [16k+15:16k] of word cg
============= ======================================================

The four bilinear corners (u, v), (u + 1, v), (u, v + 1) and (u + 1, v + 1) have
four different parity pairs, so they lie in four different banks and are read in
one cycle. Four levels of 16 pixels of four words fill the 256 words of a macro
exactly. A point hits when 0 <= floor_x - ox <= 6 and 0 <= floor_y - oy <= 6,
which keeps its right and lower corners inside the window.

4.1 Fill
--------

A group's fill is requested for buffer b = g mod 2, head h and tile origin (x0,
y0). At each level l the origin is ox = (x0 >> l) - WIN_MARGIN[l] and oy = (y0
>> l) - WIN_MARGIN[l]. The window is read level by level from 0 to 3, row by row
from v = 0 to 7 and in ascending x. A row whose y lies outside the map is
written as zeros without a read. In any other row, the pixels inside the map
form one INCR burst of two beats per pixel, split where it would cross a 4 KB
address boundary, and the pixels outside the map are written as zeros. This
gives zero padding at the map edges. Beat 0 of a pixel carries channels 0 to 15
(word cg0 in rdata[127:0], cg1 in rdata[255:128]) and beat 1 carries channels 16
to 31 (cg2, cg3). A full fill is 512 beats in 32 rows of 16.

4.2 Refill
----------

A refill rewrites one level of the buffer in service, with its origin at the
missed point's floor minus 3 in x and y. The missed point then lies at window
position 3 in both axes and hits with three pixels of margin on each side. A
refill follows the fill rules for its one level (at most 128 beats) and waits
behind any fill in flight, because the port has one AXI ID and data returns in
order. The origin table is updated when a fill or refill is requested.

4.3 Bank writes
---------------

A bank takes one word per cycle. A beat's two words go to one bank, and the next
pixel of the row goes to the other bank of the pair, so a staging register per
bank sustains one beat per cycle. fill_done[b] is 1 from the cycle after the
last word of the fill is written until the edge at which the next fill request
for b is accepted. refill_done is a one-cycle pulse after the last word of a
refill is written. Up to 32 bursts and 256 beats are outstanding (section 7).

The lanes read only the buffer of the group being issued. A fill of group g
writes buffer g mod 2 only after group g - 2 has released it, and a refill
writes the buffer in service only after issue has stopped and no token is left
in stages 0 to 4. A macro is therefore never read and written in the same cycle,
and the RTL asserts it.

==============
5 Arithmetic
==============

The datapath is bit exact, and the reference model (model/das_arith.py) follows
this section. Values are written as a signed integer times a power of two.
Subnormal inputs and results follow IEEE 754 and are never flushed.

5.1 Inputs
----------

A BF16 value x has sign s = x[15], exponent e = x[14:7] and fraction m = x[6:0].
Its significand is sig = {e != 0, m} (8 bits) and, for e below 255, its value is
(-1)^s * sig * 2^(max(e, 1) - 134). With e = 255 it is Inf when m = 0 and NaN
otherwise.

5.2 Position
------------

At level l the reference coordinate is rx = ref_x >> l, which keeps 8 fraction
bits by truncation. A BF16 offset is converted to signed fixed point with 8
fraction bits, rounding toward minus infinity (floor of value * 256), and is
saturated to the raw range [-2^22, 2^22 - 1], which is -16384 to 16384 - 1/256
pixels. +Inf and NaN give 2^22 - 1 and -Inf gives -2^22. The position is
px = rx + offset, a signed 16.8 value in 24 bits, with floor_x = px >> 8
(arithmetic, 16 bits) and frac_x = px[7:0]. The y axis is alike.

The widths follow from the ranges. rx is below 2^13, so px lies in
[-2^14, 2^13 + 2^14) and never overflows 16 integer bits. A positively saturated
offset gives floor_x >= 16383, beyond every map (WIDTH and HEIGHT are at most
16383) and every fill window (ox is at most 8191). A negatively saturated one
gives floor_x <= -8193. A saturated point therefore misses the fill window, its
four corners lie outside the map, and it samples zeros. Without saturation a
large finite offset would wrap back into the image.

5.3 Corner weights
------------------

For the corner at floor_x + dx (dx = 0 or 1) the x factor is fx = 256 - frac_x
for dx = 0 and frac_x for dx = 1, and fy is alike. The corner's weight factor
wxy = fx * fy lies in [0, 65536] and needs 17 bits. The corner at window
position (u, v) = (floor_x - ox + dx, floor_y - oy + dy) goes to bank 2 v[0] +
u[0], and the four corner weights are handed to the lanes in bank order.

The weight unit forms each corner weight once per point from the attention
weight a = (sa, ea, ma) with siga = {ea != 0, ma}. The fields are given below.

=========== =============================================================
Field       Rule
=========== =============================================================
zero        wxy = 0, or ea = 0 and ma = 0
nan         ea = 255 and ma != 0, and not zero
inf         ea = 255 and ma = 0, and not zero
lz          leading zeros of wxy in 17 bits (0 to 16)
significand siga * (wxy << lz), 25 bits
exponent    max(ea, 1) - lz, signed 10 bits
sign        sa
=========== =============================================================

The value of a corner weight is (-1)^sa * significand * 2^(exponent - 150).
Normalizing wxy puts its leading one at bit 16, so a weight's exponent states
its size and the lanes align by exponent alone. A zero corner takes no part in
the sum, whatever its feature holds (Inf and NaN included).

5.4 Lane products
-----------------

A lane forms one term per bank from the feature f = (sf, ef, mf) with
sigf = {ef != 0, mf}. The term is decided as given below, in the order of the
table.

========== =====================================================================
Term       Condition
========== =====================================================================
absent     the corner weight's zero flag is set
NaN        f is NaN, the weight's nan flag is set, or the weight is Inf and f is
           zero
Inf        f is Inf or the weight is Inf, with sign sf ^ sa
finite     P = sigf * significand (33 bits), E = max(ef, 1) + exponent, value
           (-1)^(sf ^ sa) * P * 2^(E - 284)
========== =====================================================================

Both products (the weight unit's and the lane's) are exact, subnormal inputs
included. A finite term with P = 0 comes from a zero feature. It adds nothing
and takes no part in the exponent maximum.

5.5 Fused four-term sum
-----------------------

The four terms of a lane form one fused sum after the fused floating-point
datapath of J. Arias García, "Implementação em hardware reconfigurável de
operadores matriciais para solução numérica de sistemas lineares"
(reconfigurable hardware implementation of matrix operators for the numerical
solution of linear systems, doctoral thesis, Universidade de Brasília, 2014),
section 4.2, and its FP-FMAC of section 4.4. The products are not normalized
again. They are aligned in a widened fixed-point window, added, normalized once
and rounded once.

Special values come first. Any NaN term gives NaN. Otherwise +Inf and -Inf
together give NaN, and any Inf gives Inf of its sign. Otherwise let T be the
finite terms with P != 0. If T is empty the sum is +0.

The window is W = 36 bits (the 33 product bits and 3 guard bits) plus one sticky
position. Let Emax be the largest E in T. For each term t of T, with
d = Emax - E_t::

   V_t      = floor(P_t * 8 / 2^d)                 36 bits
   sticky_t = 1 if P_t * 8 mod 2^d != 0, else 0
   X_t      = 2 V_t + sticky_t
   S        = sum over T of (-1)^sign_t * X_t      exact, 40-bit signed

If S = 0 the sum is +0. Otherwise the sum is S * 2^(Emax - 288) rounded once to
FP32, to nearest even, with gradual underflow and overflow to Inf. A nonzero S
that rounds to zero gives a zero with the sign of S.

The width is derived from the terms. P is below 2^33, so X is below 2^37 and the
sum of four terms fits 40 signed bits. The window holds the whole product of the
term that sets Emax, so the largest term is never truncated. With normal
operands P is at least 2^30, and the 3 guard bits put the leading one of its X
at bit 34 or higher. With one subnormal operand P is still at least 2^23
(leading one of X at bit 27 or higher), and a product of two subnormal operands
is below 2^-250 and has no effect on an FP32 result. Section 5.6 shows that the
rounding is exact as long as the leading one of S stays at bit 25 or above,
which for normal operands holds unless the largest terms cancel by about ten
bits. With fewer guard bits, ordinary effective subtractions would already reach
the difference cases. More guard bits would not remove them, because the first
vector below differs for any window narrower than the exponent range.

5.6 Where the windowed sum differs from the exact sum
-----------------------------------------------------

The result is defined as the windowed sum above. It equals the exact sum of the
four terms rounded once to FP32 except in the cases listed here. Let tau be the
number of terms with sticky_t = 1. The exact sum, in units of X, differs from S
by less than tau.

1. No term has bits below the window (tau = 0). S is exact, and the sum equals
   the exact sum rounded once.
2. One term has bits below the window (tau = 1) and the leading one of S is at bit
   25 or above. The result keeps bit 2 and up, so every rounding midpoint is an
   even number of units, while S is odd and the exact sum lies strictly between
   S - 1 and S + 1. Both round alike. A subnormal result only makes the last
   place coarser.
3. Reduced precision. The largest terms cancel, so that the leading one of S is at
   bit 24 or lower, while some term has bits below the window. At bit 24 the
   sticky position becomes the round bit and decides a tie. Below that it appears
   in the result as a real bit, and the value can differ by far more than the last
   place.
4. A halfway case decided below the window. Two or three terms have bits below the
   window, and their combined error can exceed one unit. With two, S can land
   exactly on a midpoint and round to even. With three, S can lie just past a
   midpoint that the exact sum has not reached. The results then differ by one
   unit in the last place.

One vector of each difference case is given below. The features and their wxy
are in corner order (0, 0), (1, 0), (0, 1), (1, 1), and values are hexadecimal.

========== ====== ========= =================== ======== ========
Case       Weight frac x, y Features            Windowed Exact
========== ====== ========= =================== ======== ========
3          3F80   128, 128  3F80 BF80 2B80 0000 2D800000 2A800000
3, tie     3D5C   158, 86   C7E7 4837 3920 C85C 3FC04908 3FC04909
4, tau = 2 43C5   46, 22    9F62 1F2F 32C1 B2A9 3507634E 3507634D
4, tau = 3 BF4F   194, 98   35B8 B5EF 489E 3594 C6BD8408 C6BD8407
========== ====== ========= =================== ======== ========

In the first vector every wxy is 16384 and the products are 2^-2, -2^-2 and
2^-42. The first two cancel, only the sticky of the third survives (S = 1, Emax
= 252), and the result is 2^-36 instead of 2^-42. In the third vector S sits
exactly on the midpoint of its last place. The arith case of the testbench
carries these vectors and further ones of cases 3 and 4, each placed so that the
low bits of the FP32 sum reach the BF16 output.

5.7 Accumulation
----------------

Each lane keeps CYCLES_PER_PT FP32 accumulators, one per channel cycle. A
channel's accumulator is +0 before point 0 and takes acc = acc + sum for points
0 to 15 in level-then-point order. The addition is IEEE 754 FP32, round to
nearest even, with gradual underflow and overflow to Inf. Inf - Inf gives NaN, x
+ (-x) gives +0 and (-0) + (-0) gives -0. Every NaN result is the canonical
quiet NaN 0x7FC00000.

5.8 Output
----------

The final accumulator is rounded to BF16, to nearest even, with overflow to Inf
and subnormals kept. A NaN gives 0x7FC0. A negative accumulator too small for
BF16 gives -0 (0x8000).

5.9 Special values
------------------

The treatment of special inputs is summarized below.

============================================= ==================================
Input                                         Result
============================================= ==================================
offset +Inf or NaN                            saturated to 16384 - 1/256 pixels
offset -Inf                                   saturated to -16384 pixels
attention weight +0 or -0                     point adds nothing (every corner
                                              absent)
attention weight NaN, corner with wxy > 0     NaN sum
attention weight Inf, feature zero            NaN sum
attention weight Inf, feature finite nonzero  Inf sum of sign sf ^ sa
feature Inf or NaN at a corner with wxy = 0   no effect
point on an integer position                  one corner with wxy = 65536, the
                                              other three absent
============================================= ==================================

====================================================================
6 Misses, Freeze and Replay
====================================================================

The hit check runs in cycle 2 of a point's first token. A miss is registered at
the end of cycle 2 in four copies with the same input, each placed near its
loads. The copies and their regions are listed below.

============= =============================================================
Copy          Region
============= =============================================================
miss_sched    scheduler (cancels stages 0 and 1, queues the job)
miss_rd       feature memory read capture and shadow
miss_lane[i]  lane i
miss_out      FIFO write side of das_out
============= =============================================================

Every copy is high for exactly one cycle, cycle 3 of the missed point, called
the freeze cycle. Every token in stages 0 to 3 then belongs to the missed point.
The freeze acts on each part of the block as given below.

================================ ===================================================
Part                             In the freeze cycle
================================ ===================================================
Stages 0 and 1                   tokens invalidated by the scheduler
Stages 2 and 3                   tokens invalidated by the weight unit
Weight unit s4 registers         hold
Feature SRAM reads               address and chip enable taken from a shadow copy
                                 of the previous cycle, so the word that arrives in
                                 the frozen cycle is read again and is present in
                                 the next cycle
Read capture                     holds
Lanes                            registers and accumulator outputs hold, no load
das_out write side               holds and ignores acc_valid
Descriptor input, list writes    run on
R capture, bank writes           run on
FIFO read side, port registers   run on
================================ ===================================================

A register output held through the freeze is therefore consumed once. The parts
that run on do so because their handshakes are already committed when the miss
is known.

The freeze never lasts two consecutive cycles. After a freeze the next point's
first token enters stage 0 at the earliest in the following cycle and reaches
the hit check two cycles later. The rule that every token in stages 0 to 3
belongs to the missed point holds only with at least four cycles per point,
which LANES of 8 or less gives. The shadow read matters at eight lanes, where
every bank is read in every cycle. miss_level, miss_floor_x and miss_floor_y are
valid while miss_sched is high. hit_last_point is a one-cycle pulse in cycle 3
of the first token of a point 15 that hit.

6.1 Miss in the group pass
--------------------------

In the freeze cycle the scheduler cancels the missed point and the job's later
points, pushes the job's slot into the miss queue, returns the job's four
reserved beats and goes on with the next job. The job's earlier points still
reach the lanes, but its last point never does, so no result leaves for it. A
header read in stage 0 or 1 during the freeze is dropped, and the next job's
header is read again, which costs one cycle per pass miss. The
miss queue is a 16-entry FIFO and a group has at most 15 jobs, so it cannot
overflow.

6.2 Miss service
----------------

After the pass the queued jobs are replayed one at a time in queue order, from
point 0 on the same buffer, each reserving four beats again at point 0. A miss
in the service stops issue. Once no token is left in stages 0 to 4, which is
never the case in the freeze cycle itself, the scheduler requests a refill of
the buffer at the missed point's level with origin floor - 3 in x and y. After
refill_done issue resumes at the missed point with the accumulators intact,
since only point 0 clears them. The refilled level places the missed point at
window position 3, so it hits when it is reissued. Each point of a job misses at
most once in the service, so a job needs at most 16 refills and every job
finishes.

The service ends when the queue is empty and the last issued point has passed
its hit check. The group then releases its buffer and its group table entry once
none of its tokens is left in stages 0 to 4. The release never waits for the
next group, and the next group's pass starts when its own fill is done.
MISS_COUNT counts every registered miss, in the pass and in the service, and
REFILL_COUNT counts completed refills.

=============
7 Throughput
=============

A job takes 16 * 32 / LANES cycles of issue, 256 at the chosen two lanes and 128
at four. The figure holds for a group of Q queries when the next group's window
is filled within the Q * 16 * 32 / LANES cycles of the current pass and no point
misses. The output does not limit it
while res_ready is 1, because a job's four beats leave about 20 cycles after its
last token, long before its credits are needed again two jobs later.

The fill of group g + 1 is requested when its header has arrived and group g - 1
has released its buffer, which is at most 5 cycles after group g's pass starts
(the last tokens of group g - 1 leave stage 4). A fill moves at most 512 beats
and is sustained at one beat per cycle when the beats in flight cover the AXI
round trip R (cycles from the AR handshake to the first R beat). A window row of
eight pixels is 512 bytes, so it is split at most once at a 4 KB boundary, and
any 32 consecutive bursts of a fill whose rows lie inside the map hold at least
15 full rows, that is at least 240 beats. With 32 bursts and 256 beats
outstanding the port therefore keeps 240 beats in flight, enough for R up to 240
cycles even when every row crosses a 4 KB boundary. With 16 bursts the same
windows would keep only about 120 beats in flight, and a 200-cycle round trip
would slow the fill to about 0.6 beats per cycle.

The fill then takes 512 + R cycles plus an allowance of 32 cycles for address
generation, the AR register, the R skid buffer, write staging and the fill_done
hand-over, and the condition is::

   Q * 16 * 32 / LANES  >=  5 + 512 + R + 32

The smallest group size that meets it is given below. The 32-cycle allowance is
an estimate that the groups6 run checks.

====== ============== ============== ==============
LANES  Cycles per job Q at R = 100   Q at R = 200
====== ============== ============== ==============
2      256            3              3
4      128            6              6
8      64             11             12
====== ============== ============== ==============

At two lanes, 256 cycles per head therefore hold for groups of at least three
queries, and at four lanes 128 cycles for groups of at least six, with a round
trip of up to 200 cycles, windows crossing 4 KB boundaries
included. The descriptor list does not limit it, because list reads take at most
17 of every 64 cycles (at eight lanes), which leaves room for the 17 beats that
a job needs in its 64 or more cycles. Misses add the service time of section 6.

The goal is 512 lane-cycles per head (head_cycles * LANES), measured over whole
groups after the first window fill. head_cycles is the number of clk cycles from
the last result beat of the first group to the last result beat of the final
group, divided by the number of jobs after the first group. The workload run
(groups of 15 queries, 100-cycle round trip) and the groups6 run (groups of six,
200-cycle round trip, every window row crossing a 4 KB boundary) measure it.

============================
8 Clocks, Resets and Modes
============================

The design has two clocks, asynchronous to each other. SDC clock names equal the
port names. The clocks are given below.

====== ============ ============ =========================================
Clock  Functional   Scan shift   Domain
====== ============ ============ =========================================
clk    938 ps       10 ns        everything except the APB bridge
pclk   10 ns        10 ns        APB bridge and the interrupt output
====== ============ ============ =========================================

The APB bridge passes each access to the core by a four-phase request and
acknowledge handshake through two-flop synchronizers (das_sync). Address, data
and strobes are held stable while the request is high, and read data and error
are held while the acknowledge is high, so only the request and acknowledge
cross. The interrupt level and a copy of the core reset cross into pclk the same
way.

Each domain has its own active-low reset, rst_n for clk and presetn for pclk.
Each is synchronized on assertion and on release by two flip-flops in
das_rst_sync (test_mode bypasses it to the pin). The core is in reset from the
second clk edge after rst_n falls until the second clk edge after it rises, and
rst_n must be low for at least three clk cycles (presetn for three pclk cycles).
Every other flip-flop takes a synchronous reset from the synchronizer output
(rst_core in the core) or none, because no ASAP7 scan flip-flop has an
asynchronous reset. Registers that hold only datapath values have no reset. The
clock runs during reset. What each reset alone does at the ports is given in the
Acrux-DAS Interface Specification, section 6.

The two modes are ``func`` and ``shift``. In ``shift`` scan_en and test_mode are
1 and both clocks run at 100 MHz. In ``func`` both are 0.

===========================
9 Clock Gating and Power
===========================

The SoC keeps clk running between camera frames, so the idle limit is met by
gating whole units near the clock root. The root gates (das_icg in das_clkctl)
are listed below.

============= ========== ===================================== ==================================
Gate          Clock      Loads                                 Request
============= ========== ===================================== ==================================
u_gate_sched  clk_sched  scheduler datapath, weight unit       sched_busy
u_gate_pf     clk_pf     prefetcher datapath                   pf_busy
u_gate_rd     clk_rd     feature memory read capture, shadow   issue_ahead or rd_busy
u_gate_lane   clk_lane   lane i, one gate per lane             issue_ahead or rd_busy or
                                                               lane_busy[i]
============= ========== ===================================== ==================================

Each enable is a flip-flop beside its gate that samples the request and resets
to 1, so every gate is open while reset is asserted and gated flip-flops see
their synchronous reset. A request is high one cycle before the unit's gated
registers need an edge and stays high until the unit has drained, after which
the registers hold their values with the clock stopped. The request is the
scheduler's look-ahead (a token within the next two cycles, or tokens in stages
0 to 4) or the unit's own occupancy (valid bits in its pipeline, bursts
outstanding). The SE pins of all gates take scan_en. Each SRAM has its own gate
in its wrapper, enabled by the access. Synthesis adds fine gates (ICGx1) on
register enables throughout.

With ENABLE = 0 or no descriptors every root gate closes. The descriptor input,
control state, registers, output stage and APB bridge stay on the free clock.

The power targets are given below.

=============================== ================================================
Target                          Limit
=============================== ================================================
Idle power                      standard-cell power with the clock running and no
                                descriptors at most 15% of full-load power in the
                                sustained workload, both at SS
Static IR drop                  at most 3% of the supply per rail (18.9 mV at
                                0.63 V), with 3.5 mW per SRAM macro
SLVT cells                      at most 35% of cells
=============================== ================================================

Both idle and full-load power are taken from windows of the workload run, which
prints their start and end times. In the idle window no port offers a transfer,
and the data lines of the descriptor input and of the R channel hold their last
value, as a producer and an interconnect with nothing to send leave them. The
project's script scripts/idle_power.sh simulates the workload on the gate-level
netlist, records the activity of each window and compares standard-cell power
at SS. The nine macros at 3.5 mW draw 31.5 mW, about
50 mA at 0.63 V, and the grid of section 11 carries it across the memory row on
M5. The SRAM figure is an assumption, because the fakeram views are
typical-only, so the IR result is an estimate. Synthesis maps with LVT and RVT
cells and repair may use SLVT, and the SLVT share is counted and held to the
limit.

=========
10 Scan
=========

Scan is full scan. After synthesis an OpenDB script swaps every flip-flop for
its scan twin (SDFH), and placement stitches the chains. There is one chain set
per clock domain, so no chain crosses between clk and pclk, and no chain ends on
the first stage of a synchronizer. The chains are listed below.

============== ========= =============================================
Chain          Clock     Scan ports
============== ========= =============================================
0 to 14        clk       scan_in[14:0], scan_out[14:0]
15             pclk      scan_in[15], scan_out[15]
============== ========= =============================================

The clk chains are balanced in length. Shift runs at 100 MHz on both clocks with
scan_en and test_mode at 1. The root gates and the SRAM gates pass the clock
while scan_en is 1, and test_mode hands the resets to the pins. The SRAM macros
are not on a chain. In the RTL scan_in is unused and scan_out is tied to 0 until
the chains are stitched. A scan shift simulation passes a pattern through every
chain.

================
11 Floorplan
================

The core is sized from the synthesized netlist (flow/floorplan.tcl). Every
flip-flop is counted at the area of its scan twin, because the swap comes
after the floorplan, and the macros at their LEF outlines. The derivation is
given below for the plan and for the run of record.

=============================================== ============== =====================
Item                                            Plan           r15
=============================================== ============== =====================
Standard cells                                  about 6,500    9,233.3 um2
                                                um2
Feature SRAMs, 8 x 16.72 x 84 um                11,236 um2     11,235.8 um2
List SRAM, 16.72 x 42 um                        702 um2        702.2 um2
Total placed area                               18,438 um2     21,171.4 um2
Core at 54% utilization                         34,144 um2     39,206.3 um2
Core outline at 1.6 : 1, long east-west         233 x 146 um   250.452 x 156.600 um
Die, core and 2.16 um on every side             \-             254.772 x 160.920 um
Die area                                        \-             40,997.9 um2
=============================================== ============== =====================

The plan's standard cells include scan and the clock tree. Those of r15 are
the synthesized 66,309 cells (8,427.2 um2) and 806.1 um2 for the scan twins
of 11,058 flip-flops (0.0729 um2 each), before the clock tree. They exceed the
plan because the netlist has 65,420 cells at two lanes against the 50,000
planned (section 1).

The core width is rounded to the 0.054 um site (4,638 sites) and the height
to whole row pairs of 0.54 um (290 pairs), so that both wells end alike, which
gives 39,220.8 um2. The die adds a margin of 2.16 um on every side. It is the
outline fixed at the RTL freeze, and the specification holds its area to at
most 41,000 um2.

A later netlist can move this derivation by a few square micrometres, and
3.3 um2 more placed area would widen the core by one site, to 41,006.6 um2 of
die. The flow therefore takes the frozen core of 250.452 x 156.600 um as a
setting, and prints the derivation from each new netlist beside it.

After placement and routing the standard cells take 11,230 um2 without the
tap cells (82,116 cells with the clock tree and the repair and hold buffers),
and the core is 59.5% used with the tap cells (runs r15).

The floorplan follows the data flow from west to east. The feature SRAMs form
one row along the south edge in four face-to-face pairs. Pair b holds bank b of
both buffers (u_fm<b> and u_fm<b+4>). The macros have their pins on the west
edge on M4, so the west macro of each pair is mirrored and both face a common
channel that holds the bank's write staging, read capture and buffer select. The
row is 133.8 um of macros plus the four channels. The west region holds the AXI
and descriptor registers, the prefetcher, the scheduler and the list SRAM with
its pins facing east. The strip above the memory row holds the weight unit in
the middle, the lanes on either side and the output stage at the east end. The
clock root and the root gates sit at the middle of the north edge.

The pins are placed as listed below.

========================== ====================================================
Edge                       Ports
========================== ====================================================
west                       desc\_ and axi\_
east                       res\_
north                      apb\_ and irq, with clk, rst_n, pclk and presetn in
                           the middle
south, west of the row     scan_en, test_mode, scan_in, scan_out
========================== ====================================================

The layers are used as listed below.

================ ===============================================================
Layers           Use
================ ===============================================================
M1, M2           standard-cell rails
M2 to M7         signal routing
M4               SRAM signal and supply pins
M5, M6           power straps at 5.4 um, M5 also at 2.7 um across the macros
M7, M8           power straps at 10.8 um
M9               power straps at 21.6 um, block supply pins VDD and VSS
================ ===============================================================

The macros carry halos, the channel mouths take soft placement blockages, and
short rows beside macros get their own tap cells. A script in CI holds the
stitched design to these rules (utilization within 2 points of 54%, keep-outs,
pin edges, macro orientation, routing layers) and to the scan rules of
section 10. It checks that every flip-flop is a scan flip-flop, traces each of
the sixteen chains from scan_in to scan_out and takes the clock of every
flip-flop from its clock pin. Chains 0 to 14 must hold clk flip-flops only and
chain 15 pclk flip-flops only, the clk chains must differ in length by at most
one flip-flop, and no chain may end on the first stage of a synchronizer.

====================
12 Timing Budgets
====================

Timing is signed off at SS (0.63 V, 100 C) and, for hold, also at FF, with 5%
OCV derates early and late on cells and nets. The fakeram views are typical-only
and take a 10% derate on their cell delays, so every SRAM figure here is an
estimate. Uncertainty is 28 ps for setup and 8 ps for hold in every mode.

Port budgets count from the mean clock arrival at the port registers and apply
to both directions of an interface. Every input is registered next to its pin
and every output comes from a register next to its pin. The time left inside the
block is derived below, with 55 ps for the setup and derate of the register.

============== ========== ============ ================= =====================
Interface      Budget     Uncertainty  Left for the pin  Same-cycle path
                                       register path
============== ========== ============ ================= =====================
desc\_         420 ps     28 ps        490 ps
axi\_          375 ps     28 ps        535 ps            arready, 480 ps
res\_          470 ps     28 ps        440 ps            res_ready, 385 ps
apb\_, irq     5,000 ps   28 ps        4,972 ps
============== ========== ============ ================= =====================

axi_arready and res_ready are the two exceptions. Each drives the enable of its
channel's output registers in the same cycle, because a valid and ready
handshake completes at the edge where both are high, and a registered ready
would duplicate an AR request or a result beat. Those registers (49 for AR, 149
for the result port) are kept together at their pins so that the enable tree
fits the 480 and 385 ps.

The other budgets are listed below.

=============================== ==============================================
Path                            Budget
=============================== ==============================================
SRAM read                       218 ps clock-to-output plus 10% derate, 240 ps,
                                leaves about 615 ps to the capture registers in
                                the channel
SRAM inputs                     50 ps setup plus 10% derate from the stage-3
                                registers
Freeze fan-out                  one cycle from the four miss copies to every
                                enable in their region
Root gate enables               one cycle from the request, enable flip-flop
                                beside the gate
Clock crossings                 set_max_delay of one clk period without clock
                                latency, hold not checked, on synchronized paths
                                and held data only
=============================== ==============================================

In ``shift`` both clocks are 10 ns, and scan_en and test_mode are held by case
analysis at 0 in ``func`` and 1 in ``shift``. Port drivers are BUFx2_ASAP7_75t_R
on every input and loads are 5 fF on axi\_ ports in ``func`` and 10 fF on every
other port and in ``shift``.

=======================
13 Verification Plan
=======================

The reference model (model/das_model.py with model/das_arith.py) is bit exact
with the RTL and has its own self-test. model/gen_cases.py writes the cases in
tests/cases/ that the testbench reads. The testbench (tb/acrux_das_tb.sv) is
written from this specification and the interface specification by someone other
than the RTL's author. It checks every result beat in order against the expected
file, the AXI rules (AR held until arready, legal lengths, no 4 KB crossing, at
most 32 bursts and 256 beats outstanding), the stability of res\_ outputs under
backpressure and the desc_ready behaviour, and each run has a watchdog. Its runs
are listed below.

============ ============================================================================
Run          Coverage
============ ============================================================================
workload     groups of 15 queries, 100-cycle round trip, no misses, head_cycles and power
             windows, idle tail of at least 2,000 ns with every result checked
groups6      groups of six queries, 200-cycle round trip, windows crossing 4 KB at every
             level, head_cycles at most 512 / LANES checked by the bench
misses       misses on point 0, point 15 and every point of a job, in the pass and the
             service, several per group, random res_ready
handshake    random res_ready, arready, rvalid gaps and desc_valid gaps during misses
arith        integer positions beside large features, the difference vectors of
             section 5.6, subnormals, zero weights beside Inf and NaN, overflow
edges        windows partly and wholly outside the map, zero padding, saturated offsets
format       every descriptor format error, surviving results and DESC_ERROR
axierr       error responses on listed beats, zero data, AXI_ERROR and irq
reset_core   rst_n alone in mid-traffic, ports during reset, realignment, access in the
             first pclk cycle after reset
reset_apb    presetn alone in mid-traffic and mid-access, access in the first pclk cycle
             after reset
apb          register map, reset values, refusals, PSLVERR, pstrb, W1C, counters, irq
============ ============================================================================

A further bench (tb/das_stop_tb.sv) clears and sets ENABLE against the rules
of the interface specification, section 2.3. Its cases come from the reference
model (model/gen_stop_cases.py writes tests/cases/stop_*), and after each clear
it checks that BUSY falls within 4,000 cycles without DESC_ERROR, that a
configuration write is performed, and every result beat and burst of the groups
that follow.

============= ==========================================================================
Run           Coverage
============= ==========================================================================
stop_open     ENABLE cleared with a group open and a diverted job waiting, 244 cycles
              after the last beat and again during the pass; the group is closed, the
              job is served and its results follow
stop_waiting  ENABLE cleared and set again while two accepted beats wait in the input
              buffer; the group they open is closed, and the input realigns after them
stop_sweep    ENABLE cleared at each of eleven beats around the last beat of a group
============= ==========================================================================

The sign-off bench runs the design as configured, and the further bench counts
for coverage and mutants. The make target bench-lanes runs both benches at
LANES = 4 and 8 (BENCH_LANES). make model runs the protocol models of section 14
outside CI.

Sign-off also runs the testbench on the netlists, coverage, mutants,
equivalence, clock-domain crossings, timing in both modes at SS and FF with
extracted parasitics, the power grid, static IR drop, DRC and LVS. The project's
own scripts cover the rest: a four-state simulation (Icarus) of the RTL and of
the final netlist in which no control output is unknown after reset, the scan
shift simulation, the floorplan check
and the targets that sign-off does not measure. Figures that rest on the
typical-only fakeram views (SRAM timing, SRAM power, IR drop) are estimates.
Results of each run are recorded in runs/.

===========================
14 Protocol Model Check
===========================

The miss, replay and refill rules are the scheduler's main job, so they were
model-checked in Murphi before its RTL was written. Two models in model/murphi
are run by make model (rumur, stuttering deadlock detection, four threads),
outside CI. das_protocol holds the messages between scheduler, prefetcher and
buffers (fill request, fill_done, refill request, refill_done, release, reads in
flight) with interleaving, and an unexpected message is an error. das_issue
holds the issue pipeline cycle by cycle (stages 0 to 4 and a lane stage) with
list slots, group table, miss queue, freeze, credits, header register and
accumulators. Misses are free choices of the checker, except that a refilled
point hits. The runs are given below.

============ ================================================= =========== ============= ========
Model        Size                                              States      Time          Result
============ ================================================= =========== ============= ========
das_protocol 4 groups, 2 buffers, 3 jobs per group, 2 points,  1,019,106   8 s           no error
             request queue of 2
das_issue    3 groups, 2 jobs per group, 2 points, 4 cycles    6,577,449   160 to 195 s  no error
             per point, 3 slots, FIFO of 4 beats, 2 beats per
             job, release delay 2
============ ================================================= =========== ============= ========

Both models check ownership (no fill or refill over a buffer with reads in
flight or tokens in stages 0 to 4, no slot reused while its job is issuing,
queued or has a hit check outstanding), data (every point of every job
accumulated exactly once, in order from point 0, into its own job's
accumulator, with its own header), order (results in the order of section 7 of
the Acrux-DAS Interface Specification, one result per job), credits (never above
the FIFO size, all returned at the end) and deadlock. Each finding below was
reproduced as a counterexample on a broken copy of a model.

14.1 Findings
-------------

The findings and the rules they fixed are listed below. Each rule is stated in
its section of this specification.

==== ======================================================== ===================================================
No.  Failing case                                             Rule
==== ======================================================== ===================================================
F1   fill_done[b] cleared only when the fill starts lets      fill_done[b] falls at the fill request handshake
     group g + 2's pass start on group g's window while its   (section 4.3). The scheduler also waits to see it
     fill request waits in the prefetcher queue               low after its own request.
F2   at two cycles per point, stages 0 and 1 already hold     at least four cycles per point, LANES at most 8
     the next point in the freeze cycle and are killed        (sections 1 and 6)
F3   a header read one token early gives the previous job's   header read with the previous job's last token,
     last tokens the new tag                                  tag and reference taken with point 0 only
                                                              (section 3)
F4   a job started before the previous hit checks have        point 0 waits until no c = 0 token is in stages 0
     passed needs its credits and queue pop rolled back       to 2 and no freeze is active (section 3)
F5   the next job's header is read before the last point's    a header read during a freeze is dropped and read
     hit is known                                             again, one cycle per pass miss (section 6.1)
F6   without credits returned at a pass miss, issue stops     four credits returned in the freeze cycle
     for good after two diverted jobs                         (section 6.1)
F7   a slot released at the miss is overwritten before its    a diverted job keeps its slot until its point 15
     replay                                                   hits (section 2)
F8   a refill requested in the freeze cycle, or a group       refill only with stages 0 to 4 empty, group table
     table entry freed at the end of the pass, writes a       entry freed at release (section 6.2)
     buffer with reads in flight
F9   a release that waits for the next group's pass           release never waits for the next group
     deadlocks                                                (section 6.2)
F10  a refill_done pulse for a fill is an unexpected message  refill_done pulses only for a waiting refill
                                                              (section 4.3)
==== ======================================================== ===================================================

14.2 Counterexamples as tests
-----------------------------

Each counterexample is a sequence that a testbench run must contain, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Sequence
     - Run
   * - group g + 2's fill held off (arready low or a refill ahead) while group
       g + 1's pass ends
     - handshake
   * - miss on the last point of the last job of a group whose next fill is done
     - misses
   * - miss on point 0 of a job whose header was read ahead, in pass and service
     - misses
   * - two or more pass misses per group under result backpressure
     - misses
   * - service miss on point 15 of the last queued job, and after an earlier
       refill of the same job
     - misses
   * - 15-query groups back to back with a miss in every group
     - misses
   * - miss on every point of a job at eight lanes
     - bench-lanes

14.3 What the models leave out
------------------------------

The models leave out descriptor beats, the skid buffer, format errors,
realignment and list port contention (a query arrives whole in one step). They
run at reduced sizes (2 points per job, 3 slots, 4 output beats, one refill event
per buffer instead of four levels, no AXI bursts or bank writes), with the lane
latency as one stage and without BF16 output, clock gating, resets, BUSY and the
registers. Hit checks are free choices rather than arithmetic, and a consumer
that never takes a result is not treated as an error. These parts are covered by
the testbench runs of section 13.
