Nickeline-RC microarchitecture
==============================

The top module ``nickeline_rc`` holds the units below, the eleven SRAM wrappers
and the bank multiplexers. Module names start with ``nrc_``. Every unit runs on
``clk`` but ``nrc_regs`` (both clocks) and ``nrc_tap`` (``tck``). Every unit
takes ``reset``, the core reset after its synchronizer and fan-out register,
active high and synchronous.

================ ================= =====================================================
instance         module            job
================ ================= =====================================================
u_input          nrc_input         port registers and skid buffer, frame start and end,
                                   whole blocks round-robin to the lanes
u_lane_N         nrc_lane          Hadamard, satd, quantization, bit cost, nonzero count
u_accum          nrc_accum         CTU sums, log2, region sums
u_fitter         nrc_fitter        region models
u_alloc          nrc_alloc         offset search and plan write
u_corrector      nrc_corrector     QP answers and bit reports
u_seq            nrc_seq           phases, clear, bank ownership, status
u_regs           nrc_regs          register port crossing and register file
u_tap            nrc_tap           IEEE 1149.1 TAP
u_bist           nrc_bist          March C- on all eleven macros (two nrc_march
                                   sequencers, one per macro depth)
u_ctu_ram_0..7   nrc_sram_ctu      wrapper of fakeram_256x64
u_region_ram_0,1 nrc_sram_region   wrapper of fakeram_256x128
u_plan_ram       nrc_sram_plan     wrapper of fakeram7_2048x39
================ ================= =====================================================

Common cells
------------

``nrc_sync`` (parameter WIDTH, two flip-flops per bit), ``nrc_reset_sync``
(two flip-flops and one fan-out register; input ``rst_n`` low active, output
``reset`` high active) and ``nrc_clock_gate`` (ports ``clk``, ``enable``,
``test_enable``, ``gated_clk``; it holds the kit's ICG cell, so no other
mapping is needed). Every unit with a clock gate enables it with ``busy | reset``, and
``test_enable`` is ``scan_en``. ``nrc_revision_bit`` (parameter VALUE, output
``value``) is one revision cell, described below.

Revision cells
--------------

The minor revision in the low byte of the ID register and the version field
of the IDCODE come from twelve instances of ``nrc_revision_bit``:
``u_regs.revision[0..7].u_bit`` for ID bits 7:0 and
``u_tap.revision[0..3].u_bit`` for IDCODE bits 31:28. Each holds a TIEHIx1
(``u_high``, pin H) and a TIELOx1 (``u_low``, pin L), both marked keep, and
its output is the one that VALUE selects. The ID bits take VALUE from the low
byte of ``BLOCK_ID`` in ``nrc_regs`` (0x03 in release 2.3) and the IDCODE
bits from ``IDCODE_VERSION`` (0x7).

The register read multiplexer and the TAP's IDCODE capture read the bits as
signals, so synthesis folds none of them into the logic, and the gates that
read a bit are the same whichever tie cell drives it. The layout keeps both
tie cells side by side through the flow (*Floorplan and clocking*, section
Spare cells). A metal-only revision changes a bit, either way, by moving its
output net from one tie cell's output pin to the other's in M1 and M2, and
adds, moves or removes no cell. The other bits of both words are constants
that synthesis folds into the logic, so they change only with a full mask
set.

SRAM wrappers
-------------

Every wrapper has the same ports, with ``AW`` and ``DW`` of its macro:

=========== ===== ========================================================
port        dir   function
=========== ===== ========================================================
clk         in    core clock
scan_mode   in    macro disabled (no chip enable) while high
func_ce     in    functional access
func_we     in    functional write
func_addr   in    AW bits
func_wdata  in    DW bits
bist_sel    in    the BIST owns the macro
bist_ce     in    BIST access
bist_we     in    BIST write
bist_addr   in    AW bits
bist_wdata  in    DW bits
rdata       out   DW bits, the output register
=========== ===== ========================================================

The collar multiplexer selects by ``bist_sel``, then the input register
captures chip enable, write enable, address and data. The macro is clocked by
``clk`` and samples the input register one cycle later; its read data is
captured by the output register in the next cycle. So an access presented at
the wrapper inputs in cycle t reads its data from ``rdata`` in cycle t + 3.
The output register loads only after a read, so ``rdata`` holds the last read
word. A read and a write never share a cycle.

Bank ports
----------

Units reach the banks through three logical ports, which the top multiplexes
by phase from ``u_seq``'s owner selects (registered). Addresses are the CTU
index ``c`` and region index ``r``; the top decodes the bank.

========== ====== ==== ============================================================
port       addr   data users
========== ====== ==== ============================================================
ctu        11     64   accumulator (first pass), allocator (search, plan write)
rgn        9      128  accumulator (first pass), fitter (fit), allocator
plan       11     39   corrector (read), allocator (plan write)
========== ====== ==== ============================================================

Each port is ``*_ce``, ``*_we``, ``*_addr``, ``*_wdata`` from the unit and
``*_rdata`` to it, with the data of a read presented in cycle t back in cycle
t + 3. The clear drives every bank of the CTU and region ports at once.

Unit connections
----------------

``nrc_input`` to ``nrc_lane`` (one set per lane ``i``): ``beat_valid[i]``,
``beat_ready[i]``, ``beat_data[159:0]``, ``beat_index[1:0]``, ``beat_row[5:0]``,
``beat_col[5:0]``, ``beat_end`` (the frame-end block). A lane takes the four
beats of a block, one per cycle at most, then measures it while it takes the
next block.

``nrc_lane`` to ``nrc_accum``: ``res_valid``, ``res_ready``, ``res_satd[20:0]``,
``res_bits[10:0]``, ``res_nz[6:0]``, ``res_row[5:0]``, ``res_col[5:0]``,
``res_end``. The accumulator takes results in the lanes' dispatch order. The
round-robin order runs on across frames and is reset only by the core reset,
so results of a frame that was cut off by a new frame start keep their place.

``nrc_input`` to ``nrc_seq``: ``frame_start`` (pulse, with ``frame_number[1:0]``),
``frame_end`` (pulse at the acceptance of the frame-end block's last beat),
from ``nrc_seq``: ``stream_open``.

``nrc_accum`` to ``nrc_seq``: ``accum_idle`` (the frame-end result of the
current frame taken, no result in the input register, no run open and no word
write pending). From ``nrc_seq``: ``flush_hold`` (high in the restart and the
clear), which keeps the accumulator from closing a run, so the new frame's
first run stays in its registers until the clear has ended.

``nrc_seq`` to ``nrc_fitter``: ``fit_start`` (pulse), back ``fit_done``
(pulse). ``nrc_seq`` to ``nrc_alloc``: ``search_start``, ``plan_start``
(pulses), back ``search_done``, ``plan_done`` (pulses), ``plan_total[43:0]``,
``offset[5:0]``. ``nrc_seq`` to ``nrc_corrector``: ``plan_load`` (pulse, with
the plan's frame number, total and settings), back ``plan_released`` (pulse).

``nrc_corrector`` to ``nrc_regs``: ``deviation[31:0]``,
``plan_end_count[15:0]``, ``plan_end_frame[1:0]`` and ``plan_end_released``,
registers of the corrector. The edge that raises ``plan_released`` also sets
``end_pending``, and ``end_by_control`` unless the ``bits_last`` update ended
the plan. The four registers are written at the first later edge at which
``report_checked``, ``report_valid[1:3]`` and ``update_valid`` are all low, or
at which ``plan_load`` is high, from ``dev`` saturated to 32 bits and from
``qp_plan_frame``, which still holds the frame of the ended plan. The count
then steps by one. After a ``bits_last`` release no later report reaches the
pipeline, so the write falls on the edge after that report's update.

``nrc_regs`` gives the working configuration (all fields of the register map)
and takes the status, counters and figures. ``nrc_tap`` gives ``bist_start``
(a tck-domain level) and takes the BIST status, and ``nrc_bist`` gives
``bist_active``, ``bist_done``, ``bist_fail[10:0]`` and ``bist_cycles[15:0]``.

Equal registers
---------------

Every register of the RTL serves the function, and only the input registers
of the SRAM wrappers are equal to others by design. The banks of a port share
address, write data and write enable, and only the chip enable selects a bank,
so these registers hold the same value in every cycle. In the region banks
the word has 100 bits, and bits 100 to 127 carry only the BIST background,
which is the same on every bit.

================ ======================================= ======= ======================================
unit             registers                               count   equal to
================ ======================================= ======= ======================================
u_ctu_ram_1..7   ``address``, ``write_data``,            511     the same bit of ``u_ctu_ram_0``
                 ``write_enable`` (73 a bank)
u_region_ram_1   ``address``, ``write_data``,            137     the same bit of ``u_region_ram_0``
                 ``write_enable``
u_region_ram_0   ``write_data[101]`` to ``[127]``        27      ``write_data[100]``
================ ======================================= ======= ======================================

They are kept because each one is placed at the pins of its own macro, which
samples it one cycle later. A shared register would drive the pins of several
macros along the north edge or in the centre. In a synthesis that was allowed
to join them, the joined ``write_data[100]`` of the region banks drove 56 data
pins of both macros through one inverter, 1,263 ps late before any buffering.
Synthesis is told to keep every register, so that sign-off pairs them by name.
