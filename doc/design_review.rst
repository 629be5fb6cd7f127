=====================
Design review record
=====================

.. sectnum::

Findings
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. The table lists each fault that was
shown with its failing case, its severity (S serious, M minor), the fix now
in the design, and the test or run that covers it. Bench runs are named by
their plusargs in ``design.json``.

==== === ======================================== ========================================== ==========================================
Id   Sev Failing case                             Fix                                        Covered by
==== === ======================================== ========================================== ==========================================
R1   S   Back-to-back pairs: the next pair was    px_ready rises only when the re-estimator  test=back2back (every record against the
         taken after the peak fit and its         has at most 1,024 cycles of buffer 2       model, tile period); bank conflict
         forward transform wrote buffer 2 while   reads left; the next forward transform     assertions in pcr_banks; the sequencer's
         the re-estimator still read it           waits for buf_free, asserted never to wait no-wait assertion
R2   S   Two pairs in flight shared one latency   Sequence number latched per pair at its    test=back2back checks sequence numbers
         and one sequence counter                 last beat; two deadline counters in        and the latency of every record
                                                  pcr_result
R3   S   A one-cycle core event was missed on     Core events held two clk cycles; bus       test=regs on both bus phases, counters
         one bus phase; a bus command acted twice commands become one clk pulse              against the number of records
R4   S   BIST from idle never got a clock edge;   Request enters ungated logic, drains the   test=bist_idle, test=bist_busy; A_BIST_EN
         during a tile A_MEN was high when        block, idles every enable around each      rule assertion in pcr_sram_bank
         A_BIST_EN rose                           A_BIST_EN change, then grants BIST
R5   S   A reset of one domain changed flops and  Both clocks run in reset; every flop takes test=reset_core, test=reset_bus,
         ports between clock edges                its domain's synchronized reset; minimum   test=reset_both; crossings in sign-off
                                                  lengths stated
R6   S   Core reset alone: a bus write was        Core-side addresses answer SLVERR during   test=reset_core (accesses before, during
         answered OKAY and then lost              core reset, writes dropped, commands       and in the first cycle after the reset)
                                                  cleared
R7   S   SRAM input hold at the slow corner was   SRAM clock leads the register clock by     hold in every mode at slow and fast in
         missed by 0.04 to 0.23 ns                0.9 to 1.0 ns, checked at each macro       sign-off; own report of the lead per macro
R8   S   Unit estimates ignored multipliers and   Cross-power and adjacent products on the   first synthesis cell count per unit in
         the logic came to about 50,000 cells     butterfly's multiplier; CORDIC             runs/
                                                  normalization without multipliers
R9   M   Nine chains on eight port pairs          scan_in[8:0], scan_out[8:0]                scan shift simulation of all nine chains
R10  M   In test_mode the macros were enabled by  The macro branch's clock gate is held      unit bench of pcr_sram_bank (writes in
         random scan data                         closed in test_mode (first a mask on       test mode are blocked); scan shift
                                                  A_MEN and A_BIST_MEN, replaced after O3)   simulation
R11  M   BIST reads on A_BIST_CLK had no Liberty  A_BIST_CLK and A_CLK share one net         sign-off timing in mode bist
         arc to A_DOUT
R12  M   Bus and core trees differed by 1.2 ns    Trees balanced at the crossing registers   hold in sign-off; own skew report
R13  M   Ungated flops near 10%                   Register file gated by its write strobe    own clock gating share check
R14  M   A beat offered while waking from idle    Two-beat skid register                     test=workload and test=idle (first beat
         was lost                                                                            offered in the first cycle after idle);
                                                                                             test=quiet_port (after quiet spells)
R15  M   Peak-on-edge flag fired for every shift  Neighbours read modulo 32, LIMIT on the    test=quiet_port (shifts 0, -1 and 15.5 px)
         near zero                                signed shift -16
R16  M   Full load taken back to back loosened    Workload is one pair per 20,480-cycle      power at three loads from the final
         the power ratios                         slot; separate back-to-back run            netlist
R17  M   The locked cell figure allows three      Kept as a ceiling; the planned 32,000 is   cell count in runs/ at every synthesis
         times the planned logic                  tracked at every synthesis
R18  M   A plain sum of adjacent products gives   Products kept or rejected by their phase   model test showing the second pass
         the same shift on both passes            after removing the current estimate        changes the estimate on noisy tiles
==== === ======================================== ========================================== ==========================================

Second review
=============

A second reading of the plan gave four more cases.

==== === ======================================== ========================================== ==========================================
Id   Sev Failing case                             Fix                                        Covered by
==== === ======================================== ========================================== ==========================================
C1   S   BIST requested while a pair is half      A pair partly received is always           test=bist_busy (request during the input
         received: px_ready fell, the pair never  completed; BIST is granted after its       of a pair and during processing)
         ended, BIST was never granted            record
C2   S   A short pair during the second           An early px_last discards the pair: no     test=framing; model framing tests
         re-estimation pass wrote buffer 2 under  transform starts and FRAME is set in the
         the previous pair                        next record
C3   S   Re-estimating both axes needs 1,984      Half-plane read order, two cycles a point, model and unit bench of pcr_refine;
         products a pass, twice the schedule      one x and one y product a point, 976       latency in every bench run
                                                  products in 1,024 cycles
C4   M   A stuck-at fault on a macro's functional A parity register per macro over its 56    ``make sram-observe`` on the final
         inputs is seen neither by BIST nor by    driven input nets, read by scan; built     netlist; review of the change below
         scan                                     after the freeze and reviewed as O1 to O4
==== === ======================================== ========================================== ==========================================

Review of the SRAM pin observation
==================================

The observation of the SRAM input pins (C4) changes the architecture after
the RTL freeze, so its change plan was reviewed in the same way as the plan,
against the requirements and the specification, with the run 8 netlist at
hand. The plan was a parity register in each wrapper over the nets at the
macro pins, with the enables masked in test mode as before.

==== === ======================================== ========================================== ==========================================
Id   Sev Failing case                             Fix                                        Covered by
==== === ======================================== ========================================== ==========================================
O1   S   In run 8, 284 of the 516 functional      The trim stage's pin buffers take the tap  ``make sram-observe``, which requires a
         pins are driven by a cell that a layout  with the pin, and the stage then moves     tap on the net of every driven pin
         stage inserted, so a tap on the wrapper  every tap left behind a buffer onto the    without tracing through buffers; the
         flop's net misses a stuck-at on the      pin's net and stops if a pin has none      trim stage's tap count
         buffer's output (A_WEN of
         g_buf[2].g_bank[0] behind sram_in13966)
O2   M   Nine planted faults on pins driven       Structural check of all 672 pin nets;      ``make sram-observe`` and its failing
         straight from a flop pass while most     faults planted on the pin nets at both     case on a netlist with the path cut
         pins are unobserved; one load per fault  polarities, buffered pins among them
         leaves half the stuck values unexcited
O3   M   A_MEN stuck at 0 is never excited,       The macro clock gate is held closed in     ``make sram-observe`` (enable faults);
         since test mode holds the net low, and   test mode and the enable masks are gone,   unit bench of pcr_sram_bank; scan shift
         the bank then never reads or writes      so every pin net takes both values in      simulation
                                                  capture. Forcing A_BIST_EN high in test
                                                  mode was not taken, since a stuck-at 1
                                                  on A_BIST_EN would then go unseen
O4   M   The cost was understated (about 10,300   The new area and cell figures are          specification, RTL freeze; runs/
         square um and 672 taps), and the         recorded against the freeze with their
         frozen area figures change               reason, and the layout is rebuilt from
                                                  the RTL, not patched as an ECO
==== === ======================================== ========================================== ==========================================

The review also proposed a March pass through the functional port, which
would also cover opens inside the macro's pin branch. It needs a multiplexer
ahead of every wrapper flop on the address launch path, so it was not taken.

ECO resources
=============

The plan of the spare cells and the metal revision (specification, ECO
resources) was reviewed in the same way for release 1.1, by working fixes
after tape-out through it. Each finding is below with the run or test that
shows it fixed.

==== === ======================================== ========================================== ==========================================
Id   Sev Failing case                             Fix                                        Covered by
==== === ======================================== ========================================== ==========================================
E1   S   The clock pins of the 86 spare flops and Every input of a spare but the supplies is ``make spare-check`` (154 open clock pins
         68 spare clock gates were left open,     tied low, clock pins included              on the first spare stage's database, none
         because the stage tied only pins of                                                 on run 16); ``make check-floorplan``;
         signal type SIGNAL: 154 floating gate                                               sign-off structure and constrained checks
         inputs, failing the early and structure                                             of run 16
         checks
E2   S   A taken spare flop is the ninth load on  The flow repairs to a fanout of 7 and      Run 18 (runs/14_eco_hold.rst): the
         a clock leaf, reset or scan enable net   builds leaves of 7 sinks; sign-off holds   trial's spare flop joins a clock leaf
         already at the fanout limit of 8, and    the limit of 8                             (``clknet_5_20_0_clk_regs``), a reset
         the base layers allow no new buffer                                                 leaf and a scan enable net, and the ECO
                                                                                             result passes sign-off's electrical
                                                                                             check (37 of 37 items)
E3   S   A register added by an ECO is on no      The ECO stage splices a taken flop into    Run 18: ``make eco-checks`` traces 4,861
         chain, so the fixed logic is the part    the nearest chain of its clock and joins   scan flops on the ECO netlist, the taken
         that production test does not cover      its scan enable to ``scan_en``             spare among them, and shifts every chain;
                                                                                             ``eco-scan-bad`` fails once the flop is
                                                                                             bypassed
E4   S   A 16-bit select in the butterfly found   Word clusters of 16 mux2 and 16 xor2 at    ``make spare-check`` (16 free mux2 and
         two clusters within 150 um with one mux  the butterfly, cross-power and             xor2 within 150 um of each word
         each, so the ECO stopped at the third    re-estimator centres; the ECO reach is     cluster's unit centre; fails on the first
         bit or detoured about 1 mm a bit         300 um from the loads' centre              spare stage's database, passes on run 16)
E5   M   Release 1.0's ID 0x50435201 decodes as   The interface description names            bench ID checks of each field
         base revision 0 with metal revision 1,   0x50435201 as release 1.0 and base         (test=regs and the unit bench of
         a fix of a base that never existed       revision 0 as never issued; release 1.1    pcr_regs)
                                                  has base revision 2
==== === ======================================== ========================================== ==========================================

Power recovery
==============

The power recovery plan of release 1.2 (specification, Power recovery) was
reviewed in the same way, with the requirements and the specification, by
working cases through the new gates, the tree changes and the estimates.
Each finding is below with the fix in the plan, the test or run that
shows it fixed in release 1.2, and what is still open.

==== === ======================================== ========================================== ==========================================
Id   Sev Failing case                             Fix                                        Covered by
==== === ======================================== ========================================== ==========================================
P1   S   A bank gate enabled by the address       The enable is the merged request of every  Fixed: every bench run passes on RTL and
         generator's request stays closed for the client, the D input of the bank's A_MEN    on the final netlists of runs 25 and 34,
         window's writes (beat 528 of tile A,     register; its gate setup must close at     the layouts of release 1.2 (sign-off's
         buffer 0, bank 2, word 8), so the macro  slow with OCV; per-buffer gates from the   bench and gatesim checks); the assertion
         writes stale data and every record is    sequencer's phase flops if it does not     in pcr_sram_bank that A_MEN loads 1 only
         wrong                                                                               with the enable high; the sram_bank unit
                                                                                             bench fails on a gate one cycle late and
                                                                                             on a client left out (make gate-faults).
                                                                                             Gate setup on run 25's final extraction at
                                                                                             slow with the SDC's 5% derates: +1.068 ns
                                                                                             at the worst bank gate, so the per-buffer
                                                                                             gates are not built; run 34's sign-off
                                                                                             reads setup positive in every mode at
                                                                                             slow, gate setup included (worst +0.002
                                                                                             ns, on a data path)
P2   M   The estimate counted the leaf input load The three lines are corrected to -1.0,     Fixed: ``make power-breakdown`` on run
         at 1.5 mW (1.02 by the leaves' rate),    -0.49 and -0.30 mW; estimate 25.8, 13.9    34's final netlist reads 25.01, 13.14 and
         the record edges with the slot counters  and 0.86 mW                                0.83 mW (run 25: 24.94, 13.12 and 0.86)
         (0.49 mW, not 0.73) and the port branch                                             against the estimate's 25.8, 13.9 and 0.86
         above the gate (0.30 mW, not 0.42)                                                  (power description, section Release 1.2
                                                                                             after routing)
P3   M   Full load at 24.9 mW and half load at    The half-load target is held as a ratio    Fixed: ``make load-power`` fails above 57%
         16.1 mW meet both absolute targets but   too, at most 57% of the rebuild's full     and above each absolute target, and ``make
         give 64.7%                               load                                       load-power-bad`` shows a doubled idle
                                                                                             report refused; run 34 reads 52.5% (run
                                                                                             25: 52.6%)
P4   M   A bank gate enable stuck at 0 passes     Each wrapper's new enables join its SRAM   Fixed: ``make sram-observe`` on the final
         scan (the gate is open in test mode),    pin parity inputs; the port, record and    netlists of runs 25 and 34 plants
         BIST and the SRAM pin observation, and   bus gates get observation flops            stuck-at-0 and stuck-at-1 on all 27
         corrupts every record                                                               enables and sees each caught (structure
                                                                                             and simulation pass); the trim and tune
                                                                                             stages move each observer onto its GATE
                                                                                             net or below it
P5   M   A spare flop 150 um from a ``buf_4``     The ECO stage drives a taken flop more     Fixed by run 30 on run 25 and shown again
         leaf raises its slew to about 0.41 ns    than 40 um from its leaf from a spare      by run 35 on run 34, the layout of release
         and moves its sinks by 77 ps at slow,    ``buf_8`` fed from the net ahead of the    1.2: the branch buffer is fed from the net
         which metal alone cannot rebalance       leaf, the spare nearest that net, so       ahead of the leaf, at the spare buf_8
                                                  that the buffer is a sibling of the leaf   nearest it (115 um in run 35), and drives
                                                  (the cluster's own ``buf_8`` beside the    251 um to the flop 293 um from its leaf;
                                                  flop, fed from the leaf, failed in run     the flop is clocked 0.040 ns before its
                                                  26)                                        old siblings (slew 0.053 ns), and the
                                                                                             leaf's sinks move +0.024 ns; SIGNOFF PASS
                                                                                             and every own check passes, eco-nets (0
                                                                                             untouched nets changed) and clock-report
                                                                                             (worst crossing -0.251 ns) among them;
                                                                                             runs 26 and 28 failed clock-report and
                                                                                             eco-nets
P6   M   Release 1.2 reads ID 0x50435220 like     Base revision 3, metal revision 0          Fixed: RTL, release constants file and
         release 1.1, so software cannot tell the                                            BIST bench; bench test=regs passes on RTL
         bases apart                                                                         and on the final netlists of runs 25 and
                                                                                             34 (sign-off's gatesim check)
==== === ======================================== ========================================== ==========================================

Changes found during design
===========================

The cases below were found by the reference model and by the benches after
the plan was fixed. The first changes the architecture and was worked
through against the schedule and the area again before the RTL followed it.

==== === ======================================== ========================================== ==========================================
Id   Sev Failing case                             Fix                                        Covered by
==== === ======================================== ========================================== ==========================================
D1   S   Products of adjacent bins pulled every   Products of bins four apart, unwrapped     model accuracy tests; unit bench of
         estimate toward zero (slope 0.72 to      with the current estimate; same read       pcr_refine; records of every bench run
         0.86), so the re-estimator was worse     order, 1,024 cycles a pass                 (runs/02_re_estimator_spacing.rst)
         than the fit
D2   M   No datapath value can saturate, so the   Truncation with an assertion on every      assertions in the unit benches and the
         planned clamps and SAT flag were dead    16-bit result; flag bit 4 reserved         bench; model raises on any overflow
         logic
D3   M   A BIST compare gated by the masked macro Compare every requested BIST read          test=bist_idle; mutant draw
         enable let a bank whose BIST enable path
         was dead pass
D4   M   Two framing errors one cycle apart could px_ready low for one cycle after a short   test=framing
         be counted as one                        pair
D5   M   The spare stage sampled every fifth row  Every row is sampled on its centre line    ``make check-floorplan`` and ``make
         and stopped short of each row's end, so  and at its end; six fill clusters follow   spare-check`` (179.3 um on the first
         rows in the south pin gaps lay up to                                                spare stage's database, 149.2 um on
         179 um from a cluster while it reported                                             run 16)
         150 um
==== === ======================================== ========================================== ==========================================
