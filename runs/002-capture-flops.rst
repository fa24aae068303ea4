002: SRAM capture flops and setup repair at placement
======================================================

The netlist of run 001 does not fit its outline, so these runs place it on a
diagnostic outline 1,834 um wide, with the column, keep-outs and pins of the
plan and the logic region widened until the rows were 62% full. They show
where the paths of this RTL stand and decide two steps of the placement
script. They are not results of the partition, whose outline stays
1,229 x 1,133 um.

Run 002, placement with electrical repair only, missed setup by 0.563 ns.
The worst path ran from a window capture flop through 35 gates to the step
sum (``window_update.sv``, the three-operand ``offset_count`` update):

.. code-block:: text

   u_window.u_window.old_word[0][26]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  1.019  slew 1.135
   ... 33 gates ...
   u_window.u_window.offset_count[30]$_DFFE_PP_/D                   6.663
   slack -0.563

The flop drove 0.18 pF at a 1.1 ns slew, so most of the miss was the unsized
driver. Setup repair after legalization (run 003) sized it and closed every
logic path. What stayed was the SRAM read, 0.184 ns short: the placer had
drawn the capture flops towards their loads in the logic, and a buffer stood
at each single-port SRAM output because that Liberty writes its load limit in
farads.

.. code-block:: text

   u_window.u_window.u_ram_high.u_macro/A_DOUT[6]   5.475
   rebuffer3342/X (sg13g2_buf_1)  0.107 pF           6.063
   u_window.u_window.old_word[3][6]$_DFF_P_/D        6.133   slack -0.184

The floorplan now places every flop that an SRAM output drives (407 of them)
in the channel beside its pin, in the rows nearest the pin edge, and holds
them there through global placement. Layout reads a copy of the single-port
Liberty with the limit in picofarads, and the constraints hold those pins to
64 fF. With both (run 004) the read path has 0.455 ns to spare, and the
worst setup slack is +0.308 ns on a hop output.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Worst path
   * - 002
     - -0.563
     - -4.600
     - -0.586
     - ``old_word[0][26]`` to ``offset_count[30]``, 35 gates
   * - 003
     - -0.184
     - -0.475
     - -0.579
     - SRAM read into ``old_word[3][6]``
   * - 004
     - +0.308
     - 0
     - -0.584
     - ``u_result.res_out_data[60]`` to its port

Worst paths of run 004 by group: input to register +0.338 (``scan_in[0]``
to the first flop of chain 0), register to output +0.308, register to
register +0.309 (``u_lanes.g_lane[0].u_lane.tau[5]`` to
``u_square.product_cross[19]``, the 20 x 20 square). The hold misses are the
SRAM inputs (-0.58 ns, the 0.85 to 1.05 ns the macros need), the ``ts_*``
minimum (-0.018 ns) and one scan output (-0.006 ns). They are for hold repair
after the clock tree, which these runs do not reach. The project's floorplan
check passed on run 004 in every item.
