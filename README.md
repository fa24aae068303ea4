# Olivenite-MDA

Olivenite-MDA is the four-channel modulation-domain analyzer core of a
frequency-versus-time counter ASIC, in IHP SG13G2 at 150 MHz. Each channel
takes up to three timestamps a cycle, fits event count against time over a
sliding window of sub-gates and reports frequency, period and a fitted event
time every sub-gate, with a histogram of event periods and a minimum/maximum
table per time bin. The top adds the phase difference of every channel pair,
sends results on a 64-bit valid/ready stream and takes its configuration
over AXI4-Lite.

Release 2.0 is MDA3, the core at three event lanes a channel, in two levels:
the top `mda3_top` and four copies of the hardened partition `mda3_channel`,
with 26 SRAMs. Its sources are a tree that make derives from release 1.1's
files and the patches in `mda3/` (plan, section on MDA3). Releases 1.0 and
1.1, the one-lane core with the levels `mda_top` and `mda_channel`, still
build from this checkout, and their figures and notes are in the release
document (`doc/releases.rst`).

![Routed MDA3 top, 7,120 x 1,425 um, with the four partitions (run 067)](doc/images/mda3_top.png)

The documents are in `doc/`: the plan (`plan.rst`), the interface
specification (`interface.rst`), the budget sheet (`budgets.rst`), integration
notes (`integration.rst`), the review table (`design_review.rst`), the window
pipeline's schedule (`window_pipeline.rst`), the reference model
(`model.rst`) and the releases 1.0 and 1.1 (`releases.rst`). Run numbers
refer to `runs/runs.csv` and its records.

## Release 2.0

Release 2.0 is not released yet. Both levels gave SIGNOFF PASS, with every
own check passing, in run 067: one build of commit `4a32f4f`, judged level by
level. No `make signoff` from a clean checkout has run on it yet. The RTL is
frozen at `4a32f4f` (release 1.1's with `LANES` = 3), and a later RTL change
needs its reason from a report, a review or a failing test.

| Target | Limit | MDA3 | Run, commit |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (29 checks), DRC and LVS clean | 067, `4a32f4f` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (30 checks), DRC and LVS clean on the merged GDS | 067, `4a32f4f` |
| Outline | 5:1, fixed at RTL freeze | 7,120 x 1,425 um (10.15 mm2); partition 1,530 x 1,375 um | 058, 062 (RTL `6793fe6`) |
| Lanes, events per cycle per lane, result interval | 3, at least 0.999, at most 128 cycles | 3, 1.0, 128 (bench workload) | 067, `4a32f4f` |
| Partition cells | about 47,000 planned | 48,262 synthesized, 58,362 routed | 057 (`6793fe6`), 067 |
| Top cells | about 22,000 planned | 22,126 synthesized, 28,515 routed | 067, `4a32f4f` |
| Partition utilization | 62% start | 55.9% at the floorplan, 62.1% routed | 065 (RTL `6793fe6`) |
| Setup, slow, extracted, 5% OCV, 0.2 ns | not negative | partition +0.315 ns, top +0.335 ns, both modes | 067, `4a32f4f` |
| Hold, 50 ps | not negative | partition +0.057 ns, top +0.094 ns, every corner | 067, `4a32f4f` |
| Flat setup and hold across both levels | not negative in every mode and corner | setup +0.312 ns (inside the partitions), top's own +0.333 ns; hold +0.023 ns (`res_data` at fast) | 067, `4a32f4f` |
| Insertion delay | at most 5.1 ns | 2.290 ns (slow), 0.960 ns (fast) | 067, `4a32f4f` |
| Tap arrivals | within 100 ps | 19 ps (slow), 7 ps (fast) | 067, `4a32f4f` |
| Skew | at most 0.6 ns | 0.470 ns (slow), 0.213 ns (fast) | 067, `4a32f4f` |
| Top tree against the partitions' registers | within 0.05 ns | 0.016 ns (slow), 0.039 ns (fast) | 067, `4a32f4f` |
| Hold buffers | under 2% of cell area a level | 1.22% partition, 1.46% top | 067, `4a32f4f` |
| Static IR drop | 1.5% a level | VDD 0.068% + 0.078% = 0.146%, VSS 0.083% + 0.481% = 0.564% (estimates: typical power, SRAMs and partitions by their abstracts) | 067, `4a32f4f` |
| DC current density | within the LEF's limits | at most 0.50 of the limit (top, VDD, Metal1 at cell pins) | 067, `4a32f4f` |
| Coverage | 90% of lines and branches | 99.41% and 98.50% (top), 99.37% and 98.68% (partition) | 067, `4a32f4f` |
| Mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 17 of 20, partition 26 of 30 and 18 of 20 | 067, `4a32f4f` |
| Power | (reported) | 307.7 mW in all, 69.1 mW a partition (typical, workload, an estimate); the plan gives it by unit | 067, `4a32f4f` |

Closed: the plan's sizes and the outline (runs 057, 058, 062), a partition
that routes clean with three 45 um bank channels (runs 059 to 061, 065), the
top with its H-tree found by query, the grid sized for the derivative's
power and the partition stages placed for both cycles (runs 062, 063), every
own check on both levels (run 067), the cause of the power over the plan's
estimate by unit with a corrected estimate (plan, section on MDA3), the
hand-off views (`make handoff`, packaged from run 067's build) and the
integration notes (section on the three-lane derivative). The review findings D1 to D4 each name their run in
`doc/design_review.rst`.

Open for the release:

- one `RECORD=1 make signoff` from a clean checkout of the release commit,
  with SIGNOFF PASS at all five configurations;
- the partition inputs, which the top drives with 1.0 to 1.5 ns of slew
  where the partition is built for the budget's `sg13g2_buf_4`, and its
  outputs, one of which a top build loaded with 235 fF against 194 fF;
- a check in flat timing that each pin group in each position keeps to the
  partition's constraints;
- the hop output budget, which holds on this tree (1.88 ns within 1.9 ns)
  but not at the specification's 100 ps of tap spread (1.96 ns);
- the south row's VSS rail, fed only in the top region and the channels,
  which gives the top's worst VSS drop (0.481%) at the die's south-east
  corner;
- the top tree's balance, which keeps 0.011 ns at fast;
- the partition's placement, which differs from the plan (the lanes do not
  sit above their timestamp pins, and some of banks 0 and 1's logic lies in
  the SRAM column's channels);
- five surviving mutants of the top and six of the partition, for which run
  067 gives reasoning, not proof.

`signoff/pending` lists only the two levels' hold at placement, before hold
repair. Not run on MDA3: the kit's density rules (the sign-off DRC notes
that density was not checked, and no fill beyond filler cells is drawn),
power at other corners than typical, and the stricter antenna deck that the
sign-off help describes.

## Tools

The project needs the `signoff` command (the sign-off checks; only SIGNOFF
PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, the IHP platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
KLayout. The synthesis, layout, simulation and equivalence tools and the
steps each one runs are described in `tools/README.rst`.

## Building

    make mda3_channel-finish mda3_channel-views # MDA3's partition to GDS and its views
    make mda3_top-finish                        # MDA3's top to the merged GDS
    make mda3-flat-timing                       # MDA3's own checks: mda3-NAME runs NAME in its tree
    make mda3-contract                          # the partitions' port contract on the routed MDA3 top
    make mda3-mutant-checks                     # proofs and bench runs of MDA3's surviving mutants
    make handoff                                # hand-off views of release 2.0 in build/handoff
    make mda_channel-finish mda_channel-views   # release 1.x's partition to GDS and its views
    make mda_top-finish                         # release 1.0's top to the merged GDS
    make mda_top_eco-finish                     # release 1.1's top, the ECO on release 1.0's top
    make mda_top_eco-checks                     # the project's own checks of release 1.1's top
    make handoff-1.1                            # hand-off views of release 1.1 in build/handoff-1.1
    make signoff                                # every level from its sources, sign-off and own checks, release 1.x and MDA3 side by side
    RECORD=1 make signoff                       # the same, writing the sign-off figures to runs/signoff.csv

`build/` holds every product; it is not committed. The hand-off views, the
manifest and the way to link the levels for flat timing are described in the
integration notes.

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
the mutant survivor checks, the top's flow through detailed routing, the
early sign-off of each placed level, the partitions' port contract on the
routed top, the floorplan, slack and router checks, the four-state
simulation and the equivalence of both levels. It ends with a line
`N passed, N failed, N minutes`; the budget is 60 minutes, and
`runs/ci_times.csv` keeps each landing's time.
A dry run on a clean clone of `4d9c53d` with an empty HOME took 28 minutes
(36 passed, 0 failed); one on `4a32f4f`, with MDA3's function checks at the
end of release 1.x's pipeline, took 38.

