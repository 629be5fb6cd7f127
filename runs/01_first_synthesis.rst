=================================
Run 1: first synthesis
=================================

The first synthesis of the complete RTL at ``FFT_POINTS`` = 2 (ORFS, slang
front end, ABC area script mapped at the slow corner, hierarchy kept for
modules of 500 cells and more) gave 41,598 cells and 1.174 mm\ :sup:`2`
including the macros. About 2,300 of the cells are ABC buffers, which the
floorplan stage removes. Yosys' own ``abc -D 7299`` on the same RTL, with the
hierarchy kept, gave 31,845 cells and 4,826 flip-flops.

The cell counts per unit below are from the ORFS run (``1_synth_stat.txt``).

================== ======= ===============
Unit               Cells   Area (um2)
================== ======= ===============
pcr_cmul           8,940   100,400
pcr_xpower         7,398   106,000
pcr_refine         6,137   83,800
pcr_window         5,291   67,400
pcr_banks (own)    4,180   49,400
pcr_sram_bank x12  170     5,352 each
pcr_peak           2,679   32,600
pcr_butterfly      1,819   22,600
pcr_regs           1,045   17,500
pcr_result         648     12,600
pcr_bist           491     7,916
pcr_fft_agu        411     7,070
pcr_twiddle        145     1,270
================== ======= ===============

The complex multiplier is the largest unit, at about 2,200 cells for each
17 x 16 product rather than the 1,250 of the plan, and the CORDIC pipeline of
the cross-power unit is the second. At ``FFT_POINTS`` = 4 the engine alone
measured 20,338 cells against 10,671 at width 2 (unit synthesis of pcr_fft
with its butterflies), which would put the block at about 51,000 cells.
``FFT_POINTS`` therefore stays at 2, the width nearest the planned 32,000
cells, and the tile period of 18,867 cycles meets the 20,480 required.

Not checked in this run: timing (see run 2).
