069: the MDA3 partition's hop output budget and its placement by unit
====================================================================

This run rebuilds ``mda3_channel`` with two changes against run 067: a hop
output budget that holds for any top tree within the specification, and a
placement that keeps the logic of banks 0 and 1 and of the
minimum/maximum table at the mouths of their capture channels. The top was
not rebuilt. Flat timing and the clock report were read on run 067's
routed top with this partition's netlist, parasitics and views.

Hop output budget
-----------------

The budget sheet had summed ``-max 1.9`` on the routed tree (1.88 ns), and
the same sum came to 1.92 ns on the top of run 063 and 1.96 ns at the
specification's tap spread. We now take the tree from the specification's
limits instead: the receiver's 1.6 ns, 0.02 ns of wire, 0.1 ns of tap
spread and 5% derate on 5.1 ns of insertion on each side give 2.23 ns, so
``-max 2.3``. In scan shift the hop registers are timed too, and the
receiver keeps 25 ns inside, so the hop outputs there take 25.7 ns while
the scan outputs keep the tester's 20 ns. The sign-off configuration holds
the constraints to these figures. The derivation is in the budget sheet.

The partition meets the new budget with room: +1.952 ns on its register to
output paths at placement and +1.566 ns routed (run 067: +2.876 ns and
+1.794 ns against ``-max 1.9``). Flat, the hop outputs keep +1.365 ns of
setup and +0.673 ns of hold in the worst position, the scan outputs
+1.103 ns and +0.888 ns.

Placement by unit
-----------------

The macros close Metal1 to Metal4, so a capture flop's net leaves its
channel by the mouth at the column's inner edge, but global placement counts
it straight across the column. ``scripts/unit_placement.py`` gives each
unit's registers and the logic that feeds only them. In run 067 most of
the logic of banks 0 and 1 and of the table lay under the column, and the
table's compare (``u_minmax.entry`` to ``u_minmax.ram_data``) was the
worst path at global route, -1.051 ns before repair:

.. code-block:: text

   unit             registers  logic  centre x  centre y  in channels  under column
   bank 0                 179    385       419       415         0.5%         61.8%
   bank 1                 179    360       295       269         4.2%         95.0%
   minimum/maximum        194    783       484       304         2.6%         91.7%

The placement script now finds these three units by query, with their
registers by name and the logic whose every load lies in the unit, and
gives each a region 200 um wide beside the mouth of the channel that its
SRAM's pins face, as tall as its cells need at 60%. The regions hold only
during global placement. With them:

.. code-block:: text

   bank 0                 179    384       770       677         6.2%          0.0%
   bank 1                 179    368       777       498         5.7%          0.5%
   minimum/maximum        194    780       860       854         4.1%          0.1%

The cells of these units that lie in the channels (24, 21 and 32) are
buffers that repair put on the capture flops' nets. Bank 2 faces the south
band and keeps its logic there, beside the readout sum and the result
port. The divider, which feeds the result port, moved
into the south band under the column as well (406 of its 598 registers).

With the regions the tree builder kept to buffers alone, and the tree came
out 0.28 ns longer (1.66 to 1.75 ns at the tree stage against 1.32 to
1.40 ns). Seen from run 067's top that widened the partition's register
spread from 0.470 to 0.548 ns and the skew to 0.651 ns. Naming inverters
beside the buffers brought the tree back to 1.37 to 1.46 ns, and the build
below has that tree.

Trials
------

Each trial ran from the same floorplan with the new budget. The lane trial
held each lane's registers and logic to its third of the south band, as
the plan asked. It placed them, but with more wire and more repair, and the
lane sums into the adders across the lanes became its worst paths at
global route. The plan now leaves the lanes in the inner region and gives
the reason. A third trial that also gave the readout sum a region beside
bank 1's stopped at the tree stage, where the SRAM clock advance found no
net within 0.3 ns ahead of bank 2's capture flops. It was not pursued.

.. list-table:: Trials from the same floorplan
   :header-rows: 1

   * - Figure
     - Budget alone
     - Unit regions (kept)
     - Unit regions and lanes over their pins
   * - Wire at placement (um)
     - 2,778,218
     - 2,797,879
     - 2,976,848
   * - Setup at placement (ns)
     - +0.409
     - +0.380
     - +0.326
   * - Setup at global route, before and after repair (ns)
     - -1.265 / -0.187
     - -0.556 / +0.316
     - -0.086 / +0.369
   * - Buffers added by repair at global route
     - 966
     - 717
     - 1,096
   * - Gcell edges over their adjusted capacity (tracks), first global route
     - 659 (961)
     - 485 (768)
     - 396 (683)
   * - Wire routed (um)
     - 3,516,021
     - 3,243,300
     - 3,364,166
   * - Setup / hold routed (ns)
     - +0.141 / +0.047
     - +0.409 / +0.045
     - +0.395 / +0.032

Both trials with regions had the tree of buffers alone, and the kept
build below has the inverter tree. The budget alone moved placement enough
to lose 0.45 ns at global route, which shows how much of run 067's margin
rested on where these units happened to fall.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 067
     - Run 069
   * - Hop output budget, function / shift (ns)
     - 1.9 / 20.0
     - 2.3 / 25.7
   * - Wire at placement (um)
     - 2,780,458
     - 2,797,879
   * - Setup at placement, all / register to output (ns)
     - +0.410 / +2.876
     - +0.380 / +1.952
   * - Setup at global route, before and after repair (ns)
     - -1.051 / +0.271
     - -0.546 / +0.406
   * - Buffers added by repair at global route
     - 976
     - 706
   * - Gcell edges over their adjusted capacity (tracks), first global route
     - 507 (939)
     - 490 (768)
   * - The same after repair, in the congestion map, worst congestion
     - 386, 8
     - 524, 6
   * - Global-route overflow
     - 0
     - 0
   * - Wire routed (um)
     - 3,487,116
     - 3,226,530
   * - Tree latency at the tree stage (ns)
     - 1.32 to 1.40
     - 1.37 to 1.46
   * - Hold cells
     - 1.22%
     - 1.32%
   * - Sign-off setup / hold (ns)
     - +0.315 / +0.057
     - +0.380 / +0.063
   * - Sign-off clock latency / register skew (ns)
     - 1.394 / 0.306
     - 1.445 / 0.248
   * - Power at typical (mW)
     - 69.1
     - 69.4
   * - Flat setup, worst position: inside / hop outputs (ns)
     - +0.312 / +1.363
     - +0.360 / +1.365
   * - Skew and balance seen from run 067's top, slow (ns)
     - 0.470, 0.016
     - 0.424, 0.010
   * - Balance seen from run 067's top, fast (ns)
     - 0.039
     - 0.054 (limit 0.05)

The worst path at global route before repair is now the three-bank
readout sum (``u_histogram.g_lane[0].u_bank.read_data`` to
``u_histogram.hist_read_data``, -0.546 ns), which lies under the column
next to bank 2, and repair meets it. The map has more
edges over their adjusted capacity after repair, most of them at the mouth
of bank 2's rows, but fewer excess tracks at the first global route and a
lower worst congestion.

Sign-off
--------

A first ``signoff run signoff/mda3_channel.toml``, on the build with the
tree of buffers alone, passed every check but the record, whose wire
length (3.243e6 um against 3.487e6 um recorded) and power (70.9 mW against
69.1 mW) had moved past 2%. The run with ``--record`` on the build above
gave:

.. code-block:: text

   SIGNOFF PASS mda3_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

What was not run or is open
---------------------------

The top was not rebuilt on this partition. Flat timing on run 067's top
passes every partition path in every position, mode and corner, but the
top's own output hold reads -0.005 ns at fast, and its tree's balance to
the partitions' registers 0.054 ns at fast against 0.05 ns. Both come from
run 067's top tree, which was balanced to run 067's partition, whose
registers are clocked 0.015 ns earlier at fast. The top built on this
partition has to balance its tree to it again.

The hop hold budget (0.25 ns between the sender's ``-min -0.4`` and the
receiver's ``-min 0.15``) and the timestamp input budget (``-max 3.4``)
are still summed on today's tree. On a tree with the specification's tap
spread and 5.1 ns of insertion at slow (about 2.1 ns at fast, by run 067's
ratio), the hop hold would need 0.1 + 0.21 + 0.05 = 0.36 ns at fast, and
the timestamp input 3.0 + 0.02 + 0.05 + 0.61 = 3.68 ns. Neither was changed
here.

Of the project's own checks, the partition's floorplan check passed
(59.1% of the rows, four chains of 1,635 and 1,636 flops) and the early
sign-off on the placed DEF passed its three checks. The scan shift
simulation, the four-state run and the equivalence job of ``make`` were not
run on this build; sign-off's own equivalence and gate-level runs passed.

What release 2.0 keeps
----------------------

Release 2.0 keeps the budget and drops the regions. With the regions the
tree needed inverters, and that tree's registers came 0.015 ns later at
fast than the buffer tree's. No top tree built on it kept the top's
balance against the partition's registers within 0.05 ns at both corners
(+0.038/-0.054 ns on the integrated top, runs 072 and 075). The first build
of this record, the budget alone on the placer's own placement, gives
+0.017/-0.018 ns on the same top (run 076), so the release partition is
that one. Its register-to-register paths are thinner than the regions'
(flat +0.008 ns against +0.360 ns at slow, run 076), and the units' logic
stays under the SRAM column as in run 067.
