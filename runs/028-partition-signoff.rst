028: first whole sign-off of the partition
==========================================

The first whole ``signoff run signoff/mda_channel.toml -j 8`` on the routed
partition (layout of run 027, RTL ``96f33e8``) took about 20 minutes, most of
it in the DRC deck. It ended:

.. code-block:: text

   SIGNOFF FAIL mda_channel (not signed off): 23 passed; failed: equiv, rtl,
   structure, record; open: mutants, slack; not applicable: frozen, rebuilt,
   levels, goals, faults

Checks that passed include bench, gatesim (22 of 22), coverage, size,
placement, grid, macros, routing, antenna, power (27.9 mW), ir, drc (862
rules, main and extra), lvs, corners, parasitics, clocks, electrical, sdc,
constrained, exceptions and crossings.

The failures and what followed:

.. code-block:: text

   FAIL  structure  fail unread_input: 1 unread inputs not listed under
                    [[allow]] what = "unread_input": scan_mode
   FAIL  equiv      fail outputs: 4 of 71 outputs differ from the synthesised
                    netlist: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
                    fail registers: 4578 of 4624 registers' next states differ
   FAIL  rtl        (the same two items against the RTL)
   ERROR record     runs/signoff.csv has no row for mda_channel

* ``equiv`` and ``rtl`` compared the scan-stitched netlist in every mode,
  because the configuration did not say that scan is added in layout. The
  configuration now lists scan under ``[[inserted]]`` (``scan_en`` held at 0,
  the scan ports added), which is how the checks compare inserted scan.
* ``structure``: the plan gives the partition a ``scan_mode`` port, which
  nothing inside reads. It is listed under ``[[allow]]`` with that reason.
* ``record``: the next whole run is made with ``--record``.

Open, with rows in ``signoff/pending``:

.. code-block:: text

   OPEN  slack   output_setup/func/slow_1p08V_125C: -0.121 ns, 61 of 71
                 endpoints (hop and scan outputs)
                 setup/func/slow_1p08V_125C: -0.038 ns, ts_time[29]
                 hold/func/fast_1p32V_m40C: -0.016 ns, 28 timestamp inputs
   OPEN  mutants 83% caught (25 of 30, bar 85%)

The port misses come from budgets whose minimum and maximum leave a window of
about 0.02 ns at IHP's slow-to-fast delay ratio of 2.4 (run 025). Flat timing
across both levels meets every one of these paths (``make flat-timing``).
