# Olivenite-MDA

Olivenite-MDA is the four-channel modulation-domain analyzer core of a
frequency-versus-time counter ASIC, in IHP SG13G2 at 150 MHz. Each channel
fits event count against time over a sliding window of sub-gates and reports
frequency, period and a fitted event time every sub-gate, with a histogram of
event periods and a minimum/maximum table per time bin. The top adds the phase
difference of every channel pair, sends results on a 64-bit valid/ready stream
and takes its configuration over AXI4-Lite. The design has two levels: the top
`mda_top` and four copies of the hardened partition `mda_channel`.

![Placed top, 5,916 x 1,183 um](doc/images/mda_top_placed.png)

The documents are in `doc/`: the plan (`doc/plan.rst`), the interface
specification (`doc/interface.rst`), the budget sheet (`doc/budgets.rst`),
integration notes (`doc/integration.rst`), the review table
(`doc/design_review.rst`) and the reference model (`doc/model.rst`). Runs and
their records are in `runs/`.

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size on the planned floorplan. Clock trees, routing and the full sign-off
run are not done yet. Figures below are from commit `2069392` unless a row
says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes per channel | 1 to 4 | 1, from the trial synthesis | run 009 |
| Partition cells (planned) | about 28,000 | 31,511 synthesized at LANES = 1 | run 016 |
| Partition utilization | 62% start | 62.3% after placement | run 016 |
| Placed setup, partition (slow, 5% OCV, 0.2 ns) | WNS no worse than -0.33 ns | +0.137 ns | run 016 |
| Placed setup, top (slow, 5% OCV, 0.2 ns) | WNS no worse than -0.33 ns | +0.524 ns (commit b786f5f) | run 012 |
| Hold (50 ps uncertainty) | met at fast | not yet (no clock tree) | |
| Insertion delay | at most 5.1 ns | not yet | |
| Tap spread, skew | 100 ps, 0.6 ns | not yet | |
| Hold buffers | under 2% of cell area | not yet | |
| Static IR drop | 1.5% a level | not yet | |
| Sign-off | SIGNOFF PASS at both levels | not run | |

Open items, each with its figure and cause, are listed in `signoff/pending`.

## Tools

The project needs the `signoff` command (the sign-off checks; only SIGNOFF
PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts'
IHP platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and KLayout. The
synthesis, layout, simulation and equivalence tools and the steps each one
runs are described in `tools/README.rst`.

## Building

    make mda_channel-place      # partition: synthesis, floorplan, placement
    make mda_top-place          # top, with the partition's views
    make floorplan-check        # floorplan and scan targets of both levels

`build/` holds every product; it is not committed.

## Test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the function checks of `signoff` at
both levels, the flow at full size, the early sign-off of each placed level,
the floorplan check, the slack check against `signoff/pending` and the
equivalence of each level's last netlist with its RTL, and ends with a line
`N passed, N failed`.
