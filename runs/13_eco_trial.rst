===================================
Run 17: metal-only ECO trial
===================================

Run 17 is a trial of the metal-only ECO on the final database of run 16,
the layout of release 1.1. The change is applied to a copy of the project
and never to the released RTL. ``make eco-trial`` copies the working tree,
applies ``tests/cases/eco_trial/change.patch``, synthesizes the copy, runs
the ECO stage (``flow/eco_metal.tcl``) on run 16's ``6_final.odb`` with the
gate list ``tests/cases/eco_trial/change.eco``, extracts and streams the
result, runs the sign-off of ``signoff/toyon_pcr_eco.toml`` in the copy and
then the project's own checks on the result (``make eco-checks``).

Run 17 is ``make eco-trial THREADS=4`` in a clean clone of commit
``b413bb4``, with ``ECO_BASE`` at the final database of run 16's clean
build. An earlier pass of the same stage and sign-off in a clean clone of
``148acb7``, whose stage inputs are the same, wrote the same DEF and netlist
and also ended in SIGNOFF PASS; it differed only in the sign-off's thread
count and in having no own checks after the sign-off.

Change
======

A BIST request that meets a pending or running BIST is dropped, as the
interface description states, but software cannot tell that its request
(and the BIST_ORDER it set) never ran. The trial adds a sticky flag to
STATUS, loaded at every request, pin edge or BIST_START write, with 1 if
BIST was then requested or running and 0 if the request was taken. Like
the other BIST bits it reads 0 while CORE_RESET is 1, and a core reset
clears it. The metal revision moves from 0 to 1, so ID reads 0x50435221.

The STATUS register of the trial is given below. Bits 4:0 are those of
release 1.1.

====== ============= ===================================================
Bit    Name          Meaning
====== ============= ===================================================
0      BUSY          a pair is received or processed, or a record pending
1      BIST_BUSY     BIST is requested or running
2      BIST_DONE     the last BIST has ended
3      BIST_FAIL     the last BIST found a fault
4      CORE_RESET    the core domain is in reset
5      BIST_IGNORED  the last BIST request came while BIST was requested
                     or running, and was dropped
====== ============= ===================================================

The patch adds the flag to ``pcr_seq`` (``bist_ignored_q``), its read to
``pcr_regs`` and sets ``METAL_REVISION`` to 1. The testbench's ``bist_idle``
run checks the flag after a BIST_START write and after a pin edge during
BIST, its clearing by a request that is taken and by a core reset, and
STATUS_MASK now covers bit 5 in every run. The BIST bench and the unit
bench of ``pcr_regs`` expect metal revision 1. The model is unchanged,
because it holds no registers.

Gate list
=========

The gate list has one statement a line (``revision N``, ``gate NAME CELL
PIN=SIGNAL ...`` and ``connect INSTANCE/PIN SIGNAL``). A signal is an
existing net (``net:NAME``, or ``pin:INSTANCE/PIN`` for the net on that
pin), ``low`` for an input left on its tie, a new net named by a word, or
``scan`` on a flop's SCD and SCE, which splices the flop into the chain
of its clock leaf. The trial's list has 13 gates and one flop:

.. code-block:: text

   request_n    = ~((pin_q & ~pin_seen_q) | (cmd & ~cmd_q))      inv, inv, nor2, a21oi
   bist_active  = bist_req_q | en_bist                           nor2, inv
   ignored      <= request_n ? ignored : bist_active             mux2, sdfrbpq
   data5        = data5_old | (ar_index == 3 & ar_mapped
                               & rst_core_n & ignored)           nand3, nor3, nand3, inv, nand2

The command is read behind its hold buffer, at the D pin of
``u_seq.bist_cmd_q``, and the read gate takes its core reset from a second
leaf of the reset tree (``u_result/res_valid``'s), because the leaf of
``u_seq.bist_cmd_q`` had room for one load only, which the flop takes.

Mapping
=======

The stage placed each gate at the mean of its fixed pins and of the gates
it shares a net with, took the nearest free spare of its cell, and then
mapped every gate twice more against the places of its neighbours. The
table gives the spares taken, with the distance from each gate's place
to its spare and from the spare to its farthest load (Manhattan).

============ =========== ======================== ========== =========
Gate         Cell        Spare                    To place   To loads
============ =========== ======================== ========== =========
pin_seen_n   inv_1       spare_l09_inv_1_0        68.9 um    9.0 um
cmd_n        inv_1       spare_l08_inv_1_0        142.8 um   194.0 um
cmd_edge     nor2_1      spare_l09_nor2_1_3       109.6 um   12.0 um
request_n    a21oi_1     spare_l09_a21oi_1_5      28.6 um    10.0 um
bist_idle    nor2_1      spare_bist_nor2_1_9      78.2 um    14.0 um
bist_active  inv_1       spare_bist_inv_1_2       131.8 um   249.0 um
ignored_next mux2_1      spare_l09_mux2_1_7       60.3 um    14.0 um
ignored      sdfrbpq_1   spare_l09_sdfrbpq_1_12   21.7 um    202.0 um
status_lo_n  nand3_1     spare_l09_nand3_1_2      50.1 um    3.0 um
status_read  nor3_1      spare_l09_nor3_1_4       89.3 um    191.0 um
flag_read_n  nand3_1     spare_l10_nand3_1_2      150.3 um   9.0 um
data5_n      inv_1       spare_l10_inv_1_0        61.9 um    6.0 um
data5        nand2_1     spare_l10_nand2_1_1      45.0 um    137.0 um
============ =========== ======================== ========== =========

The spares come from four clusters (``spare_l08``, ``spare_l09``,
``spare_l10`` and ``spare_bist``). The sequencer's BIST flops lie about
200 um south of the sequencer's control cluster, so the lattice cluster
``spare_l09`` beside them gave eight of the fourteen cells. The flop
joined the scan chain ahead of ``u_seq.bist_cmd_q``, and revision bit 0
moved to ``spare_metal_revision_0_tiehi``:

.. code-block:: text

   ECO: metal revision 0 to 1
   ECO: ignored joins the scan chain ahead of u_seq.bist_cmd_q$_DFF_PN0_
   ECO: metal revision bit 0 from u_regs/g_metal_revision\[0\].u_tie.g_low.u_cell to spare_metal_revision_0_tiehi

Routing
=======

The stage routed 42 nets again: 14 new nets, 11 tie nets of the taken
spares, and 17 existing nets (the clock leaf ``clknet_5_20_0_clk_regs``,
two reset leaves, a scan enable net, the nets read by the new gates, the
old read data net and the revision tie's net). The detailed router went
from 338 violations in its first pass to 155 and then 0, and
``check_antennas`` found no violation, so no jumper round ran. The stage
added, removed and moved no cell. It took 1,435 s (3.6 GB) on its four
pinned threads, with two other runs on the machine, extraction 25 s and
the GDS about a minute.

The stage destroys the wires of the touched nets only, but the detailed
router's repair passes also changed the wiring of 45 nets that the stage
did not touch (``make eco-nets``, from the final DEFs of run 16 and run
17; the special nets are unchanged):

- 14 clock tree nets at places spread over the core: eleven by a stub of
  0.8 to 2.6 um at one pin drawn again or without its taper, three over
  32 to 66 um;
- the bus clock net ``s_axi_aclk`` (99.3 um of wire before, 94.4 after) and
  21 more nets in a patch of about 25 x 115 um at the south edge (x 1605
  to 1630 um) by the pin of ``s_axi_awaddr[3]``, which is among them, as is
  ``delaynet_3_s_axi_aclk``; the bus clock's own pin lies 45 um west of it;
- nine more nets, ``delaynet_0_s_axi_aclk`` and three ``clk`` delay nets
  among them, by short stubs or a lost taper.

Sign-off judges the changed nets with the rest, and their timing is in the
figures below, but the requirement that only the touched nets are routed
again is not met.

``make eco-null`` runs the stage's routing steps and settings
(``flow/eco_null.tcl``) on run 16's final database with nothing changed.
The router's checker then reads 148 violations in run 16's routing before
its first repair pass, all of them Metal spacing, and clears them by
drawing 43 nets again (18 minutes on four threads, ``build/eco/null``):

- 129 markers on Metal1 between clock tree or clock delay nets and the
  VDD or VSS rails, at pins of clock buffers spread over the core;
- 19 markers on Metal1 and Metal2 by the bus clock's balance buffers
  (``bus_balance_*``) near the ``s_axi_awaddr[3]`` pin, between
  ``s_axi_awaddr[3]``, ``net19626``, ``net17221``, ``net17225`` and nets
  of those buffers.

Those 43 nets are 43 of the trial's 45; only ``u_regs/_0123_`` and
``u_regs/_0692_`` were displaced by the trial's own wiring. Sign-off's
DRC deck passes run 16's layout and the trial's, so the deck and the
router's checker differ on these spacings; which of them is right for the
kit was not settled. Holding the untouched nets needs either a base that
the router reads as clean, or a routing session in which every untouched
net is a fixed special net and a splice of the touched nets' wiring into
the ECO database. Neither is built, and marking the untouched wires FIXED
ahead of the router was not tried.

Run 18 (``14_eco_hold.rst``) repeats the trial with the second of these
built into the stage: every untouched net is held as fixed special
wiring while the touched nets are routed, and ``make eco-nets`` passes.

Sign-off
========

The sign-off of the ECO result in the copy ended as follows
(``build/eco_trial/build/signoff/eco``, four threads). The lock check reads N/A in the copy, which has no lock folder beside it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 137 s
   PASS  placement    3 of 3 items passed, 155 s
   PASS  crossings    8 of 8 items passed, 158 s
   PASS  bench        16 of 16 items passed, 292 s
   PASS  grid         7 of 7 items passed, 340 s
   PASS  frozen       5 of 5 items passed, 390 s
   PASS  macros       7 of 7 items passed, 567 s
   PASS  lvs          10 of 10 items passed, 947 s
   PASS  equiv        6 of 6 items passed, 2099 s
   PASS  routing      6 of 6 items passed, 2325 s
   PASS  power        4 of 4 items passed, 2835 s
   PASS  coverage     3 of 3 items passed, 2879 s
   PASS  parasitics   3 of 3 items passed, 2904 s
   PASS  electrical   37 of 37 items passed, 2905 s
   PASS  slack        78 of 78 items passed, 2909 s
   PASS  corners      18 of 18 items passed, 2909 s
   PASS  drc          3 of 3 items passed, 2983 s
   PASS  rtl          6 of 6 items passed, 3026 s
   PASS  gatesim      24 of 24 items passed, 3042 s
   PASS  ir           2 of 2 items passed, 3055 s
   PASS  clocks       32 of 32 items passed, 3168 s
   PASS  exceptions   3 of 3 items passed, 3168 s
   PASS  constrained  33 of 33 items passed, 3169 s
   PASS  sdc          43 of 43 items passed, 3169 s
   PASS  mutants      2 of 2 items passed, 3363 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS toyon_pcr: 30 passed; not applicable: lock, rebuilt, levels, faults

The ECO keeps the base's name in its configuration, so the record check
holds its figures to the release's rows of ``runs/signoff.csv``: cell area
8.1225e+05 um\ :sup:`2` as recorded, power 46.794 against 46.776 mW, wire
length 2.8674e+06 against 2.8646e+06 um, setup slack 0.26478 ns as
recorded and hold slack 0.026091 against 0.02607 ns, 20 of 20 items.
Equivalence proved 4,862 registers' next states, the taken flop's among
them, and frozen found 0 changes in each of its five items. The lock check has no lock
folder beside the copy and reads N/A there; in the repository,
``signoff run signoff/toyon_pcr_eco.toml --only lock`` passed (2 of 2
items), with the locked limits file included. The spare flop keeps its
spare name, and equiv and rtl paired it with the patched RTL's flag by its
function, so no ``frozen.except`` entry or renaming was needed:
``base_layers`` compares masters and places, not names. The ``rebuilt``
check has no view to compare, since an ECO gets new hand-off views only
when it is released, and the project faults plant their defects in the
release's RTL and database, so both stay with ``signoff/toyon_pcr.toml``.

Own checks
==========

``make eco-checks`` at ``b413bb4`` ran the project's own checks in the copy
on the ECO's database, netlist, parasitics and GDS, with the patched
benches. ``eco-nets`` was added to them afterwards (``081b5bc``) and ran
alone on the same result; it fails, as described under Routing:

.. code-block:: text

   eco-nets        FAIL  45 nets not touched by the stage have new wiring
                         (added at 081b5bc, run alone on run 17's result)
   spare-check     PASS  13 spares used; revision ties 4 pairs, metal revision 1;
                         farthest row point 149.2 um from a cluster
   scan-sim        PASS  4,861 scan flops (1 taken spare: spare_l09_sdfrbpq_1_12),
                         chains 582 x 6, 583, 580, 206; 88 spare flops off the
                         chains; shift 1,174 cycles, no SRAM clock edge
   eco-scan-bad    PASS  trace fails on the bypassed copy: scan flop
                         spare_l09_sdfrbpq_1_12 is on no chain
   reset-sim-gate  PASS  both, core and bus resets, at both bus clock phases
   bist-sim        PASS  good memories in four orders; faults in buffers 0, 1, 2
   sram-observe    PASS  structure and simulation
   clock-report    PASS  SRAM lead 0.922 to 0.985 ns (slow), 0.422 to 0.458 ns
                         (fast); worst crossing -0.206 ns (slow), -0.151 ns (fast)
   check-topmetal2 PASS
   antenna-strict  PASS  0 gates flagged, 0 above 220 or without a ratio
   power-checks    PASS  gating 94.7%; no SRAM enable without access at 717,696
                         macro clock edges; idle 8.7%, half load 55.0%, BIST
                         64.5% of full load (47.149 mW, typical corner)
   ECO OWN CHECKS PASS  (at b413bb4, before eco-nets was added)

The scan trace takes a spare flop whose output is read as taken and holds
it to the rules of every scan flop: chain 6 is one flop longer (583), the
total is 4,861, and 88 spare flops stay off the chains. ``eco-scan-bad``
bypasses the taken flop in a copy of the ECO netlist, and the trace then
fails with ``scan flop spare_l09_sdfrbpq_1_12 is on no chain``. The spare
check counts a revision tie as driving only when its net has a load,
because the ECO leaves the old tie ``g_metal_revision[0]`` on a net of its
own; ``spare-check-bad`` joins the spare partner of bit 1 to that bit's
net and the check names the bit as driven by two ties. The new flop lies
on the core clock leaf ``clknet_5_20_0_clk_regs``, and the read of its flag
into the bus register ``u_regs/s_axi_rdata[5]`` is now the worst crossing
of the clock report (-0.206 ns at slow against -0.185 ns on run 16, within
0.3 ns). The SRAM leads moved by at most 2 ps.

Timing
======

Worst slack by mode, from run 16's release sign-off and from run 17's
sign-off, is given below (ns, setup at the slow corner, hold at both).

============ ============ ============ =========== =========== =========== ===========
Mode         Setup before Setup after  Hold slow   Hold slow   Hold fast   Hold fast
                                       before      after       before      after
============ ============ ============ =========== =========== =========== ===========
func         +0.265       +0.265       +0.139      +0.137      +0.026      +0.026
scan_shift   +23.558      +23.490      +0.221      +0.221      +0.026      +0.026
scan_capture +0.265       +0.265       +0.221      +0.221      +0.026      +0.026
bist         +0.265       +0.265       +0.139      +0.137      +0.026      +0.026
============ ============ ============ =========== =========== =========== ===========

The slow-corner hold in modes func and BIST moved by 2 ps on one BIST data
pin of a macro, and the shift setup by 68 ps on a reset path; every other
worst path is unchanged. The new paths are far from the worst. In a timing
session of the flow's own (``flow/views_corner.tcl``, mode func, extracted
parasitics), read data bit 5 at the D pin of ``u_regs/s_axi_rdata[5]``
has +2.582 ns of setup at the slow corner (+3.457 ns on run 16), through
the flag and the core reset leaf; the new flop's D pin has +4.162 ns, its
scan input +6.185 ns and the scan hop from it to ``u_seq.bist_cmd_q``
+5.876 ns. At the fast corner their worst hold is +0.230 ns, at the new
flop's scan input.

Failures on the way
===================

- The first build of release 1.1 left the clock pins of spare flops and
  clock gates open, because the spare stage tied only pins of signal type
  SIGNAL. The stage found no free flop until it accepted open inputs; the
  spare stage now ties every input (``5556e0c``), and run 16 was built
  after that.
- The coverage and mutant runs of the first patch failed in the BIST
  bench, which checks the ID too (``ERROR cycle 35: ID metal revision 1,
  expected 0``). The patch now sets it there.
- The first two trials ran ``repair_antennas -jumper_only`` after the
  incremental global route and before detailed routing. It leaves the
  global route on each unrouted net as a wire, which the router then
  takes for a detailed route. The first trial started from 4,350
  violations and stopped with ``DRT-0206`` (``checkConnectivity break, net
  bist_cmd``, at the input of hold buffer ``hold18458``). The second read
  the command behind that buffer, converged from 4,493 violations, and
  left 40 touched nets without a wire, which the stage reported and
  stopped on (``ECO: 40 touched nets without a wire``). A short session on
  run 16's database showed the wire that ``repair_antennas`` leaves. The
  stage now routes without it and uses it only on nets that break the
  antenna rules after detailed routing, removing that wire before the
  router runs again.
- Jumpers alone, after detailed routing, changed nothing: on run 16's
  first detailed route (24 nets over the antenna ratio before diodes)
  ``repair_antennas -jumper_only`` and a detailed route left 24 of 24,
  because the router keeps a net's wires. With the wires removed, one
  round left 14. ``repair_antennas`` saw only one of the 24 nets on its
  global routes at any ratio margin from 10 to 95, so most of that gain
  came from routing again, not from jumpers.
- The stage's error message goes to standard error, not to the OpenROAD
  log, so ``make eco-unmappable`` reads the output of make.
- A trial copy taken before release 1.1's figures were recorded failed the
  record check (``cell_area_um2: 8.1225e+05, recorded as 7.8014e+05``),
  because its ``runs/signoff.csv`` still held release 1.0's cell area;
  every other check of that sign-off passed. Run 17 starts from a clone
  that holds release 1.1's record.
- The own checks first failed on the ECO result: the scan trace held the
  taken spare flop to the rules of a free one (off the chains, inputs on
  ties), and the spare check counted the old revision tie, still on a net
  of its own, as a second driver of bit 0. Both rules now judge a spare
  by whether its output is read (``b413bb4``), and each is seen to fail on
  a damaged copy.

Not checked
===========

- The stage's detailed route is not held to the touched nets (Routing);
  ``make eco-nets`` fails on the result. Run 18 holds them.
- No hand-off views and no IR drop map were made for the ECO result; an
  ECO gets views when it is released. Sign-off's ``ir`` check passed on it.
- Test patterns were not generated again; the scan shift check passes
  through the new flop, but the stuck-at coverage of the new gates is not
  counted.
- The interface description covers release 1.1 and has no BIST_IGNORED
  bit, since the trial change is not released.
- The jumper rounds of the stage were not exercised by the trial, which
  left no antenna violation after its first detailed route.
