==============================================================
Runs 29, 31 and 32: release 1.2 rebuilt with the pins of 1.1
==============================================================

Run 25, the first layout of release 1.2, left 193 of its 226 signal pins
elsewhere on their edge than release 1.1 had them
(``17_release_1_2.rst``, What failed or went unchecked), which release 1.2
was to keep. Run 29 is the whole rebuild with the fix: the floorplan places
every signal pin at release 1.1's position from
``constraints/pin_positions.txt`` (``772206a``), which run 27 judged to
global routing. Every other input of the flow is run 25's. This record
covers run 29's flow, its sign-off with ``--record`` and its own checks,
which failed on one SRAM pin's load and on two SRAM clock leads, the ECO
stage and its own checks on run 29's database (run 31), and run 32, the
tune stage again on run 29's trim database with the two fixes.

Flow
====

Run 29 is ``make gds`` and ``make views`` in a clean clone of
``b0167d8`` with its build folder under ``/var/cache``, eight threads,
followed by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` once the
views were committed. The start of a plain ``make signoff`` was stopped in
synthesis, so that the sign-off run would come after the views were
committed and write the record at once.

The stages, with their own readings at the slow corner (tree and global
route on placement and global-route estimates, the post-route stages on
their own extraction):

.. code-block:: text

    PINS: 226 pins placed from constraints/pin_positions.txt                 (floorplan, global place)
    TIMING slow: setup wns 0.288 tns 0.000, hold wns 0.059 tns 0.000        (tree)
    CONGESTION hot spots, tile corner in um and overflowed grid cells: 0 tiles
    TIMING slow: setup wns -0.007 tns -0.007, hold wns 0.072 tns 0.000      (global route)
    TIMING fast: setup wns 2.482 tns 0.000, hold wns 0.036 tns 0.000
    [INFO DRT-0199]   Number of violations = 0.                             (detailed route)
    TIMING extracted slow: setup wns -0.077 tns -0.077, hold wns 0.104 tns 0.000   (ECO, before)
    TIMING extracted fast: setup wns 2.704 tns 0.000, hold wns -0.016 tns -0.016
    ECO: 2 SRAM trim buffers, 47 nets routed again
    SRAM PINS: 152 buffers at the side pairs                                (trim)
    SRAM PINS: 46 buffers at pins near their limit
    TRIM: 0 swaps, 0 clock nets split, 2899 nets routed again
    TUNE TIMING slow before: setup wns -0.001 tns -0.001, hold wns 0.019 tns 0.000
    TUNE TIMING fast before: setup wns 2.700 tns 0.000, hold wns -0.023 tns -0.095
    CROSSINGS: 276 register pairs, bus less clk -0.469 to 0.195 ns, 17 chain cells
    CROSSINGS round 1: bus less clk -0.469 to -0.041 ns, 32 leaf buffers
    BUS STEP 2: worst pair 0.239 ns, was 0.360 ns
    CROSSINGS after: bus less clk -0.239 to 0.188 ns
    TUNE TIMING slow after: setup wns 0.052 tns 0.000, hold wns 0.101 tns 0.000
    TUNE TIMING fast after: setup wns 2.700 tns 0.000, hold wns 0.030 tns 0.000
    TIMING slow (extracted): setup wns 0.043 tns 0.000, hold wns 0.101 tns 0.000   (final)
    TIMING fast (extracted): setup wns 2.700 tns 0.000, hold wns 0.026 tns 0.000

Synthesis to global routing repeated run 27 to the picosecond, as it must
from the same inputs at the same thread count. The stage times were 3.4
minutes for global placement, 18 for the tree, 14 for global routing, 48
for detailed routing, 11 for the ECO stage, 23 for trim, 27 for tune and
2 for the final stage, so that the views stood at 2 hours 38 minutes
after the start. ``make pin-check`` passes on the built LEF: all 226
signal pins stand at release 1.1's positions.

Which stage fixed what
======================

Each post-route stage changed cells or wires that sign-off reads, so none
is removed:

=========== ==============================================================================
Stage       What it fixed in run 29
=========== ==============================================================================
ECO         setup on the router's extraction (-0.077 ns) and fast hold (-0.016 ns); two
            SRAM trim buffers for leads that routing moved (1.024 and 1.029 ns)
Trim        152 side-pair and 46 near-limit SRAM pin buffers; the gate enable observers
            (five before its repair, one after); 23 repair buffers; the parity and data
            paths (+0.029 to +0.081 ns on its reading); 3 hold buffers; 453 parity taps
            onto their pin nets and 659 tap buffers
Tune        49 drivers sized for slew and one ``A_DOUT`` buffer; 32 crossing buffers and
            two bus steps (crossings -0.469 to +0.195 ns before, -0.239 to +0.188 ns
            after, in its reading); 18 hold buffers (fast hold -0.023 to +0.030 ns);
            58 swaps
=========== ==============================================================================

Run 29's sign-off
=================

The sign-off run with ``--record`` (``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` after the views were committed in ``15c8047``,
with the lock folder beside the clone) failed one check, on four items:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   FAIL  electrical   33 of 37 items passed, 1052 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_banks/g_buf[0].g_bank[3].u_bank/u_macro/A_DOUT[31] 69.15 fF (at most 64)
           fail capacitance/scan_shift/slow_1p08V_125C: 1 pins over; ... A_DOUT[31] 69.15 fF (at most 64)
           fail capacitance/scan_capture/slow_1p08V_125C: 1 pins over; ... A_DOUT[31] 69.15 fF (at most 64)
           fail capacitance/bist/slow_1p08V_125C: 1 pins over; ... A_DOUT[31] 69.15 fF (at most 64)
   PASS  slack        78 of 78 items passed, 1107 s
   PASS  routing      6 of 6 items passed, 1285 s
   PASS  clocks       32 of 32 items passed, 1563 s
   PASS  gatesim      24 of 24 items passed, 1588 s
   PASS  ir           2 of 2 items passed, 1768 s
   PASS  lvs          10 of 10 items passed, 1776 s
   PASS  mutants      2 of 2 items passed, 1944 s

The pin's load is the wire to the buffer beside it. The tune stage read
every ``A_DOUT`` load on the trim stage's extraction and buffered the one
above its margin of 57.6 fF (``A_DOUT[13]`` of the same macro, 58.6 fF);
the new buffer, legalized, pushed ``A_DOUT[31]``'s load buffer
(``wire19219``) 14.4 um aside, and that net, routed again, came out at
69.15 fF, which the stage never read (section Run 32).

Of the own checks, ``clock-report`` failed; every other one passed,
``pin-check`` (226 pins at release 1.1's positions) and ``router-check``
(0 markers) among them::

    FAIL u_banks/g_buf\[1\].g_bank\[3\].u_bank/u_macro/A_CLK leads by 0.890 ns, outside 0.9 to 1.0 ns
    FAIL u_banks/g_buf\[2\].g_bank\[3\].u_bank/u_macro/A_CLK leads by 0.882 ns, outside 0.9 to 1.0 ns
    Lead range 0.882 to 0.988 ns
    Worst crossing -0.223 ns, u_sync_core.q$_DFF_P_/CLK to u_regs/s_axi_bresp[1]$_DFFE_PN0P_/CLK
    CLOCK REPORT slow FAIL, 4 items

The trim stage's pin buffers and routing made the branches of three macros
later. All three hang on one tree buffer, ``clkbuf_2_2_1_u_banks/clk_mem``,
a ``buf_8`` that drives their three branches with 0.197 ns of slew. The
tune stage's lead step sizes only the cells of each macro's own branch; it
took them to their best sizes and still read 0.877 and 0.861 ns for the two
macros on the trim stage's extraction, and stopped without failing, as it
is written to. In an OpenSTA session on run 29's final database and slow
SPEF, that tree buffer as a ``buf_16`` leads the three macros by 0.067 to
0.069 ns more:

========================= ============ ==================
Macro, lead at slow       Run 29       Tree buffer buf_16
========================= ============ ==================
``g_buf[1].g_bank[2]``    0.916 ns     0.985 ns
``g_buf[1].g_bank[3]``    0.890 ns     0.957 ns
``g_buf[2].g_bank[3]``    0.882 ns     0.949 ns
All twelve                0.882 to     0.914 to
                          0.988 ns     0.988 ns
========================= ============ ==================

ECO stage on run 29 (run 31)
============================

Run 31 is the ECO stage of ``ba740d8`` on run 29's final database, with
``make eco-checks``, in a clean clone of ``15c8047``; its sign-off was not
run, since run 29 is not the layout taken forward. The far flop is another
spare here, 293 um from the same leaf, and the branch takes the same spare
``buf_8``::

    ECO: ignored lies 293.0 um from its leaf clkbuf_3_4__f_clk_regs, so spare_l08_buf_8_11 drives its clock on net eco_ignored_clock, fed from clknet_2_2_0_clk_regs 115.0 um away, with 251.0 um to the flop
    NETS         base 52916, ECO 52931, added 15, removed 0, touched and changed 30, untouched and changed 0

Every own check of the trial passed but ``clock-report``, which failed on
run 29's own two SRAM leads (0.890 and 0.881 ns); its worst crossing read
-0.250 ns (at most 0.3).

Run 32
======

Run 32 is the tune stage again on run 29's trim database (a copy of run
29's build folder, eight threads), then the final stage, GDS and views,
with two changes to ``flow/tune.tcl``:

- After the branch cells take their sizes, a macro still outside 0.91 to
  0.99 ns gets the tree buffer that drives its branch sized (``buf_4``,
  ``buf_8`` or ``buf_16``), to the size that leaves the least lead outside
  the window over every macro, timed on the extracted parasitics; the
  branch cells are then sized again (``b5ba32f``, ``bb9808b``).
- The cells on the SRAM pin nets that the stage did not add or resize are
  held in place while the new and resized cells are legalized, so that
  those nets keep their wires and loads (``357b9a4``).

The first start (``b5ba32f``) stopped at a bracket in the tree buffer
lookup; the second ran the stage to its end::

    SRAM TREE u_banks/g_buf\[0\].g_bank\[2\].u_bank/u_macro: no size of clkbuf_2_3_1_u_banks\/clk_mem brings the leads nearer the window
    SRAM TREE u_banks/g_buf\[1\].g_bank\[2\].u_bank/u_macro: clkbuf_2_2_1_u_banks\/clk_mem sg13g2_buf_8 to sg13g2_buf_16, leads outside the window 0.103 to 0.005 ns
    CROSSINGS after: bus less clk -0.239 to 0.188 ns
    TUNE TIMING slow after: setup wns 0.052 tns 0.000, hold wns 0.101 tns 0.000
    TUNE TIMING fast after: setup wns 2.700 tns 0.000, hold wns 0.031 tns 0.000
    TUNE: 3324 unchanged cells on SRAM pin nets held in legalization
    TIMING slow (extracted): setup wns 0.031 tns 0.000, hold wns 0.101 tns 0.000   (final)
    TIMING fast (extracted): setup wns 2.700 tns 0.000, hold wns 0.027 tns 0.000

The views were committed (``7c23925``) and ``make signoff THREADS=8``
(without ``--record``) ran on run 32 with the lock folder beside the
clone. ``electrical`` now passes (37 of 37 items, no pin over its load),
as do ``slack``, ``routing``, ``antenna``, ``clocks`` and ``ir``, and the
sign-off command ended in SIGNOFF PASS, with the record check held to run
25's rows:

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 549 s
   PASS  slack        78 of 78 items passed, 587 s
   PASS  lvs          10 of 10 items passed, 1141 s
   PASS  drc          3 of 3 items passed, 3375 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=7.8267e+05 wire_length_um=2.9509e+06 power_mw=28.782
            setup_slack_ns=0.001955 hold_slack_ns=0.027131 timed_endpoints=56286 ...
   SIGNOFF PASS toyon_pcr: 32 passed; not applicable: frozen, levels

   setup/func/slow_1p08V_125C | 0.001955 ns, u_fft.fft_wr_buf[0]$_DFFE_PN0P_/Q
                                to u_banks/g_buf[1].g_bank[3].u_bank/din_q[15]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C  | 0.027131 ns, u_result/record_height_q[11]$_DFFE_PN0P_/Q
                                to u_result/res_data[27]$_DFF_PN0_/D

Setup holds by 2 ps only, on a bank's write data path (run 29: +0.014 ns
on the same path). Of the own checks, ``clock-report`` failed again; every
other one passed::

    Lead range 0.894 to 0.988 ns
    Worst crossing -0.225 ns, u_sync_core.q$_DFF_P_/CLK to u_regs/s_axi_bresp[1]$_DFFE_PN0P_/CLK
    CLOCK REPORT slow FAIL, 2 items

The three macros on ``clkbuf_2_2_1`` read 0.959 to 0.987 ns, but
``g_buf[0].g_bank[2]``, which the stage had held at 0.910 ns of its own
reading, reads 0.894 ns on the final extraction. Over the twelve macros
the final extraction reads -0.016 to +0.021 ns from the stage's last
reading, because the stage's own routing (443 nets) moves the branches
again. The tree buffer of that macro, ``clkbuf_2_3_1``, was tried and
refused, since as a ``buf_16`` alone it would have taken its other two
macros above 0.99 ns. In an OpenSTA session on run 32's final database and
slow SPEF, that buffer as a ``buf_16`` with the branch cells sized again
behind it reads 0.928 to 0.988 ns over the twelve macros.

Run 33
======

Run 33 is the tune stage again on run 29's trim database with the window
and the tree step of ``2e6474e``: the stage holds each lead within 0.925
to 0.975 ns of its own reading, to leave room for the moves that its own
routing makes, and each size of a tree buffer is tried with every branch
sized again behind it.

.. code-block:: text

   SRAM TREE u_banks/g_buf\[0\].g_bank\[2\].u_bank/u_macro: clkbuf_2_3_1_u_banks\/clk_mem sg13g2_buf_8 to sg13g2_buf_16 with the branches sized again, leads outside the window 0.161 to 0.143 ns
   SRAM TREE u_banks/g_buf\[1\].g_bank\[2\].u_bank/u_macro: clkbuf_2_2_1_u_banks\/clk_mem sg13g2_buf_8 to sg13g2_buf_16 with the branches sized again, leads outside the window 0.143 to 0.000 ns
   range                                             0.933 to 0.974 ns            (the stage's reading)
   TUNE TIMING slow after: setup wns 0.052 tns 0.000, hold wns 0.101 tns 0.000
   TUNE TIMING fast after: setup wns 2.700 tns 0.000, hold wns 0.030 tns 0.000
   TUNE: 69 swaps, 413 nets routed again
   range                                             0.941 to 1.015 ns            (final stage, final extraction)
   TIMING slow (extracted): setup wns 0.043 tns 0.000, hold wns 0.101 tns 0.000
   TIMING fast (extracted): setup wns 2.700 tns 0.000, hold wns 0.027 tns 0.000

The final extraction reads the three macros behind ``clkbuf_2_3_1``
0.027 to 0.046 ns above the stage's reading (1.002, 1.015 and 0.989 ns)
and those behind ``clkbuf_2_2_1`` 0.010 to 0.021 ns above it, so two
macros now lead by more than 1.0 ns. A larger tree buffer leads its
branches by more once its nets are routed again than the stage reads with
the old wires, by up to 0.046 ns here. Run 33 was stopped in its views
to end the session's work; it has no sign-off, and its change is
reverted, so that the flow is run 32's again.

What the three runs show
========================

=============================== =============== =============== ===============
Figure                          Run 29          Run 32          Run 33
=============================== =============== =============== ===============
Signal pins at 1.1's positions  226 of 226      226 of 226      226 of 226
SRAM leads, final extraction    0.882 to 0.988  0.894 to 0.988  0.941 to 1.015
Setup, flow's final reading     +0.043 ns       +0.031 ns       +0.043 ns
Hold, fast, flow's final        +0.026 ns       +0.027 ns       +0.027 ns
``A_DOUT`` load, worst          69.15 fF        within 64 fF    not read
Setup, sign-off                 +0.014 ns       +0.002 ns       not run
Sign-off command                FAIL            PASS            not run
``clock-report``                FAIL            FAIL            not run
=============================== =============== =============== ===============

The SRAM lead is judged by this stage on the wires of the stage before it,
and three attempts with that reading have missed the window on the final
extraction by 6 to 18 ps below and 15 ps above it. A fix that holds needs
the lead read on the extraction of the stage's own routing: a last ECO
round after the final extraction that sizes the branch and tree cells,
routes their nets again, extracts, and reads the leads once more until
they stand within 0.9 to 1.0 ns. That round is not yet written.

What failed or went unchecked
=============================

- Run 29 failed sign-off (one ``A_DOUT`` load) and ``clock-report``; its
  record run wrote ``runs/signoff.csv`` in its clone, which was not
  committed.
- Run 31's ECO result has no sign-off; its own checks passed but
  ``clock-report``, on the base's own leads.
- Run 32 failed ``clock-report`` (one macro at 0.894 ns).
- Run 33 was judged only by the final stage's lead reading and timing.
- No run of the rebuild has a release run, an ECO trial with its sign-off,
  power figures or an IR map committed; the figures of release 1.2 in the
  README and the power description stay those of run 25.
