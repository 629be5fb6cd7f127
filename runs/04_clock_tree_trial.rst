===========================================
Run 3: clock tree and global route trial
===========================================

The first clock tree (``make cts``, then ``make groute``) was built on the
placement of run 2. The SRAM gate's input was cut before the tree builder ran
and its output given a temporary clock, so that the SRAM branch became a tree
of its own instead of being padded level with the registers (the stock tree
clocked the SRAMs 0.2 ns after the registers). After the tree the gate went
back on the root, and a loop added delay cells ahead of it toward a lead of
0.95 ns. The root of ``s_axi_aclk`` was delayed by about 1.9 ns to the mean
register arrival of ``clk``.

============================ ===================== =====================
Figure                       After tree and repair At global route
============================ ===================== =====================
Setup WNS / TNS, slow (ns)   +0.060 / 0            -0.370 / -4.364
Hold WNS / TNS, slow (ns)    +0.028 / 0            -0.029 / -0.043
Hold WNS / TNS, fast (ns)    +0.033 / 0            -0.027 / -0.101
SRAM lead, slow (ns)         0.796 to 0.972        0.810 to 1.002
SRAM lead, fast (ns)         0.359 to 0.433        0.373 to 0.456
Utilization                  53%                   53%
Overflow                                           none
============================ ===================== =====================

The lead missed its window of 0.9 to 1.0 ns at six macros (0.80 to 0.85 ns,
all of buffer 2 and two others). The trim pass, which put one ``buf_1``
ahead of macros that arrived more than 60 ps early, added about 0.15 ns per
macro, more than the offsets it corrected, and split the twelve macros into
two groups. The worst setup paths at global route lie in the partial-product
stage of ``pcr_cmul``, which lost the expected 0.4 to 0.6 ns between the tree
and global route. Global route had no overflow on any layer (Metal2 40.9%,
Metal3 42.8% of capacity).

The next attempt builds the SRAM branch by hand (one leaf buffer at each
macro, driven from a balanced trunk), tunes the lead after repair, builds the
bus clock delay from tree buffers so that both corners stay balanced, and
repairs setup with about 0.3 ns of margin at the tree stage.

Not checked: detailed routing, the register spread of the skew figure
(``report_clock_skew`` read 2.98 ns from clock gate pins, not registers).
