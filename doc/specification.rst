=====================================
toyon-PCR phase-correlation engine
=====================================

.. sectnum::

Design
======

toyon-PCR measures the sub-pixel shift between two spectral bands of a
pushbroom imager by phase correlation. It takes one tile pair of 32 x 32
pixels at a time, 12 bits per band, and returns one 64-bit record with the
shift of band B against band A in 1/256 pixel, the correlation peak height,
a sequence number and flags. The block is one flat level, ``toyon_pcr``, in
IHP SG13G2 with a 137 MHz core clock, twelve
``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs and about 40,700 standard cells
of logic after synthesis (section Size).
The tile cutter abuts the block on the west and the line resampler lies
across the die to the east.

The processing of one pair is a fixed sequence. The two tiles are windowed
and written into buffers 0 and 1 as they arrive. One FFT engine then runs the
forward 2-D transform of tile A and of tile B, a cross-power unit forms the
normalized conjugate product into buffer 2, the same engine runs the inverse
transform, a peak unit finds the correlation maximum and fits a parabola on
each axis, and a re-estimator refines the shift twice from adjacent-frequency
products of the cross-power spectrum. The record is released a fixed number
of cycles after the last pixel of the pair.

The ports, registers and the record are specified in the interface
description (``doc/interface.rst``). This document gives the algorithm, the
number formats, the schedule, the memories, the clocks and the physical plan.

Units
=====

The block contains the units below. Every unit has its own clock gate,
except the bus registers.

=============== ============================================= ==================================
Module          Function                                      Memories and multipliers
=============== ============================================= ==================================
pcr_window      port and skid registers, framing, Hann window three multipliers (16x16, 12x16 x2)
pcr_fft         stage control, twiddles, butterfly            one complex multiplier (shared)
pcr_fft_agu     butterfly indices and twiddle exponents
pcr_butterfly   radix-2 butterfly, forward and inverse
pcr_cmul        17x16 complex multiplier, latency 3           four real multipliers
pcr_twiddle     16-entry twiddle table
pcr_banks       bank mapping, request merge, read return      twelve SRAM wrappers
pcr_sram_bank   one SRAM with its registers and BIST compare  one macro
pcr_xpower      cross-power normalization by CORDIC
pcr_peak        running maximum, neighbour reads, fit         two sequential dividers
pcr_refine      two re-estimation passes                      two 16x8 multipliers
pcr_result      record assembly, fixed-latency release
pcr_seq         schedule, gate enables, BIST grant
pcr_regs        AXI4-Lite registers (bus clock)
pcr_bist        March C- controller
pcr_clock_gate  wrapper of ``sg13g2_slgcp_1``
pcr_sync        two-flop synchronizer
=============== ============================================= ==================================

The cross-power product and the re-estimator's adjacent-frequency products
run on the butterfly's complex multiplier, which is idle in those phases.

Size
----

The plan counted about 32,000 standard cells at ``FFT_POINTS`` = 2, and its
unit estimates added up to about 34,000. Synthesis gives more, as the table
below shows for the first synthesis (run 1) and for the RTL with the SRAM
pin observation and the registered pixel port (run 9). The counts include
the buffers that synthesis adds, which the floorplan stage removes: 2,352 in
run 1 and 2,379 in run 9, leaving 39,246 and 40,723 cells of logic. The
engine width stays at the lowest that the requirements accept, and no
function was added or removed to move the count.

================== ======== ======== ======== =========================================
Unit               Plan     Run 1    Run 9    Where the difference lies
================== ======== ======== ======== =========================================
FFT engine         7,000    11,315   11,335   17 x 16 products of about 2,100 cells
                                              each in pcr_cmul, against 1,250 planned
pcr_xpower         6,000    7,398    7,326
pcr_refine         6,000    6,137    6,230
pcr_window         3,500    5,291    5,475    three multipliers, at the cost per bit
                                              of pcr_cmul; the port register (run 9)
pcr_banks and      5,000    6,220    6,163
wrappers
SRAM pin parity             -        1,356    added after the freeze (review C4)
pcr_peak           2,000    2,679    2,679
pcr_regs           1,500    1,045    1,025
pcr_seq and top    900      374      374
pcr_result         400      648      648
pcr_bist           1,800    491      491      the compare lies in the wrappers
Total              34,100   41,598   43,102
================== ======== ======== ======== =========================================

The FFT engine row holds pcr_cmul, pcr_butterfly, pcr_fft_agu and
pcr_twiddle. The stage control (pcr_fft) and the sequencer are small enough
to be merged into the top level by synthesis. Most of the difference lies
in the multipliers, since the kit has no full adder: the complex multiplier
alone is 8,940 cells.

Number formats
==============

Points
------

A point is complex with 16-bit two's complement real and imaginary parts,
read as fractions of one (Q1.15). One 32-bit SRAM word holds one point, real
part in bits 31:16. In the formulas below ``>>>`` is an arithmetic shift to
the right (rounding toward minus infinity) and ``sat16`` clamps to the range
-32768 to 32767.

Window
------

The separable Hann window uses the 32 coefficients below (unsigned, 16 bits,
65535 standing for one). Beat k of a pair is pixel (row r, column c) with
r = k[9:5] and c = k[4:0].

.. code-block:: text

   w[0..15]  =     0   630  2494  5522  9597 14563 20228 26375
               32768 39160 45307 50972 55938 60013 63041 64905
   w[16..31] = 65535 64905 63041 60013 55938 50972 45307 39160
               32768 26375 20228 14563  9597  5522  2494   630

The coefficient product is ``c2 = (w[r] * w[c] + 32768) >> 16``. Each band
value p (12 bits, unsigned) becomes ``v = (p * c2 + 4096) >> 13``, at most
32758, and is stored as the point (v, 0): band A in buffer 0 and band B in
buffer 1, both at index k.

Transform
---------

The 2-D transform is a row pass of five radix-2 stages followed by a column
pass of five stages. Stage s (0 to 9) works on the column bits idx[4:0] when
s < 5 and on the row bits idx[9:5] otherwise. Within its dimension, q = s mod
5 and j is the 5-bit position. The twiddle table holds
W[e] = exp(-j 2 pi e / 32) for e = 0 to 15:

.. code-block:: text

   e   re      im        e   re      im
   0   32767   0         8   0      -32767
   1   32137  -6393      9  -6393   -32137
   2   30273  -12539     10 -12539  -30273
   3   27245  -18204     11 -18204  -27245
   4   23170  -23170     12 -23170  -23170
   5   18204  -27245     13 -27245  -18204
   6   12539  -30273     14 -30273  -12539
   7   6393   -32137     15 -32137  -6393

The forward transform is decimation in frequency: natural order in,
bit-reversed order out. Stage q pairs positions j and j + span with
span = 16 >> q, bit 4-q of j clear, and exponent e = (j mod span) << q:

.. code-block:: text

   top = ((ar + br + 1) >>> 1, (ai + bi + 1) >>> 1)
   d   = a - b                                     (17 bits)
   bot = sat16((d * W[e] + 32768) >>> 16)          (each part)

The inverse transform is decimation in time: bit-reversed order in, natural
order out. Stage q pairs j and j + span with span = 1 << q, bit q of j clear,
and e = (j mod span) << (4 - q):

.. code-block:: text

   t   = b * conj(W[e])                            (34 bits)
   top = sat16(((a << 15) + t + 32768) >>> 16)
   bot = sat16(((a << 15) - t + 32768) >>> 16)

Every stage therefore scales by one half with rounding, and a full transform
by 1/1024. The complex products are exact (17 x 16 bits into 34 bits) and
are rounded once. The order in which the butterflies of a stage are issued
does not change the result. After the forward transform, index
{bitrev5(v), bitrev5(u)} holds frequency (u, v), where u counts along a row
and v along a column.

Cross-power
-----------

The cross-power spectrum is B times the conjugate of A, normalized to unit
magnitude. For each index the product X = B * conj(A) is exact (33 bits). Its
leading bit fixes a shift k = nb - 15, where nb is the larger of the two
parts' bit lengths without sign (for a negative part v, the length of ~v,
so -2^m has m bits). The shifted parts x then fit 16 bits with the larger
one using 15 of them. A zero product gives the point (0, 0).

The direction of x is copied onto a vector of fixed length by a pair of
CORDIC rotators run in step (14 iterations, 18-bit values, start length
A0 = 19432, final length about 32000):

.. code-block:: text

   if xr < 0:  x = -x;  u = (-A0, 0)  else  u = (A0, 0)
   for i in 0..13:
       if xi >= 0:  x = (xr + (xi >>> i), xi - (xr >>> i));  u = (ur - (ui >>> i), ui + (ur >>> i))
       else:        x = (xr - (xi >>> i), xi + (xr >>> i));  u = (ur + (ui >>> i), ui - (ur >>> i))
   U = (sat16(ur), sat16(ui))

The first rotator turns x onto the positive real axis, and the second turns u
by the same angle the other way, so U has the phase of X and a magnitude
that does not depend on the data. The normalization needs no multiplier,
square root or divider. U is written to buffer 2 at the same index.

Peak and parabola fit
---------------------

The inverse transform of U is the correlation surface, written to buffer 1
by the last inverse stage. The peak unit watches those writes and keeps the
largest real part, the lower index winning a tie, so the result does not
depend on the write order. The peak lies at column px and row py with value
f0. The signed integer shift is sx = px for px < 16 and px - 32 otherwise,
likewise sy.

The neighbours are read modulo 32 on each axis. With a and c the values left
and right of the peak (above and below for y):

.. code-block:: text

   D = 2 f0 - a - c,   N = c - a
   delta = 0 and flag FIT           if D <= 0
   delta = sign(N) floor(128 |N| / D)   otherwise (|delta| <= 128)
   dx0 = wrap13(256 sx + delta_x),  wrap13(v) = ((v + 4096) mod 8192) - 4096

The peak is taken as not valid (flag NOPEAK) when f0 is at most PEAK_MIN.
LIMIT is set when sx or sy is -16, the end of the range that a 32-point
circular correlation can tell apart.

Re-estimation
-------------

After the ramp of the true shift (dx, dy) is removed, the cross-power
spectrum is flat, so the product of a point with the conjugate of the point
four bins to its left is exp(-j 2 pi 4 dx / 32) for every frequency, and
likewise in v for dy. A plain sum of such products would be the same
whatever estimate is removed first, because removing a linear phase ramp
turns every product by one angle. The re-estimator therefore uses the
current estimate to decide which products to keep: a product is kept when
its phase, after the ramp of the current estimate is removed, is within
about 30 degrees of zero. The angle of the sum of kept products gives the
new estimate, and the second pass repeats this with the estimate of the
first, so noisy frequencies are rejected on the basis of a better estimate.

The products span four bins rather than one because the Hann window
convolves the spectrum with a kernel three bins wide. Adjacent bins share
two of their three components, and the phase step between them is pulled
toward zero: in the reference model, estimates from adjacent bins followed
the true shift with a slope of 0.84 to 0.89 for shifts below 2 pixels and
0.70 to 0.75 for shifts up to 4 pixels. Bins four apart share no component,
and their estimates follow with a slope of 0.97, the slope of the parabola
fit on the same tiles. Because the product angle turns four times faster
with the shift, it is unwrapped with the current estimate, which is correct
while the estimate is within 4 pixels of the true shift.

Each pass reads buffer 2 in this order, two cycles per point, with a history
of the last four points of the current row that is cleared at each row
start:

.. code-block:: text

   for v in -2..13, for u in -16..15:
       cycle A: cur = R(u, v);     if u >= -12:  Px = cur * conj(R(u-4, v))
       cycle B: if v <= 11: up = R(u, v+4);      Py = up * conj(cur)

That is 448 x products and 448 y products in 1,024 cycles, one product a
cycle on the shared multiplier. Rows -2 to 13 cover, with their complex
conjugates at (-u, -v), every row of the spectrum but the highest. Each
product is rounded to 16 bits, P = (p + 16384) >>> 15. The ramp of the
current estimate turns a product by one angle, 2 pi 4 ex / 8192 with ex in
1/256 pixel, so the unit rotates the product by a coarse table value instead
of rotating every point: k = ((ex + 16) >>> 5) mod 64 indexes
C[k] = round(127 cos(2 pi k / 64)) and S[k] = round(127 sin(2 pi k / 64)),
and the product is kept when Pr C[k] - Pi S[k] >= KEEP_T. Kept products are
summed (26 bits) and counted. When at least NMIN products of an axis are
kept, the new estimate is

.. code-block:: text

   pred = wrap13(-4 ex)
   diff = wrap13(ang13(Sx) - pred)
   ex   = wrap13(ex - ((diff + 2) >>> 2))

and otherwise the estimate stays and the record gets the flag WEAK.

ang13 is a CORDIC vectoring of the sum with 16 iterations, 28-bit values and
a 16-bit angle (2 pi = 65536), table AT = 8192, 4836, 2555, 1297, 651, 326,
163, 81, 41, 20, 10, 5, 3, 1, 1, 0, rounded to 13 bits:

.. code-block:: text

   if x < 0:  (x, y) = (-x, -y);  z = 32768  else  z = 0
   for i in 0..15:
       if y >= 0:  (x, y, z) = (x + (y >>> i), y - (x >>> i), z + AT[i])
       else:       (x, y, z) = (x - (y >>> i), y + (x >>> i), z - AT[i])
   ang13 = wrap13((z16 + 4) >>> 3)      (z16: z as signed 16 bits)

Word widths
-----------

No value in the datapath can leave its 16-bit range, so the block has no
saturation logic. Every forward and inverse butterfly keeps the complex
magnitude at or below the larger of its input magnitudes plus one least
significant bit of rounding, the window output is at most 32758, the CORDIC
output magnitude is at most about 32002, and the re-estimator's products are
at most 32002 squared before rounding. The RTL truncates to 16 bits and an
assertion checks every truncation. The model raises an error on any value
that would not fit.

Constants
---------

The constants below are fixed by the reference model's accuracy tests.

============== ========= =====================================================
Name           Value     Meaning
============== ========= =====================================================
XP_FLOOR_BITS  6         products with nb at most this are set to zero
PEAK_MIN       3000      peak values at most this give NOPEAK
KEEP_T         3437000   keep threshold, cos 30 degrees x 31250 x 127, rounded
                         down to thousands
NMIN           16        fewest kept products for a new estimate
============== ========= =====================================================

XP_FLOOR_BITS suppresses the phase of products that are only rounding noise.
On sub-pixel tiles at a noise of 48 counts the fit error fell from 0.155 to
0.056 pixel RMS as the floor rose from 0 to 6 bits, and was flat beyond.
PEAK_MIN lies below the lowest peak of 450 valid test tiles (3585) and above
71% of the peaks of unrelated tile pairs. KEEP_T at 30 degrees gave the best
noisy sub-pixel result of the gates swept from 15 degrees to keeping every
product. With NMIN at 16 no tile within 4 pixels was flagged WEAK.

Accuracy
--------

The table gives the shift error of the reference model, RMS and maximum in
pixels over both axes, 200 synthetic 12-bit texture pairs per row (large
shifts: the 132 to 138 pairs whose integer peak was found).

================== ====== ============= ============= ============= ===============
Shifts             Noise  Parabola fit  Pass 1        Pass 2        Pass 2 changed
================== ====== ============= ============= ============= ===============
integer, -2 to 2   0      0.040 / 0.160 0.048 / 0.176 0.050 / 0.176 7%
integer, -2 to 2   48     0.062 / 0.270 0.067 / 0.234 0.073 / 0.246 18%
under 1 pixel      0      0.047 / 0.126 0.022 / 0.081 0.023 / 0.081 25%
under 1 pixel      16     0.047 / 0.117 0.027 / 0.110 0.028 / 0.133 32%
under 1 pixel      48     0.058 / 0.178 0.044 / 0.195 0.045 / 0.195 31%
under 4 pixels     0      0.099 / 0.288 0.100 / 0.296 0.108 / 0.382 28%
under 4 pixels     48     0.108 / 0.306 0.110 / 0.392 0.120 / 0.416 30%
under 14 pixels    16     0.189 / 0.498 0.200 / 0.657 0.221 / 0.825 50%
================== ====== ============= ============= ============= ===============

The re-estimator halves the error of the fit for shifts under one pixel,
the case of band-to-band registration after coarse alignment. For integer
shifts and shifts of several pixels it is 4 to 30% worse than the fit, and
the second pass is slightly worse than the first in most classes. The
remaining pull toward zero (slope 0.97) comes from the window and is shared
by the fit. This is a known weakness of the algorithm, not of the
arithmetic: a floating-point re-estimator on the same spectra gives the same
figures.


Schedule
========

Pixel input
-----------

Every beat taken at the pixel port is captured in a port register
(``px_data``, ``px_last`` and a taken flag). The data and ``px_last`` load
whenever ``px_ready`` is high, and the taken flag is ``px_valid`` gated by
``px_ready``, so no pixel input passes more than a load enable on its way to
the register. The framing logic judges the beat in the next cycle, in which
it leaves the port register. The beat is then dropped (discarded or short
pair), handed straight to the coefficient lookup when the skid register is
empty and the window clock runs, or written into the skid register.

``px_ready`` and ``wake`` are flip-flops whose next value must count the beat
that is at the port in the same cycle. Three candidate values of each (no
beat, a beat, a last beat) are formed from flip-flops, and ``px_valid`` and
``px_last`` only select one of them. The port therefore behaves cycle for
cycle as the interface description states, and ready falls in the cycle
after a short pair or after a 1,024th beat that carries ``px_last``.

The skid register holds two beats. A pair that starts from idle has two
beats taken before the first one is read, because the first beat raises
``wake``, the sequencer opens the window gate one cycle later, and the first
beat is read in the second cycle after it was taken. Ready is lowered
whenever two beats would be waiting, counted over the skid and the port
register. The port register is emptied in every cycle, so it adds no
storage. After the first beat of a pair has been read, at most one beat
waits, and the 1,024th beat reaches the coefficient lookup in the cycle
after it was taken.

``pair_last``, ``pair_frame`` and ``frame_error`` are decoded from the port
register in the cycle after the last beat was taken. The result unit loads
its deadline counter in that cycle, so LATENCY still counts from the cycle
in which the port took the last beat, and the window drain of six cycles in
the table below is unchanged.

Phases
------

The phases of one pair at ``FFT_POINTS`` = 2 are listed below. Every step
starts when the step before it reports done, and every step has a fixed
length, so the latency of a record is one constant.

================== ================== ================ ================ ===============
Phase              Reads              Writes           Start (cycles)   Length (cycles)
================== ================== ================ ================ ===============
input and window   port               buffers 0, 1     before 0         1,024 or more
window drain                                           0                6
forward A (10)     0 and 2 in turn    2 and 0 in turn  7                10 x 523
forward B (10)     1 and 2 in turn    2 and 1 in turn  5,237            10 x 523
cross-power        0 and 1            2                10,467           1,051
inverse (10)       2, then 0 and 1    0, then 1 and 0  11,518           10 x 523
peak fit           1                  none             16,748           21
re-estimate pass 1 2                  none             16,769           1,072
re-estimate pass 2 2                  none             17,841           about 1,070
record ready                                           18,911
record released                                        18,960 (LATENCY)
================== ================== ================ ================ ===============

Start times count from the cycle in which the last beat of the pair is taken.
A forward or inverse stage issues 512 butterflies and drains its pipeline in
ten more cycles (read latency 4, multiplier latency 3, output register,
handshake). At either engine width the record is released 49 cycles after
it is ready. LATENCY is under the bound of 19,500 at two points and under
12,000 at four. An assertion in pcr_result checks that every record is ready
before its deadline.

The figures at each width are given below in cycles, as the top-level unit
bench (``tb/unit/top``, targets ``pairs`` and ``width4``) reports them in its
FIGURE lines ``ready_cycles``, ``latency_cycles`` and
``tile_period_cycles``. LATENCY is also the value of the LATENCY register.

============ ============== ========== =========================
FFT_POINTS   Record ready   LATENCY    Tile period back to back
============ ============== ========== =========================
2            18,911         18,960     18,867
4            11,231         11,280     11,187
============ ============== ========== =========================

Forward stage s of tile A reads buffer 0 when s is even and buffer 2 when it
is odd, and writes the other, so tile A's spectrum ends in buffer 0 and tile
B's in buffer 1. Inverse stage 0 reads buffer 2 and writes buffer 0; later
stages alternate between buffers 0 and 1 and the surface ends in buffer 1.
The cross-power spectrum therefore stays in buffer 2 for the re-estimator.

Overlap of pairs
----------------

The next pair may enter from the first cycle of the second re-estimation
pass, because that pass reads only buffer 2 and the window writes only
buffers 0 and 1. The pair needs at least 1,024 cycles to arrive, and the
pass ends within 1,024 cycles plus its pipeline, so the next forward
transform never has to wait for buffer 2 or the multiplier. With a source
that never pauses the next pair is written 4 cycles after the re-estimator
releases buffer 2, which gives the back-to-back tile period of section
Phases. An assertion in the sequencer checks this. The record of each pair
waits in pcr_result until its own deadline, and two records can be pending
at once.

Memories
========

Bank mapping
------------

Each buffer holds 1,024 points in four banks of 256 words. Point idx goes to
bank {idx[9], parity(idx)} at word idx[8:1]. The two points of a radix-2
butterfly differ in one index bit, so their parities differ and they lie in
different banks in every stage of both passes, forward and inverse. With
``FFT_POINTS`` = 4 the second butterfly of a cycle is offset by bit 9, or by
bit 8 when the butterfly span is bit 9, so exactly one of the two offsets is
bit 9 and the four points fall in four banks. The address generator test
checks every stage at both widths.

Read path
---------

Requests leave the clients from flip-flops, are merged and mapped in the bank
interface, and are registered again beside the macro. ``A_DOUT`` goes
straight into a capture register with no logic in front of it. The read data
reaches the client four cycles after the request (RD_LAT = 4). ``A_MEN`` is
asserted only with ``A_REN`` or ``A_WEN``, and an assertion in pcr_sram_bank
checks this on every cycle outside test mode.

SRAM clock lead
---------------

At the slow corner the macro's clock-to-output is 5.13 to 5.26 ns and its
input hold time is 0.85 to 0.91 ns at sharp edges, rising to about 1.0 ns at
a 0.19 ns clock slew. A register launching into the macro gives 0.33 to
0.40 ns of clock-to-output. The macro clock therefore leads the register
clock by a planned 0.9 to 1.0 ns at the slow corner (about 0.5 ns at the fast
corner), which covers the hold time without delay cells. The read path gains
the same time:

.. code-block:: text

   read slack  = 7.299 + lead - 5.26 - 0.10 (setup) - 0.219 (uncertainty) - OCV  ~ 2.6 ns at 0.9 ns lead
   write slack = 7.299 - lead - 0.40 (clk-q) - wire - 0.85 (setup) - 0.219       ~ 4.8 ns less wire

The macro branch has one clock gate of its own, taken from the ungated core
clock, while the registers sit behind the block gate and a unit gate, which
builds most of the lead. The tree builder makes the branch short, with the
gate's input cut while it runs. A leaf buffer then drives the two clock pins
of each macro, buffers ahead of the early leaves bring the twelve macros
within about 0.08 ns of each other, and buffers or delay cells ahead of the
gate set the mean lead to 0.95 ns. Placement estimates overstate the
resistance of the long branch wires, so the routed database is trimmed again
with extracted parasitics, one buffer of about 0.08 ns ahead of a leaf for
each step of excess lead. The trim and tune stages then size the buffers of
each branch on the extraction of the database they edit, since rerouting the
branch nets alone moved two leads by more than 0.03 ns in run 10. Their own
routing still moves the leads afterwards (-0.016 to +0.046 ns in runs 29,
32 and 33), so the lead stage, the last to change cells or wires, reads them
on the extraction of the layout that the final stage writes, sizes branch
cells and the tree buffers above them towards 0.92 to 0.98 ns where a lead
lies outside 0.905 to 0.995 ns, routes the changed nets, and reads again on
a new extraction, up to three rounds (``flow/lead.tcl``).

Clocks, resets and modes
========================

Clocks
------

``clk`` runs at 137 MHz (7.299 ns). ``s_axi_aclk`` is ``clk`` divided by two
outside the block, edge aligned, so paths between the domains are timed and
have no false path or clock group. The block does not know the divider's
phase, so every core event seen by the bus domain is held for two ``clk``
cycles, and every bus command reaches the core as a single ``clk`` pulse made
from the rising edge of a level held for one bus cycle. Setup uncertainty is
3% of each period (0.219 and 0.438 ns) and hold uncertainty 50 ps.

The bus tree is short, so a buffer chain at its root delays it to the core
tree. At every register pair that a path between the clocks joins, the two
trees must arrive within 0.3 ns of each other. The registers of the core at
these crossings (the reset synchronizer and the sequencer's status) lie on
the late side of the core tree, so the chain is set to their arrivals, not
to the mean of all core registers.

Clock gating
------------

A block gate near the root stops the whole core domain whenever the
sequencer's idle detection sees nothing to do. Each unit has a gate that
stops it outside its phases. The SRAM branch has its own gate. Every gate
enable comes from a flip-flop, so it settles early in the cycle. Only the
bus registers' handshake logic, the pixel port register, the input skid
register and beat counter, the sequencer's idle detection and the
synchronizers are ungated. The port register must take a beat in the first
cycle after idle, when every gate of the core is closed.

Resets
------

Each reset port passes a two-flop synchronizer in its own domain, and every
flip-flop of the domain takes the synchronized reset, so assertion and
release both fall on a clock edge. Both clocks must run during reset.
``rst_n`` must stay low for at least 16 ``clk`` cycles and ``s_axi_aresetn``
for at least 8 ``s_axi_aclk`` cycles, which covers the synchronizers, the
two-cycle event stretchers and the bus handshakes. The effect of each reset
alone is given in the interface description.

Modes
-----

The four modes are held by case analysis on two pins.

============= =========== ========= ==================================
Mode          test_mode   scan_en   Clocks
============= =========== ========= ==================================
func          0           0         7.299 / 14.598 ns
scan_shift    1           1         40 ns on both
scan_capture  1           0         7.299 / 14.598 ns, at-speed capture
bist          0           0         7.299 / 14.598 ns, SRAM BIST pins active
============= =========== ========= ==================================

Every mode closes setup and hold at the slow corner (1.08 V, 125 C) with 5%
OCV, and hold also at the fast corner (1.32 V, -40 C).

Test structure
==============

Scan
----

Every flip-flop is replaced by a scan flip-flop. The chains are eight on
``clk`` (``scan_in[7:0]``) and one on ``s_axi_aclk`` (``scan_in[8]``), so no
chain changes clock and no lockup latch is needed. In ``test_mode`` every
clock gate but one is forced open by its test pin, and each reset comes
straight from its port. The exception is the gate of the macro clock branch
(``u_banks/u_mem_gate``), which is held closed, so scan shift and capture
never operate a macro whatever the enables hold.

SRAM pin observation
--------------------

Each SRAM wrapper drives 56 nets into its macro: ``A_MEN``, ``A_WEN``,
``A_REN``, ``A_ADDR[7:0]`` and ``A_DIN[31:0]`` on the functional port, and
``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
``A_BIST_ADDR[7:0]`` and one net on all of ``A_BIST_DIN[31:0]`` on the BIST
port. ``A_BM``, ``A_BIST_BM`` and ``A_DLY`` are tied high. BIST runs only
through the BIST port, so a stuck-at on a functional pin net would pass
BIST. A parity register in each wrapper (``u_parity``, kept as its own level
of the netlist) loads the exclusive OR of the 56 nets and of the enables
of the wrapper's two clock gates (58 inputs, section Power recovery) and
sits in a scan chain. In scan capture every one of these nets carries the value shifted
into its wrapper register, so a stuck-at on any of them flips the captured
parity whenever the loaded value is the opposite of the stuck value. The
register has no functional reader, and the tree adds one gate input of load
to each net and no logic to the SRAM read or write paths.

The layout keeps each tap on the net that reaches its pin. The pin buffers
of the trim and tune stages take the tap with the pin, and the same stage moves any tap that
an earlier repair left behind a buffer onto the pin's net, and stops if a
pin has none. The trim stage does the same for the enables of the bank,
port, bus and record gates, whose observers must read the net at the
gate's GATE pin. ``make sram-observe`` checks every pin net of the final
netlist and simulates planted stuck-at faults. It also checks that each of
the 27 gate enables of section Power recovery is read by its observer on a
scan chain, and plants stuck-at-0 and stuck-at-1 on every enable net. ``A_BIST_DIN`` is left out
of both, because the layout splits its one signal into branches that one
tap cannot all see, and BIST writes both backgrounds through every branch
and compares every bit. A stuck-at inside the macro
beyond its pin is a macro fault, which BIST covers only on the BIST port.

Memory BIST
-----------

One controller tests all twelve macros through their BIST ports with March
C-, following the hybrid arrangement of shared test wrappers under a central
controller described in "A new system for BIST architecture generation for
embedded memories in SoCs" (sections I and II). The four banks of a buffer
share one wrapper bus and are tested in parallel, and the three buffers are
tested in series, so at most four macros are active in a cycle, as in
functional operation. The address order is selectable between linear,
address complement and Gray code, the schemes named in the same paper
(section I). The March elements are:

.. code-block:: text

   up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

Ten operations per address at one operation a cycle give 2,560 cycles per
buffer, and the whole test takes about 7,700 cycles. The macro forbids any
access in the cycle before and after ``A_BIST_EN`` changes, so the controller
idles every enable around each change.

Floorplan
=========

Outline
-------

The outline is a rectangle 1.8 times as wide as it is tall, sized for 52%
utilization of the core by cells and macros. The macros take
12 x 49,488 um\ :sup:`2` = 0.594 mm\ :sup:`2`. With about 0.75 mm\ :sup:`2` of
cells after the tree and repair, the core is about 2.58 mm\ :sup:`2`, roughly
2,150 x 1,200 um. The ring of macros below needs a core at least 1,830 um
wide (four macros and the south pin gaps) and 1,000 um tall.

The first synthesis gave 553,800 um\ :sup:`2` of cells without ABC buffers
and scan replacement adds 70,000 um\ :sup:`2`. With 15% more for the clock
tree and repair, cells and macros need 1.31 mm\ :sup:`2`, so 52% utilization
and an aspect of 1.8 give a core of 2131.68 x 1183.14 um on the placement
grid and a die of 2172.00 x 1228.50 um. The placed design uses 50.2% of the
core.

Macros
------

Every macro faces its pin edge toward the logic.

========== ==================== ====================================== ===============
Group      Banks                Place                                  Orientation
========== ==================== ====================================== ===============
north row  buffer 0, banks 0-3  flush with the north core edge         R0, pins south
south row  buffer 1, banks 0-3  flush with the south core edge, gaps   MX, pins north
west pair  buffer 2, banks 0-1  mid-height at the west edge            MX over R0
east pair  buffer 2, banks 2-3  mid-height at the east edge            MX over R0
========== ==================== ====================================== ===============

The window sits in the west of the logic area, the butterfly, bank
multiplexers and cross-power unit in the middle, and the peak, re-estimator
and result logic in the east. The bus registers, BIST controller and test
logic lie along the south edge. Pixel pins enter on the west edge above and
below the west pair, result pins leave on the east edge, and the bus, clock,
reset and test pins are on the south edge in the gaps of the south row.

Power grid
----------

Signals route on Metal1 to Metal5. The grid has Metal1 rails, vertical
TopMetal1 straps 8 um wide every 62.05 um per net over the full height, and
horizontal Metal5 straps at a 30 um pitch across every macro to reach its
Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. Metal5 straps over the
standard-cell rows are left out, because each blocked the via stacks from the
rails to TopMetal1 within about 8 um of it, and they would also narrow the
channels that the bank multiplexers cross. TopMetal2 belongs to the chip, whose trunk feeds each rail at five
taps along the north edge, at x = (2i + 1) W / 10 with VDD 15 um west and VSS
15 um east of that line. The static drop limit is 2% per rail at 1.25 times
the power of the sustained run, which is 1.6% at that run's own power
because static drop scales with current.

ECO resources
=============

The base layers carry spare cells and a metal revision field, so that a
fix after tape-out can be made in the metal and via masks alone, and
software can tell such a revision from the base.

Spare cells
-----------

The spare mix follows the fixes that this design's logic would need. The
control units (sequencer, bus registers, result, peak, BIST and the pixel
port) decode states and enables, so most fixes there add a term to an enable
or a condition, a sticky bit or a one-cycle delay. The datapath units need
an inverted or swapped operand, a bit forced, or a select between two
values, often across a whole 16-bit word. The largest datapath fix that
must map is one 16-bit select or conditional inversion in the butterfly,
the cross-power unit or the re-estimator. Every cell below is a kit cell
already used in the design, and the flop is the design's scan flop type
with reset. The table gives the contents of a control, a datapath and a
word cluster.

================= ============================================= ======== ======== ====
Cell              Use in a fix                                  Control  Datapath Word
================= ============================================= ======== ======== ====
sg13g2_inv_1      invert a condition or an operand bit          3        1
sg13g2_nand2_1    add or remove a term of an enable             3        1
sg13g2_nand3_1    three-term decode                             2        1
sg13g2_nor2_1     add or remove a term of an enable             3        1
sg13g2_nor3_1     three-term decode                             2        1
sg13g2_a21oi_1    AND-OR term (set or hold of a bit)            2        1
sg13g2_o21ai_1    OR-AND term (clear or qualify a bit)          2        1
sg13g2_mux2_1     select between two values, bypass a stage     2        1        16
sg13g2_xor2_1     parity, compare, conditional inversion        1        1        16
sg13g2_xnor2_1    equality compare                              1        1
sg13g2_buf_2      short repeater, delay on a hold path          1        1
sg13g2_buf_8      drive a wide fanout or a long net             1        1
sg13g2_sdfrbpq_1  state bit with reset (sticky bit, delay)      4        1
sg13g2_slgcp_1    clock gate for a new register                 1        1
sg13g2_tiehi      constant 1                                    2        1
sg13g2_tielo      constant 0                                    2        1
Total                                                           32       16       32
================= ============================================= ======== ======== ====

The clusters are placed by the stage ``2_4_spares`` (``flow/spares.tcl``)
after the power grid and before global placement, in three adjacent rows
each. Six control clusters lie at the centres of the sequencer, bus
registers, result, peak, BIST and pixel port units, which a global
placement of the netlist without spares put at (1488, 389), (1949, 298),
(1758, 360), (1400, 341), (1670, 390) and (652, 260) um, and three word
clusters lie at the centres of the butterfly, cross-power and re-estimator
units, (1085, 870), (735, 617) and (1580, 703) um. A lattice of
datapath clusters at a pitch of about 194 x 197 um (11 columns, 6 lines)
covers the core, where a lattice point more than 100 um from a control
cluster is kept. A point inside a macro or within 25 um of one moves to the
nearest row position clear of it, so that no cluster crowds the SRAM pin
edges. The stage then samples every row on its centre line at 10 um steps
and at its end, and adds a cluster at the farthest point until every point
lies within 150 um of a cluster centre. The result is 6 control, 3 word and 65 datapath clusters
(59 on the lattice and 6 fill, two of them in the pin gaps of the south
row and two in the corners beside the north row) with 1,328 spare cells, of which 1,174 are gates, flops and
clock gates and 154 free tie cells. That is 2.9% of the 40,723 logic cells,
and the spares with their 415 input ties take 23,800 um\ :sup:`2` (0.9% of
the core). The farthest row point lies 149.2 um from a cluster. The
table of every spare with its place is generated into the integration
notes.

Inputs and outputs
------------------

Every input of a spare gate, flop or clock gate, clock pins included, is
tied low through input tie cells (``sg13g2_tielo``), at most eight pins to
a tie because the Liberty fanout limit of 8 holds on every net. With all inputs low every
spare output is at a defined level and nothing switches. The flop is held
in reset (``RESET_B`` low) with its clock, data, scan data and scan enable
low, and the clock gate's clock, enable and test enable are low. Spare
outputs are left unconnected. An ECO takes a spare by moving its inputs
from the tie net to the new nets, and the input ties stay where they are.

Protection
----------

The spares are placed FIRM before global placement, so the placer and the
detailed placer route cells around them and never move them. Every spare
gate, tie and input tie and every tie net carries ``dont_touch``, so the
repairs of the later stages neither size, buffer nor reuse them, and tie
fanout repair leaves the ties where they are. Spare flops and clock gates
carry no ``dont_touch``, because the tree builder stops on a ``dont_touch``
register. Their clock pins are tied low, so no clock tree reaches them, and
no repair touches a cell that lies on no timing path.

A taken spare adds a load to the nets it joins, among them a clock leaf,
the reset and the scan enable for a flop. The flow therefore repairs every
net to a fanout of 7 and builds clock leaves of 7 sinks, one below the
Liberty limit of 8 that sign-off holds, so that every net has room for one
more load without a new buffer.

Scan
----

An untaken spare flop is on no scan chain, because its clock is tied low.
A flop that an ECO takes is spliced into the nearest chain of its own
clock in metal. The ECO stage breaks one hop between two neighbouring flops
of that chain, runs it through the new flop's scan data input and output,
and joins its scan enable to ``scan_en``, so the fixed logic is scan tested
like the rest. Test patterns are generated again after any logic ECO.
Spare flops count as flops without a clock gate in the gating share.

Metal revision
--------------

The ID register holds a base revision set in the RTL and a four-bit metal
revision (``doc/interface.rst``, Registers). Each metal revision bit comes
from its own tie cell (``u_regs/g_metal_revision[k].u_tie``, wrapped by
``pcr_tie``), which synthesis keeps because it is an instantiated cell.
The spare stage places the four ties in one row beside the bus register
cluster, each beside a spare tie of the other value
(``spare_metal_revision_<k>_tiehi``), with ``dont_touch`` on the ties and
their nets. A metal change moves a bit by joining its loads to the
neighbouring tie instead.

Release 1.1 sets the base revision to 2, one step above release 1.0's
revision 1, release 1.2 sets it to 3 and release 1.3 to 4, each with
metal revision 0.

Metal-only ECO
--------------

The ECO stage starts from the final database of the base layout and a
short gate list. It maps each added gate onto the nearest free spare of
its type, joins the changed nets and the metal revision ties, removes the
wires of the touched nets alone and routes them again. Every other routed
net is held as fixed wiring while the router runs: its wire and route
guides are set aside and its shapes stand in as special wiring, which the
router neither repairs nor moves, and afterwards it gets its own wire back
unchanged. It adds, removes
and moves no other cell, fillers included, and adds no diode, so an
antenna fault must be mended by a jump to a higher layer. It stops with a
message when a gate has no free spare of its type within 300 um of the
centre of its loads, about twice the cluster reach, where a cell of size 1
still drives the wire of a 7.3 ns path. A taken flop that lies more than
40 um from the driver of its clock net gets the nearest free spare
``buf_8``, which must lie within 40 um of the flop, on a clock net of its
own between the leaf and the flop's clock pin, so that a ``buf_4`` leaf
does not drive the flop's long wire and pin itself (section Power recovery,
Clock tree). The line ``farthest GATE`` in the gate list maps that flop onto
the free spare flop farthest from its leaf within 300 um of both, which the
trial uses to take the branch at its worst. Its result
has its own sign-off configuration (``signoff/toyon_pcr_eco.toml``) with the
same limits, which also proves the base layers, pins and outline unchanged
and the netlist equal to the resynthesized changed RTL.

Port budgets
============

Input and output delays count from the mean clock arrival at the registers.

=================== ============ ============= =====================
Ports               Input delay  Output delay  Clock
=================== ============ ============= =====================
px_*                2.9 ns       2.9 ns        clk
res_*                            3.65 ns       clk
s_axi_*, irq        6.6 ns       6.6 ns        s_axi_aclk
other test pins     2.9 ns       3.65 ns       clk
every port (shift)  10 ns        10 ns         both, 40 ns period
=================== ============ ============= =====================

The pixel data goes straight into the port register through its load
enable. ``px_valid`` and ``px_last`` also pass the few gates that select the
next ``px_ready`` and ``wake``, but no pixel input reaches the framing, the
skid write selection or any wide fanout. Every pixel input has 7.299 - 2.9 -
0.219 = 4.18 ns inside for the port buffer, the wire from the west edge and
those gates. ``px_ready`` comes straight from a flip-flop and has the same
4.18 ns for its clock-to-output delay, buffer and wire, and the result
outputs leave flip-flops with 7.299 - 3.65 - 0.219 = 3.43 ns. The resets are
asynchronous inputs bounded by one core period to their synchronizers.

Power recovery
==============

Release 1.2 lowers the standard-cell power at the three loads of the
specification. The block runs continuously in orbit, mostly well below
peak rate, so idle and partial-load power set the payload's thermal budget.
The measures below are weighed against the breakdown of run 16 (power
description, section Breakdown). Everything else stays as in release 1.1:
the function, the latency of 18,960 cycles and the back-to-back period of
18,867 cycles, positive setup and hold in every mode at both corners with
extracted parasitics, the SRAM clock lead of 0.9 to 1.0 ns, the static IR
drop, at least 90% of flops behind gates, no SRAM enable without an access,
BIST power within full load, the spares, the metal revision, the ECO stage
and the die of 2172.00 x 1228.50 um with its pins where release 1.1 has
them. The base revision in the ID register
moves to 3 with metal revision 0, because release 1.2 changes the base
layers (section ECO resources, Metal revision).

Basis of the estimates
----------------------

The estimates scale lines of the breakdown by the activity or the cell
energy that a measure changes. They are first-order figures, and the
rebuild's own breakdown is the measurement. The figures used are given
below, from run 16 at the typical corner.

=================================== =========================================
Figure                              Value
=================================== =========================================
Flop clock edges at full load       2.711 x 10\ :sup:`11` per second
Clock pin cost of a flop edge       46.5 fJ (12.618 mW over those edges)
Leaf buffer cost of a flop edge     42.3 fJ with ``buf_16`` leaves
Internal energy per transition      0.078 / 0.039 / 0.019 / 0.010 pJ
                                    (``buf_16`` / ``buf_8`` / ``buf_4`` /
                                    ``buf_2``, typical Liberty)
Input load                          17.0 / 8.6 / 3.7 fF (``buf_16`` /
                                    ``buf_8`` / ``buf_4``)
Edge cost after the tree measure    about 66 fJ (46.5 at the pin, 19.4 at a
                                    ``buf_4`` leaf)
=================================== =========================================

The measures are taken in the order of the table in section Targets of
release 1.2, and each estimate is made on the design left by the ones before
it, so that no saving is counted twice.

Clock tree
----------

The clock network and the flop clock pins take 77% of the standard-cell
power at full load (33.4 of 43.2 mW) and 99% at idle. The largest single
line is the leaf buffers, 11.47 mW at full load, all 972 of them
``sg13g2_buf_16``. The tree builder was given ``buf_4``, ``buf_8`` and
``buf_16`` and chose the largest for every leaf and almost every inner
buffer and balance delay. A leaf drives at most seven clock pins of 2.9 fF
and some 50 um of wire, about 60 fF, which ``buf_4`` drives with a slew of
about 0.12 ns at the slow corner (the kit's slow Liberty), so three
quarters of a ``buf_16`` leaf's internal power buys nothing.

The tree stage will build the leaves of ``sg13g2_buf_4``
(``-sink_clustering_buffer``), the inner levels of ``buf_8`` with ``buf_16``
kept for the root and the long trunk segments (``-tree_buf``), the balance
delays of ``buf_4`` or ``dlygate4sd3_1`` instead of ``buf_16``
(``-delay_buffer_derate`` and the delay cell list), and no dummy loads
(``-dont_use_dummy_load``). The trees are built without nondefault rules
(``-apply_ndr none``), because the router reads the doubled spacing of the
builder's rules at vias that an earlier session drew on pins
(``runs/15_router_markers.rst``); this adds about 0.1 mW of coupling. The
leaf fanout limit of 7 stays, because each
leaf keeps one load of room for a spare flop. A larger clustering diameter
(80 um instead of 50 um) fills the leaves, of which 457 now drive four
sinks or fewer. The SRAM lead and trim cells, the SRAM leaf buffers and the
bus balance buffers (0.32 mW together) stay as they are, since they set the
SRAM lead and the crossing skew.

The block gate and the SRAM gate are placed next to the root buffer, so the
free-running trunk carries the clock only to them, to the sequencer's idle
detection, the synchronizers and the pixel port branch. The unit gates stay
below the block gate.

The estimate takes a quarter of the leaf buffers' internal power
(8.29 mW, so -6.2 mW), the inner nets' loss of 13.3 fF of input load at each
leaf at the leaves' own rate of 5.31 x 10\ :sup:`10` cycles a second
(-1.0 mW), half of the inner buffers' internal power (-1.1 mW), three
quarters of the balance delays (-1.2 mW) and the dummy loads (-0.5 mW),
-10.0 mW in all. At half load each line scales by its half-load power
(-5.6 mW). At idle the trunk, the sequencer's branch and the bus
tree shrink by the same cell ratio (-0.9 mW) and the pixel port branch by
0.8 mW.

The cost is in timing and hold. Smaller buffers give slower clock slews and
more insertion delay, so the clock slew must be read at every tree pin at
the slow corner, and the skew that the dummy loads absorbed must be taken by
the balance delays. The SRAM lead is tuned after the tree as now, and the
bus balance chain is set again to the core arrival at the crossings. Hold
repair at the fast corner may add buffers where skew grows. The tree's area
falls by about 0.03 mm\ :sup:`2`. Scan and BIST are not affected, since the
tree's gates and structure are unchanged.

A ``buf_4`` leaf leaves less drive for a metal-only fix. A spare flop that
joins a leaf from 150 um away adds about 120 fF of wire, which raises the
leaf's slew to about 0.41 ns at the slow corner and moves its other sinks
late by about 77 ps (40 ps at fast), against 17 ps with a ``buf_16`` leaf.
The ECO stage will therefore drive a taken flop that lies more than 40 um
from its leaf from its cluster's spare ``buf_8``, on a branch of its own
that sign-off times. This measure changes no RTL.

Pixel port gate
---------------

The 114 flops of the pixel port register, input skid register and beat
counter run on the free-running core clock. With their 56 leaf and branch
buffers they take 1.93 mW at idle, 51.7% of it, and as much at full load,
where the port is busy for about 1,024 of every 20,480 cycles.

A clock gate (``u_port_gate``) in ``pcr_window`` clocks the port register,
the skid register and the framing flops with the beat counter, 112 flops in
all. Its enable is high in a cycle in which a beat is taken at the port
(``px_valid`` and ``px_ready``), the port register holds a taken beat, or the
skid register holds a beat while the window's unit gate is open. No other
cycle can change those flops, since the framing flops and the beat counter
move only on a taken beat. ``px_ready`` and ``wake`` stay on the
free-running clock, because their next value must follow the core without a
beat at the port. The enable takes ``px_valid`` straight from the port, so
the register takes the first beat in the cycle in which it is offered, as
the interface description states, even after a long quiet spell. This gate
and the bank gates of section Finer enables are the two exceptions to the
rule that every gate enable comes from a flip-flop. While a source holds ``px_valid`` high against a low
``px_ready``, the gate stays closed. The port data and ``px_last`` flops
hold their value while the gate is closed, and every reader qualifies them
with the port register's valid flop.

The gate is placed by the port register at the west edge, below the trunk,
so its clock arrives about one leaf level (0.2 ns) before the register's.
``px_valid`` then has 7.299 - 2.9 - 0.219 - 0.2 = 3.98 ns for the port
buffer, the wire from the pin, one AND-OR gate and the gate's enable setup,
of the 4.18 ns that it has today. At the fast corner, the enable's hold check
at the gate is met by the input delay, which is counted from the later
register arrival. The gate's test enable is ``test_mode``, as at every
other gate, so scan shift and capture see the registers as today.

The estimate, taken after the tree measure, is the port branch's flops
(0.67 mW) and the leaves below the gate (0.30 mW) in every cycle but the
busy ones, less the gate's own 0.01 mW. The branch above the gate keeps
running, because it clocks the gate. The saving is -0.91 mW at full load,
-0.94 mW at half load and -0.96 mW at idle. The cost is one gate, about six
cells of enable logic and an observation flop on a core chain that
captures the gate's enable, so that a stuck enable is seen in scan
capture. The bench's
``quiet_port`` run offers a pair's first beat in each of the first cycles
after long quiet spells and after reset, and stops pairs mid-tile for
spells of every power of two up to 512 cycles. This measure changes the
RTL.

Bus-domain gate
---------------

The bus domain takes 0.41 mW at idle (11.1%), 0.31 mW of it in the bus
clock's tree to the 33 ungated flops, the two bus gates and the balance
chain. A gate in ``pcr_regs`` (``u_bus_gate``) clocks the 29 handshake flops
of the write and read channels. Its enable is high while a transfer is taken
on any channel (``awvalid`` and ``awready``, ``wvalid`` and ``wready``,
``arvalid`` and ``arready``, ``bvalid`` and ``bready``, ``rvalid`` and
``rready``), while a write strobe or a held read address is pending, and
in the cycles after the bus reset until the ready outputs rise. A request
that waits on a low ready or a response that waits on a low ready changes
no flop, so those cycles leave the gate closed. The four flops that sample
the core's events stay on the free-running bus clock, since no bus signal
predicts an event. Each AXI input has 14.598 - 6.6 - 0.438 = 7.56 ns inside,
so the enable settles early. The estimate is -0.15 mW at every load, after
the tree measure. The cost is one gate, a few cells and an observation flop
(``u_bus_observe``) for its enable on the bus clock's chain, and the bench's
``quiet_port`` run issues reads and a write in each of the first bus cycles
after a long quiet spell. This measure changes the RTL.

Finer enables
-------------

Within the banks' active phases, every bank register but the read data is
clocked in every cycle. The 384 write data flops (``din_q``) see 5.12 x
10\ :sup:`10` clock edges per second and take new data on 6.7% of them, the
96 address flops (``addr_q``) see 1.28 x 10\ :sup:`10` and change on 8.9%,
and the 96 BIST address flops (``bist_addr_q``) are clocked as often and
never change outside BIST. The result unit's 56 record flops (``res_data``)
see 7.49 x 10\ :sup:`9` edges and no change, and its 30 slot counter flops
change on 6% of theirs. The bank registers and their tree are the largest
unit line of the breakdown (18.0% and 24.0% of the standard-cell power).

Each bank wrapper clocks its write data and address registers through a
gate (``u_access_gate``) whose enable is the merged and mapped request of
every client (window, transform, cross-power, peak and re-estimator) for
that bank, ``req_ren | req_wen``, which is also the D input of the bank's
``A_MEN`` register, because those registers are the first after the merge.
The registers therefore load exactly in the cycles in which the macro will
be enabled, and hold their value otherwise, when the macro does not read
them. The BIST address and data registers are clocked through a second gate
(``u_bist_gate``) that opens while the BIST run flag of the wrapper's buffer
is set, one cycle ahead of ``A_BIST_EN``. The result unit clocks its record
registers (``res_data``) through ``u_record_gate`` only in the cycle that
forms a record, from a flip-flop that is set one cycle ahead from the slot
counters' next state.

The bank enable crosses the bank multiplexer, eight cells deep from the
clients' flops like the ``A_MEN`` register's D input, so it does not settle
early. Its clock-gating setup at the gate, whose clock leads the registers'
by one leaf level, must close at the slow corner with OCV. No stage can be
added in front of it, since the read latency and the latency of the block
are fixed. If the enable does not close, each buffer is gated instead from
the sequencer's phase flip-flops, which removes about 35% of the edges
instead of 70%. The BIST run flag and the record flip-flop settle early.
The gates sit at the leaf level, since each serves 32 to 56 flops.

At 66 fJ an edge, removing 70% of the write data and address edges saves
3.0 mW (1.5 mW with the per-buffer gates), the BIST address edges 0.85 mW
and the record edges 0.49 mW: -4.34 mW at full load, -2.17 mW at half load
and none at idle. In BIST, the write data and address registers of the
functional port stay closed, which also lowers the BIST power. The cost is
twelve to fourteen gates (about 40 cells with their enable logic), and one
more clock gate level at those registers, which adds the gate's delay to
their insertion and is balanced by the tree builder. A gate that opens a
cycle late loses a write, which the bench's records show. Each wrapper's
two new enables join the inputs of its SRAM pin parity register, and the
record gate's enable gets an observation flop, so that a stuck enable is
seen in scan capture. This measure changes the RTL.

Operand holding
---------------

The complex multiplier takes 6.52 mW at full load (15.1%), 3.75 mW of it
in logic. The butterfly already sets the multiplier's operands to zero when
no point is valid, and the valid signal toggles only 180 times in the
workload window (about 30 bursts a tile), so holding instead of zeroing
would save under 0.05 mW. It is not taken.

In a 32-point radix-2 transform, 46 of the 80 butterflies use W\
:sup:`0` = 32767 or W\ :sup:`8` = -32767 j, and the inverse pass, which
conjugates its twiddles, uses +32767 j in place of W\ :sup:`8`. Their
product is exactly (x << 15) - x on each part, with the parts swapped and
one negated for the imaginary twiddles. ``pcr_cmul`` matches its twiddle
operand against these three values at its input. On a match, its operand
registers hold their last value, so the partial-product array does not
toggle, and a bypass path forms the product: its operands are registered in
the first stage, swapped and given their negation flags in the second, and
the third forms the difference in a 15-bit and a 19-bit carry chain ahead
of a 2:1 select on the product path. The latency of the unit stays at three
cycles. The match is made on the operand value, so a product of the
cross-power unit or the re-estimator whose operand happens to equal one of
the three values takes the bypass too, with the same result. In a pair's
transforms, 14,720 of 25,600 butterfly products take the bypass (57.5%).

The estimate is the multiplier's logic (3.75 mW) times 57.5% of its
butterfly products, times the share of butterflies among its products
(15,360 butterflies in a pair's three transforms against 1,024 cross-power
and 1,792 re-estimation products, so 84.5%), less 0.3 mW for the
subtractors and the select: -1.5 mW at full load, -0.75 mW at half load and
none at idle. The unit grows from 7,414 to 8,149 cells after synthesis,
with 74 more flip-flops, whose clock takes about 0.5 mW at full load, so
the saving is nearer 1 mW. The twiddle match and the hold select lie on the
operand input path.

The bypass must equal the multiplier's product bit for bit for every
operand. ``make bypass-proof`` shows the unit equal to release 1.1's
``pcr_cmul`` (read from the repository history at run time) in three
parts. An SBY proof on smtbmc with z3, by k-induction, shows that the select
flags follow the twiddle, that the operand registers hold exactly while a
bypassed product passes and equal the reference's whenever a multiplied
product enters, and that the bypassed output equals the shift-and-subtract
formula. A second SBY proof shows the unit with its hold removed equal to
the reference for every multiplied product in every input sequence. A
Verilator sweep compares the three units for every 17-bit value of each
operand part against the three bypassed twiddles with both conjugate
settings (786,432 products). With one part of the twiddle zero, each output
part depends on one operand part only, so the sweep covers every operand.
A single proof of the whole unit against the reference did not finish in 20
minutes on either accepted engine, because neither merges the two copies of
the multipliers when they are fed from different registers. The link from
the held unit to the unit without the hold therefore rests on the first
proof and on the one changed line. ``make bypass-proof-bad`` shows the
target failing on a copy whose bypass product has bit 0 inverted. Both run
in continuous integration (about 16 s each). The FFT unit bench compares
every butterfly with the model and counts the bypassed products of every
stage.

The cross-power unit, the re-estimator and the peak unit take 0.53 mW of
logic in all. Their multipliers and dividers are already stopped with
their units outside their phases, and holding operands inside the phases
would save under 0.1 mW. It is not taken. This measure changes the RTL.

Flow
----

Combinational logic takes 6.87 mW at full load (15.9%). The repair buffers
of the placement stage take 1.9 mW (5,426 ``buf_1`` and 584 larger), and
1,709 logic cells of drive 2 take 0.23 mW. The buffers that the post-route
stages leave (rebuffer and hold buffers) take 0.07 mW and are not worth a
stage. The fanout limit of 7 on data nets stays for the spares.

Synthesis will map with an area script (ABC's area recovery on, no
speed-oriented duplication), and the placement and tree stages will resize
cells down on paths with more than 0.3 ns of setup slack after timing
repair, keeping the 0.3 ns margin that global routing takes. The estimate
is -0.5 mW at full load, -0.25 mW at half load and none at idle. Downsized
drivers slow their paths, so setup slack falls towards the margin, and hold
at the fast corner is read again after the resizing. This measure changes
no RTL.

Targets of release 1.2
----------------------

The table gives each measure's estimated saving in standard-cell power at
the typical corner, in the order in which they are counted, and the
estimate that results.

============================ ========= ========= ========= ===========
Measure                      Full load Half load Idle      RTL change
============================ ========= ========= ========= ===========
Release 1.1 (run 16)         43.18     23.75     3.73
Clock tree                   -10.0     -5.6      -1.76     no
Pixel port gate              -0.91     -0.94     -0.96     yes
Bus-domain gate              -0.15     -0.15     -0.15     yes
Finer enables                -4.34     -2.17     0         yes
Operand holding (W0, W8)     -1.5      -0.75     0         yes
Flow                         -0.5      -0.25     0         no
Estimate                     25.8      13.9      0.86
============================ ========= ========= ========= ===========

The figures are in mW of standard cells at the typical corner, in the
``workload``, ``halfload`` and ``idle`` runs. The targets of release 1.2 are
given below. Standard-cell power is taken at the typical corner with the
typical SPEF of the final layout, and the activity comes from the three runs
on the final netlist, as ``make power-checks`` and ``make power-breakdown``
take it.

============================== ===================== ==========================================
Figure                         Release 1.1 (run 16)  Target of release 1.2
============================== ===================== ==========================================
Full-load standard-cell power  43.18 mW              at most 30.0 mW
Half-load standard-cell power  23.75 mW (55.0%)      at most 17.0 mW and at most 57% of the
                                                     same layout's full load
Idle standard-cell power       3.73 mW (8.6%)        at most 1.2 mW
BIST power, macros included    30.39 mW              within the same layout's full load, macros
                                                     included
============================== ===================== ==========================================

The full-load target leaves 16% for error in the estimate, and the
per-buffer bank gates alone would take 1.5 mW of it. The half-load target is
also held as a ratio, since two absolute figures could meet their targets
and still break the specification's 60% (16.1 mW against 24.9 mW is 64.7%).
The estimate gives 53.9%. At the targets, idle is 4.0% of full load, within
the specification's 15%. Every other figure stays as in release 1.1.

BIST power must stay within full load. In run 16, BIST draws 30.39 mW,
23.97 mW of it in standard cells, mostly the bank registers' clocks, so the
tree measure and the finer enables lower it to about 9.5 mW of cells and 16
mW in all, against about 30 mW at full load. If the finer enables are not
built, BIST at about 20 mW in all would still be within a full load of
about 34 mW.

Result of release 1.2
---------------------

Run 39, the layout of release 1.3, which keeps the power recovery of
release 1.2, reads 25.29 mW of standard cells at full load, 13.30 mW
(52.6%) at half load and 0.87 mW (3.4%) at idle, and BIST draws 55.6% of
the full load, macros included (power description, section Release 1.2
after routing), so every power target is met. Every other figure of the
release holds: all 226 signal pins stand at release 1.1's positions, the
SRAM clock leads read 0.911 to 0.984 ns at the slow corner on the final
extraction, setup is +0.052 ns and hold +0.008 ns, and sign-off and every
own check pass (``runs/23_release_1_3_signoff.rst``). Run 25, the first layout of
release 1.2, met the same power targets but left 193 of the 226 signal
pins elsewhere on their edge; runs 29 and 32 kept the pins and missed the
lead window on one or two macros (``runs/19_release_1_2_pins.rst``), which
the lead stage closes.

RTL freeze
==========

The RTL is frozen at the figures below, which later work holds constant.
The latency is the number of core cycles from the cycle that accepts a
tile's last pixel to the cycle that presents its record, measured in every
record of every bench run and in the simulation of the final netlist.

====================== ==================================================
Figure                 Frozen value
====================== ==================================================
Latency                18,960 cycles, one constant (bound 19,500)
Tile period            18,867 cycles back to back (bound 20,480)
Die                    2172.00 x 1228.50 um (2.668 mm\ :sup:`2`)
Core                   2131.68 x 1183.14 um, origin at (20.16, 22.68) um
Utilization            53.2% of the core with the routed cells and macros
Standard-cell area     0.748 mm\ :sup:`2` routed, 47,823 placed cells
====================== ==================================================

The area figures were measured at the freeze (run 6 in ``runs/index.rst``).
The layout of run 8 held the same outline with 0.750 mm\ :sup:`2` of
standard cells in 47,997 placed cells, 53.3% of the core, after the trim
stage's buffers at the SRAM pins.

Two changes after the freeze move the area figures, and the outline stays
as frozen. The SRAM pin observation (design review C4) adds twelve parity
registers with their trees (1,356 cells, 16,025 um\ :sup:`2` after
synthesis) and, in the layout, buffers that feed the taps beside the pins
(652 in run 10). The pixel port register adds 24 flip-flops. Run 10 uses
54.5% of the core with 0.780 mm\ :sup:`2` of standard cells. Latency and
tile period are unchanged.

Release 1.1 changes the RTL and the netlist after the freeze once more, for
the review of hand-off readiness made for that release. A production block
must be mendable in metal alone and must report a metal revision, and
release 1.0 had neither spare cells nor a revision that a metal change can
move, because synthesis folded the ID value into the read logic. The ID
register now takes its metal revision from four tie cells, and the layout
carries 1,328 spare cells in 74 clusters (section ECO resources). Function,
latency, tile period, ports, pin positions and the outline are unchanged.

Release 1.2 will change the RTL after the freeze again, for power. The
breakdown of run 16 (power description, section Breakdown) shows that the
free-running pixel port branch takes half of the idle power and that bank
and result registers are clocked in cycles that bring them no new data,
which no flow setting can recover. The pixel port gate, the bus-domain
gate, the finer enables and the bypass of trivial twiddles change the RTL
(section Power recovery). Function, latency, tile period, ports, pin
positions and the outline stay as frozen.

Verification
============

The bit-accurate Python model (``model/pcr_model.py``) implements every
formula above and generates the test pairs and expected records in
``tests/cases/``. Unit benches under ``tb/unit/`` compare each datapath unit
with the model bit by bit. The self-checking testbench
(``tb/toyon_pcr_tb.sv``) drives the block at its ports alone, checks every
record against the model, measures the tile period and the latency, and
drives the sustained workload used for power.

Testbench checks
----------------

Every record must equal the expected record of its pair, with the sequence
number and FRAME flag that the bench derives from the framing rules, and
must leave exactly LATENCY cycles after the cycle in which the pair's last
beat was taken. ``px_ready`` must be low in the cycle after the last beat of
a short pair and in the two cycles after the last beat of a pair. A beat
that the port loses turns the pair into a short pair and a beat that it
takes twice starts a discard, so either fails the run at the pair's end.
Bus responses must be held until they are taken. A watchdog stops a run
after 240,000 cycles.

Release constants
-----------------

The values that a release may move are read at run time from
``tests/cases/release.hex``, one hexadecimal value a line, so a release
moves a revision in that file and changes no check. The unit bench of
``pcr_regs`` reads the same file. A missing or extra value, or one wider
than its field, fails every run. The file holds the values below, in this
order.

=========== ============ =====================================================
Value       Release 1.3  Checked against
=========== ============ =====================================================
DEVICE      0x504352     ID[31:8]
BASE_REV    4            ID[7:4]
METAL_REV   0            ID[3:0]
LATENCY     18,960       the LATENCY register and every record of every run
Tile period 18,867       the last beats of consecutive pairs of ``back2back``
=========== ============ =====================================================

Runs
----

The sign-off command runs the bench once for each entry of ``design.json``,
at most twelve, on the RTL and on the synthesized and final netlists. The
runs are listed below with their length in core cycles.

=========== ========== ======== =========================================================
Run         Plusargs   Cycles   Content
=========== ========== ======== =========================================================
workload               61,612   three pairs in slots of 20,480 cycles, full-load window
back2back   phase 1    57,823   three pairs as fast as ``px_ready`` allows, tile period
idle                   4,110    4,096 idle cycles, idle load window
halfload    phase 1    61,105   one pair in two slots, half-load window
framing     seed 3     79,412   short pairs, late and missing ``px_last``, FRAME,
                                ERROR_COUNT and irq
quiet_port  phase 1,   136,507  quiet spells of the pixel port, with the all-zero,
            seed 11             constant, clipped, integer and edge cases
reset_core  seed 5     49,334   core reset in processing and in input, accesses during
                                it, a pair and a command in the first cycle after it
reset_bus   phase 1,   40,441   bus reset in input, in processing and with the core idle,
            seed 6              a pair and accesses in the first cycle after it
reset_both  seed 7     24,482   both resets in processing, a core reset in each cycle of
                                a command, a pair and accesses in the first cycle after
                                both resets
regs        phase 1,   65,490   every register on both bus phases, bus quiet spells with
            seed 8              the core idle and with a pair in flight
bist_idle   seed 9     53,106   BIST by register, by a held pin and by a pin pulse of one
                                cycle, each after 3,000 quiet cycles, BIST load window
bist_busy   phase 1,   74,813   BIST during input and during processing with a fault in
            seed 10             every macro
=========== ========== ======== =========================================================

Quiet spells
------------

The power work of release 1.2 may stop clocks while the pixel port or the
bus is quiet. The runs below show that the first transfer after a quiet
spell is taken as any other. They pass on the RTL of release 1.1 and on the
final netlist of run 16.

``quiet_port`` offers the first beat of a pair while both resets are held at
power-up, 0 to 4 cycles after ``px_ready`` rises after a core reset, and 0
to 3 cycles after it rises 17,843 quiet cycles after the last beat of the
pair before. Each first beat must be taken in the cycle in which it is
offered. The pairs after a core reset are dropped by the next reset once the
port has counted them, and the last of them is processed. Inside the pairs
the port is quiet for 1 to 9, 15 to 17, 31 to 33 and so on up to 511 to 513
cycles, before beats 1, 2, 3, 32, 255, 512, 700, 1,022 and 1,023. One pair
has no ``px_last``, and the beats dropped after it resume after 300 quiet
cycles. With the block idle, a short pair of one beat follows 3,000 quiet
cycles and a pair follows 700 more.

``regs`` reads ID and STATUS and writes and reads back CTRL after 300 quiet
bus cycles, with the read or the write first and the other 0 to 4 bus cycles
later, after quiet spells of 1 to 513 bus cycles on both sides of every
power of two, and after 2,500 quiet bus cycles. It does so with the core
idle, again while a pair is processed, when STATUS must read BUSY, and once
more on the other phase of the bus clock. A record then arrives while the
bus is quiet, and ``irq`` must rise within three bus cycles.

``bist_idle`` makes each BIST request after 3,000 cycles in which the bus,
the port and the core are quiet. ``reset_bus`` and ``reset_both`` offer a
pair, read ID and write CTRL in the first cycle after a bus reset alone and
after both resets, as ``reset_core`` does after a core reset and
``quiet_port`` at power-up.

The testbench, the fault reference that it imports
(``tb/models/sram_fault_reference.sv``), its runs in ``design.json`` and the
data that it reads (``tests/cases/pairs.hex``, ``records.hex`` and
``release.hex``) are frozen for release 1.2. The release constants file
stays open for the revisions, and release 1.3 sets the base revision to 4
there.
