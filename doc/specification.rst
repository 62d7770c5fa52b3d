Nickeline-RC specification
==========================

Nickeline-RC is the two-pass intra rate controller of an 8K VVC encoder. It
measures every frame one frame ahead of the encoder, fits a rate model per
region, plans a QP for every CTU against a constant frame budget, and then
steers the encoder's QPs within three steps of the plan as the coded bit counts
come back. It is one flat block in ASAP7, clocked at 1.1 GHz (909 ps), with
eleven single-port SRAM macros, full scan and a memory BIST behind an IEEE
1149.1 TAP. A second speed grade of the same design runs the core clock at
1.25 GHz (800 ps), as section Speed grades describes.

The ports and registers are specified in *Nickeline-RC interface*, the TAP
and the BIST in *Nickeline-RC test*, and the floorplan and clocking in
*Floorplan and clocking*. The
reference model in ``model/`` computes every value defined here bit for bit,
and the RTL is in ``rtl/``.

Frame geometry
--------------

A frame is ``ctu_rows`` x ``ctu_cols`` CTUs of 128 x 128 luma samples. The
reset default is the 8K geometry, 34 x 60 = 2,040 CTUs. CTU ``(row, col)`` has
the index ``c = row * ctu_cols + col``. A region is 2 x 2 CTUs, so there are
``region_cols = (ctu_cols + 1) / 2`` regions in a row, and CTU ``(row, col)``
belongs to region ``r = (row >> 1) * region_cols + (col >> 1)``. At the 8K
geometry there are 17 x 30 = 510 regions. A geometry with more than 2,048 CTUs
or 512 regions is refused (see the GEOMETRY register).

Blocks and the sample stream
----------------------------

The frame store sends 8 x 8 blocks of 10-bit samples, four beats a block. Beat
``b`` (0 to 3) of a block carries rows ``2b`` and ``2b + 1``. Sample ``s`` of a
beat (0 to 15) is ``smp_data[10s + 9 : 10s]``, row ``2b + (s >> 3)``, column
``s & 7``. The mark ``smp_mark`` is read on the first beat of every block and
ignored on the other three:

====== ==============================================================
bits   field
====== ==============================================================
15     frame start: this block is the first of a frame
14     frame end: this block is the last of a frame
13:12  frame number (modulo 4)
11:6   CTU row
5:0    CTU column
====== ==============================================================

Bit 15 must be 0 on the other three beats, because outside a frame every beat
is read for a frame start. The plan takes the frame number of the frame-start
block.

Every block of a CTU, luma and chroma, must arrive contiguously: once a block
of another CTU has been sent, no further block of the earlier CTU may follow in
the same frame. The CTUs themselves may come in any order. The block counts
beats from each frame-start block, so a frame must consist of whole blocks. A
block whose CTU lies outside the geometry is accepted. Its samples are ignored,
and its frame-start and frame-end marks act. A CTU that receives no block keeps
a zero word and adds no point to its region. It is still planned, with
``log2q(0) = 0``.

Throughout, ``clamp(v, lo, hi) = min(max(v, lo), hi)``.

Lane arithmetic
---------------

Each lane takes one block every 16 cycles. For a block ``X`` (samples as
unsigned integers, ``X[i][j]`` row ``i``, column ``j``):

* ``H[i][j] = (-1) ** popcount(i & j)`` for ``i, j`` in 0..7, and
  ``C = H * X * H`` (unnormalized, exact integers, ``|C| <= 65,472``).
* ``satd = sum(|C[u][v]|)`` over all coefficients except ``C[0][0]``
  (21 bits).
* With ``k = probe_shift + 3``, every coefficient, the DC one included, is
  quantized to the level ``L = (|C| + (1 << (k - 2))) >> k``.
* ``nz`` is the number of coefficients with ``L != 0`` (0 to 64).
* The cost of a level, in eighths of a bit, is ``COST[L]`` for ``L < 16``,
  with ``COST = 4, 24, 36, 44, 52, 56, 60, 64, 68, 72, 76, 78, 80, 82, 84,
  86``, and ``86 + 16 * (bitlength(L) - 4)`` for ``L >= 16``, where
  ``bitlength(16) = 5``.
* ``bits = (sum(cost) + 4) >> 3``, the block's trial bits (11 bits).

CTU words
---------

The accumulator adds the blocks of a CTU into the CTU's word in the CTU banks,
CTU ``c`` at bank ``c[10:8]``, word ``c[7:0]``. The word is 64 bits; each
field saturates at its all-ones value:

====== ======= ==============================================
bits   field   contents
====== ======= ==============================================
63:36  satd    sum of the blocks' satd
35:16  bits    sum of the blocks' trial bits
15:0   nz      sum of the blocks' nonzero counts
====== ======= ==============================================

The words are zeroed in the clear phase before each first pass. The
accumulator keeps the running sums of the current CTU in registers, and at each
change of CTU, and after the frame-end block, it adds them into the CTU's word
by read, add and write. The region point is then taken from the CTU word just
written. Because blocks of a CTU are contiguous, that word holds the CTU's
totals. A block outside the geometry does not end a run of its CTU, and the
frame-end block always ends the open run.

Logarithms and exponentials
---------------------------

All logarithms are base 2, unsigned fixed point with 8 fraction bits (Q.8),
by the leading-one approximation. For ``v >= 1`` with leading one at bit ``e``,
``log2q(v) = (e << 8) + f``, where ``f`` is the 8 bits below the leading one
(``f = ((v << 8) >> e) & 255``; bits below them are dropped). ``log2q(0)`` is
the floor code 0, the same as ``log2q(1)``.

``exp2q(y)`` for a signed Q.8 ``y`` gives an unsigned 33-bit integer: 0 if
``y < 0``, ``2**33 - 1`` if ``y >> 8 >= 33``, and otherwise
``((256 + (y & 255)) << (y >> 8)) >> 8``, saturated to ``2**33 - 1``.

Region sums
-----------

For each finished CTU the accumulator forms the point

* ``x = log2q(satd) - (probe_shift << 8)`` (signed, Q.8), and
* ``y = log2q(bits)`` (unsigned, Q.8),

and adds it to its region's word in the region banks, region ``r`` at bank
``r[8]``, word ``r[7:0]``. The word is cleared with the CTU words. Its fields,
in exact two's complement arithmetic (at most four points, so no field
overflows):

======== ====== ====================================
bits     field  contents
======== ====== ====================================
2:0      n      number of points
19:3     sx     sum of x, signed
36:20    sy     sum of y
67:37    sxx    sum of x * x
99:68    sxy    sum of x * y, signed
127:100         zero
======== ====== ====================================

Fitting
-------

Between frames the fitter turns each region's sums into a model
``log2(bits) = a + b * log2(satd / step)``, with the slope ``b`` unsigned in
Q3.8 (11 bits) and the intercept ``a`` signed in Q.8 (20 bits). For every
region, in this order:

1. ``d = n * sxx - sx * sx`` and ``num = n * sxy - sx * sy``.
2. If ``n < n_min`` or ``d < d_floor``, then ``b = b_default``.
3. Otherwise, if ``num <= 0``, then ``b = b_min``.
4. Otherwise, if ``num >= d << 3`` (the quotient would not fit in 11 bits),
   then ``b = b_max``. This is decided before the division.
5. Otherwise ``b = min(max(floor(num * 256 / d), b_min), b_max)``, by a
   restoring division that settles one quotient bit a cycle.
6. ``anum = sy - ((b * sx) >> 8)``, with an arithmetic (flooring) shift.
7. ``a = 0`` if ``n = 0``; otherwise ``a = anum / n``, truncated toward zero.

The intercept uses the slope actually stored, after any default or clamp, so
the model line passes through the mean point of the region. A ``b_min`` of 0
is taken as 1, so slopes from rules 3 to 5 are at least 1. A ``b_default`` or
``b_max`` of 0 gives a flat model, and ``total`` still never rises with the
offset. The region word is then rewritten as ``{97'b0, b[10:0], a[19:0]}``.

Every region takes exactly 54 cycles whatever its data, one region at a time
on one pipelined multiplier (four products) and one divider that serves both
divisions, so the fit of R regions ends 54 R + 2 cycles after it starts.
The intercept is stored as the low 20 bits of the exact quotient.

Allocation
----------

With ``qp_probe = 6 * probe_shift + 4``, the planned QP of CTU ``c`` in region
``r`` at the frame offset ``o`` is

* ``act = clamp((log2q(satd) - act_ref) >> act_shift, -act_max, act_max)``
  (arithmetic shift),
* ``qp = clamp(qp_probe + o + act, qp_min, qp_max)``,

and its predicted bits are

* ``stepl(q) = ((q - 4) * 683) >> 4`` (arithmetic shift, Q.8),
* ``xq = log2q(satd) - stepl(qp)``,
* ``pred = exp2q(a + ((b * xq) >> 8))`` (arithmetic shift).

``total(o)`` is the sum of ``pred`` over all CTUs of the geometry (44 bits,
exact). The search finds the lowest ``o`` in -32..31 with
``total(o) <= budget`` by six passes over the CTUs: starting from
``base = -32``, for ``k = 5`` down to 0, ``t = base + 2**k - 1`` is tried, and
``base`` becomes ``t + 1`` when ``total(t) > budget``. The final offset is
``base``; when no offset meets the budget it is 31. Because ``total`` never
rises with ``o``, the result is the lowest offset that meets the budget.

In the plan write, the allocator writes each CTU's ``{pred[32:0], qp[5:0]}``
to word ``c`` of the plan map at the final offset, and sums ``pred`` into the
plan total.

Correction
----------

The corrector answers QP requests from the plan map and steers with the bit
reports of the plan's frame. When a plan is loaded it sets the deviation
``dev = 0``, the remaining plan ``rem = plan total`` and ``delta = 0``.

A bit report of the plan's frame for a CTU inside the geometry reads the CTU's
planned bits ``pred`` and sets ``dev = sat40(dev + count - pred)`` (signed,
saturating at +-(2**39 - 1)) and ``rem = rem - pred`` (never below 0). Then,
with ``t1 = rem >> 3``, ``t2 = rem >> 2`` and ``t3 = rem >> 1``:

* ``delta = +3, +2, +1`` when ``dev >= t3, t2, t1`` (the first that holds) and
  ``dev > 0``,
* ``delta = -3, -2, -1`` when ``-dev >= t3, t2, t1`` and ``dev < 0``,
* ``delta = 0`` otherwise.

A QP request of the plan's frame for a CTU inside the geometry is answered with
``qp = clamp(plan_qp + delta, qp_min, qp_max)`` and ``qp_rsp_fallback`` low.
Any other request, or any request while no plan is loaded, is answered with
``fallback_qp`` and ``qp_rsp_fallback`` high. The answer is always on the
response ports exactly five cycles after the request is accepted. While no
plan is loaded, ``fallback_qp`` is the working set's. A request accepted at the
edge that raises ``qp_plan_ready``, or later, is answered from that plan. One
accepted at the edge that lowers it, or later, gets the fallback answer. A
report's effect on ``delta`` is seen by every request accepted eight or more
cycles after the report is accepted, and by none accepted before it.

The report that carries ``bits_last`` releases the plan after it has been
applied. The release is seen by every request accepted eight or more cycles
after that report is accepted, and by none accepted before it. Reports of
another frame, reports for CTUs outside the geometry and reports while no plan
is loaded are dropped and counted as stale. A dropped report has no effect on
``dev``, ``rem``, ``delta`` or the plan, even when it carries ``bits_last``.

The corrector's settings (``qp_min``, ``qp_max``, ``fallback_qp``) and the
geometry are copied into the plan when it is written, so the final pass keeps
the settings of its own frame while the next frame is measured.

Plan end
--------

A plan ends when it is released, by the update of the report that carries
``bits_last`` or by a write of 1 to the release bit of CONTROL. Its final
figures are then written into two read-only registers, which hold them until
the next plan ends:

* DEVIATION is the final ``dev`` of the plan, saturated to 32 bits as
  ``clamp(dev, -2**31, 2**31 - 1)``.
* PLAN_END gives the count of ended plans, the frame number of the plan and
  whether CONTROL released it. The count is 0 after ``rst_n`` and runs 1, 2,
  ..., 65,535 and then 1 again, so it never returns to 0. Bit 0 of the next
  count is ``~count[0] | &count[15:1]``, and bits 15:1 are those of
  ``count + 1``.

Both are written at one clock edge, once a plan, when the last update of the
plan has been applied. After a release by ``bits_last`` this is the edge after
that report's update, and later reports of the frame are dropped as stale. A
release by CONTROL leaves the reports that are already in the update pipeline
(the checked entry, the three report stages and the update stage) to update
``dev``, and the figures are written at the first edge at which none of them
remains, or at the edge that loads the next plan if that comes first. PLAN_END
bit 18 is 1 when CONTROL released the plan, that is when the release acts
before the edge at which the update of the ``bits_last`` report is made, also
when that report is already in the update pipeline. When the two fall at one
edge, the plan counts as ended by its last report and bit 18 is 0.

A release by CONTROL served at edge s acts at edge R = s + 1, where it lowers
``qp_plan_ready``. The last report that reaches the plan is then the one
checked at edge R, because every report checked later is dropped while no plan
is loaded. Its update is made at edge R + 5, so the update pipeline is empty
from edge R + 6 and the figures are written at that edge at the latest. After a
release by ``bits_last`` the pipeline is already empty, since every later
report of the plan is dropped at the check. The next plan is loaded only after
its plan write, which waits for the release and takes N + 19 cycles for a
geometry of N CTUs. The load therefore comes at least N + 22 edges after the
release, 23 edges at the smallest geometry (1 x 1) and 2,062 at the 8K
geometry, and in the block the figures are always written once the last update
has been made. A load within five edges of a release can only be driven at the
corrector's own ports, and the updates still pending are then applied to the
new plan's ``dev`` and ``rem``.

A release while no plan is loaded, or in the cycle in which a plan is loaded,
ends no plan. A frame coded wholly on fallback answers therefore leaves both
registers as they were, and so do the load and the reports of the next plan.

The figures are held rather than running because the next plan starts soon
after a frame ends. At the 8K geometry it can be loaded 2,069 cycles after the
last report of a frame is accepted, and its first report follows within one
CTU's coding time, so a running deviation would be overwritten within
microseconds.
Software that sets the budget of later frames reads the pair, and counts the
plans ended between two reads, as described in *Nickeline-RC interface*,
section Plan end registers.

Frame phases
------------

The sequencer runs these phases in turn. The banks belong to one unit in each
phase:

============ ================================================ =========================================
phase        work                                             bank owner
============ ================================================ =========================================
clear        every CTU and region word is zeroed, all banks   sequencer (256 cycles)
             in parallel
open         beats are accepted and discarded until a         none
             frame-start block
first pass   blocks are measured and accumulated              accumulator
drain        the lanes and the accumulator finish             accumulator
fit          the regions' models are fitted                   fitter (region banks)
search       six passes find the frame offset                 allocator (read)
wait map     the plan map is still in use by the final pass   allocator (holds them)
plan write   the plan map is written                          allocator (CTU and region banks read,
                                                              plan map written)
restart      the 256 cycles after a frame-start block that    accumulator
             arrives during a first pass
============ ================================================ =========================================

After the plan write the plan is loaded into the corrector, ``qp_plan_ready``
rises with ``qp_plan_frame``, and the sequencer returns to the clear. The
sample stream's ready stays low from the frame-end block's last beat to the end
of that clear, so the banks are never cleared while the allocator still needs
them. The plan map is used by the corrector in every phase but the plan write,
which waits until the previous plan is released. That release can need a
write to CONTROL (*Nickeline-RC interface*, section The QP request and the
response).

After ``rst_n``, the sequencer starts at the clear, and beats are discarded
until the next frame-start block, so a plan is never paired with a wrong frame.
A frame-start block that arrives during a first pass starts a new frame in
place of the unfinished one, and the sequencer goes through the restart and
the clear to the first pass of the new frame. The accumulator writes no word
during the restart and the clear, so the new frame's first block is kept in
its registers until the clear has ended. When the new frame's frame-end block
is taken during the restart or the clear, as with a frame of one block whose
beats come back to back, the sequencer goes from the clear to the drain
instead. The stream then stays closed, and the frame is drained, fitted and
planned from its own blocks like any other. Its gap runs from that frame-end
block's last beat, so it includes the rest of the restart and the clear.

The drain ends once the accumulator has taken the frame-end block's result,
whether its CTU lies inside the geometry or not, and has written every word
that the frame's results change. Every block of the frame is then counted,
however short the frame and however long its blocks were still in the input
stage or the lanes at the frame end.

Frame gap
---------

The gap runs from the clock edge that accepts the frame-end block's last beat
to the first edge that samples ``qp_plan_ready`` high. With the plan map free,
at the 8K geometry it is the sum of the drain, the fit (510 regions at a fixed
number of cycles each), the search (six passes of 2,040 CTUs and the pipeline)
and the plan write (2,040 CTUs and the pipeline). Its measured value is
recorded in the README, and it must stay under 99,000 cycles.

Configuration and shadow registers
----------------------------------

Configuration registers are written into a shadow set. A write of 1 to
CONTROL.commit marks the set pending, and the whole set is loaded into the
working set at the next accepted frame-start block, so every setting applies
from a frame boundary. After ``rst_n`` the working and shadow sets hold their
defaults.

Resets
------

Flip-flops have no reset pin. Each reset pin is synchronized into its clock by
two flip-flops and fanned out by one more register stage, so its effect is
counted in edges of the domain's clock after the pin edge.

=========== ========== ================================================ ================
reset       domain     what it clears                                   minimum length
=========== ========== ================================================ ================
rst_n       clk        all core state (units, configuration, plan,      8 clk cycles
                       BIST enable), but not the core end of the
                       register crossing, nor the memories' contents
reg_rst_n   reg_clk    the register front end and, through a            4 reg_clk cycles
                       synchronizer, the core end of the crossing        and 8 clk cycles
TMS high    tck        the TAP: Test-Logic-Reset, IR = IDCODE,          5 TCK cycles
                       BIST control cleared
=========== ========== ================================================ ================

``rst_n`` clears DEVIATION and PLAN_END to 0, and a count of 0 means that no
plan has ended since the reset. ``reg_rst_n`` and the clear-counters bit of
CONTROL leave both.

For ``rst_n`` falling between clk edges 0 and 1, the core is in reset from
edge 4 on: the ready outputs are low after edge 4, and transfers accepted at
edges 1 to 3 are dropped (no response, no count). After ``rst_n`` rises between
edges 0 and 1, the core leaves reset at edge 4: its first update out of reset
is made at edge 4, so ``qp_req_ready`` and ``bits_ready`` are high after edge
4 and the first transfer can be accepted at edge 5. ``smp_ready`` stays low
until the clear that follows every reset has ended. While the core is in reset, a register
request waits and is served after the reset; a request already served
completes its handshake. ``reg_rst_n`` is treated alike on reg_clk edges, and
``reg_ack`` is low while the front end is in reset. The front end's request
pipeline is left out of its reset, so a request that the host holds through
``reg_rst_n`` stays up at the core end, whose blocked flag keeps it from being
served again until it has fallen (*Nickeline-RC interface*, section Register
port reset). The synchronized core
reset forces every clock gate on, so the synchronous reset reaches every
register.

The core end of the crossing takes ``reg_rst_n`` through a synchronizer of its
own on ``clk`` (``u_crossing_reset``). For ``reg_rst_n`` falling between
``clk`` edges 0 and 1, the crossing reset rises at edge 3, and at edge 4 the
core end drops its acknowledge and sets its blocked flag. The crossing reset
stops the serving only through the blocked flag, and the request synchronizer
has no reset, so a request that has reached the core end can still be served at
edge 4, and none is served from edge 5 on. A counter clear served at edge 4
acts at edge 5, one edge after it is served, like every bit of CONTROL. When
the pin falls so close to edge 1 that the first synchronizer flip-flop takes it
only at edge 2, each of these edges comes one later. A write that the core end
serves before ``reg_rst_n`` acts has therefore taken effect within 6 ``clk``
edges of the pin.

Releases
--------

Release 2.3 is a full-layer revision of both speed grades (layout revisions
2.3 and 2.3-1250), made in the same way as release 2.2. Its function is that
of release 2.2 but for a frame whose frame-end block is taken during a restart
or the clear after it (section Frame phases). Release 2.2 and earlier forget
such a frame at the end of the clear and open the stream again, so the frame
is never planned and ``qp_plan_ready`` does not rise for it. Release 2.3
reads ID 0x4E520203 and IDCODE version 7, and its scan chains differ from
those of release 2.2.

Release 2.2 is a full-layer revision of both speed grades (layout revisions
2.2 and 2.2-1250). Synthesis, placement, clock trees and routing are new, and
the floorplan, spare groups and revision cells stay as section Speed grades
gives them. Its function is that of release 2.1 but for the end of the drain,
which waits for the frame-end block's result (section Frame phases). In
release 2.1 and earlier, a frame whose blocks inside the geometry are all
still in the input stage or the lanes at its frame end is fitted on zero CTU
words. Release 2.2 reads ID 0x4E520202 and IDCODE version 6. Its scan chains
are stitched on the new placements and differ from those of release 2.1.

Release 2.1 is a metal-only change, through spare cells, on the layouts of
release 2.0.1 in both speed grades, and reads ID 0x4E520201 and IDCODE
version 5. Its patch set in ``eco/`` and the metal-only ECO stage stay in the
tree outside the build and CI, and run from the tag ``release-2.1`` (commit
cfe3b37). Release 2.0.2 and earlier count PLAN_END modulo 2**16, so the count
reads 0 again after 65,536 plan ends.

Release 2.0.2 revises the testbench alone and keeps the layouts, the function
and the revision marks of release 2.0.1.

Release 2.0.1 is a layout revision of release 2.0. It has the RTL, the
function and the revision marks of release 2.0, and a new netlist and
layout that take less power and fewer cells.

Release 2.0 is a full mask set with exactly the function of release 1.3. Its
revision marks are ID 0x4E520200 and IDCODE version 4. The low byte of the ID
and the IDCODE version come from revision cells, which a later revision can
change in the metal layers alone, and spare cell groups spread over the core
let such a revision patch the logic as well (*Floorplan and clocking*, section
Spare cells).

Release 1.3 left the front end's request pipeline out of its reset, so a
request held high through ``reg_rst_n`` is served once (ID 0x4E520103, IDCODE
version 3). Release 1.2 added DEVIATION and PLAN_END (ID 0x4E520102, version
2). Release 1.1 (ID 0x4E520100, version 1) has neither register and reads 0 at
their addresses, as at every unused address. Releases 1.1 and 1.2 serve a
request held through ``reg_rst_n`` a second time. Releases 1.1 to 1.3 do not
differ in the ports, the rest of the register map, the timing budgets or the
frame phases.

Speed grades
------------

From release 2.0.1 the design is built in two speed grades from the same RTL
and testbench. The 1.1 GHz grade runs at the period that this specification is
written for, and the 1.25 GHz grade is the same design closed at a shorter
period. Every figure that this specification gives in cycles holds in both
grades.

================================ ======================= =======================
item                             1.1 GHz grade           1.25 GHz grade
================================ ======================= =======================
``clk``                          909 ps                  800 ps
``reg_clk``, ``tck``             4 ns, 20 ns             4 ns, 20 ns
scan shift and capture           10 ns on all three      10 ns on all three
                                 clocks                  clocks
layout revision, 2.0.1 to 2.0.2  2.0.1                   2.0.1-1250
layout revision, 2.1             2.1 (metal-only on      2.1-1250 (metal-only on
                                 2.0.1)                  2.0.1-1250)
ID, IDCODE, 2.0.1 to 2.0.2       0x4E520200, 0x44E52001  0x4E520200, 0x44E52001
ID, IDCODE, 2.1                  0x4E520201, 0x54E52001  0x4E520201, 0x54E52001
layout revision, 2.2             2.2                     2.2-1250
ID, IDCODE, 2.2                  0x4E520202, 0x64E52001  0x4E520202, 0x64E52001
layout revision, 2.3             2.3                     2.3-1250
ID, IDCODE, 2.3                  0x4E520203, 0x74E52001  0x4E520203, 0x74E52001
================================ ======================= =======================

Both grades keep the outline, keep-out, pins, macro placement and power grid
of release 2.0, so the chip can place either grade in the same footprint, and
the same spare groups and revision cells, of which the four unit spare groups
and the revision cell pairs are placed next to their logic in each grade's
layout. The port budgets are the same in both, except
that of the scan ports in the functional modes, which is 40% of the ``clk``
period (*Nickeline-RC constraints*, section Port budgets).

The revision marks name the function, which the grades share, so they cannot
tell the grades apart. The hand-off of each grade names its layout revision
and its speed grade in ``release.txt``. Each grade's scan chains are stitched
on its own placement and differ from the other grade's, so the chip must give
its pattern tool the scan description of the grade that it holds. The BIST
test sequence is one file for both (*Nickeline-RC test*, section SVF file).
