FIR tap count from the first synthesis
======================================

The plan allows 6 to 12 FIR taps and asks for the count that brings the design
nearest 32,000 cells. We synthesized the full RTL with the project's flow
(``make -C flow synth``, Yosys with the flow's ABC script, slow-corner Liberty)
at 8 taps, the plan's default, and again at 6 taps with ``FIR_TAPS=6``. Cells
are counted without ABC's buffers, from ``build/flow/reports/synth_stat_logic.txt``.

.. list-table::
   :header-rows: 1

   * - FIR_TAPS
     - Logic cells
     - Logic area (um2)
     - All cells with buffers
   * - 8
     - 41,024
     - 601,486
     - 76,665
   * - 6
     - 36,798
     - 536,000
     - 43,208

Each tap costs about 2,100 cells: its 16 x 12 product over two stages, its
share of the adder tree, both coefficient registers and the LMS accumulator.
Even the smallest count the plan allows lies 15% above the estimate, so we take
``FIR_TAPS = 6``, set as the default of ``dunstable_core`` and in
``flow/config.mk``. The reference model and the generated bench cases follow
the same value. The counts above 32,000 come mostly from the register files
(5,300 flops at 8 taps) and from ABC's delay-oriented mapping, and stay well
under the ceiling of 1.5 times the locked 64,000 cells.

Both syntheses ran at commit 7f9c968 (the 6-tap run with the parameter given on
the command line); the 6-tap default landed in the commit after it.
