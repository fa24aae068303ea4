Integration notes
=================

These notes are for the team that places ``mda_top`` into the counter ASIC,
and for anyone who reuses the ``mda_channel`` partition.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Partition ``mda_channel``
     - Top ``mda_top``
   * - Layout
     - GDS, LEF abstract
     - merged GDS holding the partitions' GDS
   * - Timing
     - Liberty at slow, typical and fast, each written in a session of its own
     - SDC for the ``func`` and ``shift`` modes
   * - Netlist
     - routed Verilog netlist
     - routed Verilog netlist
   * - Parasitics
     - SPEF at each corner
     - SPEF at each corner
   * - Budgets
     - budget sheet (:doc:`budgets`)
     - locked port budgets
   * - Clock
     -
     - the H-tree script ``flow/mda_top/htree.tcl``

Placing the core
----------------

The core is a 5,916 x 1,183 um block. The timestamp pins of channel N lie on
the south edge under partition N, and ``clk``, ``aclk``, both resets and the
scan pins at the middle of the south edge. The result stream and AXI4-Lite
pins lie at the middle of the north edge. The block uses every metal layer,
with TopMetal2 for power and the clock trunk, so the chip's routing should not
cross it.

Clocks and resets
-----------------

``aclk`` must be ``clk`` divided by two in the chip's clock unit, with its
rising edges on ``clk`` rising edges, in both modes. The core times the paths
between the two clocks and has no synchroniser, so a free-running or
phase-shifted ``aclk`` is not allowed. Both resets must come from the chip's
reset unit already synchronised to their clocks, ``rst_n`` held low for at
least two ``clk`` cycles.

Partition positions
-------------------

The four copies of ``mda_channel`` are identical, placed R0, R0, MY, MY from
west to east. A partition does not know its position. Its result records
carry a hop count, which each forwarding partition increments, and the top
turns chain and hop count into the channel number:

.. list-table::
   :header-rows: 1

   * - Instance
     - Chain into the top
     - Hop count at the top
     - ``res_in_valid``
   * - ``u_ch0``
     - west, through ``u_ch1``
     - 1
     - tied low
   * - ``u_ch1``
     - west
     - 0
     - from ``u_ch0``
   * - ``u_ch2``
     - east
     - 0
     - from ``u_ch3``
   * - ``u_ch3``
     - east, through ``u_ch2``
     - 1
     - tied low

Every partition takes its configuration on its own ``cfg_wr`` strobe from
its own register stage at the top, and its controls from its own copy of the
top's control register, so all four see the strobe in the same cycle.

Power
-----

The partition's supply pins are TopMetal1 straps. The top joins them from its
TopMetal2 straps, which cover the whole die. The 3% static drop limit is
shared as 1.5% at each level.
