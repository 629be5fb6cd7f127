=====================================================================
Run 38: release 1.3 at base revision 4
=====================================================================

Release 1.3 changes the base layers, so its ID register must read base
revision 4 (0x50435240) and not release 1.2's 3. ``BASE_REVISION`` in
``pcr_regs`` moves to 4, with the release constants file and the gate-level
BIST bench (``d127838``). With the constants at 4 and the RTL at 3, the
register unit bench fails at both bus phases and the top-level runs
``regs``, ``reset_bus`` and ``reset_both`` fail on their ID reads:

.. code-block:: text

   FAIL ID base revision at reset: 00000003, expected 00000004 at 165000
   ERROR regs cycle 31: ID at reset on phase 1: base revision 3, expected 4
   ERROR reset_bus cycle 20387: ID read in the first cycle after a bus reset answered 00, 50435230

With the RTL at 4 every run passes, and ``make ci`` passed on ``d127838``.
The netlist changes, so the layout is built again.

Flow
====

Run 38 is ``make gds THREADS=8`` in a clean clone of ``d127838``. It took
97 minutes to the GDS: tree 11, global route 6, detailed route 22, ECO 11,
trim 14, tune 19 and lead stage 6. Global routing ended with no overflow
and detailed routing with no violation.

.. code-block:: text

   TIMING slow: setup wns 0.282 tns 0.000, hold wns 0.079 tns 0.000     (tree)
   TIMING slow: setup wns -0.222 tns -0.222, hold wns 0.105 tns 0.000   (global route)
   TIMING extracted slow: setup wns -0.275 tns -0.880, hold wns 0.121 tns 0.000
   TUNE TIMING slow before: setup wns -0.154 tns -1.739, hold wns 0.050 tns 0.000
   TUNE TIMING slow after: setup wns 0.061 tns 0.000, hold wns 0.139 tns 0.000
   LEAD TIMING before slow: setup wns -0.199 tns -0.232, hold wns 0.123 tns 0.000
   LEAD TIMING after slow: setup wns 0.036 tns 0.000, hold wns 0.123 tns 0.000
   TIMING slow (extracted): setup wns 0.074 tns 0.000, hold wns 0.122 tns 0.000   (final)
   TIMING fast (extracted): setup wns 2.627 tns 0.000, hold wns 0.007 tns 0.000   (final)

The tune stage's estimate was again optimistic, here by 0.26 ns on the
bank parity paths of ``g_buf[2].g_bank[3]``. The lead stage's first round
buffered six drivers whose slew was over 0.35 ns (one, ``u_banks/_5835_``,
at 1.97 ns), sized three more cells and met setup on the next extraction,
and its second round changed nothing, with the SRAM clock leads at 0.911
to 0.984 ns. The views were built (VIEWS PASS); the Liberty views are
committed in ``0d1b6bc`` and the LEF is unchanged.

Sign-off with the record
========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in the clone at
``0d1b6bc`` with the lock folder beside it and run 38's build folder. It
took 40 minutes and failed one check:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 368 s
           fail slow_1p08V_125C: 1 of 52733 loaded nets have no or partial parasitics (unrouted or open?): u_fft.u_agu/net16700
   PASS  slack        78 of 78 items passed, 372 s
   PASS  lvs          10 of 10 items passed, 694 s
   PASS  drc          3 of 3 items passed, 2017 s

Every other check passed, among them routing, LVS and DRC, with setup at
+0.051584 ns and hold at +0.00823 ns, 29.13 mW in all and a cell area of
782,906 um\ :sup:`2`. Every own check passed in the same run, and
``make power-checks`` read 25.29, 13.30 (52.6%) and 0.87 mW (3.4%) of
standard cells at full, half and idle load, BIST at 55.6% of full load.

The net is a placement buffer's output in the address generator
(``u_fft.u_agu/place16701``, ``sg13g2_buf_1``) with six loads. In
sign-off's SPEF its resistance network falls into two parts: the driver
with four loads, and the branch to ``_631_`` (A) and ``_632_`` (A2) on
its own, so the extractor sees an open where LVS and DRC see none. The
cause in the routed wire was not found before the session's end. The
figures of this run were not committed to ``runs/signoff.csv``, which
keeps run 36's record.

Open
====

- The net is to be routed again by a scripted stage on run 38's routed
  database, and the sign-off with the record and the release run repeated.
- The fast-corner hold of the flow's extraction is +0.007 ns and sign-off's
  +0.008 ns, less than run 36's +0.024 ns.
