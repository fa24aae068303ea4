Releases 1.0, 1.1 and 2.0
=========================

Releases 1.0 and 1.1 are the core at one event lane a channel, with the
levels ``mda_channel`` and ``mda_top`` (release 1.0) and ``mda_top_eco``
(release 1.1's top). Their figures and notes stand here as the README gave
them at release 1.1. Both releases still build from this checkout, and
``make signoff`` checks that their final DEFs keep run 056's checksums.
Release 2.0 is the three-lane derivative MDA3 as signed off on commit
``b775f77`` (run 076). Its table and notes follow as the README gave them;
it rebuilds from that commit, since release 2.1 changes MDA3's sources on
main.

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
   :alt: Routed top of release 1.1, 5,916 x 1,183 um, with the four partitions (run 056)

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
