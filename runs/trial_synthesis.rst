Trial synthesis: choosing LANES
===============================

The lane count is the block's sizing parameter, and the planned size is 38,000
cells. The whole RTL of commit ``cdbcc95`` was synthesized at the slow corner
(ss, 100 C, 1.60 V) with the functional constraints, once for each lane count
that meets the throughput limit, with the projector units, window slots and
converters of the specification's sizing table.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - cell area with macros (um2)
     - cycles a pixel (K = 2)
   * - 4
     - 42,711
     - 12,395
     - 3,347,499
     - 811.6
   * - 5
     - 52,551
     - 14,252
     - 3,450,942
     - 649.3
   * - 6
     - 55,800
     - 15,301
     - 3,489,409
     - 541.6

Four lanes come nearest 38,000 (12% over), so ``LANES`` is 4. The cycles a pixel
at five and six lanes are from the correlation array alone with the normalizer
always ready. Synthesis estimated the clock as met at all three sizes, with 0.07,
0.13 and 0.03 ns to spare.

The count is over the plan's 29,600 cells before buffering mainly because of
the projector (18,400 cells for three units, against 10,500 planned). Each unit
has eight 22x8 half products for its pipelined complex multiplier (about 2,500
cells) and a 48-to-1 coefficient select (about 800). A three-multiplier complex
product came out larger. The correlation array is 12,900 cells with its two
SRAMs, 2,600 over the plan, most of it the 16-to-1 frame selects of the
window.

These runs used synthesis flags without the register-keeping policy of the
flow's script, so their counts are a few percent below the flow's.
