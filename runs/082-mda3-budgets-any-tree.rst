082: the MDA3 partition built to hop hold and timestamp budgets for any tree
============================================================================

Run 069 took the hop output budget from the specification's limits on the
top's tree, but left the hop hold (0.25 ns between the sender's ``-min -0.4``
and the receiver's ``-min 0.15``) and the timestamp input (``-max 3.4``)
summed on run 067's tree. On a tree with the specification's tap spread and
5.1 ns of insertion they would need 0.36 ns and 3.68 ns. This run puts both
into the partition's constraints (the derivative's port patch), holds the
sign-off configuration to them, and rebuilds the partition with
``make THREADS=4 mda3_channel-finish mda3_channel-views`` and the top on it
with ``make THREADS=4 mda3_top-finish``. The RTL, the flow and the top's
constraints are release 2.0's. The figures before are release 2.0's build
(run 076).

Budgets
-------

The hop outputs now take ``-min -0.51`` in both modes. That is the
receiver's 0.15 ns plus 0.1 ns of tap spread, 5% derate on each side of
about 2.1 ns of insertion at fast (0.21 ns) and the receiver's 0.05 ns of
hold uncertainty. The scan outputs go to the top's scan ports, not to a
neighbour's register, so they keep ``-min -0.4``. The timestamps take
``-max 3.68``: the specification's 3.0 ns at the top's ports, 0.02 ns of
wire, 0.1 ns of tap spread, 0.51 ns of derate on 5.1 ns a side and the
0.05 ns that the earlier sum carried, kept as margin. The timestamp minimum
(``-min -0.3``) is 0.01 ns short of the same sum at fast. The top's port
buffer and wire, which the budget does not count, lie in between, and the
minimum was left as it is.

Cost
----

Neither budget costs enough to keep the tree-summed figure. The hold cells
rise from 1.33% to 1.37% of the partition's cell area (limit 2%). To see
what each budget does alone, two trials ran from the same netlist, one with
the hop minimum alone and one with the timestamp maximum alone:

.. code-block:: text

   hold cells by the chain they sit on       release 2.0   hop alone   timestamps alone   both (kept)
   register to hop output                            130         196                 41           142
   timestamp input (minimum unchanged)               391         391                391           391
   SRAM inputs                                       168         185                152           170
   other register paths                               52          55                117            93
   share of cell area                              1.33%       1.47%              1.22%         1.37%

The hop outputs carry 41 to 196 hold cells under the two minimums, so the
count follows placement and clock-stage estimates more than the budget. In
flat timing on the kept build the hop outputs keep 0.614 ns or more inside
at fast against the 0.56 ns that the partition's own check asks (0.51 ns
and the hold uncertainty), so little padding is needed. The timestamp maximum changes the timing-driven placement
(+0.419 ns at placement against +0.409 ns) and leaves the timestamp paths
+0.50 ns at slow against +0.84 ns.

The register paths came out differently in each trial, on paths that
neither budget touches:

.. code-block:: text

   partition alone (ns)                     release 2.0   hop alone   timestamps alone   both (kept)
   setup at global route, repaired               -0.187      +0.218             +0.281        -0.157
   setup after the ECO round                     +0.141      +0.240             +0.361        +0.065
   final parasitics:
     register to register, slow                  +0.008      +0.133             +0.303        +0.001
     timestamp input to register, slow           +0.838      +0.850             +0.525        +0.502
     register to hop output, slow                +1.721      +1.015             +1.396        +1.200
     register to hop output, hold at fast        +0.281      +0.310             +0.265        +0.246

The kept build is the one with both budgets. Its worst register path is
``u_lanes.g_lane[2].u_lane.tau[2]`` to ``u_lanes.g_lane[2].u_lane.u_st.sum[31]``,
+0.001 ns with the flow's parasitics and +0.0069 ns at sign-off.

Flat timing
-----------

``make mda3-flat-timing`` passes every group in every position, both modes
and all three corners. Function mode, setup at slow and hold at fast:

.. code-block:: text

   position group                   setup slow  hold fast  budget max  inside max  min  inside min
   u_ch0    register_to_register         0.001      0.073       6.466       6.465    -        -
   u_ch0    input_to_register            1.013      0.880       1.600       1.146    -        -
   u_ch0    ts_input_to_register         0.954      0.493       2.986       2.453  0.300    0.505
   u_ch0    scan_input_to_register       2.097      0.588       1.600       0.908    -        -
   u_ch0    register_to_output           2.921      0.897       4.366       2.795  0.510    0.615
   u_ch0    register_to_scan_output      1.271      1.057       4.366       1.951  0.400    0.510
   u_ch1    register_to_register         0.001      0.073       6.466       6.465    -        -
   u_ch1    input_to_register            2.816      0.398       1.600       1.415    -        -
   u_ch1    ts_input_to_register         0.953      0.493       2.986       2.453  0.300    0.505
   u_ch1    scan_input_to_register       3.173      0.294       1.600       1.093    -        -
   u_ch1    register_to_output           1.495      0.835       4.366       2.488  0.510    0.615
   u_ch1    register_to_scan_output      1.577      0.909       4.366       2.441  0.400    0.492
   u_ch2    register_to_register         0.001      0.073       6.466       6.465    -        -
   u_ch2    input_to_register            2.859      0.386       1.600       1.454    -        -
   u_ch2    ts_input_to_register         0.925      0.504       2.986       2.451  0.300    0.505
   u_ch2    scan_input_to_register       2.826      0.389       1.600       0.908    -        -
   u_ch2    register_to_output           1.311      0.808       4.366       2.484  0.510    0.614
   u_ch2    register_to_scan_output      1.408      0.942       4.366       1.945  0.400    0.512
   u_ch3    register_to_register         0.001      0.073       6.466       6.465    -        -
   u_ch3    input_to_register            1.196      0.778       1.600       1.262    -        -
   u_ch3    ts_input_to_register         0.924      0.504       2.986       2.452  0.300    0.505
   u_ch3    scan_input_to_register       1.850      0.570       1.600       0.907    -        -
   u_ch3    register_to_output           2.923      0.896       4.366       2.693  0.510    0.615
   u_ch3    register_to_scan_output      1.173      1.045       4.366       2.110  0.400    0.491
   top      register_to_register         0.254      0.119
   top      input_to_register            0.332      0.110
   top      register_to_output           1.929      0.061

In scan shift the least setup is +20.741 ns (``u_ch3`` scan outputs) and the
hold is that of the function mode. At typical every group keeps at least
+0.613 ns of setup and +0.130 ns of hold.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 076
     - Run 082
   * - Timestamp input, ``-max`` (ns)
     - 3.4
     - 3.68
   * - Hop output minimum, ``-min`` (ns)
     - -0.4
     - -0.51
   * - Setup at placement (ns)
     - +0.409
     - +0.419
   * - Setup at global route, before and after repair (ns)
     - -1.265 / -0.187
     - -1.475 / -0.157
   * - Buffers added by repair at global route
     - 966
     - 968
   * - Wire routed (um)
     - 3,516,021
     - 3,478,849
   * - Hold cells, share of cell area
     - 741, 1.33%
     - 796, 1.37%
   * - Partition sign-off setup / hold (ns)
     - +0.040 / +0.071
     - +0.007 / +0.057
   * - Partition registers, slow: earliest to latest, mean (ns)
     - 1.518 to 1.989, 1.677
     - 1.453 to 2.078, 1.570
   * - Flat setup, worst position: register paths / hop outputs / timestamps (ns)
     - +0.008 / +1.340 / +1.034
     - +0.001 / +1.311 / +0.924
   * - Flat hold at fast, worst position: register paths / hop outputs / timestamps (ns)
     - +0.077 / +0.753 / +0.487
     - +0.073 / +0.808 / +0.493
   * - The top's own paths, flat setup / hold (ns)
     - +0.427 / +0.057
     - +0.254 / +0.061

What failed or was not checked
------------------------------

The partition's tree came out 0.1 ns earlier on average, with the histogram
banks' read capture flops up to 0.14 ns later than in the trial with the
timestamp budget alone, where the same tree was routed with shorter clock
wires on the banks' gated branch (0.193 pF against 0.100 pF of load on one
of its nets). The top, rebuilt on it with release 2.0's trees, then fails
its own clock report at slow: skew 0.804 ns over every flop, SRAM and
partition register against 0.6 ns (release 2.0: 0.470 ns), and the balance
of the top's flops to the partitions' registers reads 0.050 ns against a
limit of 0.050 ns (0.049 ns at fast). The partition view's clock tree paths
run from 1.144 to 1.918 ns at slow against 1.349 to 1.835 ns in release 2.0.
The top's tree has to be balanced again to whichever partition release 2.1
keeps.

The port contract fails on ``u_ch2``'s reset pin: 0.0369 ns at slow
against 0.0362 ns, and 0.0152 ns against 0.0152 ns at fast. The limit
follows the pin's load in the partition's view, which fell with this
placement (0.0443 ns in release 2.0). Run 075 met the same miss with an
``sg13g2_buf_16`` at ``rst_n``. The timestamp group stays open as listed
(0.150 ns at slow against 0.059 ns).

The partition's register paths keep +0.001 ns flat and +0.007 ns at
sign-off, which is not margin for a release. Release 2.1's register stage
after the bank reads changes the netlist, so the partition is placed again
in any case.

The trials were judged on the partition alone and were not built into a
top.

Sign-off and own checks
-----------------------

The first ``signoff run signoff/mda3_channel.toml`` was stopped by the
machine's memory limit in its routing check, with every check before it
passing. The run again with ``-j 4`` gave:

.. code-block:: text

   figures: ... cell_area_um2=9.0741e+05 wire_length_um=3.4789e+06 power_mw=69.631 period_ns=6.666 setup_slack_ns=0.006944 hold_slack_ns=0.056637
   SIGNOFF PASS mda3_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The partition's sign-off timing reads +0.0069 ns of setup at slow and
+0.0566 ns of hold at fast in both modes (run 076: +0.040 ns and +0.071 ns),
and its power 69.6 mW at typical (run 076: 70.2 mW, an estimate). The lock
check had no locked copy to compare with in this working tree, and no
locked file was changed.
Its port checks take the new figures, so the timestamps are held to
``-max`` at least 3.68 ns and the hop outputs to ``-min`` at most -0.51 ns.

The top's timing, electrical and clock groups on this partition's views
(``--only slack,electrical,clocks``) pass, with +0.331 ns of setup and
+0.060 ns of hold (run 076: +0.410 ns and +0.080 ns):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 360 s
   PASS  slack        36 of 36 items passed, 360 s
   PASS  clocks       16 of 16 items passed, 564 s

The top's whole run (``--out build/signoff-budgets-top``, ``-j 3``) passes
every check but the record, whose wire length moved past 2% with the
rebuild. The run was not made with ``--record``:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail wire_length_um: 2.0115e+06, recorded as 2.0582e+06 (within 4.12e+04)
   SIGNOFF FAIL mda3_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

Its power is 311.3 mW at typical (an estimate; run 076: 314.0 mW), and its
levels check read this partition's PASS.

Of the project's own checks, the scan shift simulation of both levels
(4 and 20 chains), the equivalence job of both levels, the floorplan check
and the hold share (1.37% and 1.55%) pass. ``make mda3-flat-timing`` passes
every timing group and fails only on the contract above, as does
``make mda3-contract``, and ``make mda3_top-clock-report`` fails at slow as
described. The four-state run was not repeated, since the RTL did not
change.
