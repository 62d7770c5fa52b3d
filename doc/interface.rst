Nickeline-RC interface
======================

Every input is registered at the port and every output comes from a
register. All port timing is counted in clock edges of the port's clock.
A valid/ready transfer takes place at a rising edge where both are high.

Ports
-----

================= ===== ===== ======== ==================================================
port              dir   width clock    function
================= ===== ===== ======== ==================================================
clk               in    1              core clock, 909 ps
rst_n             in    1     async    core reset, low active
smp_valid         in    1     clk      a beat is offered
smp_ready         out   1     clk      the block takes a beat
smp_data          in    160   clk      16 samples of 10 bits, two rows of a block
smp_mark          in    16    clk      block marks, read on the first beat of a block
qp_req_valid      in    1     clk      QP request
qp_req_ready      out   1     clk      high whenever the core is out of reset
qp_req_ctu        in    11    clk      CTU index of the request
qp_req_frame      in    2     clk      frame number of the request
qp_rsp_valid      out   1     clk      answer, exactly 5 edges after the request
qp_rsp_qp         out   6     clk      QP of the answer
qp_rsp_fallback   out   1     clk      the answer is the fallback QP
qp_plan_ready     out   1     clk      a plan is loaded
qp_plan_frame     out   2     clk      frame number of the loaded plan
bits_valid        in    1     clk      bit report
bits_ready        out   1     clk      the block takes a report
bits_ctu          in    11    clk      CTU index of the report
bits_count        in    24    clk      coded bits of the CTU
bits_frame        in    2     clk      frame number of the report
bits_last         in    1     clk      last CTU of the frame
reg_clk           in    1              register port clock, 4 ns, asynchronous
reg_rst_n         in    1     async    register port reset, low active
reg_req           in    1     reg_clk  request, four-phase
reg_we            in    1     reg_clk  write
reg_addr          in    12    reg_clk  byte address, bits 1:0 ignored
reg_wdata         in    32    reg_clk  write data
reg_ack           out   1     reg_clk  acknowledge
reg_rdata         out   32    reg_clk  read data, valid while reg_ack is high
tck               in    1              test clock, 20 ns, asynchronous
tms               in    1     tck      test mode select
tdi               in    1     tck      test data in
tdo               out   1     tck      test data out, launched on the falling edge
tdo_en            out   1     tck      tdo is driven (Shift-IR and Shift-DR)
scan_mode         in    1              scan test mode
scan_en           in    1              scan shift enable
scan_in           in    24             scan chain inputs
scan_out          out   24             scan chain outputs
================= ===== ===== ======== ==================================================

The QP request and the response
-------------------------------

A request accepted at edge k is answered on ``qp_rsp_*`` after edge k + 5,
with ``qp_rsp_valid`` high for one cycle. A request can be accepted at every
edge. ``qp_req_ready`` is low only while the core is in reset.

The encoder tags each request with the number of the frame that it codes. A
request is answered from the plan only when a plan is loaded and its
``qp_plan_frame`` equals ``qp_req_frame``. The specification's Correction and
Plan end sections give the edges at which the load and the release of a plan
reach the requests. The encoder codes a frame for which no plan is loaded on
the fallback answers, without waiting for a plan, and reports its bits all the
same (they are counted as stale).

If the encoder finishes a frame before its plan is loaded, or skips a frame,
no report releases that frame's plan, and software must release it by CONTROL
(STATUS shows the plan's frame). The next plan waits for the release, and
``smp_ready`` stays low until then.

Bit reports
-----------

Every report input is registered at the port, and a report accepted at edge j
enters the report buffer at edge j + 1. It is checked at edge j + 2, against
the plan that ``qp_plan_ready`` shows after edge j + 1, and a report that finds
no plan loaded there is dropped as stale. A report that passes the check reads
its planned bits from the plan map in a fixed slot at edge j + 3. A QP request
that would use the map in that slot is held for one cycle in a second register
and still answered exactly five edges after its acceptance. The report's effect
on the answers is seen by every request accepted at edge j + 5 or later, and
its ``bits_last`` release by every request accepted at edge j + 8 or later.

``bits_ready`` is registered and computed from registered state alone, so it
is low in the cycle after every cycle in which it was high, whether a report
was taken or not. It is also low while a report or a held request occupies
the map. A report is taken at most once every four cycles (a stale one once
every three), and no report is lost or taken twice.

The map has one read a cycle, so a request answered from the plan that meets a
held request is held in its turn. While such requests are accepted at every
edge after a report, each one is held and ``bits_ready`` stays low, so a report
can wait without bound. The next report can be accepted at the second edge
after the first edge that accepts no such request.

Register port
-------------

The register port is a four-phase handshake on reg_clk. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` held stable; the
block performs the access in the core clock and raises ``reg_ack``, with
``reg_rdata`` valid while it is high; the host drops ``reg_req``; the block
drops ``reg_ack``. A new request may start once ``reg_ack`` is low. Unmapped
addresses read 0 and ignore writes. Counting the ``reg_clk`` edge that first
samples ``reg_req`` high as edge 0, ``reg_ack`` rises after edge 4, so the host
samples it high at edge 5. It falls in the same way, after the fourth edge
from the one that samples ``reg_req`` low.

Serving edge
~~~~~~~~~~~~

The core end serves a request at one ``clk`` edge, where a read captures its
register and a write updates its register. The request reaches the core end's
synchronizer after ``reg_clk`` edge 1, and its first stage takes it at the
first ``clk`` edge after edge 1. The request is served two ``clk`` edges
later, at the third ``clk`` edge after ``reg_clk`` edge 1. When that first
``clk`` edge falls within the first stage's setup and hold window, the stage
can resolve one edge late, and the request is then served at the fourth. These
two edges are the request's serving window at any phase and any ratio of the
two clocks. At 909 ps they lie 7 to 9 ``clk`` edges after ``reg_clk`` edge 0,
and at 795 ps 8 to 10. A request whose serving edge falls while ``rst_n`` holds
the core in reset is served at the first edge out of reset, edge 4 after the
pin's rise (*Nickeline-RC specification*, section Resets).

A read returns every bit of its word as the register stood before the serving
edge, so all bits come from one edge. A register written at edge e is returned
by a read served at edge e + 1 or later, and a read served at edge e returns
the value from before it. A read that meets a change in its window therefore
returns the old or the new word, and never a mix. The registers that change
during a frame are written at these edges:

============================= ===================================================
register                      written at
============================= ===================================================
STATUS [4] plan loaded,       the edge that changes ``qp_plan_ready`` and
[6:5] plan frame              ``qp_plan_frame``, which they follow; plan frame
                              keeps its value after a release
STATUS [8] geometry refused,  edge a + 2, where edge a accepts the first beat of
CONTROL [0] commit pending    the frame-start block (the commit), also when
cleared                       the geometry is refused
CONTROL [0] commit pending    the serving edge of the write of CONTROL.commit
set
GAP, OFFSET, PLAN_TOTAL,      the edge before the one that raises
FRAMES                        ``qp_plan_ready``
STALE                         edge j + 2 for a report accepted at edge j and
                              dropped
STALE and FRAMES cleared      the edge after the serving edge of the clear. A
                              clear and an increment at one edge leave the
                              count at 1.
DEVIATION, PLAN_END           the edge given in the specification's Plan end
                              section
STATUS [7] BIST active        a few edges after the BIST start crosses from
                              ``tck``, and at the end of the run
every register                edge 4 after ``rst_n`` falls, to its reset value
============================= ===================================================

STATUS [3:0] follows the sequencer's phase, whose steps the specification
does not give in edges.

At ``reg_rst_n``, a request that the core end has already served takes effect
even if its acknowledge never reaches the host, and a request not yet served
is dropped. A ``reg_req`` still high when the reset ends must fall before the
next request is served, so a request is never served twice. While ``rst_n``
holds the core in reset, a new request waits and is served after the reset,
and a served request completes its handshake. A write served before the core
reset is then cleared by it.

``reg_req`` must be driven whenever ``reg_clk`` runs, power-up and
``reg_rst_n`` included, because the request pipeline is sampled at every
``reg_clk`` edge and has no reset.

Register port reset
~~~~~~~~~~~~~~~~~~~

For ``reg_rst_n`` falling between ``reg_clk`` edges 0 and 1, the front end is
in reset from edge 3 on and ``reg_ack`` is low after edge 4. For ``reg_rst_n``
rising between edges k and k + 1, the front end leaves reset at edge k + 3,
and ``reg_ack`` follows the core end again from edge k + 4. The core end of
the crossing is reset on ``clk`` from the third edge after the pin falls to
the third edge after it rises, and a request that is high at the core end
when that reset ends is not served until the core end has seen ``reg_req``
low.

The request pipeline samples ``reg_req`` at every edge, in reset or not. A
request that the host holds high through ``reg_rst_n`` is therefore never
served again: the host sees ``reg_ack`` low, drops ``reg_req``, and the
``reg_req`` low that the edge m samples reaches the core end two ``clk`` edges
after edge m + 1. A request raised after that is served with the latency
above. A request that the host drops at the reset, and a new one raised in the
first ``reg_clk`` cycle after the reset ends, are handled alike, since the
core end leaves reset within 3.6 ns of the pin's rise and sees the new request
no earlier than 4.9 ns after it.

================================= ================================================
host at ``reg_rst_n``             outcome
================================= ================================================
no request up                     the first request after the reset is served
                                  with the latency above
request up and not yet served     dropped; ``reg_ack`` does not rise for it
request served, ``reg_ack`` not   the access has taken effect; ``reg_ack`` is low
yet seen                          after edge 4 and does not rise again for it
``reg_req`` held through the      not served again; the next request is served
reset and dropped after it        once ``reg_req`` has been low for one edge
``reg_req`` dropped at the reset  not served again; a new request, also in the
                                  first cycle after the reset, is served
================================= ================================================

Releases 1.1 and 1.2 clear the request pipeline with the front end's reset.
There a request that the host holds high through ``reg_rst_n`` is served a
second time, with ``reg_ack`` rising again 9 ``reg_clk`` edges after the reset
ends, and a write acts twice.

Registers
---------

Configuration registers (RW) are written into the shadow set and read back
from it; they are loaded into the working set as the specification's
Configuration and shadow registers section states.

====== ============== ==== ========================================================= ============
addr   name           type fields                                                    reset
====== ============== ==== ========================================================= ============
0x000  ID             RO   [31:8] block and major revision, [7:0] minor revision     0x4E520203
0x004  CONTROL        W    [0] commit, [1] release plan, [2] clear counters           0
                           (STALE and FRAMES) (write 1; each bit acts once);
                           reads [0] commit pending
0x008  STATUS         RO   [3:0] phase (0 clear, 1 open, 2 first pass, 3 drain,       --
                           4 fit, 5 search, 6 wait map, 7 plan write, 8 restart),
                           [4] plan loaded, [6:5] plan frame, [7] BIST active,
                           [8] geometry refused
0x00C  STALE          RO   [15:0] stale reports (saturating)                          0
0x010  GAP            RO   [16:0] last frame gap in cycles, also counting a wait      0
                           for the plan map (saturating at 131,071)
0x014  OFFSET         RO   [31:0] last frame offset, signed (-32 to 31)               0
0x018  PLAN_TOTAL     RO   [31:0] last plan total in bits (saturating)               0
0x01C  FRAMES         RO   [15:0] frames planned, modulo 2**16                        0
0x020  DEVIATION      RO   [31:0] final deviation of the last ended plan, signed     0
0x024  PLAN_END       RO   [15:0] ended plans (wraps to 1), [17:16] frame of the     0
                           plan, [18] released by CONTROL
0x040  GEOMETRY       RW   [5:0] ctu_cols - 1, [13:8] ctu_rows - 1                   59, 33
0x044  PROBE          RW   [2:0] probe_shift                                          4
0x048  BUDGET         RW   [31:0] frame budget in bits                                16,000,000
0x04C  QP_RANGE       RW   [5:0] qp_min, [13:8] qp_max, [21:16] fallback_qp           4, 51, 32
0x050  ACTIVITY       RW   [15:0] act_ref (Q.8), [19:16] act_shift, [26:24] act_max   4096, 9, 2
0x054  FIT_FLOOR      RW   [2:0] n_min, [31:8] d_floor                                2, 4096
0x058  SLOPE          RW   [10:0] b_default (Q3.8)                                    256
0x05C  SLOPE_RANGE    RW   [10:0] b_min, [26:16] b_max (Q3.8)                         64, 1024
====== ============== ==== ========================================================= ============

Bits outside the fields read 0.

A geometry whose CTU count exceeds 2,048, or whose region count exceeds 512,
is not loaded at the commit, while the rest of the set is. The previous
geometry stays, and STATUS bit 8 is set until a geometry is loaded. A b_min of
0 is taken as 1.

ID bits 31:8 (0x4E5202 from release 2.0) change only with a full mask set.
The minor revision in bits 7:0 comes from revision cells, so a revision made
in the metal layers alone can raise it. It is 0x00 in releases 2.0 to 2.0.2,
0x01 in release 2.1, 0x02 in release 2.2 and 0x03 in release 2.3. Release 1.3 reads 0x4E520103 at
ID, release 1.2 0x4E520102, and release 1.1 0x4E520100 and 0 at 0x020 and
0x024.

Plan end registers
~~~~~~~~~~~~~~~~~~

DEVIATION and PLAN_END hold the final figures of the last plan that ended, as
the specification's Plan end section defines, PLAN_END bit 18 included. Both
are written at the same ``clk`` edge. DEVIATION is a two's complement value.

A plan can end between two reads, so software reads the pair in this order:

1. Read PLAN_END.
2. Read DEVIATION.
3. Read PLAN_END again. If its bits 15:0 equal those of the first read,
   DEVIATION belongs to the plan that PLAN_END describes. Otherwise start
   again at step 1.

A count that has not moved since the previous pair means that no plan has
ended in between, for example over a frame coded wholly on fallback answers.
After ``rst_n`` both registers read 0, and a count of 0 always means that no
plan has ended since ``rst_n``. ``reg_rst_n`` alone and the clear-counters bit
of CONTROL leave them.

The count runs 1, 2, ..., 65,535 with the plan ends and then starts again at
1, so it is not a count modulo 2**16. A host that counts the plans ended
between two reads takes the second count itself when the first is 0, and
otherwise the difference of the two modulo 65,535. A difference modulo 65,536
counts one plan too many across the wrap (a first count of 65,535 and a second
of 1 are one plan end apart). The two reads must be fewer than 65,535 plan ends
apart, 18.2 minutes at 60 frames a second. In release 2.0.2 and earlier the
count wraps from 65,535 to 0, and reads 0 again after 65,536 plan ends.

The registers and the read register are all in the ``clk`` domain, and a read
is captured into the read register at one ``clk`` edge. A read served at the
edge that writes DEVIATION and PLAN_END returns the values from before that
edge, and a read served later returns the new ones. A read therefore returns
all old or all new bits, and never a mix.
