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
resized (run 056; on the top rebuilt in release 2.1.1 the ECO again adds
60 cells and removes the two ties, run 086). It is not a metal-only change, so a chip that has taped out
release 1.0's masks cannot take it by changing metal masks alone. The
outline, pins, supply grid, H-tree and partitions are those of release 1.0.

Release 2.1.1 rebuilt release 1.0's top, and the ECO on it, with the reset
mends of the top's RTL (run 086): the result receivers gained two reset
flops, and ``aresetn`` drops a waiting AXI4-Lite response. The outline,
pins, grid, partitions and port budgets did not change. Figures below name
the run they come from, and the README gives run 086's sign-off figures.

Hand-off views
--------------

``make handoff-1.1`` builds every view of release 1.1 from a clean checkout
into ``build/handoff-1.1/``: the partition first, then release 1.0's top
against the partition's own views, then the ECO on that top. It writes ``MANIFEST``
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
The worst slack of these paths in the function mode, on the extracted
layouts of run 086 (``make mda_top-clock-skew``, ``make
mda_top_eco-clock-skew``), is:

.. list-table::
   :header-rows: 1

   * - Top, corner
     - ``clk`` to ``aclk``, setup / hold
     - ``aclk`` to ``clk``, setup / hold
   * - release 1.0, slow
     - 1.719 / 0.594 ns
     - 0.168 / 0.353 ns
   * - release 1.0, fast
     - 2.857 / 0.120 ns
     - 0.677 / 0.201 ns
   * - release 1.1, slow
     - 1.710 / 0.593 ns
     - 0.143 / 0.375 ns
   * - release 1.1, fast
     - 2.854 / 0.120 ns
     - 0.667 / 0.209 ns

A late ``aclk`` edge at its pin takes from the hold slack into ``aclk``
(``u_crossing.clock_reset_q`` into ``u_registers.block_count_q[2]``) and an
early one from the hold slack of ``aresetn`` into
``u_crossing.aclock_reset_q``, both at fast. The ``aclk`` pin may therefore
lag the ``clk`` pin by at most 0.11 ns and lead it by at most 0.20 ns, for
both releases (0.119 and 0.200 ns are the tolerances measured). The shift mode holds the same limits. In the scan shift mode
``clk`` runs at 25 MHz and ``aclk`` at 12.5 MHz.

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
     - the registers but SUBGATE_INDEX, which return to their defaults and
       stop every channel

The AXI4-Lite port accepts no transfer while either reset is asserted, nor
for 4 ``aclk`` cycles after ``rst_n`` ends, unless ``aresetn`` ends later.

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
     - 1,128, 1,128 and 1,129
   * - 19
     - the top
     - ``aclk``
     - 292 (290 in release 1.0)

The 22,465 scan flops are all on chains (run 086). A full load takes 1,175 ``clk``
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

Three-lane derivative, release 2.1
----------------------------------

``mda3_top`` is the same block at three event lanes a channel, 7,120 x
1,425 um (10.15 mm2), with four copies of the partition ``mda3_channel``
(1,530 x 1,375 um) at x = 10, 1,580, 4,010 and 5,580 um and y = 10 um,
placed R0, R0, MY, MY. The top region lies between x = 3,150 and 3,970 um,
and the north strip from y = 1,385 um to the north edge. Its function,
clocks, resets, modes and partition positions are release 1.1's, and
the interface specification (section on MDA3) lists what differs at the
ports. Unless a figure names another run, it is from run 084, the build of
release 2.1 and its sign-off. Release 2.1.1 (run 086) changes only the top:
its reset mends, its clock tree and its hold repair, with the figures that
name run 086 below. Release 2.0 (run 076) rebuilds from its release commit
``b775f77``.

For an integrator, release 2.1 changes three things against release 2.0.
The partition abstract's timestamp pins now stand in runs over the whole
south edge with a gap at every ground column (Pins, below). The power is
lower at both levels (Supply, below). And the partition's constraints hold
the hop hold and timestamp input budgets that are good for any top tree
within the specification (Port groups, below). The ports, their function,
the outline, the clocks and the modes are release 2.0's.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds release 2.1 from a clean checkout into
``build/handoff/``, the partition first and then the top against the
partition's own views, and writes ``MANIFEST`` as for release 1.1. A view
that is missing or empty fails the target. The constraints and the H-tree
script come from the derived source tree (``make mda3-sources``), since they
carry the derivative's patches.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Partition abstract
     - ``mda3_channel/mda3_channel.lef``
     - ``make mda3_channel-views``
   * - Partition timing, slow, typical and fast
     - ``mda3_channel/mda3_channel_{slow,typical,fast}.lib``
     - ``make mda3_channel-views``
   * - Partition layout and netlist
     - ``mda3_channel/mda3_channel.gds``, ``mda3_channel.v``
     - ``make mda3_channel-finish``
   * - Partition parasitics, slow, typical and fast
     - ``mda3_channel/mda3_channel_{slow,typical,fast}.spef``
     - ``make mda3_channel-finish``
   * - Partition constraints, ``func`` and ``shift``
     - ``mda3_channel/func.sdc``, ``shift.sdc``
     - ``make mda3-sources``
   * - Top layout with the partitions merged, and netlist
     - ``mda3_top/mda3_top.gds``, ``mda3_top.v``
     - ``make mda3_top-finish``
   * - Top parasitics, slow, typical and fast
     - ``mda3_top/mda3_top_{slow,typical,fast}.spef``
     - ``make mda3_top-finish``
   * - Top constraints, ``func`` and ``shift``
     - ``mda3_top/func.sdc``, ``shift.sdc``
     - ``make mda3-sources``
   * - Budget sheet
     - ``budgets.rst``
     - the checkout
   * - H-tree script
     - ``mda3_top/htree.tcl``
     - ``make mda3-sources``

Flat timing links ``mda3_top.v`` with ``mda3_channel.v`` and reads each
partition's parasitics under its instance, as ``make mda3-flat-timing``
does.

Pins
~~~~

The top's pins follow release 1.x's plan on the wider die: 826 on the
south edge and 179 on the north edge, each a 0.2 x 0.72 um shape on Metal4.
The timestamps of channel N (``tsN_valid[2:0]``, ``tsN_time[119:0]``,
``tsN_count[71:0]``) lie under partition N, x = 33.6 to 1,503.8 um for
``u_ch0``, each pin under its partition pin. The clock, reset and scan pins sit at the south centre on a
4.8 um pitch, ``clk`` at x = 3,560.16 um with ``rst_n`` 4.8 um west and
``aclk`` 4.8 um east. The result stream and AXI4-Lite leave at the north
centre, x = 3,209 to 3,908 um, on a 3.84 um pitch.

The partition's pins, in its own R0 frame (x from its west edge), are on
Metal4 at the north and south edges and on Metal3 at the west and east
edges. In ``u_ch2`` and ``u_ch3``, which are mirrored, west and east swap.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Where
   * - South
     - ``ts_valid[2:0]``, ``ts_time[119:0]``, ``ts_count[71:0]``, a third
       of the edge for each lane, in runs 4.32 um apart with a gap at every
       ground column
     - x = 23.6 to 1,493.8 um
   * - North
     - ``rst_n``, ``ctl_*``, ``cfg_*``, ``scan_en``
     - x = 800 to 897 um
   * - North
     - ``scan_out[3:0]``
     - x = 920 to 927 um
   * - North
     - ``clk``
     - x = 1,157 um
   * - North
     - ``scan_mode``, ``scan_in[3:0]``
     - x = 1,498 to 1,515 um
   * - West (outer side)
     - ``res_in_valid``, ``res_in_last``, ``res_in_data[63:0]``,
       ``res_in_ready``
     - y = 21 to 187 um
   * - East (inner side)
     - ``res_out_valid``, ``res_out_last``, ``res_out_data[63:0]``,
       ``res_out_ready``
     - y = 21 to 187 um, at the heights of the west pins

The hop pins of both edges stand at equal heights bit for bit, so every hop
is a straight 40 um wire across a channel in every pair of positions.

Port groups
~~~~~~~~~~~

Every port of the partition keeps release 1.x's budget by path group, and
the budget sheet (section "Three-lane derivative") derives them again from
the derivative's trees. The hop outputs take a budget derived from the
specification's limits on the top's tree. A budget counts from the
partition's own mean clock arrival. The drivers, transitions and loads are
those of the routed top in the worst of the four positions at the slow
corner, as the contract check reads them, and the flat setup slack is that
of the final top at the slow corner in the function mode, in the worst
position.

.. list-table::
   :header-rows: 1

   * - Group
     - Driver or load at the top
     - Partition constraint
     - Budget inside
     - Flat setup slack
   * - Timestamps
     - an ``sg13g2_buf_4`` in the south row under each pin, up to
       0.0444 ns of transition against the contract's 0.0470 ns
     - ``sg13g2_buf_4`` with 0.04 ns at its input and 2 fF of wire;
       ``-max 3.68``, ``-min -0.3``
     - 2.986 ns, and at least 0.3 ns plus the flop's hold
     - +1.236 ns
   * - Reset, controls, configuration
     - ``sg13g2_buf_8`` behind ``sg13g2_buf_4``, up to 0.045 ns
     - ``sg13g2_buf_4``; ``-max 5.066``, ``-min 0.15``
     - 1.6 ns
     - +1.475 ns (with the hop inputs)
   * - Hop inputs and ``res_out_ready``
     - ``sg13g2_buf_8`` behind ``sg13g2_buf_4``, up to 0.047 ns; tied
       low at ``u_ch0`` and ``u_ch3``
     - ``sg13g2_buf_4``; ``-max 5.066``, ``-min 0.15``
     - 1.6 ns
     - +1.475 ns (with the top's inputs)
   * - Hop outputs and ``res_in_ready``
     - one ``sg13g2_buf_4`` beside the pin, up to 14.7 fF
     - 93 fF; ``-max 2.3``, ``-min -0.51`` (scan shift ``-max 25.7``)
     - 4.366 ns, and at least 0.51 ns at fast
     - +2.033 ns
   * - Scan inputs
     - ``sg13g2_buf_8`` behind ``sg13g2_buf_4``, up to 0.037 ns
     - ``sg13g2_buf_4``; ``-max 5.066``, ``-min 0.15``
     - 1.6 ns
     - +1.621 ns
   * - Scan outputs
     - one ``sg13g2_buf_4`` beside the pin, up to 35.2 fF
     - 194 fF; ``-max 2.3``, ``-min -0.4`` (scan shift ``-max 20``)
     - 4.366 ns, and at least 0.4 ns at fast
     - +1.360 ns
   * - ``scan_en``, ``scan_mode``
     - ``sg13g2_buf_8`` behind ``sg13g2_buf_4``
     - held by case analysis in the function mode
     -
     -
   * - ``clk``
     - the H-tree's ``sg13g2_buf_16``, up to 0.128 ns at slow (run 076;
       the H-tree is unchanged)
     - the clock
     -
     -

The hop output budget, ``-max 2.3`` in the function mode and 25.7 ns in
scan shift, is derived from the specification's limits on the top's tree
(0.1 ns of tap spread, 5.1 ns of insertion and 5% derate), so it holds for
any top tree within them (budget sheet). So do, from release 2.1, the hop
outputs' minimum (``-min -0.51``: the receiver's 0.15 ns, 0.1 ns of tap
spread, 5% derate on both sides at fast and the receiver's hold
uncertainty) and the timestamps' maximum (``-max 3.68``). The timestamps'
minimum stays ``-min -0.3``, 0.01 ns short of the same sum at fast, with
the top's port buffer and wire in between (run 082). The partition is built
to these budgets, and the hop outputs keep +2.033 ns of flat setup in the
worst position and take at least 0.775 ns inside at fast against 0.51 ns.
An integrator whose tree stays within the specification's limits need not
sum the budgets again on it.

The partition is built for the budget's ``sg13g2_buf_4`` at every input and
for 93 fF (hop) and 194 fF (scan) on its outputs. The top puts an
``sg13g2_buf_4`` and then an ``sg13g2_buf_8`` beside every partition input
that it drives and one ``sg13g2_buf_4`` beside every partition output, on
642 pins, fixed on the free sites nearest them. Tied inputs take none.

The timestamps enter on the partition's south edge in runs of Metal4 pins
4.32 um apart, each lane over its third of the edge, with a gap of at least
16.3 um centred on every ground column, every 60 um from 2.40 um in from
the partition's west edge (east edge when mirrored). An integrator who
feeds these pins from another top must leave those gaps to the ground
stubs or give up the south row's feed there. Each ``tsN_*`` port of our
top has an ``sg13g2_buf_4`` in the south row right under its pin, and the
partition's constraints give these inputs that buffer with 0.04 ns at its
input and 2 fF of wire to the pin (budget sheet, port contract at the top).
Every group keeps to the partition's contract in every position, mode and
corner (``make mda3-contract``, run 084): the timestamps see at most
0.0444 ns at slow against 0.0470 ns, where release 2.0 gave them 0.131 ns
against 0.054 ns.

Clock
~~~~~

``clk`` enters at x = 3,560.16 um on the south edge and feeds a port buffer
and a TopMetal1 trunk to three root buffers at the die centre. Each drives a
TopMetal2 branch of the same length to a branch buffer in the north strip,
at x = 1,952 and 5,168 um (1,608 um from the centre), and each branch buffer
drives a wire 785 um long to the ``clk`` pin of each partition of its pair.
The top's own tap buffer, at x = 3,536 um, is reached by a branch of the
same length and the same buffers. The H-tree script finds every point by
query (run 063). The four partition taps and the top's tap arrive within
0.056 ns at slow and 0.019 ns at fast, the eastern pair earliest (run 086):

.. list-table::
   :header-rows: 1

   * - Corner
     - Taps
     - Partitions' registers
     - Top's flops, on average
     - Insertion delay
   * - slow
     - 0.633 to 0.688 ns
     - 1.799 to 2.316 ns, 2.058 ns on average
     - 2.098 ns
     - 2.351 ns
   * - fast
     - 0.242 to 0.261 ns
     - 0.758 to 1.003 ns, 0.880 ns on average
     - 0.837 ns
     - 1.015 ns

Inside a partition the tree is built to 0.08 ns of skew with leaf clusters
of at most 50 um. Seen from the top, the partitions' registers lie 0.517 ns
apart at slow and 0.245 ns at fast, and the skew over every flop, SRAM and
partition register is 0.517 ns at slow and 0.247 ns at fast, of the 0.6 ns
allowed.

Below its tap, the top's tree is built with ``sg13g2_buf_8`` and
``sg13g2_buf_16`` upper levels and ``sg13g2_buf_2`` leaves in clusters of
eight, the cheapest of the trial's trees that came within 5 ps of the best
balance, and the 38 clock gates' branches are built with it (plan, section
"Lower power (release 2.1)"). The routed balance runs twice, before and
after the repair on extracted wires, and the top's flops then lie 0.040 ns
late at slow and 0.043 ns early at fast against the partitions' registers,
of the 0.05 ns allowed. A buffer stage of the top's tree slows
more from fast to slow than the partition's tree does, so delay buffers can
only split the remaining gap between the corners, and how close a build
lands to the limit varies from build to build (plan, section on MDA3,
Clock). ``aclk`` reaches its flops at 2.098 to 2.162 ns at slow and 0.885
to 0.915 ns at fast.

The paths between ``clk`` and ``aclk`` (the register file's handshake,
status and command registers, the crossing and the partition stages) keep
this worst slack in the function mode (``make mda3_top-clock-skew``, run
086):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to ``aclk``, setup / hold
     - ``aclk`` to ``clk``, setup / hold
   * - slow
     - 1.780 / 0.626 ns
     - 0.216 / 0.347 ns
   * - fast
     - 2.865 / 0.150 ns
     - 0.723 / 0.172 ns

The limits are both hold paths at fast: ``u_crossing.events_qq[2]`` into
``u_registers.sticky_q[2]`` for a late ``aclk`` edge, and ``aresetn`` into
``u_crossing.aclock_reset_q`` for an early one. The chip's clock unit must
therefore keep the ``aclk`` pin's rising edge within 0.15 ns after and
0.17 ns before the matching ``clk`` edge at the pins. The shift mode holds
the same limits.

Supply
~~~~~~

The top's grid is release 1.x's on the larger die. Horizontal TopMetal2
straps 6 um wide on a 40 um pitch for each net run the full width of the die
and are its supply pins, which the chip's grid joins at the west and east
edges. A pair of 2 um straps near the south edge feeds the row of cells
along it, and another near the north edge feeds the north strip. The top
region, the channels and the north strip have Metal1 rails and TopMetal1
straps 6 um wide on a 60 um pitch (4 um in release 1.x).
The partition's supply pins are vertical TopMetal1 straps, 21 of ``VDD``
and 20 of ``VSS``, 4 um wide and the full height of the partition, 75 um
apart for each net. The top joins them from each TopMetal2 strap that
crosses them. Inside, the partition has Metal1 rails and Metal5 straps that
also cross its SRAMs' Metal4 supply pins.

The south row lies in the 10 um edge channel, 2.22 um below the
partitions, with its ``VSS`` rail on top. Each ground strap that a
partition cuts gets a TopMetal1 stub from the south TopMetal2 pair down to
that rail, 1.70 um clear of the partition, with the vias of a channel
strap, so the rail is fed along its length. The stubs stand at the
partition's own ground columns (above), which the timestamp pins leave
free in all four positions: 102 stubs below the partitions join the 17
feeds in the channels and the top region, every column is fed, and the
longest unfed run of rail is 74 um (``make mda3-south-feeds``, runs 081
and 084).
In release 2.0, 20 columns under dense groups of timestamp pins had no
stub and the longest unfed run was 248 um.

The block draws 265.2 mW at the typical corner on the bench workload,
63.6 mW in each partition and 10.8 mW in the top's own logic, which is
221 mA on each rail at 1.2 V (run 086; release 2.1: 263.3 mW with 8.9 mW in
the top, run 084; release 2.0: 314.0 mW, run 076). At slow release 2.1 drew
217.3 mW and at fast 322.8 mW (``make mda3-power-corners``, run 084); the
corners were not run again for release 2.1.1. These are sign-off's figures. Its
SRAM power does not follow the workload's accesses: priced from the
counted accesses and the Liberty's energies, the SRAMs added about
26.8 mW at typical in run 084 (``make mda3-sram-power``), so a supply sized for
this block should allow about 290 mW at typical, 240 mW at slow and
356 mW at fast. The README and the
plan (section "Lower power (release 2.1)") give the power by unit. Static
drop and current density, both levels' sign-off drop runs (run 086):

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition
     - Top
     - Both levels, limit 3%
   * - ``VDD``
     - 0.057%
     - 0.054%
     - 0.111%
   * - ``VSS``
     - 0.123%
     - 0.043%
     - 0.166%

The top's worst segment is at 0.29 of the technology LEF's DC current
density limit (``VDD``, Metal1 at cell pins), and the partition's worst is
0.72 (``VSS``, Via1), both in run 086 (release 2.0: 0.39 and 0.62).

Fed only from the channels and the top region, the south row's ``VSS``
rail had given the top 0.481% of drop against 0.078% on ``VDD``, at the
die's south-east corner (run 067). With the stubs the top's ``VSS`` drop
came to 0.05% (run 072).

Scan
~~~~

There are 20 chains, none inverting, shifted with ``scan_en`` and
``scan_mode`` at 1. Chains 0 to 15 hold the partitions' 6,643 flops each,
four chains a partition of 1,660 and 1,661 flops (``u_ch0`` on chains 0 to
3, and so on). Chains 16 to 18 hold the top's ``clk`` flops (1,128, 1,128
and 1,129) and chain 19 its 300 ``aclk`` flops. The 30,257 scan flops are all
on chains, and a full load takes 1,661 ``clk`` cycles, 66.4 us at 25 MHz
(run 086). The shift runs through the top's 38 clock gates of release
2.1 (``make mda3_top-scan-shift``, run 086).

Estimates
~~~~~~~~~

* Power is sign-off's at each corner on the bench workload, and its SRAM
  power does not follow the accesses (above). Current and static drop are
  at the typical corner only, with the SRAMs and, at the top, the
  partitions drawn at their supply pins as abstracts. The split of power
  between units is an estimate from instance names.
* The partition's output loads, 93 fF and 194 fF, are those of the routed
  tops of runs 063 and 065, and its inputs keep the specification's
  ``sg13g2_buf_4``. The contract check reads the top's routing stage
  parasitics, and the placement report of the top reads placement
  estimates.
* A contract limit is that of the most loaded pin of its group, so a
  smaller pin may see a slower edge than the partition's own check gave
  it. Flat timing times every pin as it is driven.
* The hop output, hop hold and timestamp input budgets are derived from
  the specification's limits on the tree; the timestamp minimum is 0.01 ns
  short of that sum at fast (budget sheet).
* The parasitics are the flow's own extraction, and the partition's Liberty
  views are timing models of its ports, written from its layout at each
  corner. The top's own sign-off times the partitions by these views, and
  only flat timing sees the paths inside.

Fill and antennas (release 2.2, in progress)
--------------------------------------------

Release 2.2 is not handed off yet, and the layouts that main builds are
still release 2.1's, without fill. Its fill, as first built (run 085), will
look as follows, so that an integrator can plan for it.

* Each level draws its own metal fill (GDS datatype 22 on Metal1 to
  TopMetal1) and its rows hold ``sg13g2_decap_8`` cells in place of most
  filler cells. The top draws no TopMetal2 fill; its straps cover 30% of
  that layer. The chip's own fill has nothing to do inside the block's
  outline.
* Fill keeps 0.5 um inside the block's outline on Metal1 to Metal5 and
  3 um on TopMetal1, so the chip's fill must keep the kit's fill-to-metal
  distances (0.42 um, and 3 um on the top metals, MFil.c and TM1Fil.c)
  from the block's boundary shapes, as from any other metal.
* The stricter antenna deck finds no marker at the partition pins of run
  084's layout; the worst net that crosses a partition's edge reads a ratio
  of 161 against 200.
* Pins, supplies and port budgets stay release 2.1's. The partition's grid
  is to gain Metal5 ground shunts near its west edge, inside its outline.
