017: a band above the readout SRAMs
===================================

The top was taken through the H-tree, its own clock trees and repair
(``make mda_top-cts``) and then globally routed, with the placed partition's
views, since the partition had not yet been routed. Signals may use Metal2
to TopMetal1, with no layer adjustment. With the readout SRAM pair 10 um
below the north strip, as the floorplan first had it, global routing ended
with an overflow of 629, the worst of it at the top region's north-east
corner:

.. code-block:: text

   Total          1604265        270540           16.86%            13 /  5 / 629
   [INFO GRT-9011] Tightest area (3412.8, 1108.8) (3441.6, 1137.6) um: 357% of what detailed routing can fill

The pair is 784 um wide in an 820 um region, and the upper macro's top edge
lay 6 um under the strip. Every wire from the region's logic to the north
pins and the strip (results, AXI4-Lite, the ``ctl_*`` and ``cfg_*``
launches, the scan chains) had to cross both macros, on TopMetal1 over them
or through the 12 um gaps at their sides, and then turn into the 40 um strip
in the same corner. With layer adjustments of 0.15 above Metal3 the router
counted 656 tracks for 826 nets across that band and stopped.

The floorplan now leaves 120 um of rows between the pair and the strip, so
the launches, the register file and the readout's output stage can sit
north of the macros and the turn into the strip has every layer. Nothing
else moved.

.. list-table::
   :header-rows: 1

   * - SRAM pair below the strip
     - Layer adjustment
     - Overflow
     - Tightest area
   * - 10 um
     - none
     - 629
     - 357%
   * - 120 um
     - none
     - 0
     - 146%
   * - 120 um
     - 0.15 on every layer
     - 24
     - 111%
   * - 120 um
     - 0.3 on Metal2, 0.2 on Metal3
     - 10
     - 144%

The route step keeps 0.15 on Metal2 alone for pin access, which left an
overflow of 1.

A first try also showed horizontal overflow of 10 to 12 tracks along the
south channel, under each partition's timestamp pins. Hold repair had put
delay cells on the timestamp nets, because the placed partition's view
times its clock as ideal, and these pushed the port buffers up to 200 um
from their pins. The budget sheet leaves the timestamp hold to the partition
(0.3 ns inside), so the clock tree step now marks those nets as not to be
touched. That alone took the overflow from 4,647 to 629.

Not judged here: timing on the placed views, which hold no clock latency
for the partition, so the top's balance to the partitions and the hold on
the interface paths wait for the partition's routed views.
