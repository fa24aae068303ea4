063: the first routed MDA3 top
==============================

The placed top of run 062 went through the H-tree, its own clock trees,
routing and the hand-off stage (``make THREADS=4 mda3_top-htree``, ``-cts``,
``-route``, ``-finish``), with the views and GDS of run 060's partition.
The H-tree script needed no figure of the new outline: it found the branch
points at x = 1,952 and 5,168 um, 1,608 um from the centre
(1,293 um in release 1.x), the taps 785 um beyond them, the top's tap at
x = 3,536 um, and five TopMetal2 tracks in the north strip.

Clock balance
-------------

All nine trees of the search came early against the partitions' registers,
by 0.125 to 0.242 ns at slow and 0.130 to 0.179 ns at fast. The flow kept
the one nearest at the worse corner, and its delay buffers could not centre
it: a buffer adds about 2.1 times as much at slow as at fast. The balance
on the routed top came to +0.051 ns at slow and -0.056 ns at fast at best,
and to +0.072 and -0.048 ns once the H-tree was routed again. The clock
report failed:

.. code-block:: text

   FAIL top_to_partitions        0.072 ns (limit 0.050) top flops 2.172 ns, partition registers 2.100 ns on average
   PASS top_to_partitions        0.048 ns (limit 0.050) top flops 0.849 ns, partition registers 0.896 ns on average

The search now keeps the tree that a balance of delay buffers can bring
nearest at both corners, which is half the gap between the slow miss and 2.1
times the fast one. That is the tree of ``sg13g2_buf_16`` with clusters of
6 (misses -0.236 and -0.165 ns, 0.036 ns expected after a balance). Two
delay buffers and one resize on the routed top left +0.045 ns at slow and
-0.046 ns at fast.

.. list-table::
   :header-rows: 1

   * - Figure (slow / fast)
     - Tree nearest at the worse corner
     - Tree chosen by the balance
   * - Top tree against the partitions' registers (limit 0.05 ns)
     - 0.072 (FAIL) / 0.048
     - 0.045 / 0.047
   * - Tap spread (limit 0.1 ns)
     - 0.045 / 0.016
     - 0.059 / 0.020
   * - Insertion delay (limit 5.1 ns)
     - 2.401 / 1.027
     - 2.385 / 1.026
   * - Skew (limit 0.6 ns)
     - 0.509 / 0.246
     - 0.529 / 0.242
   * - Setup / hold, flow, extracted (ns)
     - +0.029 / +0.106
     - +0.434 / +0.101
   * - Hold buffers (limit 2% of cell area)
     - 1.46%
     - 1.56% (574 cells, 7,479 um2)

The balance is inside its limit by 5 ps at slow and 3 ps at fast. The
partitions' registers spread over 0.529 ns at slow (the partition's own
tree), which leaves the SRAM advance of 0.14 to 0.15 ns within the 0.6 ns of
skew.

Timing and routing
------------------

.. list-table:: Worst slack by stage, slow setup and fast hold (ns)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Path
   * - Placement, ideal clocks
     - +0.581
     - -0.615
     - ``aresetn`` into ``u_crossing.aclock_reset_q``; hold before repair
   * - Clock tree, repaired
     - +0.086
     - -0.084
     - ``aresetn`` into ``u_crossing.aclock_reset_q`` both ways
   * - Global route, repaired
     - +0.197
     - +0.052
     - setup on ``aresetn``, hold into the readout SRAM
   * - Routed, extracted at each corner
     - +0.434
     - +0.101
     - ``aresetn``; register to register +0.482 ns in the phase multiplier

Global routing ended with no overflow, 16.4% of the tracks used and the
tightest area at 125% beside the readout SRAMs (3,730, 994 um). The router
left no violation, no antenna fault and no wiring fault. The worst
register-to-register path runs in the phase pipeline
(``u_merge.u_phase.mantissa_q[22]`` to ``u_multiplier.nibble_q[5][42]``),
which synthesis also named as its latest path. The top holds 27,727 cells
and 1,118 antenna cells, 1,115 of them beside the partitions (480,219 um2 without fill).

Flat timing (``make mda3-flat-timing``, both levels' final netlists and
parasitics) passes in both modes at slow, typical and fast. In the
function mode the worst setup is +0.188 ns inside the partitions and
+0.433 ns on the top's own paths, and the worst hold +0.040 ns (``res_data``
at fast) and +0.067 ns inside the partitions.

Partition stages
----------------

.. list-table:: Both cycles of the ``ctl_`` and ``cfg_`` wires, slow setup (ns)
   :header-rows: 1

   * - Partition
     - Into the stage (top, extracted)
     - Stage to partition register (flat)
     - Hold into the stage (fast)
   * - ``u_ch0``
     - +1.232
     - +1.907
     - +0.232
   * - ``u_ch1``
     - +1.264
     - +3.246
     - +0.177
   * - ``u_ch2``
     - +1.257
     - +3.149
     - +0.170
   * - ``u_ch3``
     - +1.318
     - +1.799
     - +0.215

Release 1.x had +0.009 ns on the first cycle to its outer stage in flat
timing. On the worst of these paths the partition takes 1.41 to 1.56 ns
inside, of its 1.6 ns input budget.

Grid
----

The flow's estimate (``make mda3_top-grid-estimate TOP_GRID_STAGE=final``:
typical corner, the timer's default activity, 55.6 mW in the top's cells,
50 mW a partition) reads the worst Via1 at 0.328 of the LEF's limit on VDD
and 0.324 on VSS, with 14 cuts a crossing. The same estimate on release
1.x's routed top, with 10 cuts and 33 mW a partition, reads 0.749 and
0.628, against 0.68 from sign-off's drop run.

On the partition of run 061
---------------------------

The same flow on the views of run 061's partition (its tree trunks on the
wider rule) took 5.6 minutes from synthesis to the merged GDS. Routing,
timing and the grid stay as above, but the balance misses by a few
picoseconds at both corners:

.. code-block:: text

   FAIL top_to_partitions        0.054 ns (limit 0.050) top flops 2.097 ns, partition registers 2.043 ns on average
   FAIL top_to_partitions        0.051 ns (limit 0.050) top flops 0.831 ns, partition registers 0.881 ns on average

Between the corners the top's flops and the partitions' registers now
stand 0.105 ns apart, and a delay buffer moves both corners the same way,
so no step brings both within 0.05 ns: the best split is 0.052 ns at each.
Run 053 found the same gap at 0.087 ns. Closing it needs delay at the top
that scales like the partition's tree (wire rather than buffers), or a
partition tree that scales like the top's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition of run 060
     - Partition of run 061
   * - Setup / hold, flow, extracted (ns)
     - +0.434 / +0.101
     - +0.448 / +0.098
   * - Top tree against the partitions' registers, slow / fast (ns)
     - 0.045 / 0.047
     - 0.054 (FAIL) / 0.051 (FAIL)
   * - Tap spread, insertion, skew at slow (ns)
     - 0.059, 2.385, 0.529
     - 0.027, 2.287, 0.430
   * - Into the stages, top, extracted (ns)
     - +1.232 to +1.318
     - +0.893 to +1.115
   * - Stages to the partitions, flat (ns)
     - +1.799 to +3.246
     - +1.570 to +3.204
   * - Worst flat hold, top's own paths (ns)
     - +0.040 (``res_data``)
     - +0.019 (``res_data[12]``)
   * - Hold buffers
     - 1.56%
     - 1.36%
   * - Global route overflow, tightest area, router violations
     - 0, 125%, 0
     - 0, 122%, 0
   * - Worst Via1, VDD / VSS (of the limit)
     - 0.328 / 0.324
     - 0.300 / 0.268

What failed or was not run
--------------------------

* The top's clock balance against run 061's partition, by 4 ps at slow and
  1 ps at fast (above).

* The south row's VSS rail has vias only in the top region and the
  channels (run 062); the estimate reads 5.74% of drop at its ends, against
  the level's 1.5%. Sign-off's drop run, which would judge it, was not run.
* No sign-off check ran on this top, and neither did the scan shift, the x
  check, equivalence, the hold share script or DRC and LVS on the merged
  GDS. The current density figures are the flow's estimate, not currents
  from the top's workload.
