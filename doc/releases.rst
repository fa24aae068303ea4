Releases 1.0, 1.1, 2.0 and 2.1
==============================

Releases 1.0 and 1.1 are the core at one event lane a channel, with the
levels ``mda_channel`` and ``mda_top`` (release 1.0) and ``mda_top_eco``
(release 1.1's top). Their figures and notes stand here as the README gave
them at release 1.1, from the layouts of run 056. Since release 2.1.1 their
tops carry the reset mends of the README's section on that release, so the
checkout builds the mended tops, and ``make signoff`` checks that their final
DEFs keep run 086's checksums (the partition's keeps run 056's). Release 2.0
is the three-lane derivative MDA3 as signed off on commit ``b775f77`` (run
076), and it rebuilds from that commit. Release 2.1 is MDA3 at lower power,
signed off on commit ``a9230d0`` (run 084), and it rebuilds from that
commit. Their tables and notes follow as the README gave them.

Release 2.1, signed off
-----------------------

.. image:: images/mda3_top_2.1.png
   :alt: Routed MDA3 top of release 2.1, 7,120 x 1,425 um, with the four partitions (run 084)

Release 2.1 is signed off on commit ``a9230d0``. One ``RECORD=1 make signoff``
on a clean checkout of that commit (run 084, 2026-12-23) gave SIGNOFF PASS
at all five configurations (``mda_channel``, ``mda_top``, ``mda_top_eco``,
``mda3_channel``, ``mda3_top``), every own check of both families passed, and
release 1.0's and 1.1's final DEFs came out with run 056's checksums. The
commits after ``a9230d0`` change only documents, pictures, run records,
``signoff/pending``'s wording, ``runs/ci_times.csv`` and ``runs/signoff.csv``.
Release 2.1's RTL changes are all in the derivative's patches (plan,
section "Lower power (release 2.1)").

Power figures are sign-off's estimates on the bench workload, which runs
every lane of every channel in every cycle. Release 2.0's figures are from
its release build (run 076) and its corner runs (run 077).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.0
     - Release 2.1
     - Run
   * - Sign-off, partition and top
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (29 and 30 checks), DRC and LVS clean
     - 084
   * - Power, typical, core (goal in ``signoff/mda3_top.toml``)
     - at most 290 mW
     - 314.0 mW
     - 263.3 mW: 63.60 mW a partition, 8.88 mW the top's own
     - 084
   * - Power from the SRAMs' counted accesses, typical
     - (beside sign-off's)
     - about 333 mW
     - 290.1 mW (slow 239.9, fast 356.2)
     - 084
   * - Power at slow and fast, core
     - (reported)
     - 259.1 and 386.1 mW
     - 217.3 and 322.8 mW
     - 084
   * - Partition flat setup, register to register
     - at least +0.1 ns
     - +0.008 ns
     - +0.235 ns
     - 084
   * - Timestamp edge at the partition pins
     - within the contract
     - 0.131 ns against 0.054 ns (open)
     - 0.0444 ns against 0.0470 ns at slow, every group, position, mode and corner met
     - 084
   * - Ground strap columns feeding the south row
     - all
     - 83 of 103
     - 103 of 103
     - 084
   * - Hop hold and timestamp input budgets
     - hold for any tree within the specification
     - summed on the present tree (``-min -0.4``, ``-max 3.4``)
     - ``-min -0.51`` and ``-max 3.68``
     - 082, 084
   * - Setup, slow, extracted, 5% OCV
     - not negative
     - partition +0.040 ns, top +0.410 ns
     - partition +0.237 ns, top +0.171 ns
     - 084
   * - Hold, 50 ps
     - not negative
     - partition +0.071 ns, top +0.080 ns
     - partition +0.062 ns, top +0.074 ns
     - 084
   * - Flat setup and hold across both levels
     - not negative
     - +0.008 / +0.057 ns
     - +0.158 ns (top's own; partitions +0.235 ns) / +0.041 ns
     - 084
   * - Skew
     - at most 0.6 ns
     - 0.486 / 0.229 ns
     - 0.484 / 0.246 ns (slow / fast)
     - 084
   * - Top tree against the partitions' registers
     - within 0.05 ns
     - 0.017 / 0.018 ns
     - 0.044 / 0.049 ns
     - 084
   * - Tap arrivals, insertion delay
     - within 0.1 ns, at most 5.1 ns
     - 0.001 ns, 2.520 ns
     - 0.016 ns, 2.337 ns (slow)
     - 084
   * - Hold buffers
     - under 2% of cell area a level
     - 1.33% and 1.51%
     - 1.43% partition, 1.90% top
     - 084
   * - Static IR drop, both levels
     - 3% (1.5% a level)
     - VDD 0.121%, VSS 0.131%
     - VDD 0.112%, VSS 0.172%
     - 084
   * - DC current density
     - within the LEF's limits
     - at most 0.62
     - at most 0.72 (partition, VSS, Via1)
     - 084
   * - Coverage
     - 90% of lines and branches
     - 99.41% / 98.50% top, 99.37% / 98.68% partition
     - 99.41% / 98.35% top, 99.38% / 98.68% partition
     - 084
   * - Mutants
     - 26 of 30 and 14 of 20
     - 28 / 17 top, 26 / 18 partition
     - 28 / 17 top, 27 / 18 partition
     - 084
   * - Cells, partition and top
     - about 47,000 and 22,000 planned
     - 48,262 and 22,125 synthesized
     - 48,921 and 18,482 synthesized; 58,837 and 25,914 placed
     - 084


Power by unit at typical (mW, estimates; ``make mda3-power-by-unit``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0 (run 076)
     - Release 2.1 (run 084)
   * - A partition: histogram banks (``u_histogram``), SRAMs in sign-off
     - 29.29, 18.88
     - 22.98, 11.98
   * - A partition: event lanes (``u_lanes``)
     - 20.95
     - 20.73
   * - A partition: window unit, solver and divider (``u_window``)
     - 11.99
     - 11.93
   * - A partition: result port, timestamp input, minimum/maximum
     - 6.48
     - 6.43
   * - A partition: shared clock tree, control, ties
     - 1.50
     - 1.54
   * - A partition, all (its clock tree)
     - 70.22 (11.30)
     - 63.60 (11.47)
   * - The top: merge (``u_merge``)
     - 9.54
     - 2.20
   * - The top: receivers (``u_east``, ``u_west``)
     - 8.47
     - 0.49
   * - The top: readout buffer (``u_readout``)
     - 5.23
     - 1.49
   * - The top: shared clock tree
     - 4.21
     - 1.69
   * - The top: registers and sequencer
     - 3.20
     - 0.90
   * - The top: phase stages, crossing, ties
     - 2.51
     - 2.10
   * - The top's own, all
     - 33.16
     - 8.88
   * - Core: four partitions and the top
     - 314.0
     - 263.3


Release 2.0's partition is split on a rebuild of its release commit, which gave run 076's 70.22 mW, and its top from run 079's record of run 076 (run 084 record).

Closed for release 2.1 (runs 077 to 084):

- A histogram bank reads its SRAM only where no kept write supplies the
  count, and skips a write that the next hit overwrites: 0.58 reads and
  0.83 writes a hit against 0.83 and 1.00 (run 078).
- A register stage holds the three banks' counts before the readout sum,
  which took the partition's worst register path from +0.008 ns to
  +0.235 ns flat (runs 078, 084).
- 38 clock gates at the top hold 87.9% of its flops at a 3.9% mean enable
  rate, each enabled by every term that loads its registers (runs 079, 084;
  ``make mda3-gating-report``). 94.9% of the partition's flops were gated
  already.
- The top's tree keeps the H-tree and takes ``sg13g2_buf_2`` leaves where
  they keep the balance: the top's clock tree draws 3.81 mW against
  16.27 mW (runs 080, 083, 084).
- The timestamp pins stand in runs with a gap at every ground column, each
  with an ``sg13g2_buf_4`` port buffer under it: the contract is met, and
  every ground column feeds the south row (runs 081, 084).
- The partition is built to the hop hold and timestamp input budgets that
  hold for any tree within the specification (runs 082, 084).
- The review rows E2, E5 and F1 to F5 each have their test or run
  (``doc/design_review.rst``).

Open:

- Sign-off prices each SRAM access by the product of its enable pins'
  duties, so its SRAM power does not follow the workload's accesses; tried
  again with ``signoff`` 1.6d, it gives the same figures. With the SRAMs
  priced from their counted accesses and the Liberty energies, the core
  comes to 290.1 mW at typical, 0.1 mW over the 290 mW target. The target
  is met by sign-off's figure (263.3 mW), and not by the count estimate
  (``signoff/pending``, rows ``mda3_channel:power:total`` and
  ``mda3_top:power:total``; ``make mda3-sram-power``, run 084).
- Thin: the top tree against the partitions' registers at fast (0.049 ns
  of 0.05 ns) and the top's hold buffers (1.90% of 2%). No tree of the
  trial could be balanced within 0.041 ns on this partition (run 083).
- The partition's idle port registers stay on the free-running clock
  (about 0.5 mW over four partitions), since the port budgets hold their
  clock arrival to the partition's mean (run 079).
- The timestamp minimum stays ``-min -0.3``, 0.01 ns short of the sum for
  any tree at fast; the top's port buffer and wire lie in between (run 082).
- Sign-off's rtl check rests 400 of the partition's 21,769 compare points
  (the lanes' multiplier products) on 20,000 random cycles, not a full
  proof (its note in run 084). The project's own equivalence check (`make
  mda3_channel-equiv`) proves the RTL, the synthesized netlist and the final
  netlist equal with ``scan_en`` held at 0, in the same run.
- Of the ten mutant survivors, top 26 (the reset taken out of the phase
  pipeline's clock gate enable) rests on reasoning alone: the equivalence
  checker and the open tools' model checkers gave no answer (runs 073,
  084). Five others also rest on reasoning (run 073's table).
- The partition's ``VSS`` drop rose from 0.084% to 0.123% and its worst via
  from 0.62 to 0.72 of the current limit; the cause was not traced (run 084).
- ``signoff/pending`` also lists the four levels' hold at placement, before
  hold repair.
- Not run on MDA3: the kit's density rules (the sign-off DRC notes that
  density was not checked, and no fill beyond filler cells is drawn), and
  the stricter antenna deck that the sign-off help describes.


Release 2.0, signed off
-----------------------

.. image:: images/mda3_top_2.0.png
   :alt: Routed MDA3 top of release 2.0, 7,120 x 1,425 um, with the four partitions (run 076)

Release 2.0 is MDA3, signed off on commit ``b775f77``. One ``RECORD=1 make
signoff`` on a clean checkout of that commit (run 076) gave SIGNOFF PASS at
all five configurations (``mda_channel``, ``mda_top``, ``mda_top_eco``,
``mda3_channel``, ``mda3_top``), every own check of both families passed, and
release 1.0's and 1.1's final DEFs came out with run 056's checksums. The
commits after ``b775f77`` change only documents, pictures, run records,
``runs/ci_times.csv`` and ``runs/signoff.csv``. The RTL is frozen at ``4a32f4f`` (release 1.1's with
``LANES`` = 3), and a later RTL change needs its reason from a report, a
review or a failing test.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - MDA3
     - Run
   * - Sign-off, partition
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks), DRC and LVS clean
     - 076
   * - Sign-off, top
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks), DRC and LVS clean on the merged GDS
     - 076
   * - Outline
     - 5:1, fixed at RTL freeze
     - 7,120 x 1,425 um (10.15 mm2); partition 1,530 x 1,375 um
     - 058, 062
   * - Lanes, events per cycle per lane, result interval
     - 3, at least 0.999, at most 128 cycles
     - 3, 1.0, 128 (bench workload)
     - 076
   * - Partition cells
     - about 47,000 planned
     - 48,262 synthesized, 58,284 routed
     - 057, 076
   * - Top cells
     - about 22,000 planned
     - 22,125 synthesized, 28,533 routed
     - 076
   * - Setup, slow, extracted, 5% OCV, 0.2 ns
     - not negative
     - partition +0.040 ns, top +0.410 ns, both modes
     - 076
   * - Hold, 50 ps
     - not negative
     - partition +0.071 ns, top +0.080 ns, every corner
     - 076
   * - Flat setup and hold across both levels
     - not negative in every mode and corner
     - setup +0.008 ns (inside the partitions), top's own +0.427 ns; hold +0.057 ns (``res_data`` at fast)
     - 076
   * - Partition port contract at the top
     - within the partition's constraints
     - met by every group in every position, mode and corner except the timestamps (open, below)
     - 076
   * - Insertion delay
     - at most 5.1 ns
     - 2.520 ns (slow), 1.052 ns (fast)
     - 076
   * - Tap arrivals
     - within 100 ps
     - 1 ps (slow), 1 ps (fast)
     - 076
   * - Skew
     - at most 0.6 ns
     - 0.486 ns (slow), 0.229 ns (fast)
     - 076
   * - Top tree against the partitions' registers
     - within 0.05 ns
     - 0.017 ns (slow), 0.018 ns (fast)
     - 076
   * - Hold buffers
     - under 2% of cell area a level
     - 1.33% partition, 1.51% top
     - 076
   * - Static IR drop
     - 1.5% a level
     - VDD 0.052% + 0.069% = 0.121%, VSS 0.084% + 0.047% = 0.131% (estimates: typical power, SRAMs and partitions by their abstracts)
     - 076
   * - DC current density
     - within the LEF's limits
     - at most 0.62 of the limit (partition, VSS, Via1)
     - 076
   * - Coverage
     - 90% of lines and branches
     - 99.41% and 98.50% (top), 99.37% and 98.68% (partition)
     - 076
   * - Mutants
     - 26 of 30 and 14 of 20
     - top 28 of 30 and 17 of 20, partition 26 of 30 and 18 of 20
     - 076
   * - Power
     - (reported)
     - 314.0 mW in all, 70.2 mW a partition (typical, workload, an estimate); the plan gives it by unit
     - 076

Closed for release 2.0 (runs 069 to 076):

- The top buffers every partition input that it drives (a pair beside each
  pin) and every partition output (one buffer at the pin), so the
  partitions see the budget's ``sg13g2_buf_4`` edge and their constrained
  loads in every position (run 070).
- ``make mda3-contract`` and ``make mda3-flat-timing`` check drive and load at
  every partition pin by group and position against the partition's
  constraints; run 067's top fails it (run 070).
- The hop output budget is derived from the specification's tree limits
  (``-max 2.3`` ns) and the partition is rebuilt on it (run 069).
- The south row's VSS rail is fed every 60 um by TopMetal1 stubs, and the
  top's VSS drop fell from 0.481% to 0.047% (runs 072, 076).
- The tree balance's cause is in the plan, and the balance is 0.017/0.018 ns
  (runs 072, 075, 076).
- Unit regions in the partition's placement were tried and not kept: they
  cut wire by 7% but needed a tree that broke the top's balance; the plan
  records the placement as it is (runs 069, 075).
- Of the eleven surviving mutants, two are proved equivalent and two are
  caught by the partition's bench; the other seven stay with their reasons
  (run 073, ``make mda3-mutant-checks``).
- Power over the plan's estimate is explained by unit, with a corrected
  estimate (plan, section on MDA3; run 074).
- The hand-off views of release 2.0 (``make handoff``) and the integration
  notes' section on MDA3.

Open:

- The timestamps' edge at the partition pins: the top's ``sg13g2_buf_1``
  port buffers give up to 0.131 ns at slow against the contract's 0.054 ns.
  A buffer pair at each pin did not fit the south row (run 070), no cell at
  all failed sign-off's port_buffers check (run 071), and an
  ``sg13g2_buf_4`` at each pin shorted in the trial route (run 071). It needs
  a second row in the south edge channel. ``signoff/pending`` lists it, and
  flat timing keeps these paths at +1.03 ns of setup and +0.49 ns of hold.
- Thin: the partition's register-to-register paths keep +0.040 ns in its
  sign-off and +0.008 ns in flat timing (a histogram bank's read into the
  readout sum), where run 067's partition kept +0.315 ns; the partition
  with unit regions kept +0.360 ns flat but is not released (above).
- The hop hold budget and the timestamp input budget are still summed on
  today's tree; for any tree within the specification they would need
  0.36 ns and 3.68 ns (run 069).
- ``signoff/pending`` also lists the four levels' hold at placement, before
  hold repair.

Not run on MDA3: the kit's density rules (the sign-off DRC notes that
density was not checked, and no fill beyond filler cells is drawn), power
at other corners than typical, and the stricter antenna deck that the
sign-off help describes.

Release 1.1, signed off
-----------------------

.. image:: images/mda_top_eco.png
   :alt: Routed top of release 1.1 with the reset mends of release 2.1.1, 5,916 x 1,183 um, with the four partitions (run 086)

Release 1.1 is **signed off**. One ``make signoff`` from a clean checkout of
commit ``b415790`` (run 056) rebuilt release 1.0's levels from their sources,
made release 1.1's top from them by its ECO, and gave SIGNOFF PASS at
``mda_channel`` (29 checks passed), at release 1.0's ``mda_top`` (30) and at
release 1.1's top, ``mda_top_eco`` (31). Every one of the project's own checks
passed on both tops. The figures below are
those of release 1.1 from that run and its build, commit ``b415790``, unless
a row names another run. The same three configurations gave SIGNOFF PASS
again on a rebuild beside the derivative, whose final DEFs have run 056's
checksums (run 068). Release 1.1 stays the signed-off release. MDA3, the
three-lane derivative, passed sign-off at both levels in its first full pass
(run 067, one build of commit ``4a32f4f`` judged level by level; see the
README); no ``make signoff`` from a clean checkout has run on it yet.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Run, commit
   * - Sign-off, partition
     - SIGNOFF PASS
     - SIGNOFF PASS, DRC and LVS clean
     - 056, ``b415790``
   * - Sign-off, top
     - SIGNOFF PASS
     - SIGNOFF PASS, DRC and LVS clean on the merged GDS, frozen check against release 1.0 passed
     - 056, ``b415790``
   * - Outline
     - 7 mm2 at 5:1, fixed at RTL freeze
     - 5,916 x 1,183 um (6,998,628 um2); partition 1,229 x 1,133 um
     - 056, ``b415790``
   * - Lanes per channel
     - 1 to 4
     - 1, from the trial synthesis
     - 009, ``0ff4cf3``
   * - Events per cycle per lane
     - at least 0.999
     - 1.0 (bench workload)
     - 056, ``b415790``
   * - Result interval at G = 128
     - at most 128 cycles
     - 128 (bench workload)
     - 056, ``b415790``
   * - Partition cells
     - about 28,000 planned, 56,000 at most
     - 32,547 synthesized (31,485 without buffers and ties)
     - 056, ``b415790``
   * - Top cells
     - about 22,000 planned, 44,000 at most
     - 21,961 in the patched synthesis (release 1.0: 22,039); the ECO added 60 cells to release 1.0's layout and removed 2
     - 056, ``b415790``
   * - Partition utilization
     - 62% start
     - 64.8% of the rows routed (621,325 um2 of cells)
     - 056, ``b415790``
   * - Clock
     - 150 MHz, aclk at half
     - 6.666 ns (aclk 13.332 ns, within its 13.333 ns)
     - 056, ``b415790``
   * - Setup, slow, extracted, 5% OCV, 0.2 ns
     - not negative
     - partition +0.264 ns, top +0.031 ns, both modes
     - 056, ``b415790``
   * - Hold, 50 ps
     - not negative
     - partition +0.069 ns, top +0.072 ns, every corner
     - 056, ``b415790``
   * - Flat setup and hold across both levels
     - not negative in every mode and corner
     - setup +0.071 ns (top's own logic, slow), +0.240 ns inside the partitions; hold +0.074 ns
     - 056, ``b415790``
   * - Insertion delay
     - at most 5.1 ns
     - 2.477 ns (slow), 1.054 ns (fast)
     - 056, ``b415790``
   * - Tap arrivals
     - within 100 ps
     - 27 ps (slow), 9 ps (fast)
     - 056, ``b415790``
   * - Skew
     - at most 0.6 ns
     - 0.474 ns (slow), 0.233 ns (fast)
     - 056, ``b415790``
   * - Top tree against the partitions' registers
     - within 0.05 ns
     - 0.046 ns (slow), 0.045 ns (fast)
     - 056, ``b415790``
   * - Hold buffers
     - under 2% of cell area a level
     - 1.31% partition, 1.46% top
     - 056, ``b415790``
   * - Static IR drop
     - 1.5% a level, 3% a rail
     - VDD 0.072% + 0.623% = 0.696%, VSS 0.061% + 0.069% = 0.130% (estimates: typical power, SRAMs and partitions by their abstracts)
     - 056, ``b415790``
   * - DC current density
     - within the LEF's limits
     - at most 0.68 of the limit (top, VDD, Via1)
     - 056, ``b415790``
   * - Coverage
     - 90% of lines and branches
     - 99.41% and 98.49% (top), 99.37% and 98.67% (partition)
     - 056, ``b415790``
   * - Mutants
     - 85% of all, 70% of control
     - top 28 of 30 and 17 of 20, partition 27 of 30 and 18 of 20
     - 056, ``b415790``
   * - Power
     - (reported)
     - 156.8 mW at the top, 32.9 mW a partition (typical, workload)
     - 056, ``b415790``
   * - ECO: cells added, removed, resized, moved
     - goals from the change's estimate: at most 80, 2, 0, 0
     - 60, 2, 0, 0
     - 056, ``b415790``
   * - ECO: nets rerouted
     - goal from the change's estimate: at most 200
     - 137
     - 056, ``b415790``


Thin margins, not misses: the top tree's balance is 0.004 ns inside its
limit at slow and 0.005 ns at fast, as in release 1.0; the top's setup is
+0.031 ns in sign-off on ``aresetn`` into the first flop of its crossing to
``clk`` (``u_crossing.aclock_reset_q``), against +0.032 ns in release 1.0.
``signoff/pending`` lists only the placement-stage hold figures of release
1.0's levels, which the flow's slack check reads before any hold repair.

What was not run: the kit's density rules (the sign-off DRC notes that
density was not checked, and no fill beyond filler cells is drawn), and
power at other corners than typical. The stricter antenna deck that the
sign-off help describes was run once on release 1.1's merged top GDS and
found no marker (run 056).


The change in release 1.1
-------------------------

Release 1.1 is commit ``b415790``. It changes one behaviour at the AXI4-Lite
port: a read of an address that holds no register answers SLVERR with data
0, and a write to an address that holds no register or only read-only fields
(STATUS, DROP_TOTAL, SUBGATE_INDEX, VERSION) answers SLVERR and changes
nothing. Release 1.0 answered OKAY to every access. Everything else is as in
release 1.0 (interface specification, section Register file).

The change was made as an ECO on release 1.0's routed top, which still builds
as before: ``make mda_top-finish`` gives release 1.0's database bit for bit at
four threads, and that database is the ECO's start.

- The RTL change and the testbench change are the patches in ``eco/slverr/``,
  which make applies to copies under ``build/mda_top_eco/src/``. The
  partition is not touched, and the ECO top uses release 1.0's partition
  views.
- The ECO stage (``flow/mda_top_eco/eco.tcl``, with ``cones.py``) synthesizes
  the patched RTL, brings the fan-in cones of the two added flops
  (``u_registers.write_error_q`` and ``read_error_q``) into release 1.0's final
  database as new cells, removes the two tie cells left dead, places the new
  cells with every 1.0 cell locked, routes incrementally below TopMetal1,
  repairs on the extraction, fills, and the final stage extracts each corner,
  writes the netlist and merges the GDS.
- Release 1.0 has no spare cells, so the change uses the base layers and is
  not metal-only. TopMetal1 and TopMetal2, with the H-tree and the grid's
  straps, are kept as they were, as are the pins, the outline, the placement
  of every 1.0 cell and the clock tree; sign-off's frozen check compares
  them with release 1.0's final layout (``signoff/mda_top_eco.toml``).
- The new wires beside the top's slowest flat path, the configuration word
  into the outer partition's stage, took 11 ps of its 9 ps of flat setup
  slack by coupling. The ECO stage buffers 1.0 paths left with less than
  30 ps (three buffers on that path), which brought it to +0.205 ns flat; the
  top's worst flat setup is now +0.071 ns, on ``aresetn``, as in release 1.0.
- The bench adds the bad-address and read-only checks to its runs ``invalid``
  (every word of the 4 kB space, bad and good accesses back to back, byte
  strobes, errors during a run) and ``resets`` (a bad access in the first
  cycle after each reset ends), and stays at 12 runs. Release 1.0's bench
  still runs unchanged on release 1.0's design in ``make signoff``.

The run record is ``runs/056-release-1.1-eco.rst``.

Release 1.0
-----------

Release 1.0 is commit ``68bb7e1``: the commit of run 055, which signed off both
levels from a clean checkout, and of the landing checks' clean run (16
passed, 0 failed). Its top answered OKAY to every AXI4-Lite access. Its
figures, from run 055 on commit ``68bb7e1``:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sign-off, partition
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, DRC and LVS clean
     - 055
   * - Sign-off, top
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks passed, DRC and LVS clean on the merged GDS
     - 055
   * - Outline
     - 7 mm2 at 5:1, fixed at RTL freeze
     - 5,916 x 1,183 um (6,998,628 um2); partition 1,229 x 1,133 um
     - 055
   * - Lanes per channel
     - 1 to 4
     - 1, from the trial synthesis
     - 009
   * - Events per cycle per lane
     - at least 0.999
     - 1.0 (bench workload)
     - 055
   * - Result interval at G = 128
     - at most 128 cycles
     - 128 (bench workload)
     - 055
   * - Partition cells
     - about 28,000 planned, 56,000 at most
     - 32,547 synthesized (31,485 without buffers and ties)
     - 055
   * - Top cells
     - about 22,000 planned, 44,000 at most
     - 22,039 synthesized (20,925 without buffers and ties)
     - 055
   * - Partition utilization
     - 62% start
     - 64.8% of the rows routed (621,325 um2 of cells)
     - 055
   * - Clock
     - 150 MHz, aclk at half
     - 6.666 ns (aclk 13.332 ns, within its 13.333 ns)
     - 055
   * - Setup, slow, extracted, 5% OCV, 0.2 ns
     - not negative
     - partition +0.264 ns, top +0.032 ns, both modes
     - 055
   * - Hold, 50 ps
     - not negative
     - partition +0.069 ns, top +0.072 ns, every corner
     - 055
   * - Flat setup and hold across both levels
     - not negative in every mode and corner
     - setup +0.009 ns (top's own logic, slow), +0.240 ns inside the partitions; hold +0.074 ns; budgets beside each group in the budget sheet
     - 055
   * - Insertion delay
     - at most 5.1 ns
     - 2.477 ns (slow), 1.054 ns (fast)
     - 055
   * - Tap arrivals
     - within 100 ps
     - 27 ps (slow), 9 ps (fast)
     - 055
   * - Skew
     - at most 0.6 ns
     - 0.474 ns (slow), 0.233 ns (fast)
     - 055
   * - Top tree against the partitions' registers
     - within 0.05 ns
     - 0.046 ns (slow), 0.045 ns (fast)
     - 055
   * - Hold buffers
     - under 2% of cell area a level
     - 1.31% partition, 1.47% top
     - 055
   * - Static IR drop
     - 1.5% a level, 3% a rail
     - VDD 0.072% + 0.623% = 0.696%, VSS 0.061% + 0.069% = 0.130% (estimates: typical power, SRAMs and partitions by their abstracts)
     - 055
   * - DC current density
     - within the LEF's limits
     - at most 0.68 of the limit (top, VDD, Via1)
     - 055
   * - Coverage
     - 90% of lines and branches
     - 99.40% and 98.47% (top), 99.37% and 98.67% (partition)
     - 055
   * - Mutants
     - 85% of all, 70% of control
     - top 28 of 30 and 17 of 20, partition 27 of 30 and 18 of 20
     - 055
   * - Power
     - (reported)
     - 156.8 mW at the top, 32.9 mW a partition (typical, workload)
     - 055


Closed since the RTL freeze, each with its run: the partition's port
budgets, re-derived from the routed tree (050); the top's RTL check, which
paired a lane-enable bit by name with another channel's (051); the
partitions' assertions, which now wait for a first reset, so the top's
gate-level simulation passes; the t0 quotient over the whole exponent range,
with the bench run ``flat_counts`` back in the run list; the partition's own
bench, which kills its drain-flag and hop-preference mutants (052); the
interface's requests that meet, with three RTL faults found and fixed
(review T2 to T4); the H-tree's TopMetal2 spacing (031, 054) and the top
tree's balance to the partitions (032, 053).

In release 1.0 the top's worst setup was +0.032 ns in sign-off, on ``aresetn``
into ``u_crossing.aclock_reset_q``, and +0.009 ns in flat timing, on the
configuration word to the outer partition's stage (``u_sequencer.rewrite_q``
to ``g_stage[3].u_stage.data_q[8]``), which sign-off read at +0.086 ns. The
record of run 055 put both figures on the second path; sign-off's report of
that run gives the first. The stricter antenna deck that the sign-off help
describes was run once on release 1.0's merged top GDS and found no marker
(run 055).

Release 1.0's RTL freeze
------------------------

The RTL was frozen at commit ``96f33e8``. Each change since has its reason
from a failing check or run, named in its commit: the lane-enable bits as a
packed vector (sign-off's RTL check, run 051), the assertions' wait for a
first reset (the top's gate-level simulation, run 030), the divider's 96-bit
t0 quotient (bench run ``flat_counts``), and the register file and sequencer
fixes for a write that meets ``rst_n``, RUNNING while a run waits, and W for a
run that waits for a drain (bench run ``collisions``). The outline stayed as
frozen: the partition's cell area grew from 600,724 to 621,325 um2 with the
divider, so it now runs at 64.8% of its rows.


Release 1.1's hand-off
----------------------

``make handoff-1.1`` builds release 1.1 from a clean checkout and collects these
views in ``build/handoff-1.1/``, with a ``MANIFEST`` that names the release and the
commit and gives each file's checksum. The integration notes
(``doc/integration.rst``) describe them.

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - Partition abstract, ``mda_channel.lef``
     - ``make mda_channel-views``
   * - Partition Liberty at slow, typical and fast
     - ``make mda_channel-views``
   * - Partition GDS and netlist
     - ``make mda_channel-finish``
   * - Partition parasitics at slow, typical and fast
     - ``make mda_channel-finish``
   * - Partition constraints, ``func`` and ``shift``
     - ``constraints/mda_channel/``
   * - Top GDS with the partitions merged, and netlist
     - ``make mda_top_eco-finish``
   * - Top parasitics at slow, typical and fast
     - ``make mda_top_eco-finish``
   * - Top constraints, ``func`` and ``shift``
     - ``constraints/mda_top/``
   * - Budget sheet
     - ``doc/budgets.rst``
   * - H-tree script
     - ``flow/mda_top/htree.tcl``
   * - All of the above and the manifest
     - ``make handoff-1.1``
