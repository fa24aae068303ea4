# Olivenite-MDA

Olivenite-MDA is the four-channel modulation-domain analyzer core of a
frequency-versus-time counter ASIC, in IHP SG13G2 at 150 MHz. Each channel
fits event count against time over a sliding window of sub-gates and reports
frequency, period and a fitted event time every sub-gate, with a histogram of
event periods and a minimum/maximum table per time bin. The top adds the phase
difference of every channel pair, sends results on a 64-bit valid/ready stream
and takes its configuration over AXI4-Lite. The design has two levels: the top
`mda_top` and four copies of the hardened partition `mda_channel`. Release
1.x runs one event lane per channel; MDA3, its three-lane derivative with
the levels `mda3_top` and `mda3_channel`, is in development beside it.

![Routed top of release 1.1, 5,916 x 1,183 um, with the four partitions (run 056)](doc/images/mda_top_eco.png)

The documents are in `doc/`: the plan (`plan.rst`), the interface
specification (`interface.rst`), the budget sheet (`budgets.rst`), integration
notes (`integration.rst`), the review table (`design_review.rst`), the window
pipeline's schedule (`window_pipeline.rst`) and the reference model
(`model.rst`). Run numbers refer to `runs/runs.csv` and its records.

## Status

Release 1.1 is **signed off**. One `make signoff` from a clean checkout of
commit `b415790` (run 056) rebuilt release 1.0's levels from their sources,
made release 1.1's top from them by its ECO, and gave SIGNOFF PASS at
`mda_channel` (29 checks passed), at release 1.0's `mda_top` (30) and at
release 1.1's top, `mda_top_eco` (31). Every one of the project's own checks
passed on both tops. The figures below are
those of release 1.1 from that run and its build, commit `b415790`, unless
a row names another run. The same three configurations gave SIGNOFF PASS
again on a rebuild beside the derivative, whose final DEFs have run 056's
checksums (run 068). Release 1.1 stays the signed-off release. MDA3, the
three-lane derivative, passed sign-off at both levels in its first full pass
(run 067, one build of commit `4a32f4f` judged level by level; section MDA3
below); no `make signoff` from a clean checkout has run on it yet.

| Target | Limit | Release 1.1 | Run, commit |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, DRC and LVS clean | 056, `b415790` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, DRC and LVS clean on the merged GDS, frozen check against release 1.0 passed | 056, `b415790` |
| Outline | 7 mm2 at 5:1, fixed at RTL freeze | 5,916 x 1,183 um (6,998,628 um2); partition 1,229 x 1,133 um | 056, `b415790` |
| Lanes per channel | 1 to 4 | 1, from the trial synthesis | 009, `0ff4cf3` |
| Events per cycle per lane | at least 0.999 | 1.0 (bench workload) | 056, `b415790` |
| Result interval at G = 128 | at most 128 cycles | 128 (bench workload) | 056, `b415790` |
| Partition cells | about 28,000 planned, 56,000 at most | 32,547 synthesized (31,485 without buffers and ties) | 056, `b415790` |
| Top cells | about 22,000 planned, 44,000 at most | 21,961 in the patched synthesis (release 1.0: 22,039); the ECO added 60 cells to release 1.0's layout and removed 2 | 056, `b415790` |
| Partition utilization | 62% start | 64.8% of the rows routed (621,325 um2 of cells) | 056, `b415790` |
| Clock | 150 MHz, aclk at half | 6.666 ns (aclk 13.332 ns, within its 13.333 ns) | 056, `b415790` |
| Setup, slow, extracted, 5% OCV, 0.2 ns | not negative | partition +0.264 ns, top +0.031 ns, both modes | 056, `b415790` |
| Hold, 50 ps | not negative | partition +0.069 ns, top +0.072 ns, every corner | 056, `b415790` |
| Flat setup and hold across both levels | not negative in every mode and corner | setup +0.071 ns (top's own logic, slow), +0.240 ns inside the partitions; hold +0.074 ns | 056, `b415790` |
| Insertion delay | at most 5.1 ns | 2.477 ns (slow), 1.054 ns (fast) | 056, `b415790` |
| Tap arrivals | within 100 ps | 27 ps (slow), 9 ps (fast) | 056, `b415790` |
| Skew | at most 0.6 ns | 0.474 ns (slow), 0.233 ns (fast) | 056, `b415790` |
| Top tree against the partitions' registers | within 0.05 ns | 0.046 ns (slow), 0.045 ns (fast) | 056, `b415790` |
| Hold buffers | under 2% of cell area a level | 1.31% partition, 1.46% top | 056, `b415790` |
| Static IR drop | 1.5% a level, 3% a rail | VDD 0.072% + 0.623% = 0.696%, VSS 0.061% + 0.069% = 0.130% (estimates: typical power, SRAMs and partitions by their abstracts) | 056, `b415790` |
| DC current density | within the LEF's limits | at most 0.68 of the limit (top, VDD, Via1) | 056, `b415790` |
| Coverage | 90% of lines and branches | 99.41% and 98.49% (top), 99.37% and 98.67% (partition) | 056, `b415790` |
| Mutants | 85% of all, 70% of control | top 28 of 30 and 17 of 20, partition 27 of 30 and 18 of 20 | 056, `b415790` |
| Power | (reported) | 156.8 mW at the top, 32.9 mW a partition (typical, workload) | 056, `b415790` |
| ECO: cells added, removed, resized, moved | goals from the change's estimate: at most 80, 2, 0, 0 | 60, 2, 0, 0 | 056, `b415790` |
| ECO: nets rerouted | goal from the change's estimate: at most 200 | 137 | 056, `b415790` |

Thin margins, not misses: the top tree's balance is 0.004 ns inside its
limit at slow and 0.005 ns at fast, as in release 1.0; the top's setup is
+0.031 ns in sign-off on `aresetn` into the first flop of its crossing to
`clk` (`u_crossing.aclock_reset_q`), against +0.032 ns in release 1.0.
`signoff/pending` lists only the placement-stage hold figures of release
1.0's levels, which the flow's slack check reads before any hold repair.

What was not run: the kit's density rules (the sign-off DRC notes that
density was not checked, and no fill beyond filler cells is drawn), and
power at other corners than typical. The stricter antenna deck that the
sign-off help describes was run once on release 1.1's merged top GDS and
found no marker (run 056).

## MDA3, the three-lane derivative

MDA3 is the same core at three lanes per channel (`LANES` = 3), with the
levels `mda3_top` and `mda3_channel` (instances `u_ch0` to `u_ch3`). A
channel takes all three timestamps of a cycle, with one histogram bank per
lane, so the core holds 26 SRAMs. It has release 1.1's function, the
register file's error responses included; its differences at the ports are
in the interface specification (section on MDA3). Its sources are a tree
that make derives from release 1.1's files and the patches in `mda3/`
(`make mda3-sources`; plan, section on MDA3), and its targets are named
`mda3_channel-*`, `mda3_top-*` and `mda3-*`.

![Routed MDA3 top, 7,120 x 1,425 um, with the four partitions (run 067)](doc/images/mda3_top.png)

**RTL freeze.** The derivative's RTL is frozen at commit `4a32f4f`, with the
outline 7,120 x 1,425 um and partitions of 1,530 x 1,375 um, which sign-off
holds as goals. Its RTL is release 1.1's with `LANES` = 3 and has not changed
since `6793fe6`; a later RTL change needs its reason from a report, a review
or a failing test.

**Status: signed off in its first full pass, not yet released.** Both
levels gave SIGNOFF PASS and every own check passed. The figures are those of
run 067, one build of commit `4a32f4f`, unless a row names another run.

| Target | Limit | MDA3 | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (29 checks), DRC and LVS clean | 067 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (30 checks), DRC and LVS clean on the merged GDS | 067 |
| Outline | 5:1, fixed at RTL freeze | 7,120 x 1,425 um (10.15 mm2); partition 1,530 x 1,375 um | 058, 062 |
| Lanes, events per cycle per lane, result interval | 3, at least 0.999, at most 128 cycles | 3, 1.0, 128 (bench workload) | 067 |
| Partition cells | about 47,000 planned | 48,262 synthesized, 58,362 routed | 057, 067 |
| Top cells | about 22,000 planned | 22,126 synthesized, 28,515 routed | 067 |
| Partition utilization | 62% start | 55.9% at the floorplan, 62.1% routed | 065 |
| Setup, slow, extracted, 5% OCV, 0.2 ns | not negative | partition +0.315 ns, top +0.335 ns, both modes | 067 |
| Hold, 50 ps | not negative | partition +0.057 ns, top +0.094 ns, every corner | 067 |
| Flat setup and hold across both levels | not negative in every mode and corner | setup +0.312 ns (inside the partitions), top's own +0.333 ns; hold +0.023 ns (`res_data` at fast) | 067 |
| Insertion delay | at most 5.1 ns | 2.290 ns (slow), 0.960 ns (fast) | 067 |
| Tap arrivals | within 100 ps | 19 ps (slow), 7 ps (fast) | 067 |
| Skew | at most 0.6 ns | 0.470 ns (slow), 0.213 ns (fast) | 067 |
| Top tree against the partitions' registers | within 0.05 ns | 0.016 ns (slow), 0.039 ns (fast) | 067 |
| Partition stages (finding D3) | margin in both cycles, strobe in the same cycle | into the stage +1.23 ns routed (run 063); stage to partition at least +1.78 ns flat (worst input to register, run 067); bench `windows` checks the strobe | 063, 067 |
| Hold buffers | under 2% of cell area a level | 1.22% partition, 1.46% top | 067 |
| Static IR drop | 1.5% a level | VDD 0.068% + 0.078% = 0.146%, VSS 0.083% + 0.481% = 0.564% (estimates: typical power, SRAMs and partitions by their abstracts) | 067 |
| DC current density | within the LEF's limits | at most 0.50 of the limit (top, VDD, Metal1 at cell pins); the top's Via1 is no longer the worst | 067 |
| Coverage | 90% of lines and branches | 99.41% and 98.50% (top), 99.37% and 98.68% (partition) | 067 |
| Mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 17 of 20, partition 26 of 30 and 18 of 20 | 067 |
| Power | (reported) | 307.7 mW in all, 69.1 mW a partition (typical, workload; the plan estimated 225 and 50 mW) | 067 |

Closed in this pass: the trial synthesis and the plan's sizes (run 057),
the outline from the first placement (runs 058, 062), a partition that
routes clean at 1,530 x 1,375 um with three 45 um bank channels (runs 059 to
061, 065), the top on the derivative's outline with the H-tree found by
query, the grid sized for the derivative's power (D2) and the partition
stages placed for both cycles (D3) (runs 062, 063), and every own check on
the derivative (run 067). The review findings D1 to D4 each name their
run in `doc/design_review.rst`.

Open, for closure and release: the derivative is not released and has no
hand-off (`make handoff` builds release 1.1); the top tree's balance keeps
only 0.011 ns at fast; the hop output budget is thin by its derivation
(1.88 ns against 1.9 ns on this tree, 1.92 ns on the top of run 063); the
partition's placement differs from the plan (the lanes do not sit above
their timestamp pins, and some of banks 0 and 1's logic lies under the SRAM
column, whose nets are buffered round it); the top drives the partitions'
configuration, control and reset pins with more slew than the budget's
driver; a scan output of one top build read 235 fF against the 194 fF in the
partition's constraints; power came out 37% over the plan's estimate. Five of
the top's 50 drawn mutants and six of the partition's survive (bars met);
run 067 gives each one's reason, which is reasoning, not a proof. `signoff/pending` lists only the two
levels' hold at placement, before hold repair.

## Release 1.1

Release 1.1 is commit `b415790`. It changes one behaviour at the AXI4-Lite
port: a read of an address that holds no register answers SLVERR with data
0, and a write to an address that holds no register or only read-only fields
(STATUS, DROP_TOTAL, SUBGATE_INDEX, VERSION) answers SLVERR and changes
nothing. Release 1.0 answered OKAY to every access. Everything else is as in
release 1.0 (interface specification, section Register file).

The change was made as an ECO on release 1.0's routed top, which still builds
as before: `make mda_top-finish` gives release 1.0's database bit for bit at
four threads, and that database is the ECO's start.

- The RTL change and the testbench change are the patches in `eco/slverr/`,
  which make applies to copies under `build/mda_top_eco/src/`. The
  partition is not touched, and the ECO top uses release 1.0's partition
  views.
- The ECO stage (`flow/mda_top_eco/eco.tcl`, with `cones.py`) synthesizes
  the patched RTL, brings the fan-in cones of the two added flops
  (`u_registers.write_error_q` and `read_error_q`) into release 1.0's final
  database as new cells, removes the two tie cells left dead, places the new
  cells with every 1.0 cell locked, routes incrementally below TopMetal1,
  repairs on the extraction, fills, and the final stage extracts each corner,
  writes the netlist and merges the GDS.
- Release 1.0 has no spare cells, so the change uses the base layers and is
  not metal-only. TopMetal1 and TopMetal2, with the H-tree and the grid's
  straps, are kept as they were, as are the pins, the outline, the placement
  of every 1.0 cell and the clock tree; sign-off's frozen check compares
  them with release 1.0's final layout (`signoff/mda_top_eco.toml`).
- The new wires beside the top's slowest flat path, the configuration word
  into the outer partition's stage, took 11 ps of its 9 ps of flat setup
  slack by coupling. The ECO stage buffers 1.0 paths left with less than
  30 ps (three buffers on that path), which brought it to +0.205 ns flat; the
  top's worst flat setup is now +0.071 ns, on `aresetn`, as in release 1.0.
- The bench adds the bad-address and read-only checks to its runs `invalid`
  (every word of the 4 kB space, bad and good accesses back to back, byte
  strobes, errors during a run) and `resets` (a bad access in the first
  cycle after each reset ends), and stays at 12 runs. Release 1.0's bench
  still runs unchanged on release 1.0's design in `make signoff`.

The run record is `runs/056-release-1.1-eco.rst`.

## Release 1.0

Release 1.0 is commit `68bb7e1`: the commit of run 055, which signed off both
levels from a clean checkout, and of the landing checks' clean run (16
passed, 0 failed). Its top answered OKAY to every AXI4-Lite access. Its
figures, from run 055 on commit `68bb7e1`:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, DRC and LVS clean | 055 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, DRC and LVS clean on the merged GDS | 055 |
| Outline | 7 mm2 at 5:1, fixed at RTL freeze | 5,916 x 1,183 um (6,998,628 um2); partition 1,229 x 1,133 um | 055 |
| Lanes per channel | 1 to 4 | 1, from the trial synthesis | 009 |
| Events per cycle per lane | at least 0.999 | 1.0 (bench workload) | 055 |
| Result interval at G = 128 | at most 128 cycles | 128 (bench workload) | 055 |
| Partition cells | about 28,000 planned, 56,000 at most | 32,547 synthesized (31,485 without buffers and ties) | 055 |
| Top cells | about 22,000 planned, 44,000 at most | 22,039 synthesized (20,925 without buffers and ties) | 055 |
| Partition utilization | 62% start | 64.8% of the rows routed (621,325 um2 of cells) | 055 |
| Clock | 150 MHz, aclk at half | 6.666 ns (aclk 13.332 ns, within its 13.333 ns) | 055 |
| Setup, slow, extracted, 5% OCV, 0.2 ns | not negative | partition +0.264 ns, top +0.032 ns, both modes | 055 |
| Hold, 50 ps | not negative | partition +0.069 ns, top +0.072 ns, every corner | 055 |
| Flat setup and hold across both levels | not negative in every mode and corner | setup +0.009 ns (top's own logic, slow), +0.240 ns inside the partitions; hold +0.074 ns; budgets beside each group in the budget sheet | 055 |
| Insertion delay | at most 5.1 ns | 2.477 ns (slow), 1.054 ns (fast) | 055 |
| Tap arrivals | within 100 ps | 27 ps (slow), 9 ps (fast) | 055 |
| Skew | at most 0.6 ns | 0.474 ns (slow), 0.233 ns (fast) | 055 |
| Top tree against the partitions' registers | within 0.05 ns | 0.046 ns (slow), 0.045 ns (fast) | 055 |
| Hold buffers | under 2% of cell area a level | 1.31% partition, 1.47% top | 055 |
| Static IR drop | 1.5% a level, 3% a rail | VDD 0.072% + 0.623% = 0.696%, VSS 0.061% + 0.069% = 0.130% (estimates: typical power, SRAMs and partitions by their abstracts) | 055 |
| DC current density | within the LEF's limits | at most 0.68 of the limit (top, VDD, Via1) | 055 |
| Coverage | 90% of lines and branches | 99.40% and 98.47% (top), 99.37% and 98.67% (partition) | 055 |
| Mutants | 85% of all, 70% of control | top 28 of 30 and 17 of 20, partition 27 of 30 and 18 of 20 | 055 |
| Power | (reported) | 156.8 mW at the top, 32.9 mW a partition (typical, workload) | 055 |

Closed since the RTL freeze, each with its run: the partition's port
budgets, re-derived from the routed tree (050); the top's RTL check, which
paired a lane-enable bit by name with another channel's (051); the
partitions' assertions, which now wait for a first reset, so the top's
gate-level simulation passes; the t0 quotient over the whole exponent range,
with the bench run `flat_counts` back in the run list; the partition's own
bench, which kills its drain-flag and hop-preference mutants (052); the
interface's requests that meet, with three RTL faults found and fixed
(review T2 to T4); the H-tree's TopMetal2 spacing (031, 054) and the top
tree's balance to the partitions (032, 053).

In release 1.0 the top's worst setup was +0.032 ns in sign-off, on `aresetn`
into `u_crossing.aclock_reset_q`, and +0.009 ns in flat timing, on the
configuration word to the outer partition's stage (`u_sequencer.rewrite_q`
to `g_stage[3].u_stage.data_q[8]`), which sign-off read at +0.086 ns. The
record of run 055 put both figures on the second path; sign-off's report of
that run gives the first. The stricter antenna deck that the sign-off help
describes was run once on release 1.0's merged top GDS and found no marker
(run 055).

## RTL freeze

The RTL was frozen at commit `96f33e8`. Each change since has its reason
from a failing check or run, named in its commit: the lane-enable bits as a
packed vector (sign-off's RTL check, run 051), the assertions' wait for a
first reset (the top's gate-level simulation, run 030), the divider's 96-bit
t0 quotient (bench run `flat_counts`), and the register file and sequencer
fixes for a write that meets `rst_n`, RUNNING while a run waits, and W for a
run that waits for a drain (bench run `collisions`). The outline stayed as
frozen: the partition's cell area grew from 600,724 to 621,325 um2 with the
divider, so it now runs at 64.8% of its rows.

## Tools

The project needs the `signoff` command (the sign-off checks; only SIGNOFF
PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, the IHP platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
KLayout. The synthesis, layout, simulation and equivalence tools and the
steps each one runs are described in `tools/README.rst`.

## Building

    make mda_channel-finish mda_channel-views   # partition to GDS and its views
    make mda_top-finish                         # release 1.0's top to the merged GDS
    make mda_top_eco-finish                     # release 1.1's top, the ECO on release 1.0's top
    make mda_top_eco-checks                     # the project's own checks of release 1.1's top
    make handoff                                # hand-off views of release 1.1
    make mda3_channel-finish mda3_channel-views # MDA3's partition to GDS and its views
    make mda3_top-finish                        # MDA3's top to the merged GDS
    make mda3-flat-timing                       # MDA3's own checks: mda3-NAME runs NAME in its tree
    make signoff                                # every level from its sources, sign-off and own checks
    RECORD=1 make signoff                       # the same, writing the sign-off figures to runs/signoff.csv

`build/` holds every product; it is not committed.

## Hand-off

`make handoff` builds release 1.1 from a clean checkout and collects these
views in `build/handoff/`, with a `MANIFEST` that names the release and the
commit and gives each file's checksum. The integration notes
(`doc/integration.rst`) describe them.

| View | Made by |
|---|---|
| Partition abstract, `mda_channel.lef` | `make mda_channel-views` |
| Partition Liberty at slow, typical and fast | `make mda_channel-views` |
| Partition GDS and netlist | `make mda_channel-finish` |
| Partition parasitics at slow, typical and fast | `make mda_channel-finish` |
| Partition constraints, `func` and `shift` | `constraints/mda_channel/` |
| Top GDS with the partitions merged, and netlist | `make mda_top_eco-finish` |
| Top parasitics at slow, typical and fast | `make mda_top_eco-finish` |
| Top constraints, `func` and `shift` | `constraints/mda_top/` |
| Budget sheet | `doc/budgets.rst` |
| H-tree script | `flow/mda_top/htree.tcl` |
| All of the above and the manifest | `make handoff` |

## Test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs release 1.x's checks and MDA3's as two pipelines side by side, each
one step at a time with four layout threads or six sign-off jobs. Release
1.x's pipeline runs the reference model's self-test, the function checks of
`signoff` (lock, design, bench, mutants, coverage) at both levels, the flow
at full size through detailed routing and GDS at both levels, the early
sign-off of each placed level, release 1.1's ECO stage with its function
checks and the equivalence of its netlist with the patched RTL, the
checksums of release 1.0's and 1.1's final DEFs against run 056, the
floorplan and scan check, the slack of each stage against `signoff/pending`,
the router's DRC markers, the clock report and flat timing of the routed
top, a four-state simulation after reset, a scan shift through every chain,
and the equivalence of each level's last netlist with its RTL. MDA3's
pipeline derives its sources and runs the model's self-test at three lanes,
the function checks at both levels, the partition's flow to GDS and views,
the top's flow through detailed routing, the early sign-off of each placed
level, the floorplan, slack and router checks, the four-state simulation
and the equivalence of both levels. It ends with a line
`N passed, N failed, N minutes`; the budget is 60 minutes, and
`runs/ci_times.csv` keeps each landing's time.
A dry run on a clean clone of `4d9c53d` with an empty HOME took 28 minutes
(36 passed, 0 failed); one on `4a32f4f`, with MDA3's function checks at the
end of release 1.x's pipeline, took 38.

