040: flat timing by path group
==============================

``make flat-timing`` now times both levels as one design in each mode at the
slow, typical and fast corners, and reports each partition position by path
group beside the partition's own budget for that group. This run used the
layouts that sign-off runs 029 and 030 read: RTL ``96f33e8``, the partition's
final DEF with sha256 ``31a1df0d`` and the top's with ``21bea923``, both
levels' final netlists and the flow's parasitics of each corner (the views
that ``make handoff`` packages). The budgets were read from the partition's
constraints as committed at ``d8c4033``, the budgets of run 050 (inside at
most 1.6 ns on the inputs from the top, the hops and scan, 3.266 ns on the
timestamps and 4.766 ns on the outputs, and at least 0.3 ns on the
timestamps and 0.4 ns on the outputs; in scan shift 25 ns on every input
and 20 ns on every output). Those layouts were made against the earlier
budgets of 1.6 ns on every port. The six sessions took 37 s.

.. code-block:: text

   Flat timing across both levels: slack in ns by position and path group
   ...
   worst setup +0.033 ns   func, slow, each partition:
       u_input.ts_time_q[20] -> u_histogram.g_lane[0].u_binning.period_high_early[19]
   worst hold  +0.062 ns   func, fast, each partition:
       u_lanes.u_sum_sn.total[32] -> u_window.u_window.u_multiplier.low_part[9]
   PASS

Results
-------

The table gives the function mode, the worst of the four positions in each
column, setup at the slow corner and hold at the fast one. *Inside* is the
part of the worst path that the partition's own check charges to the
partition, and *use* is that part over the budget.

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup slack
     - Budget
     - Inside (use)
     - Hold slack
     - Minimum
     - Inside
   * - register to register
     - +0.033
     - 6.466
     - 6.433 (99%)
     - +0.062
     -
     -
   * - input to register
     - +2.459
     - 1.600
     - 1.421 (89%)
     - +0.141
     - none
     - 0.091
   * - timestamp input to register
     - +1.716
     - 3.266
     - 1.622 (50%)
     - +0.296
     - 0.300
     - 0.302
   * - scan input to register
     - +1.867
     - 1.600
     - 1.388 (87%)
     - +0.265
     - none
     - 0.043
   * - register to output
     - +1.518
     - 4.766
     - 1.933 (41%)
     - +0.569
     - 0.400
     - 0.419
   * - register to scan output
     - +1.385
     - 4.766
     - 2.460 (52%)
     - +0.881
     - 0.400
     - 0.478
   * - top, register to register
     - +0.597
     -
     -
     - +0.131
     -
     -
   * - top, inputs to registers
     - +0.212
     -
     -
     - +0.112
     -
     -
   * - top, registers to outputs
     - +2.160
     -
     -
     - +0.103
     -
     -

By position (setup at slow / hold at fast, function mode):

.. list-table::
   :header-rows: 1

   * - Path group
     - ``u_ch0``
     - ``u_ch1``
     - ``u_ch2``
     - ``u_ch3``
   * - register to register
     - 0.033 / 0.062
     - 0.033 / 0.062
     - 0.033 / 0.062
     - 0.033 / 0.062
   * - input to register
     - 2.459 / 0.154
     - 4.046 / 0.153
     - 4.047 / 0.141
     - 3.482 / 0.163
   * - timestamp input to register
     - 1.739 / 0.297
     - 1.738 / 0.296
     - 1.716 / 0.304
     - 1.717 / 0.304
   * - scan input to register
     - 1.867 / 0.470
     - 3.061 / 0.265
     - 2.318 / 0.404
     - 1.915 / 0.467
   * - register to output
     - 4.046 / 0.569
     - 1.618 / 0.603
     - 1.518 / 0.626
     - 4.047 / 0.569
   * - register to scan output
     - 1.515 / 0.916
     - 1.679 / 0.881
     - 1.385 / 0.926
     - 1.391 / 1.018

The typical corner lies between the two (setup at least +2.407 ns on the
port groups and +2.504 ns inside, hold at least +0.145 ns). In the shift
mode every setup slack is 20.9 ns or more, the scan outputs' being the
least (20.952 ns, 2.46 ns inside of 20 ns), and hold is that of the
function mode, since hold does not depend on the period. Against the
earlier budgets of 1.6 ns the same layouts use 101% of it on the
timestamps, 121% on the hop outputs and 154% on the scan outputs, which
is where run 029 missed.

Worst paths
-----------

.. code-block:: text

   register to register    setup u_ch0/u_input.ts_time_q[20] -> u_ch0/u_histogram.g_lane[0].u_binning.period_high_early[19]
                           hold  u_ch0/u_lanes.u_sum_sn.total[32] -> u_ch0/u_window.u_window.u_multiplier.low_part[9]
   input to register       setup g_stage[0].u_stage.data_q[9] -> u_ch0/u_input.config_data[9] (cfg_data[9])
                           hold  g_stage[2].u_stage.addr_q[2] -> u_ch2/u_input.config_address[2] (cfg_addr[2])
   timestamp input         setup ts2_time[29] -> u_ch2/u_input.ts_time_q[29] (ts_time[29])
                           hold  ts1_count[15] -> u_ch1/u_input.ts_count_q[15] (ts_count[15])
   scan input              setup scan_in[0] -> u_ch0/u_window.u_window.old_first_high[0] (scan_in[0])
                           hold  scan_in[6] -> u_ch1/u_window.u_window.u_multiplier.product[40] (scan_in[2])
   register to output      setup u_ch2/u_result.res_out_valid -> u_east.storage_q[3][40] (res_out_valid)
                           hold  u_ch0/u_result.res_out_data[0] -> u_ch1/u_result.u_hop.g_entry[5].word[0] (res_out_data[0])
   register to scan output setup u_ch2/u_window.u_window.u_multiplier.low_part[42] -> scan_out[10] (scan_out[2])
                           hold  u_ch1/u_window.u_window.old_first_high[39] -> scan_out[5] (scan_out[1])
   top                     setup aresetn -> u_crossing.aclock_reset_q
                           hold  u_east.storage_q[2][15] -> scan_out[17]

Register names drop the ``$_DFF_P_`` suffixes of the netlist, and the
partition port that each path crosses is in brackets.

Between the two clocks, on the same sessions, the worst paths from ``aclk``
to ``clk`` keep +0.212 ns of setup (slow, ``aresetn`` into the clock
crossing) and +0.154 ns of hold (fast), and those from ``clk`` to ``aclk``
+1.438 ns and +0.181 ns. These margins bound the skew that the chip may
leave between the two clock pins.

The clock's mean arrival at each level's registers, from the ``clk`` pin,
is 1.932 to 1.956 ns in the partitions and 1.924 ns at the top at the slow
corner, 1.200 to 1.214 ns and 1.176 ns at typical, and 0.783 to 0.790 ns and
0.756 ns at fast.

Parasitics
----------

The script reads the parasitics before the top's constraints and again
after them. Read after the constraints alone, as before, the port delays
took the register nearest the mean clock arrival on unextracted wires as
their reference, which moved the top's port paths by up to 0.08 ns (the
``scan_out[17]`` hold read +0.051 ns that way and reads +0.103 ns now).

The old run's log said ``Found 132 unannotated drivers`` and passed. They
are the 32 read outputs ``B_DOUT`` of each partition's histogram bank, whose
port B only writes, and one inverter ``rebuffer3173`` in each partition,
which the partition's timing repair left with no load. Neither net has a
wire, so extraction writes nothing for it. The script now lists every
driver without parasitics and fails unless its net has no load, and it
failed no net here.

On sign-off's own netlists and parasitics (those of runs 029 and 030, with
``FLAT_TOP_NETLIST``, ``FLAT_CHANNEL_NETLIST`` and both ``*_SPEF``
variables) the run also passes, with setup +0.032 ns and hold +0.053 ns at
worst. There the top's own paths agree with run 030 (``u_merge`` phase path
+0.710 ns against +0.711 ns, ``aresetn`` +0.253 ns against +0.254 ns and
+0.099 ns of hold in both), while on the flow's parasitics they read
+0.597 ns and +0.212 ns. The flow's
extraction of the top is therefore about 0.11 ns more pessimistic than
sign-off's on these paths. Sign-off's top netlist also leaves the unread
AXI4-Lite address and protection inputs without load, and these ten are
listed beside the 132.

From a clean checkout
---------------------

``make handoff`` in a fresh clone of this branch at ``a7a454f`` (the budgets
of run 050) rebuilt both levels and packaged their views in 3 min 7 s on
four threads. The partition came out as run 050's (the same netlist
checksum), and the top was laid out anew against its views. Flat timing of
that build passes too, in 42 s:

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup slack
     - Inside (use)
     - Hold slack
   * - register to register
     - +0.060
     - 6.406 (99%)
     - +0.064
   * - input to register
     - +2.646
     - 1.166 (73%)
     - +0.145
   * - timestamp input to register
     - +1.113
     - 2.309 (71%)
     - +0.517
   * - scan input to register
     - +1.967
     - 1.108 (69%)
     - +0.224
   * - register to output
     - +0.963
     - 3.052 (64%)
     - +0.842
   * - register to scan output
     - +1.061
     - 2.975 (62%)
     - +1.001
   * - top (worst group)
     - +0.168
     -
     - +0.078

The partition laid out against the new budgets spends more of them inside,
on the timestamp hold padding and on its hop outputs, and the inner
partitions' hops into the top's receivers are now the tightest port paths
(+0.963 ns). In shift the least setup slack is 20.629 ns. Its drivers
without parasitics are again the 128 unused SRAM outputs and one unloaded
inverter in each partition, here ``_32725_``.

Not checked
-----------

* The budgets are those committed at ``d8c4033``. The script reads them
  from the partition's constraints, so a new budget shows in the next run
  without an edit.
* At the top's ports the constraints take the mean clock arrival of every
  register as the reference, the partitions' included, where the top's own
  sign-off takes only the top's registers. This moves the top's port paths
  by a few tens of picoseconds (``scan_out[17]`` hold +0.084 ns here on
  sign-off's parasitics, at least +0.099 ns in run 030).
* Crosstalk is not analysed, as in sign-off.
* Each partition layout so far keeps one inverter whose output drives
  nothing (``rebuffer3173`` in run 029's, ``_32725_`` in run 050's). It costs
  one cell and no timing, and the flow does not yet remove it.
