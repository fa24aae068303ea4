032: the top's tree balanced to the routed partition's views
===========================================================

The clock report of run 030 missed one limit: the top's own tree reached its
flops 0.092 ns after the partitions' mean register arrival at slow, against
0.05 ns. The same flow rebuilt on the same partition views with RTL
``6c41ae4`` missed it by more:

.. code-block:: text

   slow corner
   PASS tap_spread               0.049 ns (limit 0.100) over the four partition clock pins and the top's tap
   PASS insertion                2.244 ns (limit 5.100) late, at u_readout.bank_data_q[1][32]$_DFFE_PP_/CLK
   PASS skew                     0.519 ns (limit 0.600) over every flop, SRAM and partition register of clk and aclk
   FAIL top_to_partitions        0.216 ns (limit 0.050) top flops 2.051 ns, partition registers 1.835 ns on average
   fast corner
   PASS top_to_partitions        0.042 ns (limit 0.050) top flops 0.800 ns, partition registers 0.758 ns on average

The routed partition's own latency was 1.00 to 1.39 ns at slow by its view,
1.19 ns on average, while the top's tree took 1.45 ns on average from its
tap (1.32 ns in run 030), and the balance could only add delay at the tap.
The miss grew by 0.12 ns between run 030 and this rebuild, whose netlists
differ only in the register file's lane-enable bits, so the tree itself,
not only the balance, had to change. Halfway through, the partition of run
050 came with new views whose own latency is 0.37 ns longer at slow (1.33
to 1.80 ns) and 0.17 ns longer at fast; the final top is built against
those, and there the same old flow misses by 0.213 ns at slow and breaks the
skew limit (0.683 ns), because its one delay buffer overshoots.

What we found on the way:

* No H-tree knob fits in the 0.1 ns of tap spread. A matched
  ``sg13g2_buf_8`` ahead of both partition branch buffers moved the four
  partition taps 0.10 ns from the top's at slow (``sg13g2_buf_1``
  0.22 ns), and the branch buffers one size down moved them 0.18 ns. The
  first buffer between the top's tap and its tree adds 0.11 ns or more.
* The tree's latency moves by a whole level with its cells and leaf
  clusters. On global routes, one netlist read from 0.07 ns early to
  0.20 ns late against the partitions with buffers of drive 4 to 16, 8 to
  16 or 16 alone and clusters of 6, 7 or 8.
* Global routes read the tree early at slow. The platform's wire values give
  TopMetal1 and TopMetal2 none, so the H-tree's wires had no capacitance in
  the estimates, and even with the LEF's sheet values (now set) they miss
  what these wires couple to the straps beside them (0.23 against 0.35 pF
  on ``htree_west``). Balanced on global routes to within 0.005 ns, the
  routed top ended +0.050 and +0.061 ns at slow in two builds. Delay
  buffers at the tap read 0.13 ns more on global routes than routed.
* A trial route (legal placement, global and quick detailed route of the
  whole top, extraction at both corners, then taken back) takes about 6 s
  and read +0.059 ns at slow and -0.007 ns at fast where the routed top
  gave +0.061 and -0.006 ns.

The top's tree is now built with each of three cell sets (drive 4 to 16,
8 to 16, 16) and three leaf cluster sizes, each read on a trial route, and
the one with the smallest miss at the worse corner is kept. The balance then
adds delay at the tap, and at aclk's root: each step is chosen on global
routes corrected by the last trial route and kept only if a trial route
with it misses less. It follows whatever views are in
``build/mda_channel/views``: the target is each corner's mean partition tap
plus that corner's view latency at the tap's slew.

On the views of run 050 all nine trees came early:

.. code-block:: text

   tree of sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16, clusters of 6: misses -0.292 ns slow, -0.184 ns fast, tap spread 0.028 ns
   tree of sg13g2_buf_8 sg13g2_buf_16, clusters of 7: misses -0.371 ns slow, -0.213 ns fast, tap spread 0.008 ns
   tree of sg13g2_buf_16, clusters of 6: misses -0.426 ns slow, -0.227 ns fast, tap spread 0.041 ns
   (six more between -0.333 and -0.421 ns at slow)
   tree of sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16, clusters of 6 kept
   clk: 4 delay buffers, misses +0.039 ns slow and -0.042 ns fast on the trial route
   aclk: 16 delay buffers, misses -0.065 ns slow and +0.052 ns fast on the trial route

Clock report of the routed top (``make mda_top-clock-report``):

.. code-block:: text

   slow corner
   PASS tap_spread               0.041 ns (limit 0.100) over the four partition clock pins and the top's tap
   PASS insertion                2.516 ns (limit 5.100) late, at u_ch1/clk and its own tree
   PASS skew                     0.502 ns (limit 0.600) over every flop, SRAM and partition register of clk and aclk
   PASS top_to_partitions        0.046 ns (limit 0.050) top flops 2.277 ns, partition registers 2.231 ns on average
   fast corner
   PASS tap_spread               0.015 ns (limit 0.100) over the four partition clock pins and the top's tap
   PASS insertion                1.076 ns (limit 5.100) late, at u_ch1/clk and its own tree
   PASS skew                     0.259 ns (limit 0.600) over every flop, SRAM and partition register of clk and aclk
   PASS top_to_partitions        0.041 ns (limit 0.050) top flops 0.900 ns, partition registers 0.941 ns on average

On the older views the same search kept a tree that needed no delay
buffer and ended +0.025 ns at slow and -0.032 ns at fast (tap spread
0.016 ns, skew 0.398 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030's flow, views of run 050
     - This run, views of run 050
   * - Top flops after the partitions' mean, slow / fast (ns)
     - +0.213 / +0.004
     - +0.046 / -0.041
   * - Tap spread, slow / fast (ns)
     - 0.048 / 0.017
     - 0.041 / 0.015
   * - Insertion, slow (ns)
     - 2.794
     - 2.516
   * - Skew, slow / fast (ns)
     - 0.683 / 0.234
     - 0.502 / 0.259
   * - Delay buffers at the top's tap / at aclk's root
     - 1 / 11
     - 4 / 16
   * - aclk flops after the top's clk flops, slow / fast (ns)
     - -0.077 / +0.029
     - -0.084 / +0.045
   * - SRAM clocks ahead of their capture flops, slow (ns)
     - 0.227, 0.219
     - 0.192, 0.209
   * - Hold buffers (share of cell area)
     - 1.33% (520 cells)
     - 1.35% (541 cells)
   * - Top flow from synthesis to GDS (min)
     - 0.8
     - 6.8

Timing on this layout:

.. code-block:: text

   signoff run signoff/mda_top.toml --only slack,electrical --out build/so-slack -j 4
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=6.666 setup_slack_ns=0.27367 hold_slack_ns=0.10177

``make flat-timing`` passes in both modes at slow, typical and fast: func
setup +0.240 ns (inside the partitions), hold +0.072 ns at fast on the
top's result outputs (``res_data[41]``); the hops into the partitions keep 0.153 ns of hold at
fast (input to register) and the hop outputs 0.839 ns. Sign-off's clocks
check passes as well (16 of 16).

Weak points: the top's tree and its delay buffers slow down more from fast
to slow than the partition's own tree, and no delay at the tap closes
that. The balanced top ends 0.087 ns apart between the corners on the views
of run 050 (0.057 ns on the older ones), so the best balance leaves about
0.04 ns at each corner, 0.004 ns inside the limit at slow. What follows the balance
moves the result by up to 0.03 ns: on the older views the kept tree read
+0.035 ns at slow on its trial route, +0.071 ns after the SRAM clocks were
added and +0.025 ns routed. A partition whose tree slows down still less
than the top's would leave no balance within 0.05 ns at both corners; the
next lever would be delay in wire, whose slow-to-fast ratio is about half a
buffer's. The tree's search takes most of the 6 minutes of the top's flow.
