=====================================================================
Run 39: release 1.3 signed off at base revision 4
=====================================================================

Run 38 failed sign-off only on its parasitics check, on one net of 52,733
(``runs/22_release_1_3_base_4.rst``). Run 39 is run 38's layout with a
wire order stage before the final stage. It changes no shape, and its
sign-off runs with the record and with the release bars end in SIGNOFF
PASS with every own check passing.

Cause
=====

``u_fft.u_agu/net16700`` is driven by the placement buffer ``place16701``
(``sg13g2_buf_1``) and has six loads. The router stores its wire as 17
loose paths, one for each segment, via and patch. At the Metal2 point
(990.24, 497.28) um three Metal2 segments, the Via1 of ``_632_`` (A2),
the Via2 to the Metal3 jumper and a patch meet. Before it extracts a net,
the extraction orders its wire into trees from the driver, and with the
paths in the router's order it left one branch out. The flow's own
extraction of every routed stage (5_2_route to 6_final) holds the same
split, so the net was cut from detailed routing on, and OpenDB's ordering
run on the stored wire alone reproduces it (two trees, the second starting
at ``_511_`` A2).

Routing the net again does not mend it. With the wire destroyed and the
net routed again incrementally (global and detailed), the router wrote the
same 17 paths in the same order and the extraction split the net as
before. With the Metal3 path or the Via2 at that point stored first, the
ordering gives one tree holding all seven pins. Taking out both patches
does not help.

Fix
===

``scripts/rc_trees.py`` lists the nets of a SPEF whose resistor network
does not join every pin of their ``*CONN`` section. On run 38 it finds
the one net in the extraction of every routed stage and in sign-off's
SPEF, and none in run 36's final extraction:

.. code-block:: text

   RC TREES: 1 of 52733 nets with two or more pins not joined      (run 38, 6_final_typ.spef)
   RC TREES: not joined: u_fft.u_agu/net16700
   RC TREES: 0 of 52782 nets with two or more pins not joined      (run 36, 6_final_typ.spef)

The wire order stage (``flow/wire_order.py``, ``fa93809``) extracts the
lead stage's database and lists the split nets. For each one it puts each
path in turn at the head of the wire in a copy of the database until the
ordering gives one tree with every pin, and writes that order into
``5_7_order.odb``. The result is extracted and listed again, and the stage
fails if a net is still split. The final stage also fails on a split net
in its own extraction. Given a net that is not split (``u_fft.u_agu/_000_``,
or the buffer's input net ``net16701``), the stage stops with "orders into
one tree as stored; its split is not from the order" and exit status 1.

The DEF of ``5_6_lead.odb`` and of the stage's database hold the same
sorted set of routed segments for every one of the 52,762 nets, so only
the stored order changed.

Flow
====

Run 39 is ``make gds THREADS=8`` in a clean clone of ``fa93809`` on a copy
of run 38's build folder. Only the new stage, the final stage and the GDS
ran again:

.. code-block:: text

   RC TREES: 1 of 52733 nets with two or more pins not joined
   WIRE ORDER: u_fft.u_agu/net16700: 17 paths, stored order gives 2 trees
   WIRE ORDER: u_fft.u_agu/net16700: path 1 first gives one tree with all 7 pins
   RC TREES: 0 of 52733 nets with two or more pins not joined
   TIMING slow (extracted): setup wns 0.074 tns 0.000, hold wns 0.122 tns 0.000
   TIMING fast (extracted): setup wns 2.627 tns 0.000, hold wns 0.007 tns 0.000

The views are byte for byte those committed from run 38 (LEF and the three
Liberty views), so none were committed again.

Sign-off
========

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in that clone with
the lock folder beside it and took 41 minutes. Every check passed, and
every own check passed in the same run. Its figures are committed in
``runs/signoff.csv`` (``3961a1c``).

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 288 s
   PASS  slack        78 of 78 items passed, 307 s
   PASS  lvs          10 of 10 items passed, 609 s
   PASS  drc          3 of 3 items passed, 1766 s
   SIGNOFF PASS toyon_pcr: 31 passed; not applicable: frozen, levels, record

The release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
clean clone of ``3961a1c`` with the lock folder beside it and a copy of
run 39's build folder, took 31 minutes and ended in SIGNOFF PASS, with
the record's 20 figures matched and every own check passing:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   PASS  parasitics   3 of 3 items passed, 296 s
   PASS  drc          3 of 3 items passed, 679 s
   SIGNOFF PASS toyon_pcr: 32 passed; not applicable: frozen, levels

The table compares run 36, the earlier layout of release 1.3 at base
revision 3, with run 39.

=============================== ============ ============
Figure                          Run 36       Run 39
=============================== ============ ============
Setup, slow corner (ns)         +0.036       +0.052
Hold, fast corner (ns)          +0.024       +0.008
Sign-off power (mW)             29.12        29.13
Cells, full load (mW)           25.27        25.29
Cells, half load (mW)           13.29        13.30
Cells, idle (mW)                0.88         0.87
BIST, of full load              55.0%        55.6%
SRAM clock leads (ns)           0.925-0.978  0.911-0.984
Worst crossing (ns)             +0.236       -0.090
Worst IR drop, VDD (mV)         4.69         4.66
Cell area (um2)                 783,231      782,906
Synthesis cells                 44,081       44,091
=============================== ============ ============

Open
====

- Hold at the fast corner is +0.008 ns, on ``A_DIN[19]`` of
  ``g_buf[2].g_bank[1]`` from its own data register.
- The wire order stage handles nets between cells only; a split net with
  a port stops it.
