067: MDA3 signed off at both levels in its first full pass
=========================================================

One build of commit ``4a32f4f`` took both derivative levels from their
sources to GDS: the partition with run 065's clock fanout guard and port
loads, then the top on that partition's views. ``signoff run`` judged the
partition whole and then the top, both with ``--record``, and the project's
own checks ran on the same build.

.. code-block:: text

   SIGNOFF PASS mda3_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mda3_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 066
     - Run 067
   * - Partition verdict
     - FAIL (one clock net of nine loads)
     - PASS
   * - Top verdict
     - FAIL (levels, through the partition)
     - PASS
   * - Partition setup / hold in sign-off (ns)
     - +0.268 / +0.054
     - +0.315 / +0.057
   * - Top setup / hold in sign-off (ns)
     - +0.424 / +0.076
     - +0.335 / +0.094
   * - Flat setup / hold, both modes, every corner and position (ns)
     - +0.229 / +0.019
     - +0.312 / +0.023
   * - Top tree against the partitions' registers, slow / fast (ns)
     - 0.054 / 0.051 (FAIL)
     - 0.016 / 0.039
   * - Tap spread, slow / fast (ns)
     - 0.027 / 0.009
     - 0.019 / 0.007
   * - Insertion delay, slow / fast (ns)
     - 2.287 / 0.995
     - 2.290 / 0.960
   * - Skew, slow / fast (ns)
     - 0.430 / 0.274
     - 0.470 / 0.213
   * - Hold buffers, partition / top
     - 1.37% / 1.36%
     - 1.22% / 1.46%
   * - Cells routed, partition / top
     - 58,478 / 28,378
     - 58,362 / 28,515

Every own check passed: floorplan and scan at both levels, the four-state
run after reset, scan shift through every chain (4 at the partition, 20 at
the top), equivalence of both levels' final netlists with the RTL, flat
timing, the clock report, hold share, current density and the power report.

The power report reads the drop runs of both sign-offs. At the typical
corner on the workload the core draws 307.7 mW, of which each partition
69.1 mW; the plan had estimated 225 mW and 50 mW. The drop is 0.068% and
0.078% on VDD at the two levels (0.146% together) and 0.083% and 0.481% on
VSS (0.564%), against 1.5% a level. The top's worst VSS point is at the
die's south-east corner, on the south row whose rail gets no via under the
partitions (run 062). The worst segment against the DC current density
limit is at 0.50 of it (the top's VDD, Metal1 at cell pins); the top's
Via1, release 1.x's worst at 0.68, is no longer the worst, and the
partition's worst is 0.49 (VSS, Via1). These figures are estimates: power at
the typical corner only, and the SRAMs and partitions by their abstracts.

The partition's global route had no overflow; 386 gcell edges went over
their adjusted capacity, all with free tracks, most of them at the mouths of
the window and minimum/maximum channels and along the west edge beside the
banks (worst congestion 8). ``make mda3-congestion-map`` draws them over
the outline and the SRAMs (``doc/images/mda3_channel_congestion.png``,
generated). The top's final global route had no overflow and wrote no congestion report
(its tightest area, beside the readout SRAMs, asks for 132% of what detailed
routing fills with ease), so it has no map.

Margins to watch: the top tree's balance keeps 0.011 ns at fast; the hop
output budget is thin by its derivation (budget sheet); the partition's
placement still puts some of banks 0 and 1's logic under the SRAM column
(run 058).

Mutant survivors
----------------

Both draws meet their bars (top 28 of 30 and 17 of 20, partition 26 of 30
and 18 of 20). The reasons below are reasoning from the RTL, not proofs.
At the top: 26 is release 1.x's phase-pipeline gate survivor; 28 and 110
change only a partition's own drain and clear timing, which the top never
commands inside its fixed 264-cycle clear wait; 91 holds a clock gate's
enable on, which changes nothing visible; 106 zeroes a divider field that an
earlier phase zeroes anyway. At the partition: 1, 10, 29, 101 and 102 are
the survivors that release 1.x's partition draw left (run 052), and 25
inverts the write clock of lane 2's bank, which at zero delay only moves a
write half a cycle earlier, where the bank already drops a read of the same
address.
