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

![Routed MDA3 top, 7,120 x 1,425 um, with the four partitions (run 076)](doc/images/mda3_top.png)

The documents are in `doc/`: the plan (`plan.rst`), the interface
specification (`interface.rst`), the budget sheet (`budgets.rst`), integration
notes (`integration.rst`), the review table (`design_review.rst`), the window
pipeline's schedule (`window_pipeline.rst`), the reference model
(`model.rst`) and the releases 1.0 and 1.1 (`releases.rst`). Run numbers
refer to `runs/runs.csv` and its records.

## Release 2.0

Release 2.0 is MDA3, signed off on commit `b775f77`. One `RECORD=1 make
signoff` on a clean checkout of that commit (run 076) gave SIGNOFF PASS at
all five configurations (`mda_channel`, `mda_top`, `mda_top_eco`,
`mda3_channel`, `mda3_top`), every own check of both families passed, and
release 1.0's and 1.1's final DEFs came out with run 056's checksums. The
commits after `b775f77` change only documents, pictures, run records,
`runs/ci_times.csv` and `runs/signoff.csv`. The RTL is frozen at `4a32f4f` (release 1.1's with
`LANES` = 3), and a later RTL change needs its reason from a report, a
review or a failing test.

| Target | Limit | MDA3 | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (29 checks), DRC and LVS clean | 076 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (30 checks), DRC and LVS clean on the merged GDS | 076 |
| Outline | 5:1, fixed at RTL freeze | 7,120 x 1,425 um (10.15 mm2); partition 1,530 x 1,375 um | 058, 062 |
| Lanes, events per cycle per lane, result interval | 3, at least 0.999, at most 128 cycles | 3, 1.0, 128 (bench workload) | 076 |
| Partition cells | about 47,000 planned | 48,262 synthesized, 58,284 routed | 057, 076 |
| Top cells | about 22,000 planned | 22,125 synthesized, 28,533 routed | 076 |
| Setup, slow, extracted, 5% OCV, 0.2 ns | not negative | partition +0.040 ns, top +0.410 ns, both modes | 076 |
| Hold, 50 ps | not negative | partition +0.071 ns, top +0.080 ns, every corner | 076 |
| Flat setup and hold across both levels | not negative in every mode and corner | setup +0.008 ns (inside the partitions), top's own +0.427 ns; hold +0.057 ns (`res_data` at fast) | 076 |
| Partition port contract at the top | within the partition's constraints | met by every group in every position, mode and corner except the timestamps (open, below) | 076 |
| Insertion delay | at most 5.1 ns | 2.520 ns (slow), 1.052 ns (fast) | 076 |
| Tap arrivals | within 100 ps | 1 ps (slow), 1 ps (fast) | 076 |
| Skew | at most 0.6 ns | 0.486 ns (slow), 0.229 ns (fast) | 076 |
| Top tree against the partitions' registers | within 0.05 ns | 0.017 ns (slow), 0.018 ns (fast) | 076 |
| Hold buffers | under 2% of cell area a level | 1.33% partition, 1.51% top | 076 |
| Static IR drop | 1.5% a level | VDD 0.052% + 0.069% = 0.121%, VSS 0.084% + 0.047% = 0.131% (estimates: typical power, SRAMs and partitions by their abstracts) | 076 |
| DC current density | within the LEF's limits | at most 0.62 of the limit (partition, VSS, Via1) | 076 |
| Coverage | 90% of lines and branches | 99.41% and 98.50% (top), 99.37% and 98.68% (partition) | 076 |
| Mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 17 of 20, partition 26 of 30 and 18 of 20 | 076 |
| Power | (reported) | 314.0 mW in all, 70.2 mW a partition (typical, workload, an estimate); the plan gives it by unit | 076 |
| Power at slow and fast | (reported) | 259.1 mW and 386.1 mW in all, 58.2 mW and 86.3 mW a partition (workload, estimates) | 077 |

Closed for release 2.0 (runs 069 to 076):

- The top buffers every partition input that it drives (a pair beside each
  pin) and every partition output (one buffer at the pin), so the
  partitions see the budget's `sg13g2_buf_4` edge and their constrained
  loads in every position (run 070).
- `make mda3-contract` and `make mda3-flat-timing` check drive and load at
  every partition pin by group and position against the partition's
  constraints; run 067's top fails it (run 070).
- The hop output budget is derived from the specification's tree limits
  (`-max 2.3` ns) and the partition is rebuilt on it (run 069).
- The south row's VSS rail is fed every 60 um by TopMetal1 stubs, and the
  top's VSS drop fell from 0.481% to 0.047% (runs 072, 076).
- The tree balance's cause is in the plan, and the balance is 0.017/0.018 ns
  (runs 072, 075, 076).
- Unit regions in the partition's placement were tried and not kept: they
  cut wire by 7% but needed a tree that broke the top's balance; the plan
  records the placement as it is (runs 069, 075).
- Of the eleven surviving mutants, two are proved equivalent and two are
  caught by the partition's bench; the other seven stay with their reasons
  (run 073, `make mda3-mutant-checks`).
- Power over the plan's estimate is explained by unit, with a corrected
  estimate (plan, section on MDA3; run 074).
- The hand-off views of release 2.0 (`make handoff`) and the integration
  notes' section on MDA3.

Open:

- The timestamps' edge at the partition pins: the top's `sg13g2_buf_1`
  port buffers give up to 0.131 ns at slow against the contract's 0.054 ns.
  A buffer pair at each pin did not fit the south row (run 070), no cell at
  all failed sign-off's port_buffers check (run 071), and an
  `sg13g2_buf_4` at each pin shorted in the trial route (run 071). It needs
  a second row in the south edge channel. `signoff/pending` lists it, and
  flat timing keeps these paths at +1.03 ns of setup and +0.49 ns of hold.
- Thin: the partition's register-to-register paths keep +0.040 ns in its
  sign-off and +0.008 ns in flat timing (a histogram bank's read into the
  readout sum), where run 067's partition kept +0.315 ns; the partition
  with unit regions kept +0.360 ns flat but is not released (above).
- The hop hold budget and the timestamp input budget are still summed on
  today's tree; for any tree within the specification they would need
  0.36 ns and 3.68 ns (run 069).
- `signoff/pending` also lists the four levels' hold at placement, before
  hold repair.

Sign-off's SRAM power does not follow the workload's accesses, because it
prices each access by the product of the enable pins' duties. An estimate
from the counted accesses and the SRAM Liberty's energies is 18% above
sign-off's figure in a partition and 6.4 times it at the readout buffer,
which puts the core at about 333 mW at typical instead of 314.0 mW
(run 077, plan, section on MDA3 power). `signoff/pending` lists it as a
fault of the tool, and `make mda3-sram-power` gives the estimate beside
sign-off's figure.

Not run on MDA3: the kit's density rules (the sign-off DRC notes that
density was not checked, and no fill beyond filler cells is drawn), and the
stricter antenna deck that the sign-off help describes.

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
    make -j2 mda3-power-corners                 # sign-off power of both MDA3 levels at slow and fast
    make mda3-sram-power                        # SRAM power from the workload's access counts, beside sign-off's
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
A dry run on a clean clone of `d1b2633` with an empty HOME took 39 minutes
(38 passed, 0 failed), beside the release sign-off run on the same machine.

