062: the first placement of the MDA3 top
========================================

This run takes ``mda3_top`` through synthesis, floorplan, power grid and
placement (``make THREADS=4 mda3_top-place``) on the views of the routed
three-lane partition of run 060 (its default-rule clock tree), built in the
same build folder from the partition's flow. Before those views existed the
same stages ran on the provisional abstract.

The die follows from the partition's abstract: 2 x 10 um edge channels,
4 x 1,530 um partitions, 4 x 40 um channels between blocks and the 820 um
top region give 7,120 um, and 10 um + 1,375 um + the 40 um north strip give
1,425 um (10.15 mm2, 5.0:1). The floorplan reads the partition's size
instead of a fixed outline.

Power grid
----------

The first grid had no via from the rails to any TopMetal1 strap, anywhere on
the die (``PDN-0110`` on every crossing, then ``PSM-0069``). The provisional
abstract listed no TopMetal1 obstruction, which the partition's own views
do; with one the grid is whole. Release 1.x's top, rebuilt on its own
provisional abstract, fails the same way.

The TopMetal1 straps are 6 um wide (release 1.x: 4 um), so a rail crossing
takes 14 cuts on each of Via1 to Via4 instead of 10, 6 TopVia1 cuts instead
of 4 and 3 x 3 TopVia2 cuts instead of 3 x 2.

The first row of the north strip lay 2 um above the partitions' TopMetal1,
too close for any via up, so it was fed only along its rail: 1.78% of
static drop at its far end in the flow's estimate. The row is now left out,
and the H-tree finds its branch row as the first row above the partitions.

.. list-table:: Flow estimate of the grid (typical corner, the timer's default activity, 50 mW a partition)
   :header-rows: 1

   * - Figure
     - Provisional abstract, first strip row kept
     - Partition's views, row left out
   * - Worst drop, VDD
     - 1.78% (first strip row)
     - 0.54% (top region)
   * - Worst drop, VSS
     - 6.10% (south row)
     - 5.74% (south row)
   * - Worst Via1 current density, VDD / VSS (of the LEF's limit)
     - 0.61 / 0.47
     - 0.43 / 0.54

The south row's VSS rail has the same fault: its TopVia1 would need a
TopMetal1 pad 1.62 um from the partitions' TopMetal1, against 1.64 um, so
it takes vias only in the top region and the channels, as in release 1.x.
Moving the row down by a track or two lost its upper rail or cut the grid
apart, and was taken back. The estimate is pessimistic at the die's edges:
the same script on release 1.x's routed top reads 5.3% on VDD where
sign-off read 0.62%. The row stays open (see run 063).

Partition stages
----------------

Each partition's register stage (53 flops) is laid as a fixed block of five
rows in the north strip at a stated fraction of the way from the top
region's north centre (x = 3,560 um) to the centre of the partition's
``ctl_`` and ``cfg_`` pins. Slack at the slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Partition
     - Pins at x (um)
     - Stage at x, midway / a quarter (um)
     - Into the stage, midway / a quarter (ns)
     - Stage to partition, midway / a quarter (ns)
   * - ``u_ch0``
     - 857
     - 2,209 / 2,884
     - +1.787 / +1.885
     - +3.400 / +2.800
   * - ``u_ch1``
     - 2,427
     - 2,994 / 3,277
     - +1.704 / +2.060
     - +4.398 / +4.013
   * - ``u_ch2``
     - 4,693
     - 4,126 / 3,843
     - +1.666 / +2.004
     - +4.452 / +4.039
   * - ``u_ch3``
     - 6,263
     - 4,911 / 4,236
     - +1.243 / +2.073
     - +2.817 / +2.701

The sequencer's cycle carries the stage's select logic and the fanout of
``u_sequencer.rewrite_q``, so it takes the shorter part of the wire. The
flow keeps the quarter.

Placement
---------

Synthesis gave 22,104 cells (3,683 registers). The placed top holds 26,125
cells with 429,159 um2 of standard cells. Scan chains 16 to 19 are 1,127,
1,128, 1,128 and 300 flops long.

.. code-block:: text

   max input_to_register     +0.581  aresetn -> u_crossing.aclock_reset_q
   max register_to_register  +0.688  u_readout.g_bank[0].u_sram.u_macro -> u_readout.capture_q[0][60]
   max register_to_output    +1.064  u_ch0 -> scan_out[1]
   min register_to_register  -0.615  u_readout.bank_data_q[0][7] -> u_readout.g_bank[0].u_sram.u_macro (before hold repair)

Partition ports in their worst position (``place/partition_ports.rpt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst
     - Pin
     - Driver or loads
   * - Hop outputs
     - 0.121 pF
     - ``u_ch2/res_out_data[28]``
     - 7 pins
   * - Scan outputs
     - 0.198 pF
     - ``u_ch3/scan_out[1]``
     - 2 pins
   * - Controls
     - 1.09 ns slew
     - ``u_ch2/ctl_bin[2]``
     - ``sg13g2_sdfrbpq_1``
   * - Configuration
     - 1.08 ns slew
     - ``u_ch1/cfg_data[28]``
     - ``sg13g2_sdfrbpq_1``
   * - Reset
     - 1.06 ns slew
     - ``u_ch1/rst_n``
     - ``sg13g2_sdfrbpq_1``
   * - Hop inputs
     - 0.85 ns slew
     - ``u_ch2/res_out_ready``
     - ``sg13g2_sdfrbpq_1``
   * - Scan inputs
     - 0.78 ns slew
     - ``u_ch0/scan_in[0]``
     - ``sg13g2_buf_2``
   * - Timestamps
     - 0.14 ns slew
     - ``u_ch1/ts_time[82]``
     - ``sg13g2_buf_1``

Not run here: the early sign-off of the placed top and the floorplan
check. The current density and drop figures are the flow's estimate, not
sign-off's drop run, which needs the top's workload.
