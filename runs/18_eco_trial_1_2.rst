==========================================================
Runs 26, 28 and 30: metal-only ECO trial on release 1.2
==========================================================

Run 26 is the metal-only ECO trial on the final database of run 25, the
layout of release 1.2, with the trial change moved to the release 1.2 RTL
and the far spare flop driven from its cluster's ``buf_8`` (design review,
P5). The stage, the hold of the untouched nets and the own checks are
those of run 18 (``14_eco_hold.rst``), with ``router-check`` added to the
trial's own checks.

Run 26 is ``make eco-trial THREADS=4`` in run 25's clone at commit
``0d2fd3d``, with ``ECO_BASE`` at run 25's ``6_final.odb``. A first start
in the same clone at ``a7d7af4`` was stopped in its sign-off, because the
copy still held release 1.1's ``runs/signoff.csv``, against which the
trial's record check would have held release 1.2's figures. In run 26 the
sign-off command ran from the make target, whose recipe was stopped while
its sign-off command ran on, so that the own checks would not start one
after another; the twelve checks ran instead from a shell script in four
groups side by side, with the commands and variables of ``make
eco-checks``, because one after another they would have taken about 95
minutes (``512daa1`` makes ``make eco-checks`` run them so). The checks
took 29 minutes.

Change
======

The change is the one of run 17 (``13_eco_trial.rst``, Change): a sticky
BIST_IGNORED flag in STATUS bit 5, loaded at every BIST request, and the
metal revision from 0 to 1, so that ID reads 0x50435231 after the trial.
``tests/cases/eco_trial/change.patch`` applies to the release 1.2 RTL, and
the gate list ``tests/cases/eco_trial/change.eco`` names registers whose
names the release 1.2 synthesis keeps (``u_seq.bist_cmd_q$_DFF_PN0_``,
``u_regs/ar_index[n]$_DFFE_PN0P_``, ``u_result/res_valid$_DFF_PN0_`` and
the others), so both serve unchanged; the list ends with ``farthest
ignored``, which gives the flag flop the free spare flop farthest from its
clock leaf, the longest clock branch in reach.

Mapping
=======

============= =========== ======================== ========== =========
Gate          Cell        Spare                    To place   To loads
============= =========== ======================== ========== =========
pin_seen_n    inv_1       spare_l09_inv_1_0        55.3 um    9.0 um
cmd_n         inv_1       spare_l08_inv_1_0        167.6 um   194.0 um
cmd_edge      nor2_1      spare_l09_nor2_1_3       105.3 um   12.0 um
request_n     a21oi_1     spare_l09_a21oi_1_5      67.8 um    219.0 um
bist_idle     nor2_1      spare_seq_nor2_1_9       91.6 um    14.0 um
bist_active   inv_1       spare_seq_inv_1_2        69.6 um    152.0 um
ignored_next  mux2_1      spare_bist_mux2_1_18     101.4 um   26.0 um
ignored       sdfrbpq_1   spare_bist_sdfrbpq_1_24  73.3 um    30.0 um
status_lo_n   nand3_1     spare_l09_nand3_1_2      40.5 um    3.0 um
status_read   nor3_1      spare_l09_nor3_1_4       94.3 um    221.0 um
flag_read_n   nand3_1     spare_bist_nand3_1_7     152.1 um   402.0 um
data5_n       inv_1       spare_l10_inv_1_0        15.5 um    6.0 um
data5         nand2_1     spare_l10_nand2_1_1      137.8 um   17.0 um
ignored_clock buf_8       spare_bist_buf_8_22      12.0 um    12.0 um
============= =========== ======================== ========== =========

The flag flop took the spare flop 299 um from its leaf, and the stage gave
it the ``buf_8`` of its cluster, 12 um away, on a clock net of its own::

    ECO: ignored lies 299.0 um from its leaf clkbuf_3_4__f_clk_regs, so spare_bist_buf_8_22 12.0 um from it drives its clock on net eco_ignored_clock
    ECO: metal revision 0 to 1
    ECO: ignored joins the scan chain ahead of u_seq.event_level_q\[1\]$_DFF_PN0_
    ECO: metal revision bit 0 from u_regs/g_metal_revision\[0\].u_tie.g_low.u_cell to spare_metal_revision_0_tiehi

Routing
=======

The stage held 52,949 routed nets as fixed wiring and routed 45 nets: 15
new nets, 12 tie nets of the taken spares and 18 existing nets, the leaf
``clknet_3_4__leaf_clk_regs`` among them. The router went from 84
violations to 10, 8, 4, 4 and 0, with no antenna violation, in 143 s on
four threads (3.8 GB). ``make eco-nets`` compares run 25's final DEF with
the trial's::

    touched    45 nets (build/eco/trial/flow/reports/eco_metal.rpt)
    NETS         base 53008, ECO 53023, added 15, removed 0, touched and changed 30, untouched and changed 0
    SPECIALNETS  base 2, ECO 2, added 0, removed 0, touched and changed 0, untouched and changed 0
    ECO NETS PASS

The far flop's branch
=====================

The leaf ``clkbuf_3_4__f_clk_regs`` drove four flops of the sequencer and
the core reset synchronizer. In the trial it also drives the 290 um wire
to the ``buf_8``, which the stage puts beside the flop. Read in an OpenSTA
session on each final database with its slow SPEF and the functional SDC
(latest arrival, derates included):

============================================ ============ ============ ============
Pin at the slow corner                       Run 25       Run 26       Change
============================================ ============ ============ ============
leaf output, slew                            0.083 ns     0.143 ns     +0.060 ns
its four flops, arrival                      3.877 ns     3.925 to     +0.048 to
                                             to 3.878 ns  3.930 ns     0.052 ns
its four flops, slew                         0.083 ns     0.143 to     +0.060 ns
                                                          0.144 ns
``spare_bist_buf_8_22/A``, slew                           0.145 ns
flag flop, arrival and slew                               4.092 ns,
                                                          0.031 ns
============================================ ============ ============ ============

The ``buf_8`` keeps the far flop's own clock pin sharp (0.031 ns), but the
leaf's other sinks arrive about 50 ps later with 0.14 ns of slew, since the
leaf, a ``buf_4``, drives the long wire itself. The flag flop takes its
clock 0.16 ns after its old siblings. The crossing check below fails on it.

Sign-off
========

The sign-off of the ECO result in the copy ended in SIGNOFF PASS
(``build/eco_trial/build/signoff/eco``, four threads, beside the release
run):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  frozen       5 of 5 items passed, 444 s
   PASS  lvs          10 of 10 items passed, 1036 s
   PASS  routing      6 of 6 items passed, 2424 s
   PASS  bench        16 of 16 items passed, 2429 s
   PASS  electrical   37 of 37 items passed, 2516 s
   PASS  slack        78 of 78 items passed, 2520 s
   PASS  clocks       32 of 32 items passed, 3562 s
   PASS  gatesim      24 of 24 items passed, 3582 s
   PASS  drc          3 of 3 items passed, 3632 s
   PASS  mutants      2 of 2 items passed, 3895 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=44268 cell_area_um2=7.8476e+05 wire_length_um=2.9568e+06 power_mw=28.81
            setup_slack_ns=0.024716 hold_slack_ns=0.022585 timed_endpoints=56297 ...
   SIGNOFF PASS toyon_pcr: 30 passed; not applicable: lock, rebuilt, levels, faults

Frozen found 0 changes in base layers, ports, pins, pin order and outline;
equivalence proved 4,940 registers' next states against the patched RTL;
routing found 0 of 53,023 signal nets open and 0 router violations; LVS
compared 157,232 instances. The record check held the result to run 25's
rows. The worst hold is +0.0226 ns at the fast corner, from
``u_bist/fail_addr[0]`` to the scan input of ``u_seq.bist_cmd_q``, and the
worst setup +0.0247 ns.

Own checks
==========

The trial's own checks ran in the copy on the ECO's database, netlist,
parasitics and GDS, with the patched benches, in four groups side by side
(section Run 26). One failed:

.. code-block:: text

   eco-nets        PASS  0 untouched nets changed (Routing)
   spare-check     PASS  14 spares used; revision ties 4 pairs, metal revision 1;
                         farthest row point 149.2 um from a cluster
   router-check    PASS  0 markers
   scan-sim        PASS  4,939 scan flops (1 taken spare: spare_bist_sdfrbpq_1_24),
                         chains 592 x 7, 588, 207; 88 spare flops off the chains;
                         shift 1,192 cycles, no SRAM clock edge
   eco-scan-bad    PASS  trace fails on the copy with spare_bist_sdfrbpq_1_24 bypassed
   reset-sim-gate  PASS  both, core and bus resets, at both bus clock phases
   bist-sim        PASS  good memories in four orders; faults in buffers 0, 1, 2
   sram-observe    PASS  structure and simulation
   clock-report    FAIL  SRAM lead 0.915 to 0.981 ns (slow), 0.364 to 0.398 ns (fast);
                         worst crossing -0.312 ns (slow), spare_bist_sdfrbpq_1_24 to
                         u_regs/s_axi_rdata[5], over 0.3 ns
   check-topmetal2 PASS
   antenna-strict  PASS  0 gates flagged, 0 above 220 or without a ratio
   power-checks    PASS  gating 97.5%; no SRAM enable without access; 24.97, 13.14
                         (52.7%) and 0.88 mW (3.5%) of cells; BIST 55.3% of full load
   ECO OWN CHECKS FAIL

The flag flop is read into the bus domain's read data. Its clock comes
0.16 ns after the leaf's other sinks through the ``buf_8`` (section The
far flop's branch), so the pair reads the bus register 0.312 ns before
the flop at the slow corner, over the 0.3 ns that the bus and core trees
may differ at a crossing. Sign-off's own clock checks pass (port skew and
slew), and the crossing path meets setup and hold, but the specification's
crossing limit is missed, and P5 stays open (section Run 28).

Run 28
======

Run 28 is the trial again with the branch buffer fed from the net ahead
of the leaf buffer (``clknet_2_2_0_clk_regs``), so that the leaf no longer
drives the long wire (``8a675c5``). It ran the steps of ``make eco-trial``
from a clean clone of that commit (whose other changes since ``0d2fd3d``
are the pin floorplan, checks and documents, which the trial does not
use), with ECO_BASE at run 25's database, the
sign-off command and ``make eco-checks`` side by side, eight threads::

    ECO: ignored lies 299.0 um from its leaf clkbuf_3_4__f_clk_regs, so spare_bist_buf_8_22 12.0 um from it drives its clock on net eco_ignored_clock from clknet_2_2_0_clk_regs

``clock-report`` now passes: the crossings read -0.204 to +0.185 ns at the
slow corner, with the latest clk register at 3.804 ns as in run 25. The
flag flop takes its clock at 3.889 ns in the OpenSTA reading of section
The far flop's branch, and the leaf's sinks keep their slew (0.083 ns),
but they arrive at 3.946 to 3.947 ns, 0.069 ns later than in run 25,
because the parent net now drives the long wire. ``eco-nets`` fails:

.. code-block:: text

   NETS         base 53008, ECO 53023, added 15, removed 0, touched and changed 30, untouched and changed 1
   ERROR NETS: clknet_3_4__leaf_clk_regs is not touched, and its wiring differs
   ECO NETS FAIL

The leaf net, which this stage no longer touches, came out with its
wiring changed, so the hold of the untouched nets did not keep it; the
cause was not found. Its sign-off had passed 27 checks, with none failed, when it was stopped in the DRC check to end the session's work, so run 28 has no verdict. The change was reverted
(``eca4a77``), so the stage is run 26's. Two attempts at P5 have each
failed one own check: fed from the leaf, the far flop misses the crossing
limit; fed from ahead of the leaf, the leaf's wiring changes and its
subtree moves by 0.07 ns. Run 30 is the third attempt.

Run 30
======

Run 30 is the trial with the clock branch as a sibling of the leaf
(``ba740d8``): the branch buffer is fed from the net ahead of the leaf
buffer, as in run 28, but it is the free spare ``buf_8`` whose input lies
nearest a pin of that net, so that the net ahead carries the least new
wire and the branch buffer, not the tree, drives the long wire to the
flop. The taken flop's clock pin goes to the branch net alone. In runs 26
and 28 it was first connected to the leaf net, as the gate list names it,
and then moved to the branch net, so the leaf net ended with its old pins
but had seen a connect and a disconnect; the stage does not count such a
net as touched, and in run 28 its wiring came out changed. That was the
cause of run 28's ``eco-nets`` failure.

Run 30 ran the steps of ``make eco-trial`` from a clean clone of
``ba740d8`` with ``ECO_BASE`` at run 25's ``6_final.odb``, four threads,
with the sign-off command and ``make eco-checks`` side by side (beside run
29's flow on eight threads)::

    ECO: ignored lies 299.0 um from its leaf clkbuf_3_4__f_clk_regs, so spare_l08_buf_8_11 drives its clock on net eco_ignored_clock, fed from clknet_2_2_0_clk_regs 84.0 um away, with 403.0 um to the flop
    HOLD: 52949 routed nets held as special wiring, 801012 shapes

The other gates took the spares of run 26 (section Mapping). The stage
routed the same 45 nets, with ``clknet_2_2_0_clk_regs`` in place of the
leaf net; the router went from 87 violations to 10, 9, 4, 4 and 0, with no
antenna violation, in 137 s (3.7 GB).

Read as in section The far flop's branch, at the slow corner:

============================================ ============ ============ ============
Pin at the slow corner                       Run 25       Run 30       Change
============================================ ============ ============ ============
``clknet_2_2_0_clk_regs`` at the leaf inputs 3.702 ns,    3.715 ns,    +0.013 ns
                                             slew 0.036   slew 0.050
leaf ``clkbuf_3_4__f_clk_regs``, its four    3.877 to     3.899 to     +0.022 ns
flops                                        3.878 ns     3.900 ns
its four flops, slew                         0.083 ns     0.083 ns     0
leaf ``clkbuf_3_5__f_clk_regs``, its three   3.869 to     3.890 ns     +0.021 ns
flops                                        3.870 ns
flag flop, arrival and slew                               3.862 ns,
                                                          0.065 ns
============================================ ============ ============ ============

The flag flop now takes its clock 0.038 ns before its old siblings, where
run 26 clocked it 0.16 ns after them, and the seven sinks of the two leaves
move by 0.02 ns with their slew unchanged, where run 28 moved them by
0.069 ns.

Sign-off of run 30. The lock check reads N/A in the copy, which has no lock folder beside it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  frozen       5 of 5 items passed, 366 s
   PASS  equiv        6 of 6 items passed, 459 s
   PASS  electrical   37 of 37 items passed, 878 s
   PASS  slack        78 of 78 items passed, 884 s
   PASS  lvs          10 of 10 items passed, 1336 s
   PASS  clocks       32 of 32 items passed, 2226 s
   PASS  routing      6 of 6 items passed, 2415 s
   PASS  gatesim      24 of 24 items passed, 3421 s
   PASS  drc          3 of 3 items passed, 3725 s
   PASS  mutants      2 of 2 items passed, 3897 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=7.8476e+05 wire_length_um=2.957e+06 power_mw=28.817
            setup_slack_ns=0.024642 hold_slack_ns=0.024549 timed_endpoints=56297 ...
   SIGNOFF PASS toyon_pcr: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check of the trial passed:

.. code-block:: text

   eco-nets        PASS  touched 45 nets; untouched and changed 0 (nets and special nets)
   spare-check     PASS  14 spares used; revision ties 4 pairs, metal revision 1;
                         farthest row point 149.2 um from a cluster
   router-check    PASS  0 markers
   scan-sim        PASS  4,939 scan flops (1 taken spare: spare_bist_sdfrbpq_1_24);
                         88 spare flops off the chains; scan shift passes
   eco-scan-bad    PASS  trace fails on the copy with spare_bist_sdfrbpq_1_24 bypassed
   reset-sim-gate  PASS  both, core and bus resets, at both bus clock phases
   bist-sim        PASS  good memories in four orders; faults in buffers 0, 1, 2
   sram-observe    PASS  structure and simulation, SRAM pins and enables
   clock-report    PASS  SRAM lead 0.915 to 0.981 ns (slow), 0.364 to 0.398 ns (fast);
                         worst crossing -0.202 ns (slow, u_seq.event_level_q[0] to
                         u_regs/tile_q), +0.106 ns (fast)
   check-topmetal2 PASS
   antenna-strict  PASS  0 gates flagged, 0 above 220 or without a ratio
   power-checks    PASS  gating 97.5%; no SRAM enable without access; 24.97, 13.15
                         (52.7%) and 0.89 mW (3.6%) of cells; BIST 55.3% of full load
   ECO OWN CHECKS PASS

Run 30 is the ECO trial of release 1.2 that meets every check, and design
review P5 is fixed by it. The branch net is 403 um long, on the clock
layers, and the trial's worst setup and hold (+0.0246 and +0.0245 ns) are
within 5 ps of run 25's.

Not checked
===========

- No hand-off views and no IR map were made for the ECO result; sign-off's
  ``ir`` check passed on it.
- Test patterns were not generated again, so the stuck-at coverage of the
  new gates is not counted.
- The jumper rounds of the stage were not exercised: the trial left no
  antenna violation after its first detailed route.
- The lock check reads N/A in the copy, which has no lock folder beside it.
- The stage's choice of the branch buffer rests on distances, not on
  timing: a branch whose buffer lies far from the flop is judged only by
  the trial's sign-off and clock report afterwards.
