==========================================================
Runs 7 and 8: SRAM pin buffers, reset hold and sign-off
==========================================================

Run 6 (``06_route_and_signoff.rst``) missed two sign-off items: hold in scan
shift on ``rst_n`` to the first core synchronizer stage (-0.086 ns at the
fast corner) and the Liberty limits of some SRAM pins at the slow corner
(``A_DOUT`` loads up to 81 fF against 64 fF, ``A_WEN``/``A_REN`` slews up
to 0.766 ns against 0.5952 ns). Both were mended in the trim stage
(``flow/trim.tcl``), the last stage on the routed database, which reads the
ECO stage's extracted parasitics. The stages before it were not changed.

Run 7: side pairs and reset hold (commit ``bcfffb7``)
=====================================================

The trim stage put a ``sg13g2_buf_4`` at every ``A_DOUT`` pin (driving all
its loads) and ahead of the six enable pins of the four west and east
macros, 152 buffers, and a ``sg13g2_dlygate4sd1_1`` ahead of
``u_sync_core.meta``. The stage routed to 0 violations and 0 antenna
violations. The whole sign-off run on that layout (``--record``) read:

.. code-block:: text

   PASS  slack        78 of 79 items passed
           fail pending/*: nothing fails under the pending row toyon_pcr:slack: remove the row
   OPEN  electrical   29 of 37 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_banks/g_buf[1].g_bank[0].u_bank/u_macro/A_BIST_ADDR[2] 0.6123 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_banks/g_buf[1].g_bank[1].u_bank/u_macro/A_DOUT[0] 65.61 fF (at most 64)

Every mode met hold (worst +0.020 ns) and setup (+0.049 ns). Two pins of
the south pairs, which the side-pair rule did not cover, were still over
their limit by 3% and 2.5%.

Diagnosis
---------

The flow's own extraction of the same layout, read with the macro view's
limits, gives 0.608 ns on ``A_BIST_ADDR[2]`` and 65.0 fF on ``A_DOUT[0]``:
within 1% of sign-off's figures. The trim stage's ``repair_design`` (slew
and load margins of 20%) left both nets as they were, as it had left the
side pairs in run 6. A rule that needs no repair command was therefore
written: every macro signal pin is read on the extracted parasitics before
any buffer goes in, and each one above 85% of its limit (0.5952 ns on the
inputs with a limit, 64 fF on ``A_DOUT``) takes the same buffer at the pin.
A buffered net keeps its old extracted wire in the session, so the pins are
judged first and buffered afterwards; a first try that judged after the
side-pair buffers read their stale wires and would have buffered those
pins twice (stopped before routing).

Run 8: pins within 15% of their limit (commit ``f45570b``)
==========================================================

The rule took 24 more pins (five ``A_DOUT``, nineteen inputs, on nine
macros). The stage took 27 minutes on eight threads and routed to 0
violations; three antenna violations after its first route took one round
of five diodes and ended at 0.
The final stage read:

.. code-block:: text

   TIMING slow (extracted): setup wns 0.049 tns 0.000, hold wns 0.072 tns 0.000
   TIMING fast (extracted): setup wns 2.592 tns 0.000, hold wns 0.032 tns 0.000
   SRAM clock lead at slow  range  0.912 to 0.973 ns
   SRAM clock lead at fast  range  0.415 to 0.444 ns

The highest pins against their limit after the reroute are ``A_DOUT[9]`` of
``g_buf[1].g_bank[0]`` at 59.7 fF (93%) and ``A_DIN[25]`` of
``g_buf[2].g_bank[0]`` at 0.537 ns (90%), both below the limit.

The whole sign-off run on this layout (``--record``, 37 minutes on six
cores, most of it in DRC) passed every check:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS toyon_pcr: 30 passed; not applicable: frozen, levels, faults, record

============================ ====================== ======================
Figure                       Run 6                  Run 8
============================ ====================== ======================
Setup, func slow             +0.036 ns              +0.036 ns
Hold, func/capture/BIST fast +0.033 ns              +0.033 ns
Hold, scan shift fast        -0.086 ns              +0.017 ns
SRAM input slew, worst       0.766 ns (0.5952)      0.542 ns (0.5952)
A_DOUT load, worst           81 fF (64)             60.2 fF (64)
SRAM lead, slow corner       0.914 to 0.974 ns      0.912 to 0.973 ns
Static IR drop               0.587% (7.0 mV)        0.587% (7.05 mV)
Power, full load             45.1 mW                45.1 mW
Placed cells, cell area      47,823, 747,758 um2    47,997, 750,296 um2
Router violations, DRC       0, 0                   0, 0
============================ ====================== ======================

With the delay cell the shift hold path from ``rst_n`` keeps 0.017 ns; the
worst functional hold paths are unchanged. The own checks passed on the
same layout: scan shift through the nine chains, four-state reset on RTL
and netlist, the clock report (lead above, crossings 0.183 ns at slow and
-0.094 ns at fast), TopMetal2, the views' port check, clock gating 96.9%,
no SRAM enable without access, idle 8.8% and half load 55.1% of full-load
cell power. ``make ir-map`` drew ``doc/ir_map.png`` from the run's node
voltages (worst 7.05 mV on VDD, 6.98 mV on VSS).

Strict antenna reading
======================

The kit's antenna deck, changed as sign-off's closing notes for IHP
describe (no credit for a diffusion of 0.16 um2 or less), was run on the
GDS of runs 7 and 8 (``make antenna-strict``, 15 minutes on one thread):

.. code-block:: text

   run 7: 6 gates flagged (3 gate pairs inside macros g_buf[0].g_bank[3],
          g_buf[2].g_bank[1] and g_buf[2].g_bank[2]; ratios 224.1, 215.7, 206.7)
   run 8: 2 gates flagged (the pair inside g_buf[0].g_bank[3]; ratio 224.1)

The pin buffers of run 8 removed the two pairs on the side macros. The
remaining pair is the input gate of ``A_ADDR[0]`` of ``g_buf[0].g_bank[3]``,
found by tracing the net from the flagged gate through a clip of the GDS
around the macro with KLayout's netlist extractor
(``$PYTHON_EXE scripts/antenna_trace.py build/flow/final.gds 1704.6 1119.6``):

.. code-block:: text

   m1: area 0.88 um2, outside macro 0.70 um2, bbox (1532.98,1070.34;1704.63,1118.985)
   m2: area 9.78 um2, outside macro 0.77 um2, bbox (1533.015,1072.11;1707.18,1118.985)
   m3: area 35.64 um2, outside macro 35.64 um2, bbox (1531.055,1072.575;1707.025,1084.125)
   m4: area 2.33 um2, outside macro 2.33 um2, bbox (1531.1,1072.535;1531.3,1084.165)
   gate area 0.20085 um2
   diffusion area 0.7086 um2, bbox (1532.9,1070.34;1533.29,1072.95)

The Metal3 wire runs 176 um along the macro's pin row, and its driver
joins it only through a short Metal4 jog, so no diffusion protects the
gate until Metal4. OpenROAD's antenna check reads 175 on Metal3 and 190
cumulative on that net (``A_ADDR[0]``), without the 9 um2 of the macro's
inner Metal2, and passes it; sign-off's antenna check and the kit's own
deck pass the layout. A diode or a buffer at such pins in the trim stage
would take it; that is not built yet, and the finding is listed in the
README.

A build fault found on the way
==============================

A ``make signoff`` from a clean checkout stopped at the first extraction:
``can't read "::env(EXTRACT_STAGE)": no such variable``. The make rule set
the variable on the ``mkdir`` ahead of the OpenROAD session instead of on
the session; earlier extractions had been started by hand. The rule now
exports it for the whole recipe line (commit ``03af5ff``). The routed
database of that clean build was byte for byte the one of the working
build, so the stages repeat exactly at their fixed thread counts.

The clean build then went on at commit ``214f7d8`` through the ECO, trim
and final stages, whose databases and DEF also equal the working build's,
and ``make signoff`` ran the views, the whole sign-off run and the own
checks on it:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS toyon_pcr: 30 passed; not applicable: lock, frozen, levels, faults

``lock`` has nothing to compare in a checkout outside the project's working
folder; the working build's run passed it.
