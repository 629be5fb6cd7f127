=========================================================
Run 18: metal-only ECO trial with the untouched nets held
=========================================================

Run 18 repeats the ECO trial of run 17 (``13_eco_trial.rst``) with the
stage changed so that it routes the touched nets and no other. The change,
the gate list, the base database (run 16's final database, the layout of
release 1.1) and the mapping are those of run 17.

Run 18 is ``make eco-trial THREADS=8 ECO_BASE=...`` in a clean clone of
commit ``b32ae28``, with ``ECO_BASE`` at the final database of run 16's
clean build. The ECO stage pins its own four threads as before; the
thread count of the sign-off run and the own checks was eight.

Why the stage changed
=====================

In run 17 the stage destroyed the wires of the 42 touched nets only, but
the detailed router also changed the wiring of 45 nets that it had not
touched (``make eco-nets``). 43 of them the router changes on run 16's
database with no edit at all (``make eco-null``): its checker reads 148
Metal spacing markers in run 16's routing, 129 of them between clock
tree nets and the Metal1 rails and 19 by the bus clock's balance buffers,
and clears them by drawing those nets again. Sign-off's DRC deck passes
the same layout. The other two were displaced by the trial's own wiring.

Hold
====

The stage now holds every routed net that it did not touch as fixed
wiring while it routes (``flow/hold_wires.tcl``):

- each such net's wire is detached from the net and kept as it is, and
  its route guides are set aside, since the router reads a special net's
  guides as a regular net's and stops (``DRT-0218``);
- the wire's shapes stand in as special wiring of the same net: the
  segments and vias from the path iterator, with their widths and
  extensions, and the router's patches (``RECT``), which the iterator
  leaves out, from the wire's own operands;
- the net is marked special, so the router takes its shapes as fixed and
  neither repairs nor moves them;
- after detailed routing and the antenna rounds each held net loses its
  stand-in wiring and gets its own wire and guides back, and the final
  antenna check runs over every net.

On run 16's database the stage held 51,588 nets with 782,643 shapes. With
pin access worked out again the router stopped with a segmentation fault
in its write-back of access points (``updateDbAccessPoints``), on the pins
of held nets, so the stage routes with ``-no_pin_access`` and takes the
access points that the base's routing stored. This is the routing session
with the untouched nets as fixed special nets that run 17's record named;
it runs in the stage's own session on the database, so no splice of
wiring between sessions is needed.

Routing
=======

The stage routed the same 42 nets as run 17: 14 new nets, 11 tie nets of
the taken spares and 17 existing nets. The router's violations went from
94 after its first pass to 15, 13, 3, 2 and 0, and ``check_antennas``
found no violation, before and after the held nets were released. The
stage took 103 s (3.6 GB) on its four threads, against 1,435 s in run 17,
extraction 21 s:

.. code-block:: text

   HOLD: 51588 routed nets held as special wiring, 782643 shapes
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   HOLD: 51588 held nets released with their own wiring
   [INFO ANT-0002] Found 0 net violations.

``make eco-nets`` compares the NETS and SPECIALNETS sections of run 16's
final DEF with the ECO's:

.. code-block:: text

   touched    42 nets (build/eco/trial/flow/reports/eco_metal.rpt)
   NETS         base 51645, ECO 51659, added 14, removed 0, touched and changed 28, untouched and changed 0
   SPECIALNETS  base 2, ECO 2, added 0, removed 0, touched and changed 0, untouched and changed 0

   ECO NETS PASS

Sign-off's own figure ``nets_rerouted`` in ``report.json`` agrees: 42 in
run 18, where run 17's report gave 86. The spares taken and their
distances are those of run 17 (table in
``13_eco_trial.rst``, Mapping), since the mapping runs before the routing.

Sign-off
========

The sign-off of the ECO result in the copy ended in SIGNOFF PASS
(``build/eco_trial/build/signoff/eco``, eight threads). The lock check reads N/A in the copy, which has no lock folder beside it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  placement    3 of 3 items passed, 81 s
   PASS  antenna      1 of 1 items passed, 116 s
   PASS  bench        16 of 16 items passed, 160 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  crossings    8 of 8 items passed, 198 s
   PASS  macros       7 of 7 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  parasitics   3 of 3 items passed, 306 s
   PASS  electrical   37 of 37 items passed, 339 s
   PASS  coverage     3 of 3 items passed, 351 s
   PASS  frozen       5 of 5 items passed, 356 s
   PASS  slack        78 of 78 items passed, 356 s
   PASS  corners      18 of 18 items passed, 357 s
   PASS  routing      6 of 6 items passed, 548 s
   PASS  gatesim      24 of 24 items passed, 552 s
   PASS  power        4 of 4 items passed, 587 s
   PASS  rtl          6 of 6 items passed, 653 s
   PASS  clocks       32 of 32 items passed, 658 s
   PASS  exceptions   3 of 3 items passed, 659 s
   PASS  constrained  33 of 33 items passed, 659 s
   PASS  sdc          43 of 43 items passed, 659 s
   PASS  ir           2 of 2 items passed, 710 s
   PASS  lvs          10 of 10 items passed, 917 s
   PASS  mutants      2 of 2 items passed, 938 s
   PASS  drc          3 of 3 items passed, 2975 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS toyon_pcr: 30 passed; not applicable: lock, rebuilt, levels, faults

Frozen found 0 changes in base layers, ports, pins, pin order and
outline; equivalence proved 4,862 registers' next states against the
changed RTL; DRC ran 862 rules of the deck; LVS compared 152,593
instances and 53,374 nets; routing found 0 of 51,659 signal nets open and
0 router violations; antenna 0 nets. The record check held the result to
release 1.1's rows: power 46.792 against 46.776 mW, wire length
2.8675e+06 against 2.8646e+06 um, setup slack 0.26478 ns and hold slack
0.02607 ns as recorded.

Own checks
==========

``make eco-checks`` then ran every own check in the copy on the ECO's
database, netlist, parasitics and GDS, with the patched benches, and
passed:

.. code-block:: text

   eco-nets        PASS  0 untouched nets changed (Routing)
   spare-check     PASS  13 spares used; revision ties 4 pairs, metal revision 1;
                         farthest row point 149.2 um from a cluster
   scan-sim        PASS  4,861 scan flops (1 taken spare: spare_l09_sdfrbpq_1_12),
                         chains 582 x 6, 583, 580, 206; 88 spare flops off the
                         chains; shift 1,174 cycles, no SRAM clock edge
   eco-scan-bad    PASS  trace fails on the copy with spare_l09_sdfrbpq_1_12
                         bypassed
   reset-sim-gate  PASS  both, core and bus resets, at both bus clock phases
   bist-sim        PASS  good memories in four orders; faults in buffers 0, 1, 2
   sram-observe    PASS  structure and simulation
   clock-report    PASS  SRAM lead 0.924 to 0.987 ns (slow), 0.422 to 0.458 ns
                         (fast); worst crossing -0.204 ns (slow), -0.151 ns (fast)
   check-topmetal2 PASS
   antenna-strict  PASS  0 gates flagged, 0 above 220 or without a ratio
   power-checks    PASS  gating 94.7%; no SRAM enable without access; idle 8.7%,
                         half load 55.0%, BIST 64.5% of full load (47.147 mW,
                         typical corner)
   ECO OWN CHECKS PASS

The SRAM leads are run 16's (run 17 read 0.922 to 0.985 ns, after its
router had drawn clock tree nets again). The worst crossing is still the
read of the new flag into ``u_regs/s_axi_rdata[5]`` (-0.204 ns at slow,
within 0.3 ns). ``make eco-trial THREADS=8`` took 1 hour 43 minutes in
all: under two minutes in the ECO stage, about 50 in the sign-off and
about 50 in the own checks.

Timing
======

Worst slack by mode from run 16's release sign-off and from run 18's
sign-off (ns, setup at the slow corner, hold at both; run 17's in
``13_eco_trial.rst``):

============ ============ ============ =========== =========== =========== ===========
Mode         Setup before Setup after  Hold slow   Hold slow   Hold fast   Hold fast
                                       before      after       before      after
============ ============ ============ =========== =========== =========== ===========
func         +0.265       +0.265       +0.139      +0.139      +0.026      +0.026
scan_shift   +23.558      +23.542      +0.221      +0.221      +0.026      +0.026
scan_capture +0.265       +0.265       +0.221      +0.221      +0.026      +0.026
bist         +0.265       +0.265       +0.139      +0.139      +0.026      +0.026
============ ============ ============ =========== =========== =========== ===========

Only the shift setup moved, by 16 ps on the reset path from ``rst_n`` to
``u_regs/result_count[19]`` (68 ps in run 17). The slow-corner hold of
modes func and BIST, which moved by 2 ps in run 17 where the router had
drawn a BIST data net of a macro again, is now run 16's.

Not checked
===========

- No hand-off views and no IR drop map were made for the ECO result; an
  ECO gets views when it is released. Sign-off's ``ir`` check passed on it.
- Test patterns were not generated again, so the stuck-at coverage of the
  new gates is not counted.
- The jumper rounds of the stage were not exercised: the trial left no
  antenna violation after its first detailed route.
- The hold takes the stored access points (``-no_pin_access``). A spare
  pin whose stored access point the new wiring cannot reach would leave
  a touched net unrouted; the stage then stops on its check of touched
  nets without a wire. The trial did not meet that case.
- Whether sign-off's DRC deck or the router's checker is right on the 148
  Metal spacing markers that the router reads in run 16's routing was not
  settled; the held nets keep the base's wiring, which the deck passes.
