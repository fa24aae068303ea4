077: MDA3 power at three corners, and sign-off's SRAM power against the access counts
=====================================================================================

Release 2.0's layouts (run 076, a copy of its build folder) were measured
at the slow and fast corners by sign-off power runs of both levels, and each
SRAM's power was reconciled with the accesses that the power workload makes.
Nothing was rebuilt: the partition and top databases, parasitics and views
are run 076's.

Corners
-------

The MDA3 configurations now take the power corner from a variable
(``power_corner``, typical by default). The top needs one more: a hardened
partition counts at the top with the power of "its own run", which sign-off
takes to be the newest run of the partition whose inputs hold the
partition's GDS, a whole run before a partial one. In a build that has
``make signoff``'s whole partition run, a top run at slow would therefore
count each partition at the typical 70.22 mW. The top's configuration now
names that run (``channel_run``, by default the partition's run in
``build/signoff``, as before), and ``make mda3-power-corners`` points it
at the partition's run at the same corner. A partition run with
``--only power`` reads no GDS and is not taken at all, so the corner runs
of the partition also judge its LVS. We saw that trap on this build: the
top at slow with ``channel_run`` on run 076's whole partition run counted
each partition at 70.22 mW and gave 307.4 mW in all, 48 mW over the
figure at slow, and ``scripts/power_corners.py`` refused it.

.. code-block:: text

   signoff-power-slow/mda3_top.log
   PASS  power        4 of 4 items passed, 366 s
           note: each mda3_channel counts with the 58.15 mW of its own run
   figures: power_mw=259.12
   signoff-power-fast/mda3_top.log
   PASS  power        4 of 4 items passed, 387 s
           note: each mda3_channel counts with the 86.31 mW of its own run
   figures: power_mw=386.11
   signoff-power-trap/mda3_top.log (channel_run on run 076's partition)
           note: each mda3_channel counts with the 70.22 mW of its own run
   figures: power_mw=307.4
   power_corners: /tmp/power-trap: the top counts each partition with [70.22] mW, its run at slow_1p08V_125C gives 58.15 mW

.. list-table:: Sign-off power, bench workload (mW, estimates)
   :header-rows: 1

   * - Corner
     - A partition
     - its SRAMs
     - its leakage
     - The top's own
     - Core
   * - slow_1p08V_125C
     - 58.15
     - 16.22
     - 0.057
     - 26.53
     - 259.1
   * - typ_1p20V_25C (run 076)
     - 70.22
     - 19.33
     - 0.013
     - 33.16
     - 314.0
   * - fast_1p32V_m40C
     - 86.31
     - 24.49
     - 0.029
     - 40.87
     - 386.1

``make -j2 mda3-power-corners`` then repeated both corners from the
start in 20 minutes, with the same figures (partition 58.148 and
86.310 mW, top 259.117 and 386.107 mW).

The default run is unchanged. The partition's run at typical with no
variable set (``--only power,lvs``) repeated run 076's figures exactly,
every power figure and ``power/instances.tsv`` byte for byte, and so did
the top's run on it at typical (314.03 mW, with ``channel_run`` on that
partition run). The pending rows below only add a note to these runs.

SRAM power
----------

``make mda3-sram-power`` runs each level's power workload (the bench run
that sign-off's power check simulates, at the same period) on the RTL with
the kit's SRAM models and a counter bound to every macro, which counts the
macro's clock edges by the state of its enables. The run lasts exactly as
long as sign-off's (118,944.8 ns for the partition, 32,546.7 ns for the
top), and ``scripts/sram_power.py`` refuses counts of another length. The
counts are priced with the Liberty's energy for each enable state at the
clock pin, and leakage is added; the macros' pin energies are left out.

.. code-block:: text

   instance                                         edges   reads  writes  counts mW   duty mW  sign-off  /counts   /duty
   u_histogram.g_lane[0].u_bank.u_sram.u_macro      33386   13586   16636      7.649     6.209     6.273    0.820   1.010
   u_minmax.u_ram.u_macro                             778     128     383      0.258     0.400     0.404    1.565   1.008
   u_window.u_window.u_ram_low.u_macro               7821     248     256      0.240     0.004     0.023    0.095   5.786
   all                                                                        23.726    19.093    19.332    0.815   1.013
   sign-off against access counts: total -18.5%, worst +56.5% (u_minmax.u_ram.u_macro) of 4 SRAMs above 1%
   sign-off against product of enable duties: total +1.3%, worst +1.1% (u_histogram.g_lane[1].u_bank.u_sram.u_macro) of 4 SRAMs above 1%

Review F4 found that run 067's SRAM power fits the enable duty squared
better than a linear duty. It holds on run 076. The column "duty" prices
each access state with the product of its enable pins' duties from
sign-off's own activity, as if the pins were independent. It gives the
histogram banks and the minimum/maximum table within 1 to 2% of sign-off
at every corner, while the counts differ by 18% and 56%. A bank's memory
and read enables are one net, so its reads are priced at the duty squared
(0.76 squared, 0.58, where 0.81 of its clock edges read). The
minimum/maximum table's enable stays asserted while its clock is gated,
so its 98% duty is priced on edges where it is accessed 66% of the time.
The window and readout SRAMs are accessed at 6% and 10% of their edges,
and the product of their duties gives about a tenth of that; what sign-off
gives them above the duty model is their pin energy.

.. list-table:: SRAM power by instance at typical (mW, estimates)
   :header-rows: 1

   * - SRAM
     - Clock edges
     - Reads
     - Writes
     - From the counts
     - Sign-off
   * - ``u_histogram.g_lane[0..2]`` (each)
     - 33,386
     - 13,586 to 13,689
     - 16,636 to 16,640
     - 7.649 to 7.673
     - 6.273 to 6.310
   * - ``u_minmax.u_ram``
     - 778
     - 128
     - 383
     - 0.258
     - 0.404
   * - ``u_window.u_window.u_ram_low``, ``u_ram_high`` (each)
     - 7,821
     - 248
     - 256
     - 0.240
     - 0.023 and 0.024
   * - a partition
     -
     -
     -
     - 23.726
     - 19.332
   * - ``u_readout.g_bank[0..1]`` (each, top)
     - 4,882
     - 256
     - 256
     - 0.890
     - 0.140 and 0.137

.. list-table:: SRAM power by corner (mW, estimates)
   :header-rows: 1

   * - Corner
     - Partition, counts
     - Partition, sign-off
     - Readout, counts
     - Readout, sign-off
     - Core with the SRAMs from counts
     - Core, sign-off
   * - slow
     - 19.94
     - 16.22
     - 1.50
     - 0.23
     - 275.2
     - 259.1
   * - typical
     - 23.73
     - 19.33
     - 1.78
     - 0.28
     - 333.1
     - 314.0
   * - fast
     - 29.96
     - 24.49
     - 2.26
     - 0.39
     - 409.9
     - 386.1

Edge counts are taken at the macro pins after the clock gates. A bank's
two ports are counted apart, so its 33,386 edges are 16,693 on each. Two
to four edges a macro fall before reset with unknown enables and are
counted as idle. On the top's workload the partitions' SRAMs draw 22.6 to
22.7 mW each by their counts, but the top counts each partition at its own
run's figure.

Because sign-off's figure does not follow the access counts, signoff/pending
lists it as the tool's at both levels, and the estimate from the counts
stands beside it. For release 2.1 this matters twice. The target is judged
on sign-off's figure, which is about 19 mW below the counts at typical.
And the bank changes are priced by sign-off at the square of the bank's
enable duty: if reads fall from 0.83 to 0.59 a hit and writes from 1 to
0.83 a hit, the counts save about 20 mW and sign-off would show about
28 mW (duties scaled in proportion; a reckoning, not a run).

Checks of the scripts
---------------------

``scripts/sram_power.py`` failed on the top's counts against the
partition's sign-off run (``the counted run lasted 32546.7 ns and
sign-off's workload 118944.8 ns: not the same run``) and on an SRAM
Liberty cut short (``unbalanced braces``). ``scripts/power_corners.py``
failed on the top run above that counted the partition's typical figure at
slow.

Not run or not checked
----------------------

One top run at typical failed at its start, because a make of an MDA3
target derived the MDA3 source tree anew while that run read it (no such
file ``build/mda3/src/tb/axi_lite_master.sv``). It was run again with
nothing else touching the tree, and is the one above.

The ``ir`` check was not run at slow or fast, so the drop at those corners
is not known. Glitch power is left out at every corner, as sign-off notes.
The SRAM estimate leaves out the macros' address and data pin energy
(sign-off's figure less the duty model: about 0.24 mW a partition and
0.08 mW at the top), and counts from the RTL, which makes the same
accesses as the final netlist cycle by cycle but was not compared with it
edge by edge.
