==============================
Release 1.2 rebuild
==============================

Release 1.2 builds the power recovery of the specification (section Power
recovery): the pixel port, bus-domain, bank access, BIST address and record
gates, the bypass of the W0 and W8 twiddles in the complex multiplier, base
revision 3, and the tree of ``buf_4`` leaves and ``buf_8`` levels of
``runs/16_clock_tree_power.rst``. This record covers the starts of the
rebuild from a clean clone (``/var/cache`` build folder, eight threads), the
multiplier timing that stopped the first of them, runs 23 and 24, run 25,
the layout of release 1.2, with its sign-off and own checks, the fix for
the moved pins judged to global routing (run 27), and the release run.

First starts
============

The first start (commit ``1d36331``) was stopped in the tree stage after
seven minutes, because the multiplier's last stage was being rewritten. The
second (``637b7ce``, run 22) had the bypass product selected behind the
multiplier's two chained 34-bit adders. Placement's repair left it at
-0.84 ns, partly through a chain of 33 ``rebuffer`` cells that
``repair_timing`` strung on one partial-product path::

    final |  0 |  97 |  233 |  0 |  60 | +0.2% | -0.477 | -200.6 | -3.2 | 16 | u_fft.g_fly\[0\].u_butterfly/u_cmul/p_im\[32\]$_DFF_PN0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

and the tree stage ended at::

    TIMING slow: setup wns -1.292 tns -18.455, hold wns 0.126 tns 0.000

On run 22's placement, the same repair without buffering
(``-skip_buffering``) ended at -0.50 ns, on the path from the ``ri_low_q``
partial product through both adders and the select to ``p_im[32]``, 7.24
ns of logic against 6.74 ns required. Removing the chains after the fact
did not serve either: ``remove_buffers`` on the 233 cells left nets that
timed at -282 ns. The cause was the stage's logic, not the flow, so the
RTL changed: the last stage now chooses four operands and a constant from
registers (the high and low partial products of both terms, inverted for a
subtraction, or the bypass minuend and inverted subtrahend) and sums them
in two carry-save levels and one carry chain. The FFT unit bench and every
top-level bench run pass, and ``make bypass-proof`` proves the unit equal to
release 1.1's (section Operand holding of the specification).

Run 23
======

Run 23 is the third start, from ``f5ec21c``. Its trim and tune stages run
the scripts of ``db7f1ef``, which move the observers of the gate enables
onto the GATE nets (the clone took that commit while the router ran, before
those stages started). Placement's repair met setup with no ``rebuffer``
cell left::

    Design area 1330871 um^2 53% utilization.
    tns max 0.00
    wns max 0.00

The tree stage built 1,426 clock buffers, all ``buf_4`` and ``buf_8`` but
the SRAM trims, with 135 balance delays (77 on run 16's placement, where the
new gates did not yet add levels), and 140 hold buffers::

    [INFO CTS-0050] Root buffer is sg13g2_buf_8.
    [INFO CTS-0037] Total number of delay buffers: 135
    INSERTION slow: clk 3.184 ns, s_axi_aclk 3.220 ns
    TIMING slow: setup wns 0.204 tns 0.000, hold wns 0.039 tns 0.000
    TIMING fast: setup wns 2.105 tns 0.000, hold wns 0.040 tns 0.000

Global routing left no overflow, and its repair ended within 18 ps of
setup, as run 16 did (-0.002 ns) before extraction raised it::

    CONGESTION hot spots, tile corner in um and overflowed grid cells: 0 tiles
    TIMING slow: setup wns -0.018 tns -0.018, hold wns 0.074 tns 0.000
    TIMING fast: setup wns 2.539 tns 0.000, hold wns 0.023 tns 0.000

After detailed routing (no violation left), the post-route stages each
changed what sign-off reads. The ECO stage met the one setup miss of the
extraction (-0.150 ns at a parity flop, one cell resized) and put 12 trim
buffers on the SRAM branches, whose leads had moved to up to 1.159 ns::

    TIMING extracted slow: setup wns -0.150 tns -0.150, hold wns 0.035 tns 0.000
    ECO: 12 SRAM trim buffers, 87 nets routed again

The trim stage moved the pin and enable observers onto their nets and fed
the far pin taps from buffers beside the pins::

    PARITY TAPS: 443 moved onto their pin nets
    ENABLE TAPS: 4 moved onto their GATE nets of 27 gates
    PARITY TAPS: 651 buffers beside their pins
    TRIM: 12 swaps, 0 clock nets split, 2916 nets routed again

and the tune stage sized 51 drivers over their judged slew and repaired
the last setup and hold misses::

    TUNE TIMING slow before: setup wns -0.005 tns -0.005, hold wns 0.014 tns 0.000
    TUNE TIMING fast before: setup wns 2.614 tns 0.000, hold wns -0.019 tns -0.048
    TUNE TIMING slow after: setup wns 0.057 tns 0.000, hold wns 0.100 tns 0.000
    TUNE TIMING fast after: setup wns 2.647 tns 0.000, hold wns 0.030 tns 0.000

No post-route stage is removed, since each changed cells or wires that
sign-off times or checks.

The bank gates' enables cross the bank multiplexer from the FFT engine's
flops, but the gates sit one level below the banks' own gate, so their
clock arrives late enough: on the global-route database at the slow corner
the worst clock-gating setup slack of the 24 bank gates is +1.05 ns
(``g_buf[2].g_bank[2]``, access gate), the port gate's +1.19 ns, the bus
gate's +5.06 ns and the record gate's +5.73 ns. The per-buffer gates of the
plan's fallback are not needed.

The table compares run 23 with run 16 at the same stages.

======================= ================== ==================
Figure                  Run 16 (rel. 1.1)  Run 23 (rel. 1.2)
======================= ================== ==================
Synthesized cells       43,180             44,226
Placement WNS, slow     0.00 ns            0.00 ns
Tree, clock buffers     1,397 (buf_16)     1,426 (buf_4, buf_8)
Tree, insertion slow    3.237 ns           3.184 ns
Tree, setup WNS slow    +0.218 ns          +0.204 ns
Tree, hold WNS fast     +0.035 ns          +0.040 ns
Global route, setup     -0.002 ns          -0.018 ns
Global route, hold fast -0.001 ns          +0.023 ns
Cell area at global     1,390,409 um2      1,373,486 um2
route (with macros)
======================= ================== ==================

Run 24
======

The breakdown of run 23's tree database (power description, section
Release 1.2 before routing) put 0.65 of its 1.21 mW at idle in the 135
balance delays, which the builder makes of its root cell, ``buf_8``, and
places mostly on the free-running branches to the ungated flip-flops. Run
24 starts from run 23's placement with a ``buf_4`` root (``154d1e0``) in a
second clone, while run 23 goes on to sign-off::

    [INFO CTS-0050] Root buffer is sg13g2_buf_4.
    [INFO CTS-0037] Total number of delay buffers: 104
    INSERTION slow: clk 3.296 ns, s_axi_aclk 3.338 ns
    TIMING slow: setup wns 0.152 tns 0.000, hold wns 0.074 tns 0.000
    TIMING fast: setup wns 2.087 tns 0.000, hold wns 0.034 tns 0.000

======================================== ============== ==============
Tree database, placement estimates       Run 23         Run 24
======================================== ============== ==============
Standard cells, full load                24.18 mW       22.45 mW
Standard cells, half load                12.92 mW       11.80 mW
Standard cells, idle                     1.21 mW        0.72 mW
Standard cells, BIST run                 9.17 mW        7.86 mW
Balance delays, idle                     0.65 mW        0.25 mW
Setup WNS, slow                          +0.204 ns      +0.152 ns
Hold WNS, fast                           +0.040 ns      +0.034 ns
======================================== ============== ==============

Run 23 would read about 1.3 mW at idle with extracted parasitics, over the
1.2 mW target, so run 24 is the layout that release 1.2 takes forward. Its
global routing left no overflow and ended at -0.005 ns of setup and
+0.027 ns of hold at fast, and its detailed routing left no violation; its
ECO stage started from -0.126 ns of setup on the extraction::

    TIMING slow: setup wns -0.005 tns -0.005, hold wns 0.120 tns 0.000
    TIMING fast: setup wns 2.550 tns 0.000, hold wns 0.027 tns 0.000
    TIMING extracted slow: setup wns -0.126 tns -0.226, hold wns 0.106 tns 0.000

The ECO stage resized two cells, which met setup, and put four trim
buffers on the SRAM branches::

    ECO: 4 SRAM trim buffers, 27 nets routed again

Mutants
=======

The sign-off command's draw on the release 1.2 RTL, in continuous
integration on ``ee48af0``, caught 26 of 30 mutants (86.7%, at least 85)
and 15 of 20 control mutants (75%, at least 70). The top-level bench is
frozen, so each survivor got a unit-bench check instead, whose ``mutants``
target applies the mutant to a copy and must see the bench fail. Three
survivors cannot be told from the RTL in any reachable state.

============================================ ============================================
Survivor                                     Disposition
============================================ ============================================
``pcr_banks.sv:175``, ``rd_hit[0]`` stuck at Killed by the new ``tb/unit/banks`` bench
1 in bank 0's address, buffer 1              (legal traffic that the transform never
                                             issues), which reads a wrong word at
                                             cycle 1058
``pcr_fft.sv:216``, ``busy_q`` next value    Killed by the FFT unit bench, which lowers
stuck at 0                                   the unit enable after the start and sees
                                             no done within 2,048 cycles
``pcr_regs.sv:173``, ``s_axi_bresp`` not     Killed by the regs bench after a bus reset
reset                                        that follows an error response
``pcr_window.sv:236``, ``read_slot_q`` not   Killed by the window bench's write check
reset                                        after power-up
``pcr_banks.sv:313``, ``busy_q`` not reset   Not observable: at most one bank clock
                                             edge after reset, with idle inputs, so
                                             every register reloads its own value
``pcr_seq.sv:306``, ``bist_cmd_q`` inverted  Killed by the new ``tb/unit/seq`` bench,
                                             which sees BIST_BUSY two cycles after a
                                             one-cycle command instead of one
``pcr_window.sv:154``, ``take_short`` stuck  Killed by the window bench, which sees a
at 0 in the push condition                   write of index 948 with no beat to write
``pcr_regs.sv:232``, ``ar_take`` stuck at 1  Not observable: the read address registers
as the address load condition                are read only one bus edge after a taken
                                             address, which the mutant also loads
``pcr_seq.sv:157``, pair-written condition   Not observable: the RTL asserts that the
inverted                                     window's done comes only with the buffers
                                             free, and the flag it changes is unread in
                                             that cycle
============================================ ============================================

A missing skid term in the port gate's enable passes the top-level bench,
since the beat is written twice to the same word; the window unit bench
compares the gated port with the free-running one in every cycle and fails
on it (``make -C tb/unit/window bad``).

Run 23's sign-off
=================

Run 23's ``make signoff`` reached the sign-off command before this record
was written, with its own checks still running. Three checks had failed::

    FAIL  rebuilt      0 of 4 items passed, 1 s
    FAIL  electrical   25 of 37 items passed, 350 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst place15472/X 9 (at most 8)
    FAIL  slack        75 of 78 items passed, 356 s
            fail setup/func/slow_1p08V_125C: -0.007144 ns (at least 0), u_fft.fft_wr_buf[0]$_DFFE_PN0P_/Q
            to u_banks/g_buf[2].g_bank[2].u_bank/u_parity/parity_q$_DFF_PN0_/D; 1 of 10965 endpoints miss

``rebuilt`` compares the committed views with the rebuilt ones, which are
still release 1.1's. The fanout miss is the trim stage's own: it moved the
parity taps of two bank gates of buffer 0 onto the BIST run flag's branch
that reaches their GATE pins (``net15470``), which already drove seven
loads, after the stage's ``repair_design``. The setup miss is the same
move on the access gate of ``g_buf[2].g_bank[2]``: its enable arrives
late from the bank multiplexer, and its parity tap now enters the 58-input
parity tree from the GATE net, so the path through the tree to the parity
flop misses by 7 ps, which the tune stage's repair, on the trim stage's
extraction, read as met. Both misses need the trim stage to feed a moved
tap from a buffer beside its gate when the GATE net has no room, and the
enable to enter the parity tree at its last level, ahead of the stage's
timing repair. Run 24 runs the same trim stage and is expected to show the
same kinds of miss.

Run 24's post-route stages and sign-off
========================================

Run 24's trim and tune stages ran the scripts of ``6e75668``, in which the
trim stage moves the enable observers before its repairs and settles them
again after (the clone took that commit before the trim stage, which was
run again since its scripts changed; the stages before it kept their
databases, whose inputs had not changed). Three observers moved before the
repair and one after it, onto a GATE net that then drove eight loads, so no
tap buffer was needed::

    ENABLE TAPS: 3 moved onto their GATE nets of 27 gates
    ENABLE TAP u_banks/g_buf\[0\].g_bank\[3\].u_bank/u_bist_gate.u_cell/GATE: 1 moved onto the GATE net after repair, 8 loads
    ENABLE TAPS: 1 gates moved after repair, 0 tap buffers
    PARITY TAPS: 448 moved onto their pin nets
    PARITY TAPS: 650 buffers beside their pins
    TRIM: 6 swaps, 0 clock nets split, 2918 nets routed again

The stage's setup repair now sees the access gate tap of
``g_buf[2].g_bank[2]`` that missed by 7 ps in run 23: it started at -0.188
ns on this extraction and five resized cells, then two more after the
second pass, left +0.084 ns::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.188 | ... | u_banks/g_buf\[2\].g_bank\[2\].u_bank/u_parity/parity_q$_DFF_PN0_/D
    final |  0 |  2 |  0 |  0 |  0 | +0.0% |  0.084 | ... | u_banks/g_buf\[2\].g_bank\[2\].u_bank/u_parity/parity_q$_DFF_PN0_/D

The tune stage sized 52 drivers and moved the bus tree by one step, which
left the crossings at -0.301 to +0.303 ns in its own reading, and its hold
repair inserted 20 hold buffers::

    CROSSINGS: 276 register pairs, bus less clk -0.398 to 0.206 ns, 18 chain cells
    CROSSINGS after: bus less clk -0.301 to 0.303 ns
    TUNE TIMING slow after: setup wns 0.052 tns 0.000, hold wns 0.109 tns 0.000
    TUNE TIMING fast after: setup wns 2.703 tns 0.000, hold wns 0.031 tns 0.000

``make signoff`` then ran the sign-off command with release 1.1's views
and record still committed. Every check but ``rebuilt`` and ``record``
passed, the electrical and slack checks among them, so the trim stage's
change cured both of run 23's misses; ``record`` held the new figures to
release 1.1's rows (wire length 2.953e+06 against 2.8646e+06 um, among
others), which only a ``--record`` run renews::

    FAIL  rebuilt      0 of 4 items passed, 1 s
    PASS  electrical   37 of 37 items passed, 661 s
    PASS  slack        78 of 78 items passed, 677 s
    figures: ... cell_area_um2=7.8425e+05 power_mw=28.782 setup_slack_ns=0.014955 hold_slack_ns=0.034922 ...
    SIGNOFF FAIL toyon_pcr (not signed off): 29 passed; failed: rebuilt, record; not applicable: lock, frozen, levels

Two own checks failed, both on the tune stage:

- ``clock-report`` read the trees 0.337 ns apart at one crossing (at most
  0.3): ``u_seq.event_level_q[0]`` at 3.787 ns of clk against
  ``u_regs/tile_q`` at 3.449 ns of the bus clock. The clk registers of the
  276 pairs spread from 3.31 ns (the 56 record registers
  ``u_result/res_data``, on the record gate's branch) to 3.80 ns (the
  sequencer's status, the core reset synchronizer and ``px_ready``), so
  the pairs spanned 0.59 ns and no move of the bus tree could hold them
  within 0.3 ns. The tune stage's own reading (-0.301 to +0.303 ns) had
  already passed the limit, since it stops at the best move and does not
  fail.
- ``sram-observe`` found 17 ``A_DIN`` pins of five macros behind a delay
  cell, with their parity tap on the register's net: the tune stage's hold
  repair inserted those cells after its tap checks.

The other own checks passed on run 24, among them ``router-check`` (0
markers), ``antenna-strict`` (0 gates flagged) and the power checks: 24.94
mW of cells at full load, 13.12 mW at half load (52.6%) and 0.86 mW at
idle. The tune stage was changed for both failures (``63c86ae``): while the
pairs span more than 0.48 ns, the clk registers of the pairs within 0.1 ns
of the highest value take a clock buffer for each leaf net, beside them,
before the bus tree moves; and the pin taps and enable observers move
again after the stage's repair, with the tap checks after them.

Run 25
======

Run 25 is run 24 again from its tune stage, in a third clone of ``63c86ae``
with a copy of run 24's build folder, so that run 24's own checks could go
on reading their own files. Two rounds of crossing buffers took the record
registers' clock later (15 buffers, then 15 more below them), from 3.305 to
3.328 ns to 3.419 to 3.575 ns on the final extraction, and two bus steps
then centred the pairs::

    CROSSINGS round 0: bus less clk -0.398 to 0.115 ns, 15 leaf buffers
    CROSSINGS round 1: bus less clk -0.398 to 0.012 ns, 30 leaf buffers
    BUS STEP 2: worst pair 0.246 ns, was 0.285 ns
    CROSSINGS after: bus less clk -0.206 to 0.204 ns
    PARITY TAPS: 17 moved onto their pin nets after repair, 6 buffers beside their pins
    TUNE TIMING slow after: setup wns 0.052 tns 0.000, hold wns 0.109 tns 0.000
    TUNE TIMING fast after: setup wns 2.601 tns 0.000, hold wns 0.031 tns 0.000

On the final extraction ``clock-report`` reads the crossings at -0.205 to
+0.185 ns (clk to bus) and -0.097 to +0.129 ns (bus to clk), and
``sram-observe`` passes its structure check.

Run 25's sign-off
=================

``make signoff`` on run 25 built the views (``VIEWS PASS``), which were
committed (``a7d7af4``); its sign-off command, started with release 1.1's
views still in the clone, was stopped, and a whole sign-off run with
``--record`` on the same build in its place wrote ``runs/signoff.csv``
(``0d2fd3d``), with the lock folder beside the clone:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed, 514 s
   PASS  clocks       32 of 32 items passed, 1038 s
   PASS  gatesim      24 of 24 items passed, 1108 s
   PASS  lvs          10 of 10 items passed, 1142 s
   PASS  ir           2 of 2 items passed, 1154 s
   PASS  mutants      2 of 2 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 3235 s
   PASS  faults       2 of 2 items passed, 93 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=44214 cell_area_um2=7.8476e+05 wire_length_um=2.9534e+06 power_mw=28.785
            setup_slack_ns=0.019803 hold_slack_ns=0.024549 timed_endpoints=56286 ...
   SIGNOFF PASS toyon_pcr: 31 passed; not applicable: frozen, levels, record

The worst paths and the other figures that the release names:

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.019803 ns (at least 0), u_fft.fft_rd_buf[0]$_DFFE_PN0P_/Q
                                to u_banks/g_buf[2].g_bank[3].u_bank/u_parity/parity_q$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C  | 0.024549 ns (at least 0), u_banks/g_buf[0].g_bank[0].u_bank/din_q[27]$_DFF_PN0_/Q
                                to u_banks/g_buf[0].g_bank[0].u_bank/u_macro/A_DIN[27]
   slew/func/typ_1p20V_25C    | 117.01 ps (at most 150), u_window/wake$_DFF_PN0_/CLK; 0 of 4938 pins over
   ir drop/VDD                | 0.3885 % (at most 1.6), 4.66 mV at clkbuf_3_6__f_clk_regs
   ir drop/VSS                | 0.35592 % (at most 1.6), 4.27 mV
   routing opens              | 0 of 53008 signal nets open; rules 0 violations
   lvs top/toyon_pcr          | compared 157232 instances, 54342 nets and 228 ports

The worst setup path is the kind that run 23 missed: a bank's access
enable, late from the bank multiplexer, entering the 58-input parity tree;
the trim stage's repair left it at +0.084 ns on its own extraction and the
tune stage's at +0.052 ns. The own checks of run 25's ``make signoff`` ran
beside the stopped command, in their four groups, and all passed:

======================= ===============================================================
Check                   Result on run 25
======================= ===============================================================
``views``               VIEWS PASS
``bypass-proof-bad``    the proof fails on the copy with one wrong bit (select and
                        sweep), as it must
``scan-sim``            nine chains (592 x 7, 587, 207) traced and shifted, 89 spare
                        flops off the chains
``reset-sim``           pass on RTL and on the final netlist
``bist-sim``            good memories and one fault in each buffer, four orders
``sram-observe``        structure and simulation pass: nine pin faults and stuck-at-0
                        and 1 on the 27 gate enables caught
``clock-report``        leads 0.915 to 0.981 ns (slow), 0.364 to 0.398 ns (fast);
                        crossings -0.205 to +0.185 ns (slow)
``check-topmetal2``     no TopMetal2 in the block
``antenna-strict``      0 gates flagged
``power-checks``        97.5% of 5,027 flops gated; no enable without access at 717,696
                        macro edges; 24.94, 13.12 (52.6%), 0.86 mW (3.5%); BIST 55.3%
``power-breakdown``     54,668 cells in four runs add to each report's total
``spare-check``         1,328 spares in 74 clusters, 149.2 um, revision ties at 0
``router-check``        0 markers
``ir-map``              drawn from the record run's IR outputs (``doc/ir_map.png``)
======================= ===============================================================

Which stage fixed what
======================

Each post-route stage changed cells or wires that sign-off reads in this
rebuild, so none is removed.

=========== ==============================================================================
Stage       What it fixed in runs 24 and 25
=========== ==============================================================================
ECO         setup on the router's extraction (-0.126 ns, two cells resized); four SRAM
            trim buffers for leads that routing moved
Trim        six SRAM lead swaps; 152 side-pair and 63 near-limit SRAM pin buffers; the
            gate enable observers (three before its repair, one after); 26 repair buffers
            for 23 slew, 8 fanout and 31 load misses; the parity flop path (-0.188 to
            +0.084 ns); 448 parity taps onto their pin nets and 650 tap buffers
Tune        52 drivers sized for slew; 30 crossing buffers and two bus steps (crossings
            -0.398 to +0.206 ns before, -0.206 to +0.204 ns after, in its reading); 20 hold
            buffers (fast hold +0.007 to +0.031 ns); 17 parity taps moved onto pin nets
            behind those buffers
=========== ==============================================================================

Before and after
================

=============================== ====================== ======================
Figure                          Run 16 (release 1.1)   Run 25 (release 1.2)
=============================== ====================== ======================
Synthesized cells               43,168                 44,214
Cell area (sign-off)            812,251 um2            784,764 um2
Wire length                     2.865 m                2.953 m
Setup, slow, every mode         +0.265 ns              +0.020 ns
Hold, every mode and corner     +0.026 ns              +0.025 ns
SRAM lead, slow                 0.924 to 0.987 ns      0.915 to 0.981 ns
Crossings, slow                 -0.185 ns              -0.205 ns
Clock slew, typical             0.083 ns               0.117 ns
Sign-off power, full load       46.78 mW               28.79 mW
Cells at full, half, idle load  43.18, 23.75, 3.73 mW  24.94, 13.12, 0.86 mW
BIST, macros included           30.39 mW (64.5%)       15.95 mW (55.3%)
Static IR drop, VDD             0.61%                  0.39%
Router markers                  148                    0
Flops behind clock gates        94.7%                  97.5%
=============================== ====================== ======================

What failed or went unchecked
=============================

- The signal pins moved. Release 1.2 was to keep them where release 1.1
  had them, but the floorplan and placement stages leave them to the pin
  placer: 193 of the 226 signal pins of run 25 stand elsewhere on their
  edge (median 30 um, up to 1,056 um; a comparison of the committed LEF of
  run 25 with that of ``c8a8006``). No check compared them, so the miss
  was found only when the pin table was made again. It is open.
- Run 24's first sign-off failed ``rebuilt`` with the old views, and its
  own checks failed ``clock-report`` and ``sram-observe`` (section Run 24's
  post-route stages and sign-off); run 25 is the layout taken forward.
- The sign-off command of run 25's ``make signoff`` was stopped and
  replaced by the ``--record`` run on the same build, so run 25 has no
  complete sign-off run without ``--record`` apart from the release run.
- The bank gates' clock-gating setup at the slow corner (worst +1.068 ns,
  ``g_buf[2].g_bank[3]``, access gate; the port gate +0.884 ns) was read in
  an OpenSTA session on the final database with the flow's slow SPEF and
  the functional SDC with its derates; it is not a committed check.

Fixed pins
==========

Run 26 is the metal-only ECO trial (``runs/18_eco_trial_1_2.rst``). Run 27
is the fix for the moved pins, judged at global routing: the floorplan
stage places every signal pin at release 1.1's position, from a table
(``constraints/pin_positions.txt``) that ``make pin-positions`` writes
from the LEF view of ``c8a8006``; a pin without a position or a position
without a pin stops the stage. Run 27 ran on a branch of the scripts
(``fixed-pins``, commit ``01e2106`` on top of ``a7d7af4``, four threads) from run 25's
synthesis. All 226 pins of its global-route database stand at release
1.1's positions (largest difference 0.000 um), placement met timing, and
the tree and global routing read as run 24's did::

    PINS: 226 pins placed from constraints/pin_positions.txt
    TIMING slow: setup wns 0.288 tns 0.000, hold wns 0.059 tns 0.000        (tree)
    CONGESTION hot spots, tile corner in um and overflowed grid cells: 0 tiles
    TIMING slow: setup wns -0.007 tns -0.007, hold wns 0.072 tns 0.000      (global route)
    TIMING fast: setup wns 2.482 tns 0.000, hold wns 0.036 tns 0.000

Run 27 was not routed in detail, so it has no sign-off. The change
follows the release commit on the main branch (``772206a``), with ``make
pin-check`` (``fe3bacc``), which compares every signal pin of the built LEF
view with the table and fails on run 25's view (193 pins) and on a copy
with one pin moved by one pitch (``make pin-check-bad``). On run 27's
placement ``make check-floorplan`` and ``signoff --early`` pass.

Release run
===========

The release run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in
run 25's clone, moved to commit ``0d2fd3d`` (the record, tables and
picture of run 25, which change no input of the flow, so no stage ran
again), with the lock folder beside the clone. It built the views again
(``VIEWS PASS``), ran the sign-off command with the release bars beside
every own check in their four groups, and drew the IR map. It took 56
minutes from the views to the verdict:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  electrical   37 of 37 items passed, 470 s
   PASS  slack        78 of 78 items passed, 474 s
   PASS  routing      6 of 6 items passed, 835 s
   PASS  power        4 of 4 items passed, 908 s
   PASS  gatesim      24 of 24 items passed, 945 s
   PASS  clocks       32 of 32 items passed, 987 s
   PASS  ir           2 of 2 items passed, 1128 s
   PASS  lvs          10 of 10 items passed, 1252 s
   PASS  drc          3 of 3 items passed, 1397 s
   PASS  mutants      2 of 2 items passed, 1444 s
   PASS  faults       4 of 4 items passed, 1289 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS toyon_pcr: 32 passed; not applicable: frozen, levels

Every own check passed, among them ``router-check`` (0 markers),
``clock-report``, ``sram-observe``, ``antenna-strict`` and the power
checks, with the figures of section Run 25's sign-off. The four project
faults of the release bars were each caught, and the record check held
the run to ``runs/signoff.csv`` of run 25.
