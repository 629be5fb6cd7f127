==============================
toyon-PCR integration notes
==============================

.. sectnum::

Block
=====

toyon-PCR is one flat hard block, ``toyon_pcr``, in IHP SG13G2. It takes
tile pairs on a 24-bit pixel stream from the tile cutter on its west side,
returns one 64-bit record per pair to the line resampler on its east side,
and is controlled over an AXI4-Lite slave on its south side. It runs on a
137 MHz core clock and a bus clock of half that rate. Function, registers
and the behaviour at every port are given in the specification
(toyon-PCR phase-correlation engine) and the interface description
(toyon-PCR interface). This document gives what the chip needs to place,
supply, clock, time and test the block.

Every figure below comes from run 39 of the run register, the layout of
release 1.3, whose sign-off run with ``--record`` ended in SIGNOFF PASS,
and names that run (``runs/23_release_1_3_signoff.rst``). The one
exception is the metal-only ECO trial of section `Spare cells and metal
revision`_, whose figures are of run 35 on release 1.2's layout.

Hand-off views
--------------

``make views`` builds every view from the final database of the layout into
one folder (``build/views``) and checks them against each other and the
RTL: the same ports, directions and widths in the LEF, the three Liberty
files, both netlists, the SPEF files and the port references of every SDC,
and the same top cell ``toyon_pcr`` in all of them and in the GDS. The LEF
and the Liberty files are also kept in the repository (``views/``) and
compared with each new build by the sign-off run. The folder holds the
files below.

=============================== =====================================================
File                            Content
=============================== =====================================================
toyon_pcr.gds                   layout with filler cells, a copy of the final GDS
toyon_pcr.lef                   abstract with pins, supply taps and obstructions
toyon_pcr_slow.lib              port timing model, 1.08 V, 125 C
toyon_pcr_typ.lib               port timing model, 1.20 V, 25 C
toyon_pcr_fast.lib              port timing model, 1.32 V, -40 C
toyon_pcr.v                     flat netlist without supply pins
toyon_pcr_pg.v                  flat netlist with ``VDD`` and ``VSS``
toyon_pcr_slow.spef             parasitics, resistance and capacitance times 1.11
toyon_pcr_typ.spef              parasitics, nominal
toyon_pcr_fast.spef             parasitics, resistance and capacitance times 0.89
toyon_pcr_func.sdc              functional mode
toyon_pcr_scan_shift.sdc        scan shift mode
toyon_pcr_scan_capture.sdc      at-speed scan capture mode
toyon_pcr_bist.sdc              at-speed memory BIST mode
=============================== =====================================================

Each timing model is written in an OpenROAD session of its own with only
its corner loaded, on the functional constraints without input drivers and
on the SPEF of its corner. The SRAM model of the fast corner is the kit's
-55 C view, the only fast one it has. The SPEF files are extracted from
the final database with the kit's nominal extraction rules, as the flow's
final stage extracts them. Sign-off extracts the same database with the
same rules but scales only the capacitance, by 1.12 and 0.88, so the
sign-off figures below differ slightly from timing on these files.

The SDC files are written from the final database after each mode's
constraints are read. Port budgets in them are referred to the clock pin of
the register nearest the mean clock arrival (section `Port budgets`_),
which is named as in the netlists, so they read without the sign-off
SDC procedures that the source constraints use.

Outline and origin
==================

The block is a rectangle of 2172.00 x 1228.50 um (2.668 mm\ :sup:`2`) in
run 39, as in releases 1.1 and 1.2. Its origin is the lower left corner of
the outline, with no offset in the LEF (``ORIGIN`` absent,
``FOREIGN toyon_pcr 0 0``) or in the GDS, whose top cell spans (0, 0) to
(2172, 1228.5). The core is 2131.68 x 1183.14 um, starting at (20.16,
22.68) um. The outline was fixed at RTL freeze and is derived in the
specification (section Floorplan).

The block is placed in R0, so that the pixel pins face the tile cutter on
the west, the result pins face the resampler on the east and the supply
taps lie under the chip's trunk on the north side.

Pins
====

.. include:: pin_table.rst
   :start-after: .. signal pins
   :end-before: .. supply taps

``make pin-table SIGNOFF_RUN=39`` regenerates these tables and the tap table
of section `Supply taps`_ from the committed LEF and the IR outputs of that
sign-off run. Every signal pin is a rectangle at the edge, so the chip
connects to it on the same layer from outside the outline.

Every signal pin of release 1.3 is placed where releases 1.1 and 1.2 have
it, on the same edge and layer and with the same size. The floorplan stage
places each pin from a table of release 1.1's positions
(``constraints/pin_positions.txt``), and ``make pin-check`` found all 226
signal pins of run 39 at those positions. A chip built around release 1.1's
pins therefore needs no change at the block's edge. The supply taps have
not moved either. The first layout of release 1.2 (run 25,
``runs/17_release_1_2.rst``) left the pins to the pin placer, which moved
193 of them along their edges, and for that reason it is not the layout of
the release.

Abstract and routing over the block
===================================

The LEF blocks Metal1 to Metal5 and TopMetal1 over the whole outline, so
the chip may route over the block only on TopMetal2. The block draws no
TopMetal2 (``make check-topmetal2`` on the final GDS of run 39 reads 0
shapes). The chip's own TopMetal2 over the block, power trunk included,
must therefore keep the kit's rule TM2.bR by itself: 5 um between two
TopMetal2 lines where one of them is wider than 5 um and they run side by
side for more than 50 um.

The GDS holds the filler cells of every row but no density fill on any
layer, and the sign-off DRC of run 39 did not check density. The chip's fill
step must cover the block's outline.

Power
=====

Power was measured on the final netlist of run 39 with the activity of the
testbench's three loads (toyon-PCR power and gating, section Loads) at the
typical corner (1.20 V, 25 C) with the typical SPEF. Full load is one tile
pair in every 20,480-cycle slot, half load one pair in two slots, and idle
no tile and no bus access. BIST is the first test of the ``bist_idle``
run, from its request to ``bist_done``. The table gives ``make load-power``
for run 39.

=========== ============ =========== ============ ==============================
Load        Total (mW)   SRAM (mW)   Cells (mW)   Cells against full load
=========== ============ =========== ============ ==============================
Full        29.21        3.92        25.29        100%
Half        13.93        0.63        13.30        52.6% (at most 57%)
Idle        0.87         0.003       0.87         3.4% (at most 15%)
BIST        16.24        6.42        9.82         55.6% of full load in total
=========== ============ =========== ============ ==============================

Sign-off's own power check of run 39 gives 29.13 mW for the full load, and
its IR analysis draws that power, 24.27 mA per rail at 1.20 V. The SRAM
figures rest on the kit's typical Liberty model of the macro. Power in
memory BIST is given in section `Memory BIST`_.

Supply taps and static IR drop
==============================

Supply taps
-----------

The block has one supply, ``VDD`` and ``VSS`` at 1.20 V nominal, with the
SRAM array supply joined to ``VDD`` inside. Inside the block the grid runs
on TopMetal1 straps 8 um wide and Metal5 straps over the macros
(specification, section Power grid). The chip feeds it through the ten
TopMetal1 pins below, which its TopMetal2 trunk must reach with TopVia2.

.. include:: pin_table.rst
   :start-after: .. supply taps

Tap 3 of each rail, at the middle of the north edge, carries almost a third
of the current, because the datapath lies mid-outline below it. The chip's
vias and trunk must carry each tap's current at 1.25 times full load.

Share of the IR drop limit
--------------------------

The limit is a static drop of 2% of the supply per rail at 1.25 times the
power of the full load (24 mV at 1.20 V), for the block and the chip
together, since their drops add. Sign-off applies it to the block as 1.6%
at full load. Sign-off's static analysis of run 39 held
the five taps of each rail at the ideal supply, so its worst drop is the
block's share alone. Static drop scales with current, so the share at
1.25 times full load is 1.25 times the drop at full load. The table gives
both and what is left for the chip.

====== ================ ================= ================== ==========================
Rail   Full load        1.25 x full load  Left for the chip  Chip resistance allowed
====== ================ ================= ================== ==========================
VDD    4.66 mV (0.39%)  5.83 mV (0.49%)   18.17 mV (1.51%)   0.60 ohm at 30.34 mA
VSS    4.35 mV (0.36%)  5.43 mV (0.45%)   18.57 mV (1.55%)   0.61 ohm at 30.34 mA
====== ================ ================= ================== ==========================

The chip's share covers everything from its supply pads to the worst of
the five taps of a rail, TopMetal2 trunk and TopVia2 included. The last
column gives it as one series resistance carrying the rail's whole current
at 1.25 times full load. A difference between the taps of one rail moves
current between them and adds to the block's drop, so the chip should
keep the taps of a rail within a few millivolts of each other. The map of
the block's drop is in toyon-PCR power and gating, section Static IR drop.

Clocks
======

The block has two clock inputs. ``s_axi_aclk`` is ``clk`` divided by two
outside the block, with its rising edges on rising edges of ``clk``
(specification, section Clocks). The block's timing assumes no skew
between the two ports: both clocks are defined at their ports with no
source latency, and the paths between the domains are timed with the
rising edges aligned there. A skew between the ports moves the slack of
those paths by the same amount, up for one direction and down for the
other. The worst slack of any path in run 39 is +0.052 ns for setup (slow
corner) and +0.008 ns for hold (fast corner), and it bounds the crossing
paths too. A skew of up to 8 ps between the ports is therefore safe, and
a larger one must be checked by timing the crossings flat with the netlist
and SPEF. The table gives the clocks as the constraints define them.

=========== ============ =========== ==================================
Clock       Period (ns)  High (ns)   Source
=========== ============ =========== ==================================
clk         7.299        3.650       chip clock, 137 MHz
s_axi_aclk  14.598       7.299       clk divided by two, edge aligned
=========== ============ =========== ==================================

The insertion delay of each clock, from its port to the clock sinks, is
read from the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
the Liberty views that ``make views`` builds from the final database of run
39. Both clocks are active on the rising edge. The SRAM clock pins lead the
registers by design (specification, section SRAM clock lead), but the
minimum of ``clk`` in the models (2.377 ns at slow) lies 0.29 ns before the
earliest of them (2.663 ns in ``make clock-report`` of run 39), and it
matches no clock pin's earliest arrival at slow with derates in an OpenSTA
session on the same database and SPEF (clock gates from 0.586 ns, SRAM
clock pins from 2.530 ns, flip-flops from 3.148 ns). The maximum of
``s_axi_aclk`` at slow is also below the mean register arrival of the last
column.

The arcs are bounds of the tree all the same, taken without on-chip
variation and without a driver on the clock ports, because the models are
written from a copy of the functional constraints without
``set_driving_cell``. Timed that way in the same session, the earliest
SRAM clock pin gives the minimum of ``clk``, the earliest flip-flop that
of ``s_axi_aclk``, and the latest flip-flop of each clock its maximum,
every arc of the three models to the picosecond. The 0.29 ns is the delay
of the ``sg13g2_buf_4`` that the functional constraints put on ``clk`` as
its driver. The last column gives the mean arrival at the registers from
sign-off's clock check of run 39, which includes that driver and from
which the port budgets count.

=========== ======== ================ ================ ======================
Clock       Corner   Minimum (ns)     Maximum (ns)     Register mean (ns)
=========== ======== ================ ================ ======================
clk         slow     2.377            3.744            3.649
clk         typ      1.492            2.318            2.249
clk         fast     1.000            1.529            1.478
s_axi_aclk  slow     3.842            3.911            3.929
s_axi_aclk  typ      2.377            2.418            2.428
s_axi_aclk  fast     1.593            1.618            1.624
=========== ======== ================ ================ ======================

With the driver, the latest register arrival of ``clk`` is 4.037 ns at
the slow corner in run 39 (``make clock-report``), 0.29 ns after the
model's maximum. The chip's timer adds the delay of its own clock driver
and applies the model's arcs as latency to the port paths of the model.
The clock tree keeps every clock pin slew within 0.15 ns at the typical
corner (worst 0.118 ns in run 39), and the arrivals at the port registers
spread by at most 0.377 ns around the mean (``clk``, slow corner,
functional mode, run 39, ``u_result/res_valid``).

Resets
======

Both resets are asynchronous and active low. Each passes a two-flop
synchronizer of its own domain, so its effect starts and ends on a clock
edge about two cycles after the port changes. Both clocks must run while
either reset is asserted. The resets may be asserted and released alone,
together, or in either order, and the effect of each alone is given in the
interface description (section Resets). Their minimum lengths are listed
below.

============== =========== ===================================
Port           Domain      Minimum length
============== =========== ===================================
rst_n          clk         16 clk cycles (116.8 ns)
s_axi_aresetn  s_axi_aclk  8 s_axi_aclk cycles (116.8 ns)
============== =========== ===================================

No port takes a transfer while the logic behind it is in reset. In the
functional and BIST modes the constraints bound each reset's path from its
port to the first synchronizer stage to one core period and check no hold
there, so the chip's reset source needs no timing relation to the clocks.
In test mode the resets bypass the synchronizers and are timed as clocked
inputs (section `Scan`_).

Port budgets
============

Input and output delays count from the mean clock arrival at the registers
(section `Clocks`_), and every minimum delay is 0. The budgets are the
specification's (section Port budgets), and the table lists them by mode
as the SDC files of section `Hand-off views`_ give them.

============================================= =========== ===== ========== ============ ==========
Ports                                         Clock       Dir   func, bist scan_capture scan_shift
============================================= =========== ===== ========== ============ ==========
px_valid, px_data, px_last                    clk         in    2.9 ns     2.9 ns       10 ns
px_ready                                      clk         out   2.9 ns     2.9 ns       10 ns
res_valid, res_data                           clk         out   3.65 ns    3.65 ns      10 ns
s_axi_* inputs                                s_axi_aclk  in    6.6 ns     6.6 ns       10 ns
s_axi_* outputs, irq                          s_axi_aclk  out   6.6 ns     6.6 ns       10 ns
test_mode, scan_en, scan_in[7:0], bist_start  clk         in    2.9 ns     2.9 ns       10 ns
scan_out[7:0], bist_done, bist_fail           clk         out   3.65 ns    3.65 ns      10 ns
scan_in[8]                                    s_axi_aclk  in    2.9 ns     2.9 ns       10 ns
scan_out[8]                                   s_axi_aclk  out   3.65 ns    3.65 ns      10 ns
rst_n                                         clk         in    0 ns       held at 1    10 ns
s_axi_aresetn                                 s_axi_aclk  in    0 ns       held at 1    10 ns
============================================= =========== ===== ========== ============ ==========

Every input is timed behind a ``sg13g2_buf_4`` as its driver, and every
output with a load of 10 fF (20 fF on ``res_valid`` and ``res_data``). The
clock periods are 7.299 and 14.598 ns in every mode but scan shift, where
both clocks run at 40 ns. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps, with 5% on-chip variation on cells and wires.

Pixel and result ports go straight into and out of flip-flops, except
``px_valid`` and ``px_last``, which also pass five gates before the
``px_ready`` and ``wake`` flip-flops (section `Known limitations`_).

Scan
====

Every flip-flop of the block is a scan flip-flop on one of nine chains. No
chain changes clock, so the chains need no lockup latch. The chain lengths
below were read from the final netlist of run 39 by ``make scan-sim``, which
shifted through every chain. The 89 flip-flops of the spare cells are on no
chain (section `Spare cells and metal revision`_).

======= =========== ============ =========== ==========
Chain   Input       Output       Clock       Flip-flops
======= =========== ============ =========== ==========
0 to 6  scan_in[n]  scan_out[n]  clk         592 each
7       scan_in[7]  scan_out[7]  clk         587
8       scan_in[8]  scan_out[8]  s_axi_aclk  207
======= =========== ============ =========== ==========

The 4,938 flip-flops shift at 25 MHz on both clocks, so one load or unload
of the longest chain takes 592 cycles (23.7 us). Capture runs at speed on
the functional periods. The test pins are held as below.

============== =========== ========= ================================================
Mode           test_mode   scan_en   Held
============== =========== ========= ================================================
Operation      0           0         static
Scan shift     1           1         resets driven on the shift clock by the tester
Scan capture   1           0         both resets held at 1
============== =========== ========= ================================================

``test_mode`` is static for the whole test. In test mode every clock gate is
open, each reset comes straight from its port and no SRAM is enabled
(specification, section Scan). ``scan_en`` is held by case analysis in
every mode, so no mode times its own paths. It must change only between
clock pulses, with at least one shift period (40 ns) before the next edge.

Memory BIST
===========

The memory BIST tests all twelve SRAMs with March C-, the four banks of a
buffer in parallel and the three buffers in series (specification, section
Memory BIST). It runs in the functional mode of the pins (``test_mode`` and
``scan_en`` at 0) at the functional clock rates. It is started by a rising
edge on ``bist_start`` or by a write of 1 to BIST_START in the CMD register
(interface description, section Registers). A request that meets pairs in
flight waits for them (interface description, section Requests that meet),
and ``px_ready`` stays low from the request until the test ends, except
that a pair already partly received is completed and the beats of a discard
(interface description, section Framing) are still taken and dropped.

``bist_done`` rises when the test ends and stays high until the next BIST
request is taken (one during a run is ignored) or the core is reset, with
``bist_fail`` valid while it is high. In the gate-level bench of run 39 on
the final netlist (``test=bist_idle``), ``bist_done`` rose 7,699 cycles
after a register request and 7,702 cycles after a pin request, about
56.2 us at 137 MHz. After BIST the buffers hold
no valid data and the block is idle.

BIST keeps the four macros of one buffer active in every cycle. In run 39
it draws 16.24 mW at the typical corner, 55.6% of the full load's
29.21 mW, so its supply current stays within the full-load case that the
specification sets. The macros draw 6.42 mW of it, about 1.6 times their
share at full load, and the figure rests on the SRAM's typical-only
Liberty model, so it is an estimate (``make load-power``).

Spare cells and metal revision
==============================

The base layers carry spare cells for fixes in metal alone, and a metal
revision that such a fix moves. Release 1.3 sets the base revision to 4,
so its ID register reads 0x50435240 with metal revision 0 (interface
description, section Registers). The metal-only ECO stage is described
in the specification, section ECO resources, and its trial is run by
``make eco-trial`` on a released final database. It maps each added gate onto a free
spare, joins the changed nets and the revision ties, and routes the touched
nets again while every other net is held as it is, so that only the metal
and via masks of the touched nets change. The chip's routing over the block is not affected,
because the ECO stays on Metal1 to Metal5 like the block.

The trial change of the stage adds a sticky flag (BIST_IGNORED, bit 5 of
STATUS) and sets the metal revision to 1 on a layout of base revision 3,
so that ID reads 0x50435231 after it. Its patch holds base revision 3, so
the trial runs at commit ``81eabdf`` on run 34 and at ``e769750`` on run
36, and does not apply to the RTL of release 1.3. Its run on the final
database of run 34, release 1.2's layout, is run 35, which is recorded in
``runs/20_release_1_2_lead.rst`` (section ECO trial on run 34 (run 35)).
The figures of the trial below are those of run 35.

The trial took 14 spares from six clusters and routed 45 nets again, with
no untouched net changed. It ended in SIGNOFF PASS with every own check
passing, setup at +0.0015 ns and the worst bus crossing at -0.251 ns.
The same trial on run 36, the first layout of release 1.3 (run 37), misses setup by
0.069 ns on its new STATUS bit 5, because its change takes the core reset
from a leaf that run 36's reset tree drives late (``runs/21_release_1_3.rst``,
section ECO trial on run 36 (run 37)). A change must therefore take each
signal from a point whose timing it has checked on the layout at hand.

A change that takes a spare flop far from its clock leaf must also be
checked against the bus crossings of ``make clock-report``, because the
flop takes its clock through its cluster's buffer and can arrive late.

The table below is generated from the final database of run 39.

.. include:: spare_table.rst
   :start-after: .. spare table

Known limitations
=================

The open items of the README that concern the chip are listed below, as
they stand for run 39.

- Scan observes the functional input pins of the SRAMs through a parity
  register in each wrapper (design review record, finding C4), but not
  ``A_BIST_DIN``, which BIST covers. Two stuck-at faults on the pins of one
  wrapper can cancel in its parity. In run 39 ``make sram-observe`` found
  a tap on every pin net that it reads (all but ``A_BIST_DIN``) and saw all
  nine planted pin faults, and the stuck-at-0 and stuck-at-1 faults planted
  on the 27 clock gate enables of release 1.2.
- A stricter reading of the kit's antenna deck (``make antenna-strict``)
  takes a cumulative ratio of 200 as the limit and lets gates up to 220
  stand. In run 39 it flags four gates, two at a ratio of 200.7 and two
  at 200.8, so none is above 220. The kit's own deck and sign-off's
  antenna check pass the layout.
- ``px_valid`` and ``px_last`` select the next ``px_ready`` and ``wake``
  among three values prepared from flip-flops, through five gates, because
  the port must take or refuse the next beat in the cycle after a short
  pair. ``px_valid`` also enters the enable of the pixel port gate. On the
  flow's slow extraction of run 39 the worst pixel input (``px_valid`` to
  the gate's enable) meets the 2.9 ns input budget with a slack of
  +1.236 ns, and ``px_valid`` to ``wake`` with +1.889 ns.
- In scan shift at the fast corner, the hold slack from ``rst_n`` to the
  first stage of the core synchronizer is +0.081 ns (run 39, the flow's
  fast extraction), met by the flow's hold repair. Like every input,
  ``rst_n`` must not change before the mean register clock arrival that
  follows the shift clock edge at the port.
- The grid has Metal5 straps only over the macros. The static drop is
  0.39% at full load in run 39.
- The re-estimator halves the error of the parabola fit for shifts under
  one pixel but is 4 to 30% worse than the fit for integer shifts and
  shifts of several pixels (specification, section Accuracy).
