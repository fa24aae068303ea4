053: the top's clock balance on the routed top
==============================================

With the partition rebuilt on the divider change (RTL ``cc445b2`` and
later), the top's tree, chosen and balanced on trial routes as in run 032,
came out early on the routed top:

.. code-block:: text

   cts:   clk: 3 delay buffers, misses -0.001 ns slow and -0.039 ns fast on the trial route
   final: FAIL top_to_partitions  0.077 ns (limit 0.050) top flops 2.104 ns, partition registers 2.182 ns (slow)
          FAIL top_to_partitions  0.092 ns (limit 0.050) top flops 0.831 ns, partition registers 0.923 ns (fast)

The trial route is a quick detailed route of the whole top, and the repair
rounds and final routes that follow it still move the top's flops by up to
0.09 ns against it. So the balance now gets a last step on the routed top
itself (``flow/mda_top/routed_balance.tcl``, sourced by the route stage
after the first detailed route): the extraction is read at slow and fast
with the same measure as the clock report, and where either corner is more
than 0.02 ns off, each candidate step (a delay buffer added after the tap,
or one of the tap's delay buffers resized) is tried with the touched nets
routed again and extracted, then taken back. The step that leaves the
smaller miss at the worse corner is kept, up to four rounds. The whole loop
takes about a minute.

.. code-block:: text

   routed balance: top flops -0.077 ns at slow and -0.092 ns at fast against the partitions' registers
   routed balance: resize sg13g2_buf_1 clock_top_delay6146, then +0.041 ns at slow and -0.046 ns at fast

No further step helps, because the two corners stand 0.087 ns apart: the
top's tree and its delay buffers slow down more from fast to slow than the
partition's tree. The clock report on the final top:

.. list-table::
   :header-rows: 1

   * - Item (slow / fast)
     - Before
     - After
   * - top_to_partitions (limit 0.05 ns)
     - 0.077 / 0.092 (FAIL)
     - 0.041 / 0.046
   * - tap spread (limit 0.1 ns)
     - 0.023 / 0.008
     - 0.023 / 0.008
   * - insertion (limit 5.1 ns)
     - 2.445 / 1.050
     - 2.462 / 1.050
   * - skew (limit 0.6 ns)
     - 0.465 / 0.276
     - 0.465 / 0.231

The margin to the limit is 0.004 ns at fast. A tree whose delay scales with
the corners as the partition's does (wire rather than buffers at the tap)
would centre the two, and was not tried. Sign-off slack on this top passes
(36 of 36 items), and flat timing passes in both modes at every corner, with
the top's own worst setup +0.001 ns at slow on the configuration word to the
outer partition's stage (``u_sequencer.rewrite_q`` to
``g_stage[3].u_stage.data_q[8]``).
