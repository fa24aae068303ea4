084: release 2.1 signed off from a clean checkout
=================================================

``RECORD=1 make signoff`` ran on a clean checkout of ``a9230d0`` with an
empty build folder, from 07:08 to 09:38 (9,007 s, 150 minutes), with
release 1.x and MDA3 as two pipelines side by side at four layout threads
and six sign-off jobs each. From 08:40 a CI dry run on another clean clone
and, from 09:20, a rebuild of release 2.0's partition ran on the same
machine, so the time is longer than an unshared run's (run 076: 80
minutes). Every level was rebuilt from its sources, the ECO top by its
script, and every own check ran on the result.

.. code-block:: text

   channel-signoff: SIGNOFF PASS mda_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   top-signoff: SIGNOFF PASS mda_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   eco-signoff: SIGNOFF PASS mda_top_eco: 31 passed; not applicable: rebuilt, faults, record
   mda3-channel-signoff: SIGNOFF PASS mda3_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   mda3-top-signoff: SIGNOFF PASS mda3_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   pass  release-checksums (0 s)
   goals of mda3_top: power_mw 263.29 (at most 290)

All 44 steps passed, the release 1.x checksums among them: release 1.0's
and 1.1's final DEFs came out with run 056's checksums. The CI dry run of
the same commit built the same MDA3 partition final DEF and top routed DEF
(``eab8360a...`` and ``d160b321...``), so the build repeats at four threads.
The integration build that records 078 to 083 read gave the same figures
where they report one, but its folder was lost with its machine, so its
DEFs were not compared.

What the release holds
----------------------

Against release 2.0 (run 076): the histogram bank's read and write skips
and the readout stage (run 078), 38 clock gates at the top (run 079), the
top's tree with ``sg13g2_buf_2`` leaves and the mended ``aclk`` balance
(runs 080, 083), the timestamp pins in runs with an ``sg13g2_buf_4`` under
each (run 081) and the partition built to the budgets for any tree
(run 082). Every RTL change is in the derivative's patches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 076 (release 2.0)
     - Run 084 (release 2.1)
   * - Power, typical, workload, core (mW, estimate; goal at most 290)
     - 314.0
     - 263.3
   * - A partition / the top's own (mW)
     - 70.22 / 33.16
     - 63.60 / 8.88
   * - Core at slow / fast (mW, estimates)
     - 259.1 / 386.1 (run 077)
     - 217.3 / 322.8
   * - Core with the SRAMs from their counted accesses, typical (mW, estimate)
     - 333.1 (run 077)
     - 290.1
   * - Partition setup / hold in sign-off (ns)
     - +0.040 / +0.071
     - +0.237 / +0.062
   * - Top setup / hold in sign-off (ns)
     - +0.410 / +0.080
     - +0.171 / +0.074
   * - Flat setup, partition register paths / top's own (ns)
     - +0.008 / +0.427
     - +0.235 / +0.158
   * - Flat hold, every group (ns)
     - +0.057
     - +0.041 (a top output at fast)
   * - Timestamp edge at the partition pins, slow (ns)
     - 0.131 against 0.054 (open)
     - 0.0444 against 0.0470
   * - Ground columns feeding the south row
     - 83 of 103
     - 103 of 103
   * - Top tree against the partitions' registers, slow / fast (ns)
     - 0.017 / 0.018
     - 0.044 / 0.049
   * - Tap spread, slow / fast (ns)
     - 0.001 / 0.001
     - 0.016 / 0.005
   * - Insertion, slow / fast (ns)
     - 2.520 / 1.052
     - 2.337 / 1.010
   * - Skew, slow / fast (ns)
     - 0.486 / 0.229
     - 0.484 / 0.246
   * - Drop, VDD / VSS, both levels
     - 0.121% / 0.131%
     - 0.112% / 0.172%
   * - Worst current density (of the LEF's limit)
     - 0.62 (partition, VSS, Via1)
     - 0.72 (partition, VSS, Via1)
   * - Hold buffers, partition / top
     - 1.33% / 1.51%
     - 1.43% / 1.90%
   * - Cells synthesized, partition / top
     - 48,262 / 22,125
     - 48,921 / 18,482
   * - Cells placed, partition / top
     - 58,284 / 28,533 (routed)
     - 58,837 / 25,914
   * - Registers, partition / top
     - 6,543 / 3,683
     - 6,643 / 3,683
   * - Coverage, lines / branches, top and partition
     - 99.41% / 98.50%, 99.37% / 98.68%
     - 99.41% / 98.35%, 99.38% / 98.68%
   * - Mutants caught, top and partition (all / control)
     - 28 of 30 / 17 of 20, 26 of 30 / 18 of 20
     - 28 of 30 / 17 of 20, 27 of 30 / 18 of 20

The partition's worst register path is now the window unit's denominator
into the divider's remainder (+0.235 ns flat at slow, every position);
release 2.0's was a histogram bank's read into the readout sum
(+0.008 ns). The top's worst is in the phase pipeline's multiplier
(``u_merge.u_phase.mantissa_q[13]`` to ``nibble_q[3][43]``, +0.158 ns), and
its thinnest hold a top output at fast (+0.041 ns).

The mutant survivors are run 073's, renumbered by the new draws: at the
partition 1 and 29 (proved equivalent by ``make mda3-mutant-checks``), 25
(the bank's write clock inverted), 102 (run 073's 101) and 103 (run 073's
102); at the top 26 (no proof, as in run 073), 28 (caught by the
partition's bench), 91, 105 (run 073's 106) and 109 (run 073's 110, caught
by the partition's bench). Run 073's partition survivor 10 is caught now.

Power by unit
-------------

``make mda3-power-by-unit`` on this run's sign-off power runs, and for
release 2.0's partition on a rebuild of ``b775f77``'s partition
(``make THREADS=4 mda3_channel-finish`` and ``signoff run ... --only
power`` with its own ``--out``), which gave run 076's 70.22 mW. Release
2.0's top is split from run 079's record of run 076's power runs. A cell
whose name carries no unit is counted with the nearest named register or
SRAM that its output feeds, so the split is an estimate; every total is
sign-off's (typical, bench workload).

.. code-block:: text

   a partition (mW)                 release 2.0                          release 2.1
                                    SRAMs  tree  regs logic    all       SRAMs  tree  regs logic    all
   u_histogram                      18.88  2.57  7.05  0.80  29.29       11.98  2.67  7.59  0.74  22.98
   u_lanes                           0.00  3.86 12.73  4.35  20.95        0.00  3.91 12.56  4.26  20.73
   u_window                          0.05  2.93  7.29  1.71  11.99        0.05  2.95  7.29  1.65  11.93
   u_result                          0.00  0.48  2.16  0.93   3.57        0.00  0.44  2.16  0.95   3.56
   u_input                           0.00  0.63  1.56  0.22   2.42        0.00  0.61  1.58  0.17   2.36
   shared clock tree                 0.00  0.76  0.00  0.00   0.76        0.00  0.81  0.00  0.00   0.81
   u_minmax                          0.40  0.03  0.05  0.01   0.49        0.40  0.04  0.05  0.01   0.51
   control, configuration, ties      0.00  0.04  0.06  0.65   0.74        0.00  0.04  0.06  0.63   0.73
   all                              19.33 11.30 30.91  8.68  70.22       12.43 11.47 31.29  8.42  63.60

   the top's own (mW)               release 2.0   release 2.1
   u_merge                                 9.54          2.20
   u_east, u_west                          8.47          0.49
   u_readout                               5.23          1.49
   shared clock tree                       4.21          1.69
   u_registers                             2.07          0.39
   u_sequencer                             1.13          0.51
   g_stage[0..3], u_crossing, ties         2.51          2.10
   all                                    33.16          8.88

The histogram unit gave 6.31 mW a partition, all of it in the SRAMs'
sign-off figure (18.88 to 11.98 mW). The top's own logic gave 24.28 mW,
most of it in the gated receivers and merge and in the tree.

Power at slow and fast
----------------------

``make -j2 MDA3_POWER_JOBS=3 mda3-power-corners`` ran after the release
run on its build, with each corner's runs in a folder of their own:

.. code-block:: text

   corner              partition  its SRAMs  leakage  top own  leakage   all mW  runs
   typ_1p20V_25C           63.60      12.43    0.013     8.88    0.008    263.3  build/signoff
   slow_1p08V_125C         52.51      10.42    0.058     7.27    0.038    217.3  build/signoff-power-slow
   fast_1p32V_m40C         77.97      15.75    0.029    10.88    0.017    322.8  build/signoff-power-fast

Against release 2.0's layouts (run 077: 259.1, 314.0 and 386.1 mW) the
core draws about 16% less at every corner.

SRAM power from the counts
--------------------------

``make mda3-sram-power`` on the same build:

.. code-block:: text

   corner typ_1p20V_25C, workload 118944.8 ns (mda3_channel)
   instance                                         edges   reads  writes  counts mW   duty mW  sign-off  /counts   /duty
   u_histogram.g_lane[0].u_bank.u_sram.u_macro      33386    9513   13847      5.974     3.887     3.955    0.662   1.017
   u_histogram.g_lane[1].u_bank.u_sram.u_macro      33386    9630   13887      6.011     3.929     3.999    0.665   1.018
   u_histogram.g_lane[2].u_bank.u_sram.u_macro      33386    9635   13943      6.028     3.953     4.022    0.667   1.017
   u_minmax.u_ram.u_macro                             778     128     383      0.258     0.400     0.403    1.565   1.008
   u_window.u_window.u_ram_high.u_macro              7821     248     256      0.240     0.004     0.024    0.100   6.111
   u_window.u_window.u_ram_low.u_macro               7821     248     256      0.240     0.004     0.023    0.094   5.775
   all                                                                        18.751    12.178    12.426    0.663   1.020
   corner typ_1p20V_25C, workload 32546.7 ns (mda3_top)
   u_readout.g_bank[0].u_sram.u_macro                4882     256     256      0.890     0.098     0.140    0.158   1.433
   u_readout.g_bank[1].u_sram.u_macro                4882     256     256      0.890     0.098     0.137    0.154   1.398
   all                                                                         1.779     0.196     0.278    0.156   1.416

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
     - 15.75
     - 10.42
     - 1.50
     - 0.23
     - 239.9
     - 217.3
   * - typical
     - 18.75
     - 12.43
     - 1.78
     - 0.28
     - 290.1
     - 263.3
   * - fast
     - 23.63
     - 15.75
     - 2.26
     - 0.39
     - 356.2
     - 322.8

The core from counts is sign-off's core with each partition's SRAMs and
the readout SRAMs replaced by their counted figures, as in run 077. The
counts follow the plan: 0.58 reads and 0.83 writes a hit. Sign-off's
figure still fits the product of the enable duties within 2% at typical,
and now lies 34% under the counts in a partition, where it lay 18% under
in release 2.0, because the skipped reads lower the read enable's duty,
which sign-off squares. On the top's workload the partitions' SRAMs draw
17.9 to 18.3 mW each by their counts; with those in place of the
partition workload's 18.75 mW the core would come to about 287.5 mW, but
the partitions' other power on that workload was not measured, so 290.1 mW
is the figure quoted. By the counts the 290 mW target is not met, by
0.1 mW.

Other checks of the release
---------------------------

* ``make mda3-gating-report`` (final netlists): 3,238 of the top's 3,683
  flops gated (87.9%) behind 38 gates at a 3.9% mean enable rate, and
  6,301 of the partition's 6,643 (94.9%).
* ``make mda3-south-feeds``: 103 columns, 103 fed, the widest unfed run
  under the partitions 73.8 um.
* ``make mda3-contract``: every group in every position, mode and corner
  within its limit; the timestamps 0.0444 / 0.0275 / 0.0181 ns against
  0.0470 / 0.0299 / 0.0204 ns.
* ``make mda3_channel-equiv`` and ``make mda3_top-equiv`` prove the RTL,
  the synthesized and the final netlists equal with ``scan_en`` held at 0.
* ``make handoff`` then packaged the 20 views of release 2.1 from this
  build, with ``runs/signoff.csv`` set aside so that the manifest names
  ``a9230d0`` without local changes.
* The partition's ``VSS`` drop rose from 0.084% to 0.123% (at a repair
  buffer 10 um in from the partition's west edge) and its worst current
  density from 0.62 to 0.72 of the limit, both on Via1; the cause was not
  traced. Both levels together stay at 0.172% against 3%.

What failed or was not run
--------------------------

* Sign-off's power check passes under the pending rows
  ``mda3_channel:power:total`` and ``mda3_top:power:total``, and notes that
  nothing fails under them in signoff 1.6d. Its SRAM figures are still the
  product of the enable duties (a bank 3.96 to 4.02 mW against about 6 mW
  from its counts), so the rows stay.
* Sign-off's rtl check rests 400 of the partition's 21,769 compare points
  (the lanes' multiplier products) on 20,000 random cycles. The project's
  own equivalence check above is a full proof.
* The kit's density rules and the stricter antenna deck were not run.

Hand-off manifest
-----------------

The manifest of ``build/handoff``, without its second line, which names
the tools' versions (``tools/README.rst`` lists them):

.. code-block:: text

   # Olivenite-MDA release 2.1 (MDA3) hand-off, commit a9230d0
   # sha256, bytes, file, source, made by
   b33663fe1b7a9f4517257997fabfe1fc9b04b65ddf0d96d935bba313a354afec 174417 mda3_channel/mda3_channel.lef build/mda3_channel/views/mda3_channel.lef mda3_channel-views
   9e5a7f986372235e6eda3558d3521126ce3003e790772467c441ecb77c26bde5 1389572 mda3_channel/mda3_channel_slow.lib build/mda3_channel/views/mda3_channel_slow.lib mda3_channel-views
   de79c95881efb1d14d0568e0a14d154c9aefc7477274afaede2202d006c6628d 1392484 mda3_channel/mda3_channel_typical.lib build/mda3_channel/views/mda3_channel_typical.lib mda3_channel-views
   28e3428254fb6340deccf466a514304bf6d36890544dca1fe1fa862168d6b988 1393230 mda3_channel/mda3_channel_fast.lib build/mda3_channel/views/mda3_channel_fast.lib mda3_channel-views
   8719d01a351f1ffbd2794c5b1f57b2be419ae3e1bdbb9d6266e875d40c3ab2ae 75080524 mda3_channel/mda3_channel.gds build/mda3_channel/final/mda3_channel.gds mda3_channel-finish
   4a4c0d8111510c4a4a6a0de9afa7f7627bd88109016ca34f912a692d127a5d33 9717587 mda3_channel/mda3_channel.v build/mda3_channel/final/mda3_channel.v mda3_channel-finish
   3aa634c003829f43c01f95c1630fe5e952a93809f31dd8c84c046384ae29e835 65408073 mda3_channel/mda3_channel_slow.spef build/mda3_channel/final/mda3_channel_slow.spef mda3_channel-finish
   487ed391ee009ecb2b56ab50228470364b0c116fc1919b4a6351c9ce6a02eb89 65235516 mda3_channel/mda3_channel_typical.spef build/mda3_channel/final/mda3_channel_typical.spef mda3_channel-finish
   6a5e45f807c63fef6907110f6221bfd2a1a826cf896f5256febcec03881aaa20 65447656 mda3_channel/mda3_channel_fast.spef build/mda3_channel/final/mda3_channel_fast.spef mda3_channel-finish
   322ca41d9bed02b20ecbe9d3e3f67f1e2ff910081a1e57607946fbf8facb41b7 4773 mda3_channel/func.sdc build/mda3/src/constraints/mda3_channel/func.sdc mda3-sources
   0ef27aa2ca2aa21d93de8d1ac7e17bc8aad5719b06a5069e916cb79491428a53 3400 mda3_channel/shift.sdc build/mda3/src/constraints/mda3_channel/shift.sdc mda3-sources
   bd11c1dc325835a8688c0e90ed0602d988b132af39911eec61891730a8eea393 110974534 mda3_top/mda3_top.gds build/mda3_top/final/mda3_top.gds mda3_top-finish
   eb709692c28e5b1e529711e72959839c86b7ebfb43ff0e7194b5a7617bceb0bf 5770573 mda3_top/mda3_top.v build/mda3_top/final/mda3_top.v mda3_top-finish
   d6ad652941b3709bcc2e4ae99423000e90958ac3e8682203e4f04ed156cc7db6 37326758 mda3_top/mda3_top_slow.spef build/mda3_top/final/mda3_top_slow.spef mda3_top-finish
   ff1465ae7ebb36a0e370b7392800e35258d605f5ab0ecbdf6dadf326d30cd2c6 37326755 mda3_top/mda3_top_typical.spef build/mda3_top/final/mda3_top_typical.spef mda3_top-finish
   f13abd0449147c703863b84347b7754d9125de7368225b9fac54a188a3aa9c8b 37326758 mda3_top/mda3_top_fast.spef build/mda3_top/final/mda3_top_fast.spef mda3_top-finish
   71f2c0537d0429814879e8ecf593cf27bc317fb47302814b1dfbb28915539f0d 3147 mda3_top/func.sdc build/mda3/src/constraints/mda3_top/func.sdc mda3-sources
   ec13b61aab2d80605f5501a39e385d1722f9f046fdc3a0c74c7200811ecbc1f9 3220 mda3_top/shift.sdc build/mda3/src/constraints/mda3_top/shift.sdc mda3-sources
   9cfed645892e23a8b09bb3de848844a10c8a9f130c95fd37bd7696fb77d98333 31109 budgets.rst doc/budgets.rst checkout
   a2f9bb7a7febe3a262b3d26ca04281c2bd8e68a4afac05d7d96c750868f198ce 11320 mda3_top/htree.tcl build/mda3/src/flow/mda3_top/htree.tcl mda3-sources
