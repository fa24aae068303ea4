# Olivenite-MDA

Olivenite-MDA is the four-channel modulation-domain analyzer core of a
frequency-versus-time counter ASIC, in IHP SG13G2 at 150 MHz. Each channel
takes up to three timestamps a cycle, fits event count against time over a
sliding window of sub-gates and reports frequency, period and a fitted event
time every sub-gate, with a histogram of event periods and a minimum/maximum
table per time bin. The top adds the phase difference of every channel pair,
sends results on a 64-bit valid/ready stream and takes its configuration
over AXI4-Lite.

Release 2.1.1 is the latest release. It mends two faults of the top's reset
behaviour (a two-cycle `rst_n` could put a record word without its header
on the result stream, and `aresetn` left AXI4-Lite responses valid) in
every configuration, and every top is laid out and signed off again. MDA3,
the core at three event lanes a channel, is the top `mda3_top` and four
copies of the hardened partition `mda3_channel`, with 26 SRAMs. Its sources
are a tree that make derives from release 1.1's files and the patches in
`mda3/` (plan, sections on MDA3). The one-lane core with the levels
`mda_top` and `mda_channel` (release 1.0) and its ECO top `mda_top_eco`
(release 1.1) build from this checkout too, with the same mends. Release
2.0 and 2.1 rebuild from their release commits `b775f77` and `a9230d0`. The figures and notes of
releases 1.0, 1.1, 2.0 and 2.1 are in the release document
(`doc/releases.rst`).

![Routed MDA3 top of release 2.1.1, 7,120 x 1,425 um, with the four partitions (run 086)](doc/images/mda3_top.png)

The documents are in `doc/`: the plan (`plan.rst`), the interface
specification (`interface.rst`), the budget sheet (`budgets.rst`), integration
notes (`integration.rst`), the review table (`design_review.rst`), the window
pipeline's schedule (`window_pipeline.rst`), the reference model
(`model.rst`) and the earlier releases (`releases.rst`). Run numbers refer
to `runs/runs.csv` and its records.

## Release 2.1.1

Release 2.1.1 mends two faults at the top's ports that every delivered top
had, and lays out and signs off every top again (run 086):

- A `rst_n` pulse of exactly two cycles, the shortest the interface
  specification allows, could put a word from the middle of a record on
  `res_data` without its header. The top's result receivers now leave
  reset at the edge at which the partitions do, two edges after the rest of
  the top.
- `BVALID` and `RVALID` stayed high while `aresetn` was asserted, and the
  old response was given after it. `aresetn` now drops a waiting response,
  as AMBA AXI4 section A3.1.2 asks; `rst_n` alone still keeps it.

The resets test of the top's testbench covers both, and fails on the RTL
before the mends in every configuration. The partitions did not change.
Their final DEFs are release 2.1's and run 056's.

Release 2.1.1's figures come from run 086, in two clones whose build folders
started empty. In the first, make built every level at `2105742` and,
brought to `c115a70` (testbench and checksums only), `RECORD=1 make
signoff` gave SIGNOFF PASS at `mda3_channel` and `mda3_top`, with every
MDA3 own check and the stricter antenna deck passing. Its release 1.0 top
failed sign-off's DRC by one TopMetal2 wire near a wide strap, so `2ed47f5`
added strap blockages to that top's route stage. Release 1.x's pipeline
then ran again in a clone of `2ed47f5`, with the steps and commands of
`make signoff` (the partition's build was copied from the first clone, and
its final stage and sign-off ran again): SIGNOFF PASS at `mda_channel`,
`mda_top` and `mda_top_eco`, every own check passing, and the final DEFs
with the checksums of `runs/086-final-defs.sha256`. MDA3's derived route
script is the same file at both commits, and a CI dry run of `2ed47f5`
routed the MDA3 top to the same DEF. The commits after `2ed47f5` change
only documents, pictures, run records and the run tables.

| Configuration | Sign-off | Setup / hold in sign-off | Flow figures |
|---|---|---|---|
| `mda3_channel` | SIGNOFF PASS, 29 checks | +0.237 / +0.062 ns | release 2.1's layout (same final DEF) |
| `mda3_top` | SIGNOFF PASS, 30 checks; power 265.2 mW of the 290 mW goal | +0.228 / +0.070 ns | tree against the partitions 0.040 / 0.043 ns, skew 0.517 / 0.247 ns, hold cells 1.53%, drop 0.111% / 0.166% (VDD / VSS, both levels) |
| `mda_channel` | SIGNOFF PASS, 29 checks | +0.264 / +0.069 ns | run 056's layout (same final DEF) |
| `mda_top` | SIGNOFF PASS, 30 checks | +0.151 / +0.103 ns | flow +0.168 / +0.108 ns; 156.4 mW at typical |
| `mda_top_eco` | SIGNOFF PASS, 31 checks; 60 cells added, 2 removed | +0.132 / +0.103 ns | flow +0.143 / +0.109 ns |

Closed for release 2.1.1:

- The mends in the RTL of every configuration (release 1.0's top files,
  release 1.1's patch and the derivative's gating patch regenerated on
  them), with the interface specification's sentences on the responses
  through `aresetn`.
- MDA3's top came out of a rebuild on release 2.1's flow with its tree
  0.056 ns off the partitions' registers at slow and 2.06% hold cells. The
  tree stage now repairs on global routes, a sizing-only setup round and a
  second routed balance follow the repair on extracted wires, and the top
  lies 0.040 / 0.043 ns from the partitions with 1.53% hold cells
  (`mda3/top-hold.patch`, `mda3/top-routed-rounds.patch`).
- Release 1.0's rebuilt top had a TopMetal2 wire 3.2 um from a wide strap
  (TM2.bR in sign-off's DRC). Its route stage now blocks a band along every
  wide strap while it routes. Release 1.1's ECO on it keeps its new flops on
  clock leaves with room and its rerouted nets off the frozen TopMetal1.
- How far `aclk` may lag or lead `clk` at the pins, from each routed top
  (`make mda3_top-clock-skew` and its release 1.x twins): MDA3 0.150 ns lag
  and 0.172 ns lead, release 1.0 0.120 and 0.200 ns, release 1.1 0.119 and
  0.209 ns. The integration notes give them, and release 1.x's notes now
  ask for at most 0.11 ns of lag, where they had asked for a skew well
  within 0.15 ns.
- The interface specification, plan and integration notes are corrected
  where they were false about the readout buffer's capacity, the AXI4-Lite
  port after both resets, and DROP_TOTAL and SUBGATE_INDEX across a reset,
  and give the CLEARING time, the write response's edge, clamping, the
  boundary after `aresetn`, the time bin past the index wrap, the unlisted
  record bits, the channel settings after `aresetn`, the edge count after a
  reset and a command meeting the end of what a waiting run waits for.

Open:

- Dropping either of the two reset stages that the receivers gained still
  passes the testbench: with `rst_n` at least two cycles long, one stage
  already keeps the stale word out, and only a one-cycle pulse, which the
  interface does not allow, needs the second. No legal test can catch that
  mutant (run 086).
- The SRAMs' power from their counted accesses was not measured again on
  release 2.1.1's top (`make mda3-sram-power` needs the corner power runs,
  which were not run). The `signoff/pending` tool rows keep run 084's
  figures: sign-off's own core figure is 265.2 mW in run 086.
- MDA3's route stage does not take the strap blockages (its final DEF has
  no TopMetal2 wire near a wide strap). They join its flow with its next
  layout change.
- Found beside this work and not changed: the register table says that
  writing RUN = 0 ends a run "at the next boundary", which the boundary
  rule (b_k >= e_s + 5) refines; the flags field is listed as [7:0] while
  only bits [2:0] are named; and review row R6 says the configuration is
  written again inside the clear after either reset, where after `aresetn`
  no clear runs.
- Release 2.1's open items (release document, section "Release 2.1,
  signed off") stand where this release does not name them.

## Fill and antennas (release 2.2), not released

Release 2.2 makes MDA3 ready for chip assembly: fill at both levels, the
kit's density rules on the merged top, the stricter antenna deck on both
levels, and release 2.1's thin margins restored (plan, section "Fill and
antennas (release 2.2)"). It is not signed off, and MDA3 on main builds
release 2.1.1's layouts, without fill. Run 085 holds what was done:

- Decap cells in the rows before detailed routing and metal fill in each
  level's final database (`runs/085-fill.patch`). With them the partition's
  Activ, Metal1, Metal4, Metal5 and TopMetal1 pass the kit's density rules
  on their own. On the merged top every rule passes but the global
  minimums of Metal2 (33.07%) and Metal3 (33.57%) against 35%. The partition's sign-off drc and lvs pass
  with fill, and sign-off's extraction gives the same slack with and
  without it. The patch is not applied: in a CI dry run of `873d023`, which
  applied it with the grid patch, the partitions' port contract failed by
  0.1 ps (`rst_n` of `u_ch1`, 0.0258 ns against 0.0257 ns at typical).
- The stricter antenna check (`make mda3-antenna`, in `make signoff`, with
  its self-test in CI) passed with no marker on run 084's partition and
  merged top and on release 1.0's and 1.1's layouts.
- The partition's ground drop: the grid of release 2.1 is release 2.0's,
  and the rise came from cells on a rail fed from one side. Metal5 shunts
  there (`runs/085-channel-grid.patch`, not applied with the fill patch)
  took VSS drop from 0.123% to 0.043% and the worst via from 0.72 to 0.37
  of its limit in a partition build without fill.

Open for release 2.2: the port contract with fill, the merged top's
density in sign-off (`decks.density` is not on in the top's
configuration), the top's main deck with fill, extraction with and without
fill, every timing, clock, power and drop figure taken with fill, and one
clean `RECORD=1 make signoff`. Release 2.1.1 took run 085's top hold patch
into MDA3's flow (`mda3/top-hold.patch`) with a second routed balance, so
its top lies 0.040 / 0.043 ns from the partitions' registers (the plan's
release 2.2 aim is 0.040 ns) with 1.53% hold cells (aim 1.75%), without
the partition buffer tree of run 085's trial.

## Tools

The project needs the `signoff` command (the sign-off checks, version 1.6d
in run 086; only SIGNOFF PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, the IHP platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
KLayout. The synthesis, layout, simulation and equivalence tools and the
steps each one runs are described in `tools/README.rst`.

## Building

    make mda3_channel-finish mda3_channel-views # MDA3's partition to GDS and its views
    make mda3_top-finish                        # MDA3's top to the merged GDS
    make mda3-flat-timing                       # MDA3's own checks: mda3-NAME runs NAME in its tree
    make mda3-contract                          # the partitions' port contract on the routed MDA3 top
    make mda3-south-feeds                       # ground columns that feed the top's south row
    make mda3-gating-report                     # gated flops and enable rates by unit
    make mda3-histogram-bank-unit               # the histogram bank's unit testbench
    make mda3-mutant-checks                     # proofs and bench runs of MDA3's surviving mutants
    make mda3-power-by-unit                     # sign-off power of both MDA3 levels by unit and kind
    make -j2 mda3-power-corners                 # sign-off power of both MDA3 levels at slow and fast
    make mda3-sram-power                        # SRAM power from the workload's access counts, beside sign-off's
    make -k -j2 mda3-antenna                    # the stricter antenna deck on MDA3's partition and merged top
    make antenna-selftest                       # the antenna check on a test layout and bad reports
    make handoff                                # hand-off views of MDA3 (release 2.1.1) in build/handoff
    make mda_channel-finish mda_channel-views   # release 1.x's partition to GDS and its views
    make mda_top-finish                         # release 1.0's top to the merged GDS
    make mda_top_eco-finish                     # release 1.1's top, the ECO on release 1.0's top
    make mda_top_eco-checks                     # the project's own checks of release 1.1's top
    make mda3_top-clock-skew                    # how far aclk may lag or lead clk at the pins (also mda_top-, mda_top_eco-)
    make handoff-1.1                            # hand-off views of the release 1.1 top with the mends in build/handoff-1.1
    make signoff                                # every level from its sources, sign-off and own checks, release 1.x and MDA3 side by side
    RECORD=1 make signoff                       # the same, writing the sign-off figures to runs/signoff.csv

Releases 2.0 and 2.1 are built the same way from checkouts of `b775f77`
and `a9230d0`.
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
checksums of release 1.0's and 1.1's final DEFs against run 086, the
floorplan and scan check, the slack of each stage against `signoff/pending`,
the router's DRC markers, the clock report and flat timing of the routed
top, a four-state simulation after reset, a scan shift through every chain,
and the equivalence of each level's last netlist with its RTL. MDA3's
pipeline derives its sources and runs the model's self-test at three lanes,
the function checks at both levels, the partition's flow to GDS and views,
the mutant survivor checks, the antenna check's self-test, the top's flow through detailed routing, the
early sign-off of each placed level, the partitions' port contract on the
routed top, the floorplan, slack and router checks, the four-state
simulation and the equivalence of both levels. It ends with a line
`N passed, N failed, N minutes`; the budget is 60 minutes, and
`runs/ci_times.csv` keeps each landing's time.
A dry run of `2ed47f5` on a clean clone with an empty HOME took 34
minutes (41 passed, 0 failed) beside the release 1.x sign-off run; one of
`c115a70` took 58 minutes beside the first sign-off run (41 passed).

