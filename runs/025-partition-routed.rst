025: the partition routed, and the port windows
================================================

On the column of run 024 and the RTL of ``d650da0`` (31,187 cells, 478,209
um2 without macros) the partition goes from synthesis to GDS in under three
minutes on six threads. Run 025 is the routed database before the ECO round,
run 026 the one after it. Sign-off was run on both with ``--only
timing,layout`` and ``--only timing``.

Clock tree
----------

The tree is built from ``clk`` with 8 sinks a cluster at most and
``-max_skew 0.15``, with the SRAM clock pins taken off. Each macro then gets
a clock buffer at its pins, fed from the net of its own gated branch that
puts the pins nearest 0.25 ns ahead of the mean of its capture flops, tried
over the branch's upright nets and four buffer sizes:

.. code-block:: text

   u_histogram.g_lane\[0\].u_bank.u_sram.u_macro    clknet_2_0_0__00264_  sg13g2_buf_8  capture mean 1.346 ns  lead 0.254 ns
   u_minmax.u_ram.u_macro                           clknet_2_1_0__00265_  sg13g2_buf_1  capture mean 1.338 ns  lead 0.206 ns
   u_window.u_window.u_ram_high.u_macro             clknet_2_0_0__00267_  sg13g2_buf_1  capture mean 1.304 ns  lead 0.150 ns
   u_window.u_window.u_ram_low.u_macro              clknet_2_0_0__00267_  sg13g2_buf_1  capture mean 1.313 ns  lead 0.130 ns

Sign-off reads a mean register arrival of 1.296 ns at the slow corner (0.823
typical, 0.562 fast), clock skew 0.270 ns, port registers within 0.105 ns of
the mean and a clock slew of 55 ps at most. The plan's 2 ns inside the
partition was an upper estimate; the top balances its tree to the 1.0 to
1.4 ns that the timing views give.

Hold repair pads with ``sg13g2_dlygate4sd3_1`` first, since its delay grows
least from the fast to the slow corner (2.3 to 2.4 times, against 2.4 to 2.8
for buffers and the shorter delay cells), and the SRAM inputs get 0.1 ns of
extra hold uncertainty in the flow alone. Hold cells take 0.8% of the cell
area after the tree and 1.2% after the ECO round.

Routed
------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 025
     - Run 026 (ECO)
   * - Setup, slow, worst / ends missing
     - -0.105 ns, 57 of 71 outputs
     - -0.195 ns, 60 of 71 outputs; -0.008 ns on one timestamp input
   * - Hold, fast, worst / ends missing
     - -0.026 ns, 36 timestamp inputs
     - -0.013 ns, 33 timestamp inputs
   * - Setup, typical and fast
     - +0.480, +0.768 ns
     - +0.433, +0.768 ns
   * - Hold, slow and typical
     - +0.294, +0.133 ns
     - +0.294, +0.144 ns
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - Placement, grid, routing, electrical, clocks, sdc, constrained
     - pass
     - pass
   * - Static IR drop, power on the workload
     - 0.083%, 28.2 mW
     - not rerun

Every register-to-register path meets at every corner. What fails is the
port paths, and only those whose budget has both a maximum and a minimum:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.10465 ns (at least 0),
     u_result.res_out_data[39]$_DFFE_PP_/Q to res_out_data[39]; 57 of 71 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.026495 ns (at least 0),
     ts_time[0] to u_input.ts_time_q[0]$_DFF_P_/D; 36 of 9537 endpoints miss

Why the port paths miss
-----------------------

A hop output must arrive at least 0.4 ns after the mean clock arrival at the
fast corner and at most 1.6 ns after it at the slow corner. With 0.2 ns of
setup uncertainty, 0.05 ns of hold uncertainty and 5% derate on 1.3 ns of
clock at the slow corner and 0.56 ns at the fast one, ``res_out_data[32]``
may take 1.43 ns at the slow corner and must take 0.53 ns at the fast one, a
ratio of 2.7. Its flop, delay cell and port buffer take 2.6 to 2.7 times as
long at the slow corner as at the fast one:

.. code-block:: text

                                   slow (ns)   fast (ns)
   res_out_data[32] flop, clk to Q   0.403       0.153
   sg13g2_dlygate4sd3_1              0.682       0.259
   port buffer and two buffers       0.442       0.162
   path                              1.529       0.575
   allowed / needed                  1.430       0.532

So the window between the two ends is about 0.02 ns wide, and the
granularity of the cells decides which end misses. The timestamp inputs are
the same: a path of at least 0.3 ns plus the flop's hold at the fast corner
(0.37 ns with uncertainty and derate) within at most 1.6 ns less 0.2 ns, the
flop's 0.34 ns setup and derate at the slow one (0.91 ns), a ratio of 2.4.
Holding the flops at their pins (run 024) removed the wire between pin and
flop, which had made the window negative by 0.1 to 0.3 ns.

Both budgets are the budget sheet's and stay as they are. On a hop the
receiving partition's ``res_in`` paths keep at least 0.52 ns of their 1.6 ns
(run 026), so the outputs' setup misses are covered in flat timing across
the levels. The timestamps' hold misses are covered by nothing, since the top
has no cell on those paths. Run 026 therefore pads hold first, and both
misses stand in the pending list with their figures.

Run 027: Metal1 off the macros' edges
-------------------------------------

The first DRC run on the GDS of run 026 (``--only decks``, 19 minutes) found
four markers, all under the pin edge of window 0:

.. code-block:: text

   fail rule/M1.e: 4 of '5.16. M1.e Min. space of Metal1 lines if, at least one
   line is wider than 0.15 um and the parallel run is more than 1.0 um is
   0.22 um' at (319.15, 827.57), (373.44, 827.57), (696.27, 827.57) and 1 more

Signal wires on Metal1 ran 0.18 um below the macro, the spacing that the
router keeps from the macro's Metal1 obstruction, while the macro's own
metal there is wide and needs 0.22 um. Routing now puts a 1 um strip of
Metal1 obstruction round every macro. LVS passed on both GDS files.

.. list-table::
   :header-rows: 1

   * - Check (sign-off, ``--only timing,layout,decks``)
     - Run 027
   * - Setup at slow, worst / ends
     - -0.121 ns, 61 of 71 outputs; -0.038 ns on one timestamp input
   * - Hold at fast, worst / ends
     - -0.016 ns, 28 timestamp inputs
   * - Setup at typical and fast, hold at slow and typical
     - +0.473, +0.769, +0.294, +0.145 ns
   * - DRC markers (main and extra rules), LVS
     - 0, pass
   * - Router violations, antennas
     - 0, 0
   * - Mean clock arrival at slow, typical, fast; skew; port registers
     - 1.301, 0.826, 0.563 ns; 0.265 ns; within 0.104 ns
   * - Hold cells
     - 557 cells, 6,942 um2, 1.16% of the cell area
   * - Static IR drop, power on the workload
     - 0.082%, 27.9 mW

Density was not checked, and the function, logic and project groups were
not run on this layout.
