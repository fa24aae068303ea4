070: the MDA3 top at the partitions' port contract
=================================================

The partition is timed alone with an ideal ``sg13g2_buf_4`` at every input
and 93 fF or 194 fF on its outputs. Run 067's routed top gave the
configuration, control and reset pins 0.6 to 1.5 ns of transition from
flops and ``sg13g2_buf_1`` cells at the end of wires up to 1.1 mm long, and
loaded ``u_ch1/scan_out[3]`` with 243 fF, because nothing in the top's flow
knew the partition's limits. This run gives the flow those limits, buffers
the pins to them and adds a check that fails where the top breaks them.

Cause and fix
-------------

The limits come from the partition's view and its own constraints of each
mode. A session wraps the view in ports of the same names, reads the
partition's constraints as they are written and takes the transition that
the constraints' driver gives at each input, and the load on each output.
One limit holds for each port group, the one of its most loaded pin (budget
sheet, section on the port contract at the top).

At placement the top now puts one ``sg13g2_buf_4`` beside every partition
output and an ``sg13g2_buf_4`` followed by an ``sg13g2_buf_8`` beside every
input that it drives, 1,002 cells on 642 pins. We place them ourselves on
the free sites nearest their pins and fix them there. Left to legalization
in the first try, one in ten of the hop output buffers sat over 220 um from
its pin and a scan output buffer 760 um, and the configuration pins of
``u_ch2`` read 0.060 ns, just over their limit. The nets between the
buffers and the pins are kept from repair, so hold cells go on the wire
ahead of them. 132 tied hop inputs are left alone; timing-driven placement
had put chains of some thirty buffers between their tie cell and the pins,
so ties are found through buffers and inverters.

The timestamps are not fixed. Sized to the limit, their port buffers
needed about 1,000 um of the south row for 745 um of pins in each
position, and the last ones landed up to 680 um from their pins (0.18 ns
at the pin). The flow keeps release 1.x's ``sg13g2_buf_1`` there.

Check
-----

``make mda3-contract`` runs the limits and the check on the routed top in
both modes at slow, typical and fast; ``make mda3-flat-timing`` runs it on
the final top and adds it to its summary and verdict. On run 067's routed
top (the current main build) it fails in every position:

.. code-block:: text

   u_ch1    configuration  transition |  1.4186/0.0595!  0.8261/0.0369!  0.4739/0.0240! | cfg_data[18]     sg13g2_sdfrbpq_1, sg13g2_buf_4
   u_ch1    scan outputs   load       |  0.2431/0.1940!  0.2177/0.1940!   0.1924/0.1940 | scan_out[3]      2 pins, -
   u_ch2    hop inputs     transition |  0.4809/0.0669!  0.2836/0.0403!  0.1656/0.0253! | res_out_ready    sg13g2_sdfrbpq_1, sg13g2_buf_4
   error: func slow: u_ch1 scan outputs load 0.2431 at scan_out[3] over 0.1940 (1 of 4 pins)

On this run's top every group but the timestamps passes at every corner
and position:

.. code-block:: text

   u_ch2    configuration  transition |   0.0407/0.0595   0.0258/0.0369   0.0170/0.0240 | cfg_data[17]     sg13g2_buf_8, sg13g2_buf_4
   u_ch2    controls       transition |   0.0440/0.0486   0.0276/0.0305   0.0180/0.0204 | ctl_strobe       sg13g2_buf_8, sg13g2_buf_4
   u_ch1    timestamps     transition |  0.1390/0.0566!  0.0825/0.0342!  0.0488/0.0217! | ts_count[0]      sg13g2_buf_1, sg13g2_buf_4

Figures
-------

Slow corner, function mode, worst of the four positions, on the routing
stage's parasitics. Run 067's top is the one built by ``4a32f4f``, this
run's is ``make THREADS=4 mda3_top-finish`` on the same partition (its
final DEF and views have run 067's checksums).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 067
     - This run
     - Limit
   * - Configuration, transition at the pin
     - 1.479 ns
     - 0.041 ns
     - 0.060 ns
   * - Controls
     - 1.195 ns
     - 0.044 ns
     - 0.049 ns
   * - Reset
     - 0.998 ns
     - 0.042 ns
     - 0.044 ns
   * - Hop inputs
     - 0.481 ns
     - 0.043 ns
     - 0.067 ns
   * - Scan inputs
     - 0.799 ns
     - 0.036 ns
     - 0.050 ns
   * - Timestamps
     - 0.139 ns
     - 0.139 ns (not fixed)
     - 0.057 ns
   * - Hop outputs, load
     - 92 fF
     - 16 fF
     - 93 fF
   * - Scan outputs, load
     - 243 fF
     - 19 fF
     - 194 fF
   * - Setup at placement / global route (ns)
     - +0.646 / +0.452
     - +0.640 / +0.534
     - not negative
   * - Global route overflow, wire length
     - 0, 2,491,503 um
     - 0, 2,528,808 um
     -
   * - Routed setup / hold in the flow (ns)
     - +0.333 / +0.103
     - +0.236 / +0.107
     - not negative
   * - Sign-off timing, setup / hold (ns)
     - +0.335 / +0.094
     - +0.282 / +0.086
     - not negative
   * - Flat setup / hold, whole design (ns)
     - +0.312 / +0.023
     - +0.236 / +0.058
     - not negative
   * - Flat input to register, used inside
     - 1.582 ns
     - 1.211 ns
     - 1.6 ns
   * - Hold buffers, cell area
     - 1.46%, 470,322 um2
     - 1.43%, 482,551 um2
     - 2%
   * - Top tree against the partitions' registers, slow / fast
     - 0.016 / 0.039 ns
     - 0.062 (FAIL) / 0.015 ns
     - 0.05 ns

The top's worst setup is now ``res_ready`` into the readout's slot flops
and ``aresetn`` into ``u_crossing.aclock_reset_q`` in the flow, not a path
through the new buffers. The partitions' input paths gained most: inside
they now take at most 1.211 ns of their 1.6 ns, against 1.582 ns.

``signoff run signoff/mda3_top.toml --only timing`` passed all eight checks
on this top (parasitics, electrical, slack, corners, clocks, constrained,
exceptions, sdc).

What failed or was not run
--------------------------

* The timestamps stay outside the contract (above), so ``make
  mda3-contract`` and ``make mda3-flat-timing`` fail on this top on that
  group alone, in every mode, corner and position.
* The project's clock report fails on this top: the top's flops stand
  0.062 ns after the partitions' registers at slow (limit 0.05 ns), and
  0.015 ns before them at fast. The H-tree's taps arrive at 0.646 to
  0.653 ns at slow against 0.692 to 0.712 ns in run 067, and the routed
  balance found no step that helped. The cause of the earlier taps was not
  found.
* Not run: the whole sign-off of the top, DRC and LVS of the merged GDS,
  IR drop, scan shift, equivalence and the x check. The partition was not
  rebuilt.
