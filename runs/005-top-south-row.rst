005: Top placement and the south edge row
=========================================

This was the first placement of the full top netlist (22,088 cells with the
four partitions and two readout SRAMs) on the plan's floorplan, with the
provisional partition abstract. The top RTL was the one committed in
86e148d, as it then stood in the working tree. Setup met at the slow corner
with ideal clocks, but legalization moved cells far from where global
placement had put them:

.. code-block:: text

   total displacement     587511.0 u
   average displacement       22.3 u
   max displacement         1183.3 u
   delta HPWL                   57 %

The cells that moved were the port buffers of the 780 timestamp inputs. Each
``tsN_*`` pin sits 10 um under the partition pin that it feeds, and global
placement put its buffer between the two. ``cut_rows`` had left no row in the
10 um south channel under the partitions, so legalization carried the
buffers into the 40 um channels beside the partitions, up to 1.2 mm away
(``ts0_time[6]``'s buffer ended at x = 1,261 um, over 1,200 um from its
pin). Every such net then ran to the channel and back.

A smaller row halo did not bring the row back, since ``cut_rows`` also
takes the row below a macro. The floorplan now makes that row again across
the die, 3.78 um up and flipped so that its VSS rail lies at the top, and
the power grid adds a TopMetal2 pair over it (VDD 2.3 to 4.3 um, VSS 6.3 to
8.3 um) with short TopMetal1 stubs down to its rails, because the top's
TopMetal1 straps stop at the partitions. The grid check found both nets
connected.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Average / largest move (um)
     - Delta HPWL
   * - 005, no south row
     - +0.068
     - 22.3 / 1,183
     - 57%
   * - 006, south row
     - +0.149
     - 3.0 / 403
     - 2%

The largest move left in run 006 is a scan enable buffer, which the
placement script now inserts at the port. Hold (-0.44 ns at the slow corner)
is the readout SRAM inputs and was not judged in these runs. Neither run was
routed, and both rest on the provisional abstract, so their partition port
timing is an estimate.
