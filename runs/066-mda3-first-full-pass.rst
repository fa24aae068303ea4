066: the first full pass of MDA3
================================

Both derivative levels went from their sources to GDS in one build of
``d83ac17`` and the top's patch of ``3922430`` (the partition of run 061, the
top of runs 063 and 064), and ``signoff run`` judged each level whole, the
partition first. The project's own checks then ran on the same build.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_2_0_0__000392_/Y 9 (at most 8)
   SIGNOFF FAIL mda3_channel (not signed off): 27 passed; failed: electrical
   FAIL  levels       0 of 1 items passed
           fail mda3_channel: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL mda3_top (not signed off): 29 passed; failed: levels

Every other check passed at both levels, DRC and LVS on the merged GDS
among them, and the top's goals (three lanes, 1.0 event a cycle a lane, a
result every 128 cycles). The partition's setup slack was +0.268 ns and hold
+0.054 ns, the top's +0.424 ns and +0.076 ns. The top failed only because the
partition's own run did.

The one fanout miss came from the partition's SRAM clock advance, which
hangs a buffer for each SRAM on a clock net about 0.25 ns ahead of its
capture flops. All three histogram banks sit behind one clock gate whose
branch had only one such net, and the tree had left it six loads. Run 065
gives such a net's driver a twin for the SRAM buffers, and the stage now
stops on any clock net over eight loads.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan, both levels
     - pass; top chains of 1,127 to 1,128 ``clk`` flops and 300 ``aclk`` flops
   * - Four-state run after reset
     - pass
   * - Scan shift
     - pass, 4 chains (partition) and 20 (top with its partitions)
   * - Equivalence with the RTL
     - equivalent at both levels, 16 s and 28 s
   * - Flat timing, both modes, slow, typical and fast, four positions
     - pass; setup +0.229 ns (inside the partitions), hold +0.019 ns
       (``res_data`` at fast)
   * - Hold share
     - 1.37% (partition), 1.36% (top)
   * - Clock report
     - tap spread 0.027 / 0.009 ns, insertion 2.287 / 0.995 ns, skew 0.430 /
       0.274 ns; the top tree against the partitions' registers FAILS at
       0.054 ns (slow) and 0.051 ns (fast) against 0.05 ns

The balance of the top's tree against the partitions' registers misses by
4 ps at slow and 1 ps at fast. The top's flops and the partitions'
registers stand 0.105 ns apart between the corners, and a delay buffer at
the top moves both corners the same way (about 2.1 times as much at slow),
so the best split is 0.052 ns on each side. Closing it needs a partition tree
whose latency scales between the corners like the top's, or delay at the top
that scales like wire. It was listed in ``signoff/pending``; the build of run 067, on run 065's partition, met it (0.016 ns at slow, 0.039 ns at fast), and the row was taken out.

Not run in this pass: the current density script and the power report, which
read the currents of a sign-off drop run (they run on run 067's build).
