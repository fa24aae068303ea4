075: the MDA3 top's tree against the partitions, and its reset pin
=================================================================

Both changes were tried in the derivative's top flow on main's partition
(unit regions and a tree with inverters). Each top was built with
``make THREADS=4 mda3_top-finish`` and judged with
``make mda3_top-clock-report``, ``make mda3-contract`` and
``make mda3-flat-timing``. The figures before are main's integrated build at
``328268d``.

Reset pin
---------

The contract failed on the reset group alone. ``rst_n`` carries the reset
of every register in the partition, and the ``sg13g2_buf_8`` beside it gave
0.0370 ns at slow against the group's 0.0361 ns in ``u_ch2``, and 0.0362 ns
in ``u_ch0``. That pin now takes a ``sg13g2_buf_16`` behind the same
``sg13g2_buf_4``, and every other group keeps its ``sg13g2_buf_8``:

.. code-block:: text

   u_ch0    reset          transition |   0.0297/0.0361   0.0193/0.0225   0.0129/0.0152 | rst_n            sg13g2_buf_16, sg13g2_buf_4
   u_ch2    reset          transition |   0.0331/0.0361   0.0210/0.0225   0.0141/0.0152 | rst_n            sg13g2_buf_16, sg13g2_buf_4
   PASS

The contract passes in every position, mode and corner on each of the
builds below.

Clock balance
-------------

The top's flops stood +0.038 ns late at slow and 0.054 ns early at fast
against the partitions' registers (FAIL at fast). Run 072 gives the cause:
the top's path from its tap to its flops grows about 2.5 times from fast to
slow, the partition's tree 2.23 times, and a delay buffer about 2.4 times,
so a delay buffer can only split the gap between the corners. We measure
that gap in each trial as the slow miss less 2.4 times the fast miss. The
balance can then bring both corners to the gap over 3.4 at best.

In Liberty a buffer with a sharp input edge and a light load slows 2.0 to
2.1 times, and one with a heavy load 2.3 to 2.4 times; inverters with a
light load slow 1.7 to 1.9 times. So the trial loop was given the
partition's kinds of trees (inverters beside buffers, leaves within
50 um) and trees with a 0.05 ns slew aim against the builder's default of
83.6 ps, which loads each stage less, and it scored them at 2.4. None of
them moved the gap:

.. code-block:: text

   trees tried, clusters of 6 to 8                    gap at 2.4 (ns)
   buffers, main's build                              0.147 to 0.194
   buffers                                            0.161 to 0.185
   buffers, leaves within 50 um                       0.165 to 0.183
   inverters and buffers, open or within 50 um        0.173 to 0.184
   buffers, 0.05 ns slew aim                          0.156 to 0.169
   inverters and buffers, 50 um, 0.05 ns slew aim     0.162 to 0.166

The gap changes with the tree's depth by no more than its own noise
between trials. The leaves are therefore not what sets it. What remains
is the partition's lower growth over its 0.6 ns of tree at fast, against
stages at the top that all slow by about 2.3 times or more, however lightly
loaded. On the routed top the best split of a 0.16 ns gap is 0.047 ns at
both corners, 3 ps inside the limit.

The top built on the slew-aimed tree (``sg13g2_buf_16``, clusters of 6),
with a routed balance allowed to resize the upper tree cells down to
``sg13g2_buf_4``, came closest:

.. code-block:: text

   routed balance: top flops +0.013 ns at slow and -0.062 ns at fast against the partitions' registers
   routed balance: resize sg13g2_buf_4 clkbuf_2_0_0_clock_top, then +0.044 ns at slow and -0.050 ns at fast
   FAIL top_to_partitions        0.050 ns (limit 0.050) top flops 0.805 ns, partition registers 0.856 ns on average
   error: top register_to_output hold slack -0.011 ns

It still failed at fast, and flat timing lost hold on
``u_merge.slot_frequency_q[0][9]`` into ``scan_out[17]`` at fast (+0.019 ns
before). So the tree changes were taken back and the top keeps main's
trees, with the reset pin's buffer alone. Built that way, the trial loop
kept ``sg13g2_buf_8`` and ``sg13g2_buf_16`` in clusters of 6, and the
routed balance ended at a gap of 0.181 ns:

.. code-block:: text

   routed balance: top flops -0.025 ns at slow and -0.078 ns at fast against the partitions' registers
   routed balance: resize sg13g2_buf_8 clkbuf_1_0_0_clock_top, then +0.035 ns at slow and -0.058 ns at fast
   routed balance: resize sg13g2_buf_8 clkbuf_2_1_0_clock_top, then +0.056 ns at slow and -0.052 ns at fast

The reset buffer moved the placement a little, and that alone took the
top from +0.038 ns (PASS) to +0.056 ns at slow. The check lies within a
few picoseconds of its limit on every build here, because the gap that
the balance can only split is 0.16 to 0.18 ns. Which side of the limit a
build lands on is left to the tree builder's noise.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (main)
     - Slew-aimed tree and reset buffer (taken back)
     - Reset buffer alone (kept)
   * - Top against the partitions, slow / fast (limit 0.05 ns)
     - +0.038 / -0.054 (FAIL)
     - +0.044 / -0.050 (FAIL)
     - +0.056 / -0.052 (FAIL)
   * - Tap spread, slow / fast (limit 0.1 ns)
     - 0.005 / 0.001
     - 0.051 / 0.018
     - 0.017 / 0.005
   * - Skew, slow / fast (limit 0.6 ns)
     - 0.411 / 0.251
     - 0.411 / 0.171
     - 0.419 / 0.201
   * - Insertion, slow / fast (limit 5.1 ns)
     - 2.209 / 0.959
     - 2.309 / 0.954
     - 2.260 / 0.957
   * - Reset pin, worst at slow (limit 0.0361 ns)
     - 0.0370 (FAIL)
     - 0.0331
     - 0.0335
   * - Port contract, make mda3-contract
     - FAIL (reset only)
     - PASS
     - PASS
   * - Flat timing, make mda3-flat-timing
     - FAIL (contract)
     - FAIL (hold)
     - PASS
   * - Flat setup / hold, the top's own paths, function mode (ns)
     - +0.214 / +0.019
     - +0.236 / -0.011 (FAIL)
     - +0.393 / +0.009

What failed or was not run
--------------------------

* The balance against the partitions' registers still fails at fast on
  every build. Closing it needs delay that grows less from fast to slow
  than any cell at the top does, or a partition tree that grows as much as
  the top's. Neither was tried here.
* The kept build fails the clock report at both corners (0.056 ns at slow
  and 0.052 ns at fast against 0.05 ns), where main's failed at fast only.
* Sign-off ran on the kept build with ``--only timing,electrical`` alone.
  Slack, corners, parasitics, clocks, constraints and exceptions pass
  (setup +0.368 ns, hold +0.105 ns). Electrical fails on one item: the 780
  timestamp ports meet the partitions with no buffer between, which is the
  top's design since run 071 and not a change of this run:

  .. code-block:: text

     FAIL  electrical   18 of 19 items passed, 75 s
             fail port_buffers: 780 ports meet logic with no buffer or pad between: ts0_count[0], ts0_count[10], ts0_count[11], ts0_count[12], ts0_count[13] and 775 more

* No other sign-off group ran on these builds. The inverter tree's SRAM
  clock hook-up was never used, since no build kept an inverter tree.
* The budget sheet's text on the input buffers still names a
  ``sg13g2_buf_8`` at every input pin, and its reset limits (0.044 ns at
  slow) are not the 0.0361 ns that the contract check reads from the
  present partition.

What release 2.0 keeps
----------------------

Neither the tree trials nor the reset buffer went into the release. The
release partition is the one without unit regions (run 069), whose buffer
tree leaves the top at +0.017/-0.018 ns against its registers, and whose
``rst_n`` limit is 0.044 ns at slow, which the ``sg13g2_buf_8`` meets with
0.041 ns at worst (run 076). The budget sheet gives the limits of that
partition.
