020: an SRAM column that routes
================================

The partition was taken from placement through the clock tree to global
routing for the first time, on the RTL of ``31e466c`` (31,356 cells). Signals
route on Metal2 to Metal5 with layer adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above. On the plan's column, with bank 0 and the
minimum/maximum table facing one 45 um channel and the two window macros
another, global routing stopped:

.. code-block:: text

   [WARNING GRT-1285] 838 nets must cross the edge of the area from (0.0, 640.8)
   to (777.6, 720.0) um, but at these settings the router counts 397 tracks
   across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

Global placement had filled the channels with logic. A soft blockage over
each channel kept it out (the capture flops stay fixed at their pins), and
the bank's channel then routed, but the window channel did not:

.. code-block:: text

   [WARNING GRT-1285] 456 nets must cross the edge of the area from (0.0, 957.6)
   to (777.6, 1015.2) um, but at these settings the router counts 162 tracks

Every net of a channel runs along it to its mouth, so near the mouth the
channel's cross-section carries all of them on its two horizontal layers,
Metal3 and Metal5: about 210 tracks in 45 um before adjustment. A window
macro brings some 225 nets by itself (8 address bits, 64 write-data bits,
the outputs of its 121 or 128 capture flops and its controls), so a window
pair can't share a 45 um channel, nor can a window share one with the
minimum/maximum table (139 nets). Only the bank (83 nets) fits beside
another macro.

Three columns were tried, each through global routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Column from the north edge (channel below each macro)
     - Global route
     - Setup at global route (ns)
   * - 020
     - windows facing (45), bank MX and min/max R0 facing (45), no blockages
     - stopped, 838 nets over 397 tracks
     -
   * - 021
     - as 020, soft blockages over the channels
     - stopped, 456 nets over 162 tracks
     -
   * - 022
     - window 1 R0 (45) over bank MX, min/max MX (10), window 0 R0 over the
       south band
     - 169 gcell edges short of tracks
     - -0.516 before repair; routed -0.432
   * - 023
     - window 1 R0 (65), min/max R0 (45) over bank MX (10), window 0 R0 over
       the south band
     - 35 gcell edges short of tracks
     - -0.893 before repair, -0.401 after
   * - 024
     - window 1 R0 (65), window 0 R0 (65), min/max R0 (45), bank R0 over the
       south band
     - no overflow
     - -0.696 before repair, -0.028 after

In run 022 detailed routing closed with no violation, but the channel shared
by window 1 and the bank left detours: a capture flop's net had 0.255 pF and
a 1.6 ns slew after routing, and setup missed by 0.432 ns there. In run 023
the bank stood in the middle of the column, so its increment loop ran from
the capture flops in its channel around the macro to the logic in the south
band (``read_data[3]`` to ``write_count[22]``, -0.691 ns after repair at
global route once the pin registers of run 024 were added).

Run 024 gives each window a 65 um channel of its own, the minimum/maximum
table a 45 um one that also opens downwards beside the narrower bank, and
puts the bank at the foot of the column, facing the lanes and the binning
logic in the south band. The column is 668 um tall (75 um more than the
plan's), the rows hold 959,424 um2 and the cells start at 56.8% of them. The
router's own check before detailed routing:

.. code-block:: text

   [INFO GRT-9041] The design will route. The tightest area, (0.0, 460.8)
   (28.8, 489.6) um, asks for 135% of what detailed routing fills with ease;
   0% of the die asks for over 100%, and what passes 115% adds up to 78 tracks.

Detailed routing then took 13 s and ended with no violation, against four
minutes for run 022. The same run also holds the 65 timestamp registers and
the 67 hop-output registers at their pins (run 025 explains why), and
legalizes the pin flops with the rest after each repair, since repair sizes
them in place.

The plan's floorplan section and the floorplan check still describe two
facing pairs of 45 um. The check will report window 0, window 1 and the
minimum/maximum table as unpaired until both follow this column.
