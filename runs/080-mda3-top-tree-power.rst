080: a top clock tree with small leaves
=====================================

Release 2.0's top clock tree draws 16.27 mW at typical on the bench
workload (run 076, the clock tree kind of ``make mda3-power-by-unit``),
about half the top's own power. Almost all of it sits in
``sg13g2_buf_16`` cells (686 of the 691 clock cells), and 10.3 mW in the
365 leaves of ``clk`` alone, 7.9 mW of that inside the cells:

.. code-block:: text

   cells of release 2.0's tree, typical     count  internal  switching   total (mW)
   leaves of clk, sg13g2_buf_16               365     7.899      2.436  10.335
   upper levels of clk, sg13g2_buf_16          71     1.576      2.220   3.796
   aclk tree and its delay buffers             70     0.755      0.335   1.090
   H-tree (port, roots, branches, tap)          8     0.180      0.365   0.546
   leaves and levels behind the phase gate    170     0.255      0.122   0.377

A ``sg13g2_buf_16`` takes about 0.15 pJ a cycle inside (typical Liberty)
and puts 17 fF on the level above, where a leaf drives only 6 to 8 clock
pins of about 3 fF and some 10 fF of wire. A ``sg13g2_buf_4`` takes a
quarter of both. The switching power at the leaves (the flops' clock pins
and their wires) stays whatever drives them.

The tree stage chose the all-``sg13g2_buf_16`` tree in run 063 because it
scored best for the balance against the partitions' registers at both
corners, on a delay buffer ratio of 2.1 from fast to slow. Runs 072 and 075
measured 2.3 to 2.5 on the routed top. At 2.4 the trial figures of run 076's
own build put the mixed trees within 1 to 8 ps of the ``sg13g2_buf_16``
ones, so the choice rested on the builder's noise, and power was not
weighed at all.

Change
------

The clock tree stage now scores the balance at 2.4 and builds three kinds
of tree, each in clusters of 6, 7 and 8: ``sg13g2_buf_16`` throughout, and
``sg13g2_buf_8`` and ``sg13g2_buf_16`` above leaves of ``sg13g2_buf_4`` or
``sg13g2_buf_2``. For each it reads the misses on the trial route and the
power of the tree's cells at slow (clock activity alone, to compare trees).
Of the trees that the delay buffers can bring within 0.03 ns at both
corners it keeps the one that draws least. The other 0.02 ns of the limit
is for the routed top, which has landed up to 0.02 ns off the trial.

.. code-block:: text

   tree of sg13g2_buf_16, leaves sg13g2_buf_16, clusters of 6: 777 cells, 16.03 mW at slow; misses -0.402 ns slow, -0.201 ns fast, tap spread 0.015 ns, 0.024 ns after a balance
   tree of sg13g2_buf_16, leaves sg13g2_buf_16, clusters of 7: 658 cells, 14.09 mW at slow; misses -0.396 ns slow, -0.199 ns fast, tap spread 0.026 ns, 0.024 ns after a balance
   tree of sg13g2_buf_16, leaves sg13g2_buf_16, clusters of 8: 559 cells, 12.42 mW at slow; misses -0.382 ns slow, -0.196 ns fast, tap spread 0.039 ns, 0.026 ns after a balance
   tree of sg13g2_buf_8 sg13g2_buf_16, leaves sg13g2_buf_4, clusters of 6: 811 cells, 8.69 mW at slow; misses -0.372 ns slow, -0.196 ns fast, tap spread 0.021 ns, 0.029 ns after a balance
   tree of sg13g2_buf_8 sg13g2_buf_16, leaves sg13g2_buf_4, clusters of 7: 685 cells, 7.84 mW at slow; misses -0.365 ns slow, -0.192 ns fast, tap spread 0.044 ns, 0.028 ns after a balance
   tree of sg13g2_buf_8 sg13g2_buf_16, leaves sg13g2_buf_4, clusters of 8: 621 cells, 7.42 mW at slow; misses -0.363 ns slow, -0.199 ns fast, tap spread 0.028 ns, 0.033 ns after a balance
   tree of sg13g2_buf_8 sg13g2_buf_16, leaves sg13g2_buf_2, clusters of 6: 856 cells, 8.09 mW at slow; misses -0.355 ns slow, -0.190 ns fast, tap spread 0.041 ns, 0.030 ns after a balance
   tree of sg13g2_buf_8 sg13g2_buf_16, leaves sg13g2_buf_2, clusters of 7: 734 cells, 7.26 mW at slow; misses -0.392 ns slow, -0.212 ns fast, tap spread 0.026 ns, 0.034 ns after a balance
   tree of sg13g2_buf_8 sg13g2_buf_16, leaves sg13g2_buf_2, clusters of 8: 657 cells, 6.93 mW at slow; misses -0.363 ns slow, -0.201 ns fast, tap spread 0.038 ns, 0.035 ns after a balance
   tree of sg13g2_buf_8 sg13g2_buf_16, leaves sg13g2_buf_4, clusters of 7 kept (7.84 mW at slow, 0.028 ns after a balance)

Small leaves slow a little more from fast to slow than ``sg13g2_buf_16``
ones, so they leave 0.028 to 0.035 ns after a balance against 0.024 to
0.026 ns. What a balance leaves is set by the partition's lower growth from
fast to slow against the top's, as in runs 072 and 075, and the size of the
leaves moves it by a few picoseconds only.
The delay buffers and the routed balance brought the kept tree to
+0.022 ns at slow and -0.020 ns at fast:

.. code-block:: text

   clk: 4 delay buffers, misses +0.020 ns slow and -0.022 ns fast on the trial route
   routed balance: top flops -0.026 ns at slow and -0.038 ns at fast against the partitions' registers
   routed balance: resize sg13g2_buf_4 clock_top_delay7572, then +0.022 ns at slow and -0.020 ns at fast

The top was built on release 2.0's partition (run 076's build, the same
partition GDS and views by checksum) with ``make THREADS=4
mda3_top-finish``, from the clock tree stage on. Its clock report
(``make mda3_top-clock-report``), slow and then fast:

.. code-block:: text

   PASS top_to_partitions        0.022 ns (limit 0.050) top flops 2.255 ns, partition registers 2.233 ns on average
   PASS top_to_partitions        0.020 ns (limit 0.050) top flops 0.900 ns, partition registers 0.921 ns on average

Figures
-------

Sign-off's power run at typical on the bench workload, by group of the
top's clock cells (the clock tree kind of ``make mda3-power-by-unit``, in mW):

.. code-block:: text

   group                                  release 2.0 (run 076)              small leaves
                                          cells  internal switching total    cells  internal switching total
   leaves of clk                            365    7.899    2.436   10.335     367    2.031    2.335    4.366
   upper levels of clk                       71    1.576    2.220    3.796      74    0.966    1.031    1.997
   aclk tree, port, root and delay buffers   70    0.755    0.335    1.090      73    0.367    0.264    0.631
   H-tree                                     8    0.180    0.365    0.546       8    0.180    0.361    0.542
   behind the phase pipeline's gate         170    0.255    0.122    0.377     189    0.283    0.126    0.410
   delay buffers, SRAM clocks, gate           7    0.082    0.043    0.126       7    0.084    0.042    0.128
   clock tree                               691                     16.27      718                      8.07

The leaves of ``clk`` are now 367 ``sg13g2_buf_4``, its upper levels 61
``sg13g2_buf_8`` and 13 ``sg13g2_buf_16``, and ``aclk``'s leaves 48
``sg13g2_buf_4``. The switching power at the leaves, which is the flops'
clock pins and their wires, stays as it was, and the saving is the cells'
own power and the input load of the leaves on the level above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 076)
     - Small leaves
   * - Clock tree power, typical, workload (mW)
     - 16.27
     - 8.07
   * - The top's own power, typical, workload (mW)
     - 33.16
     - 24.84
   * - Top against the partitions, slow / fast (limit 0.05 ns)
     - +0.017 / -0.018
     - +0.022 / -0.020
   * - Tap spread, slow / fast (limit 0.1 ns)
     - 0.001 / 0.001
     - 0.013 / 0.004
   * - Insertion, slow / fast (limit 5.1 ns)
     - 2.520 / 1.052
     - 2.515 / 1.050
   * - Skew, slow / fast (limit 0.6 ns)
     - 0.486 / 0.229
     - 0.499 / 0.233
   * - Top flops' own spread, slow / fast (ns)
     - 0.125 / 0.056
     - 0.087 / 0.043
   * - aclk flops against the top's clk flops, slow / fast (ns)
     - -0.027 / +0.054
     - +0.026 / +0.070
   * - Flat setup / hold, the top's own paths, function mode (ns)
     - +0.427 / +0.057
     - +0.423 / +0.057
   * - Flat setup, partition register to register (ns)
     - +0.008
     - +0.008
   * - Port contract, ``make mda3-contract`` and in flat timing
     - PASS (timestamps listed)
     - PASS (timestamps listed)
   * - Hold buffers, top, clock tree stage (limit 2% of cell area)
     - 1.30%
     - 1.31%
   * - Top cell area, clock tree stage (um2)
     - 482,674
     - 469,353
   * - Sign-off setup / hold, every mode and corner (ns)
     - +0.410 / +0.080
     - +0.420 / +0.066

The release 2.0 column of the clock figures is the clock report run on
run 076's final database and parasitics. The flat timing figures are the
worst of the top's three groups in each column. Sign-off's worst hold is
on ``aresetn`` into ``u_crossing.aclock_reset_q`` at fast, as in run 072,
and it is 0.014 ns thinner because ``aclk``'s flops now come 0.070 ns after
the top's ``clk`` flops at fast (0.054 ns before). With the partitions'
70.22 mW each from their own run, the top's sign-off power adds up to
305.7 mW at typical (314.0 mW in run 076).

What failed or was not run
--------------------------

* The tree behind the phase pipeline's clock gate (929 flops) kept its
  189 ``sg13g2_buf_16``, 158 of them leaves: the leaf cell given to the
  builder did not reach that tree, and why was not found. It is gated in
  most cycles and draws 0.41 mW, so it was left as it is.
* The tap spread at slow grew from 0.001 to 0.013 ns, with the east taps
  13 ps after the west ones. The H-tree's cells and script are unchanged,
  so its routes moved with the cells around them. This was not looked into
  further, as it is far inside the limit.
* ``aclk``'s balance still adds 16 ``sg13g2_buf_16`` delay steps, as in
  run 076. Smaller steps were not tried.
* The trial power is read at slow with the clocks' activity alone and
  serves only to rank trees. The figures above come from sign-off's power
  run at typical on the bench workload, and like every power figure here
  they are estimates.
* Sign-off ran from a checkout without the locked copies beside it, so its lock
  check had nothing to compare (N/A). No locked file changed on this
  branch.
* The whole sign-off run of the top (``--out build/signoff-tree-top``) was
  killed by the kernel's out-of-memory handler during the kit's DRC, on a
  machine shared with other sign-off runs. Every group before it passed:
  design, size, placement, structure, grid, antenna, parasitics,
  electrical, crossings, corners, slack, equiv, macros, exceptions, clocks,
  constrained, sdc, routing, bench, coverage, rtl, lvs, gatesim, power, ir
  and mutants. DRC then passed in a run of its own (``--only drc``, 3 of 3
  items, density not checked), and levels in another. The goals group
  reads the figures of a whole run and could not run alone, so the top has
  no whole sign-off verdict on this build. The 305.7 mW above is therefore
  the sum of the power run's instances and the partitions' figure, not
  sign-off's ``power_mw``. It stays over the release's 290 mW, which the
  other changes of the release must close.
* In that run the rtl check passed with 374 of 12,996 compare points
  resting on random cycles, against 1 in run 076, on the same synthesized
  netlist, which this change does not touch. The cause was not looked
  into. The machine was loaded about three times over at the time.
