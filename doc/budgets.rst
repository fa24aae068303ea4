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
late derate apply inside on top of it, so an input with 1.6 ns keeps about
1.4 ns for its wire, buffers and flop.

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
     - 3.266 ns
     - 0.3 ns plus the flop's hold
     - ``-max 3.4``, ``-min -0.3``
   * - register to output
     - ``res_out_valid``, ``res_out_last``, ``res_out_data``,
       ``res_in_ready``, ``scan_out``
     - 4.766 ns
     - 0.4 ns
     - ``-max 1.9``, ``-min -0.4``
   * - register to register
     -
     - 6.666 ns less 0.2 ns and 5%
     - hold at 0.05 ns uncertainty
     - clock only

In scan shift (40 ns) every input has ``-max 15.0`` and every output
``-max 20.0``, with the same minimum delays as in the function mode,
because hold does not depend on the period (see below).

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

The first budgets gave every port path 1.6 ns inside, from a plan that
assumed 3.2 ns of unshared clock on each side of a hop. With the fast
corner about 2.4 times quicker than the slow one, a 0.4 ns minimum at fast
becomes about 1 ns at slow before any wire, and hold padding added on top
left no room under 1.6 ns. Run 029 showed it: 61 outputs missed their
maximum by up to 0.121 ns and 28 timestamp inputs their minimum by up to
0.016 ns, while flat timing met every one of these paths. The budgets below
start from what the routed layouts measure instead.

.. list-table:: Clock figures used (routed top of run 053 with the partition of the same commit)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - clk pin to a partition tap
     - 0.62 ns
     - 0.24 ns
   * - clk pin to the partitions' registers
     - 1.95 to 2.41 ns
     - 0.81 to 1.04 ns
   * - insertion delay, clk pin to the latest flop or SRAM
     - 2.46 ns
     - 1.05 ns
   * - spread of the five tap arrivals
     - 23 ps
     - 8 ps

**Skew between two partitions.** A hop's sender and receiver, and the top's
registers against a partition's, share only the clk pin and the first
H-tree stage. We take the whole path to the latest partition register
(2.41 ns) as unshared. With 5% late derate on one side and 5% early on the
other, that is 0.24 ns at the slow corner, and with the tap spread 0.27 ns.
At the fast corner the same sum is 0.10 + 0.01 = 0.11 ns.

**Hop outputs.** Outside a hop output there is only the 40 um wire (under
0.02 ns) and the receiver's own input budget of 1.6 ns, plus the 0.27 ns of
skew. So the output's outside is 1.89 ns, rounded to 1.9 ns, and the sender keeps 4.766 ns of
the 6.666 ns period. Its measured path (flop, buffer, pin) takes about
1.7 ns at slow, so the budget has close to 3 ns of room. The same holds for
``res_in_ready``, which goes to the outer neighbour's ``res_out_ready``, and
for ``scan_out``, which is unused in this mode. At the inner partitions the
receiver is the top's result receiver, whose input register stands within
the 1.6 ns as well.

**Hop hold.** Each sender keeps its outputs at least 0.4 ns after its own
mean clock arrival at the fast corner (``-min -0.4``), and each receiver
assumes 0.15 ns (``-min 0.15``). The 0.25 ns between them covers the 0.11 ns
of fast-corner skew with 0.14 ns to spare. The receiver's 0.05 ns of hold
uncertainty is applied inside it on top. The padding therefore sits on 71
outputs rather than on the 120 or so inputs that hops and the top drive.
At the slow corner a 0.4 ns path takes about 1 ns, which fits easily in
4.766 ns.

**Timestamps.** The top's ``tsN_*`` ports have the specification's 3.0 ns
of input delay, counted from the top's own registers, and the top routes
them straight to the partition's south pins without a cell (under 50 um of
wire). The partition's registers may be clocked up to 0.05 ns before the
top's (the balance limit of the clock report) and the skew above adds
0.27 ns, so the outside is 3.0 + 0.02 + 0.05 + 0.27 = 3.34 ns, rounded to
3.4 ns. That leaves 3.266 ns inside. On the hold side the front end gives
0 ns at the top's ports, and the partition's clock can be late by the 0.05
ns balance and 0.11 ns of fast-corner skew, so the partition keeps a path of
at least 0.3 ns plus the flop's hold (``-min -0.3``), about 0.14 ns more than
needed. Such a path takes about 1 ns at slow, well inside 3.266 ns. These
are 65 pins at one lane.

**Controls and configuration.** A ``ctl_*`` or ``cfg_*`` bit leaves its
register stage at the top's centre and runs up to 2.4 mm along the north
strip to the outer partitions. With repeaters that wire takes about 1.5 ns
at the slow corner and the launching flop about 0.4 ns, so 1.6 ns inside
leaves the outside 5.066 ns, over 2 ns more than it needs. The top launches
these at least 0.4 ns after its clock at the fast corner, so they take the
same ``-min 0.15`` as the hops.

**Windows.** Each group's window runs from its minimum at the fast corner to
its maximum at the slow one. A path that just meets the minimum takes about
2.4 times as long at slow, and must still meet the maximum:

.. list-table::
   :header-rows: 1

   * - Group
     - Minimum at fast
     - The same path at slow
     - Maximum at slow
     - Room
   * - hop and scan outputs
     - 0.45 ns
     - about 1.1 ns
     - 4.766 ns less 0.2 ns and 5%
     - about 3.3 ns
   * - timestamp inputs
     - about 0.4 ns
     - about 1.0 ns
     - 3.266 ns less 0.2 ns and 5%
     - about 1.9 ns
   * - other inputs
     - none inside
     - 
     - 1.6 ns less 0.2 ns and 5%
     - 

**Scan shift.** At 25 MHz the tester drives every input 8 ns after the
rising clk edge at the chip's pin and strobes every output 8 ns before the
next edge, each within 2 ns. Counted from the registers' mean clock arrival,
which lies 0 to 5.1 ns after the pin, an input changes 0.9 to 10 ns after
the edge (``-max 10.0`` at the top, minimum taken as 0) and an output must be
valid 24.9 ns after it (``-max 15.1``). Inside the top a tester input can
take up to 2.5 ns of repeated wire to a partition, so the partition's inputs
get ``-max 15.0``, and its outputs, which may run the same wire to a top
pin, get ``-max 20.0``. The minimum delays stay those of the function mode.
``aclk``'s edges fall on every other clk edge, so its ports and scan chain
take the same numbers.

**The top's side.** At the top the partition is timed through its own
Liberty views, so every path across its pins is timed whole, with the
partition's real arcs. The top's constraints therefore give the ports of
``mda_top`` only: the specification's budgets above and, in scan shift, the
tester's timing.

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

Flat timing by path group
-------------------------

The budgets are checked at each level alone. ``make flat-timing`` checks them
in place: it links both levels' final netlists into one design with the
parasitics of each corner, reads the top's constraints, and times every
path of each partition position by group in both modes at the slow,
typical and fast corners. The numbers of the budgets are read from the
partition's own constraints, so this table and the constraints cannot
drift apart.

For each group the script takes the worst flat path and splits it where it
crosses the partition's pin. *Inside* is what the partition's own check
charges to the partition on that path, counted from the partition's mean
clock arrival as the budgets are. For an input that is the period less the
flat slack less the time outside, and for an output the time to the pin
plus the 0.2 ns setup uncertainty. The crossing wire counts as outside. The
figures below are from run 040, on the layouts of runs 029 and 030 against
the budgets above, in the function mode, the worst of the four positions,
with setup at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Path group
     - Budget, max
     - Inside (use)
     - Flat setup slack
     - Budget, min
     - Inside
     - Flat hold slack
   * - register to register
     - 6.466 ns
     - 6.433 ns (99%)
     - +0.033 ns
     -
     -
     - +0.062 ns
   * - input to register
     - 1.6 ns
     - 1.421 ns (89%)
     - +2.459 ns
     - none
     - 0.091 ns
     - +0.141 ns
   * - timestamp input to register
     - 3.266 ns
     - 1.622 ns (50%)
     - +1.716 ns
     - 0.3 ns
     - 0.302 ns
     - +0.296 ns
   * - scan input to register
     - 1.6 ns
     - 1.388 ns (87%)
     - +1.867 ns
     - none
     - 0.043 ns
     - +0.265 ns
   * - register to output
     - 4.766 ns
     - 1.933 ns (41%)
     - +1.518 ns
     - 0.4 ns
     - 0.419 ns
     - +0.569 ns
   * - register to scan output
     - 4.766 ns
     - 2.460 ns (52%)
     - +1.385 ns
     - 0.4 ns
     - 0.478 ns
     - +0.881 ns

Every flat path meets in every mode and corner (run 040). The top's own
paths add setup of +0.212 ns at worst (``aresetn`` into the clock
crossing) and hold of +0.103 ns (a ``scan_out`` port). Position matters
mainly on the hops. An outer partition's outputs feed its inner neighbour
over 40 um and keep about 4.05 ns of setup slack, while an inner
partition's outputs feed the top's receivers and keep about 1.5 ns. In scan
shift the tightest group is the scan outputs, with 20.95 ns of setup slack
and 2.46 ns inside of their 20 ns. Run 040 lists every position.

The partition laid out against these budgets (run 050's layout, rebuilt with
the top from a clean checkout in run 040) spends more of them: 71% of the
timestamp budget, 64% of the output budget and 62% of the scan output
budget, with flat setup of +0.963 ns on the hops into the top's receivers
and hold of +0.064 ns at worst.

On the release layouts
~~~~~~~~~~~~~~~~~~~~~~

The same table on the layouts that ``make signoff`` built and signed off in
run 055 (commit ``68bb7e1``), worst of the four positions, function mode,
setup at slow and hold at fast:

.. list-table::
   :header-rows: 1

   * - Path group
     - Budget, max
     - Inside (use)
     - Flat setup slack
     - Budget, min
     - Inside
     - Flat hold slack
   * - register to register
     - 6.466 ns
     - 6.226 ns (96%)
     - +0.240 ns
     - -
     - -
     - +0.074 ns
   * - input to register
     - 1.600 ns
     - 1.508 ns (94%)
     - +1.679 ns
     - none
     - 0.040 ns
     - +0.144 ns
   * - timestamp input to register
     - 3.266 ns
     - 2.283 ns (70%)
     - +1.159 ns
     - 0.300 ns
     - 0.504 ns
     - +0.489 ns
   * - scan input to register
     - 1.600 ns
     - 1.320 ns (83%)
     - +1.863 ns
     - none
     - 0.107 ns
     - +0.304 ns
   * - register to output
     - 4.766 ns
     - 2.972 ns (62%)
     - +1.353 ns
     - 0.400 ns
     - 0.678 ns
     - +0.839 ns
   * - register to scan output
     - 4.766 ns
     - 2.938 ns (62%)
     - +0.806 ns
     - 0.400 ns
     - 0.666 ns
     - +1.025 ns

Every flat path meets in both modes at slow, typical and fast (run 055).
The top's own paths add setup of +0.009 ns at worst, on the configuration
word to the outer partition's register stage, and hold of +0.094 ns (a
scan output). The partition's register-to-register paths now take 96% of
their budget, the inputs from the top up to 94%, and the timestamps 70%;
the hop outputs take at most 62% of their 4.766 ns.

Where flat and the partition alone differ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On these layouts every flat path takes less inside than its budget, except
that the timestamp and output minimums are met with 2 ps and 19 ps to
spare, so flat timing and the partition's own check agree in sign on every
group, as run 050 found for the partition alone. The two still see the
ports differently, and the differences decide where the next misses will
come from.

**Output loads.** The partition's constraints load each output with 10 fF.
In place the last cell of a hop output drives 45 to 48 fF of wire, antenna
diodes and the receiver's input cells, which puts about 0.2 ns more inside
(1.86 to 1.93 ns), and a ``scan_out`` pin drives up to 193 fF of the top's
wire to the scan ports at the south centre, up to 2.46 ns inside. The
budgets of 4.766 ns absorb both. Against the first budgets of 1.6 ns these
paths took 121% and 154% in place, while their flat slack stayed above
1.38 ns, since the outside took far less than the 5.066 ns it was given.

**Timestamp hold.** At the fast corner the inside is 0.302 ns against the
0.3 ns minimum, where the partition alone on the same layout missed by
0.016 ns (run 029). The two differ in what drives the pin (the top's port
buffer and wire rather than the ``sg13g2_buf_4`` that the partition's
constraints assume) and in the clock path above the partition, and 0.02 ns
lies within what these change. The flat hold slack, +0.296 ns, is about
the inside itself, since the top lets a timestamp change at its mean clock
arrival (0 ns minimum) and the partition's registers see the clock at
about the same time.

**The top's own paths.** Flat timing reads the flow's parasitics, the ones
that the hand-off packages, and these make the top's own paths about
0.11 ns slower than sign-off's own extraction in run 030. On sign-off's
parasitics the flat run reproduces run 030 on those paths within 1 ps.
The top's port constraints also count from the mean clock arrival of every
register, the partitions' included, so a top port path can differ from the
top's own run by a few tens of picoseconds.

Three-lane derivative
---------------------

``mda3_channel`` keeps release 1.x's budgets by path group. Release 2.0
summed them again on the derivative's own routed trees. The partition's
tree is shorter than release 1.x's (mean register arrival 1.48 ns at slow,
latest register 1.76 ns, run 061) and its branches at the top are about 20%
longer, so the unshared clock path to the latest partition register stays at
about 2.41 ns at slow. 5% late and early derate on both sides of a hop cost
0.24 ns, and the taps of the routed derivative top lie 0.019 ns apart at
slow and 0.007 ns at fast (run 067). So on that tree two partitions'
registers stand up to 0.26 ns apart at slow and 0.12 ns at fast.

A budget summed on one tree holds only for that tree, and the top's tree is
rebuilt whenever either level changes. The three budgets that depend on it
are therefore taken from the specification's limits on the tree, so that
every top that meets those limits keeps them:

* Hop output, outside: 2.3 ns in the function mode and 25.7 ns in scan
  shift.
* Timestamp input, outside: 3.68 ns.
* Hop hold: 0.36 ns between the sender's -0.51 ns and the receiver's
  0.15 ns.

Hop output budget
~~~~~~~~~~~~~~~~~

A hop runs from a register of one partition, through its output pin and
40 um of wire, into a register of its neighbour. Each partition times its
own half against the mean clock arrival at its own registers, with the 5%
derate and the 0.2 ns setup uncertainty applied inside. Between the two
halves lie the wire and whatever the top's tree puts between the two
partitions' clocks. The first figure of 1.9 ns was summed on the routed
tree (1.88 ns), but the same sum gave 1.92 ns on the top of run 063 and
1.96 ns at the specification's 100 ps tap spread, so it held only for the
tree of the day. The budget is therefore taken from the specification's
limits on the tree, so that every top that meets them keeps every hop
whole.

The specification holds the taps within 0.1 ns of each other, the skew to
0.6 ns and the insertion delay to at most 5.1 ns at any flop or SRAM clock
pin, and times every clock path with 5% derate. On a hop the sender's clock
is taken late and the receiver's early, and the two paths share only the
clk pin and the first stage of the H-tree, so we count both as unshared.
Each partition's own checks already time the spread of its registers about
their mean, so the skew limit adds nothing between them. What remains is
the tap spread and the derate of the two clock paths. Taking the derate on
the whole insertion delay of 5.1 ns on each side, rather than on the H-tree
alone, covers the part of it that the partition's checks leave out.

.. list-table:: Hop output budget, any top tree within the specification (slow corner)
   :header-rows: 1

   * - Part of the hop
     - Function mode
     - Scan shift
   * - Receiver's inside, its period less its ``-max`` input delay
     - 1.6 ns
     - 25 ns
   * - Wire, 40 um on Metal3
     - 0.02 ns
     - 0.02 ns
   * - Tap spread
     - 0.1 ns
     - 0.1 ns
   * - Derate, 5% of 5.1 ns on each side
     - 0.51 ns
     - 0.51 ns
   * - Sum
     - 2.23 ns
     - 25.63 ns
   * - Output delay, ``-max``
     - 2.3 ns
     - 25.7 ns
   * - Left to the sender inside
     - 4.366 ns
     - 14.3 ns

The hop outputs are ``res_out_valid``, ``res_out_last``, ``res_out_data``
and ``res_in_ready``. In the function mode the scan outputs are timed like
them. In scan shift the scan outputs go to the top's scan pins and keep the
tester's 20 ns, while the hop outputs take the receiver's 25 ns inside,
because the receiver's hop registers are timed in that mode too. Sign-off
holds the partition's constraints to these figures. On the tree of run 067
(taps 0.019 ns apart at slow, 2.29 ns of insertion) the same sum is
1.6 + 0.02 + 0.019 + 0.229 = 1.87 ns, so the budget keeps 0.43 ns for a
slower tree. Not counted is the uncertainty, which both partitions subtract
while a flat hop carries it once, so a hop keeps another 0.2 ns in hand.

The sender's own paths take far less than the 4.366 ns that the budget
leaves them. The partition of release 2.0 keeps +2.463 ns on its register
to output paths at placement and +1.574 ns at the end of its flow, and
flat, in the worst position, its hop outputs use 2.169 ns inside and its
scan outputs 2.351 ns (run 076). Run 067, with ``-max 1.9``, kept
+2.876 ns and +1.794 ns.

The partition's constraints load its outputs as the placed derivative top
does in the worst position: 93 fF on a hop output and 194 fF on a scan
output (runs 063 and 065; a later top read 235 fF on one scan output, and a
partition built for that load missed setup at global route, so 194 fF
stands and flat timing covers the rest). Its inputs keep the specification's
``sg13g2_buf_4`` driver, because the sign-off constraint check holds every
input to it. The top of run 067 drove the configuration, control and reset
pins from a flop or a ``sg13g2_buf_1`` with 0.6 to 1.5 ns of transition, and
loaded one scan output with 243 fF. The top now keeps to the partition's
contract below in every group, the timestamps included since release 2.1
(run 084; release 2.0's ``sg13g2_buf_1`` port buffers gave the timestamp
pins up to 0.131 ns at slow against 0.054 ns, run 076).

Hop hold and timestamp budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hop hold and the timestamp input were last summed on the tree of
run 067. We now take them from the same limits as the hop output, at the
corner where each one binds.

Hop hold binds at the fast corner, where the sender's clock is taken early
and the receiver's late. The specification's 5.1 ns of insertion at slow is
about 2.1 ns at fast (run 067's tree is 2.4 times faster there), so 5% on
each side costs 0.21 ns, and the taps may lie 0.1 ns apart. With the
receiver's 0.05 ns of hold uncertainty the sender must launch 0.36 ns later
than the receiver's minimum assumes. The receiver keeps its 0.15 ns, so the
padding stays on the 71 hop outputs rather than on the hop inputs, and each
sender now launches at least 0.51 ns after its mean clock arrival. The scan
outputs feed the top's scan ports, not a register of a neighbour, and keep
0.4 ns. Scan shift takes the same minimums, because hold does not depend on
the period.

A timestamp leaves the top's port 3.0 ns after the mean clock arrival at the
top's registers (the specification's input delay) and reaches the partition
pin over 0.02 ns of wire. Between the top's registers and the partition's,
any tree within the specification puts the tap spread and 5% derate on each
side of 5.1 ns, as on a hop. The earlier sum also carried 0.05 ns, labelled
hold uncertainty. A setup sum does not need it, since the setup uncertainty
is applied inside the partition, but we keep it as margin.

.. list-table:: Hop hold and timestamp input, any top tree within the specification
   :header-rows: 1

   * - Part
     - Hop hold (fast)
     - Timestamp input (slow)
   * - Outside the partition, from the specification
     - -
     - 3.0 ns
   * - Wire to the pin
     - -
     - 0.02 ns
   * - Tap spread
     - 0.1 ns
     - 0.1 ns
   * - Derate, 5% on each side
     - 0.21 ns (of 2.1 ns)
     - 0.51 ns (of 5.1 ns)
   * - Uncertainty or margin
     - 0.05 ns
     - 0.05 ns
   * - Sum
     - 0.36 ns
     - 3.68 ns
   * - Constraints
     - hop outputs ``-min -0.51``, hop inputs ``-min 0.15``
     - ``-max 3.68``
   * - Left inside the partition
     - at least 0.51 ns
     - 2.986 ns

The timestamp minimum stays at ``-min -0.3``. The top lets a timestamp change
at its mean clock arrival (0 ns minimum), and by the same sum a partition's
registers may stand 0.31 ns after the top's at fast, 0.01 ns more than the
budget allows for. The top's port buffer and wire lie in between and are not
counted, so the minimum was left as it is. Flat timing keeps +0.49 ns of hold
on the timestamps (run 082).

Both budgets cost little. Built to them (run 082), the partition's hold
cells take 1.37% of its cell area against 1.33% in release 2.0, within the
2% limit. The timestamp inputs carry the same 391 as before, two a pin for
their minimum, which did not change. The hop outputs carry 142 hold cells
against 130, and keep +0.246 ns of hold and +1.200 ns of setup in the
partition alone. Trials from the same netlist with one budget at a time
placed 41 to 196 hold cells on the hop outputs, so the count follows the
placement more than the budget. The timestamps keep +0.502 ns of setup at
slow against +0.838 ns with ``-max 3.4``.

Flat timing by position
~~~~~~~~~~~~~~~~~~~~~~~

Flat timing across both levels of the derivative, function mode, slack in ns
by path group and position, setup at slow and hold at fast, on release
2.1's build (run 084):

.. list-table::
   :header-rows: 1

   * - Path group
     - Budget inside, max / min
     - ``u_ch0``
     - ``u_ch1``
     - ``u_ch2``
     - ``u_ch3``
   * - register to register
     - 6.466 ns / -
     - +0.235 / +0.073
     - +0.235 / +0.073
     - +0.235 / +0.073
     - +0.235 / +0.073
   * - input to register
     - 1.6 ns / none
     - +1.475 / +0.740
     - +2.686 / +0.314
     - +2.693 / +0.377
     - +1.682 / +0.748
   * - timestamp input to register
     - 2.986 ns / 0.3 ns
     - +1.258 / +0.494
     - +1.258 / +0.494
     - +1.236 / +0.501
     - +1.236 / +0.501
   * - scan input to register
     - 1.6 ns / none
     - +1.813 / +0.670
     - +3.093 / +0.331
     - +2.829 / +0.384
     - +1.621 / +0.692
   * - register to output
     - 4.366 ns / 0.51 ns
     - +2.686 / +1.041
     - +2.033 / +0.969
     - +2.090 / +0.966
     - +2.693 / +1.041
   * - register to scan output
     - 4.366 ns / 0.4 ns
     - +1.360 / +1.053
     - +1.475 / +0.984
     - +1.403 / +0.972
     - +1.404 / +0.976

The top's own paths keep +0.158 ns of setup at slow and +0.041 ns of hold
at fast (a scan output). Every group meets in every position in scan shift
(at least +20.9 ns of setup) and at typical (at least +0.52 ns). Inside
the partition the hop outputs take at most 2.924 ns of their 4.366 ns and
at least 0.775 ns against 0.51 ns, and the timestamps at most 2.207 ns of
2.986 ns.

The partition's register paths keep +0.235 ns at slow, on the window
unit's denominator into the divider's remainder. The readout stage of
release 2.1 took the three-bank readout sum off that list (release 2.0:
+0.008 ns, run 076), and the budget build without it kept +0.001 ns on the
third lane's product sum (run 082), a margin that followed the placement
and the route rather than the budgets.

``make mda3-flat-timing`` writes the whole table for every position, mode
and corner.

Port contract at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The partition is timed alone with an ideal ``sg13g2_buf_4`` at every input
and a fixed load on every output, so its own check holds only while the top
gives no slower edge and no larger load. The limits follow from the
partition's view and its constraints. At an input the view gives the pin's
capacitance, 2.7 to 26.3 fF, wire inside included, and the constraints'
``sg13g2_buf_4``, with no transition at its own input, gives the pin
0.030 ns at 1 fF plus 1.45 ps for each femtofarad more at the slow corner.
We take one limit for each port group, the transition into the group's most
loaded pin. A smaller pin of a group may then see more than its own
``sg13g2_buf_4`` would give it, up to 0.027 ns more on the configuration
pins at slow; flat timing, which times every pin as it is driven, covers
that difference.

.. list-table:: Limits of the contract by port group, both modes, on the partition of run 084
   :header-rows: 1

   * - Port group
     - Most loaded pin
     - Slow
     - Typical
     - Fast
   * - Reset
     - ``rst_n``
     - 0.052 ns
     - 0.033 ns
     - 0.022 ns
   * - Controls
     - ``ctl_bin[5]``
     - 0.050 ns
     - 0.031 ns
     - 0.020 ns
   * - Configuration
     - ``cfg_data[9]``
     - 0.053 ns
     - 0.033 ns
     - 0.022 ns
   * - Hop inputs
     - ``res_in_data[45]``
     - 0.075 ns
     - 0.045 ns
     - 0.028 ns
   * - Scan inputs
     - ``scan_in[1]``
     - 0.050 ns
     - 0.031 ns
     - 0.020 ns
   * - Timestamps (driven as below)
     - ``ts_count[29]``
     - 0.047 ns
     - 0.030 ns
     - 0.020 ns
   * - Hop outputs
     - all
     - 93 fF
     - 93 fF
     - 93 fF
   * - Scan outputs
     - all
     - 194 fF
     - 194 fF
     - 194 fF

The scan enable and scan mode are constant in both modes, and the clock
has its own tree and limits, so neither is judged here. A load at the top
is the wire of the top's net and the pins on it, without the partition's
own output pin.

No cell at the end of a long wire meets these edges. So the top puts two
buffers beside every input pin that it drives: an ``sg13g2_buf_4`` takes
the edge of the wire, which may be over 1 ns, and gives an
``sg13g2_buf_8`` about 0.1 ns, and the ``sg13g2_buf_8`` drives the pin
alone. An ``sg13g2_buf_8`` with 0.1 ns at its input gives 0.025 ns at
1 fF and 0.73 ps for each femtofarad more, which stays under every
group's limit with up to 15 fF of wire between it and the pin. Every partition output drives one
``sg13g2_buf_4`` beside its pin, so the top's load there is a few
micrometres of wire and 3.5 fF, whatever the placement of the rest. The
buffers take the free sites nearest their pins and keep them, and the nets
between them and the pins are kept from repair. Tied inputs get none.

The timestamps take one buffer a pin. The partition sets each lane's 65
timestamp pins in runs 4.32 um apart (nine Metal4 tracks), and the top
makes the port buffer of each ``tsN_*`` port an ``sg13g2_buf_4`` (3.84 um)
and places it in the south row right under its pin. That buffer cannot give
the edge of the ideal ``sg13g2_buf_4`` of the limit, which has no edge at
its own input and no wire to the pin. The real one has the edge of the
chip's driver over the edge channel at its input (0.034 ns at slow with no
wire, 0.037 ns with 12 um), and a few micrometres of wire up to the pin. At
the slow corner 0.04 ns at the input adds about 0.9 ps at the pin and each
femtofarad of wire 1.45 ps, so at the group's most loaded pin a real buffer
always stands a picosecond or two over the ideal one (0.0458 ns against
0.0449 ns at ``ts_time[37]`` in the trial of run 081). The partition's
constraints therefore give the timestamps that buffer as it stands: an
``sg13g2_buf_4`` with 0.04 ns at its input and 2 fF of wire (10 um) to the
pin. On release 2.1's partition the limits are 0.0470, 0.0299 and
0.0204 ns at slow, typical and fast, and the routed top gives 0.0444,
0.0275 and 0.0181 ns in every position (run 084).

Before release 2.1 the flow's ``sg13g2_buf_1`` port buffers gave the pins
up to 0.131 ns at slow against 0.054 ns (run 076). A buffer pair at each
pin needed about 1,000 um of the south row for 745 um of pins (run 070),
no cell at all failed sign-off's check for a buffer at every port
(run 071), and an ``sg13g2_buf_4`` under pins that stood 1.92 um apart was
pushed along the row until its port wires shorted (run 071).

``make mda3-contract`` checks the contract on the routed top, with the
parasitics of its routing stage, in both modes at slow, typical and fast.
It writes the limits of each mode and corner from the partition's view and
constraints (``build/mda3_top/contract/limits``), reads the transition at
every partition input and the load on every output by position and group,
and fails where one lies outside its group's limit, or where a run, a
limit or a value is missing. ``make mda3-flat-timing`` runs the same check
on the final top and adds its table to the flat timing summary and to its
verdict.
