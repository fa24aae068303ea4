078: MDA3 histogram bank reads and writes, and the readout stage
=================================================================

Run 076 gave the partition 70.2 mW at typical on the workload, 18.9 mW of it
in the three banks' SRAMs. A bank read its SRAM for every hit except one that
met the write of the same bin in the capture stage, and wrote every hit back.
On the workload (bins 82 to 89, 15 to 18% of successive hits in a bank sharing
a bin) the increment takes the count from a kept write far more often than
that, so most of those reads return data that nobody uses, and a run of hits
to one bin writes a count that the next hit overwrites one edge later.

The change is in the derivative's RTL patch alone, so release 1.x keeps its
sources. The SRAM is now read only when none of the address, flight and
capture stages holds a valid hit of the entering hit's bin. Those are exactly
the stages that the three match flags select from two cycles later, so a
skipped read is always replaced by a kept write, and the skip never rests on
the last hits, which may lie cycles apart across a gap in traffic. A write is
left out when the hit in flight has the same bin as the hit in capture. That
hit takes the count from the first kept write and writes its own count one
edge later, so a run of one bin is written once, by its last hit, and the kept
write registers still forward every count. The new compares run from flop to
flop and stay out of the increment loop.

The readout sum took the three banks' capture flops straight into a 34-bit
three-input add. Those flops stand in the capture channels of the SRAM
column, so the path was the partition's thinnest in flat timing (+0.008 ns,
run 076). A register stage now holds the three counts for a cycle before the
sum, and the table read latency of the derivative is 5 cycles
(``HIST_READ_LATENCY`` in the derivative's package). The dump sequencer
counts reads in flight and takes a word only on the read port's valid, with
no fixed latency, so it needs no change. The stage's 96 flops load only on
a table read, behind a load enable, which keeps the sum still while hits
stream through the banks. They are still clocked every cycle, which costs
0.54 mW in the unit.

Two builds put them behind a clock gate of their own instead, fed first from
the bank clock and then from ``clk``. Both raised the whole partition's tree:
the builder's latency went from 1.52 to 1.60 ns to 1.67 to 1.74 ns and 1.71
to 1.80 ns, the gate to the last register from 0.93 ns to 1.08 ns, and the
tree drew 14.07 and 13.15 mW against 11.42 mW in every unit alike. By the
builder's report the gate's branch, spread along the column, became the
tree's latest. Either way the gate cost far more than the 0.54 mW it saved,
so it was taken out.

Access counts
-------------

The counts come from the partition bench's workload run, the run that the
sign-off power check simulates, with a counter on each bank's SRAM enables
(17,843 cycles, 118.94 us). Energies are the typical Liberty's
(``RM_IHPSG13_2P_256x32_c2_bm_bist``, 26.006 pJ a read, 33.450 pJ a write).

.. code-block:: text

   before  lane 0: hits 16380 reads 13586 (0.829/hit, 0.761/cycle) writes 16636 (1.000/hit, 0.932/cycle) clears 256  7.65 mW
   before  lane 1: hits 16384 reads 13689 (0.836/hit, 0.767/cycle) writes 16640 (1.000/hit, 0.933/cycle) clears 256  7.67 mW
   before  lane 2: hits 16384 reads 13659 (0.834/hit, 0.766/cycle) writes 16640 (1.000/hit, 0.933/cycle) clears 256  7.67 mW
   after   lane 0: hits 16380 reads  9513 (0.581/hit, 0.533/cycle) writes 13847 (0.830/hit, 0.776/cycle) clears 256  5.97 mW
   after   lane 1: hits 16384 reads  9630 (0.588/hit, 0.540/cycle) writes 13887 (0.832/hit, 0.778/cycle) clears 256  6.01 mW
   after   lane 2: hits 16384 reads  9635 (0.588/hit, 0.540/cycle) writes 13943 (0.835/hit, 0.781/cycle) clears 256  6.03 mW

The budget before the change, at the plan's 0.59 reads and 0.83 writes a hit
on these counts, was 10.3 mW for reads and 9.4 mW for writes over the twelve
banks, 19.7 mW in all. The counts after the change give 10.6 mW and 9.3 mW,
19.9 mW in all (all estimates, from access counts and typical energies).

Sign-off's SRAM power does not follow the access counts. It fell from
18.88 mW to 11.98 mW a partition, 27.6 mW over four, against 19.9 mW from the
counts. Before the change it was 0.82 of the count estimate and after it
0.66. Charging each access with its energy times the enable's duty (the duty
squared) fits both builds within 5% (0.947 and 0.957), as review F4 found for
run 067. The access-count figure is therefore the one to quote beside
sign-off's.

Layout
------

The partition was built with ``make THREADS=4 mda3_channel-finish
mda3_channel-views`` from run 076's build, and judged with sign-off's power,
slack and electrical checks, each with its own ``--out``. The first build
stopped in the clock tree script: no net of the minimum/maximum table's gated
branch that leads the aim put the macro within 0.3 ns of its capture flops
(0.36 to 0.45 ns on the root net, 0.04 ns on the next upright net). The
script now tries the branch's later nets when the first choice finds nothing.
That build, which is also the final one, took 0.04 ns for that macro (run
076: 0.25 ns). Its read path keeps +0.50 ns at slow (``u_minmax.u_ram``
into ``u_minmax.entry[44]``).

.. code-block:: text

   before (run 076) sign-off, func, slow: 0.0400 u_window.u_window.u_multiplier.a_q[9] -> high_part[43]
                                          0.0858 u_histogram.g_lane[0].u_bank.read_data[2] -> u_histogram.hist_read_data[32]
   after, sign-off, func, slow:           0.3031 cfg_data[31] -> u_input.config_data[31]
                                          0.3308 u_lanes.closing_tag[3] -> u_lanes.u_sum_stn.g_split.high[26]
   after, bank read data to next stage:   0.62 u_histogram.g_lane[0].u_bank.read_data -> write_count[18] (the increment)
   after, bank read data to the hold:     2.70 -> u_histogram.read_held[32]
   after, held counts to the sum:         0.69 u_histogram.read_held[34] -> u_histogram.hist_read_data[32]

The last four lines are from the sign-off run's database, parasitics and
constraints, reported through the readout paths alone. The readout sum was
the partition's worst register path in flat timing at +0.008 ns (run 076)
and now has +0.69 ns inside the partition, so the worst register path is the
lanes' (+0.331 ns). The multiplier's path moved from +0.040 ns to more than
+0.33 ns with the placement alone.

The top could not be rebuilt on the final partition: its route stopped at
``global_connect`` after the partition antenna cells (``ODB-0373``, an
attempt to connect an instance pin to the don't-touch net
``partition_out_5116603``). Flat timing and the top's clock report therefore
stand only for the build with the clock gate on ``clk``, whose top routed:

.. code-block:: text

   gate build, flat:  u_ch0  register_to_register  setup  0.348 at slow  u_ch0/u_window.u_divider.result_s0[0] -> fitted_remainder[9]
   gate build, flat:  u_ch0  register_to_register  hold   0.066 at fast  u_ch0/u_minmax.update_form[30] -> u_histogram.g_lane[0].u_bank.write_count[24]
   gate build, top clock report at slow:
   FAIL skew                     0.794 ns (limit 0.600) over every flop, SRAM and partition register of clk and aclk
   FAIL top_to_partitions        0.122 ns (limit 0.050) top flops 2.417 ns, partition registers 2.296 ns on average

That build's partition tree spanned 1.21 to 1.95 ns at slow, with the banks'
capture flops latest, against 1.20 to 1.75 ns in run 076. The final build's
spans 1.10 to 1.73 ns (the builder's 1.52 to 1.60 ns, as in run 076), so the
clock report is expected to follow run 076's, but it was not run. The
partition's own clocks check passes on the final build (skew
0.445 ns, mean arrival 1.590 ns at slow, against 0.430 and
1.582 ns in run 076).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (partition, typical, workload)
     - Before (run 076)
     - After
   * - SRAM reads a hit, banks 0 / 1 / 2
     - 0.829 / 0.836 / 0.834
     - 0.581 / 0.588 / 0.588
   * - SRAM writes a hit
     - 1.000
     - 0.830 / 0.832 / 0.835
   * - Bank SRAM power, access counts (estimate, mW)
     - 22.99
     - 18.01
   * - Bank SRAM power, sign-off (estimate, mW)
     - 18.88
     - 11.98
   * - Histogram unit, all kinds (mW)
     - 29.29
     - 22.88
   * - Clock tree, all units (mW)
     - 11.30
     - 11.42
   * - Partition power (estimate, mW)
     - 70.22
     - 63.42
   * - Setup, sign-off, func, slow (ns)
     - +0.040
     - +0.303
   * - Bank read into the readout sum, slow (ns)
     - +0.086
     - +0.69 (held counts to the sum)
   * - Hold, sign-off, fast (ns)
     - +0.071
     - +0.059
   * - Flat setup, partition registers, slow (ns)
     - +0.008
     - not run (+0.348 on the gate build)
   * - Partition clock latency at slow, routed (ns)
     - 1.20 to 1.75
     - 1.10 to 1.73
   * - Cells synthesized, registers
     - 48,268, 6,543
     - 48,927, 6,643
   * - Hold buffers
     - 1.33%
     - 1.34%

Tests
-----

The bench passes unchanged on both levels (sign-off's design and bench
checks, 15 and 16 runs), and ``signoff lock`` passes on a checkout of the
change with the locked copies beside it. The new unit testbench of the bank covers a same-bin hit twenty
cycles after another with a hit of another bin between, matches one to four
ahead back to back and across idle cycles, a run of one bin written once by
its last hit, saturation within a run, and random and sparse traffic with a
dump in the first idle cycle. It counts the SRAM's read and write enables
against the access rule and checks every bin. It passes on release 1.x's bank
and on the derivative's. With a read skip defined on the last three hits, in
a scratch copy, it fails on the counts of the gap case, and so do the bench's
``sparse`` and ``bins`` runs. The unit testbenches of the histogram unit and
the result port pass at the new read latency, and so does the x check of the
derivative's RTL. The partition's equivalence check proves the RTL equal to
the synthesized and the routed netlists.

Coverage and mutants
--------------------

Sign-off's coverage and mutants checks pass on the final RTL, and gave the
same draw on the gate variant. Lines are at
99.38% and branches at 98.68%. The draw catches 27 of 30 mutants over all
modules and 18 of 20 in control logic, against 26 and 18 in run 076. The
survivors are run 076's (two in the minimum/maximum table's form, the inverted
write clock of a bank, the window time's record condition and the
minimum/maximum table's RAM enable). Run 076's survivor in the dump
sequencer's discard counter is now caught, since the longer read latency
keeps more reads in flight. No new survivor came up, and none of the drawn
mutants in the bank or the histogram unit survived.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 314 s
   94,control,caught,"test=hops,cases=mda3","rtl/channel/histogram_bank.sv:69: 'bin == read_address' inverted, in the logic of u_histogram.g_lane[1].u_bank.forwarded"

Not run or open
---------------

- The top's route stops on the final partition (``ODB-0373`` at
  ``global_connect``), so flat timing, the top's clock report, the top's
  power and sign-off were not run on it. On the gate build they gave flat
  setup +0.348 ns and a failing clock report (skew 0.794 ns, top against
  the partitions 0.122 ns).
- The cause of the later tree on the gate builds is not proved. The gate's
  branch being the latest is the reading of the builder's report, not a
  measured path.
- A reset in mid-traffic may now drop a whole unwritten run of one bin, not
  only the hits in the pipeline. The clear after ``rst_n`` hides it at the
  ports. The interface specification must say so.
- Power at slow and fast was not run.
