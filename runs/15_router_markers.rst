======================================
Router markers on run 16's routing
======================================

When the detailed router opens run 16's final database in a session of its
own, its first pass reads 148 Metal spacing markers (``make eco-null``,
``13_eco_trial.rst``), while sign-off's DRC deck passes the same layout
with no marker. This record settles which of the two is right, finds the
stages that leave the markers, and states the change that the rebuild of
release 1.2 makes. No input of the flow was changed and no layout was
built. Every run below read run 16's databases and GDS and wrote only
outside its build.

Checker
=======

The router's standalone checker, ``drt::check_drc -output_file``, reads
none of the markers: on run 16's ``6_final.odb`` it wrote an empty report
(195 s, four threads). The first pass of a routing session does read them,
so the check runs that pass alone. ``detailed_route -droute_end_iter 0``
stops after iteration 0, which on a routed database is incremental: it
keeps every net that has a wire, repairs nothing and reports what it finds.
The database is never written.

``make router-check`` (``scripts/router_check.tcl``) runs that pass on
``ROUTER_CHECK_ODB`` with four threads and writes the router's report to
``ROUTER_CHECK_OUT``. For every marker it lists the shapes of each source
on the marker's layer that touch the marker, and the source's own wiring
within one minimum width of it (``shapes.txt``). It stops on a database
with an unrouted net, since the first pass would route that net instead of
reading it. ``scripts/router_markers.py`` then sorts the markers by rule,
layer and the objects on each side, and fails on any marker. It also fails
when the report is missing, when it holds a line that it cannot read, when
its count differs from the router's own count in the log, or when the log
ends before the shapes were listed. ``make router-check-bad`` shows each of
these four damages rejected on a copy of a finished check.

On run 16's final database the pass reads exactly the set of eco-null's
first pass, in another order (``make router-check``, 14 minutes on four
threads, of which 5 in the pass itself):

.. code-block:: text

   ROUTER CHECK: 0 nets without a wire
   [INFO DRT-0199]   Number of violations = 148.
   Viol/Layer      Metal1 Metal2
   Metal Spacing      136     12
   ROUTER CHECK: 148 markers in .../final/markers.rpt, their shapes in .../final/shapes.txt

Kinds
=====

Every marker has on one side a clock net that carries a nondefault rule of
the tree builder. The tree stage gives ``clock_tree_synthesis`` no
``-apply_ndr``, so the builder applied its default strategy, and 178 of the
1,573 clock nets carry one of 36 rules ``CTS_NDR_0`` to ``CTS_NDR_35``, one
for each clock net that the builder found. Each rule keeps the kit's widths
and doubles the spacing. The builder's own delay buffers (``delaybuf_*``,
driving ``delaynet_*``) are among them, and so are the bus clock's delay
chain (``bus_balance_*``) and the SRAM lead chain (``sram_lead_*``), which
the tree stage inserts afterwards and whose nets take the rule of the net
that they split. The other side is a supply
pin of the same cell, an obstruction of the same cell, another net, or the
clock net itself.

The kinds on run 16's final database are given below, as
``router_markers.py`` sorts them after ``make router-check`` (the spacing
is that of the closest shapes of the two sides):

.. code-block:: text

   Rule           Layer  Count  Sides                                             Closest shapes (um)
   Metal Spacing  Metal1   113  clock net (NDR): pin+via / supply net: pin        0.180 to 0.270
   Metal Spacing  Metal1    16  clock net (NDR): via / supply net: pin            0.190 to 0.315
   Metal Spacing  Metal2     7  clock net (NDR): wire / signal net: via+wire      0.275 to 0.280
   Metal Spacing  Metal1     3  clock net (NDR): pin+via / instance: obstruction  0.195 to 0.195
   Metal Spacing  Metal1     3  clock net (NDR): pin+via / same object            -
   Metal Spacing  Metal2     2  clock net (NDR): via+wire / same object           -
   Metal Spacing  Metal2     2  clock net (NDR): via+wire / signal net: wire      0.280 to 0.280
   Metal Spacing  Metal1     1  clock net (NDR): via / instance: obstruction      0.195 to 0.195
   Metal Spacing  Metal2     1  clock net (NDR): wire / signal net: wire          0.356 to 0.356
   ROUTER MARKERS FAIL: 148 markers in 9 kinds

They fall into five kinds, which the rest of this record uses. A sixth,
a Metal2 wire against the Metal2 pad of a grid via on a rail, is found in
the databases of the detailed route and trim stages only. The 129
markers at a supply pin are those that earlier records called markers
against the rails. All but one lie against the VDD or VSS pin fingers of
the cell that drives the clock net (111 at ``sg13g2_buf_16`` tree and delay
buffers, 16 at ``sg13g2_buf_4`` cells of the bus clock's delay chain, one
at a ``sg13g2_dlygate4sd1_1`` of the SRAM lead chain), one lies against a
neighbouring cell's pin, and none against a rail itself. 34 of the 148
lie in the patch by the ``s_axi_awaddr[3]`` pin, at the bus clock's delay
chain: the 16 at its cells' supply pins and 18 of the 19 others. The last
one is at (1048.42, 215.98).

====== ================================================================ ====== ===================
Layer  Clock net with the rule, against                                 Count  Spacing (um)
====== ================================================================ ====== ===================
Metal1 a supply pin of the driving cell, at a Via1 on the output pin    129    0.180 to 0.315
Metal1 an obstruction of the driving cell, at a Via1 on the output pin  4      0.195
Metal1 its own shapes, a notch between a via pad and its pin            3      0.18, 0.21, 0.29
Metal2 a wire or via of another net                                     10     0.275 to 0.356
Metal2 its own shapes, a notch between a via pad and a wire             2      0.28, 0.28
====== ================================================================ ====== ===================

Geometry and rules
==================

One marker of each kind was measured on run 16's database (shapes from
``shapes.txt``) and on its final GDS with KLayout, which ran the kit's
spacing rules and a space check at the rule's spacing in a window of 3 um
around each marker. The table gives the two shapes, their widths, the
parallel run and the spacing as measured on the GDS, and for the last row,
which is found on the trim stage's database only, as read from that
database.

========================= ========================================== ====================================== ======== ========= ========
Kind                      Clock net side                             Other side                             Parallel Spacing   Rule
                                                                                                            run (um) (um)      (um)
========================= ========================================== ====================================== ======== ========= ========
Supply pin                ``clknet_1_0_2_clk_regs``: X pin bar of    VDD pin finger of the same cell        0.26     0.180     0.36
                          ``clkbuf_1_0_2_clk_regs`` (buf_16),        (652.760 305.960 653.020 307.420),
                          0.16 wide (652.250 307.600 657.610         0.26 wide
                          307.760), with a Via1_XY pad (0.29 x
                          0.21) at (653.280, 307.860)
Supply pin, via alone     ``clknet_1_0_1_u_fft.gclk``: Via1_YY pad   VDD pin finger (932.480 720.740        0.29     0.215     0.36
                          (932.055 720.995 932.265 721.285)          932.740 722.200), 0.26 wide
Obstruction               ``net18403``: Via1_XY pad (1615.535        obstruction of ``bus_balance_818418``  0.385    0.195     0.36
                          28.035 1615.825 28.245) on the X pin       (buf_4), 0.26 high (1615.440 28.440
                          (1614.505 28.075 1615.785 28.245)          1616.190 28.700)
Own notch, Metal1         ``net18396``: Via1_XY pad (1616.495        the same net's X pin finger (1615.945  0.04     0.290     0.36
                          35.595 1616.785 35.805) on the pin bar     34.670 1616.205 37.195), 0.26 wide
Another net               ``net18398``: wire 0.20 wide (1613.660     ``net17225``: Via1_XY top pad          0.215    0.280     0.42
                          24.260 1613.860 26.140)                    (1614.140 24.185 1614.340 24.475)
Another net, corners      ``delaynet_68_clk``: wire corner at        ``u_banks/_1400_``: wire corner at     none     0.356     0.42
                          (1048.700, 216.200)                        (1048.420, 215.980)
Own notch, Metal2         ``s_axi_aclk``: Via1_XY top pad (1620.380  the same net's wire (1620.860 39.380   0.045    0.280     0.42
                          39.335 1620.580 39.625)                    1621.060 40.420), 0.20 wide
Supply grid via (trim     ``delaynet_0_s_axi_aclk``: wire 0.20 wide  VDD grid via pad on the rail, 0.29     0.29     0.230     0.42
stage, database only)     (1943.900 296.840 1944.100 299.560)        wide (1936.090 298.475 1943.670
                                                                     298.765)
========================= ========================================== ====================================== ======== ========= ========

The router applies the spacing of the net's nondefault rule, which the tree
builder wrote into the database (shown as it stands in run 16's final DEF,
in database units of 1 nm):

.. code-block:: text

   - CTS_NDR_1
     + LAYER Metal1 WIDTH 160 SPACING 360
     + LAYER Metal2 WIDTH 200 SPACING 420

For every other pair it applies the spacing tables of the platform's
technology LEF, whose values are the kit's:

.. code-block:: text

   LAYER Metal1                                 LAYER Metal2
     SPACINGTABLE                                 SPACINGTABLE
     PARALLELRUNLENGTH 0.00  1.00  10.00          PARALLELRUNLENGTH 0.00  1.00  10.00
     WIDTH 0.00        0.18  0.18  0.18           WIDTH 0.00        0.21  0.21  0.21
     WIDTH 0.30        0.18  0.22  0.22           WIDTH 0.39        0.21  0.24  0.24
     WIDTH 10.0        0.18  0.22  0.60 ;         WIDTH 10.0        0.21  0.24  0.60 ;

The kit's layout rules document (SG13G2 Layout Rules, Rev. 0.4) gives the
same values in section 5.16 Metal1, rules M1.b (space or notch 0.18 um) and
M1.e (0.22 um when at least one line is wider than 0.3 um and the parallel
run is more than 1.0 um), and in section 5.17 Metal(n=2-5), rules Mn.b
(0.21 um) and Mn.e (0.24 um beside lines wider than 0.39 um over more than
1.0 um). The kit's KLayout deck checks M1.b and M2.b as a Euclidean space
check of 0.18 and 0.21 um, and M1.e and M2.e as a separation of 0.22 and
0.24 um from the parts of the layer wider than 0.3 and 0.39 um over a
projection of more than 1.0 um. Sign-off ran both on run 16's GDS.

In each window (twelve in all, around the markers above and the other
notches) the space checks at 0.18 um (Metal1) and 0.21 um (Metal2) and the
wide-line checks at 0.22 and 0.24 um found no pair, while the check at the
rule's spacing (0.36 and 0.42 um) found the pairs above. A via pad on a pin
bar makes a part wider than 0.3 um, but no pair beside such a part runs in
parallel for more than 1.0 um, so M1.e does not apply there. Every marker
of run 16's routing is therefore closer than the clock nets' own doubled
spacing and at least the kit's spacing apart: the deck is right for the
kit, and the router applies a rule of the design that is stricter than the
kit. The pairs at a supply pin are the
cells' own layout (the buffer's VDD finger is 0.180 um from its X pin), and
the router counts them only because the clock net's via sits on that pin.

Which rule the router applies was shown on a copy of run 16's final
database in memory: with the rule taken off all 178 nets and nothing else
changed, the same first pass read no marker (11 minutes):

.. code-block:: text

   EXPERIMENT: nondefault rule cleared on 178 nets
   ROUTER CHECK: 0 nets without a wire
   [INFO DRT-0199]   Number of violations = 0.
   ROUTER MARKERS PASS: 0 markers

Stages
======

The check ran on the database of each routed stage of run 16. The counts by
kind are given below. The detailed route stage writes its database once
after routing (``5_2_route_first.odb``) and again after its antenna rounds,
and both read the same 261 markers, so every kind is made by the router
itself and not by a later edit.

====================================== ============ ========= ======== ======== ======== ========
Kind                                   Route, first Route     ECO      Trim     Tune     Final
====================================== ============ ========= ======== ======== ======== ========
Metal1, supply pin                     163          163       124      120      129      129
Metal1, obstruction of the cell        12           12        2        3        4        4
Metal1, own notch                      6            6         2        4        3        3
Metal2, another net                    50           50        25       9        10       10
Metal2, own notch                      28           28        1        4        2        2
Metal2, supply grid via                2            2         0        2        0        0
Total                                  261          261       154      142      148      148
====================================== ============ ========= ======== ======== ======== ========

Each stage after detailed routing reads the database of the stage before
it, and its own router meets markers of these kinds in its first passes.
Those passes are incremental and leave them, and the fourth pass clears
them before the stage writes its database with no violation. In the tune
stage of run 16 the Metal1 spacing markers stood at 119 through the second
and third passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 971.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4 Metal5
   Metal Spacing      126      0     57      0     31      0      7      4
   [INFO DRT-0199]   Number of violations = 214.
   Viol/Layer      Metal1 Metal2 Metal3 Metal5
   Metal Spacing      119     35      0      0
   [INFO DRT-0199]   Number of violations = 185.
   Viol/Layer      Metal1 Metal2 Metal3
   Metal Spacing      119     23      0
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The clearing does not last. 73 of the final database's 129 markers at a
supply pin stand, with the same box and nets, in the databases of the
detailed route, ECO, trim and tune stages, although the router of each of
these stages ended at 0 violations. In ``make eco-null`` on run 16, 72 of
the 129 cleared on nets whose wiring the router left exactly as it was, and
the nets of the other 76 markers were drawn again. Near its pins the router
tapers a clock net to the default rule, and the stored wiring marks every
clock net shape of the measured markers so, as in this part of run 16's
final DEF:

.. code-block:: text

   - net18398 ( bus_balance_418414 A ) ( bus_balance_318413 X ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_31
     + ROUTED Metal2 TAPER ( 1612800 24360 ) ( 1613760 * )
     NEW Metal2 TAPER ( 1613760 24360 ) ( * 26040 )

A later session applies the doubled spacing to these shapes all the same.
Each routing session therefore leaves markers wherever it tapered a clock
net with the rule close to another shape, and the next session meets them.

Every kind is thus made by the detailed route stage, and again by each
later stage where it routes a clock net with the rule. The table below
gives, for each marker of the final database, the first stage from which it
stands unchanged in every later database. The tune
stage's database and the final database hold the same 148 markers, since
the final stage does not route.

====================================== ============= ======= =======
Kind                                   Detailed      Trim    Tune
                                       route
====================================== ============= ======= =======
Metal1, supply pin                     73            5       51
Metal1, obstruction of the cell        0             1       3
Metal1, own notch                      0             2       1
Metal2, another net                    0             0       10
Metal2, own notch                      0             0       2
Total                                  73            8       67
====================================== ============= ======= =======

Fix for release 1.2
===================

The tree stage of release 1.2 builds its trees with ``-apply_ndr none``, so
that no net carries a spacing rule that the router keeps within one session
only. Clock nets are then routed to the kit's spacing, which the deck
checks and the router holds across sessions, and the experiment above shows
the router reading no marker on run 16's geometry under those rules. The
rebuild runs ``make router-check`` on its final database, and it must pass
beside sign-off's DRC.

A routing pass at the end of the flow that clears the markers was not
chosen, because the markers are drawn again by every session that routes
a clock net, as the stage counts show, and a pass that clears them in its
own session leaves the same markers for the next one.

The cost is in capacitance. Run 16's typical extraction gives the 178 nets
0.89 pF to ground and no coupling. If they take the coupling share of the
other clock nets (5.54 pF of coupling against 8.44 pF to ground), they add
about 0.6 pF, or about 0.1 mW at 137 MHz and 1.20 V if every one of them
switched in every cycle. This is an estimate, and the rebuild's power
breakdown is the measurement. The rebuild's tree is new in any case
(specification, Clock tree), so its clock nets are routed again from the
start.

Commands
========

Every run read run 16's build (``B`` below), wrote elsewhere and used four
threads. The commands and their result lines were:

.. code-block:: text

   drt::check_drc -output_file ... on B/flow/6_final.odb
       empty report
   make router-check ROUTER_CHECK_ODB=B/flow/6_final.odb ROUTER_CHECK_OUT=...
       ROUTER MARKERS FAIL: 148 markers in 9 kinds   (make exits 2)
   scripts/router_check.tcl and router_markers.py, as make router-check runs them, on B/flow/NAME.odb
       5_5_tune 148, 5_4_trim 142, 5_3_eco 154, 5_2_route 261, 5_2_route_first 261 markers
   make router-check-bad ROUTER_CHECK_OUT=...   (the final database's output)
       router-check-bad: every damaged copy is rejected
   a copy of scripts/router_check.tcl that clears every nondefault rule after read_db, on B/flow/6_final.odb
       ROUTER MARKERS PASS: 0 markers
   KLayout on B/flow/final.gds, twelve windows of 3 um around markers
       no pair under M1.b, M1.e, M2.b or M2.e; pairs under 0.36 and 0.42 um

Not checked
===========

- The fix was not built. Only the geometry of run 16 was read without the
  rule, and the new tree and its routing will differ.
- Why a later session applies the doubled spacing to shapes that the
  database marks as tapered was not traced in the router's source. The
  cause is inferred from the counts, from eco-null and from the DEF.
- The coupling estimate rests on the extraction of other nets, not on an
  extraction without the rule.
- A closing routing pass followed by a fresh check was not tried on a copy;
  the stage counts and eco-null stand for it.
- Sign-off's DRC was not run again; its pass on run 16 stands.
