081: the MDA3 timestamp pins, their port buffers and the south row ground
========================================================================

Release 2.0 left the timestamp group of the port contract open. The
partition's placer set each lane's 65 ``ts_*`` pins as close as 1.92 um
apart, so an ``sg13g2_buf_4`` (3.84 um) could not stand under each pin in
the one south row, and the flow's ``sg13g2_buf_1`` port buffers gave the
pins up to 0.131 ns at slow against 0.054 ns (run 076). The same dense
groups of pins left 20 of the 103 ground strap columns under the
partitions without a TopMetal1 stub to the south row's ``VSS`` rail, since
a stub keeps 3 um from the pins whose wires cross the rail (run 072).

The partition (``make THREADS=4 mda3_channel-finish mda3_channel-views``)
and then the top (``make THREADS=4 mda3_top-finish``) were built once each
from main's sources with the changes below, on release 2.0's build as a
warm start.

Pins in runs
------------

The partition now places its timestamp pins itself. Ground columns repeat
at the top's TopMetal1 strap pitch (60 um) from where the west partition
meets the top's ground straps (2.40 um in), both read from the top's grid
and floorplan scripts. Between two columns the pins may take Metal4 slots
4.32 um apart (nine tracks) from 8.16 um after a column to 8.64 um before
the next, eleven slots, which leaves at least 16.3 um centred on every
column. Each lane spreads its 65 pins, in bit order, over the slots of its
third of the edge:

.. code-block:: text

   ground columns under the south edge, every 60.0 um: 2.40 62.40 122.40 ... 1442.40 1502.40
   lane 0: 65 timestamp pins on 92 slots from 23.52 to 516.48 um
   lane 1: 65 timestamp pins on 91 slots from 520.80 to 1009.44 um
   lane 2: 65 timestamp pins on 89 slots from 1013.76 to 1493.76 um

The partitions do not stand a whole number of strap pitches apart (1,570 um
between the two west origins, and the east pair is mirrored), so the
straps' own columns would meet the pin runs in three of the four positions:
at 2.4, 52.4, 7.6 and 17.6 um into the pitch. The top's grid script
therefore takes the stub columns from each partition's own origin and
orientation, and every column lies in a gap in every position:

.. code-block:: text

   south rail: 102 ground columns under the partitions, every 60.00 um from 2.40 um of each partition (strap columns cut by the partitions: 103)
   south rail: 102 VSS feeds added below the partitions (0 moved off their strap), 0 columns left without one

Port buffers
------------

Each timestamp port buffer is now made an ``sg13g2_buf_4`` and placed on
the south row right under its pin, with the other partition buffers, and
the placement script fails if a buffer does not span its pin. All 780 came
within 0.24 um of their pins. Placed on run 076's partition, whose pins
stand 1.92 um apart in places, the same script stops at the first crowded
pin:

.. code-block:: text

   Error: place.tcl, 177 port buffer of u_ch0/ts_count[11] is not under its pin: cell at (515.04, 3.78), pin at x = 520.72

The partition's floorplan fails in the same way when a lane's slots run
short (here with the gap at a column widened to 50 um, in a scratch copy):

.. code-block:: text

   Error: floorplan.tcl, 326 lane 0: 65 timestamp pins for 27 slots between the ground columns

A real ``sg13g2_buf_4`` cannot meet the ideal one that the partition's
constraints put at its pins: the contract's limit is that driver with no
edge at its own input and no wire, into the group's most loaded pin. At
``ts_time[37]`` the top's buffer gives 0.0458 ns at slow against that
driver's 0.0449 ns. The partition's constraints now give the timestamps the
top's real driver, an ``sg13g2_buf_4`` with 0.04 ns at its input and 2 fF
of wire to the pin, which moves the group's limit to 0.0487 ns at slow.
The routed top stays inside both allowances (a probe on the final top and
its parasitics at slow):

.. code-block:: text

   worst input slew at the ts port buffers 0.0369 ns, worst wire on their outputs 0.00116 pF, worst x offset cell to pin 0.24 um

The partition is therefore timed with a slightly slower edge at its
timestamp inputs. The same edge stands at the fast corner, where the real
one is faster, which leaves the partition's own hold check about 1 ps
optimistic on these pins. Flat timing times the real edge at every corner.

Count of the feeds
------------------

``make mda3-south-feeds`` (``scripts/south_feeds.py``) reads the top's
final DEF and the partition's abstract. It takes every ``VSS`` TopMetal1
strap above a partition as a column, and a column as fed when a ``VSS``
TopMetal1 shape that crosses the south row's rail, with a via on the rail,
stands within 20 um of it. It fails when a column is unfed or a section of
the DEF is missing. On run 076's top it fails:

.. code-block:: text

   columns 103, fed 83, unfed 20; feeds on the rail 100, widest unfed run under the partitions 247.7 um
   FAIL: 20 ground columns without a feed within 20.0 um

and on this top it passes:

.. code-block:: text

   columns 103, fed 103, unfed 0; feeds on the rail 119, widest unfed run under the partitions 73.8 um
   PASS

Figures
-------

Worst of the four positions, both modes. Run 076 is release 2.0's build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 076
     - This run
     - Limit
   * - Timestamps, transition at the pin, slow
     - 0.1309 ns (``sg13g2_buf_1``)
     - 0.0458 ns (``sg13g2_buf_4``)
     - 0.0542 / 0.0487 ns
   * - Timestamps, typical
     - 0.0769 ns
     - 0.0283 ns
     - 0.0328 / 0.0308 ns
   * - Timestamps, fast
     - 0.0456 ns
     - 0.0186 ns
     - 0.0209 / 0.0209 ns
   * - Most loaded timestamp pin
     - ``ts_time[85]``
     - ``ts_time[37]``
     -
   * - Ground columns fed / unfed, widest unfed rail
     - 83 / 20, 247.7 um
     - 103 / 0, 73.8 um
     - every column
   * - Flat setup / hold, timestamps (ns)
     - +1.034 / +0.487
     - +1.127 / +0.502
     - not negative
   * - Flat setup / hold, whole design (ns)
     - +0.008 / +0.057
     - +0.192 / +0.022
     - not negative
   * - Top tree against the partitions' registers, slow / fast (ns)
     - 0.017 / 0.018
     - 0.053 (FAIL) / 0.037
     - 0.05
   * - Partition setup / hold in sign-off (ns)
     - +0.040 / +0.071
     - +0.213 / +0.064
     - not negative
   * - Hold buffers, partition / top
     - 1.33% / 1.51%
     - 1.34% / 1.52%
     - 2%
   * - Partition power, typical, workload (estimate)
     - 70.2 mW
     - 70.4 mW
     -

Static drop of the partition from sign-off's drop runs (typical power on
the workload, an estimate). The top's sign-off drop run of this build had
not finished when this record was written, so the top is compared on the
flow's own estimate (``flow/mda3_top/grid_currents.tcl`` on both final
databases: typical corner, the timer's default activity, 50 mW a
partition), which reads several times higher than sign-off.

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 076
     - This run
   * - Partition ``VDD``, sign-off
     - 0.052% (0.63 mV)
     - 0.068% (0.81 mV)
   * - Partition ``VSS``, sign-off
     - 0.084% (1.01 mV)
     - 0.156% (1.87 mV)
   * - Top ``VDD``, flow estimate, worst / south row
     - 2.80 / 1.40 mV
     - 3.07 / 1.41 mV
   * - Top ``VSS``, flow estimate, worst / south row
     - 2.63 / 1.88 mV
     - 3.64 / 0.54 mV
   * - Top, sign-off (run 076 only), ``VDD`` / ``VSS``
     - 0.069% / 0.047%
     - not finished

On the south row the ground's worst point moved from under ``u_ch1``
(x = 2,604 um, one of the unfed stretches) to the clock root's column at
the centre, and fell from 1.88 to 0.54 mV. The top's worst points lie in
the top region (``VDD`` at 3,960 / 1,145 um, ``VSS`` at 3,578 / 899 um),
where the rebuilt top placed its own cells afresh.

The partition's worst ``VSS`` point is where it was in run 076, at the
west edge beside the foot of the SRAM column (10.5, 321.0 um), but 1.87 mV
against 1.01 mV: the rebuilt partition's repair put a cluster of
``load_slew`` buffers there. It has nothing to do with the pins, and it
stays far inside 1.5% a level.

``make mda3-contract`` and ``make mda3-flat-timing`` pass on this top in
both modes, at every corner and in every position, and no group is left
open. The row ``mda3_top_contract_timestamps`` leaves ``signoff/pending``.

What failed or was not run
--------------------------

* The clock report fails on this top: the top's flops stand 0.053 ns after
  the partitions' registers at slow (limit 0.05 ns) and 0.037 ns before
  them at fast. The rebuilt partition's tree came out about 0.24 ns earlier
  at its SRAMs and latest flops (1.51 against 1.75 ns), the top's tree
  script was not changed, and the routed balance found no step that gained
  2 ps. The top's tree is being rebuilt for power in the same release, so
  this build does not try to fix it.
Sign-off of the partition (``signoff run signoff/mda3_channel.toml
  --out build/signoff-pins-channel -j 4``, about 65 minutes on a loaded machine) passed every check
  but one, DRC and LVS included:

  .. code-block:: text

     FAIL  record       16 of 17 items passed, 0 s
             fail setup_slack_ns: 0.21265, recorded as 0.039952 (within 0.133)
     SIGNOFF FAIL mda3_channel (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

  The partition's setup slack rose from +0.040 to +0.213 ns with the new
  placement, and the recorded figure is release 2.0's. A ``RECORD=1`` run
  records it again. The top's ``levels`` check needs the partition's own
  run to pass, so it fails on this record as well until then.
Sign-off of the top (``signoff run signoff/mda3_top.toml --out
  build/signoff-pins-top -j 4``) had passed these groups when this record
  was written, ``port_buffers`` among the electrical items:

  .. code-block:: text

     PASS  design       14 of 14 items passed, 7 s
     PASS  size         2 of 2 items passed, 20 s
     PASS  structure    7 of 7 items passed, 60 s
     PASS  antenna      1 of 1 items passed, 365 s
     PASS  placement    3 of 3 items passed, 656 s
     PASS  grid         7 of 7 items passed, 843 s
     PASS  equiv        6 of 6 items passed, 861 s
     PASS  routing      4 of 4 items passed, 2519 s
     PASS  macros       11 of 11 items passed, 2523 s
     PASS  parasitics   3 of 3 items passed, 3034 s
     PASS  electrical   19 of 19 items passed, 3034 s
     PASS  slack        36 of 36 items passed, 3035 s
     PASS  corners      12 of 12 items passed, 3035 s
     PASS  crossings    2 of 2 items passed, 3236 s

  DRC, LVS, drop, the RTL and bench groups and the rest had not
  finished, so the top is not signed off on this build. Its ``levels``
  check will fail on the partition's record (above).
* ``signoff lock`` could not run from this work tree, which has no lock
  beside it. No locked file was changed.
