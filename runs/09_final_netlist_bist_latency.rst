=====================================================
Run 10: BIST and latency on the final netlist
=====================================================

The final netlist of run 10 (``build/flow/6_final.v``) was simulated with
the kit's cell and SRAM models, without delays.

BIST
====

``make bist-sim`` ran BIST through the registers and the ``bist_start`` pin
in each address order on good memories, and with the fault model on one
macro of each buffer: a coupling fault in bank 1 of buffer 0, an address
decoder fault (word 2 reaching word 254) in bank 2 of buffer 1 and a cell
stuck at 0 in bank 3 of buffer 2. Each run is checked against the address
that March C- and the order give for the first failing read.

.. code-block:: text

   BIST RUN good order 0 register STATUS 04  BIST_MAP 000  BIST_ADDR 00000000
   BIST RUN good order 3 pin      STATUS 04  BIST_MAP 000  BIST_ADDR 00000000
   BIST RUN buffer1 order 1 pin      STATUS 0c  BIST_MAP 040  BIST_ADDR 80000602
   BIST RUN buffer1 order 2 register STATUS 0c  BIST_MAP 040  BIST_ADDR 800006fe
   BIST RUN buffer2 order 0 register STATUS 0c  BIST_MAP 800  BIST_ADDR 80000bc8
   CYCLES order 0: bist_done 7707 clk cycles after the request
   CYCLES order 1: bist_done 7703 clk cycles after the request
   BIST SIM PASS

Every good run passed and every faulty run reported BIST_FAIL, the failing
bank's BIST_MAP bit and the expected first failing address and bank. A BIST
takes 7,703 to 7,707 clk cycles from the request to ``bist_done``. The
check fails on a netlist whose compare enables are tied off
(``make bist-bad``), and the sign-off bench runs the same bench on the RTL
with a fault in all twelve macros (``extra_bench`` in the sign-off
configuration).

Latency and period
==================

Sign-off's ``gatesim`` check ran every run of the testbench on the final
netlist from three random starts and from all ones (24 of 24 passed). The
bench checks the latency of every record and the tile period of the
back-to-back run:

.. code-block:: text

   run.test=back2back,phase=1.seed1.log   FIGURE tile_period_cycles 18867
                                          FIGURE latency_cycles 18960
   run.test=workload.seed1.log            FIGURE latency_cycles 18960

Every run with records gave a latency of 18,960 cycles, and the
back-to-back run a period of 18,867 cycles, as on the RTL. The idle run has
no record.
