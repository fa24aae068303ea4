019: the top routed on the partition's routed views
===================================================

This run takes the top from synthesis to its hand-off files
(``make mda_top-finish``) on the partition's views from its routed and
extracted database (``clk`` pin 23.7 fF, own clock latency 1.00 to 1.45 ns
for the earliest register and 1.38 to 1.83 ns for the latest at slow, by
input slew), with the partition's GDS merged into the top's.

On these views the top's own tree came out late. The clock report read the
top's flops 0.210 ns after the partitions' mean register arrival at slow,
against the plan's 0.05 ns, with no delay buffer to take out. The top's tap
buffer drove the tree builder's own root buffer beside it, a stage that the
partitions' branches do not have, and the balance read the tree on global
routes at nominal capacitance, which put it 0.12 ns early against the
extraction. The tap buffer now drives the tree's first level itself, the
tree uses buffers of drive 4 and up under a 0.15 ns skew bound, and the
balance reads global routes with 12% more capacitance at slow.

Sign-off's timing and layout groups then failed one hold path at fast,
``aresetn`` to ``u_crossing.aclock_reset_q`` by 0.015 ns, which the flow
read at +0.043 ns. The repair after routing now keeps 0.08 ns of hold. With
the partition's later views the north strip's branch and tap wires shorted
once on TopMetal2 while the router wound the branch for its length; the
H-tree now routes first, matched within 20 um.

Clock report (``make mda_top-clock-report``):

.. code-block:: text

   slow corner
   PASS tap_spread               0.046 ns (limit 0.100) over the four partition clock pins and the top's tap
   PASS insertion                2.076 ns (limit 5.100) late, at u_ch1/clk and its own tree
   PASS skew                     0.414 ns (limit 0.600) over every flop, SRAM and partition register of clk and aclk
   PASS top_to_partitions        0.034 ns (limit 0.050) top flops 1.870 ns, partition registers 1.836 ns on average
   fast corner
   PASS tap_spread               0.016 ns (limit 0.100) ...
   PASS insertion                0.866 ns (limit 5.100) ...
   PASS skew                     0.225 ns (limit 0.600) ...
   PASS top_to_partitions        0.033 ns (limit 0.050) ...

The readout SRAMs lead their capture flops by 0.165 and 0.246 ns at slow,
and aclk's flops sit 0.041 ns after the top's clk flops. The same report on
a copy with the east branch buffer swapped for ``sg13g2_buf_1`` failed tap
spread (0.886 ns), skew (1.247 ns) and the balance (0.399 ns) and exited 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (tap buffer and root buffer)
     - After
   * - Top flops after the partitions' mean, slow / fast (ns)
     - +0.210 / +0.037
     - +0.034 / -0.033
   * - Setup WNS / hold WNS, flow, both corners (ns)
     - +0.447 / +0.068
     - +0.216 / +0.096
   * - Hold buffers (share of 450,927 um2)
     - 1.17%
     - 1.32%
   * - Global route overflow / router violations
     - 0 / 0
     - 0 / 0

Sign-off's timing and layout groups
(``signoff run signoff/mda_top.toml --only timing,layout``) then passed all
15 checks (placement, grid, antenna, routing, macros, power, ir,
parasitics, corners, electrical, slack, clocks, constrained, exceptions,
sdc), with the partition timed by its Liberty views:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func
     - +0.247 / +0.588 / +0.775
     - +0.327 / +0.176 / +0.089
   * - shift
     - +27.909 / +29.423 / +30.274
     - +0.327 / +0.176 / +0.089

Its other figures: static drop 0.75% (8.98 mV) against the top's 1.5%,
24.2 mW for the top's own cells, clock skew 0.164 ns and port skew
0.051 ns.

Flat timing (``make flat-timing``, both levels' final netlists and
extracted parasitics) passed in both modes. Function mode, worst slack by
partition position and group, in ns:

.. list-table::
   :header-rows: 1

   * - Group (budget)
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - input to register (1.6 ns max inside)
     - +1.70 to +1.73
     - +2.79 to +2.80
     - +0.47 to +0.56
     - +0.15 to +0.17
   * - register to output (1.6 ns max, 0.4 ns min)
     - +1.16 to +1.33
     - +3.66 to +3.92
     - +1.44 to +1.59
     - +0.55 to +0.64
   * - register to register (6.666 ns less 0.2 ns and 5%)
     - +0.100
     - +3.950
     - +0.288
     - +0.062

Over every path the worst is +0.100 ns of setup at slow and +0.029 ns of
hold at fast; shift mode keeps the same hold and over 27.9 ns of setup. 132
drivers in the partition have no parasitics: each copy's 32 unused read
outputs of its two-port SRAM and one ``rebuffer`` net. Not run here: the
decks (DRC and LVS) on the merged GDS, and the function, logic and project
groups of sign-off.
