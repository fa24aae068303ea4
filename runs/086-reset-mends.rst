086: reset mends at the top, laid out and signed off again in all three configurations
=====================================================================================

Two faults of the top's RTL showed at the ports of every delivered top
(release 1.0 ``mda_top``, release 1.1 ``mda_top_eco`` and release 2.1
``mda3_top``).

- A ``rst_n`` pulse of exactly two cycles put a minimum/maximum table word
  without its header on ``res_data`` (``04000000ffffffff`` with ``res_last``
  low), and the records after it were misframed. The partitions see
  ``rst_n`` two edges after the top's own logic (the partition stage and the
  partition's input register each add one), and the result receivers left
  reset at the first edge of the partitions' reset, where they took the word
  a partition had launched from the middle of a record.
- ``BVALID`` and ``RVALID`` stayed high while ``aresetn`` was asserted, and
  the old response was given after it: the register file cleared its
  response state only with both resets asserted together, against AMBA AXI4
  section A3.1.2.

Mends
-----

- The result receivers take their reset through two more register stages
  (``receiver_reset``), so they leave reset at the edge at which the
  partitions do. The result hops are the only thing the top takes from the
  partitions. The configuration rewrite and clear that follow ``rst_n``
  already wait 16 cycles for the partitions.
- ``aresetn`` alone clears the response count, both response valid flags and
  (release 1.1 and MDA3) the response kinds. ``rst_n`` alone still leaves a
  waiting response valid.
- Release 1.0's RTL carries both mends, release 1.1's patch and the
  derivative's gating patch are regenerated on it, and the interface
  specification states the mended behaviour.

The resets test gained a two-cycle ``rst_n`` 600 cycles into a dump and at
each of the 25 edges from 40 to 16 cycles before a sub-gate record's header
(the commit message of ``7015ef6`` says 128 offsets; the committed sweep is
these 25), followed by a whole run and dump, and responses held by
``BREADY`` or ``RREADY`` low across ``aresetn`` and across ``rst_n`` alone.
The AXI4-Lite master's port checks hold both valid flags low after every
edge that sampled ``aresetn`` low and flag a response without a transfer.
An existing part of the test ("aresetn at run start") expected the write
response through ``aresetn`` and now lets it drop, and release 1.1's error
response test expects ``aresetn`` to drop its response.

On the RTL before the mends (``98a4957``'s top files and patches, in a
scratch copy) the new parts fail in every configuration:

.. code-block:: text

   after a two-cycle rst_n in a dump: 1 words on the stream after rst_n ended, the first 04000000ffffffff taken at edge 43540
   after a two-cycle rst_n from edge 53931, 23 cycles before a header: 2 words ... the first 0400000000000100
   record of kind 4 has res_last out of place
   header 1000000000000000 has kind 1
   BVALID 1 at clk edge 40601, after an aclk edge that sampled aresetn low
   RVALID 1 at clk edge 40633, after an aclk edge that sampled aresetn low

With the reset lengthened to three cycles on that RTL, the ``rst_n`` parts
pass. On the mended RTL every run of the three benches passes (bench times
188, 292 and 353 s for ``mda_top``, ``mda_top_eco`` and ``mda3_top``).

A weakness stays: dropping either of the two added reset stages of
``receiver_reset`` still passes the bench, since with ``rst_n`` at least
two cycles one added stage already keeps the stale word out. The second
stage only matters for a one-cycle ``rst_n``, which the interface
specification does not allow, so no legal test catches that mutant.

Layout
------

Every top was laid out again from its sources. The partitions did not
change: ``mda_channel``'s final DEF keeps run 056's checksum and
``mda3_channel``'s run 084's (``eab8360a...``).

Release 1.0's top rebuilt with release 1.0's flow gave flow setup
+0.181 ns and hold +0.108 ns, but sign-off's DRC of it (first pass of the
sign-off run below) found one marker:

.. code-block:: text

   fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 µm and the parallel run is more than 50.0 µm is 5.0 um' at (1972.92, 1140.60) in mda_top

The router had laid a 623 um length-matching turn of ``htree_tap_west`` at
y = 1143.2 um, off the tracks and 3.2 um from the VSS strap at y = 1136 um.
The technology LEF does not carry the kit's wide-metal spacing, so the route
stage now puts a 3.9 um TopMetal2 blockage along each long edge of every
wide strap (114 on this top) while it routes, which with the router's 2 um
spacing keeps wires 5 um away, and removes them before saving. A scan of the
final DEF for TopMetal2 wires within 5 um of a wide strap over more than
50 um found the one wire before and none after. The top then gives flow
setup +0.168 ns and hold +0.108 ns, placement hold -0.618 ns before repair
(pending row). MDA3's top has no such wire, and a patch keeps its route
script as built.

The release 1.1 ECO on the first rebuilt top failed sign-off's electrical
and frozen checks:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_6_aclock_top/X 9 (at most 8)
   fail layer/TopVia1: 2 changes: net2077 (TopVia1EWNS new at 3035.64 859.32), net4806 (TopVia1EWNS new at 3032.36 317.1)

Both new response-kind flops had gone onto one ``aclk`` leaf, and the scan
net that lost a pin to the stitch (``net4806``) was routed afresh on
TopMetal1, whose new via pushed a neighbour's. The ECO script now takes a
scan neighbour only where its leaf has room under the fanout limit and its
scan input has no TopMetal1 wire, and keeps nets that lose a pin to
Metal2 to Metal5 like its new nets. The ECO then adds 60 cells and removes
the two dead tie cells (``_37179_``, ``_37181_``, named in the frozen
table), and frozen, electrical and timing pass. On the top with the strap
blockages it gives flow setup +0.143 ns and hold +0.109 ns.

MDA3's top, rebuilt on release 2.1's flow, missed two of its thin targets:

.. list-table::
   :header-rows: 1

   * - Build
     - Top against partitions, slow / fast
     - Hold cells
     - Flow setup / hold
   * - Release 2.1's flow
     - 0.056 / 0.038 ns (fails 0.05 at slow)
     - 2.06% (fails 2%)
     - not read
   * - Tree-stage repair on global routes
     - not measured
     - 1.53%
     - -0.135 / +0.089 ns
   * - The same, with a setup round and a second balance
     - 0.040 / 0.043 ns
     - 1.53%
     - +0.216 / +0.088 ns

The first change is run 085's trial patch (``mda3/top-hold.patch``): the
tree stage repairs on global routes, where placement estimates had read the
H-tree 0.45 ns slow. Hold repair on extracted wires then adds 361 buffers on
the readout's scan and capture paths, and the routes around them left an
``sg13g2_a22oi_1`` driving 0.107 pF at a 1.4 ns slew on a readout word path
(``u_readout.slot_valid_q[0]`` into ``u_readout.res_data_q[40]``):

.. code-block:: text

   1    0.107    1.429    1.426    6.445 ^ _19557_/Y (sg13g2_a22oi_1)
   1    0.096    1.124    1.437    7.902 v _19559_/Y (sg13g2_nand2_1)
                                    -0.135   slack (VIOLATED)

``mda3/top-routed-rounds.patch`` repairs setup once more on the new
extraction, by sizing up only with a 0.05 ns margin, and runs the routed
balance again after it, since the repair's resizing had moved the top's
flops 0.011 ns later at slow. The top's taps now spread 0.056 ns at slow
(run 084: 0.016 ns), within the 0.1 ns allowed, and the skew over every
sink is 0.517 ns of 0.6 ns.

Clock skew at the pins
----------------------

``make mda_top-clock-skew`` (and ``mda_top_eco-``, ``mda3_top-``) times the
paths between ``clk`` and ``aclk`` on each final layout and derives how far
``aclk`` may lag or lead ``clk`` at the pins, confirmed by timing again with
``aclk`` moved by each tolerance and by 0.01 ns more. The check failed as it
should with 0.2 ns of ``aclk`` latency added and on the H-tree stage's
database.

.. list-table::
   :header-rows: 1

   * - Top
     - Lag tolerated
     - Lead tolerated
     - Limiting paths (hold at fast)
   * - release 1.0
     - 0.120 ns
     - 0.200 ns
     - ``u_crossing.clock_reset_q`` into ``u_registers.block_count_q[2]``; ``aresetn`` into ``u_crossing.aclock_reset_q``
   * - release 1.1
     - 0.119 ns
     - 0.209 ns
     - the same
   * - MDA3
     - 0.150 ns
     - 0.172 ns
     - ``u_crossing.events_qq[2]`` into ``u_registers.sticky_q[2]``; ``aresetn`` into ``u_crossing.aclock_reset_q``

Release 1.x's integration notes had asked for a skew well within 0.15 ns
(run 040); its rebuilt tops tolerate 0.119 ns of lag, so the notes now ask
for at most 0.11 ns of lag and 0.20 ns of lead. The shift mode was timed by hand on all three tops and gave the same
hold figures; the make targets report the function mode only.

Sign-off
--------

Two clones with empty build folders. In the first, make built every level
at ``2105742`` (05:00 to 05:25); brought to ``c115a70`` (testbench and
checksums), ``RECORD=1 make signoff`` ran from 05:51 (MDA3's pipeline ended
at 07:08). Its release 1.0 top failed DRC as above, and its release
pipeline was stopped. The second clone, of ``2ed47f5``, took the first's
partition build, redid the partition's final stage and ran release 1.x's
pipeline with ``make signoff``'s steps, from 06:58 to 08:20, with the ECO
and top sign-offs side by side.

.. code-block:: text

   mda3-channel-signoff: SIGNOFF PASS mda3_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   mda3-top-signoff: SIGNOFF PASS mda3_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   mda3-antenna: PASS antenna mda3_channel: 0 markers (limit 200); PASS antenna mda3_top: 0 markers (limit 200)
   channel-signoff: SIGNOFF PASS mda_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   top-signoff: SIGNOFF PASS mda_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   eco-signoff: SIGNOFF PASS mda_top_eco: 31 passed; not applicable: rebuilt, faults, record
   pass  release-checksums (0 s)

Every own check of both pipelines passed (18 for MDA3 with the antenna deck,
20 for release 1.x with the checksums,
the clock-skew checks among them).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 084 (release 2.1)
     - Run 086 (release 2.1.1)
   * - MDA3 top setup / hold in sign-off (ns)
     - +0.171 / +0.074
     - +0.228 / +0.070
   * - MDA3 core power, typical (mW, estimate; goal at most 290)
     - 263.3
     - 265.2 (the top's own 10.8)
   * - MDA3 top against the partitions' registers, slow / fast (ns)
     - 0.044 / 0.049
     - 0.040 / 0.043
   * - MDA3 hold cells, top
     - 1.90%
     - 1.53%
   * - MDA3 drop, both levels, VDD / VSS
     - 0.112% / 0.172%
     - 0.111% / 0.166%
   * - Release 1.0 top setup / hold in sign-off (ns)
     - +0.032 / +0.072
     - +0.151 / +0.103
   * - Release 1.1 top setup / hold in sign-off (ns)
     - +0.031 / +0.072
     - +0.132 / +0.103
   * - Release 1.0 / 1.1 top power, typical (mW, estimate)
     - 156.8 / 156.8
     - 156.4 / 156.4

CI dry runs on clean clones with an empty HOME: ``c115a70`` 41 passed in
58 minutes beside the first sign-off run, ``2ed47f5`` 41 passed in 34
minutes beside the second. The second routed the MDA3 top to the same DEF
as the sign-off run (``94828255...``).

Not run: the corner power runs and the SRAM power from counted accesses
(``make mda3-power-corners``, ``make mda3-sram-power``), the power by unit,
and the hand-off targets. Fill stays off MDA3's flow (release 2.2, run 085).
