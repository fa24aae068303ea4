009: lane count from the trial synthesis
========================================

The plan counts cells at the first synthesis at LANES = 3 and then sets
LANES to the value nearest 28,000 cells per partition. We synthesized the
partition at LANES = 1, 2 and 3 from the same RTL (``4acb3ce``), with the
flow's synthesis script and the partition's function-mode constraints, at
the slow corner. Cell area is before the scan swap and without the SRAMs.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Without buffers
     - Registers
     - Cell area (um2)
     - SRAMs
   * - 1
     - 36,107
     - 34,586
     - 5,327
     - 550,762
     - 4
   * - 2
     - 43,799
     - 42,267
     - 6,314
     - 664,360
     - 5
   * - 3
     - 51,780
     - 50,089
     - 7,303
     - 779,380
     - 6

Each lane, with its histogram bank, costs about 7,800 cells and 0.11 mm2.
The rest of the partition (window update, shared multiplier, solver,
divider, minimum/maximum table, result port) is about 28,400 cells and
0.44 mm2 on its own, well above the plan's estimate. At LANES = 3 the cells
with scan flops need 0.89 mm2 against the 0.47 mm2 that the outline holds at
62% (run 001), so three lanes cannot fit the fixed outline.

LANES = 1 comes nearest 28,000 cells, so LANES is set to 1. The partition
then holds four SRAMs (histogram bank 0, the minimum/maximum table and the two
window SRAMs) in two facing pairs, and the column shrinks from 922 um to about
593 um, which gives the logic about 0.97 mm2 of rows. With the scan swap
(about 15 um2 more for each of 5,327 flops) the cells take about 0.63 mm2,
65% of that, still above the 62% start. The largest units at LANES = 1, from a
synthesis that keeps the hierarchy:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - divider
     - 8,695
     - 110,385
   * - window update
     - 6,715
     - 103,452
   * - shared 32 x 32 multiplier
     - 5,842
     - 67,946
   * - lane products (tau nu and tau tau)
     - 3,466
     - 45,164
   * - hop receiver and own result FIFO
     - 1,763
     - 54,920
   * - solver with its small divider
     - 2,975
     - 41,061

The divider and the result port's buffers are the first places to recover
area. Throughput follows the lane count: one timestamp per cycle per channel.
