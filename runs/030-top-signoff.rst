030: first whole sign-off of the top
====================================

The whole ``signoff run signoff/mda_top.toml -j 8 --record`` on the top
routed against the partition's final views and GDS (RTL ``96f33e8``) took
26 minutes, most of it in the DRC deck on the merged GDS, and wrote the top's
figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL mda_top (not signed off): 25 passed; failed: gatesim, rtl,
   structure, drc; open: levels; not applicable: frozen, rebuilt, faults, record

Passed: lock, design, size, placement, grid, antenna, crossings, parasitics,
electrical, corners, equiv, bench (11 runs), clocks, constrained, exceptions,
sdc, coverage, routing, macros, power (135.7 mW at typical on the workload),
ir (0.589% on VDD against 1.5%), lvs, mutants (28 of 30 and 16 of 20) and
goals (one lane, one event per cycle, a result every 128 cycles). Slack passes
in both modes at every corner: setup +0.254 ns at slow, hold +0.099 ns.

Failures:

.. code-block:: text

   FAIL structure  constant_output: s_axi_bresp[0..1], s_axi_rresp[0..1]
                   unread_input: s_axi_araddr[1:0], s_axi_awaddr[1:0],
                   s_axi_arprot, s_axi_awprot
   FAIL gatesim    0 of 22: event_lanes.sv:210: Assertion failed in
                   dut.u_u_ch3.u_lanes.closing_spacing at the first edge
   FAIL rtl        6 of 3673 registers' next states differ from the RTL:
                   g_stage[0..3].u_stage.data_q[8], u_registers.lanes_q[1], ...
   FAIL drc        rule/TM2.bR: 10 markers, at (2766.68, 800.00),
                   (2958.00, 50.65), (2958.00, 10.65) and 7 more
   OPEN levels     build/signoff/mda_channel/report.json says OPEN

* structure: every response is OKAY and the registers are decoded on address
  bits [11:2], as the interface specification states. The configuration now
  lists these ports under ``[[allow]]`` with their reasons.
* gatesim: from a random start, the top's reset register stages can hold 1
  for the first cycles while the bench holds ``rst_n`` low, so the partitions
  run a few cycles on random state before their reset arrives. Their RTL
  assertions then fire, although no output is judged before reset. The
  partition's own gatesim (run 029) passes, because there the partition is a
  netlist without assertions. The assertions must wait for a first reset,
  which needs an RTL change with this run as its reason.
* rtl: the routed netlist is proved equal to the RTL by the equivalence
  checker (``make mda_top-equiv``), which takes unknowns as don't-care; sign-off
  finds six registers of the configuration path that differ. The cause is not
  yet found.
* drc: the H-tree's TopMetal2 wires run closer than 5 um to the wide supply
  straps over more than 50 um, at the clock pin on the south edge and along
  the north strip. The H-tree script needs to keep that spacing.

The project's own checks on this layout: the clock report passes tap spread
(38 ps), insertion (2.09 ns) and skew (0.41 ns) and misses the top tree's
balance to the partitions by 0.092 ns at slow (open); flat timing passes in
both modes (setup +0.033 ns at slow, hold +0.062 ns at fast); current density
is at most 0.53 of the LEF's limit (Via1) at the top and 0.56 in the
partition; hold buffers take 1.32% of the top's cell area.
