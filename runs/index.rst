=============
Run register
=============

.. sectnum::

Runs
====

The table lists every run that reached a stage worth recording. Timing is
at the slow corner (1.08 V, 125 C) in mode func with 5% OCV and 3% setup
uncertainty, ideal clocks before the tree. Runs 5 to 8, 10 to 12, 14, 16
to 18, 24 to 26, 29, 30, 32, 34 to 36, 38 and 39 are whole sign-off runs with extracted parasitics;
their hold figure is the worst over every mode and corner. Run 8 is the first to end in SIGNOFF
PASS, run 14, the layout of release 1.0, the first with the release bars,
run 16 the layout of release 1.1 with 1,328 spare cells, run 17 the
metal-only ECO trial on run 16's final database, and run 18 the same trial
with the stage holding every net that it did not touch. Run 25 is the
first layout of release 1.2, whose pins moved, run 26 the ECO trial on it, run 27 the fix for
the moved pins, taken to global routing only, run 30 the ECO trial on
run 25 that passes every check, and runs 29, 32 and 33 the rebuild with
the pins of release 1.1, none of them signed off. Run 34 is that rebuild
with the lead stage, the layout of release 1.2, and run 35 the ECO trial
on it. Run 36 is the layout of release 1.3, with the window's wake fix, and run
37 the ECO trial on it. Run 38 is release 1.3 laid out again at base
revision 4, whose sign-off run failed only the parasitics check on one net, and
run 39 run 38's layout with the wire order stage, the layout of release 1.3
that is signed off. Run 40 builds run 39's layout again, with
views byte-identical to run 39's, for the BIST simulation of the final
netlist with the BIST bench's added checks, and its figures are the flow's
own extraction. Run
9's sign-off run was stopped once its one failing check was understood, so
its figures are the flow's own extraction; run 10 is run 9's trim and final
stages again with the commit shown. Area is the standard-cell area
without the macros (0.594 mm\ :sup:`2`).

=== ================ ======== =========== ======== ========= ========= ========= ================= =========================
No  Run              Commit   Stage       WNS (ns) TNS (ns)  Hold (ns) Overflow  DRC               Cell area (um2)
=== ================ ======== =========== ======== ========= ========= ========= ================= =========================
1   first synthesis  a51bc97  synthesis   n/a      n/a       n/a       n/a       n/a               590,000 (41,598 cells)
2   placement        74d0f99  placement   +0.056   0.000     -0.555    not run   not run           673,173 (45,571 cells)
3   tree trial       cd40af6  global rte  -0.370   -4.364    -0.029    none      not run           53% of the core
4   designed tree    5cee28c  tree        +0.174   0.000     +0.026    not run   not run           53% of the core
5   route before     5cee28c  ECO         -0.028   -0.042    +0.033    none      0 (drc, router)   747,444 (47,801 cells)
    trim (sign-off)
6   after trim       5cee28c  sign-off    +0.036   0.000     -0.086    none      0 (drc, router)   747,758 (47,823 cells)
7   side-pair pins,  bcfffb7  sign-off    +0.049   0.000     +0.020    none      0 (drc, router)   about 750,000  
    reset hold
8   pins near limit  f45570b  sign-off    +0.036   0.000     +0.017    none      0 (drc, router)   750,296 (47,997 cells)
9   observation,     45a71b2, sign-off    +0.28    0.000     +0.013    none      0 (router)        774,908
    pixel register   10232f7  (stopped)   (flow)             (flow)
10  tap buffers at   25a4d69  sign-off    +0.265   0.000     +0.026    none      0 (drc, router)   779,733
    the SRAM pins
11  tune stage on    a66cea8  sign-off    +0.265   0.000     +0.032    none      0 (drc, router)   780,110
    run 10's trim
12  clean build,     a66cea8, sign-off    +0.265   0.000     +0.032    none      0 (drc), 1 open   780,150
    release run      6030df3  (release)                                          net (routing)
13  fixed tune on    (tune    partial     +0.265   0.000     +0.032    none      0 (drc, router)   780,143
    run 12's trim    stage)   sign-off
14  release 1.0,     fd500c4, sign-off    +0.265   0.000     +0.032    none      0 (drc, router)   780,143
    clean build      1c7b31a  (release)
15  unit centres     801a394  global      n/a      n/a       n/a       n/a       n/a               n/a
    without spares            placement
16  release 1.1,     96ebd12, sign-off    +0.265   0.000     +0.026    none      0 (drc, router)   812,251
    clean build      c8a8006  (release)
17  ECO trial on     b413bb4  ECO sign-   +0.265   0.000     +0.026    none      0 (drc, router)   812,250
    run 16                    off
18  ECO trial, other b32ae28  ECO sign-   +0.265   0.000     +0.026    none      0 (drc, router)   812,250
    nets held                 off
19  buf_4 leaves on  6338fad  tree        +0.247   0.000     -0.041    n/a       n/a               1,354,518 um2 with
    run 16 placement                                                                               macros
20  buf_8 root on    1d36331  tree        +0.246   0.000     +0.041    n/a       n/a               1,346,290 um2 with
    run 16 placement                                                                               macros
21  run 19 with      6338fad  tree        +0.126   0.000     -0.046    n/a       n/a               1,350,429 um2 with
    downsizing                                                                                     macros
22  release 1.2,     637b7ce  tree        -1.292   -18.455   +0.042    n/a       n/a               1,341,565 um2 with
    select after              (stopped)                                                            macros, placed
    adders
23  release 1.2,     f5ec21c, tune        +0.057   0.000     +0.030    none      0 (router)        1,373,486 um2 with
    carry-save sums  db7f1ef  (flow)                                                               macros at global rte
24  release 1.2,     154d1e0, sign-off    +0.015   0.000     +0.035    none      0 (drc, router)   784,247
    buf_4 root       6e75668  (views
                              old)
25  release 1.2,     63c86ae, sign-off    +0.020   0.000     +0.025    none      0 (drc, router)   784,764
    tune fixes       0d2fd3d  (release)
26  ECO trial on     0d2fd3d  ECO sign-   +0.025   0.000     +0.023    none      0 (drc, router)   784,764
    run 25                    off
27  fixed pins       01e2106  global rte  -0.007   -0.007    +0.036    none      not run           1,367,321 um2 with
                                                                                                   macros at global rte
28  ECO trial,       8a675c5  ECO sign-   n/a      n/a       n/a       none      stopped in drc    784,764
    branch ahead              off
    of the leaf               (stopped)
29  release 1.2,     b0167d8  sign-off    +0.014   0.000     +0.026    none      0 (drc, router)   782,640
    pins of 1.1               (record,
                              failed)
30  ECO trial on     ba740d8  ECO sign-   +0.025   0.000     +0.025    none      0 (drc, router)   784,764
    run 25, branch            off
    beside the leaf
31  ECO stage on     ba740d8  ECO stage   n/a      n/a       n/a       none      0 (router)        n/a
    run 29                    and own
                              checks
32  tune fixes on    7c23925  sign-off    +0.002   0.000     +0.027    none      0 (drc, router)   782,670
    run 29's trim
33  tune lead        2e6474e  final       +0.043   0.000     +0.027    none      not run           n/a
    window on run             (flow,      (flow)             (flow)
    29's trim                 stopped)
34  release 1.2,     192fd4a, sign-off    +0.002   0.000     +0.014    none      0 (drc, router)   782,794
    lead stage on    81eabdf  (record,
    run 32's tune             release)
35  ECO trial on     81eabdf  ECO sign-   +0.002   0.000     +0.014    none      0 (drc, router)   782,794
    run 34                    off
36  release 1.3,     545e7dd, sign-off    +0.036   0.000     +0.024    none      0 (drc, router)   783,231
    wake fix, lead   0af5091, (record,
    stage repair     4f036c0  release)
37  ECO trial on     e769750  ECO sign-   -0.069   -0.069    +0.024    none      0 (drc)           783,231
    run 36                    off
38  release 1.3,     d127838, sign-off    +0.052   0.000     +0.008    none      0 (drc, router)   782,906
    base revision    0d1b6bc  (record,
    4                         FAIL:
                              parasitics)
39  run 38 with the  fa93809, sign-off    +0.052   0.000     +0.008    none      0 (drc, router)   782,906
    wire order       3961a1c  (record,
    stage                     release)
40  run 39's layout  cf39c8b  final       +0.074   0.000     +0.007    none      not run           782,906
    built again for           (flow)
    the BIST bench
=== ================ ======== =========== ======== ========= ========= ========= ================= =========================

Records
=======

- ``01_first_synthesis.rst``: cell count per unit and the choice of
  ``FFT_POINTS``.
- ``02_re_estimator_spacing.rst``: why the re-estimator's products span four
  bins.
- ``03_placement.rst``: the first placed design on the macro ring.
- ``04_clock_tree_trial.rst``: the first clock tree with the SRAM lead, and
  global route.
- ``05_clock_tree_design.rst``: leaf buffers and trims on the SRAM branch,
  and the bus clock delay.
- ``06_route_and_signoff.rst``: detailed route, the ECO and trim stages on
  extracted parasitics, and the whole sign-off runs.
- ``07_sram_pins_and_signoff.rst``: buffers at the SRAM pins near their
  limits and a delay on the reset synchronizer input in the trim stage, the
  first whole run that passes, the strict antenna reading, and the
  extraction fault of a clean build.
- ``08_closure_rebuild.rst``: the rebuild with the SRAM pin observation,
  the registered pixel port, the flow's reset hold and the far-input
  diodes; the faults found on the way and the SRAM pin slews of runs 9 and
  10.
- ``09_final_netlist_bist_latency.rst``: BIST with good and faulty memories
  and the latency and period on the final netlist of run 10.
- ``10_tune_stage.rst``: the tune stage after the trim stage (driver sizes
  for slew, the SRAM leads again, the bus clock at the crossings), runs 11
  and 12, the open net of run 12's release run and its fix, and run 13.
- ``11_release.rst``: run 14, the clean build and the release sign-off run
  of release 1.0, BIST and latency on its final netlist, BIST power, and
  the ``A_DOUT`` load of the tune stage.
- ``12_release_1_1.rst``: runs 15 and 16, the unit centres for the spare
  clusters, the two stopped starts, the clean build and the release
  sign-off run of release 1.1.
- ``13_eco_trial.rst``: run 17, the metal-only ECO trial on run 16's final
  database: the change, the spares taken, the nets routed again, its
  sign-off and own checks, and timing before and after.
- ``14_eco_hold.rst``: run 18, the ECO trial again with every untouched net
  held as fixed wiring: the hold, the nets routed again, its sign-off and
  own checks, and timing before and after.
- ``15_router_markers.rst``: the router's 148 Metal spacing markers on run
  16's routing, which sign-off's deck passes: the clock nets' nondefault
  spacing rule, the kinds and their rules, the stages that leave them, and
  the tree stage's change for release 1.2.
- ``16_clock_tree_power.rst``: runs 19 to 21, the tree stage again on run
  16's placement with smaller cells, measured by the power breakdown, and
  the downsizing trial.
- ``17_release_1_2.rst``: runs 22 to 25 and 27, the rebuild of release 1.2
  with the power recovery, the multiplier's last stage that stopped run
  22, run 23's sign-off misses and the trim stage's fix, run 24's sign-off
  and the tune stage's two fixes, run 25 (the first layout of release 1.2) with
  its sign-off, own checks and release run, the moved pins and their fix
  judged to global routing in run 27.
- ``18_eco_trial_1_2.rst``: runs 26, 28 and 30, the metal-only ECO trial
  on run 25's final database, with the far spare flop on its cluster's
  ``buf_8`` fed from its leaf (run 26) and from ahead of its leaf (run 28),
  and on the spare ``buf_8`` nearest the net ahead of its leaf, as a
  sibling of the leaf (run 30, every check passes).
- ``19_release_1_2_pins.rst``: runs 29, 31, 32 and 33, the rebuild of
  release 1.2 with every pin at release 1.1's position: run 29's flow and
  its failed sign-off (one SRAM output's load, two SRAM clock leads), the
  ECO stage on its database, and the tune stage's fixes (runs 32 and 33).
- ``20_release_1_2_lead.rst``: runs 34 and 35, the lead stage on run 32's
  tune database in three rounds, the sign-off with the record and the
  release run of release 1.2, its power and IR drop, and the metal-only
  ECO trial on its final database.
- ``21_release_1_3.rst``: runs 36 and 37, the layout of release 1.3 with
  the window's wake fix: the fault and its tests, the flow from a clean
  clone, the setup miss of the final extraction and the lead stage's
  repair on extraction, the sign-off with the record, the release run, and
  the metal-only ECO trial on its final database, which misses setup.
- ``22_release_1_3_base_4.rst``: run 38, release 1.3 laid out again at
  base revision 4: the flow from a clean clone and its sign-off run with
  the record, which fails the parasitics check on one net.
- ``23_release_1_3_signoff.rst``: run 39, the split RC network of run
  38's one net, its cause in the extraction's ordering of the stored
  wire, the wire order stage, and the sign-off with the record and the
  release run of release 1.3.
- ``24_bist_bench_final_netlist.rst``: run 40, the BIST bench's checks
  of ``bist_fail`` and STATUS between a request and its end, seen failing
  on the RTL with the fault and passing on the final netlist.
