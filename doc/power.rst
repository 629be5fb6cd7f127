==========================
toyon-PCR power and gating
==========================

.. sectnum::

Measurement
===========

The block draws most of its power in the registers and clock tree of the
FFT engine, the banks and the cross-power unit. A block-level gate in the
sequencer stops the core clock when nothing is in flight, one gate per unit
stops each unit outside its phases, and the SRAM branch has its own gate, so
power follows the load. Three targets of the specification rest on this and
are not measured by the sign-off command. ``make power-checks`` measures
them on the final netlist after the flow has written ``build/flow/6_final.v``
and ``build/flow/6_final_typ.spef``.

The netlist is simulated in Verilator with the kit's cell models, the
functional model of the SRAM macro and the project's testbench. Each bench
run is made twice. The first run gives the bench's verdict and the load
window that it prints (``load_start_ns`` to ``load_end_ns``). The second run
ends with that window and writes the switching activity of every cell pin
over the window as SAIF. OpenSTA then reads the netlist, the typical-corner
Liberty of the standard cells and of the SRAM, the typical SPEF and the
functional constraints, propagates the clocks and reports power with that
activity. Standard-cell power is the total less the power of the twelve
macros.

The checks and their make targets are listed below.

+------------------+-----------------------------------------------+----------------------------+
| Target           | Check                                         | Fails when                 |
+==================+===============================================+============================+
| ``gating-share`` | traces each flip-flop's clock pin to its port | fewer than 90% of the      |
|                  | through buffers, inverters and clock gates    | flip-flops are behind a    |
|                  |                                               | gate                       |
+------------------+-----------------------------------------------+----------------------------+
| ``sram-enables`` | counts rising macro clock edges in the load   | any edge has ``A_MEN`` = 1 |
|                  | window of ``+test=workload``, on both ports   | with ``A_REN`` = ``A_WEN`` |
|                  |                                               | = 0 (or the same on the    |
|                  |                                               | BIST port)                 |
+------------------+-----------------------------------------------+----------------------------+
| ``load-power``   | power of ``+test=workload``, ``+test=idle``   | idle above 15% or half     |
|                  | and ``+test=halfload`` over their load        | load above 60% of the      |
|                  | windows, and of ``+test=bist_idle`` over its  | workload's standard-cell   |
|                  | first BIST                                    | power, or BIST above the   |
|                  |                                               | workload's total power     |
+------------------+-----------------------------------------------+----------------------------+

Every check also fails when an input is missing, the bench does not pass,
the window run does not finish or less than 95% of the pins have activity.
``make gating-share-bad`` replaces every clock gate of the design by a
buffer and must see the share check fail (0.0% on run 16's netlist).

Loads
=====

Full load is the ``workload`` run, one tile pair at the start of every
20,480-cycle slot over three slots. Half load is the ``halfload`` run, one
tile pair in two slots. Idle is the ``idle`` run, 4,096 cycles with no tile
and no bus access.

BIST is the first test of the ``bist_idle`` run, from its request by
register to ``bist_done`` (about 7,700 cycles), with the four macros of
one buffer active in every cycle. The specification holds the test current
within the full-load case, so BIST is judged on the whole block's power,
macros included, against the workload's. The bench prints the window of
this run as ``WINDOW`` lines, which the sign-off record does not read.
``make load-power-bad`` triples the total of the BIST report and must see
the BIST verdict fail alone.

Results
=======

The table below gives the figures on the final netlist with the typical
SPEF of the flow's extraction (``build/flow/6_final_typ.spef``), from the
layout of run 16 in ``runs/index.rst``, release 1.1. The SRAM power rests
on the typical Liberty model of the macro, so the totals are estimates
there.

+-------------------------------+-----------------+----------------+
| Figure                        | Specification   | Measured       |
+===============================+=================+================+
| Flip-flops behind a gate      | at least 90%    | 94.7%          |
+-------------------------------+-----------------+----------------+
| Enables without access        | 0               | 0 of 717,696   |
|                               |                 | macro edges    |
+-------------------------------+-----------------+----------------+
| Full load, total / cells      |                 | 47.1 / 43.2 mW |
+-------------------------------+-----------------+----------------+
| Idle, cells                   | at most 15%     | 3.73 mW, 8.6%  |
+-------------------------------+-----------------+----------------+
| Half load, cells              | at most 60%     | 23.8 mW, 55.0% |
+-------------------------------+-----------------+----------------+
| BIST, total / SRAM            | at most full    | 30.4 / 6.4 mW, |
|                               | load, total     | 64.5%          |
+-------------------------------+-----------------+----------------+

The final netlist holds 4,949 flip-flops, the 4,860 of the design and the
89 spare flip-flops (specification, section ECO resources). Of the 4,860,
4,479 lie behind the block gate and a unit gate, and 576 of these (the bank
capture and output registers) behind a third gate. The sequencer's gated
registers (35) and one register of the top level lie behind the block gate
alone, and the bus register file and read data (172) behind the gates of
the bus domain. The 173 ungated flip-flops of the design are the ones that
the architecture leaves on the free-running clocks: the pixel port
register, the input skid register and beat counter (114 in all), the
sequencer's idle detection, the reset synchronizers and the bus handshake
registers. The twelve parity registers of the SRAM pin observation lie
behind the bank gates. The spare flip-flops have their clock pins on tie
cells and are counted without a gate, so 4,687 of the 4,949 flip-flops
(94.7%) lie behind a gate.

Run 8, before the observation and the pixel register, gave 96.9% of 4,824
flip-flops behind a gate, 41.5 mW of cells at full load, 8.8% idle and
55.1% at half load.

Breakdown
=========

``make power-breakdown`` splits the power of the ``workload``, ``halfload``,
``idle`` and ``bist_idle`` runs (the last over its first BIST) over every
cell of the final netlist. It takes the
activity files of the load power check, reports the power of every cell
with the typical SPEF (``scripts/power_breakdown.tcl``) and sums the rows
by group, unit and idle source (``scripts/power_breakdown.py``). The sums
of each run must equal the total of its report within 0.2%, every cell of
the netlist must have a row, and a line that cannot be read stops the
script. ``make power-breakdown-bad`` removes the rows of the result unit
from the full-load report and must see the script refuse it. The tables
below were made by ``make power-breakdown`` on the final netlist of run 16
(release 1.1). Figures for the macros rest on the SRAM's typical Liberty
model and are estimates.

Groups
------

The groups are formed as follows. The clock network is every buffer,
inverter and clock gate that a clock port reaches, the tree builder's leaf,
inner, delay and dummy-load cells and the flow's SRAM lead, trim and bus
balance cells among them. Its switching power is that of the clock nets
less the pin load of the flop and macro clock pins, which goes to the
second group together with the flops' internal power at the clock pin. That
part is measured in a second report of every flop in which all pins but the
clock are held quiet. Flop internals are the rest of the flops' internal
power and the switching of their output nets. Combinational logic is every
other standard cell, repair, hold and tap buffers included. The table gives
the power of each group in the four runs of run 16.

+--------------------------------+---------------+---------------+----------+----------+--------------------+
| Group                          | Full load, mW | Half load, mW | Idle, mW | BIST, mW | Share of full load |
+================================+===============+===============+==========+==========+====================+
| clock network                  | 20.773        | 11.735        | 2.697    | 14.928   | 48.1%              |
+--------------------------------+---------------+---------------+----------+----------+--------------------+
| clock pins of flops and macros | 12.618        | 6.805         | 0.992    | 7.529    | 29.2%              |
+--------------------------------+---------------+---------------+----------+----------+--------------------+
| flop internals                 | 2.915         | 1.777         | 0.022    | 0.707    | 6.7%               |
+--------------------------------+---------------+---------------+----------+----------+--------------------+
| combinational logic            | 6.869         | 3.426         | 0.007    | 0.800    | 15.9%              |
+--------------------------------+---------------+---------------+----------+----------+--------------------+
| SRAM macros                    | 3.947         | 0.641         | 0.002    | 6.418    | (macros)           |
+--------------------------------+---------------+---------------+----------+----------+--------------------+
| leakage, standard cells        | 0.011         | 0.011         | 0.011    | 0.011    | 0.0%               |
+--------------------------------+---------------+---------------+----------+----------+--------------------+
| leakage, SRAM macros           | 0.001         | 0.001         | 0.001    | 0.001    | (macros)           |
+--------------------------------+---------------+---------------+----------+----------+--------------------+
| total                          | 47.131        | 24.396        | 3.733    | 30.392   |                    |
+--------------------------------+---------------+---------------+----------+----------+--------------------+

The clock takes 77% of the standard-cell power at full load, 99% at idle
and 94% in BIST. Leakage is below 0.1% at the typical corner.

Units
-----

Each cell is counted in the unit of its name. A tree cell whose sinks all
lie in one unit is counted as that unit's clock tree, and a tree cell that
feeds more than one unit as the shared tree. Repair and port buffers at the
top level take the unit of the cell that drives them. The macros are left
out. The table gives the standard-cell power of every instance of the top
level with its clock tree in run 16, and the split between flops (clock pin
included) and other cells at full load.

+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| Unit                   | Full load, mW | Flops, mW | Other cells, mW | Half load, mW | Idle, mW | BIST, mW | Share of full load |
+========================+===============+===========+=================+===============+==========+==========+====================+
| clock tree of u_banks  | 10.360        |           |                 | 5.188         | 0.015    | 10.117   | 24.0%              |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| u_fft                  | 9.432         | 4.846     | 4.586           | 4.873         | 0.004    | 0.003    | 21.8%              |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| u_banks                | 7.760         | 6.143     | 1.617           | 3.967         | 0.003    | 6.213    | 18.0%              |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| clock tree of u_fft    | 5.019         |           |                 | 2.510         | 0.000    | 0.002    | 11.6%              |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| clock tree, shared     | 2.467         |           |                 | 1.837         | 1.208    | 2.498    | 5.7%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| clock tree of u_window | 1.438         |           |                 | 1.346         | 1.253    | 1.309    | 3.3%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| clock tree of u_result | 1.093         |           |                 | 0.547         | 0.000    | 0.002    | 2.5%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| u_xpower               | 0.934         | 0.676     | 0.258           | 0.466         | 0.002    | 0.010    | 2.2%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| u_window               | 0.896         | 0.779     | 0.117           | 0.821         | 0.676    | 0.676    | 2.1%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| u_result               | 0.872         | 0.862     | 0.009           | 0.455         | 0.000    | 0.006    | 2.0%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| u_refine               | 0.828         | 0.586     | 0.242           | 0.423         | 0.002    | 0.008    | 1.9%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| clock tree of u_refine | 0.588         |           |                 | 0.294         | 0.000    | 0.002    | 1.4%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| clock tree of u_seq    | 0.444         |           |                 | 0.311         | 0.178    | 0.451    | 1.0%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| clock tree of u_xpower | 0.349         |           |                 | 0.175         | 0.000    | 0.002    | 0.8%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| u_seq                  | 0.314         | 0.314     | 0.000           | 0.222         | 0.136    | 0.344    | 0.7%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| clock tree of u_regs   | 0.135         |           |                 | 0.135         | 0.135    | 0.135    | 0.3%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| u_regs                 | 0.095         | 0.095     | 0.000           | 0.095         | 0.096    | 0.096    | 0.2%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| u_peak                 | 0.080         | 0.046     | 0.034           | 0.041         | 0.001    | 0.001    | 0.2%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| clock tree of u_peak   | 0.044         |           |                 | 0.022         | 0.000    | 0.002    | 0.1%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| u_sync_core            | 0.012         | 0.012     | 0.000           | 0.012         | 0.012    | 0.012    | 0.0%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| top level              | 0.010         | 0.005     | 0.006           | 0.006         | 0.001    | 0.006    | 0.0%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| u_sync_bus             | 0.006         | 0.006     | 0.000           | 0.006         | 0.006    | 0.006    | 0.0%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| port buffers           | 0.005         | 0.000     | 0.005           | 0.003         | 0.000    | 0.000    | 0.0%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| clock tree of u_bist   | 0.002         |           |                 | 0.001         | 0.000    | 1.111    | 0.0%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| spare cells            | 0.000         | 0.000     | 0.000           | 0.000         | 0.000    | 0.000    | 0.0%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| u_bist                 | 0.000         | 0.000     | 0.000           | 0.000         | 0.000    | 0.962    | 0.0%               |
+------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+

The bank registers and their clock tree take 42% of the standard-cell power
at full load, more than the FFT engine with its tree (33%). The table below
splits the FFT engine of run 16 into its parts.

+-----------------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| Part                              | Full load, mW | Flops, mW | Other cells, mW | Half load, mW | Idle, mW | BIST, mW | Share of full load |
+===================================+===============+===========+=================+===============+==========+==========+====================+
| complex multiplier                | 6.518         | 2.768     | 3.750           | 3.349         | 0.003    | 0.003    | 15.1%              |
+-----------------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| butterfly, without the multiplier | 1.936         | 1.388     | 0.547           | 1.014         | 0.001    | 0.000    | 4.5%               |
+-----------------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| address generator                 | 0.552         | 0.516     | 0.036           | 0.294         | 0.000    | 0.000    | 1.3%               |
+-----------------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| FFT control and registers         | 0.392         | 0.174     | 0.218           | 0.198         | 0.000    | 0.000    | 0.9%               |
+-----------------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+
| twiddle table                     | 0.034         | 0.000     | 0.034           | 0.017         | 0.000    | 0.000    | 0.1%               |
+-----------------------------------+---------------+-----------+-----------------+---------------+----------+----------+--------------------+

Clock network by role
---------------------

The table below sorts the tree cells of run 16 by role, with each cell's
own power (pin load of its net included). Every leaf buffer and almost
every inner buffer and balance delay of the tree builder is
``sg13g2_buf_16``, whose internal energy per transition is four times that
of ``sg13g2_buf_4`` and whose input load is 17.0 fF against 3.7 fF. Of the
972 leaf buffers, 457 drive four sinks or fewer, and 362 drive seven.

+---------------------+-------+------------------------------------------------------------------------+---------------+---------------+----------+----------+
| Role                | Cells | Cell types                                                             | Full load, mW | Half load, mW | Idle, mW | BIST, mW |
+=====================+=======+========================================================================+===============+===============+==========+==========+
| clock gates         | 30    | 30 slgcp_1                                                             | 0.122         | 0.064         | 0.006    | 0.120    |
+---------------------+-------+------------------------------------------------------------------------+---------------+---------------+----------+----------+
| leaf buffers        | 972   | 972 buf_16                                                             | 11.466        | 6.258         | 1.049    | 7.471    |
+---------------------+-------+------------------------------------------------------------------------+---------------+---------------+----------+----------+
| inner buffers       | 435   | 429 buf_16, 4 buf_2, 2 buf_8                                           | 7.578         | 4.301         | 1.023    | 5.406    |
+---------------------+-------+------------------------------------------------------------------------+---------------+---------------+----------+----------+
| SRAM lead delay     | 3     | 2 dlygate4sd1_1, 1 buf_2                                               | 0.012         | 0.012         | 0.012    | 0.012    |
+---------------------+-------+------------------------------------------------------------------------+---------------+---------------+----------+----------+
| SRAM leaf buffers   | 12    | 11 buf_8, 1 buf_16                                                     | 0.151         | 0.076         | 0.000    | 0.155    |
+---------------------+-------+------------------------------------------------------------------------+---------------+---------------+----------+----------+
| SRAM lead trim      | 22    | 18 buf_2, 3 buf_1, 1 buf_8                                             | 0.092         | 0.046         | 0.000    | 0.095    |
+---------------------+-------+------------------------------------------------------------------------+---------------+---------------+----------+----------+
| bus clock balance   | 18    | 18 buf_4                                                               | 0.064         | 0.064         | 0.064    | 0.064    |
+---------------------+-------+------------------------------------------------------------------------+---------------+---------------+----------+----------+
| tree balance delays | 79    | 79 buf_16                                                              | 1.906         | 1.265         | 0.623    | 1.939    |
+---------------------+-------+------------------------------------------------------------------------+---------------+---------------+----------+----------+
| dummy loads         | 395   | 148 inv_1, 112 inv_4, 56 buf_8, 55 inv_2, 18 buf_16, 4 inv_8, 2 inv_16 | 0.545         | 0.278         | 0.010    | 0.368    |
+---------------------+-------+------------------------------------------------------------------------+---------------+---------------+----------+----------+

Idle
----

With no tile and a quiet bus, the clock still reaches the cells on the
free-running clocks. The table groups every cell that switches at idle by
what it serves: a tree cell by the sinks that it reaches, a flop by its
clock and unit. The shared trunk is the part of the core tree above the
block gate that feeds more than one group. The SAIF trace gives many pins a
single toggle at the start of the window; a cell with no more than two
toggles on any pin and no free-running clock is counted on that row. Shares
are of run 16's idle standard-cell power of 3.730 mW.

+-----------------------------------------------------+-------+------------+----------+----------------+---------------+
| What switches                                       | Cells | Tree cells | Idle, mW | Tree cells, mW | Share of idle |
+=====================================================+=======+============+==========+================+===============+
| core tree above the block gate, shared trunk        | 39    | 39         | 0.983    | 0.983          | 26.4%         |
+-----------------------------------------------------+-------+------------+----------+----------------+---------------+
| pixel port register, skid register and beat counter | 170   | 56         | 1.927    | 1.253          | 51.7%         |
+-----------------------------------------------------+-------+------------+----------+----------------+---------------+
| sequencer idle detection                            | 32    | 9          | 0.314    | 0.178          | 8.4%          |
+-----------------------------------------------------+-------+------------+----------+----------------+---------------+
| reset synchronizers                                 | 2     | 0          | 0.012    | 0.000          | 0.3%          |
+-----------------------------------------------------+-------+------------+----------+----------------+---------------+
| bus domain                                          | 79    | 45         | 0.414    | 0.313          | 11.1%         |
+-----------------------------------------------------+-------+------------+----------+----------------+---------------+
| clock gates, closed                                 | 2     | 2          | 0.004    | 0.004          | 0.1%          |
+-----------------------------------------------------+-------+------------+----------+----------------+---------------+
| branch to a closed gate                             | 5     | 5          | 0.057    | 0.057          | 1.5%          |
+-----------------------------------------------------+-------+------------+----------+----------------+---------------+
| start of the window only                            | 21466 | 0          | 0.007    | 0.000          | 0.2%          |
+-----------------------------------------------------+-------+------------+----------+----------------+---------------+
| leakage, standard cells                             |       |            | 0.011    | 0.000          | 0.3%          |
+-----------------------------------------------------+-------+------------+----------+----------------+---------------+

The 114 flops of the pixel port register, input skid register and beat
counter and the 56 leaf and branch buffers that clock them take half of
the idle power, and the trunk that carries the clock to them, the block
gate and the sequencer another quarter. The 79 balance delays of the tree
builder draw 0.623 mW of the idle figure, in the trunk and branches. The
bus domain is the bus clock's tree with its balance buffers, the 32
ungated bus handshake flops, the bus-domain gates and the bus
synchronizer.

Release 1.2 before routing
==========================

The power recovery of release 1.2 (specification, Power recovery) was
first measured on the tree database of run 23 (``runs/17_release_1_2.rst``),
before routing, with ``make power-breakdown POWER_ODB=...``: the bench runs
on the netlist written from that database, and the power is taken with
wire estimates from placement. The release 1.1 column is run 16's tree
database read the same way with the same activity, so that both columns
rest on the same method (``runs/16_clock_tree_power.rst``). Placement
estimates read about 7% below the final SPEF in run 16 (40.18 against
43.18 mW at full load), so these are not the release figures, which come
from the final netlist.

The groups compare as follows, in mW of standard cells at the typical
corner.

=============================== ============== ============== ============== ==============
Group                           Full, 1.1      Full, 1.2      Idle, 1.1      Idle, 1.2
=============================== ============== ============== ============== ==============
Clock network                   18.02          6.71           2.31           0.99
Clock pins of flops and macros  12.64          9.14           1.00           0.20
Flop internals                  2.97           2.81           0.02           0.01
Combinational logic             6.54           5.50           0.01           0.01
Standard cells                  40.18          24.18          3.35           1.21
=============================== ============== ============== ============== ==============

Half load reads 12.92 mW (53.4% of full load) and the BIST run 9.17 mW of
cells. The lines of the breakdown that each measure was aimed at moved as
below, at full load unless marked.

=========================================== ============== ============== ==============
Line                                        Release 1.1    Release 1.2    Estimate
=========================================== ============== ============== ==============
Clock network (tree measure)                18.02          6.71           -10.0
Pixel port branch, idle                     1.68           0.02           -0.96
Bus domain, idle                            0.39           0.16           -0.15
Bank registers and their tree               16.35          8.02           -3.85
Result unit and its tree                    1.85           1.18           -0.49
Complex multiplier                          6.56           5.77           -1.5
=========================================== ============== ============== ==============

The bank and result lines also fall by the tree measure, so they overstate
the finer enables alone. The multiplier saves less than estimated, because
the bypass adds 74 flip-flops and its select. At idle, the 135 balance
delays of ``buf_8`` in run 23's tree take 0.65 of the 1.21 mW, most of them
on the free-running branches to the ungated flip-flops, which the tree
builder delays to the depth of the gated branches. The tree stage therefore
builds the root and the balance delays of ``buf_4`` from commit
``154d1e0`` on. Run 24, the same placement with that tree, read 22.45 mW
at full load, 11.80 mW at half load (52.6%) and 0.72 mW at idle, with 104
balance delays of ``buf_4`` that take 0.25 mW at idle, and 7.86 mW of cells
in the BIST run.

Release 1.2 after routing
=========================

``make power-breakdown`` and ``make load-power`` on the final netlist of
run 39, the layout of release 1.3, which keeps the power recovery of
release 1.2, with its typical SPEF, give the figures below against run
16's final netlist, both read the same way with the same activity
(``runs/23_release_1_3_signoff.rst``). The standard-cell power at the three loads
meets the targets of release 1.2 (specification, Power recovery, section
Targets of release 1.2), and the BIST run draws 55.6% of the full load,
macros included. Run 25, the first layout of release 1.2, whose pins moved,
read 24.94, 13.12 and 0.86 mW.

=============================== ========= ========= ========= ========= ========= =========
Figure, mW at the typical       Full,     Full,     Half,     Half,     Idle,     Idle,
corner                          run 16    run 39    run 16    run 39    run 16    run 39
=============================== ========= ========= ========= ========= ========= =========
Clock network                   20.773    7.706     11.735    4.176     2.697     0.645
Clock pins of flops and macros  12.618    9.091     6.805     4.646     0.992     0.200
Flop internals                  2.915     2.729     1.777     1.599     0.022     0.005
Combinational logic             6.869     5.749     3.426     2.866     0.007     0.007
Leakage, standard cells         0.011     0.010     0.011     0.010     0.011     0.010
Standard cells                  43.18     25.29     23.75     13.30     3.73      0.87
Target of release 1.2                     30.0                17.0                1.2
Estimate of the plan                      25.8                13.9                0.86
=============================== ========= ========= ========= ========= ========= =========

Half load is 52.6% of full load (at most 57%) and idle 3.4% (at most 15%).
The BIST run draws 16.24 mW, 9.82 mW of it in standard cells, against
30.39 mW and 23.97 mW in run 16. The lines of the breakdown that each
measure was aimed at moved as below, at full load unless marked, with each
measure's estimated saving.

=========================================== ========= ========= ========= =========
Line, mW                                    Run 16    Run 39    Change    Estimate
=========================================== ========= ========= ========= =========
Clock network (tree measure)                20.77     7.71      -13.06    -10.0
Pixel port register and its branch, idle    1.93      0.02      -1.91     -0.96
Bus domain, idle                            0.41      0.14      -0.27     -0.15
Bank registers and their tree               18.12     9.32      -8.80     -4.34
Result unit and its tree                    1.97      1.03      -0.94     -0.49
Complex multiplier                          6.52      5.68      -0.84     -1.5
=========================================== ========= ========= ========= =========

The lines overlap: the bank, result and port lines fall by the tree
measure and by their gates together, so their changes overstate the gates
alone, and the clock network line includes the tree branches that the new
gates stop. The multiplier saves about half of its estimate, since the
bypass adds 74 flip-flops and its select, as measured before routing. The
flow measure of the plan (area script and downsizing, -0.5 mW) was
measured and not taken (``runs/16_clock_tree_power.rst``). Against the
placement estimates of run 24's tree database (22.45, 11.80 and 0.72 mW),
the final SPEF of run 39 reads 13% higher at full and half load and 20%
higher at idle, more than the 7% of run 16, since the smaller leaf buffers of the new
tree drive longer wires. The 30 clock buffers that the tune stage adds at
the crossings in run 25 (``runs/17_release_1_2.rst``, Run 25) change the
total by under 0.01 mW against run 24, which had none.

At idle, the shared trunk above the block gate takes 0.27 of the 0.87 mW,
the sequencer's idle detection 0.22 mW, the branches to the closed gates
0.18 mW and the bus domain 0.14 mW. The pixel port register, which took
half of run 16's idle power, now takes 0.02 mW behind its gate.

Static IR drop
==============

Sign-off's static analysis of run 39 (full load, typical corner, the ten
TopMetal1 taps on the north edge as sources) gives a worst drop of 4.66 mV
(0.39%) on VDD and 4.35 mV (0.36%) on VSS, against 1.6% at full load. Run
25 read 4.66 and 4.27 mV, and run 16 7.32 mV (0.61%) and 7.16 mV (0.60%)
at its higher power. The map below is of run 39.
``make ir-map`` draws the worst drop of each 8 x 8 um tile from the run's
node voltages into a picture (``scripts/ir_map.py``); the committed one is
``doc/ir_map.png``, made from the IR outputs of run 39's sign-off run with
``--record``, VDD above and VSS below, on one scale from no drop (dark
blue) to 4.66 mV (red). The drop is lowest near the outer taps at the
north-west and north-east corners, where no macro lies between the taps and
the rows, and highest in the middle of the logic and towards the south
macros, the furthest from the taps.

.. image:: ir_map.png

Simulation notes
================

Verilator ignores the timing checks of the kit's cell models, which leaves
the ``delayed_*`` copies of their pins undriven. The simulation therefore
uses a copy of the cell models, made at run time, in which each copy is tied
to its pin. The copy is exact for a simulation without delays.

Verilator 5.046 loses the falling edges of the testbench clock in its SAIF
trace. The simulation measures every input port of the block itself, and
the pins on the port nets take those figures.

OpenSTA limits the activity of a pin to one transition per slew. On a
netlist without a clock tree, the unbuffered gated clock nets have slews of
several nanoseconds, so their activity is cut and the ratios mean nothing.
The checks are run on a database with a clock tree.
