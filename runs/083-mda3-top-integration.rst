083: the integrated MDA3 top's clock trees and hold
====================================================

The clock gates of release 2.1 and the top tree with small leaves each
passed the top's clock report on release 2.0's partition. Built together on
the integrated partition, the top failed it at slow, and its hold buffers
took 3.32% of its cell area:

.. code-block:: text

   FAIL skew                     1.136 ns (limit 0.600) over every flop, SRAM and partition register of clk and aclk
   PASS top_to_partitions        0.047 ns (limit 0.050) top flops 2.336 ns, partition registers 2.289 ns on average
        aclk flops 1.508 to 1.548 ns, -0.803 ns from the top's clk flops on average
   hold buffers 1210, 15809 um2 of 476002 um2 cell area (3.32%, limit 2%)

The fixes are in ``mda3/top-tree.patch``. The top was rebuilt with
``make THREADS=4 mda3_top-finish`` from synthesis on the partition with the
final histogram bank, which was not rebuilt here.

aclk's balance
--------------

aclk's flops must meet the top's ``clk`` flops, and the tree stage adds
``sg13g2_buf_16`` delay steps between aclk's root and its tree until they
do, each step judged on a trial route. On the integrated build it stopped
after 4 steps with the flops still 0.80 ns early, where the gating and tree
builds had taken 11 and 16. We found two faults on that path.

* The SRAM clock step reused the name ``tree_nets`` for the tap tree's clock
  nets. That list is what the trial routes take first, and it is meant to
  hold the H-tree nets and ``aclock_trunk``. Every trial route of the
  balance, for ``clk`` and for ``aclk``, therefore ran without the H-tree
  routed first. The tree trials before that step were not affected.
* Each delay buffer went 3.78 um above the net's driver. For aclk that is
  its root at the centre, between the H-tree's three root buffers. With
  the first fault fixed alone, the ninth step's trial route shorted the
  H-tree's west nets and the stage stopped:

  .. code-block:: text

     [WARNING RCX-0572] Net htree_west touches metal of another net.
     [WARNING RCX-0572] Net htree_tap_west touches metal of another net.
     [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The SRAM step's list now has a name of its own. The first delay buffer goes
halfway from the net's driver to its loads and every later one beside the
one before, and each kept step is logged. The integrated build logged no
steps, so which of the two stopped it after 4 steps is not known. With both
fixes aclk took 9 steps:

.. code-block:: text

   aclk: step 1, sg13g2_buf_16, misses -0.862 ns slow and -0.319 ns fast on the trial route
   aclk: step 9, sg13g2_buf_16, misses -0.065 ns slow and +0.028 ns fast on the trial route

Most of the hold buffers came from aclk. With its flops 0.80 ns ahead of
``clk``'s, every path from the register file into ``clk`` flops (the
crossing, the north strip's stage registers) needed its data held back by
the whole gap. Of the 1,210 hold cells 668 were ``sg13g2_dlygate4sd3_1``,
the longest delay cell, against 281 of 748 now. After the tree
stage the top had 830 hold buffers (2.79%), and now has 502 (1.54%). At the
finished top the largest groups by the units at the chain's two ends are
``u_merge`` into ``u_merge`` (89), ``u_readout`` into ``u_readout`` (86) and
``u_registers`` into ``u_crossing`` (17).

The tree's choice
-----------------

The partition with the final bank has a shorter tree than release 2.0's,
and it shortened more at slow than at fast:

.. list-table::
   :header-rows: 1

   * - Partition clock tree, from its Liberty views (ns)
     - Release 2.0
     - Final bank
   * - min / max clock tree path at slow, first slew
     - 1.349 / 1.835
     - 1.167 / 1.635
   * - min / max clock tree path at fast, first slew
     - 0.561 / 0.790
     - 0.516 / 0.743

On it every tree of the trial left 0.041 to 0.052 ns after a balance, more
than the 0.03 ns aim, and run 075 explains why the delay buffers cannot
close that. The rule then fell back to the nearest tree whatever its power,
and that was the all-``sg13g2_buf_16`` tree on a lead of 5 ps. The trial
route moves a tree's misses by more than that between builds, so trees
within 5 ps of the nearest now count as equal and the cheapest is kept:

.. code-block:: text

   tree of sg13g2_buf_16, leaves sg13g2_buf_16, clusters of 6: 868 cells, 7.42 mW at slow; misses -0.086 ns slow, -0.094 ns fast, tap spread 0.019 ns, 0.041 ns after a balance
   tree of sg13g2_buf_8 sg13g2_buf_16, leaves sg13g2_buf_2, clusters of 8: 1378 cells, 6.92 mW at slow; misses +0.010 ns slow, -0.058 ns fast, tap spread 0.015 ns, 0.044 ns after a balance
   tree of sg13g2_buf_8 sg13g2_buf_16, leaves sg13g2_buf_2, clusters of 8 kept (6.92 mW at slow, 0.044 ns after a balance)
   clk: 0 delay buffers, misses +0.049 ns slow and -0.045 ns fast on the trial route
   routed balance: top flops +0.006 ns at slow and -0.062 ns at fast against the partitions' registers
   routed balance: resize sg13g2_buf_8 clkbuf_leaf_0_clock_top, then +0.040 ns at slow and -0.052 ns at fast
   routed balance: resize sg13g2_buf_16 clkbuf_1_1_0_clock_top, then +0.044 ns at slow and -0.049 ns at fast

Leaves behind the gates
-----------------------

The leaf cell reaches only the tap tree's own leaves. The gated nets get
their trees first, and building the tap's tree afterwards resizes their
cells. We counted the leaves on the placed top after each of the two
builder calls:

.. code-block:: text

   after the gated trees    993 leaves sg13g2_buf_2
   after the tap's tree     706 sg13g2_buf_16, 236 sg13g2_buf_8, 51 sg13g2_buf_1

The finished top has 709 ``sg13g2_buf_16`` leaves against 95
``sg13g2_buf_2``. A tree stage with the gated trees' cells kept fixed
during the second call was tried once, in a build folder of its own. There
the trees with small leaves drew 3.56 to 4.30 mW at slow against 5.74 to
6.92 mW, but they came 0.12 to 0.15 ns late at slow against the
partitions, left 0.048 to 0.057 ns after a balance, and the stage kept the
all-``sg13g2_buf_16`` tree, with ``clk`` at +0.075/-0.037 ns after its
balance. That stage was stopped there, and the change was not taken.

Figures
-------

The first column is the integrated build, on the integrated partition as
it stood before the final bank change. The second is this build, on the
partition with the final bank, so the two differ in the partition too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Integrated build
     - This build
   * - Skew, slow / fast (limit 0.6 ns)
     - 1.136 (FAIL) / 0.547
     - 0.484 / 0.246
   * - aclk flops against the top's clk flops, slow / fast (ns)
     - -0.803 / -0.314
     - -0.063 / +0.031
   * - Top against the partitions, slow / fast (limit 0.05 ns)
     - 0.047 / 0.046
     - 0.044 / 0.049
   * - Tap spread, slow / fast (limit 0.1 ns)
     - 0.059 / 0.021
     - 0.016 / 0.005
   * - Insertion, slow / fast (limit 5.1 ns)
     - 2.677 / 1.192
     - 2.337 / 1.010
   * - Hold buffers, tree stage
     - 830, 2.79%
     - 502, 1.54%
   * - Hold buffers, finished top (limit 2%)
     - 1210, 3.32% (FAIL)
     - 748, 1.90%
   * - Top setup / hold in the flow, extracted (ns)
     - +0.144 / +0.069
     - +0.158 / +0.082
   * - Top setup / hold in sign-off, slack group (ns)
     - not measured here
     - +0.171 / +0.074
   * - Flat setup / hold, the top's own paths (ns)
     - +0.137 / +0.069
     - +0.158 / +0.041
   * - Tree kept
     - sg13g2_buf_16, clusters of 7
     - sg13g2_buf_8 and sg13g2_buf_16, sg13g2_buf_2 leaves, clusters of 8
   * - Global route overflow warnings in the route stage (GRT-1276)
     - 34
     - 23
   * - Top's own power, typical, workload (mW, estimate)
     - not measured here
     - 8.88

Sign-off's power run (``--only power``) gives the top's own cells 8.88 mW
at typical on the bench workload, against 10.73 mW for the gated top on
release 2.0's partition and 24.84 mW for the small-leaf tree alone. Split by
``make mda3-power-by-unit``:

.. code-block:: text

   unit                                              SRAMs clock tree  registers      logic     all mW
   u_merge                                            0.00       0.80       1.08       0.32       2.20
   shared clock tree                                  0.00       1.69       0.00       0.00       1.69
   u_readout                                          0.28       0.46       0.65       0.11       1.49
   all                                                0.28       3.81       4.03       0.77       8.88

The clock tree draws 3.81 mW against 5.71 mW in the gated build and 8.07 mW
in the tree build.

``make mda3_top-clock-report``, ``make mda3-flat-timing`` and
``make mda3-contract`` pass. The flat figures are the worst of the top's
three groups. Its thinnest hold is now a scan output
(``u_west.g_entry[1].entry_q[14]`` to ``scan_out[16]``, +0.041 ns at fast).
The overflow warnings all come from the routed balance's incremental
routes, and the finished top's DRC report is empty.

What failed or was not run
--------------------------

* The top against the partitions passes at fast by 1 ps (0.049 ns). No
  tree of the trial could be balanced within 0.041 ns on this partition,
  and the routed balance splits what is left between the corners.
* The tap spread fell from 0.059 to 0.016 ns at slow. In the integrated
  build the routed balance routed ``htree_trunk`` again at its end, and in
  this one it routed no H-tree net again. Whether that alone made the
  integrated build's tap 0.05 ns late was not checked.
* The tap tree's small leaves do not reach the gated trees, which hold
  88% of the top's flops (see above). This is left open.
* The power run needs the partition's sign-off report, which this build
  folder lacked. Release 2.0's partition report was put in its place, so
  the run's partitions are not the final ones, and only the top's own
  figure above is read from it. The power of the whole chip was not
  summed, and power at slow and fast was not run.
* Of sign-off's groups only power (4 of 4 items), slack (36 of 36),
  electrical (19 of 19) and clocks (16 of 16) were run on this build, with
  ``--only``, and passed. No whole sign-off run was made, so the build has
  no verdict.
* The integrated build's stop after 4 aclk steps was not traced step by
  step.
