===================================================================
Runs 11 and 12: the tune stage on the trim stage's own extraction
===================================================================

Run 10 (the layout of ``45a71b2`` with trim and final of ``25a4d69``)
failed one sign-off check, ``electrical``, and the own clock report missed
three items. This record gives the diagnosis of each class, the fix (a
tune stage after the trim stage, commit ``a66cea8``), and the runs that
decided it.

What run 10 showed
==================

Slew at the SRAM inputs
-----------------------

Sign-off's items at the slow corner (every mode reads the same):

.. code-block:: text

   slew/func/slow_1p08V_125C  fail  47 pins over; worst u_banks/g_buf[2].g_bank[2].u_bank/u_macro/A_DIN[2]
                                    0.8785 ns (at most 0.5952), .../A_DIN[23] 0.8534 ns (at most 0.5952)
   slew/func/typ_1p20V_25C    fail  3 pins over; worst .../A_DIN[2] 0.5153 ns (at most 0.476)
   capacitance/func/slow_1p08V_125C  pass  0 pins over; worst u_banks/g_buf[0].g_bank[0].u_bank/u_macro/A_DOUT[5] 58.94 fF (at most 64)

Of the 47 pins, 38 are SRAM inputs, 36 of them on the east and west pairs
(``g_buf[2]``), among them one ``A_BIST_EN`` at 1.071 ns against its 1 ns.
The other nine lie on one test-enable net and its driver (four clock-gate
``SCE`` pins, three fanout buffers, a diode and the driving buffer's
output, 2.51 to 2.53 ns against the library's 2.5074 ns).
Each failing net was read on the final database with sign-off's slow
parasitics (a script outside the flow that lists the net's driver, loads
and distances):

.. code-block:: text

   PIN u_banks/g_buf[2].g_bank[2].u_bank/u_macro/A_DIN[2] slew 0.879
       ld  u_banks/g_buf\[2\].g_bank\[2\].u_bank/u_parity/tap16734(sg13g2_buf_1) 24um
       ld  sram_diode_560(sg13g2_antennanp) 31um
       DRV load_slew16159(sg13g2_buf_1) 371um
   PIN u_banks/g_buf[2].g_bank[2].u_bank/u_macro/A_DIN[23] slew 0.853
       ld  u_banks/g_buf\[2\].g_bank\[2\].u_bank/u_parity/tap16721(sg13g2_buf_1) 16um
       DRV u_banks/g_buf\[2\].g_bank\[2\].u_bank/place12863(sg13g2_buf_2) 373um
   PIN u_banks/g_buf[0].g_bank[2].u_bank/u_capture_gate.u_cell/SCE slew 2.529 net net16149
       ld  fanout3716(sg13g2_buf_1) 1093um ... four slgcp SCE pins up to 1097 um apart

Every failing SRAM net has the same shape: the pin, its tap buffer and its
diode beside each other, and a ``buf_1`` or ``buf_2`` driver 200 to 450 um
away. The taps and their buffers are not the cause: they sit within 35 um of
the pin, at the far end of the long wire. The drivers are of two kinds: placement's
buffers whose nets the trim stage routed again (2,663 nets), and buffers
that the trim stage's own ``repair_design`` inserted (``load_slew16159``,
``wire16155`` and the driver of ``net16149`` are numbered 16139 to 16164,
the range of that repair). The trim stage reads the ECO stage's extraction
and then edits the netlist; a net that it creates or changes has no
extracted wire in that session, so its repair judged the new nets as if
they had none, and it judged the SRAM pins only before the edits. Nothing
after the trim stage looked at the routed result again.

SRAM clock lead
---------------

.. code-block:: text

   u_banks/g_buf\[1\].g_bank\[3\].u_bank/u_macro A_CLK          2.391     0.877
   FAIL u_banks/g_buf\[1\].g_bank\[3\].u_bank/u_macro/A_CLK leads by 0.877 ns, outside 0.9 to 1.0 ns
   u_banks/g_buf\[2\].g_bank\[2\].u_bank/u_macro A_CLK          2.382     0.887
   Lead range 0.877 to 0.945 ns

The trim stage had set every lead within 0.91 to 0.99 ns on the ECO
stage's extraction; its own rerouting of the branch nets moved two below
0.9 ns.

Clock trees at the crossings
----------------------------

.. code-block:: text

   direction               pairs launch mean ns capture mean ns     min ns     max ns
   s_axi_aclk to clk           8          3.234          3.530      0.130      0.369
   clk to s_axi_aclk         268          3.377          3.228     -0.430     -0.092
   Worst crossing -0.430 ns, u_sync_core.q$_DFF_P_/CLK to u_regs/s_axi_rdata[30]$_DFF_PN0_/CLK

Listing every pair over 0.25 ns showed 187 pairs, 173 of them from the core
reset synchronizer's output register and the rest from the sequencer's
status registers (``st_busy``, ``bist_done``, ``bist_fail``,
``bist_block``, ``event_level_q``) or into them (``bist_cmd``). The clk
registers at the crossings arrive at 3.5 to 3.66 ns, on the late side of
the clk tree (3.009 to 3.616 ns, mean 3.268 ns), while the tree stage set
the bus tree's root delay to the mean of all clk registers (bus mean
3.237 ns). Every pair's bus arrival less its clk arrival lay between
-0.430 and -0.092 ns, so a bus tree about 0.26 ns later puts every pair
within 0.17 ns.

The fix: a tune stage
=====================

``flow/tune.tcl`` runs after the trim stage, on the trim stage's own
extraction (``5_4_trim.*.spef``, a session of its own as for the other
routed stages), and before the final stage:

1. SRAM leads: the trim stage's branch sizing, now a procedure in
   ``flow/clock_tune.tcl``, runs again on the routed branches.
2. Bus clock at the crossings: the register pairs that a timed path joins
   between the two clocks are found as the clock report finds them. While
   their midpoint lies over half a step from zero, a ``buf_4`` like the
   delay chain's own goes in at the chain's head; then the chain's cells
   take, one swap at a time, the size that brings the worst pair nearest to
   zero.
3. Slew: every signal net is judged on its extracted wire before any cell
   changes (SRAM inputs within 15% of 0.5952 ns or of 1 ns, cell inputs
   within 10% of 2.5074 ns; ``A_DOUT`` loads within 10% of 64 fF). The
   driver of each such net takes the smallest larger size of its own
   function that brings every load within its margin while its own inputs
   stay within theirs. A size swap keeps the net, so each candidate is
   timed on the extracted wire. A net that no size mends takes a buffer
   beside its slowest load (an SRAM pin's buffer takes the pin's taps).
4. The parity taps are checked on every pin net; setup and hold repair;
   the changed nets are routed again, with fill and antenna rounds.

Run 11: the tune stage on run 10's trim database
================================================

The first version of the stage (only size swaps on the bus delay chain)
ran on run 10's trim database and its extraction:

.. code-block:: text

   TUNE TIMING slow before: setup wns 0.282 tns 0.000, hold wns 0.075 tns 0.000
   TUNE TIMING fast before: setup wns 2.697 tns 0.000, hold wns 0.020 tns 0.000
   SRAM TRIM u_banks/g_buf\[1\].g_bank\[3\].u_bank/u_macro: lead 0.877 ns, now 0.922 ns
   SRAM TRIM u_banks/g_buf\[2\].g_bank\[2\].u_bank/u_macro: lead 0.887 ns, now 0.930 ns
     range                                             0.910 to 0.945 ns
   CROSSINGS: 276 register pairs, bus less clk -0.430 to -0.092 ns, 17 chain cells
   BUS TRIM bus_balance_1615558 to sg13g2_buf_2: worst pair 0.291 ns
   SLOW PIN u_banks/g_buf\[2\].g_bank\[2\].u_bank/u_macro/A_DIN[2]: slew 0.872 ns
   TUNE: 65 nets over their judged slew, 1 A_DOUT pins over their judged load
   SIZED load_slew16159: sg13g2_buf_1 to sg13g2_buf_2, worst load at 0.89 of its limit
   SIZED u_banks/g_buf\[2\].g_bank\[2\].u_bank/place12863: sg13g2_buf_2 to sg13g2_buf_4, worst load at 0.94 of its limit
   TUNE: 65 drivers sized, 1 buffers inserted
   TUNE TIMING slow after: setup wns 0.282 tns 0.000, hold wns 0.075 tns 0.000
   TUNE TIMING fast after: setup wns 2.704 tns 0.000, hold wns 0.032 tns 0.000
   TUNE: 69 swaps, 321 nets routed again

The flow's extraction read the worst pin at 0.872 ns against sign-off's
0.879 ns. Smaller cells in the middle of the bus chain made it faster, not
slower, since they drive only the next cell; only the last cell, which
drives the bus tree's root, moved the tree (0.139 ns), so the worst pair
stopped at 0.291 ns. The stage now first adds whole chain steps; on the
same database, two ``buf_4`` steps gave:

.. code-block:: text

   BUS STEP 1: worst pair 0.318 ns, was 0.430 ns
   BUS STEP 2: worst pair 0.197 ns, was 0.318 ns
   CROSSINGS after: bus less clk -0.197 to 0.141 ns

The final stage, the GDS and a whole sign-off run followed on the database
of that first version (run 11, signoff 1.6d). Every check passed but two:
``electrical`` failed only on its pending row, which had nothing left to
hold, and ``rebuilt`` had no views to compare, since ``make views`` was not
run for this trial. The own clock report passed at both corners.

.. code-block:: text

   pass slew/func/slow_1p08V_125C 0 pins over; worst u_banks/g_buf[2].g_bank[2].u_bank/u_macro/A_DIN[3] 0.5057 ns (at most 0.5952)
   pass capacitance/func/slow_1p08V_125C 0 pins over; worst u_banks/g_buf[1].g_bank[3].u_bank/u_macro/A_DOUT[15] 61.49 fF (at most 64)
   pass slew/func/typ_1p20V_25C 0 pins over; worst u_banks/g_buf[2].g_bank[0].u_bank/u_macro/A_BIST_ADDR[6] 0.2989 ns (at most 0.476)
   fail pending/* nothing fails under the pending row toyon_pcr:electrical: remove the row
   Lead range 0.911 to 0.946 ns
   Worst crossing -0.287 ns, u_sync_core.q$_DFF_P_/CLK to u_regs/s_axi_rdata[30]$_DFF_PN0_/CLK
   CLOCK REPORT slow PASS
   Worst crossing -0.194 ns, u_sync_core.q$_DFF_P_/CLK to u_regs/s_axi_rdata[30]$_DFF_PN0_/CLK
   CLOCK REPORT fast PASS

The table compares run 10 with run 11 (slow corner unless stated).

================================ ================= =================
Figure                           Run 10            Run 11
================================ ================= =================
Pins over their slew limit       47                0
Worst SRAM input slew            0.879 ns          0.506 ns
Worst ``A_DOUT`` load            58.94 fF          61.49 fF
SRAM lead                        0.877-0.945 ns    0.911-0.946 ns
Worst crossing, slow / fast      -0.430 / -0.243   -0.287 / -0.194
Setup, worst mode                +0.265 ns         +0.265 ns
Hold, worst mode and corner      +0.026 ns         +0.032 ns
Static IR drop, VDD              0.63%             0.63%
Power, full load, typical        47.0 mW           47.0 mW
DRC, LVS                         clean             clean
================================ ================= =================

The worst ``A_DOUT`` load at sign-off (61.49 fF on ``A_DOUT[15]`` of
``g_buf[1].g_bank[3]``) is on a pin that the tune stage read under its
judged 57.6 fF; why the pin's load rose was not looked into. It stays under
64 fF.

Run 12: a clean build and the release run
=========================================

Commit ``a66cea8`` (the stage with chain steps) was built from a clean
clone with ``make gds``. Every stage up to the trim stage repeated run 10
exactly (the trim stage reported the same 152 and 40 pin buffers, 361
moved taps, 652 tap buffers and 2,663 rerouted nets), and the tune stage
did what it did in run 11, with two chain steps:

.. code-block:: text

   CROSSINGS: 276 register pairs, bus less clk -0.430 to -0.092 ns, 17 chain cells
   BUS STEP 1: worst pair 0.318 ns, was 0.430 ns
   BUS STEP 2: worst pair 0.197 ns, was 0.318 ns
   TUNE: 65 drivers sized, 1 buffers inserted
   TUNE TIMING fast after: setup wns 2.704 tns 0.000, hold wns 0.032 tns 0.000
   TUNE: 68 swaps, 363 nets routed again

Synthesis to GDS took 2.8 hours on eight threads beside other runs (detailed
route 43 minutes, ECO 23, trim 41, tune 28). ``make views`` passed, its LEF
and Liberty views were committed (``6030df3``, with ``signoff/pending``
emptied), and the clone was moved to that commit, which changes no input of
the flow, so ``make signoff`` rebuilt nothing. Its sign-off run stopped at
once: ``--record`` and ``--release`` can't be given together (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run
of your own``). The own checks that ``make signoff`` runs after it all
passed, and the sign-off run was then started alone with ``--release``.

That run failed three checks on one net:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
         fail opens: 1 of 50230 signal nets open: net16802 (bus_balance_015542/A on Metal1 at 1605.165 28.560 um
              does not reach bus_balance_tune16817/X)
   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 50201 loaded nets have no or partial parasitics (unrouted or open?): net16802
   FAIL  lvs          9 of 10 items passed
         fail opens: 1 opens: net16802 is in 2 pieces, the smallest with bus_balance_015542/A (1604.16, 28.35)

The net is the output of the first chain step, so the bus clock tree was
cut in the layout. The tune stage inserted its chain steps before it
started incremental global routing, which routes only the nets that change
after it starts (why the other step's net was routed was not looked into).
The detailed router reported no violation, since a net without guides is no
violation to it. Run 11 had no chain step, so it did not show. The
incremental routing now starts ahead of the first edit, and the stage stops
if any net of two pins or more has no wire after detailed routing. Every
other check of the release run passed, among them ``electrical`` (no pin
over its limit), ``slack`` (78 of 78), ``drc``, ``rebuilt`` (the committed
views equal the new ones), ``mutants`` and ``gatesim``; its timing and
electrical figures hold only with the open net read as an ideal wire.

Run 13: the fixed tune stage
============================

The fixed tune stage ran again on run 12's trim database and its
extraction, followed by the final stage and a partial sign-off run
(``--only routing,parasitics,electrical,slack``). It made the same edits
as in run 12, its check found no net without a wire, and the four checks
passed:

.. code-block:: text

   BUS STEP 2: worst pair 0.197 ns, was 0.318 ns
   TUNE: 68 swaps, 363 nets routed again
   PASS  electrical   37 of 37 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        78 of 78 items passed
   PASS  routing      6 of 6 items passed
   Lead range 0.910 to 0.953 ns
   Worst crossing -0.173 ns, u_sync_core.q$_DFF_P_/CLK to u_regs/s_axi_rdata[30]$_DFF_PN0_/CLK

The same check, run alone on run 12's tune database, stops with ``TUNE: 1
nets without a wire: net16802``. ``make clock-report`` now prints the
failing lines of its reports; on run 12's final database with the R7 fault
planted by hand it printed ``FAIL u_banks/g_buf\[0\].g_bank\[0\].u_bank/
u_macro/A_CLK leads by 0.087 ns, outside 0.9 to 1.0 ns`` and exited with an
error, and on the clean database it passed. DRC, LVS, the other checks and
a whole release run of the fixed layout were not run.
