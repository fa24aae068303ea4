Integration notes
=================

``mda_top`` is one hard block of 5,916 x 1,183 um in IHP SG13G2. It holds
four copies of the hardened partition ``mda_channel`` in a row, with the
top's own logic, its two readout SRAMs and the clock root in the middle. The
timestamps of channel N enter on the south edge under partition N, the
result stream and AXI4-Lite leave at the north centre, and the clocks,
resets and scan pins sit at the south centre. The block runs ``clk`` at
150 MHz and ``aclk`` at half that rate.

Release 1.1 differs from release 1.0 only in the AXI4-Lite responses: a read
of an address that holds no register, and a write to one that holds no
register or only read-only fields, answer SLVERR (interface specification,
section Register file). The change was made as an ECO on release 1.0's
routed top. Release 1.0 has no spare cells, so the ECO places new cells on
the base layers: 60 cells were added (the decode of the address, two flops
that hold each response's kind, two port buffers and three buffers on the
top's slowest path), the two tie cells that held ``s_axi_bresp[1]`` and
``s_axi_rresp[1]`` low were removed, and no release 1.0 cell was moved or
resized. It is not a metal-only change, so a chip that has taped out
release 1.0's masks cannot take it by changing metal masks alone. The
outline, pins, supply grid, H-tree and partitions are those of release 1.0.

Hand-off views
--------------

``make handoff`` builds every view of release 1.1 from a clean checkout
into ``build/handoff/``: the partition first, then release 1.0's top against
the partition's own views, then the ECO on that top. It writes ``MANIFEST``
beside them with the release, the commit, and the checksum, size, source and
making target of each file. The partition's views are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Partition abstract
     - ``mda_channel/mda_channel.lef``
     - ``make mda_channel-views``
   * - Partition timing, slow, typical and fast
     - ``mda_channel/mda_channel_{slow,typical,fast}.lib``
     - ``make mda_channel-views``
   * - Partition layout and netlist
     - ``mda_channel/mda_channel.gds``, ``mda_channel.v``
     - ``make mda_channel-finish``
   * - Partition parasitics, slow, typical and fast
     - ``mda_channel/mda_channel_{slow,typical,fast}.spef``
     - ``make mda_channel-finish``
   * - Partition constraints, ``func`` and ``shift``
     - ``mda_channel/func.sdc``, ``shift.sdc``
     - the checkout
   * - Top layout with the partitions merged
     - ``mda_top/mda_top.gds``
     - ``make mda_top_eco-finish``
   * - Top netlist
     - ``mda_top/mda_top.v``
     - ``make mda_top_eco-finish``
   * - Top parasitics, slow, typical and fast
     - ``mda_top/mda_top_{slow,typical,fast}.spef``
     - ``make mda_top_eco-finish``
   * - Top constraints, ``func`` and ``shift``
     - ``mda_top/func.sdc``, ``shift.sdc``
     - the checkout
   * - Budget sheet
     - ``budgets.rst``
     - the checkout
   * - H-tree script
     - ``mda_top/htree.tcl``
     - the checkout

To time the block flat, link ``mda_top.v`` with ``mda_channel.v``, read the
top's parasitics and each partition's under its instance (``u_ch0`` to
``u_ch3``), as ``make flat-timing`` does. There is no abstract or timing
model of the whole block.

Outline and pins
----------------

The die is 5,916 x 1,183 um with its origin at the south-west corner, and
the standard-cell rows span 2.4 to 5,913.6 um in x and 3.78 to 1,175.58 um
in y. Every signal pin is a 0.2 x 0.72 um shape on Metal4 at the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - South, under partition N
     - ``tsN_valid``, ``tsN_time``, ``tsN_count`` (N = 0 to 3)
     - 260
   * - South, centre, 4.8 um pitch
     - ``clk`` at x = 2,958.24 um, ``aclk``, ``rst_n``, ``aresetn``,
       ``scan_en``, ``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 46
   * - North, centre, 3.84 um pitch
     - ``res_valid``, ``res_ready``, ``res_last``, ``res_data``,
       ``s_axi_*``
     - 179

West and east edges carry no signal pin. ``clk`` is the middle pin of the
south group, with ``rst_n`` 4.8 um west of it and ``aclk`` 4.8 um east.

Supply
------

``VDD`` and ``VSS`` are horizontal TopMetal2 straps, and every strap is a
pin that runs the full width of the die and reaches the west and east
edges, where the chip's grid joins them. Straps 6 um wide on a 40 um pitch
for each net (28 of ``VDD``, 29 of ``VSS``) cover the die up to the
partitions' north edge. A pair of 2 um straps (one of each net) near the
south edge feeds the timestamp port buffers, and another near the north
edge feeds the north strip, whose TopMetal2 is otherwise left to the
H-tree. TopMetal2 is the top metal, so nothing of the chip can pass over
the block.

The block draws about 157 mW at the typical corner on the bench workload,
which is 131 mA on each rail at 1.2 V (run 056, an estimate). Its own static
drop is 0.623% on ``VDD`` and 0.069% on ``VSS``, and a partition's own is
0.072% and 0.061%, against the 3% that the two levels share (``make
mda_top_eco-power-report``), with the supplies taken as ideal at the straps,
so the chip's own drop adds to these.

Keep-outs
---------

* The block uses every metal layer, TopMetal2 for power and the clock
  trunk, so no chip wire, cell or fill may overlap it.
* Chip TopMetal2 beside the block's straps keeps the kit's spacing for wide
  lines, 5 um where they run side by side for more than 50 um (rule
  TM2.bR), as the block's own H-tree and grid do (run 031).
* Pins are reached from outside on Metal4, at the edge. The partitions stand
  10 um inside the west, south and east edges, and the row of cells along
  the south edge below them holds the timestamp port buffers, so the chip's
  wires to the timestamp pins arrive at short, already buffered inputs.

Clocks
------

``clk`` enters at the middle of the south edge and feeds a matched H-tree to
one tap per partition and one for the top's logic. Its registers see the
edge on average about this long after the pin (run 040):

.. list-table::
   :header-rows: 1

   * - Corner
     - Partitions
     - Top
   * - slow
     - 1.93 to 1.96 ns
     - 1.92 ns
   * - typical
     - 1.20 to 1.21 ns
     - 1.18 ns
   * - fast
     - 0.78 to 0.79 ns
     - 0.76 ns

``aclk`` must be ``clk`` divided by two in the chip's clock unit, with every
rising edge on a rising edge of ``clk`` at the block's pins, in both modes.
The block times every path between the two clocks and has no synchroniser.
On today's layout these paths keep at least 0.15 ns of hold and 0.21 ns of
setup (run 040), so the skew between the ``aclk`` and ``clk`` pins must stay
well within 0.15 ns either way. In the scan shift mode ``clk`` runs at
25 MHz and ``aclk`` at 12.5 MHz.

Resets
------

Both resets are active low and must come from the chip's reset unit already
synchronised to their clocks. The block has no asynchronous input. The
interface specification (section Resets) states what each reset does alone,
and the table gives what the chip must provide.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Must hold
     - Resets
   * - ``rst_n``
     - ``clk``
     - low for at least 2 ``clk`` cycles
     - the datapath, sequencer, result merge, readout buffer and result port
   * - ``aresetn``
     - ``aclk``
     - low for at least 1 ``aclk`` cycle
     - the registers, which return to their defaults and stop every channel

The AXI4-Lite port accepts no transfer while either reset is asserted, nor
for 4 ``aclk`` cycles after ``rst_n`` ends.

Port budgets
------------

The top's port delays are the specification's and stand in the budget sheet
(section "The top's budgets"). They count from the mean clock arrival at the
block's registers, and the constraints find that reference with a helper of
the project's sign-off command (``at_mean_arrival``). A timer without it
needs the two ``set clk_ports`` and ``set aclk_ports`` lines replaced by
``-clock`` and a ``-reference_pin`` on a register near the mean arrival.

The partition's own constraints load its outputs with 10 fF, while a placed
hop output drives 45 to 48 fF and a scan output up to 193 fF. Flat timing
across both levels covers the real loads in every position, and release
1.x's partition constraints stay as they are. The three-lane derivative's
partition constraints give each port group the load it drives and the driver
that feeds it in its worst position on the placed derivative top.

Scan
----

There are 20 chains, each from ``scan_in[k]`` to ``scan_out[k]``, none of them
inverting. Shift with ``scan_en`` and ``scan_mode`` at 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Flops of
     - Clock
     - Length
   * - 0 to 3, 4 to 7, 8 to 11, 12 to 15
     - ``u_ch0``, ``u_ch1``, ``u_ch2``, ``u_ch3`` (four chains each)
     - ``clk``
     - 1,174, 1,174, 1,174 and 1,175
   * - 16 to 18
     - the top
     - ``clk``
     - 1,127, 1,128 and 1,128
   * - 19
     - the top
     - ``aclk``
     - 292 (290 in release 1.0)

The 22,463 scan flops are all on chains. A full load takes 1,175 ``clk``
cycles, 47.0 us at 25 MHz, and the ``aclk`` chain of 292 shifts within it at
half the rate. The ECO of release 1.1 put its two new flops on chain 19, each
just ahead of a register file flop near it. The counts are those of release
1.1's netlists, as ``make mda_top_eco-scan-shift`` reads them.

Partition positions
-------------------

The four copies of ``mda_channel`` are identical, placed R0, R0, MY, MY from
west to east. A partition does not know its position. Its result records
carry a hop count, which each forwarding partition increments, and the top
turns chain and hop count into the channel number:

.. list-table::
   :header-rows: 1

   * - Instance
     - Chain into the top
     - Hop count at the top
     - ``res_in_valid``
   * - ``u_ch0``
     - west, through ``u_ch1``
     - 1
     - tied low
   * - ``u_ch1``
     - west
     - 0
     - from ``u_ch0``
   * - ``u_ch2``
     - east
     - 0
     - from ``u_ch3``
   * - ``u_ch3``
     - east, through ``u_ch2``
     - 1
     - tied low

Estimates
---------

* Power, current and static drop are at the typical corner only, on the
  bench workload, with the SRAMs and, at the top, the partitions drawn at
  their supply pins as abstracts.
* The parasitics are the flow's own extraction. On the top's own paths they
  read about 0.11 ns slower than sign-off's extraction (run 040).
* The partition's Liberty views are timing models of its ports, written from
  its layout at each corner. The top's own sign-off times the partitions by
  them, and only flat timing sees the paths inside.
