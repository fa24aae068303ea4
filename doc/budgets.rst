Partition budgets
=================

Every port of ``mda_channel`` is budgeted once, by path group, and the four
copies share that one budget. The constraints of the partition
(``constraints/mda_channel/func.sdc`` and ``shift.sdc``) hold exactly these
numbers, and the top's constraints give the rest of each path to the outside.

All port delays count from the mean clock arrival at the partition's own
registers, as the sign-off port check does. Before the clock tree is built
that is the ideal clock edge, and after it the SDC takes the register whose
arrival lies nearest the mean as its reference pin. A budget is the time a
path may take inside the partition. The setup uncertainty (0.2 ns) and the 5%
late derate apply inside on top of it, so a port path keeps about 1.4 ns for
its flop, buffers and wire.

Budgets by path group
---------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Ports
     - Inside, max
     - Inside, min
     - SDC delay (function mode)
   * - input to register
     - ``rst_n``, ``ctl_*``, ``cfg_*``, ``res_in_valid``, ``res_in_last``,
       ``res_in_data``, ``res_out_ready``, ``scan_in``
     - 1.6 ns
     - none
     - ``-max 5.066``, ``-min 0.15``
   * - timestamp input to register
     - ``ts_valid``, ``ts_time``, ``ts_count``
     - 1.6 ns
     - 0.3 ns plus the flop's hold
     - ``-max 5.066``, ``-min -0.3``
   * - register to output
     - ``res_out_valid``, ``res_out_last``, ``res_out_data``,
       ``res_in_ready``, ``scan_out``
     - 1.6 ns
     - 0.4 ns
     - ``-max 5.066``, ``-min -0.4``
   * - register to register
     - 
     - 6.666 ns less 0.2 ns and 5%
     - hold at 0.05 ns uncertainty
     - clock only

The shift mode keeps the same inside budgets, and the outside takes the
rest of the 40 ns period (``-max 38.4``). The minimum delays are the same in
both modes, because hold does not depend on the period.

The top's budgets
-----------------

These are the specification's and are locked for sign-off of ``mda_top``.
They count from the mean clock arrival at the top's registers.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Input
     - Output
   * - ``tsN_*``
     - 3.0 ns max, 0 ns min
     -
   * - ``res_valid``, ``res_last``, ``res_data``
     -
     - 3.3 ns max
   * - ``res_ready``
     - 3.3 ns max
     -
   * - ``s_axi_*``
     - 5.3 ns of ``aclk``
     - 5.3 ns of ``aclk``

Derivation
----------

**Maximum delays.** A ``ctl_*`` or ``cfg_*`` bit leaves its register stage at
the top's centre and runs up to 2.4 mm along the north strip to the outer
partitions. With repeaters that wire takes about 1.5 ns at the slow corner,
and the launching flop about 0.4 ns, so 1.6 ns inside leaves the outside 5.066
ns and well over 2 ns of margin. A hop is a 40 um wire between two partitions,
so its path is the sender's 1.6 ns, a few picoseconds of wire and the
receiver's 1.6 ns. The timestamps leave the top's ports straight for the
partition's south pins, and 3.0 ns outside plus 1.6 ns inside fits the
6.466 ns that uncertainty leaves.

**Hop hold.** On a hop the sending and the receiving registers share only the
clock root, with about 3.2 ns of clock path on each side. The 5% derate then
costs 0.32 ns of hold at the slow corner and about 0.15 ns at the fast one,
and the taps may differ by 0.1 ns. Each sender keeps its outputs at least
0.4 ns after its own mean clock arrival (``set_output_delay -min -0.4``),
measured at the fast corner, where paths are shortest. The receiver then sees
the new word no earlier than 0.4 - 0.15 - 0.1 = 0.15 ns after its mean
arrival, which is its input minimum (``-min 0.15``). The 0.05 ns hold
uncertainty is applied inside the receiver on top. At the slow corner the
sender's 0.4 ns path takes about 0.8 ns, which covers the larger derate. So
the padding sits on the 71 hop and scan outputs rather than on the 120 or so
inputs that the hops and the top drive.

**Controls and configuration.** The top launches ``rst_n``, ``ctl_*`` and
``cfg_*`` from its own register stage and pads those launches to the same
0.4 ns rule, so these inputs take the same ``-min 0.15``.

**Timestamps.** The front end gives the timestamps with no hold margin at the
top's ports (0 ns minimum), and the top passes them to the partition without
any cell. The partition's clock lies about 3.2 ns down its own branch of the
tree, so the same derate and tap spread apply. The partition therefore keeps
a path of at least 0.3 ns plus the flop's hold from each ``ts_*`` pin to its
register (``-min -0.3``), at both corners. These are LANES x 65 pins (65 at
one lane), and their delay cells count against the partition's hold-buffer
share.

Four positions
--------------

``u_ch0`` and ``u_ch1`` are placed R0 and ``u_ch2`` and ``u_ch3`` MY. The
budgets count from the partition's own mean clock arrival, which the top's
tree makes equal at all four taps within 0.1 ns, and the outside of each path
is the top's. The hop pins of ``res_in`` and ``res_out`` stand at equal
heights bit for bit, so mirroring keeps every hop a straight 40 um wire
whichever pair of neighbours it joins. An outer partition's ``res_in_valid``
is tied low at the top, so its hop inputs carry no timed path there, and its
budget is simply unused. No port needs a budget of its own in any position.
