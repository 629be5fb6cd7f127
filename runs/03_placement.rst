=====================
Run 2: placement
=====================

The flow placed the design on the macro ring of the specification: buffer 0
along the north edge, buffer 1 along the south edge with five gaps of about
91 um for the south pins, and the two halves of buffer 2 against the west and
east edges. The core is 2131.68 x 1183.14 um (die 2172.00 x 1228.50 um),
derived in ``flow/floorplan.tcl`` from the synthesized and scan cell area at
52% utilization and an aspect of 1.8.

.. code-block:: text

   die 2172.00 x 1228.50 um, core 2131.68 x 1183.14 um
   cells 45571 (673173 um2), macros 12 (593862 um2), utilization 50.2%
   TIMING func: setup wns 0.056 ns, tns 0.000 ns, hold wns -0.555 ns

The worst setup paths run from ``px_valid`` into the skid register of
``pcr_window`` (+0.06 ns) and through the partial-product stage of the
complex multiplier (about +0.1 ns). The hold misses lie on the SRAM data
inputs, which the planned clock lead of 0.9 to 1.0 ns at the SRAMs must cover
after the tree. A first pdngen run with Metal5 straps over the rows failed
with PDN-0179, because each strap blocked the rail via stacks near it, so
Metal5 now crosses only the macros.

Setup repair runs with a margin of 0.1 ns. Without the margin legalization
left -0.06 ns.

Not checked: the clock tree, global routing and congestion, IR drop.
