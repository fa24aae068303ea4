029: whole sign-off of the partition, open
==========================================

The second whole ``signoff run signoff/mda_channel.toml -j 8 --record`` on
the same routed partition (run 027's layout, RTL ``96f33e8``), with scan
listed as inserted in layout and the unread ``scan_mode`` port allowed
(run 028), took 19 minutes and wrote the partition's figures to
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN mda_channel (not signed off): 26 passed; open: mutants, slack;
   not applicable: frozen, rebuilt, levels, goals, faults, record

Every check that failed in run 028 now passes (structure 7 of 7, equiv 6 of
6, rtl 7 of 7). DRC (862 rules, 1,134 s) and LVS pass, and so do bench,
gatesim (22 runs), coverage, power (27.9 mW), ir and the timing checks other
than slack.

Slack stays open on the port budgets, as in run 027:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.12114 ns, u_result.res_out_data[6]
        to res_out_data[6]; 61 of 71 endpoints miss, by 3.406 ns in all
   fail setup/func/slow_1p08V_125C: -0.038226 ns, ts_time[29] to
        u_input.ts_time_q[29]; 1 of 9537 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.016088 ns, ts_time[22] to
        u_input.ts_time_q[22]; 28 of 9537 endpoints miss

The mutant score read 25 of 30 here, with mutant 29 (a bit of the minimum/
maximum form's upper comparison) a survivor. The same draw on an unloaded
machine proves that mutant equivalent within the time the check allows and
replaces it, which gives 26 of 30, the bar. The check is therefore sensitive
to the machine's load, and this run was made beside other work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028
     - Run 029
   * - Verdict
     - FAIL (equiv, rtl, structure, record)
     - OPEN (slack, mutants)
   * - Checks passed
     - 23
     - 26
   * - Setup / hold slack (ns)
     - -0.121 / -0.016
     - -0.121 / -0.016
