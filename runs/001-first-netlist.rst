001: first netlist of the full partition
=========================================

The first synthesis of the whole ``mda_channel`` RTL (LANES = 3, RTL at
``0ff4cf3``) gives 52,003 cells in 781,462 um2, without the six SRAMs. After
the scan swap at the floorplan the cells take 887,646 um2, and the rows left
by the SRAM column and its 5 um keep-outs hold 750,986 um2. The utilization is
therefore 118%, and global placement stops before it starts:

.. code-block:: text

   [INFO LPN-0111] In region top-level: the cells, with padding, take 872105.91 um^2,
   and the rows have 750985.56 um^2 ... 121120.35 um^2 are lacking
   [ERROR GPL-0301] Utilization 116.128 % exceeds 100% in region top-level.

Cell count from synthesis:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - registers
     - 7,300
     - 357,903
   * - clock gates
     - 32
     - 987
   * - buffers
     - 1,888
     - 17,504
   * - other logic and ties
     - 42,783
     - 405,069
   * - all cells
     - 52,003
     - 781,462
   * - all cells without buffers
     - 50,115
     - 763,959

The plan counted 28,000 cells and 3,000 to 4,500 scan flops, about 0.47 mm2
at 62% of the rows. Each unit synthesized alone, under the same clock, gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
     - With scan flops (um2)
   * - ``u_window`` (window update, solver, divider)
     - 24,401
     - 2,438
     - 323,985
     - 359,000
   * - ``u_lanes`` (three event lanes and record sums)
     - 18,283
     - 2,067
     - 256,577
     - 287,000
   * - ``u_histogram`` (binning and bank pipelines)
     - 4,532
     - 1,043
     - 86,584
     - 102,000
   * - ``u_result`` (hop receiver, result FIFO, dump)
     - 2,369
     - 1,051
     - 64,495
     - 80,000
   * - ``u_input``, ``u_minmax``, ``u_config``, ``u_control``
     - about 2,400
     - 701
     - about 50,000
     - about 60,000

To start at 62% the cells must come down to about 466,000 um2 with their scan
flops, which is 47% less. Neither the floorplan nor synthesis can make up for
that: a build for area gave 0.3% less, and narrower keep-outs would free
under 20,000 um2. The outline is the plan's and stays. The partition cannot
be placed until the RTL is smaller, and every later stage waits for it.

What was not run: placement, views and the picture of the placed partition.
The early sign-off of the constraints ran on the floorplan DEF and passed
(sdc, constrained and exceptions), with the port budgets of the budget sheet
given as ``[[timing.port]]`` entries.
