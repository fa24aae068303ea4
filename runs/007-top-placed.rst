007: Top placed at full size
============================

This run builds the top from a clean export of commit 3dd2f6b (``make
mda_top-place`` and ``make mda_top-check``), with the provisional partition
abstract, since that checkout holds no partition views. Timing is at the
slow corner (1.08 V, 125 C) on estimated wires, with 5% derate early and
late, 0.2 ns setup uncertainty and ideal clocks.

The netlist has 22,090 standard cells beside the partitions and SRAMs
(3,580 registers). Placement adds 987 port buffers and the repairs' buffers,
for 26,119 placed cells and 421,650 um2, 39.0% of the top's rows.
Stage times were 4.5 s for synthesis, 0.5 s for the floorplan, 0.4 s for the
power grid and 8.6 s for placement, on 4 threads.

Setup meets with 0.374 ns to spare and no failing end. The worst paths by
group:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ns)
     - Path
   * - input to register
     - +0.374
     - ``aresetn`` (5.3 ns budget of ``aclk``) to
       ``u_crossing.aclock_reset_done_q`` on ``clk``, two gates
   * - input to register
     - +0.470
     - ``res_ready`` (3.3 ns budget) to ``u_readout.remaining_q[0]``, about
       nine gates
   * - register to register
     - +0.500
     - readout SRAM read into ``u_readout.capture_q[1][6]``
   * - register to register
     - +0.591
     - ``u_merge.u_phase.pair_q[1]`` to ``difference_q[39]``
   * - register to register
     - +0.625
     - ``u_merge.u_phase.mantissa_q[27]`` to
       ``u_multiplier.partial_q[3][47]``
   * - register to output
     - +1.215
     - ``u_ch0/scan_out[2]`` to ``scan_out[2]``, across half the die

Paths into and out of the partitions, which this abstract times at their
1.6 ns budget, keep over 1.2 ns. Hold misses by up to 0.463 ns (TNS
-45.3 ns), all at the readout SRAM inputs, which need 0.85 to 1.05 ns of
hold at this corner. That is for hold repair after the clock tree.

The floorplan check passed every item:

.. code-block:: text

   PASS utilization            39.0% of 1082500 um2 of rows (at most 66%)
   PASS sram_keep_out          2 SRAMs, 0 cells within 5.0 um
   PASS sram_pairs             1 pairs facing, orientation faults: 0 , unpaired:
   PASS partition_orients      u_ch0 u_ch1 u_ch2 u_ch3 R0 R0 MY MY (R0 R0 MY MY)
   PASS channels               widest 40.0 um (at most 40.0): 10 40 40 40 10
   PASS pin_sides              1005 ports, 0 misplaced
   PASS routing_layers         supply pins on TopMetal2, faults:
   PASS scan_flops             3580 scan flops, 0 plain flops
   PASS scan_chains            lengths 16:1094 17:1094 18:1094 19:298, faults: 0

With the same DEF and one SRAM turned from MX to R0 by hand, the check
failed on ``sram_pairs`` and exited 1. A run in the working tree with the
partition's own views, from an earlier placement of the partition on its
1,229 x 1,133 um outline with part of its RTL, placed as well, with +0.476 ns
of setup slack (run 008).

Not run here: the clock tree, routing, the fast corner, the shift mode's
slack (its constraints read cleanly on this placement) and the early
sign-off, for which the top has no design description yet.
