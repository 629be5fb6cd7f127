=====================================================================
Run 40: BIST bench checks on the final netlist of release 1.3
=====================================================================

The BIST bench (``tb/bist/bist_tb.sv``) checks that ``bist_fail`` is low
while ``bist_done`` is low, and that the first STATUS poll of each test
reads BIST_BUSY without BIST_DONE and BIST_FAIL (interface description,
sections Registers and Requests that meet). A sequencer that sets
``bist_fail`` instead of clearing it when a BIST request is taken passes
every run of the frozen top-level bench, which judges ``bist_fail`` only
while ``bist_done`` is high. Run 40 builds the layout of release 1.3 again
so that the BIST simulation of the final netlist runs with these checks.

Build
=====

Run 40 is ``make gds THREADS=8`` on a clean clone of ``cf39c8b``, whose
RTL, constraints and flow are those of run 39, in 175 minutes. Its final
stage reads setup +0.074 ns and hold +0.007 ns on the flow's own
extraction, and ``make views`` writes a LEF and three Liberty views
byte-identical to the committed ones of run 39::

  TIMING slow (extracted): setup wns 0.074 tns 0.000, hold wns 0.122 tns 0.000
  TIMING fast (extracted): setup wns 2.627 tns 0.000, hold wns 0.007 tns 0.000
  VIEWS PASS

Global routing ends with no overflow, and the standard-cell area is
782,906 um\ :sup:`2`, as in run 39. The sign-off command was not run on
run 40.

BIST simulation
===============

``make -f scripts/bist_sim.mk bist-sim`` on run 40's ``6_final.v``
(Icarus, four runs side by side, 27 s) passes every run::

  BIST RUN good order 0 register STATUS 04  BIST_MAP 000  BIST_ADDR 00000000
  BIST RUN good order 1 pin      STATUS 04  BIST_MAP 000  BIST_ADDR 00000000
  BIST RUN buffer0 order 1 pin      STATUS 0c  BIST_MAP 002  BIST_ADDR 80000140
  BIST RUN buffer1 order 1 pin      STATUS 0c  BIST_MAP 040  BIST_ADDR 80000602
  BIST RUN buffer2 order 1 pin      STATUS 0c  BIST_MAP 800  BIST_ADDR 80000bc8
  BIST SIM PASS

In the good run ``bist_done`` rose 7,707 cycles after a register request
and 7,703 cycles after a pin request.

The checks were first seen failing on the RTL with the fault, in the
bench built with Verilator as the sign-off command builds it. All four
plusargs runs of the sign-off configuration fail on the ``bist_fail``
check, and with that check switched off all four still fail on the first
STATUS poll:

=================================== ================ =========================================
Build                               Top-level bench  BIST bench (4 runs)
                                    (12 runs)
=================================== ================ =========================================
RTL as it is                        pass             pass
RTL with the fault                  pass             fail (``bist_fail 1 while bist_done is 0``)
RTL with the fault, pin check off   not run          fail (``STATUS 0000000a during BIST``)
=================================== ================ =========================================

Open
====

The BIST bench counts for the coverage and mutant checks, but at a
release only the frozen top-level bench counts, so a release draw that
held this fault would see it survive.
