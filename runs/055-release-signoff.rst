055: make signoff from a clean checkout, both levels signed off
===============================================================

``RECORD=1 make signoff`` on a clean clone of commit ``68bb7e1`` (build/
empty, layout at 4 threads, sign-off with 8 jobs) rebuilt both levels from
their sources, ran the whole sign-off of each with ``--record`` and then the
project's own checks. It took 47 minutes (00:19 to 01:06):

.. code-block:: text

   SIGNOFF PASS mda_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mda_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   pass  channel-flow       pass  floorplan-check     pass  flat-timing
   pass  channel-signoff    pass  xcheck              pass  current-density
   pass  top-flow           pass  channel-scan-shift  pass  power-report
   pass  top-signoff        pass  top-scan-shift      pass  hold-share
                            pass  clock-report

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv`` rather than comparing them.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - mda_channel
     - mda_top
   * - Setup slack, worst mode and corner (ns)
     - +0.264
     - +0.032
   * - Hold slack (ns)
     - +0.069
     - +0.072
   * - Synthesized cells (logic cells)
     - 32,547 (31,485)
     - 22,039 (20,925)
   * - Cell area (um2)
     - 621,325
     - 455,977
   * - Power, typical, workload (mW)
     - 32.9
     - 156.8
   * - Static IR drop, VDD (limit 1.5% a level)
     - 0.072%
     - 0.623%
   * - Coverage, lines / branches
     - 99.37% / 98.67%
     - 99.40% / 98.47%
   * - Mutants, all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 17 of 20

The bench goals at the top: one lane, 1.0 events per cycle, a result every
128 cycles; the die is 6,998,628 um2 against the outline's goal of
6,998,630.

Own checks on the same build:

.. code-block:: text

   clock report, slow:  tap_spread 0.027 ns, insertion 2.477 ns, skew 0.474 ns, top_to_partitions 0.046 ns
   clock report, fast:  tap_spread 0.009 ns, insertion 1.054 ns, skew 0.233 ns, top_to_partitions 0.045 ns
   flat timing:         setup +0.009 ns (func, slow, the top's own logic), hold +0.074 ns (fast), both modes,
                        slow, typical and fast
   IR drop, both levels: VDD 0.072% + 0.623% = 0.696%, VSS 0.061% + 0.069% = 0.130% (limit 3% a rail)
   current density:     at most 0.68 of the technology LEF's limit (top, VDD, Via1)
   hold cells:          1.31% of the partition's cell area, 1.47% of the top's (limit 2%)

The flat run's worst setup path is the top's configuration word to the
outer partition's register stage (``u_sequencer.rewrite_q`` to
``g_stage[3].u_stage.data_q[8]``), which sign-off's own extraction reads at
+0.032 ns. Inside the partitions the worst flat setup is +0.240 ns and the
worst flat hold +0.074 ns, in every position.

The worst flat path of each group in the function mode, for ``u_ch0`` (the
other positions differ only on the hops) and the top's own logic:

.. code-block:: text

   u_ch0  register_to_register     setup  0.240 slow  u_window.u_window.u_multiplier.product_tag[12] -> u_window.u_window.sum_stt[71]
   u_ch0  register_to_register     hold   0.074 fast  u_input.config_data[5] -> u_window.u_window.hold[24]
   u_ch0  input_to_register        setup  1.679 slow  g_stage[0].u_stage.data_q[29] -> u_input.config_data[29] (cfg_data[29])
   u_ch0  input_to_register        hold   0.155 fast  g_stage[0].u_stage.addr_q[2] -> u_input.config_address[2] (cfg_addr[2])
   u_ch0  ts_input_to_register     setup  1.169 slow  ts0_count[20] -> u_input.ts_count_q[20]
   u_ch0  ts_input_to_register     hold   0.489 fast  ts0_time[31] -> u_input.ts_time_q[31]
   u_ch0  scan_input_to_register   setup  1.863 slow  scan_in[1] -> u_window.u_window.old_second_high[24]
   u_ch0  scan_input_to_register   hold   0.412 fast  scan_in[2] -> u_input.config_address[3]
   u_ch0  register_to_output       setup  2.966 slow  u_result.res_out_data[55] -> u_ch1/u_result.u_hop.g_entry[2].word[55]
   u_ch0  register_to_output       hold   0.839 fast  u_result.res_out_last -> u_ch1/u_result.u_hop.g_entry[2].word[64]
   u_ch0  register_to_scan_output  setup  1.369 slow  u_window.u_window.old_first_high[9] -> scan_out[0]
   u_ch0  register_to_scan_output  hold   1.079 fast  u_window.u_window.old_first_high[58] -> scan_out[1]
   top    register_to_register     setup  0.009 slow  u_sequencer.rewrite_q -> g_stage[3].u_stage.data_q[8]
   top    register_to_register     hold   0.111 fast  u_readout.bank_enable_q[1] -> u_readout.g_bank[1].u_sram.u_macro
   top    input_to_register        setup  0.072 slow  aresetn -> u_crossing.aclock_reset_q
   top    input_to_register        hold   0.112 fast  s_axi_wdata[3] -> u_registers.data_q[3]
   top    register_to_output       setup  1.526 slow  u_readout.res_data_q[56] -> res_data[56]
   top    register_to_output       hold   0.094 fast  u_east.storage_q[2][23] -> scan_out[18]

``make handoff`` on the same build packaged every view with its manifest.

Beside the run, the stricter copy of the kit's antenna deck that counts no
higher-metal driver as a diode (as the sign-off help describes) was run on
the same top GDS, which holds the partitions: 0 markers, in 19 minutes.

The landing checks (``make ci``) ran on a clean clone of the same commit
with an empty HOME in 21 minutes: 16 passed, 0 failed.
