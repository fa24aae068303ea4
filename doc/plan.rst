Olivenite-MDA design plan
=========================

Olivenite-MDA is the analyzer core of a frequency-versus-time counter. Each of
its four channels takes up to LANES timestamps per ``clk`` cycle from the
time-to-digital front end, fits a straight line of event count against time
over a sliding window of sub-gates, and reports frequency, period and a fitted
event time once per sub-gate. Each channel also keeps a histogram of the
periods between events and the minimum and maximum frequency of every time
bin, and the top adds the phase difference of every channel pair. Results
leave on a 64-bit valid/ready stream, and the host configures the core over
AXI4-Lite.

The core is built in IHP SG13G2 at 150 MHz in two levels. The top
``mda_top`` holds the sequencer, the register file, the result merge with the
phase pipeline and the readout buffer, and four copies ``u_ch0`` to ``u_ch3``
of one hardened partition ``mda_channel``. What is seen at the ports and in
the registers, and the exact arithmetic, is in the interface specification
(:doc:`interface`). This document explains how the design is organised and
where its sizes and margins come from.

Data flow in a channel
----------------------

A timestamp is a 40-bit time (256 LSB per ``clk`` period, 26.04 ps) with a
24-bit event count. A sub-gate lasts G cycles (128 to 4,096) and the window
spans W sub-gates (1 to 128).

Event lanes
   Lane k takes timestamp k of each cycle and measures it against the
   reference of its sub-gate, the first timestamp accepted in it. It forms
   tau (20 bits) and nu (24 bits), multiplies tau by tau and tau by nu in a
   three-stage pipeline, and accumulates S0, St, Stt, Sn and Stn. The
   sub-gate strobe travels down the lane pipeline as a tag, so a timestamp
   accepted just before a strobe still lands in its own sub-gate with its own
   reference. At the tag, the lanes' sums are added into one record of 249
   bits and handed to the window unit.

Histogram banks
   Every event's period is taken from the nearest valid lower lane of the
   same cycle, or else from a register holding the channel's last valid
   timestamp. The period is mapped to one of 256 bins by an offset and a
   shift. Each lane has its own two-port 256x32 bank, because a bank takes a
   hit every cycle. A hit is a read-modify-write over four cycles (address
   register, read data register at the SRAM pins, increment, write-back), so
   up to three writes are still in flight when the next read of the same bin
   is issued. Those writes are kept with their bins, and a read takes the
   youngest match. Only the match with the previous hit lies in the
   one-cycle increment loop, and no pipelining removes that loop.

Window unit
   The record of each sub-gate goes into two single-port 256x64 SRAMs (two
   words in each), so the window can hold 128 sub-gates. The window sums are
   kept in the newest record's reference. Each sub-gate the unit moves them by
   the newest step, adds the newest record, and subtracts the oldest one after
   translating it by the sum of the steps in between. Those translations need
   products of the offset with the lower sums, which one shared 32 x 32
   multiplier produces in about 50 of the 128 cycles.

Solver and divider
   The solver forms the numerator S0 Stn - St Sn and the denominator
   S0 Stt - St St. An iterative radix-2 divider gives frequency and period,
   and a radix-4 divider as wide as S0 gives the fitted event time t0.
   Window update, solve and divide form a three-stage pipeline of sub-gates,
   and each stage finishes within 128 cycles, so a channel gives one result
   per sub-gate at the shortest sub-gate.

Minimum and maximum
   A single-port 256x64 SRAM holds the minimum and maximum frequency of each
   time bin in a 32-bit form, updated once per valid result.

Result port
   A partition sends its result records, and in a dump its tables, towards
   the top on ``res_out_*``. It forwards the records of its outer neighbour
   from ``res_in_*`` and adds one to their hop count, so the top can tell the
   channels apart. Both ends of a hop register, so ready means room for at
   least five more words, and every receiver has a small FIFO with that
   reserve.

Top level
---------

The sub-gate sequencer counts G cycles and issues the strobe with the time
bin. The strobe, run, clear and dump controls pass one top register stage
(one copy for each partition) and enter each partition's input register, so
every partition sees the strobe in the same cycle.

The register file is an AXI4-Lite slave on ``aclk``. Because an ``aclk``
pulse lasts two ``clk`` cycles and a one-cycle ``clk`` pulse can fall between
``aclk`` edges, every command from ``aclk`` to ``clk`` is a toggle and every
status bit going the other way is held until read. ``aclk`` is ``clk``
divided by two and edge-aligned, so these crossings are timed paths and need
no synchroniser.

The result merge takes the two hop chains (``u_ch1`` then ``u_ch0`` from the
west, ``u_ch2`` then ``u_ch3`` from the east), collects the four channel
results of a sub-gate, computes the six phase differences with one shared
pipelined multiplier, and writes a 16-word record into the readout buffer.
The buffer is a 512-word FIFO in two single-port 256x64 SRAMs, even words in
one and odd words in the other. Beyond the FIFO, each bank keeps one word in
its capture register and one in its half of a two-word output register, and
the result port holds one more, so up to 517 words wait in all. One write and
one read are served every cycle, and the channels never stall. When the FIFO
has no room for a whole sub-gate record, the record is dropped and counted.

Sizing
------

``LANES`` (1 to 4, package ``mda_pkg``) sets the lanes and histogram banks
per channel, the timestamp port widths and the throughput. The plan counts
cells at the first synthesis at LANES = 3 and then sets LANES to the value
that comes nearest 28,000 cells per partition. The trial synthesis gave
36,107 cells at one lane, 43,799 at two and 51,780 at three (run 009 in
runs/), so LANES is 1. A partition then holds four SRAMs and takes one
timestamp per cycle, and the core 18 SRAMs. At three lanes the cells with scan
flops would need 0.89 mm2 against the 0.47 mm2 that the outline holds at 62%.

The estimates are 28,000 cells per partition and 22,000 at the top, about
134,000 in all, with 26 SRAMs at three lanes:

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per partition
     - Total
   * - Histogram bank, one per lane
     - RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 x 136.97 um)
     - 3
     - 12
   * - Window records
     - RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78 um)
     - 2
     - 8
   * - Minimum and maximum
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 4
   * - Readout buffer
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - top
     - 2

Every SRAM sits behind a wrapper (``sram_2p_256x32``, ``sram_1p_256x64``)
that ties the BIST inputs off and ``A_DLY``/``B_DLY`` to 1. The two-port
macro's views come from the kit's SRAM library, because the flow's platform
does not carry them.

Floorplan
---------

The front end sits south of the core and the host DMA north of it, and the
slot between them sets a 5:1 outline. At the 7 mm2 bound the die is
H = sqrt(7 / 5) mm = 1,183 um high and 5 H = 5,916 um wide.

The four partitions sit in one row. A 40 um strip along the north edge
carries the ``ctl_*`` and ``cfg_*`` wires and their repeaters, and the
south edge keeps a 10 um channel, so a partition is 1,183 - 40 - 10 =
1,133 um high. Across the die there are two 10 um edge channels, four 40 um
channels between blocks and the 820 um top region, which leaves
(5,916 - 20 - 160 - 820) / 4 = 1,229 um for each partition.

.. list-table::
   :header-rows: 1

   * - Block
     - x (um)
     - Orientation
   * - ``u_ch0``
     - 10 to 1,239
     - R0
   * - ``u_ch1``
     - 1,279 to 2,508
     - R0
   * - top region
     - 2,548 to 3,368
     -
   * - ``u_ch2``
     - 3,408 to 4,637
     - MY
   * - ``u_ch3``
     - 4,677 to 5,906
     - MY

All partitions lie at y = 10 to 1,143 um. ``u_ch2`` and ``u_ch3`` are
mirrored, so in every partition the SRAM column is at the outer side and the
logic faces the centre.

The SRAMs of a partition stand in one column at its outer side, in facing
pairs. In each pair one macro is R0 and the other MX, so both pin edges face a
45 um channel that holds the capture flops, delay cells and tie cells and
opens towards the logic. At three lanes the plan had three pairs (histogram
banks 0 and 1, bank 2 and the minimum/maximum table, window 0 and 1):

* banks 0 and 1: 2 x 136.97 + 45 = 318.9 um
* bank 2 and minimum/maximum: 136.97 + 118.78 + 45 = 300.8 um
* window: 2 x 118.78 + 45 = 282.6 um

902.3 um in all, 922 um with 10 um between pairs. At one lane the column
holds four SRAMs. The facing window pair did not route: its channel had to
carry about 450 nets where a 45 um channel has room for about 160 tracks, and
global routing overflowed (runs 020 to 024). So each window SRAM now has a
65 um capture channel of its own, the minimum/maximum table a 45 um one, and
histogram bank 0 stands at the foot of the column with its pins facing the
south band. From the north edge the column is window 1, window 0, the
minimum/maximum table and the bank, 668 um in all. The logic fills the inner
430 um and the band of about 460 um below the column along the south edge,
where the lane sits above the timestamp pins. The hop pins of ``res_in`` and
``res_out`` lie in that band at equal heights, so the hops
between neighbours run straight across the 40 um channels.

.. list-table::
   :header-rows: 1

   * - Area (mm2)
     - Block
     - Macros with halos
     - Free for cells
     - Cells at 62%
   * - Partition, three lanes
     - 1.392
     - 0.63
     - 0.76
     - 0.47
   * - Partition, one lane
     - 1.392
     - 0.42
     - 0.97
     - 0.60
   * - Top region
     - 0.927
     - 0.23
     - 0.70
     - 0.43

The capture channels count as free area. The plan's cell estimate was 0.44 to
0.52 mm2 per partition (3,000 to 4,500 scan flops of 64 um2 and about 10 um2
for each other cell) and 0.36 mm2 at the top, so the partition is the tight
block, and the trial synthesis decides whether it fits. It gave 0.89 mm2 with
scan flops at three lanes and 0.60 mm2 at one (run 016 placed it at 62.3%),
so the partition is built with one lane. The outline is fixed at RTL freeze.

At the top, the two readout SRAMs form one R0/MX pair near the north edge of
the top region, next to the result and AXI4-Lite pins. The pair spans all
but 36 um of the region's width, so it stands 120 um below the north strip:
the launches of ``ctl_*`` and ``cfg_*``, the register file and the
readout's output stage sit in that band, where the wires turn into the
strip and to the pins (run 017).

Clocking
--------

``clk`` runs at 150 MHz (6.667 ns), the front end's timestamp rate, and
``aclk`` at half of it. Both enter at the middle of the south edge. The top
clock is a scripted, matched H-tree on TopMetal1 and TopMetal2: from the
``clk`` pin to a root buffer at the centre, along TopMetal2 to a branch point
between ``u_ch0`` and ``u_ch1`` and its mirror in the east, and on to one tap
at each partition's ``clk`` pin. The top logic's tap is reached by a branch
of the same length and the same buffers, so the taps match at every corner.
``aclk`` gets its own tree at the centre, balanced to the top's ``clk`` tree,
because its paths to ``clk`` are timed.

As built, the ``clk`` pin feeds a port buffer, and a TopMetal1 trunk leads
to three root buffers at the die centre. Each drives one TopMetal2 branch
of the same length (1,293 um across, 554 um up) to a branch buffer in the
north strip, midway between a pair's clock pins (x = 1,651 and 4,265 um),
and each branch buffer drives a 1,269 um wire to both pins of its pair. The
top's branch follows the west branch to its branch point and comes back
1,269 um along the strip to the top's tap buffer near the centre, so every
tap sees the same wire and the same buffers. In the north strip the
branches run on TopMetal2 tracks that keep the kit's 5 um from the wide
supply straps. The tap buffer drives the top's own tree. That tree is built
with three cell sets and three leaf cluster sizes, each read on a trial
route against the partitions' own latency from their views at slow and
fast, and the nearest is kept; delay buffers after the tap bring it up if
it is still early. After the first detailed route the delay buffers are
changed once more on the extraction of the routed top, one step at a time,
because the trial route reads the tree up to 0.09 ns off (run 053). The
top's flops then end 0.041 ns after the partitions' registers at slow and
0.046 ns before them at fast. The readout SRAMs take their
clock from a buffer of their own about 0.2 ns ahead of their capture flops.
``aclk`` has a port buffer, a trunk and a root at the centre, and delay
buffers (16 in run 032) bring its tree to the top's ``clk`` flops.
``make mda_top-clock-report`` checks tap spread, insertion delay, skew and
this balance on the routed top.

The clock budget is:

* insertion delay at most 5.1 ns to any flop or SRAM clock pin, planned as
  about 1.5 ns for the H-tree and 2 ns inside a partition;
* tap arrivals within 100 ps of each other;
* skew at most 0.6 ns, split as 0.3 ns of SRAM advance, 0.1 ns of tap spread
  and 0.2 ns for the rest.

The split follows from where the skew arises. An SRAM is clocked early on
purpose, by up to 0.3 ns (below). The taps may differ by the 0.1 ns that the
specification allows. The rest is the spread of each tree below its tap,
which the tree builder keeps within its 0.15 ns bound and routing widens.
The SRAM advance and a register's place in its own tree add up only between
an SRAM and the flops around it, so the report measures each share apart
and the whole against 0.6 ns. In run 053 the SRAM advance was 0.16 ns, the
tap spread 0.023 ns, and the partitions' registers spread over 0.465 ns at
slow, more than the planned 0.3 ns for taps and the rest, because the
shortest and longest clock paths of the partition's own view lie 0.44 ns
apart. The whole skew, 0.465 ns, stays within 0.6 ns.

The SRAM advance comes from the read path. Read access at the slow corner is
5.15 to 5.35 ns. With 5% derate (0.27 ns) and 0.2 ns of uncertainty, about
0.65 ns of the 6.667 ns cycle is left for the capture flop's setup and the
wire. So every SRAM output goes straight into a flop at its pins, and the
SRAM clock pins are clocked up to 0.3 ns ahead of their capture flops.
Address and data have over 3 ns of setup to spare, but the macros need 0.85
to 1.05 ns of hold at the slow corner, about one delay cell on each active
SRAM input.

Clock gates sit behind the ``clock_gate`` wrapper on ``sg13g2_slgcp_1`` with
``scan_en`` on the test enable. They gate each lane when it is disabled or
the channel is stopped, the window, solver and divider between sub-gates,
the table dump logic and the top's phase pipeline (in MDA3 from release 2.1
also the top's result, readout, sequencer and register groups). Every gate is also opened
by its domain's registered reset, so synchronous resets act on gated flops,
and the lane and histogram gates stay open until their pipelines are empty.

Timing budgets
--------------

Each partition port is budgeted once, by path group, and the same budget
holds in all four positions. The top's budgets are the specification's and
count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Path group
     - Partition budget (inside)
     - Reason
   * - input to register
     - 1.6 ns max
     - the north strip wires (2.4 mm to the outer partitions) and the hops
       need the rest
   * - ``ts_*`` input to register
     - 3.266 ns max, and a minimum met inside
     - the top passes the timestamps straight from its ports, 3.0 ns after
       its clock; they must meet hold without delay cells at the top
   * - register to output
     - 4.766 ns max, 0.4 ns min at fast
     - outside a hop there is only a 40 um wire and the receiver's 1.6 ns;
       hop hold, below
   * - register to register
     - 6.667 ns less 0.2 ns uncertainty and 5% derate
     -

On a hop and at the top's tap, launch and capture clocks share only the
root. On the routed layouts the unshared clock path is at most 2.41 ns at
the slow corner, so 5% derate on each side and the tap spread cost 0.27 ns
of setup at slow and 0.11 ns of hold at fast, plus 0.05 ns of hold
uncertainty. The 0.4 ns output minimum covers that, with a flop's
clock-to-output taking about half, so the padding sits on about 71 outputs
rather than on 300 inputs. Port registers stay within 0.05 ns of the
partition's mean clock arrival. Hold buffers must stay under 2% of cell area
at each level, and the SRAM inputs already take about half of that (390
delay cells, 1% of a partition's cell area). The budget sheet
(:doc:`budgets`) derives every port group from the routed clock tree.

Power
-----

Each partition has Metal1 rails, Metal5 straps that also cross the SRAMs'
Metal4 supply pins, and TopMetal1 straps that are its supply pins. The top
runs TopMetal2 straps over the whole die for power and joins the partitions'
TopMetal1 pins from them. The static drop limit of 3% is shared as 1.5% at
each level, because the drops of the two levels add. Current density on the
grid is held to the DC limits of the technology LEF by a script of our own.

Test
----

Every flop is a scan flop. Each partition has four chains and the top four,
one of them for the ``aclk`` flops, so no chain crosses a clock. Because
``aclk`` shifts at half rate, the ``aclk`` chain is kept to half the length
of the longest ``clk`` chain. In the shift mode ``clk`` runs at 40 ns
(25 MHz) and ``aclk`` at 80 ns. Flops are swapped for scan flops after the
floorplan, and the chains are stitched by location after a first global
placement.

Three-lane derivative (MDA3)
----------------------------

MDA3 is the same core at ``LANES`` = 3, with the levels ``mda3_top`` and
``mda3_channel`` (instances ``u_ch0`` to ``u_ch3``). It sustains three events
a cycle per channel, with one histogram bank per lane, so a partition holds
six SRAMs and the core 26. It keeps release 1.1's function, the register
file's error responses included. Clocks, resets, modes and port prefixes
are release 1.x's; the timestamp ports are three lanes wide (3, 120 and 72
bits a channel). The interface specification lists the differences.

Sources
~~~~~~~

``LANES`` is a localparam of ``mda_pkg`` and ``mda_top`` names
``mda_channel``, so the derivative cannot be set from outside. Its sources
are a tree that ``make mda3-sources`` writes under ``build/mda3/src``:
copies of the RTL, bench, flow, constraints and checks, with release 1.1's
patches applied, the level names changed in paths and text, and then the
patches in ``mda3/``. Those hold every difference: ``LANES`` = 3, the
floorplan figures, the clock tree and repair settings, the constraint
values, the hooks of the three-lane bench cases and of the x check. The
targets ``mda3_channel-*``, ``mda3_top-*`` and ``mda3-*`` run the same
Makefile in that tree and write ``build/mda3_channel`` and ``build/mda3_top``.
Release 1.x's files do not change, and CI checks that release 1.0's and
1.1's final DEFs keep their checksums.

Sizes
~~~~~

The trial synthesis at three lanes (run 057) gave 48,262 cells for a
partition (47,087 without buffers, 6,543 registers) and 22,176 for the top,
against the estimates of 47,000 and 22,000, about 215,000 in all. Each added
lane with its bank costs 7,858 cells and 0.112 mm2. With scan flops a
partition's cells take 0.81 mm2 at the floorplan, 0.86 mm2 placed and
0.90 mm2 routed (run 061), against the estimate of 0.89 mm2 at placement.
The top's cells take 0.43 mm2 placed and 0.48 mm2 routed (runs 062, 063).

Floorplan
~~~~~~~~~

The outline follows from the 62% start utilization at 5:1. A partition
needs about 1.44 mm2 for its cells at 62% and 0.65 mm2 for its macros with
halos, about 2.1 mm2, so it is 1,530 x 1,375 um. Across the die there are
two 10 um edge channels, four partitions, four 40 um channels between
blocks and the 820 um top region, 20 + 6,120 + 160 + 820 = 7,120 um, and
10 + 1,375 + 40 = 1,425 um in height (10.15 mm2, 5.0:1). The first
placement confirmed the partition's outline: 55.9% at the floorplan, 59.3%
placed and 62.3% routed, no global-route overflow (runs 058 to 061). The
top's floorplan reads the partition's size from its abstract.

The SRAM column stays at each partition's outer side. From the north edge it
holds the two window SRAMs, each over a 65 um capture channel, the
minimum/maximum table over a 45 um channel, histogram banks 0 and 1 over
45 um channels each, and bank 2 at the foot with its pins facing the south
band, 1,032 um in all. Every 45 um bank channel routed, as the plan
expected. The logic takes the inner 470 um and a band of 336 um along the
south edge. Each lane's 65 timestamp pins take a third of the south edge,
with the port registers at the pins.

Placement follows the data out of the capture channels. The macros close
Metal1 to Metal4, so a net from a capture channel leaves by the channel's
mouth at the column's inner edge, while global placement counts it straight
across the column. Left alone, the placer puts 62%, 95% and 92% of the logic
of banks 0 and 1 and of the minimum/maximum table in the south band under
the column, and repair at global route buffers their long nets (run 067).
These units stay where the placer puts them. We tried giving each of them,
found by query, a region 200 um wide beside the mouth of its channel for
global placement (run 069). Under 1% of their logic was then left under the
column, routed wire was 7% shorter and repair at global route added 706
buffers instead of 976. But the tree builder then kept to buffers, which
made the partition's tree 0.28 ns longer, and a tree that may use
inverters, which restored it, changes between the corners less than the
top's buffer tree does: its registers came 0.015 ns later at fast, and no
top tree that we built came within the 0.05 ns balance at both corners
(+0.038/-0.054 ns, runs 072 and 075). The partition without the regions
keeps the balance at 0.013/0.018 ns (run 075). Bank 2 faces the south band,
so its logic stays there with the readout sum and the result port, whose
hop pins are in that band.

The lanes are not placed above their timestamp pins, and the plan no longer
asks for it. A lane takes 65 bits from its port registers, but it hands
about 200 bits of sums to the adders across the lanes and on to the window
unit, and it shares its reference with the other lanes. The placer puts the
lanes in the inner region beside those adders. The port registers stay at
the pins, so the timestamp inputs keep over 1 ns of flat slack, and the
paths from the port registers into the lanes have a whole cycle. A trial
that held each lane to its third of the south band (run 069) took 6% more
wire at placement and 4% more routed, 1,096 buffers in repair instead of
717, and made the lane sums into the adders its worst paths at global
route.

The partition stages at the top are fixed in the north strip a quarter of
the way from the top region's centre to each partition's ``ctl_*`` and
``cfg_*`` pins (x = 2,884, 3,277, 3,843 and 4,236 um). Halfway, the
sequencer's cycle into the outer stages kept only 1.24 ns at placement; a
quarter of the way it keeps 1.89 ns and the stage's cycle to the partition
2.70 ns (run 062), so every partition still takes the strobe in the same
cycle without a second stage.

Clock
~~~~~

The H-tree script finds every point of the tree by query: on the new outline
the branch points stand 1,608 um from the centre (1,293 um in release 1.x)
and the taps 785 um beyond them (run 063). The partition's tree is built to
0.08 ns of skew with leaf clusters of at most 50 um and the wider rule on
its trunks, which brought the spread between its shortest and longest clock
paths at slow from 0.503 ns (release 1.x's settings) to 0.419 ns (run 061;
release 1.x's partition: 0.464 ns). The partition of run 065, which also
splits any clock net that the SRAM clock advance would load beyond eight
pins, reads 0.451 ns. The skew at the top, over every flop, SRAM and
partition register, is 0.486 ns of the 0.6 ns at slow in release 2.0
(run 076; run 067: 0.470 ns).

The top's tree is chosen by the balance that delay buffers can reach at
both corners. Every tree tried comes early against the partitions'
registers, by 1.8 to 2.0 times as much at slow as at fast at the tree stage
of release 2.0 (run 076), while each buffer stage of the top's tree slows
by 2.3 to 2.7 times from fast to slow: it drives a long net whose
capacitance the slow corner takes 12% over nominal and the fast one 12%
under. A delay buffer adds about 2.4 times as much at slow as at fast
(run 072), so buffers can only split between the corners what is left, the
slow miss less 2.4 times the fast one. Over the nine trees tried for
release 2.0 that gap is 0.081 to 0.119 ns, and the kept tree
(``sg13g2_buf_16`` in clusters of 7) has the smallest. The routed balance
resized one delay buffer to ``sg13g2_buf_2`` and left the top's flops
0.017 ns late at slow and 0.018 ns early at fast, of the 0.05 ns limit
(run 076). On the partition with run 069's unit regions, whose tree needed
inverters, the gap was 0.16 to 0.18 ns, and no top tree met the limit at
both corners (run 075). Release 2.1 keeps the cheapest tree
within 5 ps of the best balance instead (section on lower power below): on
its partition every tree left 0.041 to 0.052 ns after a trial balance, and
the routed top lands 0.044 ns late at slow and 0.049 ns early at fast
(run 084).

Grid
~~~~

The south row lies in the 10 um edge channel with its VSS rail on top,
2.22 um below the partitions, where a TopVia1 of the grid builder's own
would come 1.62 um from the partitions' TopMetal1 against 1.64 um of
spacing. Each ground strap that a partition cuts therefore gets a short
TopMetal1 stub from the south TopMetal2 pair down to the rail, 1.70 um
clear of the partition, with the vias of a channel strap. A stub keeps 3 um
from the pins above and below the row, whose routes cross the rail, so the
dense groups of timestamp pins leave up to 242 um of rail unfed. Fed only
from the channels, the rail had given 0.481% of drop at the top against
0.078% on VDD (run 067). With the stubs it gave 0.05% (run 072), and the
release build's sign-off gives 0.047% on VSS and 0.069% on VDD
(run 076). Its grid has the same 83 stubs and the same 20 unfed columns.
In release 2.1 the timestamp pins leave a gap of at least 16.3 um at every
column, the stubs stand at each partition's own columns, and all 103
columns under the partitions are fed (``make mda3-south-feeds``, runs 081
and 084).

Power
~~~~~

The derivative's power was estimated at about 50 mW a partition and 225 mW in
all at typical, which is close to release 1.x's 32.9 mW a partition scaled by
the cell count (48.8 mW) with release 1.1's 25 mW of the top's own logic. By
the plan's scaling the worst via of release 1.x's grid would reach about 1.17
of the current density limit, so the top's TopMetal1 straps are 6 um wide
instead of 4 um, which gives 1.4 times the cuts where a rail crosses them (14
on each of Via1 to Via4 instead of 10).

Run 067 measured 69.1 mW a partition and 307.7 mW in all, 82.7 mW over the
estimate. Of that, 76.5 mW lies in the partitions and 6.2 mW in the top's own
logic, which draws 6.0 mW more than release 1.1's. The tables split sign-off's power runs of run 067 and, for release
1.x, of run 068 (the layouts of run 056) by unit and by kind (``make
mda3-power-by-unit``). A cell whose name carries no unit is counted with the
nearest named register or SRAM that its output feeds, and a clock buffer
that feeds more than one unit is counted in the shared tree, so the split
between units is an estimate, while every total is sign-off's.

.. list-table:: A partition, typical corner, bench workload (mW)
   :header-rows: 1

   * - Unit
     - Release 1.x
     - MDA3
     - MDA3 SRAMs
     - MDA3 clock tree
     - MDA3 registers
     - MDA3 logic
   * - histogram banks (``u_histogram``)
     - 8.29
     - 29.02
     - 18.88
     - 2.31
     - 7.04
     - 0.79
   * - event lanes (``u_lanes``)
     - 6.68
     - 20.67
     -
     - 3.65
     - 12.71
     - 4.32
   * - window unit, solver and divider (``u_window``)
     - 12.01
     - 11.61
     - 0.05
     - 2.62
     - 7.27
     - 1.67
   * - result port (``u_result``)
     - 3.39
     - 3.64
     -
     - 0.57
     - 2.16
     - 0.91
   * - timestamp input (``u_input``)
     - 1.10
     - 2.28
     -
     - 0.52
     - 1.56
     - 0.20
   * - minimum and maximum (``u_minmax``)
     - 0.50
     - 0.49
     - 0.40
     - 0.03
     - 0.05
     - 0.01
   * - clock tree shared by units
     - 0.71
     - 0.70
     -
     - 0.70
     -
     -
   * - configuration, control, ties and port buffers
     - 0.22
     - 0.70
     -
     - 0.03
     - 0.06
     - 0.61
   * - partition
     - 32.90
     - 69.14
     - 19.33
     - 10.43
     - 30.85
     - 8.52

The partition's growth lies in the two units that the lanes multiply. Each
lane's datapath draws 6.5 to 6.6 mW, as release 1.x's one lane does
(6.25 mW). Each lane's bank draws 8.7 to 8.9 mW, 6.3 mW of it in its SRAM,
where release 1.x's one bank drew 7.0 mW with 4.4 mW in its SRAM. The SRAM
difference is the workload's: a bank's read port is enabled in 76% of the
cycles of the derivative's workload and in 29% of release 1.x's. The units
that do not grow with the lanes (window unit, divider, result port,
minimum/maximum table) draw what they drew in release 1.x. Scaling by cells
spread the two added lanes over the whole partition. However, the cells that
they add are those that work on every event, while the units that do not
grow, which drew about half of release 1.x's partition, work once a
sub-gate, and the window unit, solver and divider are gated in between.

.. list-table:: The top's own logic, typical corner, bench workload (mW)
   :header-rows: 1

   * - Kind
     - Release 1.1
     - MDA3
   * - clock tree
     - 8.53
     - 14.35
   * - registers
     - 15.71
     - 15.82
   * - logic
     - 0.65
     - 0.73
   * - readout SRAMs
     - 0.28
     - 0.28
   * - the top's own
     - 25.16
     - 31.18

At the top, 5.8 mW of those 6.0 mW lies in the clock tree. Run 063 chose the
tree that a balance of delay buffers brings nearest the partitions' registers
at both corners, which is built from ``sg13g2_buf_16`` alone (593 cells,
14.3 mW), where release 1.1's tree mixes 512 ``sg13g2_buf_4``, 250
``sg13g2_buf_16`` and 35 ``sg13g2_buf_8`` cells (8.5 mW). The shared part of it, the H-tree and the root,
draws 3.8 mW against 2.9 mW on the shorter die of release 1.x. The top's
registers and logic draw what they drew in release 1.1.

The corrected estimate is 69 mW a partition, 31 mW for the top's own logic
and 308 mW in all, at typical on the bench workload. For another lane count,
a partition draws about 17 mW in the units that do not grow with the lanes
and about 17 mW for each lane with its bank and timestamp input, at the
derivative's workload. Like every power figure here, these are estimates:
power was computed at the typical corner only, on the activity of the bench
workload, with each SRAM drawing the power of its Liberty view. The grid that
the plan sized for 225 mW holds at the measured power: at most 0.50 of the
current density limit, and 0.146% of drop on ``VDD`` and 0.564% on ``VSS``
for both levels together (run 067).

Release 2.0's layouts were also measured at the slow and fast corners
(run 077, ``make mda3-power-corners``), by sign-off power runs of both
levels at each corner on the same workload. The top counts each partition
with the partition's own run at the same corner. Power follows the supply,
from 1.08 V at slow to 1.32 V at fast, and leakage stays below 0.1 mW a
level at every corner. Like the typical figures, these are estimates.

.. list-table:: Sign-off power by corner, bench workload, release 2.0's layouts (mW)
   :header-rows: 1

   * - Corner
     - A partition
     - its SRAMs
     - The top's own
     - Core
     - Run
   * - slow, 1.08 V, 125 C
     - 58.15
     - 16.22
     - 26.53
     - 259.1
     - 077
   * - typical, 1.2 V, 25 C
     - 70.22
     - 19.33
     - 33.16
     - 314.0
     - 076
   * - fast, 1.32 V, -40 C
     - 86.31
     - 24.49
     - 40.87
     - 386.1
     - 077

Sign-off's SRAM power does not follow the workload's accesses. For each
access state of a macro the Liberty gives an energy at the clock edge (at
typical 26.0 pJ for a histogram bank's read and 33.4 pJ for its write), and
sign-off weighs it by the chance that the state's enable pins are asserted,
taken from each pin's duty over the whole run as if the pins were
independent. A bank's memory enable and read enable are one net, so a read
enable that is asserted at 81% of the bank's clock edges (76% of the time)
is priced at 0.76 squared, 58%. The minimum/maximum table holds its enable
asserted while its clock is gated, so its duty of 98% is applied to the few
edges its clock makes, where it is accessed at 66% of them. The window and
readout SRAMs are accessed at 6% and 10% of their edges, and the product of
their enable duties gives about a tenth of that.

We therefore count each SRAM's clock edges by the state of its enables on
the workload and price them with the Liberty's energies, leakage added
(``make mda3-sram-power``). The counts come from the workload run on the
RTL, which makes the same accesses as the netlist in every cycle. The
energy of the macros' address and data pins is left out, which sign-off
holds at about 0.24 mW a partition and 0.08 mW at the top.

.. list-table:: SRAM power at typical, bench workload, release 2.0's layouts (run 077)
   :header-rows: 1

   * - SRAM
     - Reads
     - Writes
     - From the counts (mW)
     - Sign-off (mW)
   * - histogram bank, each of three
     - 13,586 to 13,689
     - 16,636 to 16,640
     - 7.65 to 7.67
     - 6.27 to 6.31
   * - minimum/maximum table
     - 128
     - 383
     - 0.26
     - 0.40
   * - window sums, each of two
     - 248
     - 256
     - 0.24
     - 0.02
   * - a partition's six
     -
     -
     - 23.73
     - 19.33
   * - readout buffer, each of two
     - 256
     - 256
     - 0.89
     - 0.14

At every corner sign-off's figure for a partition's SRAMs lies 18% below
the counts (16.22 against 19.94 mW at slow, 24.49 against 29.96 mW at
fast), and the readout buffer's 85% below. With the SRAMs from their counts
in place of sign-off's, the core draws about 275 mW at slow, 333 mW at
typical and 410 mW at fast. ``signoff/pending`` lists the difference as the
tool's. It also changes what sign-off will show for the bank changes of
release 2.1: fewer reads and writes as planned save about 20 mW by the
counts, while sign-off, which prices a bank's read duty by its square,
would show about 28 mW. So the power target is judged on sign-off's figure
and on the access-count estimate beside it.

Lower power (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is the same design at lower power, with the same function at
the ports, outline, clocks, modes, names and limits. Its target is at most
290 mW at typical on the bench workload, against 314.0 mW in release 2.0
(run 076). The bench workload runs every lane of every channel in every
cycle, so a saving counts only where that workload shows it. Every change
of the RTL is in the derivative's patches (``mda3/rtl-bank.patch``,
``mda3/rtl-gating.patch`` and the read latency in ``mda3/rtl.patch``), so
release 1.x keeps its checksums.

A histogram bank reads its SRAM only for a hit whose count no kept write
will supply, that is when none of the address, flight and capture stages
holds a valid hit of the same bin. The skip is taken on those stages and
their valid bits, exactly as the forward flags are, and not on the last
three hits, which can lie cycles apart (review F3). A write whose bin the
hit in flight also takes is kept for forwarding but not issued, because
that hit writes a count that includes it one edge later, so a run of hits
to one bin is written once, by its last hit. Table reads and clears wait
for an idle bank as before. On the workload the reads fall from 0.83 to
0.58 a hit and the writes from 1.00 to 0.83, which at the Liberty's 26.0 pJ
a read and 33.4 pJ a write is 19.9 mW over the twelve banks by the counts
(run 078). A register stage now holds the three banks' counts for a cycle
before the readout sum, because the banks' capture flops stand at the SRAM
column, far from the sum (read latency five cycles). A clock gate on that
stage was tried and dropped: it made the gated branch the tree's latest
and cost 1.7 to 2.7 mW of clock tree against the 0.54 mW it saved.

At the top, the register groups that load only on a result, a sub-gate or
a register access are behind clock gates: the result receivers' entries,
the merge's slots and words, the readout buffer's SRAM inputs, capture and
output words, the sequencer's sub-gate words and the register file's words
(38 gates, 88% of the top's 3,683 flops, 3.9% mean enable rate). A gate's
enable holds every term that loads its registers, the events from the
other clock domain and both resets included, so ``rst_n`` still clears RUN
through ``clock_reset_held`` (review F1). In the partition 94.8% of the
flops were already behind gates. The ones left on the free-running clock
are the input stage, which loads every cycle, and port registers whose
clock arrival the port budgets hold to the partition's mean, about 0.5 mW
over four partitions, so they stay as they are (run 079).

The top's tree keeps the H-tree. Below the tap, the tree stage builds
trees with ``sg13g2_buf_16``, ``sg13g2_buf_4`` or ``sg13g2_buf_2`` leaves,
balances each at both corners with delay buffers scored at 2.4 from fast to
slow, and keeps the cheapest of those within 5 ps of the best balance
(runs 080, 083), here ``sg13g2_buf_2`` leaves in clusters of eight. The
trees behind the gates are built with the tap's tree, which resizes most of
their leaves to ``sg13g2_buf_8`` and ``sg13g2_buf_16``; holding them small
made those trees 0.12 to 0.15 ns late at slow, so they stay as built. With
the gates, most of the tree stands still in most cycles, and the top's
whole tree draws 3.8 mW where release 2.0's drew 16.3 mW. The balance of ``aclk``
now runs to its end, which an earlier build had stopped after four of its
nine delay buffers, with the ``aclk`` flops 0.8 ns early and 3.32% of the
top's cell area in hold buffers (run 083).

The timestamp pins stand in runs 4.32 um apart, with a gap of at least
16.3 um centred on every ground strap column of the top, read from the
top's grid and floorplan scripts, and each timestamp port buffer at the top
is an ``sg13g2_buf_4`` in the south row under its pin (run 081). All 103
ground columns under the partitions now feed the south row's VSS rail,
where 20 were unfed in release 2.0. The partition is also built to the hop
hold and timestamp input budgets that hold for any top tree within the
specification (budget sheet, run 082).

The release build (run 084) draws 263.3 mW at typical by sign-off, about
16% under release 2.0 at each corner (217.3 mW at slow, 322.8 mW at fast):
63.60 mW a partition against 70.22 mW, and 8.88 mW in the top's own logic
against 33.16 mW. With the SRAMs priced from their counted accesses and
the Liberty's energies it draws 290.1 mW, 0.1 mW over the target. Sign-off
prices a bank's reads by the square of its read enable's duty, so the
skipped reads lowered its SRAM figure by more than they save, and its
figure now lies 34% under the counts in a partition, against 18% in
release 2.0 (runs 077, 084).

Fill and antennas (release 2.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 makes MDA3 ready for chip assembly: fill drawn at both levels,
the kit's density rules on the merged top, and the stricter antenna deck on
both levels' GDS. On run 084's layouts every metal fell short of its
density minimum, Metal1 among them (30.7% on the merged top against 35%),
and Activ passed by 0.3 points (run 085).

This work is under way and not yet applied to the layouts (run 085 and its
patches). Each level fills its own area, so that a partition's GDS is
complete when the top merges it. The rows are complete with cells and filler cells, so
Metal1 and Activ are raised by ``sg13g2_decap_8`` cells in every gap of a
row, two sites clear of each end, placed and locked before detailed
routing so that the router keeps clear of their Metal1. Plain filler cells
complete the rows after the last repair. Decap cells are spacers, and the
utilization, floorplan and hold-share figures leave them out.

Metal fill goes into each level's final database after hold repair, from a
script that tiles each layer's free area in passes of smaller tiles. It
keeps 0.43 um from metal and from other fill, and 0.5 um (Metal1 to
Metal5) and 3 um (TopMetal1) inside the partition's outline, so that it
meets the top's south-row ground stubs (1.69 um from the partition) and the
top's wires at the partition's edge in both positions. The top keeps the
same distances from the partitions and fills TopMetal2 nowhere, since its
straps already cover 30% of it. Clock nets and the top's nets longer than
500 um keep fill 1 um off (5 um on the top metals), and the H-tree keeps a
6 um band clear on its own layers and the layers next to it along every
branch, so that every branch sees the same load. The partition draws no
TopMetal2, so its own configuration leaves the density rules out and the
top's judges them.

The stricter antenna deck counts a protection diode only on the layers that
join it to the gate, which the kit's deck does not do for a driver joined
above a partition's port. It runs on the partition's GDS and the merged top
in ``make signoff``, and passed with no marker on run 084's layouts and on
release 1.0's and 1.1's (run 085).

The partition's ground drop rose in release 2.1 from 0.084% to 0.123%
while its grid stayed as it was. Its first ground strap stands 55.5 um in
from the core's west edge, and release 2.1 placed repair and clock cells on
a rail fed from one side there. A Metal5 shunt over each south-band ground
rail west of that strap, with two copies of its via stack, brought the drop
to 0.043% in a trial build (run 085).

Builds
~~~~~~

CI runs release 1.x's checks and the derivative's as two pipelines side by
side, each one step at a time with four layout threads or six sign-off
jobs, so the two stay within the 15 cores. It is budgeted at 60 minutes;
each landing's time stands in ``runs/ci_times.csv``.
