065: the MDA3 partition's clock fanout and the top's port loads
================================================================

Run 061's partition passed every sign-off check but two. One was the
record, which needs a run with ``--record``. The other was electrical,
where one clock pin drives 9 pins against Liberty's limit of 8 in every
mode and corner:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_2_0_0__000392_/Y 9 (at most 8)

This run finds where the ninth load comes from, guards the clock tree
stage against it, and gives the partition the output loads that the placed
and routed MDA3 top reads.

Cause
-----

The tree builder leaves no net over 8 loads (its fanout table ends at 8).
The ninth load comes after the tree, from the SRAM clock advance. All three
histogram banks sit behind one clock gate (``u_histogram.u_gate``, net
``_000392_``). In its branch the gate drives an inv_4, the inv_4 drives
``clkbuf_2_0_0__000392_`` (inv_16), and that drives six inverters of the
next level. The advance hangs each macro's buffer on an upright net of its
own branch ahead of the aim, and this branch has only two such nets. One
is the gate's output, which puts a bank 0.55 to 0.67 ns ahead, over the
0.3 ns limit. So each of the three banks took ``clknet_2_0_0__000392_``:

.. code-block:: text

   u_histogram.g_lane[0]...u_macro  clknet_2_0_0__000392_  sg13g2_buf_8  lead 0.230 ns
   u_histogram.g_lane[1]...u_macro  clknet_2_0_0__000392_  sg13g2_buf_8  lead 0.205 ns
   u_histogram.g_lane[2]...u_macro  clknet_2_0_0__000392_  sg13g2_buf_2  lead 0.247 ns

That is 6 + 3 = 9 loads. Release 1.x has one bank, so its net had 7.

Fix
---

Where macro buffers take a clock net over the limit, the net's driver now
gets a twin on the same input. The twin drives the macro buffers and is
sized (inv_4, 8 or 16) for the leads. The tree keeps its own loads, and no
stage is added in front of the macros. After the advance, the stage stops
on any clock net with more than 8 loads. On run 061's database this check
stops with ``clock net clknet_2_0_0__000392_ has 9 loads``. Four ways were
tried on run 061's placement:

.. list-table::
   :header-rows: 1

   * - At the tree stage
     - Bank leads 0 / 1 / 2 (ns)
     - Result
   * - An inverter on a net that carries the clock inverted (bank 1 took
       ``clknet_3_1_0__000392_`` with an inv_8)
     - 0.230 / 0.214 / 0.249
     - routed, but the inverter and its wire load the subtree of the banks'
       capture flops. Those became the latest registers, 0.1 ns later, and
       the view's clock paths spread 0.650 ns at slow
   * - Bank 2 on bank 1's buffer
     - 0.223 / 0.153 / 0.017
     - bank 2's wire runs round the column
   * - One more buffer in front of the three macro buffers
     - -0.005 / 0.064 / -0.020
     - 69 more hold cells, and global route stopped at -0.221 ns
   * - A twin of ``clkbuf_2_0_0__000392_`` (kept), inv_8
     - 0.168 / 0.180 / 0.220
     - the tree as in run 061 (1.17 to 1.64 ns at the tree stage), 651 hold
       cells as in run 061, no clock net over 8. Global route stopped at
       -0.572 ns

The last global route stopped on the three-bank readout sum. After repair,
``u_histogram.g_lane[1].u_bank.read_data[3]`` drove 294 fF at a 1.85 ns slew
with no buffer, although repair's own table ended at +0.344 ns. Run 061
buffered the same net. The cause was not found. This path was already the
worst one at every global route of runs 059 to 061.

Port loads and drivers from the top
-----------------------------------

The routed tops of runs 063 (on run 060's partition) and 064 (on run
061's) were read with their slow-corner parasitics. For each partition port
the load is the wire and receiving pin capacitance of its net at the top.
For each input the driver is the cell on that net. The worst of the four
positions was taken for each group. The table gives run 063's positions
and, where run 064 reads worse, its figure too:

.. list-table::
   :header-rows: 1

   * - Port group
     - Worst position
     - Load, or driver and slew at the pin
     - Drivers seen at the top
   * - Hop outputs (``res_out_*``, ``res_in_ready``)
     - ``u_ch1/res_out_data[1]``
     - 92.2 fF (wire 73.4, pins 18.8); run 064: 92.6 fF
     -
   * - Scan outputs
     - ``u_ch1/scan_out[1]``
     - 193.7 fF (wire 189.5, pins 4.2); run 064: 234.7 fF at ``u_ch2/scan_out[1]``
     -
   * - Timestamps
     - ``u_ch1/ts_time[82]``
     - sg13g2_buf_1, 0.147 ns
     - buf_1 everywhere
   * - Reset
     - ``u_ch2/rst_n``
     - sg13g2_buf_1, 1.003 ns
     - buf_1, buf_2
   * - Controls
     - ``u_ch2/ctl_bin[4]``
     - sg13g2_buf_1, 1.190 ns
     - buf_1, buf_2
   * - Configuration
     - ``u_ch1/cfg_addr[3]``
     - sg13g2_sdfrbpq_1, 1.409 ns; run 064: 1.466 ns
     - buf_1, buf_2, sdfrbpq_1
   * - Hop data in
     - ``u_ch2/res_in_data[52]``
     - the neighbour's output, sg13g2_dlygate4sd3_1, 0.286 ns
     - partition outputs (u_ch1, u_ch2); tied at u_ch0 and u_ch3
   * - ``res_out_ready``
     - ``u_ch2/res_out_ready``
     - sg13g2_sdfrbpq_2, 0.316 ns
     - sdfrbpq_1, sdfrbpq_2, partition outputs
   * - Scan inputs
     - ``u_ch3/scan_in[2]``
     - sg13g2_buf_2, 0.640 ns; run 064: buf_1, 0.731 ns
     - buf_1, buf_2, buf_4
   * - Scan enable and mode
     - ``u_ch3/scan_mode``
     - sg13g2_buf_4, 0.305 ns (647 fF)
     - buf_2, buf_4
   * - Clock
     - ``u_ch0/clk``
     - sg13g2_buf_16, 0.043 ns
     - buf_16

The top's placement report reads 120.8 fF on a hop output and 197.6 fF on
a scan output, which are placement estimates. The constraints now load each
hop output with 93 fF and each scan output with 194 fF (run 063), in place
of the plan's 48 and 193 fF. Run 064's 235 fF on a scan output is not
taken yet. A rebuild with it stopped at global route at -0.613 ns. Its
tree was again built from buffers alone (``CTS-0934``, latency 1.65 to
1.74 ns), though every input had buf_4, so that message has some other
trigger too.

The inputs keep the specification's sg13g2_buf_4 driver. The top's own
drivers were tried first. sg13g2_sdfrbpq_1, dlygate4sd3_1 and buf_1 have
the same output transition tables within a few picoseconds, so buf_1 was
also tried in place of the flops and delay cells:

* With the flops and delay cells as driving cells, the tree builder built
  the tree from buffers alone (``CTS-0934``). Its latency grew from 1.39 to
  1.47 ns to 1.59 to 1.67 ns, and the view's spread at slow was 0.519 ns.
* With buf_1 throughout, setup repair at placement took out the port
  buffers of 22 ``cfg_data`` inputs. The SRAM advance also found no net that
  put bank 0 within 0.3 ns, and sign-off's sdc check failed:

  .. code-block:: text

     fail driver/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 313 more: driven by sg13g2_buf_1, and the specification has sg13g2_buf_4

So the partition keeps buf_4 at every input, as the specification asks,
and the top must buffer its nets into the partitions to that drive. At the
top, the configuration, controls and reset reach the pins with 1.0 to
1.4 ns of slew.

Rebuild
-------

The constraints change the synthesis input, so the partition was rebuilt
from synthesis with ``THREADS=4`` (48,262 cells, as before). The new
placement gave the tree another shape (latency 1.318 to 1.400 ns at the
tree stage). The banks took two level-2 nets of their branch, 2 and 1 macro
buffers, so the twin was not needed here. Their leads are 0.219 to
0.248 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 061
     - Run 065
   * - Setup at global route, before / after repair (ns)
     - -1.063 / +0.299
     - -1.051 / +0.271
   * - Routed setup / hold in the flow, after the ECO round (ns)
     - +0.315 / +0.071
     - +0.381 / +0.049
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - Hold cells, share of cell area
     - 789, 1.37%
     - 686, 1.22%
   * - Final cells (without fillers), cell area, utilization
     - 58,484, 904,952 um2, 62.3%
     - 58,368, 901,334 um2, 62.1%
   * - View, shortest / longest clock tree path at slow (ns)
     - 1.185 / 1.605
     - 1.092 / 1.542
   * - Spread in the view, slow / typical / fast (ns)
     - 0.419 / 0.276 / 0.201
     - 0.451 / 0.289 / 0.195
   * - Clock nets over 8 loads
     - 1
     - 0

Sign-off timing on the rebuilt layout (``--only
electrical,slack,sdc,constrained``), each corner on its own extraction:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, run 061 (ns)
     - Setup, run 065 (ns)
     - Hold, run 061 (ns)
     - Hold, run 065 (ns)
   * - func, slow
     - +0.268
     - +0.315
     - +0.230
     - +0.243
   * - func, typical
     - +0.666
     - +0.723
     - +0.159
     - +0.143
   * - func, fast
     - +0.876
     - +0.931
     - +0.054
     - +0.057
   * - shift, slow / typical / fast
     - +17.266 / +18.221 / +18.768
     - +17.091 / +18.118 / +18.699
     - as func
     - as func

The worst setup path is now inside the window divider
(``u_window.u_divider.prepare[2]`` to ``fitted[70]``). The worst hold, at fast,
is ``u_lanes.u_sum_sn.total[28]`` to ``u_window.u_window.new_sn[16]``.
Electrical passes all 19 items, with no pin over its fanout limit.
The sdc and constrained checks pass, with 20 and 19 items.

Not met and not run
-------------------

The spread at slow is 0.451 ns, 0.032 ns over run 061's 0.419 ns. This
comes from the new tree, not from the twin, which had nothing to do in
this layout. The latest register is a bank 0 flop
(``u_histogram.g_lane[0].u_bank.read_address[5]``, 1.50 ns after the pin
when routed). The twin itself has been built only at the tree stage of
run 061's placement, where global route then stopped on the readout sum.
Its routed layout and that path's missing buffer are still open. Scan
outputs are loaded with run 063's 194 fF, 41 fF under run 064's. The comments
of the constraints changed after the rebuild, but not their commands. Not run:
the whole sign-off, DRC and LVS decks, IR drop, scan shift, equivalence
and the record. The top must still buffer its nets into the partition
inputs to the specification's buf_4 drive.
