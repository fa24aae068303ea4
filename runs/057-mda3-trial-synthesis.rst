057: trial synthesis of MDA3 at three lanes
===========================================

We synthesized both levels of the derivative from the tree that
``make mda3-sources`` derives at ``6793fe6`` (release 1.1's RTL with
``LANES`` = 3), with the flow's synthesis script and each level's
function-mode constraints at the slow corner. Release 1.x went through the
same script on the same checkout: the partition from ``rtl/``, and the top
from a derivation without the derivative's patches, which is release 1.1's
top at one lane under the derivative's names and with the same provisional
partition abstract. Cell counts below leave out the SRAMs and, at the top,
the four partitions. The synthesis summary counts them as cells, which gives
48,268 for the partition and 22,182 for the top.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.x cells
     - Area (um2)
     - MDA3 cells
     - Area (um2)
   * - registers
     - 4,697
     - 230,224
     - 6,543
     - 320,719
   * - clock gates
     - 30
     - 925
     - 32
     - 987
   * - buffers
     - 1,056
     - 9,925
     - 1,175
     - 10,661
   * - ties
     - 6
     - 44
     - 6
     - 44
   * - other logic
     - 26,758
     - 251,880
     - 40,506
     - 383,959
   * - all cells
     - 32,547
     - 492,998
     - 48,262
     - 716,370
   * - without buffers
     - 31,491
     - 483,073
     - 47,087
     - 705,708
   * - SRAMs
     - 4
     - 375,808
     - 6
     - 568,342

The plan estimated about 47,000 cells, and synthesis gives 48,262, 2.7%
more. Each of the two added lanes with its histogram bank costs 7,858 cells
and 0.112 mm2, as run 009 found (about 7,800 and 0.11 mm2). After the scan
swap the cells take 811,543 um2 on the partition floorplan of ``2443e01``,
56% of its rows, against the plan's 0.89 mm2.

Top
---

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1 cells
     - Area (um2)
     - MDA3 cells
     - Area (um2)
   * - registers
     - 3,675
     - 180,079
     - 3,683
     - 180,451
   * - clock gates
     - 1
     - 31
     - 1
     - 31
   * - buffers
     - 1,266
     - 11,327
     - 1,459
     - 13,744
   * - ties
     - 24
     - 174
     - 24
     - 174
   * - other logic
     - 17,177
     - 154,633
     - 17,009
     - 154,583
   * - all cells
     - 22,143
     - 346,245
     - 22,176
     - 348,984
   * - without buffers
     - 20,877
     - 334,918
     - 20,717
     - 335,239

The top is where the plan put it (about 22,000 cells). Three lanes add the
eight lane-enable bits of the register file (two more for each channel)
and the port buffers of the wider timestamp buses. The top has no logic on
the timestamps, which pass straight to the partitions.

Timing
------

Synthesis meets its layout estimate with +0.072 ns in the partition and
+0.057 ns at the top. Its worst paths:

.. code-block:: text

   u_window.u_divider.prepare[1] -> u_window.u_divider.fitted[94]       +0.072
   u_lanes.tag[0] -> u_lanes.g_lane[2].u_lane.u_st.sum[31]               +0.089
   u_lanes.g_lane[1].u_lane.u_st.sum[0] -> u_lanes.u_sum_st.total[32]    +0.095
   u_merge.u_phase.u_multiplier.byte_q[1][1] -> ...product_q[71] (top)   +0.057

The estimate has no derate, and synthesis sizes every path until the
estimate just meets, so every path lands near +0.07 ns and the estimate does
not rank them. The paths that three lanes add were therefore read on the
layouts: the partition with its flow of ``2443e01`` at placement (ideal
clock) and after the clock tree, the top at placement with its flow of
``bc170e1``, all at the slow corner with scan flops, clock gates, 5% OCV and
0.2 ns of uncertainty. The worst path into each group of the partition:

.. list-table::
   :header-rows: 1

   * - Paths
     - Placed (ns)
     - Clock tree (ns)
   * - reference pick into tau and nu (first valid lane)
     - +0.486
     - +0.199
   * - first-order accumulators, restart from ``tag[0]``
     - +0.522
     - +0.409
   * - second-order accumulators, restart from ``tag[3]``
     - +0.479
     - +0.444
   * - record sums over three lanes (``lane_sum``)
     - +0.497
     - +0.305
   * - period from the nearest valid lower lane
     - +0.608
     - +0.359
   * - last valid time from the highest valid lane
     - +2.113
     - +2.085
   * - three-bank sum of a dump
     - +0.738
     - +0.432
   * - whole partition
     - +0.214 (shared multiplier)
     - +0.199 (reference pick)

Every path that three lanes add has more than 5% of the period (0.333 ns)
at placement. After the clock tree the reference pick is the partition's
worst path: a timestamp's valid bit, masked by the lane enable and the run
state, chooses the first valid lane's time and count, which then feed the
24-bit subtractors of all three lanes. The routed partition of the same
flow has +0.322 ns, on the Stn record sum (``u_lanes.u_sum_stn``).

At the placed top the worst setup path has +0.668 ns (``aresetn`` into the
crossing), the worst between registers +0.711 ns, and both cycles from the
sequencer through the partition stages to the partitions keep at least
+1.423 ns.

We tried two changes of the lanes that keep every register's next state:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Reference pick, placed / clock tree (ns)
     - Partition, placed / clock tree (ns)
   * - none
     - 48,262
     - +0.486 / +0.199
     - +0.214 / +0.199
   * - each lane subtracts every candidate reference, then picks
     - 48,318
     - +0.470 / +0.354
     - +0.387 / +0.234
   * - the same, and accumulators restart after their adders
     - 48,810
     - +0.395 / +0.261
     - +0.369 / +0.089

The first change was proved equal to the RTL register by register, but it
gains nothing at placement. Synthesis folds the pick back into the
subtractors' carry chains, so the path runs again from ``u_input.strobe``
through 34 cells to ``tau[19]``, and the partition's better figures come
from paths that it does not touch. The second adds 548 cells and loses
0.11 ns after the clock tree. Neither is taken, and the derivative's RTL is
release 1.1's with ``LANES`` = 3.

Checks
------

At three lanes the RTL lints with the same Verilator warnings as release
1.x, and the unit testbenches of the lanes, the histogram, the register
file, the result port, the window pipeline, the divider, the
minimum/maximum table and the result merge pass in the derived tree (the
lanes' testbench reaches S0 = 12,288). No fault was found. The x check
drove timestamps on lane 0 only, so lanes 1 and 2 never ran in it; it now
drives every lane. It passes, and with an unknown valid bit on lane 2 the
run fails on the window update's assertions.

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist
     - Result
     - Time (s)
   * - ``make mda3-xcheck``
     - RTL
     - pass
     - 1
   * - ``make mda3_channel-equiv``
     - synthesis
     - equivalent
     - 17
   * - ``make mda3_channel-equiv``
     - clock tree, scan chains stitched
     - equivalent
     - 21
   * - ``make mda3_channel-equiv``
     - routed
     - equivalent
     - 18
   * - ``make mda3_top-equiv``
     - synthesis
     - equivalent
     - 32
   * - ``make mda3_top-equiv``
     - placed
     - equivalent
     - 22
   * - ``make mda_channel-equiv`` (release 1.x)
     - synthesis
     - equivalent
     - 14

Not run: the final and ECO stages of both levels, the routed top, the
equivalence of their netlists and the sign-off command. The partition's
routed timing above is the flow's own report of its route stage, not an
extraction.
