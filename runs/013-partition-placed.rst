013: the partition placed at full size
=======================================

At one lane (``ab6cfe6``) the partition synthesizes to 31,974 cells
(30,776 without buffers) in 503,567 um2, with 5,064 registers and 30 clock
gates. The SRAM column holds four macros in two facing pairs (histogram
bank 0 with the minimum/maximum table, window 0 with window 1), 593 um tall
and flush with the north edge, which leaves 962,409 um2 of rows. After the
scan swap the cells take 576,350 um2, a 59.9% start, and the partition
places on the plan's 1,229 x 1,133 um outline with setup met at the slow
corner, under 5% derate and 0.2 ns uncertainty, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - 013
     - clk at 6.667 ns
     - +0.223
     - 0
     - -0.554
     - 63.3%
   * - 014
     - clk at 6.666 ns, as at the top
     - +0.346
     - 0
     - -0.558
     - 63.5%
   * - 015
     - capture flops held at their pins
     - +0.092
     - 0
     - -0.558
     - 63.5%

In run 014 setup repair had moved one window capture flop 390 um away from
its pin towards its loads, and the SRAM output then drove 0.08 pF against
its 0.064 pF limit:

.. code-block:: text

   u_window.u_window.u_ram_low.u_macro/A_DOUT[35]    0.06    0.08   -0.01 (VIOLATED)

So the capture flops now stay fixed at their pins through the whole stage,
and repair buffers their outputs instead. The limit report is then empty, and
the worst setup path is that same flop's other load, the end of scan chain 1
at ``scan_out[1]``, which still has 0.092 ns.

Worst paths of run 015 by group:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ns)
     - Path
   * - input to register
     - +0.412
     - ``cfg_data[20]`` to ``u_input.config_data[20]``
   * - register to output
     - +0.092
     - ``u_window.u_window.old_first_low[35]`` to ``scan_out[1]``, 3 gates
   * - register to register
     - +0.376
     - ``u_window.u_window.u_multiplier.product_tag[12]`` to
       ``u_window.u_window.numerator[85]``, 34 gates
   * - hold, register to register
     - -0.558
     - ``u_histogram.g_lane[0].u_bank.write_count[12]`` into the bank's SRAM
   * - hold, register to output
     - -0.039
     - ``u_input.config_write`` to ``scan_out[3]`` (the 0.4 ns minimum)
   * - hold, timestamp input
     - -0.017
     - ``ts_count[0]`` to ``u_input.port_count[0]`` (the 0.3 ns minimum)

The hold misses are the ones the budgets plan for: the SRAM inputs, the
timestamp minimum and the output minimum. They are repaired after the clock
tree, which this stage does not build. The longest logic path runs through
34 gates, from the shared multiplier's product into the 104-bit accumulator,
well above the 14 to 16 levels the RTL aims at; it meets here with 0.376 ns.

The four scan chains hold 1,266 flops each and pass the project's floorplan
check, as do utilization, keep-outs, pairs, pin sides and layers. The early
sign-off of ``signoff/mda_channel.toml`` on the placed DEF passed (lock, sdc,
constrained and exceptions). Not run: clock tree, routing and the full
sign-off.

Run 016 repeats run 015 on the RTL of ``2069392``, whose input stage has one
register stage fewer: 31,511 cells (30,336 without buffers) in 496,493 um2,
4,988 registers, and 62.3% of the rows after placement. Setup is met with
+0.137 ns, the worst path again a scan chain end (``old_first_low[10]`` to
``scan_out[0]``). The worst register to register path runs from
``u_lanes.g_lane[0].u_lane.tau[1]`` through 28 gates to ``u_st.sum[25]``
with +0.237 ns. Hold reads -0.663 ns at the histogram bank's SRAM inputs.
