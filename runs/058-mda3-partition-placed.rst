058: the MDA3 partition placed at 1,530 x 1,375 um
=================================================

The three-lane partition ``mda3_channel`` was placed for the first time on
the derivative's RTL of ``6793fe6`` (48,262 cells and six SRAMs from
synthesis, 6,543 registers, 32 clock gates), on the plan's outline of 1,530
x 1,375 um with 362 rows. The SRAM column stands at the west edge, from the
north: window 1 and window 0 with 65 um channels, the minimum/maximum table
with 45 um, histogram banks 0 and 1 with 45 um each, and bank 2 at the foot
facing the south band. The column is 1,032 um tall and leaves a south band
of 336 um. Each lane's 65 timestamp pins take a third of the south edge,
and the hop, clock and north pins keep release 1.x's sides.

Placement
---------

Timing is read at the slow corner with ideal clocks, scan flops, the clock
gates, 5% derate and 0.2 ns setup uncertainty:

.. code-block:: text

   worst slack max 0.214
   tns max 0.000
   Startpoint: u_window.u_window.u_multiplier.a_q[0]$_DFF_P_
   Endpoint: u_window.u_window.u_multiplier.high_part[29]$_DFF_P_

The hold misses (-0.529 ns) are the SRAM inputs before any hold repair, as
in release 1.x. The floorplan check passes every item: utilization 59.3% of
1,452,211 um2 of rows (target 62% +/- 4), keep-outs, capture channels, pin
sides, routing layers and four chains of 1,635 and 1,636 flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
   * - Floorplan, scan flops swapped
     - 48,262
     - 811,543
     - 55.9%
   * - Placed, repaired
     - 54,820
     - 861,552
     - 59.3%

The placed cell area is 3% under the plan's 0.89 mm2, so the outline holds
the plan's utilization. It is kept at 1,530 x 1,375 um (run 061 routes at
62.3% with no overflow).

Placement did not put the lanes above their timestamp pins. Their flops
gather in the inner region (centres at x = 1,232 to 1,334 um, y = 419 to
592 um), between their port registers and the window unit that takes their
sums. The port registers stay at the pins, and every lane path is met.

Global route, run 059
---------------------

The first global route had no overflow and the router's check passed, but
setup read -1.120 ns before repair and -0.247 ns after it, so the flow's
3% guard kept detailed routing from starting:

.. code-block:: text

   [INFO GRT-9041] The design will route. The tightest area, (0.0, 345.6) (28.8, 374.4) um,
   asks for 133% of what detailed routing fills with ease; 0% of the die asks for over 100%
   Error: route.tcl, 74 setup misses by -0.247 ns at global route: detailed routing not started

The worst paths start at capture flops in the channels. Placement had put
the increment logic of banks 0 and 1 and the minimum/maximum compare in the
south band under the column. Of the loads of the capture flops, 71 of 94
(bank 0), 107 of 107 (bank 1) and 49 of 83 (minimum/maximum) lie behind the
column. The macros block Metal1 to Metal4, so such a net leaves by the
channel's mouth and runs round the column, while placement counts it
straight. ``u_minmax.entry[4]`` drove 345 fF at a 2.16 ns slew, which
Liberty's 2.5 ns limit allows, so repair saw no violation on it.

Boxes for the flops of banks 0 and 1, of the table and of each lane were
tried next. The placer keeps every other cell out of such a box, and lane
0's logic was placed outside its own flops' box, so setup went to -12.2 ns
at placement. The boxes were dropped. Repair at global route now holds every
net to 0.8 ns of slew. It buffered 1,001 nets, and setup after repair went
to +0.309 ns (run 060).

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 059
     - Run 060
   * - Setup before repair (ns)
     - -1.120
     - -1.120
   * - Setup after repair (ns)
     - -0.247
     - +0.309
   * - Gcell edges over the adjusted capacity, all with free tracks
     - 542 (687 tracks)
     - 530 (836 tracks)
   * - Detailed routing
     - not started
     - 0 violations

Every channel of the column routed globally: the tightest area is at the
west edge, where nets leave bank 0's and bank 2's capture rows, and no area
asks for more than 100%. So each bank keeps its 45 um channel.

Not done: the logic behind the column is still placed there, and only
buffering answers it. The three-bank readout sum
(``u_histogram.g_lane[0].u_bank.read_data`` to ``u_histogram.hist_read_data``)
is the worst path before repair at every global route (-1.12 ns).
