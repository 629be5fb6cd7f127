=========================================================================
Runs 9 and 10: SRAM pin observation, pixel port register and the rebuild
=========================================================================

Run 9 rebuilt the layout from synthesis after three RTL and flow changes
that the signed-off layout of run 8 did not have: a parity register per
SRAM wrapper that scan reads (design review C4 and O1 to O4), the pixel
port registered at the boundary, and the flow's own timing of the
scan-shift reset hold, which replaced the trim stage's hand-placed delay
cell. The outline stayed at the frozen 2172.00 x 1228.50 um, since the
floorplan now takes it as fixed. Diodes went in beside the far SRAM inputs
before global routing, and the fast-corner parasitics of the flow's own
extraction were corrected to 0.89 of nominal (they were 0.80, because
``adjust_rc`` scales the extracted values, not the last adjusted ones).

The layout was built from a clean clone of commit ``45a71b2``. Three faults
found while it ran were fixed in the scripts before the stages that they
touch had started, so the trim and final stages ran from commit
``10232f7``; placement ran without that commit's net renaming, which the
final stage applies instead (below). Run 10 is the trim stage of commit
``25a4d69`` run again on run 9's ECO database, with the final stage and the
GDS after it.

Trials on the previous netlist
==============================

Before the new RTL was ready, the flow changes ran on the run 8 netlist to
global route. The floorplan reproduced the frozen outline (estimated
utilization 52.0%), 554 diodes were legalized within 37 um of their pins,
global routing had no overflow, and the reset paths that scan shift times
met hold in the flow's view:

.. code-block:: text

   DIODES: 554 at SRAM inputs over 75.0 um from their driver
   CONGESTION hot spots, tile corner in um and overflowed grid cells: 0 tiles
   u_sync_core.meta$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.47    1.54    0.07 (MET)
   u_sync_bus.meta$_DFF_P_/D (sg13g2_sdfrbpq_1)     1.40    1.53    0.12 (MET)

A placement of the observation RTL alone passed ``signoff --early``
(``constrained`` 33 of 33 in every mode), which shows that the macro clock
gate held closed in test mode leaves no endpoint unconstrained in the scan
modes. A placement with the pixel register gave the pixel inputs 1.44 ns of
slack at the slow corner with ideal clocks (``px_valid`` to ``wake``),
against about 0.06 ns before.

Faults found during the run
===========================

The check of the SRAM pin observation, run on the placed netlist of the
observation RTL, showed three faults of the layout scripts.

* ``buffer_ports`` gave each buffered output port a new net and left the
  port's name on the net inside the buffer. Where a scan chain ended on
  that net (chains 1 and 4), the netlist writer printed it as the port bit,
  so sign-off's logic checks on the placed database saw two loops, two nets
  with fighting drivers and two chain-end flops that differed from
  synthesis. The placement stage now renames such a net right after
  ``buffer_ports`` and the final stage keeps the same guard (it renamed
  ``scan_out[1]`` and ``scan_out[4]`` in this run).
* Repair splits the one ``A_BIST_DIN`` signal of each macro into five to
  eight buffered branches, which one tap cannot all see. Those 32 pins are
  left out of the tap rule, since BIST writes both backgrounds through every
  branch and compares every bit.
* The trim stage counted the parity flop's scan input as a tap, and moved
  only the taps on the first net up the buffer chain. It now counts tree
  cells only and moves every tap of the signal onto the pin's net.

The scan shift check still expected ``A_MEN`` low in shift, which the new
design no longer holds; it now requires that no macro sees a clock edge in
shift.

Layout
======

The stages below ran on eight threads (global route on six).

.. code-block:: text

   FLOORPLAN core 2131.68 x 1183.14 um, die 2172.00 x 1228.50 um, estimated utilization 52.8%
   SCAN chain 0: 582 flops ... chain 7: 580 flops, chain 8: 206 flops
   TIMING slow: setup wns 0.243 tns 0.000, hold wns 0.043 tns 0.000          (tree)
   DIODES: 653 at SRAM inputs over 75.0 um from their driver
   TIMING slow: setup wns -0.059 tns -0.099, hold wns 0.107 tns 0.000        (global route)
   [INFO DRT-0199]   Number of violations = 0.                              (detailed route)
   TIMING extracted fast: setup wns 2.680 tns 0.000, hold wns -0.140 tns -1.514
   [INFO RSZ-0032] Inserted 52 hold buffers.                                (ECO)
   SRAM PINS: 152 buffers at the side pairs
   SRAM PINS: 34 buffers at pins near their limit
   PARITY TAPS: 361 moved onto their pin nets                               (trim)
   TIMING slow (extracted): setup wns 0.283 tns 0.000, hold wns 0.096 tns 0.000
   TIMING fast (extracted): setup wns 2.685 tns 0.000, hold wns 0.013 tns 0.000

Detailed routing took 39 minutes, the ECO stage 18 and the trim stage 33.

Run 9 at sign-off
=================

The whole sign-off run on run 9 passed every check it reached (slack 78 of
78 in every mode and corner, power, IR, LVS, gatesim, mutants among them)
but one, and was stopped during DRC once the cause was known:

.. code-block:: text

   FAIL  electrical   21 of 37 items passed
     fail slew/func/slow_1p08V_125C: 46 pins over; worst
       u_banks/g_buf[2].g_bank[0].u_bank/u_macro/A_DIN[5] 1.356 ns (at most 0.5952)
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
       u_banks/g_buf[1].g_bank[0].u_bank/u_macro/A_DOUT[23] 68.96 fF (at most 64)

Every pin over its slew limit was a pin whose parity tap the trim stage had
moved onto the pin net, or had taken along with a pin buffer. The tap cell
stood where placement had put it, next to the wrapper register up the
buffer chain, so the pin net gained a wire of up to a few hundred microns
after the stage had judged the pins. ``A_DOUT[23]`` had been under the
stage's 85% margin in the ECO extraction and was routed again by the stage.

Fix (run 10): a tap more than 20 um from its pin is fed by a
``sg13g2_buf_1`` placed at the pin, inside the parity level, so that the pin
net stays short and the buffer's input is the tap (652 such buffers), and
``A_DOUT`` pins are buffered from 75% of their limit (40 pins near their
limit against 34). The strict antenna reading of run 9's GDS flagged two
gates, at 200.9, none of them at an SRAM pin (run 8: 224.1 at
``A_ADDR[0]`` of ``g_buf[0].g_bank[3]``).

Run 10
======

.. code-block:: text

   SRAM PINS: 152 buffers at the side pairs
   SRAM PINS: 40 buffers at pins near their limit
   PARITY TAPS: 361 moved onto their pin nets
   PARITY TAPS: 652 buffers beside their pins
   TRIM: 8 swaps, 0 clock nets split, 2663 nets routed again
   FINAL: 2 nets with a port's name renamed
   TIMING slow (extracted): setup wns 0.282 tns 0.000, hold wns 0.075 tns 0.000
   TIMING fast (extracted): setup wns 2.697 tns 0.000, hold wns 0.020 tns 0.000

The trim stage took 32 minutes and routed to 0 violations after one round
of antenna repair (19 diodes). The observation paths, from the wrapper
registers through the taps and the parity trees to the twelve parity
registers, keep 1.88 to 4.03 ns of setup slack at the slow corner and at
least 0.51 ns of hold at the fast corner in the flow's extraction.

The whole sign-off run on run 10 (``--record``, which wrote
``runs/signoff.csv``) passed 29 checks and failed one:

.. code-block:: text

   FAIL  electrical   29 of 37 items passed
     fail slew/func/slow_1p08V_125C: 47 pins over; worst
       u_banks/g_buf[2].g_bank[2].u_bank/u_macro/A_DIN[2] 0.8785 ns (at most 0.5952)
   PASS  slack        78 of 78 items passed
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=47.009 setup_slack_ns=0.2651 hold_slack_ns=0.025712 ...
   SIGNOFF FAIL toyon_pcr (not signed off): 29 passed; failed: electrical

The tap buffers took the worst pin from 1.356 to 0.879 ns and the
``A_DOUT`` load under its limit, but 47 pins, most of them on the side
pairs, are still over. Those nets were routed again by the trim stage when
their taps moved, after the stage had judged the pins on the ECO stage's
extraction, and they came out longer in the crowded pin rows. The own clock
report also failed: the trim stage's lead swaps were judged before the same
routing, and two macros ended at 0.877 and 0.887 ns, and the clock of the
core reset synchronizer's output flop arrives 0.430 ns off the bus tree at
one crossing.

The cause is that the taps join their pin nets only in the last stage. The
next step is to move them, with their buffers, before global routing, so
that routing, the ECO stage and the trim stage's pin judgement see the
final nets, and to judge the pins again after the trim stage's routing.
Not run on run 10: a clean-checkout ``make signoff``.

========================== =========== =========== ===========
Figure                     Run 8       Run 9       Run 10
========================== =========== =========== ===========
Setup, slow (ns)           +0.036      +0.28 flow  +0.265
Hold, fast (ns)            +0.017      +0.013 flow +0.026
SRAM pins over slew limit  0           46          47
Worst SRAM input slew (ns) 0.542       1.356       0.879
Worst A_DOUT load (fF)     60.2        68.96       under 64
Strict antenna, worst      224.1       200.9       200.9
Power, full load (mW)      45.1        passed      47.0
IR drop                    0.59%       passed      0.63%
========================== =========== =========== ===========
