===================================
Runs 15 and 16: release 1.1
===================================

Release 1.1 adds spare cells and a metal revision to the base layers
(specification, ECO resources). Run 15 placed the netlist of release 1.0
without spares to find the control units, and run 16 is the layout of
release 1.1, built from a clean clone of commit ``96ebd12`` with the lock
folder beside it and judged at commit ``c8a8006``.

Unit centres
============

Run 15 took a clean clone of release 1.0's last commit (``801a394``) to
global placement on eight threads. The centres of the units' cells set
the control and word clusters:

.. code-block:: text

   u_seq        59 cells   1488.1   388.6      u_fft     12225 cells  1084.5  870.4
   u_regs     1088 cells   1948.6   297.9      u_xpower   7303 cells   735.1  617.3
   u_result    673 cells   1757.6   360.4      u_refine   6344 cells  1579.9  703.1
   u_peak     2622 cells   1399.9   340.6      u_window   5459 cells   761.4  292.1
   u_bist      492 cells   1670.4   390.0      pixel port   69 cells   651.6  259.6

Stopped starts
==============

Two earlier starts of the build were stopped in the tree stage, because
the spare stage was wrong, and were not recorded as runs.

- Commit ``b348d52``: the review of the plan (design review record, E1)
  found the clock pins of the 86 spare flops and 68 clock gates open. The
  stage tied only pins of signal type SIGNAL, and OpenROAD types ``CLK`` as
  CLOCK. The same review asked for word clusters (E4) and for room for one
  more load on every net (E2), which came with the fix (``5556e0c``).
- Commit ``5556e0c``: the new ``spare-check`` found rows in the south pin
  gaps up to 179.2 um from a cluster, while the stage reported 149.8 um,
  because it sampled every fifth row and stopped short of each row's end
  (D5). Sampling every row to its end added six fill clusters
  (``96ebd12``).

Build
=====

``make gds`` on eight threads took 3 hours 8 minutes from synthesis to
GDS, with the CI run, the ECO stage's development and the own checks of
the spare cells on the machine for most of it. The spare stage placed 74
clusters:

.. code-block:: text

   SPARES coverage: farthest row point 149.1 um from a cluster, at (750.2, 379.9) um
   SPARES 74 clusters, 1328 spare cells, 1591 protected instances

Tie fanout repair, which runs in the placement stage, left every spare
and revision tie where it was, since they carry ``dont_touch``, and every
spare input stayed on its tie net. The table gives each stage's time.

============================ ==========
Stage                        Minutes
============================ ==========
Synthesis to placement       6
Tree                         17
Global route                 13
Detailed route               82
ECO                          16
Trim                         37
Tune                         16
Final stage and GDS          3
============================ ==========

Detailed routing took 82 minutes, against 48 in run 14. It ran beside the
CI run and other work, and the spares add 1,751 fixed instances that the
router must reach around, so the share of each cause was not measured.
The flow's own timing after each stage is below (slow corner, extracted
from the ECO stage on).

.. code-block:: text

   tree            setup wns  0.218   hold wns  0.106 (slow)   0.035 (fast)
   global route    setup wns -0.002   hold wns -0.076 (slow)  -0.001 (fast)
   ECO stage       setup wns  0.285   hold wns -0.099 (slow)  -0.124 (fast)
   tune stage      setup wns  0.276   hold wns  0.139 (slow)   0.030 (fast)
   TUNE: 43 drivers sized, 0 buffers inserted, 180 nets routed again

Sign-off
========

``make views`` passed (``VIEWS PASS``), and the new LEF and Liberty views
were copied into the clone's ``views/``. A whole sign-off run with
``--record`` then judged the layout and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  electrical   37 of 37 items passed
   PASS  drc          3 of 3 items passed, 3133 s
   PASS  faults       2 of 2 items passed
   figures: ... cell_area_um2=8.1225e+05 wire_length_um=2.8646e+06 power_mw=46.776
            setup_slack_ns=0.26478 hold_slack_ns=0.02607 ...
   SIGNOFF PASS toyon_pcr: 31 passed; not applicable: frozen, levels, record

The own checks ran on the same layout beside it. ``sram-observe`` stopped
at first, because the scan trace now returns the spare flops apart and
the observation script unpacked the old four values; with that fixed
(``e5cf7bf``) it passed. The views and the record were committed
(``c8a8006``), the clone was moved to that commit, which changes no input
of the flow, and ``make signoff SIGNOFF_FLAGS=--release`` ran the sign-off
command with the release bars beside every own check.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1168 s
   PASS  faults       4 of 4 items passed, 611 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS toyon_pcr: 32 passed; not applicable: frozen, levels

The lock check passed with the lock folder beside the clone, and the four
project faults (R1, R3, R7 and C4) were each caught. The own checks ran
beside the sign-off command for the first time and all passed:

==================== =======================================================
Check                Result
==================== =======================================================
``views``            VIEWS PASS
``scan-sim``         nine chains (582 x 7, 580, 206) traced and shifted, 89
                     spare flops off the chains
``reset-sim``        pass, RTL and final netlist
``bist-sim``         BIST SIM PASS, 7,703 to 7,707 cycles from the request
``sram-observe``     a tap on 55 of the 56 pin nets of every macro, nine
                     planted faults seen
``clock-report``     leads 0.924 to 0.987 ns (slow), 0.422 to 0.458 ns
                     (fast), worst crossing -0.185 / -0.144 ns
``check-topmetal2``  no TopMetal2 in the block
``antenna-strict``   no gate flagged, none above 220
``power-checks``     gating 94.7%, 0 idle SRAM enables, idle 8.6%, half
                     load 55.0%, BIST 64.5% of full load
``spare-check``      SPARE CHECK PASS, 1,328 spares in 74 clusters,
                     farthest row point 149.2 um
``ir-map``           7.32 mV (VDD) and 7.16 mV (VSS)
==================== =======================================================

The release run's DRC left out the kit's extra rules, as sign-off does at a
release of over 10,000 cells; the ``--record`` run had run them and passed.
The word-cluster rule of ``spare-check`` came after the release commit
(``878d0ef``) and passed on run 16's final database.

The table compares run 14, the layout of release 1.0, with run 16 (slow
corner unless stated).

================================ ====================== ======================
Figure                           Run 14                 Run 16
================================ ====================== ======================
Spare cells                      none                   1,328 in 74 clusters
Standard-cell area               780,143 um2            812,251 um2
Wire length                      2.814 m                2.865 m
Setup, worst mode                +0.265 ns              +0.265 ns
Hold, worst mode and corner      +0.032 ns              +0.026 ns
Worst SRAM input slew            0.506 ns               0.562 ns
Worst ``A_DOUT`` load            59.89 fF               52.79 fF
SRAM lead                        0.910-0.953 ns         0.924-0.987 ns
Worst crossing, slow / fast      -0.173 / -0.135        -0.185 / -0.144
Static IR drop, VDD / VSS        0.63% / 0.60%          0.61% / 0.60%
Power, full load, typical        47.02 mW               46.78 mW
Clock gating share               96.4% of 4,860         94.7% of 4,949
Strict antenna reading           two gates at 200.9     no gate flagged
Mutants, all / control           26 of 30, 16 of 20     28 of 30, 16 of 20
================================ ====================== ======================

The hold slack fell by 6 ps to +0.026 ns, on a scan data input of the
cross-power unit at the fast corner, which the flow's hold repair had
left at its margin. The spare flops count as flops without a gate, so the
gating share falls by 1.7 points with no change to the function's gating.

The mutant draw of run 16's sign-off caught 28 of 30 mutants over all
modules, with one proved equivalent and one set aside, and 16 of 20 in
control logic, with one proved equivalent (bars 26 and 14). The survivors
are a bit of the bank address mask in ``pcr_banks`` (the address generator
never issues the pattern that shows it), the FFT and bank gate-hold terms
(the sequencer's enables already cover their cycles), the BIST command
edge detector (it delays BIST by one cycle, which the specification does
not fix), ``take_short`` in ``pcr_window``, and the idle match of the
sequencer's written-pair flag inverted (``pcr_seq.sv``, line 157). The
written-pair mutant differs only for a pair that ends while the sequencer
is busy, which ``px_ready`` never allows, so it is equivalent at the
ports; a simulation of the twelve bench runs and of 24 million cycles of
random traffic gave identical port values on every edge
(``runs/11_release.rst``). The bench's ``bist_busy`` run checks one fault
kind in one address order.
