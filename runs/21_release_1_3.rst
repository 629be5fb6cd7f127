=====================================================================
Runs 36 and 37: release 1.3, the window wake fix and its ECO trial
=====================================================================

Release 1.3 mends two faults of the RTL and is laid out again. A BIST
requested during a pair that ended short after a source gap was granted
while the window still had one kept beat on its way to buffer 0, so the
window and the BIST controller drove the buffer in the same cycle
(``pcr_banks``: "buffer 0 has more than one client"). At FFT_POINTS = 4
the latency constant stayed at width 2's 18,960 cycles. The width-2
netlist changes with the first fix only. Run 36 is the layout, built from
a clean clone with eight threads.

Cause and fix in the RTL
========================

The next value of ``wake`` in ``pcr_window`` counted the beats still
waiting and the registered ``pipe_busy_q``, which shows a beat in the
lookup stage only one cycle after ``pop`` hands it there. After a source
gap the pipeline is empty, and when the last kept beat passed from the
port register straight to the lookup stage in the cycle in which the
short pair's last beat was taken, ``wake`` and with it ``in_idle`` fell
one cycle early. ``pcr_seq`` then saw the core quiet and granted BIST.
Both terms of ``wake`` now count ``pop`` (``545e7dd``). The same missed
beat also dropped ``en_window``, ``mem_en_q`` and STATUS.BUSY for one
cycle, which the fix closes too. Every other busy, pending, idle, grant
and gate enable condition of the RTL was worked through cycle by cycle
for an item that moves between stages in the same cycle, and checked in
scratch sweeps of the top-level unit bench (about 4,700 runs at both
widths, with BIST by pin and by command, HOLD, no request and source gaps
of 1 to 5 cycles, and a comparison of every port against a copy with all
power gates held open). None was found. The bank unit's own busy flop,
which is not in the block gate's enable, can stay high for 33 to 106
cycles with the block clock stopped after a short pair; it changes no
output and is listed as a weakness.

``pcr_pkg::latency_of`` gives the latency for each engine width, 18,960
cycles at two points and 11,280 at four, the record being ready after
18,911 and 11,231 cycles, and ``pcr_result`` and ``pcr_regs`` take it
through their FFT_POINTS parameter. The top-level unit bench measures the
back-to-back tile period at 18,867 and 11,187 cycles.

The unit benches hold both faults (``c7f4a0e``). On the RTL of
``8a4555f`` every one of the 24 short-pair runs fails, for example:

.. code-block:: text

   FAIL cycle 594: BIST granted with 553 beats taken and 552 written
   FAIL cycle 598: window write of index 552 while BIST runs
   FAIL cycle 598: window write of index 552 meets BIST enables 001 001
   %Error: pcr_banks.sv:257 ... buffer 0 has more than one client

``width4`` fails with ``FAIL LATENCY 18960 is over the bound of 12000``
and the window bench with ``in_idle with 1 kept beats not written``. On
the mended RTL every run passes.

Flow
====

Run 36 is ``make gds THREADS=8`` in a clean clone of ``545e7dd``. The
stages up to the tune stage took 127 minutes in all, of which detailed
routing took 31, the trim stage 20 and the tune stage 27. Global routing
ended with no overflow and detailed routing with no violation.

.. code-block:: text

   TIMING slow: setup wns 0.151 tns 0.000, hold wns 0.092 tns 0.000     (tree)
   TIMING slow: setup wns 0.015 tns 0.000, hold wns 0.155 tns 0.000     (global route)
   TUNE TIMING slow before: setup wns -0.477 tns -48.627, hold wns 0.076 tns 0.000
   TUNE TIMING slow after: setup wns 0.083 tns 0.000, hold wns 0.101 tns 0.000
   LEAD TIMING before slow: setup wns -0.089 tns -0.089, hold wns 0.099 tns 0.000
   TIMING slow (extracted): setup wns -0.089 tns -0.089, hold wns 0.099 tns 0.000   (final)

The final extraction missed setup by 0.089 ns on one endpoint, the parity
register of ``g_buf[2].g_bank[3]``, through the bank multiplexer:

.. code-block:: text

     5    0.047    0.729    0.686    5.522 ^ u_banks/_3665_/Y (sg13g2_o21ai_1)
     7    0.050    0.699    0.667    6.806 v u_banks/_3680_/Y (sg13g2_nand3_1)
     2    0.151    0.495    0.400    7.715 ^ u_banks/_7085_/Y (sg13g2_nand2_2)
     3    0.121    0.390    0.573    8.342 ^ u_banks/g_buf[2].g_bank[3].u_bank/_136_/X (sg13g2_or2_2)
                                    -0.089   slack (VIOLATED)

The tune stage had repaired this endpoint to +0.083 ns on estimates, after
its rebuffering of ``_3665_`` and ``_3680_`` had failed (``[WARNING
RSZ-0075] makeBufferedNet failed for driver u_banks/_3665_/Y``). Neither
driver has a larger size, and their routed loads are heavier than the
estimates that the repair judged, by 0.17 ns on this path.

Setup repair in the lead stage
==============================

The lead stage already reads the extraction of its input in each round,
so it now also acts on a negative setup or hold slack there (``d0800dd``).
Its first form repaired with the resizer alone. On the same database the
resizer chose four pin swaps, which read +0.082 ns on estimates and
-0.036 ns on the next round's extraction, where the resizer swapped the
same nets again, so the run was stopped. In the second form (``0af5091``)
a round first puts a ``buf_4`` beside every driver of a failing path
whose slew is over 0.35 ns, for all of its loads, and then repairs by
sizing and buffering without pin swaps. Run 36's lead stage ran again
from the tune stage's database:

.. code-block:: text

   LEAD ROUND 1 on 5_5_tune
   LEAD TIMING before slow: setup wns -0.089 tns -0.089, hold wns 0.099 tns 0.000
   LEAD DRIVE u_banks/g_buf\[2\].g_bank\[3\].u_bank/_136_/X: 0.390 ns of slew, 3 loads behind a sg13g2_buf_4
   LEAD DRIVE u_banks/_7085_/Y: 0.742 ns of slew, 2 loads behind a sg13g2_buf_4
   LEAD DRIVE u_banks/_3680_/Y: 0.699 ns of slew, 7 loads behind a sg13g2_buf_4
   LEAD DRIVE u_banks/_3665_/Y: 0.729 ns of slew, 5 loads behind a sg13g2_buf_4
   LEAD TIMING after slow: setup wns 0.053 tns 0.000, hold wns 0.099 tns 0.000
   LEAD ROUND 1: 12 cells sized or added, 24 nets routed again: ...
   LEAD ROUND 2 on 5_6_lead_1
     range                                             0.925 to 0.978 ns
   LEAD TIMING before slow: setup wns 0.057 tns 0.000, hold wns 0.100 tns 0.000
   LEAD TIMING before fast: setup wns 2.756 tns 0.000, hold wns 0.025 tns 0.000
   LEAD ROUND 2: every lead within 0.905 to 0.995 ns and timing met, nothing changed

Round 1 also sized five SRAM clock branch cells, which took the leads
from 0.911 to 1.044 ns to 0.925 to 0.978 ns. It took 14.5 minutes and
round 2 half a minute. The estimate after the buffers (+0.053 ns) and the
extraction that followed (+0.057 ns) now agree.

============================= ================ ================ ================
Figure, slow corner           Run 36 before    Run 36, first    Run 36 final
                              the fix          repair (stopped)
============================= ================ ================ ================
Setup, flow's extraction      -0.089 ns        -0.036 ns        +0.057 ns
Hold at fast                  +0.029 ns        +0.029 ns        +0.025 ns
SRAM clock leads              0.911 to 1.044   0.923 to 0.969   0.925 to 0.978
============================= ================ ================ ================

The views were then built (``make views``, 4 minutes, VIEWS PASS) and
committed in ``e769750``. The LEF is unchanged, since every pin stayed in
place.

Sign-off with the record
========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in the clone at
``e769750``, with the lock folder beside it and run 36's build folder, so
that no stage ran again. It took 39 minutes and ended with status 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  electrical   37 of 37 items passed, 451 s
   PASS  slack        78 of 78 items passed, 454 s
   PASS  clocks       32 of 32 items passed, 680 s
   PASS  ir           2 of 2 items passed, 692 s
   PASS  lvs          10 of 10 items passed, 718 s
   PASS  mutants      2 of 2 items passed, 925 s
   PASS  drc          3 of 3 items passed, 1953 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS toyon_pcr: 31 passed; not applicable: frozen, levels, record

Its ``runs/signoff.csv`` is committed in ``4f036c0``. The worst paths:

.. code-block:: text

   setup 0.036328 ns (at least 0), u_fft.fft_rd_buf[1]$_DFFE_PN0P_/Q to u_banks/g_buf[0].g_bank[3].u_bank/u_parity/parity_q$_DFF_PN0_/D
   hold  0.024002 ns (at least 0), u_banks/g_buf[0].g_bank[2].u_bank/din_q[1]$_DFF_PN0_/Q to u_banks/g_buf[0].g_bank[2].u_bank/u_macro/A_DIN[1]

The setup path is the other bank's parity register behind the same
multiplexer, at +0.065 ns in the flow's extraction before the lead stage
and +0.036 ns in sign-off's. Every own check passed in the same run:
``views``, ``pin-check`` (226 signal pins in place), ``bypass-proof-bad``,
``scan-sim`` (nine chains), ``reset-sim``, ``bist-sim`` (four orders,
faults reported), ``sram-observe``, ``clock-report``, ``check-topmetal2``,
``antenna-strict`` (2 gates flagged at a ratio of 200.1, none above 220),
``power-checks``, ``power-breakdown``, ``spare-check``, ``router-check``
(0 markers) and ``ir-map``. The clock report at the slow corner::

    Lead range 0.925 to 0.978 ns
    Worst crossing 0.236 ns, u_result/res_data[56]$_DFF_PN0_/CLK to u_regs/result_hi[24]$_DFFE_PN0P_/CLK
    tree worst           0.244 ns  ANTENNA_17/A
    CLOCK REPORT slow PASS

Power and IR drop
=================

``make power-checks`` on run 36's final netlist with its typical SPEF:

.. code-block:: text

   workload       29.189      3.923     25.266      99.9%  extracted, build/flow/6_final_typ.spef
   idle            0.881      0.003      0.878      99.9%  extracted, build/flow/6_final_typ.spef
   halfload       13.922      0.630     13.292      99.9%  extracted, build/flow/6_final_typ.spef
   bist           16.048      6.419      9.629      99.9%  extracted, build/flow/6_final_typ.spef
   PASS workload standard-cell power 25.27 mW (at most 30.0 mW)
   PASS halfload standard-cell power 13.29 mW (at most 17.0 mW)
   PASS idle standard-cell power 0.88 mW (at most 1.2 mW)
   PASS half load standard-cell power 52.6% of full load (at most 57%)
   PASS BIST power, macros included, 55.0% of full load (at most 100%)
   PASS 97.5% of flip-flops behind a clock gate (at least 90%)
   PASS no enable without a read or write at 717696 macro clock edges of 12 macros

Sign-off's static IR analysis reads a worst drop of 4.69 mV (0.391%) on
VDD and 4.38 mV (0.365%) on VSS, and ``doc/ir_map.png`` is drawn from
these outputs. Against run 34:

============================== ============ ============
Figure                         Run 34       Run 36
============================== ============ ============
Setup, sign-off (ns)           +0.002       +0.036
Hold, sign-off (ns)            +0.014       +0.024
Total power, sign-off (mW)     28.85        29.12
Cells at full load (mW)        25.01        25.27
Cells at half load (mW)        13.14        13.29
Cells at idle (mW)             0.83         0.88
SRAM leads, slow (ns)          0.924-0.980  0.925-0.978
Worst crossing (ns)            -0.225       +0.236
IR drop VDD/VSS (mV)           4.63/4.19    4.69/4.38
Cell area (um2)                782,794      783,231
Synthesized cells              44,214       44,081
============================== ============ ============

Standard-cell power rose by 1% at full load and 6% at idle on the new
placement and clock tree. The idle load has no pair, so the wake fix does
not enter it, and the power breakdown of the two runs was not compared
line by line.

Release run
===========

The release run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in
a clean clone of ``4f036c0`` with the lock folder beside it and a copy of
run 36's ``build/flow``, whose stage digests matched, so the run began at
the views. It took 43 minutes, beside the ECO trial below, and ended with
status 0: every own check passed, the lock and record checks compared
their inputs, and the sign-off command passed every check that applies:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        78 of 78 items passed, 584 s
   PASS  drc          3 of 3 items passed, 1118 s
   PASS  faults       4 of 4 items passed, 1237 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS toyon_pcr: 32 passed; not applicable: frozen, levels

Its figures equal those of the record run (setup +0.036328 ns, hold
+0.024002 ns, 29.12 mW, cell area 783,231 um\ :sup:`2`). ``4f036c0`` is
the release commit of release 1.3.

ECO trial on run 36 (run 37)
============================

Run 37 is ``make eco-trial THREADS=4`` in a clean clone of ``e769750``
with ``ECO_BASE`` at run 36's final database, beside the record and
release runs, with the trial's copy of ``runs/signoff.csv`` replaced by
run 36's record (``4f036c0``) before its sign-off began. The change is
the trial of release 1.2 (``tests/cases/eco_trial``), whose patch now
takes the new LATENCY line as context. The stage mapped the gates onto
spares and routed 44 nets with every other net held::

    ECO: ignored lies 293.0 um from its leaf clkbuf_3_7__f_clk_regs, so spare_l08_buf_8_11 drives its clock on net eco_ignored_clock, fed from clknet_2_3_0_clk_regs 109.0 um away, with 465.0 um to the flop
    ECO: metal revision 0 to 1
    ECO: 44 nets routed again: clknet_2_3_0_clk_regs eco_bist_active eco_bist_idle ...

Its sign-off failed on one setup path, the new STATUS bit 5 at the bus
read register, which every other check passed:

.. code-block:: text

   FAIL  slack        76 of 78 items passed, 1044 s
           fail setup/func/slow_1p08V_125C: -0.068782 ns (at least 0), u_sync_core.q$_DFF_P_/Q to u_regs/s_axi_rdata[5]$_DFF_PN0_/D; 1 of 10967 endpoints miss, by 0.06878 ns in all
   PASS  frozen       5 of 5 items passed, 733 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL toyon_pcr (not signed off): 29 passed; failed: slack; not applicable: lock, rebuilt, levels, faults

The path leaves the core reset synchronizer, runs down the placement's
buffer tree of the core reset to one of its deepest buffers
(``u_result/place13764``, 5.3 ns after the clock edge at slow), and
reaches the read register through two spare gates, ``spare_bist_nand3_1_7``
and ``spare_result_nand2_1_4``:

.. code-block:: text

     5   69.5647    0.4442    0.5254   16.5701 ^ u_result/place13764/X (sg13g2_buf_1)
     1   22.9258    0.4586    0.5116   17.0817 v spare_bist_nand3_1_7/Y (sg13g2_nand3_1)
     1   27.4199    0.2648    0.3842   17.4659 ^ spare_result_nand2_1_4/Y (sg13g2_nand2_1)
                    0.2650    0.0037   17.4696 ^ u_regs/s_axi_rdata[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

The trial's own checks all passed (``ECO OWN CHECKS PASS``):
``eco-nets`` (no untouched net changed), ``spare-check`` (14 spares used,
metal revision 1), ``router-check`` (0 markers), ``check-topmetal2``,
``scan-sim`` and ``eco-scan-bad``, ``reset-sim-gate``, ``sram-observe``,
``bist-sim``, ``clock-report``, ``antenna-strict`` (2 gates flagged, none
above 220) and ``power-checks`` (25.30, 13.33 and 0.91 mW of standard
cells). The trial took 95 minutes on four threads beside the other runs.

The trial's change file takes the core reset for the flag's gating from
the net on the ``RESET_B`` pin of ``u_result/res_valid``, a leaf of the
reset tree. The placement of run 36 drives that leaf from one of the
deepest buffers of the tree, and the ECO stage judges no timing before it
routes, so the new path arrives 0.069 ns late at the bus edge. On run
34's layout the same trial (run 35) passed, with a worst setup slack of
+0.0015 ns. The trial is kept as it stands and is
listed among the open items; release 1.3 needs no ECO.
