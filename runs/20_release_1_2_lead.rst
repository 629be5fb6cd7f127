=====================================================================
Runs 34 and 35: the lead stage, release 1.2 and its ECO trial
=====================================================================

Run 34 is the rebuild of release 1.2 with every pin at release 1.1's
position (runs 29 and 32, ``19_release_1_2_pins.rst``) with one stage more:
the lead stage (``flow/lead.tcl``), which reads the SRAM clock leads on the
extraction of the layout that the final stage writes, sizes branch cells
and tree buffers, routes the changed nets again and reads once more. Run 34
is the layout of release 1.2. Run 35 is the metal-only ECO trial on its
final database.

Flow
====

Run 34 is ``make final gds views`` in a clone of ``f246fbc`` with
``flow/lead.tcl``, ``flow/flow.mk`` and ``flow/final.tcl`` of ``192fd4a``
copied in, on a copy of run 32's build folder, eight threads. Run 32's
stages up to the tune stage are the flow of ``192fd4a`` unchanged (their
digests matched, so none ran again); the rule extracted the tune stage's
database in a session of its own (39 s), ran the lead stage in three
rounds, each extracted again, and then the final stage, the GDS and the
views. Round 1 took 25 minutes, most of it in the sizing trials, round 2
13 minutes and round 3 one minute, so that the views stood about 50
minutes after the start. A first start, whose sizing tried the tree
buffers one swap at a time with no branch sizing after each, sized only
the leaves of two macros that read 0.987 and 0.988 ns and left the macro
at 0.894 ns as it was; it was stopped as its routing began, and the tree
trials below replaced that step.

The stage's own lines, slow corner, on the extraction of its input
(``build/flow/logs/lead_1.log`` to ``lead_3.log``):

.. code-block:: text

   LEAD ROUND 1 on 5_5_tune
     range                                             0.894 to 0.988 ns
   LEAD TIMING before fast: setup wns 2.700 tns 0.000, hold wns 0.027 tns 0.000
   LEAD SIZE u_banks/g_buf\[1\].g_bank\[0\].u_bank/sram_leaf19242: sg13g2_buf_8 to sg13g2_buf_16, 0.032 ns outside 0.920 to 0.980 ns
   LEAD SIZE u_banks/g_buf\[1\].g_bank\[2\].u_bank/sram_leaf19244: sg13g2_buf_2 to sg13g2_buf_16, 0.026 ns outside 0.920 to 0.980 ns
   LEAD TRIAL clkbuf_2_3_1_u_banks\/clk_mem as sg13g2_buf_16: 0.000 ns outside the window
   LEAD TRIAL clkbuf_2_3_1_u_banks\/clk_mem as sg13g2_buf_4: 0.591 ns outside the window
   LEAD SIZE clkbuf_2_3_1_u_banks\/clk_mem: sg13g2_buf_8 to sg13g2_buf_16
   LEAD SIZE u_banks/g_buf\[2\].g_bank\[2\].u_bank/sram_leaf19248: sg13g2_buf_8 to sg13g2_buf_16, 0.022 ns outside 0.920 to 0.980 ns
   LEAD SIZE u_banks/g_buf\[0\].g_bank\[3\].u_bank/sram_leaf19241: sg13g2_buf_8 to sg13g2_buf_16, 0.000 ns outside 0.920 to 0.980 ns
     range                                             0.928 to 0.977 ns
   LEAD ROUND 1: 5 cells sized, 10 nets routed again: ...
   [INFO DRT-0199]   Number of violations = 0.
   LEAD ROUND 2 on 5_6_lead_1
     range                                             0.924 to 1.013 ns
   LEAD TIMING before fast: setup wns 2.700 tns 0.000, hold wns 0.014 tns 0.000
   LEAD SIZE u_banks/g_buf\[0\].g_bank\[2\].u_bank/sram_trim_019265: sg13g2_buf_1 to sg13g2_buf_4, 0.010 ns outside 0.920 to 0.980 ns
   LEAD SIZE u_banks/g_buf\[2\].g_bank\[2\].u_bank/sram_trim_119261: sg13g2_buf_2 to sg13g2_buf_1, 0.000 ns outside 0.920 to 0.980 ns
     range                                             0.924 to 0.979 ns
   LEAD ROUND 2: 2 cells sized, 4 nets routed again: ...
   [INFO DRT-0199]   Number of violations = 0.
   LEAD ROUND 3 on 5_6_lead_2
     range                                             0.924 to 0.980 ns
   LEAD ROUND 3: every lead within 0.905 to 0.995 ns, nothing changed
   TIMING slow (extracted): setup wns 0.031 tns 0.000, hold wns 0.101 tns 0.000   (final)
   TIMING fast (extracted): setup wns 2.700 tns 0.000, hold wns 0.014 tns 0.000

Round 1 sized the leaves of the two macros above 0.98 ns first (the branch
step), which left ``g_buf[0].g_bank[2]`` at 0.894 ns, since no size of its
own branch cells reaches 0.92 ns. The tree buffer above it,
``clkbuf_2_3_1_u_banks/clk_mem``, was then tried as ``buf_16`` and
``buf_4``, each with the branches under it sized again, and the
``buf_16`` trial, which left no lead outside 0.92 to 0.98 ns, was taken.
Routed again, the resized cells' nets moved the leads once more against
the round's own reading:

========================= ============ ============ ============ ============
Macro, lead at slow, ns   Round 1 read Round 1 aim  Round 2 read Round 3 read
========================= ============ ============ ============ ============
``g_buf[0].g_bank[2]``    0.894        0.967        1.013        0.980
``g_buf[0].g_bank[3]``    0.921        0.973        0.976        0.975
``g_buf[1].g_bank[0]``    0.988        0.959        0.936        0.936
``g_buf[1].g_bank[2]``    0.987        0.953        0.924        0.924
``g_buf[2].g_bank[2]``    0.921        0.977        0.990        0.940
========================= ============ ============ ============ ============

The macro under the larger tree buffer rose by 0.046 ns more, as in run
33, and the two macros whose leaves became ``buf_16`` fell by 0.023 and
0.029 ns. Round 2 corrected the first with two branch cells alone, and its
routing moved no lead by more than 5 ps against its reading. The first round's reading agreed
with ``make clock-report`` on run 32's final extraction to the picosecond
(0.894 to 0.988 ns), since the final stage changes no layout.

Which stage fixed what
======================

The stages before the lead stage are run 32's (``19_release_1_2_pins.rst``,
Which stage fixed what, and Run 32). The lead stage changes seven cells on
the SRAM clock branches and 14 nets, which sign-off and the clock report
read:

=========== ==============================================================================
Stage       What it fixed in run 34
=========== ==============================================================================
Lead        SRAM leads from 0.894 to 0.988 ns to 0.924 to 0.980 ns on the final
            extraction: one tree buffer and four leaves in round 1, two branch
            cells in round 2, nothing in round 3
=========== ==============================================================================

Sign-off with the record
========================

The views of run 34 were committed (``e43607b``), and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` ran in the clone at ``e43607b``, with
the lock folder beside it and run 34's build folder, so that no stage ran
again. It took 62 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  electrical   37 of 37 items passed, 394 s
   PASS  slack        78 of 78 items passed, 405 s
   PASS  clocks       32 of 32 items passed, 726 s
   PASS  routing      6 of 6 items passed, 731 s
   PASS  ir           2 of 2 items passed, 929 s
   PASS  lvs          10 of 10 items passed, 1139 s
   PASS  drc          3 of 3 items passed, 2852 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS toyon_pcr: 31 passed; not applicable: frozen, levels, record

Its ``runs/signoff.csv`` is committed in ``81eabdf``. The worst paths:

.. code-block:: text

   setup 0.001956 ns (at least 0), u_fft.fft_wr_buf[0]$_DFFE_PN0P_/Q to u_banks/g_buf[1].g_bank[3].u_bank/din_q[15]$_DFF_PN0_/D
   hold  0.014221 ns (at least 0), u_banks/g_buf[1].g_bank[0].u_bank/bist_data_q$_DFF_PN0_/Q to u_banks/g_buf[1].g_bank[0].u_bank/u_macro/A_BIST_DIN[31]

Setup is run 32's path at run 32's figure. Hold fell from run 32's +0.027
ns to +0.014 ns on the BIST data input of ``g_buf[1].g_bank[0]``, whose
leaf the lead stage made a ``buf_16``: the macro's lead fell from 0.988 to
0.936 ns, so its clock comes 0.052 ns later against the data from its own
BIST data register.

Every own check passed in the same run (``make signoff`` ended with status
0): ``views``, ``pin-check`` (226 signal pins at release 1.1's positions),
``bypass-proof-bad``, ``scan-sim``, ``reset-sim``, ``bist-sim`` (four
orders, faults reported), ``sram-observe``, ``clock-report``,
``check-topmetal2``, ``antenna-strict`` (2 gates flagged, none above 220),
``power-checks``, ``power-breakdown``, ``spare-check``, ``router-check``
(0 markers) and ``ir-map``. The clock report's lines at the slow corner::

    Lead range 0.924 to 0.980 ns
    Worst crossing -0.225 ns, u_sync_core.q$_DFF_P_/CLK to u_regs/s_axi_bresp[1]$_DFFE_PN0P_/CLK
    tree worst           0.250 ns  ANTENNA_10/A
    CLOCK REPORT slow PASS

Power and IR drop
=================

``make power-checks`` and ``make power-breakdown`` on run 34's final
netlist with its typical SPEF:

.. code-block:: text

   workload       28.928      3.923     25.006      99.9%  extracted, build/flow/6_final_typ.spef
   idle            0.834      0.003      0.830      99.9%  extracted, build/flow/6_final_typ.spef
   halfload       13.768      0.630     13.138      99.9%  extracted, build/flow/6_final_typ.spef
   bist           15.899      6.419      9.480      99.9%  extracted, build/flow/6_final_typ.spef
   PASS workload standard-cell power 25.01 mW (at most 30.0 mW)
   PASS halfload standard-cell power 13.14 mW (at most 17.0 mW)
   PASS idle standard-cell power 0.83 mW (at most 1.2 mW)
   PASS half load standard-cell power 52.5% of full load (at most 57%)
   PASS BIST power, macros included, 55.0% of full load (at most 100%)
   PASS 97.5% of flip-flops behind a clock gate (at least 90%)
   PASS no enable without a read or write at 717696 macro clock edges of 12 macros

The before-and-after table against run 16, by group and by measure, is in
the power description (section Release 1.2 after routing). Sign-off's
static IR analysis reads a worst drop of 4.63 mV (0.386%) on VDD and 4.19
mV (0.349%) on VSS; ``doc/ir_map.png`` is drawn from these outputs.

Release run
===========

The release run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in
a clean clone of ``81eabdf`` with the lock folder beside it and a copy of
run 34's ``build/flow``, whose stage digests matched, so the run began at
the views. It took 57 minutes, beside run 35, and ended with status 0:
every own check passed, the lock and record checks compared their inputs,
and the sign-off command passed every check that applies:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        78 of 78 items passed, 784 s
   PASS  drc          3 of 3 items passed, 1909 s
   PASS  faults       4 of 4 items passed, 973 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS toyon_pcr: 32 passed; not applicable: frozen, levels

Its figures equal those of the record run (setup +0.001956 ns, hold
+0.014221 ns, 28.846 mW, cell area 782,794 um\ :sup:`2`). ``81eabdf`` is
the release commit of release 1.2.

ECO trial on run 34 (run 35)
============================

Run 35 is the steps of ``make eco-trial THREADS=4`` in a clone of
``81eabdf``, with ``ECO_BASE`` at run 34's ``6_final.odb``, the sign-off
command and ``make eco-checks`` side by side. The change is that of run 30
(``18_eco_trial_1_2.rst``, Change): a sticky BIST_IGNORED flag in STATUS
bit 5 and the metal revision from 0 to 1, so that ID reads 0x50435231. The
patch and the gate list apply to the release 1.2 RTL unchanged. The
synthesis of the patched copy, the stage (145 s) and its extraction took 5
minutes.

The stage mapped the 14 gates onto spares of six clusters, gave the flag
flop the free spare flop farthest from its leaf, and fed its clock from the
spare ``buf_8`` nearest the net ahead of the leaf (design review, P5)::

    ECO: ignored lies 293.0 um from its leaf clkbuf_3_4__f_clk_regs, so spare_l08_buf_8_11 drives its clock on net eco_ignored_clock, fed from clknet_2_2_0_clk_regs 115.0 um away, with 251.0 um to the flop
    ECO: metal revision 0 to 1
    ECO: 45 nets routed again: clknet_2_2_0_clk_regs eco_bist_active eco_bist_idle ...

It routed 45 nets with every other net held, and ``make eco-nets``
compares run 34's final DEF with the trial's::

    NETS         base 52916, ECO 52931, added 15, removed 0, touched and changed 30, untouched and changed 0
    SPECIALNETS  base 2, ECO 2, added 0, removed 0, touched and changed 0, untouched and changed 0
    ECO NETS PASS

In an OpenSTA session on each final database with its slow SPEF and the
functional SDC (latest arrival, derates included), the far flop is clocked
just before the sinks of its old leaf, and the leaf's own sinks move by
+0.024 ns, as in run 30 (+0.022 ns):

============================================ ============ ============ ============
Pin at the slow corner                       Run 34       Run 35       Change
============================================ ============ ============ ============
sinks of ``clknet_3_4__leaf_clk_regs``       3.873 to     3.897 to     +0.024 ns
                                             3.874 ns     3.898 ns
flag flop ``spare_peak_sdfrbpq_1_25``, CLK   tied         3.857 ns,    0.040 ns
                                                          slew 0.053   before the
                                                                       sinks
============================================ ============ ============ ============

The trial's sign-off (``signoff run signoff/toyon_pcr_eco.toml -D
eco=trial -j 4``, 73 minutes beside the release run) passed, and its record
check held the trial's figures against run 34's ``runs/signoff.csv``. The
lock check reads N/A in the trial's copy, which has no lock folder beside
it, as in run 30:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1142 s
   PASS  slack        78 of 78 items passed, 2602 s
   PASS  drc          3 of 3 items passed, 3830 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS toyon_pcr: 30 passed; not applicable: lock, rebuilt, levels, faults

Setup reads +0.001541 ns on run 34's worst path (+0.001956 ns before),
hold +0.014221 ns as before, and the full-load power 28.876 mW. The twelve
own checks of ``make eco-checks`` ran in four groups beside it and all
passed (``ECO OWN CHECKS PASS``): ``eco-nets``, ``spare-check``,
``router-check`` (0 markers), ``check-topmetal2``, ``scan-sim``,
``eco-scan-bad``, ``reset-sim-gate``, ``sram-observe``, ``bist-sim``,
``clock-report`` (leads 0.924 to 0.981 ns, worst crossing -0.251 ns
against run 34's -0.225 ns), ``antenna-strict`` and ``power-checks``
(25.04, 13.17 and 0.86 mW of standard cells).

============================ ============ ============
Figure                       Run 34       Run 35
============================ ============ ============
Setup, sign-off              +0.001956 ns +0.001541 ns
Hold, sign-off               +0.014221 ns +0.014221 ns
Power, sign-off              28.846 mW    28.876 mW
SRAM leads, slow             0.924 to     0.924 to
                             0.980 ns     0.981 ns
Worst crossing, slow         -0.225 ns    -0.251 ns
Nets, untouched and changed  n/a          0
Router markers               0            0
============================ ============ ============

What failed or went unchecked
=============================

- The first start of run 34 was stopped in its first round (above); it
  wrote no database.
- The lead stage's tree trial takes the tree buffer size that its reading
  on the old wires favours; the routing of the larger buffer's nets then
  moved a lead by +0.046 ns, which the next round corrected. Three rounds
  are the limit; a layout whose leads still lie outside 0.905 to 0.995 ns
  after the third round is written as it stands, and ``make clock-report``
  fails it.
- Setup stays at +0.002 ns (run 32's path), the thinnest margin of any
  release.
