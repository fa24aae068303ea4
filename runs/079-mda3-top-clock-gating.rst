079: clock gates at the MDA3 top
================================

Run 076 gave the top's own logic 33.16 mW of the 314.0 mW on the bench
workload, with 16.27 mW in its clock tree and 15.84 mW in its registers.
Only the phase pipeline (929 flops) sat behind a clock gate, so 76% of the
top's 3,683 flops took every edge, although most of them load only when a
result word arrives, a sub-gate starts or the host accesses a register.
Release 2.1 moves those groups behind the clock gate wrapper, in the
derivative's RTL patch ``mda3/rtl-gating.patch``, which applies before
``mda3/rtl.patch``.

The gates
---------

Each gate's enable holds every term that loads its registers. Where a
group has a reset, the reset opens its gate, as the existing gates do. The
register file's gate opens on a write, on ``aresetn`` and on
``clock_reset_held``, because CONTROL's RUN also clears from the ``clk``
side on ``rst_n`` (review F1). STATUS keeps its four sticky bits on
``aclk``, since a gate would cost about as much as they draw. Groups that
had an enable on their multiplexers lose it where the gate's enable is the
same condition, so synthesis went from 22,125 to 18,564 cells.

We budgeted each group before the change from its flop count, its enable
rate on the workload run and the typical Liberty's clock-pin energy. A
scan flop (``sg13g2_sdfrbpq_1``) takes 25.4 fJ an edge (21.2 fJ internal
and its 2.94 fF pin), and the gate (``sg13g2_slgcp_1``) 21.7 fJ. The rates
were counted by the simulator on the bench's workload run, with a probe
bound into the clock gate wrapper (``scripts/gate_activity.sv``):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Gates
     - Enable rate
     - Budget (mW)
   * - Result receivers, one gate per entry (``u_west``, ``u_east``)
     - 780
     - 12
     - 0.86 to 0.88%
     - 2.91
   * - Merge slots, one gate per word and channel
     - 600
     - 12
     - 0.66%
     - 2.23
   * - Merge sub-gate word, DROP_TOTAL, buffer word
     - 24, 32, 64
     - 3
     - 0.66%, 0.37%, 10.5%
     - 0.42
   * - Readout SRAM inputs, capture, output words, port word
     - 144, 128, 128, 64
     - 7
     - 10.8%, 5.2%, 5.2%, 10.5%
     - 1.61
   * - Sequencer sub-gate words (G, length, index, bin)
     - 63
     - 1
     - 1.7%
     - 0.23
   * - Register file registers and toggles, ``aclk``
     - 204
     - 1
     - 0.94%
     - 0.38
   * - Register file transfer words, ``aclk``
     - 78
     - 1
     - 7.2%
     - 0.14
   * - All
     - 2,309
     - 37
     -
     - 7.92

The budget counts the flops' clock pins alone. The tree below each gate
toggles at the gate's rate too, and sign-off's figure includes it.

``make mda3-gating-report`` gives the share by unit from the final
netlists (tracing each flop's clock through the tree to its gate):

.. code-block:: text

   unit               flops   gated   share  gates  gated rate  clock rate  saving mW
   g_stage              212       0    0.0%      0        0.0%      100.0%      0.000
   u_crossing            36       0    0.0%      0        0.0%      100.0%      0.000
   u_east               400     390   97.5%      6        0.9%        3.4%      1.453
   u_merge             1703    1649   96.8%     16        4.6%        7.6%      5.944
   u_readout            508     464   91.3%      7        7.7%       15.7%      1.609
   u_registers          300     282   94.0%      2        2.7%        8.5%      0.520
   u_sequencer          123      63   51.2%      1        1.7%       49.7%      0.233
   u_west               400     390   97.5%      6        0.9%        3.4%      1.453
   all                 3683    3238   87.9%     38        3.9%       15.5%     11.211

Before the change the same report gives 929 gated flops (25.2%) and a
clock-active share of 76.5%. The partition already has 94.8% of its 6,543
flops behind gates. What stays on its free-running clock is the input
stage (245 flops, loaded every cycle of the workload), the channel
control (9) and 86 flops of the result port, of which 65 are the hop
output register. The configuration input registers (36 a partition) and
that output register are idle in most cycles, about 0.5 mW in all for the
four partitions, but they are port registers whose clock arrival the port
budgets hold to the partition's mean, so they were left as they are.

The report fails on a gate that the netlist has and the count lacks, a
counted gate that the netlist lacks, an unreadable count line or a clock
without a frequency. Run on release 2.0's netlist with this RTL's counts:

.. code-block:: text

   gating report: 37 counted gates are not in the netlist, first u_east.g_entry[0].u_gate

Layout
------

The top was built on release 2.0's partition with
``make THREADS=4 mda3_top-finish``. The flow's tree script built trees only
behind the gates on ``clk``, so the aclk gates' nets would have had none;
``mda3/top-gating.patch`` takes both roots.

The first routed top read its flops 0.108 ns late at slow and 0.016 ns late
at fast against the partitions' registers, where the trial route in the
tree stage had read +0.016/-0.015 ns. Every step of the routed balance adds
or slows a cell, so none could help:

.. code-block:: text

   routed balance: top flops +0.108 ns at slow and +0.016 ns at fast against the partitions' registers
   routed balance: resize sg13g2_buf_8 clkbuf_2_3__f_clock_top, then +0.100 ns at slow and +0.011 ns at fast
   FAIL top_to_partitions        0.111 ns (limit 0.050) top flops 2.349 ns, partition registers 2.238 ns on average

The gate cell adds 0.231 ns at slow and 0.099 ns at fast, a ratio of 2.3,
ahead of 88% of the flops. ``mda3/top-tree-gating.patch`` lets the routed
balance remove one of the delay buffers after the tap, and the second
build took that step:

.. code-block:: text

   routed balance: remove {} clock_top_delay7093, then +0.021 ns at slow and -0.023 ns at fast
   PASS top_to_partitions        0.034 ns (limit 0.050) top flops 2.267 ns, partition registers 2.233 ns on average
   PASS top_to_partitions        0.015 ns (limit 0.050) top flops 0.926 ns, partition registers 0.941 ns on average

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 076
     - First build
     - Second build (kept)
   * - Power, typical, workload, in all (mW, estimate)
     - 314.0
     - 291.61
     - 291.60
   * - Top's own: clock tree / registers / logic / SRAMs (mW)
     - 16.27 / 15.84 / 0.78 / 0.28
     - 5.72 / 4.05 / 0.69 / 0.28
     - 5.71 / 4.05 / 0.69 / 0.28
   * - Top cells, synthesized
     - 22,125
     - 18,564
     - 18,564
   * - Top setup / hold in the flow, extracted (ns)
     - +0.431 / +0.088
     - +0.167 / +0.098
     - +0.061 / +0.091
   * - Top setup / hold in sign-off, slack group (ns)
     - +0.410 / +0.080
     - not run
     - +0.221 / +0.068
   * - Flat setup, the top's own paths / both levels (ns)
     - +0.427 / +0.008
     - not run
     - +0.061 / +0.008
   * - Flat hold, both levels (ns)
     - +0.057
     - not run
     - +0.077
   * - Top against the partitions, slow / fast (limit 0.05 ns)
     - 0.017 / 0.018
     - 0.111 (FAIL) / 0.018
     - 0.034 / 0.015
   * - Tap spread, slow / fast (limit 0.1 ns)
     - 0.001 / 0.001
     - 0.073 / 0.025
     - 0.072 / 0.024
   * - Skew, slow / fast (limit 0.6 ns)
     - 0.486 / 0.229
     - 0.527 / 0.243
     - 0.526 / 0.250
   * - Insertion, slow / fast (limit 5.1 ns)
     - 2.520 / 1.052
     - 2.561 / 1.057
     - 2.529 / 1.075
   * - Hold buffers, top (limit 2%)
     - 600, 1.51%
     - 864, 2.17% (FAIL)
     - 880, 2.19% (FAIL)

The power figures are sign-off's (``--only power``), with each partition at
its own run's 70.22 mW, since the partition did not change. Split by
``make mda3-power-by-unit``, the second build's top draws:

.. code-block:: text

   unit                                              SRAMs clock tree  registers      logic     all mW
   shared clock tree                                  0.00       2.68       0.00       0.00       2.68
   u_merge                                            0.00       0.93       1.08       0.33       2.33
   u_readout                                          0.28       0.48       0.63       0.12       1.51
   g_stage[0] to g_stage[3]                           0.00       0.89       1.36       0.00       2.23
   u_sequencer                                        0.00       0.15       0.40       0.01       0.56
   u_registers                                        0.00       0.37       0.08       0.01       0.46
   u_crossing                                         0.00       0.06       0.24       0.00       0.29
   u_east, u_west                                     0.00       0.16       0.27       0.02       0.46
   all                                                0.28       5.71       4.05       0.69      10.73

In run 076 the same split gave ``u_merge`` 9.54 mW, ``u_readout`` 5.23,
``u_east`` and ``u_west`` 8.47, the shared tree 4.21, ``u_registers`` 2.07
and ``u_sequencer`` 1.13. The top's own
logic fell from 33.16 mW to 10.73 mW, far more than the 7.9 mW budget,
because the budget left out the trees below the gates and the data-side
internal power of the flops that no longer take an edge.

The top's worst setup path is now the readout buffer's next-word select
into the record length counter (``u_readout.slot_valid_q[0]`` to
``u_readout.remaining_q[3]``, +0.061 ns), which drives the 64-bit word
multiplexer through a chain of ``sg13g2_buf_1`` fanout buffers and took
2.9 ns of its 6.0 ns there. It had +0.510 ns in run 076.

Tests
-----

* ``signoff run ... --only lock,design,bench`` passes at both levels (top
  16 of 16 items, partition 15 of 15); lock reads N/A in a checkout
  without the locked copies beside it, and the locked files are unchanged. The bench's reset runs cover F1.
* Coverage and mutants (``--only coverage,mutants``) on the final RTL: top
  99.41% of lines and 98.34% of branches, 28 of 30 and 17 of 20 mutants
  (run 076: 99.41%, 98.50%, 28 and 17); partition 99.37% and 98.68%, 26 of
  30 and 18 of 20. The top's survivors are 26 (the phase pipeline's gate
  enable without its reset term), 28, 91, 106 and 110; none lies in a new
  gate.
* ``make mda3-xcheck``, ``make mda3_top-scan-shift`` (20 chains) and
  ``make mda3_channel-scan-shift`` (4 chains) pass on the second build.
* ``make mda3-contract`` and ``make mda3-flat-timing`` pass; the timestamp
  group stays open as listed.
* ``make THREADS=4 mda3_top-clock-report`` passes on the second build.
* Sign-off's gate-level simulation (24 items, synthesized and final
  netlists), slack (36 items), electrical (19 items), equiv, structure,
  crossings, clocks, sdc, constrained and exceptions pass on the second
  build.
* Sign-off's rtl check first failed on this RTL, because the merge's slots
  and the readout buffer's words were elements of arrays whose elements
  now load on different gated clocks, which the check's reader leaves as
  memories it cannot map:

  .. code-block:: text

     ERROR rtl          0 of 1 items passed, 14 s
             error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

  Those words are now registers of their own generate blocks, and rtl
  passes (6 of 6) against the second build's final netlist. The bench
  passes on the changed RTL; the layout was not rebuilt from it.
* ``make mda3_top-equiv`` proves the RTL, the synthesized netlist and the
  second build's final netlist equal (scan_en held at 0).

What failed or was not run
--------------------------

* Hold buffers at the top are 2.19% of cell area against 2%. The growth
  over run 076 is on the inputs of gated flops: the north strip's stage
  registers (150 against 106), the register file's transfer words from
  the AXI4-Lite inputs (129 against 77), the east receiver's entries
  (95 against 0), the merge slots (64 against 4), the buffer word (23)
  and the readout output words (14). The east partitions' taps came
  0.04 ns ahead of the west ones on both builds (tap spread 0.072 ns at
  slow, 0.001 ns in run 076), which tightens hold on the east hop. The
  H-tree cells are placed as before; their delays moved with the routes
  beside them. This is not resolved here.
* The top lost 0.37 ns of setup margin in the flow's timing (+0.061 ns)
  and 0.19 ns in sign-off's (+0.221 ns).
* Sign-off's DRC, LVS, IR, grid, routing, antenna, placement, macros,
  size, corners and parasitics groups did not run on these builds, nor
  power at slow and fast.
* The partition's idle port registers were budgeted and not gated.
