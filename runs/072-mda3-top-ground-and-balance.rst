072: the MDA3 top's south row ground and its clock balance
=========================================================

Both changes are in the derivative's top flow, on run 067's partition
(the same final DEF). The top was built three times with
``make THREADS=4 mda3_top-finish``: as committed before this run (it
reproduced run 067's clock report to the picosecond), with the south row's
ground feed, and with the feed and the new routed balance. The last build
was made twice from the floorplan on, with the same final DEF and GDS, and
``make mda3-flat-timing`` passes on it in both modes at every corner.

South row ground
----------------

Sign-off read 0.481% of static drop on the top's VSS against 0.078% on VDD
(run 067), at the die's south-east corner on the south row. That row lies
in the 10 um edge channel with its VSS rail on top, 2.22 um below the
partitions. Under the partitions the grid builder left the rail without a
via up: it sizes the TopVia1's TopMetal1 pad to the layer's minimum width,
which would end 1.62 um from the partitions' TopMetal1 against 1.64 um of
spacing, and no ground strap came down to the rail there, while VDD,
whose rail lies at the row's foot, got a stub at every strap. So the VSS
rail was fed only from the channels and the top region, 17 points in all,
with up to 1,573 um of 0.44 um Metal1 between two of them.

The power grid script now gives each ground strap that the partitions cut
a TopMetal1 stub from the south TopMetal2 pair (every strap of which is a
pin) down to the rail, 5.00 to 8.30 um, 1.70 um clear of the partitions. It
carries a copy of a channel strap's vias, so the TopVia1 lands inside the
stub and its pad needs no width of its own. A stub moves up to 20 um along
the row to keep 3 um from the partitions' south pins and the die's pins
below them, whose routes cross the rail there, and is left out where no
place is free:

.. code-block:: text

   south rail: 83 VSS feeds added below the partitions (16 moved off their strap), 20 columns left without one

The 20 columns lie under the dense groups of timestamp pins, so the
longest unfed run of rail is now 242 um.

Clock balance
-------------

All nine trees that the clock tree stage tries come early against the
partitions' registers, by 0.111 to 0.184 ns at slow and 0.105 to 0.130 ns
at fast, and the kept one (``sg13g2_buf_16``, clusters of 8) by 0.177 and
0.121 ns. Filling that needs delay that grows 1.46 times from fast to slow.
On the routed top every stage of the top's path from its tap to a flop adds
far more:

.. code-block:: text

   stage, mean of 400 flops       slow (ns)  fast (ns)  ratio
   htree_tap, buf_16              0.145      0.054      2.70
   first delay buffer, buf_16     0.096      0.042      2.29
   second delay buffer, buf_16    0.140      0.057      2.47
   six tree levels, buf_16        0.126 to 0.176 each   2.45 to 2.61
   tap to flops                   1.315      0.530      2.48

The wire between the stages is under 6 ps each. A ``sg13g2_buf_16`` in
Liberty slows by 1.85 to 1.92 times, but each stage here drives a long
net whose capacitance the slow corner takes 12% over nominal and the fast
one 12% under, and its input slew is slower at slow as well. The
partition's own tree slows by 2.27 times (1.317 ns against 0.579 ns from its tap). A delay
buffer therefore adds about 2.4 times as much at slow as at fast, not the
2.1 that the stage assumes, and all a balance of buffers can do is split
the remainder between the corners, about 0.033 ns for the kept tree. The
stage's two delay buffers left +0.016 ns at slow and -0.039 ns at fast
once routed. The routed balance then found no step worth its 5 ps: its
only steps were a resized delay buffer, and on the routed parasitics the
delay buffer nearest the tree as a ``sg13g2_buf_8`` moves slow by
0.077 ns and fast by 0.023 ns.
The same sum at 2.4 picks the same tree, so the choice stands.

The routed balance now also tries resizing the tree's buffers on the first
two levels below the delay buffers, which moves only that buffer's share
of the flops, and keeps a step that gains 2 ps. It also stopped routing
the H-tree again after a kept step when that step left the H-tree's wires
as they were. The first trial of the new steps did reroute it, and every
branch came out 20 to 50 um longer, with the top's tap 0.05 ns later at
slow and the balance at 0.103 ns (FAIL). With the reroute limited to
changed nets the step is kept and nothing else moves:

.. code-block:: text

   routed balance: top flops +0.011 ns at slow and -0.039 ns at fast against the partitions' registers
   routed balance: resize sg13g2_buf_8 clkbuf_1_0_0_clock_top, then +0.035 ns at slow and -0.032 ns at fast

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 067, and the rebuild)
     - Ground feed
     - Ground feed and balance
   * - Static drop at the top, VDD / VSS (sign-off, 1.5% a level)
     - 0.078% / 0.481% (run 067)
     - 0.08% / 0.05%
     - not run, same grid
   * - Static drop in the partition, VDD / VSS (its own sign-off)
     - 0.068% / 0.083% (run 067)
     - same partition
     - same partition
   * - Flow estimate of the drop at the top, VDD / VSS
     - 0.22% / 5.63%
     - 0.22% / 0.24%
     - not run, same grid
   * - Feeds on the south row's VSS rail, widest unfed run
     - 17, 1,573 um
     - 100, 242 um
     - 100, 242 um
   * - Routed length of the timestamp nets (780 nets)
     - 5,337.5 um
     - 5,337.1 um
     - 5,337.1 um
   * - Routed wire length, all nets
     - 1,961,164 um
     - 1,969,500 um
     - 1,969,443 um
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Top tree against the partitions' registers, slow / fast (limit 0.05 ns)
     - 0.016 / 0.039
     - 0.011 / 0.039
     - 0.035 / 0.032
   * - Tap spread, slow / fast (limit 0.1 ns)
     - 0.019 / 0.007
     - 0.011 / 0.004
     - 0.011 / 0.004
   * - Setup / hold, flow, extracted (ns)
     - +0.333 / +0.103
     - +0.417 / +0.098
     - +0.472 / +0.082
   * - Setup / hold, sign-off, every mode and corner (ns)
     - +0.335 / +0.094 (run 067)
     - +0.415 / +0.074
     - +0.472 / +0.061
   * - Flat setup / hold, function mode, the top's own paths (ns)
     - +0.333 / +0.023 (run 067)
     - not run
     - +0.472 / +0.035
   * - Flat setup / hold, function mode, inside the partitions (ns)
     - +0.312 / +0.068 (run 067)
     - not run
     - +0.312 / +0.068
   * - Hold buffers (limit 2% of cell area)
     - 1.38%
     - 1.38%
     - 1.38%

The ground feed moved the placement a little, so the routed length and the
clock figures between the first two columns differ by that alone. The
balance costs hold on one path: the resized buffer's half of the tree
clocks ``u_crossing.aclock_reset_q`` later, and sign-off's worst hold, on
``aresetn`` into that flop at fast, falls from +0.074 to +0.061 ns. The
flow's worst hold on the last build is an AXI4-Lite input into the
register file (``s_axi_awaddr[2]``), +0.082 ns.

The top's worst VSS point is now at the clock root at the die's centre
(0.595 mV); on the south row the worst is 0.258 mV, at the ``aclk`` port
buffer.

What failed or was not run
--------------------------

* Sign-off ran on the top with ``--only``, not whole: the layout, timing
  and deck groups on the build with the ground feed, and the placement,
  antenna, grid, routing and timing groups on the final build. The
  partition's own sign-off was not run in this build folder, so the top's
  LVS failed on the partition (nothing showed it clean) and the levels
  check did not run; the top's power took the partitions by their Liberty
  alone. Power, drop, DRC and LVS did not run on the final build, whose
  grid is that of the build before it and whose only change is one tree
  buffer and its routes.
* The kit's DRC on the merged GDS of the ground-feed build did not finish:
  after 95 minutes on a loaded machine one of its decks was still running,
  and the run was stopped, so the stubs' spacing to the partitions has been
  checked only by the router's checker (sign-off's routing check, which
  holds the partitions' obstructions to the LEF's spacing) and not by the
  kit's deck. The two reports written by then (the wells and one set of
  extra rules) hold no marker.
* The clock tree stage still assumes that a delay buffer adds 2.1 times as
  much at slow as at fast. At the 2.4 measured here it would pick the same
  tree, but its expected balance (0.025 ns for the kept tree) is too
  hopeful by about 0.008 ns.
* The balance now splits what is left between the corners, and 0.035 ns at
  slow keeps 0.015 ns to the limit. Filling the gap itself needs delay
  that grows less from fast to slow than a buffer does, such as wire, or a
  partition tree that grows as much as the top's.
