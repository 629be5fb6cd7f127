==========================
toyon-PCR interface
==========================

.. sectnum::

Overview
========

toyon-PCR takes tile pairs on a pixel stream and returns one 64-bit record
per pair on a result stream. An AXI4-Lite slave gives control, status,
counters and the memory BIST results. Everything that verification needs at
the ports is given here. Algorithm and numbers are in the specification.

Ports
=====

The ports are listed below by interface. Unless stated, a signal is one bit
and is sampled or driven on the rising edge of its clock.

=============== ===== ====== ========== =============================================
Port            Dir   Width  Clock      Description
=============== ===== ====== ========== =============================================
clk             in    1                 core clock, 137 MHz
rst_n           in    1      async      core reset, active low
px_valid        in    1      clk        a beat is offered
px_ready        out   1      clk        the beat is taken when px_valid is high too
px_data         in    24     clk        {band B[11:0], band A[11:0]}, unsigned pixels
px_last         in    1      clk        last beat of a tile pair
res_valid       out   1      clk        one-cycle strobe, one per record
res_data        out   64     clk        record (section Result stream)
s_axi_aclk      in    1                 bus clock, clk divided by two, edge aligned
s_axi_aresetn   in    1      async      bus reset, active low
s_axi_awvalid   in    1      s_axi_aclk write address valid
s_axi_awready   out   1      s_axi_aclk write address ready
s_axi_awaddr    in    12     s_axi_aclk byte address
s_axi_wvalid    in    1      s_axi_aclk write data valid
s_axi_wready    out   1      s_axi_aclk write data ready
s_axi_wdata     in    32     s_axi_aclk write data
s_axi_wstrb     in    4      s_axi_aclk byte strobes
s_axi_bvalid    out   1      s_axi_aclk write response valid
s_axi_bready    in    1      s_axi_aclk write response ready
s_axi_bresp     out   2      s_axi_aclk 00 OKAY, 10 SLVERR
s_axi_arvalid   in    1      s_axi_aclk read address valid
s_axi_arready   out   1      s_axi_aclk read address ready
s_axi_araddr    in    12     s_axi_aclk byte address
s_axi_rvalid    out   1      s_axi_aclk read data valid
s_axi_rready    in    1      s_axi_aclk read data ready
s_axi_rdata     out   32     s_axi_aclk read data
s_axi_rresp     out   2      s_axi_aclk 00 OKAY, 10 SLVERR
irq             out   1      s_axi_aclk interrupt, level, active high
test_mode       in    1      static     0 in operation, 1 for scan
scan_en         in    1      static     scan shift enable
scan_in         in    9      clk, bus   chain inputs, chains 0 to 7 on clk, 8 on s_axi_aclk
scan_out        out   9      clk, bus   chain outputs
bist_start      in    1      clk        a rising edge requests memory BIST
bist_done       out   1      clk        BIST finished
bist_fail       out   1      clk        BIST found a fault, valid with bist_done
=============== ===== ====== ========== =============================================

``s_axi_aclk`` has a rising edge at every second rising edge of ``clk``. The
block does not depend on which of the two phases the divider chose. Supplies
are ``VDD`` and ``VSS``.

Pixel stream
============

A tile pair is 1,024 beats in row-major order, beat k being pixel (row k/32,
column k mod 32) of both bands. A beat is taken in every cycle in which
``px_valid`` and ``px_ready`` are both high. The source may leave gaps.
``px_ready`` is driven from a flip-flop and is high when the block can take
the current or the next pair. It is low in the cycle after a 1,024th beat
that carries ``px_last`` and rises again when the block can take the next
pair, not before the second re-estimation pass of the pair before starts
and no later than 17,950 cycles after that pair's last beat. It is low while
the core is in reset, and while BIST is requested or running, except that a
pair already partly received is always completed and the beats of a discard
(section Framing) are still taken and dropped.

Framing
-------

A pair ends at the beat with ``px_last`` or at its 1,024th beat, whichever
comes first.

=========================================== ==============================================
Case                                        Outcome
=========================================== ==============================================
px_last on the 1,024th beat                 normal pair, processed
px_last on an earlier beat (short pair)     pair discarded, no record, beat count
                                            restarts; FRAME is set in the record of the
                                            next pair processed and ERROR_COUNT counts one
no px_last on the 1,024th beat              pair processed, its record has FRAME set,
                                            ERROR_COUNT counts one; the beats that follow
                                            are taken and dropped up to and including the
                                            next beat with px_last, with px_ready high
=========================================== ==============================================

A late ``px_last`` and a missing ``px_last`` are therefore the same case. After a short pair ``px_ready`` is low for one cycle, so two framing errors
are always counted apart.

Result stream
=============

``res_valid`` is high for exactly one cycle per record, and ``res_data``
holds the record from that cycle until the next record or a core reset,
which sets it to 0. There is no back-pressure. The record of a pair appears
exactly LATENCY cycles after the cycle in which its last beat was taken,
LATENCY being one constant for every pair, readable in the LATENCY register.
Records appear in the order of their pairs. LATENCY and the shortest tile
period, with pairs offered back to back, depend on the engine width
(FFT_POINTS) as below, in core cycles, as the top-level unit bench measures
them (``tb/unit/top``, targets ``pairs`` and ``width4``).

============ ========== =========================
FFT_POINTS   LATENCY    Tile period back to back
============ ========== =========================
2            18,960     18,867
4            11,280     11,187
============ ========== =========================

The record is laid out as below.

========== ============ ======================================================
Bits       Field        Description
========== ============ ======================================================
63:48      dx           shift in x, signed, 1/256 pixel, range -4096 to 4095
47:32      dy           shift in y, signed, 1/256 pixel, range -4096 to 4095
31:16      height       correlation peak value, signed Q1.15
15:8       sequence     processed pairs modulo 256 (short pairs are not counted),
                        0 for the first pair after core reset
7:0        flags        see below
========== ============ ======================================================

The shift is that of band B against band A: B(x, y) equals A(x - dx, y -
dy), with x along a row. The flags are:

===== ======== ==================================================================
Bit   Name     Set when
===== ======== ==================================================================
0     FRAME    this pair had no px_last on its 1,024th beat, or a short pair was
               discarded between the pair before and this one
1     NOPEAK   the correlation peak is not above PEAK_MIN
2     LIMIT    the integer peak lies at -16 on an axis, the end of the range
3     FIT      the parabola on an axis had no maximum (the fraction is then 0)
5     WEAK     a re-estimation pass kept too few products on an axis
4              always 0 (no datapath value can leave its range)
7:6            always 0
===== ======== ==================================================================

Registers
=========

The registers are 32 bits wide at the byte addresses below. An access to an
address that is not a multiple of four, or that is not listed, gets SLVERR
and has no effect. A write to a RO register gets OKAY and has no effect.
Reserved bits read 0. Core-side registers are those that answer SLVERR
during a core reset.

====== ============= ========= ===================================================
Offset Name          Access    Fields
====== ============= ========= ===================================================
0x000  ID            RO        [31:8] DEVICE 0x504352, [7:4] BASE_REV, [3:0] METAL_REV
0x004  CTRL          RW        [0] HOLD, [1] IRQ_RESULT_EN, [2] IRQ_BIST_EN,
                               [3] IRQ_ERROR_EN, [5:4] BIST_ORDER
0x008  CMD           WO, core  [0] BIST_START, write 1 to request BIST; reads 0
0x00C  STATUS        RO        [0] BUSY, [1] BIST_BUSY, [2] BIST_DONE, [3] BIST_FAIL,
                               [4] CORE_RESET
0x010  IRQ_STATUS    RW1C      [0] RESULT, [1] BIST_DONE, [2] FRAME_ERROR
0x014  TILE_COUNT    RO, clear pairs taken that produce a record
0x018  RESULT_COUNT  RO, clear records released
0x01C  ERROR_COUNT   RO, clear framing errors
0x020  RESULT_LO     RO, core  last record [31:0]; the read copies [63:32] to RESULT_HI
0x024  RESULT_HI     RO, core  record [63:32] copied by the last read of RESULT_LO,
                               kept through a core reset, cleared by a bus reset
0x028  BIST_MAP      RO, core  [11:0] failing banks, bit 4 x buffer + bank
0x02C  BIST_ADDR     RO, core  [7:0] first failing address, [11:8] its bank (0 to 11),
                               [31] valid
0x030  LATENCY       RO        LATENCY in clk cycles
====== ============= ========= ===================================================

All fields reset to 0 except ID and LATENCY. The fields behave as follows.

- ID: DEVICE is 0x504352 ("PCR"). BASE_REV counts base-layer revisions and
  METAL_REV revisions made in metal alone, each from 0 to 15. Release 1.3
  reads 0x50435240 (BASE_REV 4, METAL_REV 0), release 1.2 0x50435230
  (BASE_REV 3, METAL_REV 0) and release 1.1 0x50435220 (BASE_REV 2,
  METAL_REV 0). Release 1.0 had one revision
  byte and reads 0x50435201, which is base revision 1 with no metal field,
  not a metal revision of base 0. BASE_REV 0 is never issued, so software
  must decode 0x50435201 as release 1.0 and read both fields of every other
  value.
- HOLD: while it is 1, no new pair is taken. A pair partly received when HOLD
  is set is completed and processed.
- BIST_ORDER: address order of the next BIST, 0 linear, 1 address complement,
  2 Gray code, 3 linear. It is sampled when BIST starts.
- BUSY: a pair is being received or processed, or a record is pending.
  BIST_BUSY: BIST is requested or running. BIST_DONE and BIST_FAIL: the
  result of the last BIST, cleared when the next BIST is requested.
  CORE_RESET: the core domain is in reset. While CORE_RESET is 1, BUSY,
  BIST_BUSY, BIST_DONE and BIST_FAIL read 0.
- IRQ_STATUS: a bit is set by its event and cleared by writing 1 to it.
  ``irq`` is high while any bit is set whose enable in CTRL is 1.
- Counters: 32 bits, wrapping, each cleared by any write to it, whatever its
  strobes.
- A record sets its IRQ_STATUS bit within three bus cycles of the cycle in
  which ``res_valid`` is high, whether or not the bus is in use, and
  ``irq`` follows in the same cycle when its enable is set.
- Apart from the counters, a write applies only the bytes whose strobe is
  set. CMD acts when ``s_axi_wstrb[0]`` is set.

AXI4-Lite rules
===============

The slave handles one write and one read at a time, and both may be in
progress together. The write address and write data may come in either
order or together. A response is held until it is accepted. When a write and
a read of the same register complete in the same cycle, the read returns the
value from before the write.

Requests that meet
==================

The table gives the outcome wherever two requests meet on one resource.

========================================== ====================================================
Case                                       Outcome
========================================== ====================================================
write and read of one register, one cycle  the read returns the old value
HOLD or BIST requested during a pair       the pair is received to its end and processed,
                                           its record is released, then HOLD or BIST applies
BIST requested while pairs are processed   px_ready stays low, the pairs finish and release
                                           their records, then BIST runs
BIST requested while BIST runs             ignored
BIST requested during a discard            runs once the records are out, and the discard
                                           goes on
BIST requested by the pin and the register the requests merge into one BIST run
  together
a beat offered during BIST or reset        not taken (px_ready low), except the beats of
                                           a discard (section Framing), which are still
                                           taken and dropped
a beat offered in the first cycle after    taken if px_ready is high, which it is from the
  idle or after reset                      second cycle after the synchronized reset ends
core-side access during core reset         SLVERR, a write has no effect, a pending BIST
                                           request is cleared
========================================== ====================================================

After BIST the buffers hold no valid data and the block is idle. A BIST
request is a rising edge on ``bist_start`` or a write of 1 to BIST_START.
``bist_start`` high when the core reset ends counts as a rising edge.
``bist_done`` rises when the test of all three buffers ends and stays high
until the next BIST request is taken (one during a run is ignored) or the
core is reset. ``bist_fail`` is valid while ``bist_done`` is high and is
low while ``bist_done`` is low.

BIST tests buffer 0, then buffer 1, then buffer 2, the four banks of a
buffer in parallel, with solid backgrounds (every bit of a word 0, or every
bit 1). The address orders run over the 256 words as follows, and every
down element of the March test runs its order backwards.

=================== ==================================================
BIST_ORDER          Word addresses of an up element
=================== ==================================================
0 or 3, linear      0, 1, 2, ..., 255
1, complement       0, 255, 1, 254, 2, 253, ..., 127, 128
2, Gray code        i xor (i >> 1) for i = 0, 1, ..., 255
=================== ==================================================

BIST_MAP and BIST_ADDR are cleared when BIST starts and follow the test
while it runs, so they are final once BIST_DONE is 1. A bank's BIST_MAP bit
is set by any failing read of that bank. BIST_ADDR holds the first failing
read in time; when banks of one buffer fail on the same read, it names the
lowest bank. A coupling fault between two bits of one word can escape March
C- with solid backgrounds. The test takes about 7,700 clk cycles (7,697 from
start to done in the unit bench of the controller).

Resets
======

Both clocks must run during reset. The minimum lengths are 16 ``clk`` cycles
for ``rst_n`` and 8 ``s_axi_aclk`` cycles for ``s_axi_aresetn``. Each reset
is synchronized in its own domain, so its effect starts and ends on a clock
edge about two cycles after the port changes.

================ ===========================================================================
Reset            Effect
================ ===========================================================================
rst_n alone      the core stops: px_ready low, res_valid low and res_data 0, pairs in
                 reception or processing and pending records are dropped, BIST stops,
                 bist_done and bist_fail low, the sequence number restarts at 0. The bus
                 keeps working: core-side addresses answer SLVERR, other registers answer
                 normally, and STATUS.CORE_RESET reads 1.
s_axi_aresetn    the bus stops: awready, wready, arready, bvalid and rvalid low, transfers in
alone            progress are dropped, the registers held on the bus side (CTRL,
                 IRQ_STATUS, the counters and RESULT_HI) return to their reset values, so
                 HOLD and the interrupt enables return to 0, while STATUS, RESULT_LO,
                 BIST_MAP and BIST_ADDR keep showing the core, and irq goes low. The core
                 keeps processing, and records come out on time.
both             both of the above
================ ===========================================================================

No port takes a transfer while the logic behind it is in reset.

Test pins
=========

``test_mode`` and ``scan_en`` are 0 in operation. In scan mode (``test_mode``
= 1) every clock gate is open but the one of the SRAM clocks, which is
closed, the resets come straight from their ports and no SRAM is operated.
``scan_in`` and ``scan_out`` are the nine chain ends.
