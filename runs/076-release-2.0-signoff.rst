076: release 2.0 signed off from a clean checkout
=================================================

``RECORD=1 make signoff`` ran on a clean checkout of ``b775f77`` with an
empty build folder, from 23:58 to 01:18 (80 minutes), with release 1.x and
MDA3 as two pipelines side by side at four layout threads and six sign-off
jobs each. Every level was rebuilt from its sources, the ECO top by its
script, and every own check ran on the result.

.. code-block:: text

   channel-signoff: SIGNOFF PASS mda_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   top-signoff: SIGNOFF PASS mda_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   eco-signoff: SIGNOFF PASS mda_top_eco: 31 passed; not applicable: rebuilt, faults, record
   mda3-channel-signoff: SIGNOFF PASS mda3_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   mda3-top-signoff: SIGNOFF PASS mda3_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   pass  release-checksums (0 s)

All 42 steps passed, the release 1.x checksums among them: release 1.0's
and 1.1's final DEFs came out with run 056's checksums. The MDA3 final DEFs
have the same checksums as the candidate build made from the same sources
beforehand, so the release build repeats exactly at four threads.

What the release holds
----------------------

The partition has the hop output budget of run 069 (``-max 2.3`` ns) on the
placer's own placement. The unit regions of run 069 are left out, because
the tree they needed moved the partition's registers so that no top tree
kept the balance within 0.05 ns (runs 072, 075). The top has the buffers at
the partition pins of run 070, the south-row ground stubs and the routed
balance of run 072, and the flow's ``sg13g2_buf_1`` port buffers on the
timestamps. Those give the timestamp pins up to 0.131 ns of edge at slow
against the contract's 0.054 ns. ``signoff/pending`` lists it
(``mda3_top_contract_timestamps``), and the contract check reports the
group as open and every other group as met.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 067
     - Run 076
   * - Partition setup / hold in sign-off (ns)
     - +0.315 / +0.057
     - +0.040 / +0.071
   * - Top setup / hold in sign-off (ns)
     - +0.335 / +0.094
     - +0.410 / +0.080
   * - Flat setup / hold, both modes, every corner and position (ns)
     - +0.312 / +0.023
     - +0.008 / +0.057
   * - Top tree against the partitions' registers, slow / fast (ns)
     - 0.016 / 0.039
     - 0.017 / 0.018
   * - Tap spread, slow / fast (ns)
     - 0.019 / 0.007
     - 0.001 / 0.001
   * - Insertion, slow / fast (ns)
     - 2.290 / 0.960
     - 2.520 / 1.052
   * - Skew, slow / fast (ns)
     - 0.470 / 0.213
     - 0.486 / 0.229
   * - Worst input edge at a partition pin, slow (ns; timestamps aside)
     - 1.479
     - 0.041
   * - Worst scan output load (fF)
     - 243
     - 18
   * - Drop, VDD / VSS, both levels
     - 0.146% / 0.564%
     - 0.121% / 0.131%
   * - Worst current density (of the LEF's limit)
     - 0.50
     - 0.62 (partition, VSS, Via1)
   * - Hold buffers, partition / top
     - 1.22% / 1.46%
     - 1.33% / 1.51%
   * - Cells routed, partition / top
     - 58,362 / 28,515
     - 58,284 / 28,533
   * - Power, typical, workload (mW)
     - 307.7
     - 314.0

The partition's register-to-register paths are now thin: +0.040 ns in its
sign-off and +0.008 ns in flat timing, on a histogram bank's read data into
the three-bank readout sum. The new output budget takes 0.4 ns from the
sender's outputs, and on this placement the repair at global route gave
less to the readout sum than in run 067.

The hand-off of release 2.0 was packaged from this build afterwards
(``make handoff``, 20 views and the manifest). Its manifest names
``b775f77 with local changes``, the changes being the figures that
``--record`` had written to ``runs/signoff.csv`` in that checkout, which
are committed after it. The pictures of the routed and placed levels and
the partition's congestion map were drawn from this build.

Not run: the kit's density rules, power at corners other than typical, and
the stricter antenna deck.
