071: the MDA3 top's timestamps at the contract, and the moving taps
===================================================================

Run 070 met the partitions' port contract at every group but the
timestamps. The flow's port buffering put an ``sg13g2_buf_1`` on every
timestamp port, so each partition's ``ts_*`` pins saw up to 0.139 ns of
transition against 0.057 ns, in every position, mode and corner. The budget
sheet derives the timestamp budgets for no cell at the top, and the top's
constraints give every input the specification's ``sg13g2_buf_4``, so the
port buffers were the fault, not the limit.

Cause and fix
-------------

Each timestamp port lies right under the partition pin that it feeds, both
on Metal4, 10 um apart across the south edge channel. The top now takes the
780 port buffers off these nets again after the flow's port buffering and
keeps the nets from repair, so the pin is driven by the chip's driver at
the port through that wire alone. Hold at the pins rests on the
partition's own ``-min -0.3`` path, as the budget sheet has it.

No top can avoid the port-to-pin wire, so the group's limit now counts it
as a load beside the pin: 11.44 um of Metal4 (the channel and at most the
two 0.72 um pin shapes) at the platform's 0.166 fF/um, with the extracted
corners' spread of 12%. That is 2.13, 1.90 and 1.68 fF at slow, typical and
fast, and it moves the group's limit from 0.0566 to 0.0597 ns at slow
(budget sheet, port contract at the top). The measured edges lie under the
pin-only limit as well, by 0.1 ps at slow and none at fast, so the
allowance is not what passes them.

.. code-block:: text

   timestamp wire 11.44 um, 2.13 fF
   u_ch0    timestamps     transition |   0.0565/0.0597   0.0341/0.0360   0.0217/0.0227 | ts_count[0]      port, sg13g2_buf_4
   u_ch3    timestamps     transition |   0.0561/0.0597   0.0339/0.0360   0.0215/0.0227 | ts_count[0]      port, sg13g2_buf_4
   timestamp pins joined to their ports: 780, port buffers removed: 780

Why the taps moved
------------------

The H-tree's buffers stand at the same places in run 067, run 070 and this
run, and the tap nets have the same wire (1,585 to 1,613 um) and the same
loads. What differs is the routing of the three stage nets from the root
buffers to the branch buffers, which the router lays on TopMetal1 and
TopMetal2 held only to one length within 20 um. In run 067 the top's stage
net went east of the root before turning north, and the router wound the
other two to match it (``2 net(s) got turns of wire for their lengths``),
so all three ran about 2.9 mm against 2.28 mm straight. In run 070 they
ran straight and the taps came about 0.05 ns earlier. The four west nets
also share the north strip side by side, and which of them lie next to each
other is the router's choice too: a stage net's coupling to the other tree
nets varied from 37 to 159 fF between runs, up to 40% of its capacitance.

.. list-table:: Stage nets root to branch, wire and capacitance at slow, and the taps at slow
   :header-rows: 1

   * - Run
     - West
     - East
     - Top
     - Partition taps
     - Top tap
   * - 067
     - 2,902 um, 450 fF
     - 2,894 um, 440 fF
     - 2,910 um, 444 fF
     - 0.692 to 0.712 ns
     - 0.705 ns
   * - 070
     - 2,284 um, 347 fF
     - 2,302 um, 362 fF
     - 2,283 um, 377 fF
     - 0.646 to 0.653 ns
     - 0.670 ns
   * - 071
     - 2,333 um, 417 fF
     - 2,330 um, 357 fF
     - 2,312 um, 325 fF
     - 0.646 to 0.672 ns
     - 0.637 ns

The balance of the top's own tree is chosen in the clock tree stage on a
quick trial route, whose tree routes need not be those of the final route:
in run 070 every trial wound two stage nets and the final route none, and
the top's flops moved from +0.045 ns at slow on the trial to +0.062 ns
routed. In this run the trial left +0.048 ns and the routed top read
-0.009 ns. The pin buffers only changed the router's choices, so the cause
lies in the clock scripts: the tree is matched by length alone, its strip
order and any winding are left to the router, and the balance reads a route
of the tree that the final route does not keep. Routing the tree once, on
set tracks with spacing, before the balance and keeping those routes to the
end would remove it. The clock report passes on this run's top, 0.009 ns
at slow and 0.044 ns at fast against 0.05 ns, but that is this route's
outcome and not a fix.

Figures
-------

Slow corner and function mode unless stated, worst of the four positions.
Run 070's top is the build of that record, this run's is
``make THREADS=4 mda3_top-finish`` on the same partition (its final DEF and
views have run 067's checksums).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 070
     - This run
     - Limit
   * - Timestamps, transition at the pin, slow / typical / fast
     - 0.1390 / 0.0825 / 0.0488 ns
     - 0.0565 / 0.0341 / 0.0217 ns
     - 0.0597 / 0.0360 / 0.0227 ns
   * - Cells on the timestamp nets at the top
     - 780 ``sg13g2_buf_1``
     - none
     -
   * - Flat timestamp input, setup at slow / hold at fast
     - +1.052 / +0.499 ns
     - +1.202 / +0.449 ns
     - not negative
   * - Flat timestamp input, inside at slow / minimum inside at fast
     - 2.350 / 0.507 ns
     - 2.346 / 0.499 ns
     - 3.266 / 0.300 ns
   * - Setup at placement / global route
     - +0.640 / +0.534 ns
     - +0.640 / +0.399 ns
     - not negative
   * - Global route overflow, wire length
     - 0, 2,528,808 um
     - 0, 2,499,870 um
     -
   * - Routed setup / hold in the flow
     - +0.236 / +0.107 ns
     - +0.280 / +0.109 ns
     - not negative
   * - Flat setup / hold, whole design
     - +0.236 / +0.058 ns
     - +0.280 / +0.028 ns
     - not negative
   * - Hold buffers, share of cell area
     - 1.43%
     - 1.38%
     - 2%
   * - Top tree against the partitions' registers, slow / fast
     - 0.062 (FAIL) / 0.015 ns
     - 0.009 / 0.044 ns
     - 0.05 ns
   * - Tap spread, slow / fast
     - 0.024 / 0.009 ns
     - 0.035 / 0.013 ns
     - 0.1 ns

The worst flat hold is now the top's own ``res_data[0]`` output at fast
(+0.028 ns against +0.058 ns), on a path that does not touch the
timestamps. The timestamp paths lost the port buffer's delay (0.04 to
0.05 ns of hold at fast), and the other partition groups moved with the new
placement and routes by up to 0.1 ns either way, all with positive slack.
``make mda3-contract``, ``make mda3-flat-timing`` and ``make
mda3_top-clock-report`` pass on this top in both modes and at every corner
and position.

Sign-off
--------

The whole sign-off of this top (``signoff run signoff/mda3_top.toml -j 4``)
fails, on the change itself:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 545 s
           fail port_buffers: 780 ports meet logic with no buffer or pad between: ts0_count[0], ts0_count[10], ts0_count[11], ts0_count[12], ts0_count[13] and 775 more
   ERROR lvs          11 of 12 items passed, 725 s
           error inside/mda3_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The sign-off command wants a buffer or pad on every digital port, so a
timestamp pin joined straight to its port is not accepted, whatever its
edge. The LVS error comes from the build folder, which held no sign-off run
of the partition itself. slack, corners, parasitics, routing, clocks, sdc,
constrained, exceptions, grid, ir, power, antenna, placement, equiv, rtl,
bench, gatesim, coverage, mutants and macros passed. DRC had not finished
after 100 minutes and was stopped.

So neither top meets both checks: with ``sg13g2_buf_1`` port buffers the
contract fails (0.139 ns against 0.0597 ns), and without them sign-off
fails. An ``sg13g2_buf_2`` gives 0.078 ns at the pin and an
``sg13g2_buf_4`` 0.056 ns (placement estimate, run 070's placement with the
port buffers swapped), but the pins stand 1.92 um apart in places, so an
``sg13g2_buf_4`` (3.84 um) under each pin needs two rows in the south edge
channel, where the floorplan keeps one. A second row at the die edge, with
an ``sg13g2_buf_4`` on each timestamp port, is the fix we see; it changes
the floorplan and the south row's grid and was not tried.

What failed or was not run
--------------------------

* Sign-off fails on this top, as above. The top on main carries the same
  change, so ``make signoff`` fails at ``mda3_top`` until the fix above or
  a return to the port buffers.
* The clock balance passes here by the route's choice (above). The next
  top build can miss again until the clock scripts fix the tree's routes.
* The comment in the floorplan script that keeps the south edge row for the
  timestamp port buffers still stands; the row now holds other cells only.
* The partition was not rebuilt; the top was built once.

A third way, tried for the release
----------------------------------

With the port buffers back, each timestamp port buffer was made an
``sg13g2_buf_4`` and put on the free site of the south row nearest its pin
(a patch of ``partition_ports.tcl``, not committed). Placement took all 780,
but where the pins stand 1.92 um apart the 3.84 um cells were pushed along
the row, and their port wires ran along the channel. The clock stage's
trial route then stopped on the extraction:

.. code-block:: text

   [WARNING RCX-0572] Net ts0_count[48] touches metal of another net.
   [ERROR RCX-0577] 604 faults of the layout; no parasitics are kept.

So release 2.0 keeps the flow's ``sg13g2_buf_1`` port buffers and lists the
timestamps' edge at the partition pins in ``signoff/pending`` (run 076).
A cell strong enough under every pin needs a second row in the south edge
channel.
