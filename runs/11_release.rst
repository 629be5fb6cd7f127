===================================
Run 14: release 1.0
===================================

Run 14 is the layout of release 1.0. Commit ``fd500c4``, whose tune stage
routes every net that it adds, was built from a clean clone, and the
release sign-off run judged it at commit ``1c7b31a``.

Build
=====

``make gds`` on eight threads took 2 hours 46 minutes from synthesis to
GDS, with no other run on the machine for most of it. Every database up
to the trim stage is byte for byte the one of run 12, and the tune and
final databases are those of run 13, so the flow repeats exactly at a
fixed thread count. The tune stage made the same edits as in runs 12 and
13:

.. code-block:: text

   TUNE: 65 nets over their judged slew, 1 A_DOUT pins over their judged load
   TUNE: 65 drivers sized, 1 buffers inserted
   TUNE: 68 swaps, 363 nets routed again

The table gives the time of each stage.

============================ ==========
Stage                        Minutes
============================ ==========
Synthesis, placement, tree   22
Global route                 10
Detailed route               48
ECO                          26
Trim                         34
Tune                         24
Final stage and GDS          2
============================ ==========

While run 14 was building, sign-off's ``drc``, ``lvs`` and ``antenna``
checks ran on run 13's final database and GDS, which run 14 later
repeated exactly, and passed. With the partial run of
``runs/10_tune_stage.rst``, every layout check of run 13 had then passed.

``make views`` passed. Its LEF equals run 12's, and in the Liberty models
only 27 arcs of ports in the ``s_axi_aclk`` domain move by more than 10 ps
(at most 80 ps at slow, 47 ps typical and 27 ps fast), because run 12's
first bus delay step drove an open net, which its timing read as an ideal
wire. The views were committed with ``signoff/pending`` emptied
(``1c7b31a``), and the clone was moved to that commit. It changes no input
of the flow (the views, the pending list, the load power check and three
lines of the testbench), so the layout was not rebuilt.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--release`` ran the whole sign-off command
with the release bars, then every own check:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 594 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=47.018 period_ns=7.299 setup_slack_ns=0.26509 hold_slack_ns=0.032471 ...
   SIGNOFF PASS toyon_pcr: 31 passed; not applicable: lock, frozen, levels

The lock check reads N/A in a clone that has no lock folder beside it.
``signoff lock`` in the working repository at the same commit compared the
locked limits and passed (``LOCK PASS``). The four project faults (R1, R3,
R7 and C4) were each caught, R7 with the words ``leads by`` that run 12's
release run missed. The ``record`` check compared the figures with run
10's record. A second sign-off run with ``--record`` on a copy of the
clone (``-j 6``, beside the first) also ended in SIGNOFF PASS and wrote
``runs/signoff.csv``, which is committed.

The own checks gave the results below.

==================== =======================================================
Check                Result
==================== =======================================================
``views``            VIEWS PASS
``scan-sim``         nine chains (582 x 7, 580, 206) traced and shifted
``reset-sim``        pass, RTL and final netlist
``bist-sim``         BIST SIM PASS (section `BIST and latency on the final
                     netlist`_)
``sram-observe``     a tap on 55 of the 56 pin nets of every macro, nine
                     planted faults seen
``clock-report``     leads 0.910 to 0.953 ns (slow), 0.436 to 0.457 ns
                     (fast), worst crossing -0.173 / -0.135 ns
``check-topmetal2``  no TopMetal2 in the block
``antenna-strict``   two gates at 200.9, none above 220
``power-checks``     gating 96.4%, 0 idle SRAM enables, idle 8.7%, half
                     load 55.0%, BIST 63.9% of full load
``ir-map``           7.51 mV (VDD) and 7.16 mV (VSS)
==================== =======================================================

The table compares run 12, the failed release run, with run 14 (slow
corner unless stated).

================================ ====================== ======================
Figure                           Run 12                 Run 14
================================ ====================== ======================
Open nets                        1 (``net16802``)       0
Setup, worst mode                +0.265 ns              +0.265 ns
Hold, worst mode and corner      +0.032 ns              +0.032 ns
Worst SRAM input slew            0.520 ns               0.506 ns
Worst ``A_DOUT`` load            61.57 fF               59.89 fF
SRAM lead                        0.911-0.946 ns         0.910-0.953 ns
Worst crossing, slow / fast      -0.176 / -0.136        -0.173 / -0.135
Static IR drop, VDD / VSS        0.63% / 0.60%          0.63% / 0.60%
Power, full load, typical        47.02 mW               47.02 mW
Mutants, all / control           26 of 30, 16 of 20     26 of 30, 16 of 20
Sign-off verdict                 FAIL (4 checks)        PASS (release)
================================ ====================== ======================

BIST and latency on the final netlist
=====================================

``make bist-sim`` ran BIST on the final netlist with the kit's cell models
and the SRAM fault model, without delays, in each address order on good
memories and with a fault in one macro of each buffer (a coupling fault in
bank 1 of buffer 0, an address decoder fault from word 2 to word 254 in
bank 2 of buffer 1, and bit 31 of word 200 stuck at 0 in bank 3 of buffer
2):

.. code-block:: text

   BIST RUN good order 0 register STATUS 04  BIST_MAP 000  BIST_ADDR 00000000
   BIST RUN good order 1 pin      STATUS 04  BIST_MAP 000  BIST_ADDR 00000000
   BIST RUN good order 2 register STATUS 04  BIST_MAP 000  BIST_ADDR 00000000
   BIST RUN good order 3 pin      STATUS 04  BIST_MAP 000  BIST_ADDR 00000000
   BIST RUN buffer0 order 0 register STATUS 0c  BIST_MAP 002  BIST_ADDR 80000140
   BIST RUN buffer1 order 0 register STATUS 0c  BIST_MAP 040  BIST_ADDR 800006fe
   BIST RUN buffer1 order 1 pin      STATUS 0c  BIST_MAP 040  BIST_ADDR 80000602
   BIST RUN buffer2 order 2 register STATUS 0c  BIST_MAP 800  BIST_ADDR 80000bc8
   CYCLES order 0: bist_done 7707 clk cycles after the request
   CYCLES order 1: bist_done 7703 clk cycles after the request
   BIST SIM PASS

Every good run passed, and every faulty run, in orders 0 to 2, reported
BIST_FAIL, the failing bank's BIST_MAP bit and the first failing address
and bank that March C- and the order give. A BIST takes 7,703 to 7,707 clk
cycles from the request to ``bist_done`` (7,699 and 7,702 in the main
bench's ``bist_idle`` run, which counts from a later point of the request).

Sign-off's ``gatesim`` check ran all twelve runs of the testbench on the
final netlist from three random starts and from all ones. All 48 runs
ended with ``BENCH PASS``. The bench checks the latency of every record
against one constant and prints it once per run:

.. code-block:: text

   44 runs   FIGURE latency_cycles 18960
    4 runs   FIGURE tile_period_cycles 18867      (test=back2back)

Every run with records gave a latency of 18,960 cycles, and the
back-to-back run a period of 18,867 cycles, as on the RTL. The ``idle``
run has no record.

BIST power
==========

The load power check now also measures BIST. The ``bist_idle`` run prints
the window of its first BIST (from the register request to ``bist_done``)
as ``WINDOW`` lines, which the sign-off record does not read, and the check
compares the whole block's power in that window, macros included, with the
full load, since the specification holds the test current within the
full-load case.

The table gives ``make load-power`` for run 14 at the typical corner.

=========== ============ =========== ============ ==========================
Load        Total (mW)   SRAM (mW)   Cells (mW)   Against full load
=========== ============ =========== ============ ==========================
Full        47.38        3.95        43.43        100%
BIST        30.27        6.42        23.85        63.9% of the total
=========== ============ =========== ============ ==========================

BIST runs the four banks of one buffer at once on every cycle, so the
macros draw more than at full load (about 1.6 times), while the logic
outside the banks stays nearly idle. The macro figures rest on the SRAM's
typical-only Liberty model and are estimates. ``make load-power-bad``
multiplies the BIST report's total by three and shows the check failing on
the BIST verdict alone.

``A_DOUT`` load after the tune stage
====================================

The worst ``A_DOUT`` load at sign-off (``A_DOUT[15]`` of
``g_buf[1].g_bank[3]``, 61.57 fF in run 12 and 59.89 fF in run 14 against
64 fF) lies on a pin that the tune stage read at 54.6 fF on the trim
stage's extraction, under its judged 57.6 fF. The pin's net was compared
in the flow's slow SPEF before and after the stage (run 12):

.. code-block:: text

   5_4_trim.slow.spef   total 51.9 fF   ground 25.5 fF   coupling 26.5 fF
   6_final_slow.spef    total 58.4 fF   ground 23.4 fF   coupling 35.0 fF
                        new coupling: 8.5 fF to din_q[21] of the same wrapper

The load flip-flop did not move. The tune stage sized the driver of the
wrapper's ``A_DIN[21]`` (``buf_2`` to ``buf_4``), so its input net
``din_q[21]`` was routed again, now beside ``macro_dout[15]``. The stage
judges loads before its own routing, so coupling that this routing adds is
seen only by sign-off. The rise (6.5 fF) is about the stage's margin of 10%
(6.4 fF), and the pin stays 4.1 fF under its limit in run 14. It stands as
a listed weakness.

Mutants after the release
=========================

The release run's mutant draw caught 26 of 30 over all modules (the bar
is 26) and 16 of 20 in control logic. Two survivors lay in the BIST
logic, because every memory of the design's own bench is good:

.. code-block:: text

   22,all,survived  rtl/pcr_sram_bank.sv:171: u_banks.g_buf[1].g_bank[1].u_bank.bist_en_q stuck at 0
                    in 'bist_en_q & bist_men_q', in the logic of ...u_bank.bist_read_q
   23,all,survived  rtl/pcr_sram_bank.sv:41: u_banks.g_buf[0].g_bank[3].u_bank.bist_data_q stuck at 1

The SRAM fault model now takes ``+sram_fault_port=bist``, which confines a
planted fault to accesses with ``A_BIST_EN`` high, and the ``bist_busy``
run plants a cell stuck at 1 in every macro that way, so its pairs meet
good memories while each of its two BISTs must report the fault in all
twelve banks (BIST_FAIL, ``bist_fail``, BIST_MAP and BIST_ADDR against the
March C- reference). Commit ``81bf997`` holds the change. Sign-off's
``bench``, ``coverage``, ``mutants`` and ``gatesim`` checks, run alone on
that commit with run 14's netlists, passed:

.. code-block:: text

   mutants   93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants   80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   22,all,caught,"test=bist_busy,phase=1,seed=10,sram_fault=stuck1,...
   23,all,caught,"test=bist_busy,phase=1,seed=10,sram_fault=stuck1,...
   PASS  gatesim      24 of 24 items passed

Under the mutants, both BISTs of the run read BIST_MAP ``fdf`` (#22) and
``ff7`` (#23) where ``fff`` is expected. The run fails as it should
without the fault plusargs (``bist_busy needs a fault in every bank``) and
with a reference that expects another map. Without
``+sram_fault_port=bist`` the pairs meet the faulty cell and their records
go wrong, which is why the fault is confined to the BIST port. The run
judges one fault kind in one address order. ``make load-power``, whose
netlist bench now compiles the reference package too, passed on that
commit with the figures of the release run.

Not checked
===========

- The release run's lock check had no lock folder to compare with; the
  lock was compared by ``signoff lock`` in the working repository.
- The clone was built at ``fd500c4`` and judged at ``1c7b31a``. The two
  commits differ in no input of the flow, so ``make signoff`` ran no
  stage of the layout (the final database and GDS kept the times of the
  build), and it built the views again, which sign-off's ``rebuilt`` check
  found equal to the committed ones.
