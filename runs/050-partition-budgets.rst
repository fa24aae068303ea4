050: partition port budgets from the routed tree
================================================

Run 029 left the partition's slack open on its port budgets. Every port path
had 1.6 ns inside, a number set before any tree existed, and at IHP's
slow-to-fast ratio of about 2.4 the hop outputs' 0.4 ns minimum at fast and
the timestamps' hold padding left no room under it:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.12114 ns, u_result.res_out_data[6]
        to res_out_data[6]; 61 of 71 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.038226 ns, ts_time[29] to u_input.ts_time_q[29]
   fail hold/func/fast_1p32V_m40C: -0.016088 ns, ts_time[22] to u_input.ts_time_q[22]

The budget sheet now derives each group from the routed clock (insertion
2.09 ns at slow, tap spread 38 ps) and the real outside of each path. A hop
output's outside is the 40 um wire, the receiver's 1.6 ns and 0.25 ns of
skew between partitions, so ``-max 1.9``; the timestamps' outside is the
top's 3.0 ns, the 0.05 ns balance and the same skew, so ``-max 3.4``. The
minimums stay as they were. Every own port entry of the configuration now
names its mode, and scan shift takes its own entries from the tester's
timing at 25 MHz (partition: inputs 15 ns and outputs 20 ns outside; top:
inputs 10 ns and outputs 15.1 ns).

The partition was rebuilt from synthesis with the new constraints (RTL
``6c41ae4``, constraints ``d8c4033``), and ``signoff run
signoff/mda_channel.toml --only slack,electrical,clocks,sdc,constrained``
then passed every item of those checks but the three pending rows that no
longer bind:

.. code-block:: text

   pass setup/func/slow_1p08V_125C 0.060918 ns, u_window.u_window.u_multiplier.b_q[18] to ...high_part[44]
   pass output_setup/func/slow_1p08V_125C 1.8543 ns, u_result.res_out_data[34] to res_out_data[34]
   pass hold/func/fast_1p32V_m40C 0.053828 ns, u_lanes.u_sum_s0.total[10] to u_window.u_window.new_st[20]
   pass output_hold/func/fast_1p32V_m40C 0.30685 ns, u_result.res_out_data[17] to res_out_data[17]
   pass setup/shift/slow_1p08V_125C 22.653 ns, ts_count[13] to u_input.ts_count_q[13]
   pass port_skew/func/slow_1p08V_125C/clk 0.083704 ns (at most 0.5)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
     - Run 050
   * - Setup slack, slow (ns)
     - -0.121 (hop outputs)
     - +0.061 (register to register)
   * - Hop output setup slack, slow (ns)
     - -0.121
     - +1.854
   * - Hold slack, fast (ns)
     - -0.016 (timestamps)
     - +0.054 (register to register)
   * - Flow's routed setup / hold (ns)
     - -0.119 / +0.008
     - +0.116 / +0.008, after the ECO +0.116 / +0.081
   * - Cell area (um2)
     - 600,724
     - 605,944
   * - Hold cells
     -
     - 485, 1.30% of cell area

Detailed routing ended with no violations. Global routing reported 390
gcell edges over their adjusted capacity by 480 tracks, all with free
tracks left, as in the earlier runs.
