# Olivenite-MDA

Olivenite-MDA is the four-channel modulation-domain analyzer core of a
frequency-versus-time counter ASIC, in IHP SG13G2 at 150 MHz. Each channel
fits event count against time over a sliding window of sub-gates and reports
frequency, period and a fitted event time every sub-gate, with a histogram of
event periods and a minimum/maximum table per time bin. The top adds the phase
difference of every channel pair, sends results on a 64-bit valid/ready stream
and takes its configuration over AXI4-Lite. The design has two levels: the top
`mda_top` and four copies of the hardened partition `mda_channel`.

![Routed top, 5,916 x 1,183 um](doc/images/mda_top.png)

The documents are in `doc/`: the plan (`plan.rst`), the interface
specification (`interface.rst`), the budget sheet (`budgets.rst`), integration
notes (`integration.rst`), the review table (`design_review.rst`), the window
pipeline's schedule (`window_pipeline.rst`) and the reference model
(`model.rst`). Run numbers below refer to `runs/runs.csv` and its records.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size.
The partition's whole sign-off run is OPEN on port-path slack and its mutant
score; the top's fails on gate-level simulation, one RTL comparison and one
DRC rule; and the bench run `collisions` fails (below). Figures come from the runs named in each row (`runs/`),
made on the RTL of commit `96f33e8` with the flow as committed at `ee662ef`.
The divider has changed since (below), and neither level has been rebuilt
with it yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | OPEN: slack on port budgets, mutants (26 checks passed, DRC and LVS clean) | 029 |
| Sign-off, top | SIGNOFF PASS | FAIL: gatesim (RTL assertions before reset), rtl (6 registers), one TopMetal2 spacing rule (10 markers), levels open; 25 checks passed, LVS clean | 030 |
| Outline | 7 mm2 at 5:1 | 5,916 x 1,183 um (7.00 mm2) | 019 |
| Lanes per channel | 1 to 4 | 1, from the trial synthesis | 009 |
| Events per cycle per lane | at least 0.999 | 1.0 (bench workload) | 029 |
| Result interval at G = 128 | at most 128 cycles | 128 (bench workload) | 029 |
| Partition cells | about 28,000 planned | 31,187 synthesized | 029 |
| Partition utilization | 62% start | 62.6% routed | 027 |
| Clock | 150 MHz | 6.666 ns (aclk 13.332 ns, within its 13.333 ns) | |
| Setup, partition (slow, extracted, 5% OCV, 0.2 ns) | not negative | -0.121 ns on 61 of 71 outputs and one timestamp input (open); register to register met | 029 |
| Hold, partition (fast, 50 ps) | not negative | -0.016 ns on 28 timestamp inputs (open) | 029 |
| Setup and hold, top | not negative | setup +0.254 ns (slow), hold +0.099 ns, every mode and corner | 030 |
| Flat setup and hold across both levels | not negative in every mode and corner | setup +0.033 ns (slow), hold +0.062 ns (fast); every position beside its budgets in `build/mda_top/flat/` | 030 |
| Insertion delay | at most 5.1 ns | 2.52 ns (slow) | 032 |
| Tap arrivals | within 100 ps | 41 ps (slow) | 032 |
| Skew | at most 0.6 ns | 0.50 ns (slow) | 032 |
| Top tree against the partitions' latency | within 0.05 ns | 0.046 ns late at slow, 0.041 ns early at fast | 032 |
| Hold buffers | under 2% of cell area a level | 1.16% partition, 1.32% top | 029, 030 |
| Static IR drop | 1.5% a level | 0.08% partition, 0.88% top | 029, 031 |
| DC current density | within the LEF's limits | 0.56 of the limit at worst (partition Via1), 0.70 at the top (Via1 to Via4 in the north strip) | 029, 031 |
| Coverage | 90% of lines and branches | 99.4% and 98.3% (top), 99.4% and 98.2% (partition) | 029 |
| Mutants | 26 of 30 and 14 of 20 | top 28 and 16; partition 26 and 18, or 25 when one equivalence proof runs out of time on a loaded machine | 029 |

Open items, each with its figure and cause, are listed in `signoff/pending`.
The main ones:

* The partition's port budgets (1.6 ns maximum with a 0.4 ns minimum at the
  fast corner on outputs, and a -0.3 ns minimum on `ts_*`) leave a window of
  about 0.02 ns at IHP's slow-to-fast delay ratio of 2.4, so the partition
  alone misses 61 of 71 outputs by up to 0.121 ns at slow and 28 timestamp
  inputs by up to 0.016 ns of hold at fast. Flat timing across both levels
  meets every one of these paths (`make flat-timing`).
* The bench run `collisions` fails on three faults of the RTL where
  requests meet (review T2 to T4): a write presented as `rst_n` falls is
  taken in the reset and may be answered OKAY without acting; W written just
  before a run that waits for the previous drain is not used by that run;
  and RUNNING reads 1 for an edge while a run waits behind two clears. While
  it fails, the top's coverage and mutant checks do not run.
* The partition's own mutant draw scores 26 of 30 on an unloaded machine and
  25 when the proof that one survivor is equivalent runs out of time; the
  other five survivors are not reachable within the specification. CI runs
  the top's draw, which covers the partition's RTL (28 of 30).
* At the top: gate-level simulation from a random start trips the
  partitions' RTL assertions before reset reaches them; six registers of the
  configuration path differ from the RTL in sign-off's comparison, though
  the equivalence checker proves the netlist equal.
* The readout SRAM pair stands 120 um below the north strip and the
  partition's SRAM column has one capture channel for each window SRAM,
  where the plan had facing pairs; both changes let global routing finish
  without overflow (runs 017 and 020 to 024).

## RTL freeze

The RTL is frozen at commit `96f33e8`, the RTL of both routed levels and of
sign-off runs 029 and 030. From here an RTL change needs a reason from a
report, a review or a failing test. The first such change is the divider's
t0 quotient. The bench run `flat_counts`, whose counts stand still but for one
step, reached period exponents of 53 and 54, where the divider scaled t0's
correction exactly only up to 46. The divider now takes a 96-bit t0 quotient,
exact up to the largest exponent a window can have (96), in the same cycles,
and all 12 bench runs passed on the RTL. The bench run `collisions` has
since found three more faults (above), which are open. Synthesis of the partition gives
32,580 cells and 495,323 um2 where the frozen RTL gave 31,187 cells and
478,209 um2, so the routed partition will run at about 65% rather than
62.6% (an estimate until it is rebuilt).

The outline stays as planned. The partition is 1,229 x 1,133 um
(1.392 mm2); at 62% its measured 600,724 um2 of routed cells need
0.969 mm2 of rows, and the outline gives 0.959 mm2 beside its SRAM column,
so it runs at 62.6%. The top is 5,916 x 1,183 um (7.00 mm2), with the top
region 820 x 1,133 um; at 62% the top's 453,469 um2 of routed cells need
0.731 mm2 of rows, and the region gives 1.08 mm2. Four partitions at 62%,
the top region, the 40 um channels, the north strip and the 10 um edges
come to about 6.9 mm2, within the 7 mm2 die.

## Tools

The project needs the `signoff` command (the sign-off checks; only SIGNOFF
PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, the IHP platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
KLayout. The synthesis, layout, simulation and equivalence tools and the
steps each one runs are described in `tools/README.rst`.

## Building

    make mda_channel-finish mda_channel-views   # partition to GDS and its views
    make mda_top-finish                         # top to the merged GDS
    make handoff                                # hand-off views of both levels
    make signoff                                # both levels from their sources, sign-off and own checks

`build/` holds every product; it is not committed.

## Hand-off

`make handoff` builds both levels from a clean checkout and collects these
views in `build/handoff/`, with a `MANIFEST` of their checksums. The
integration notes (`doc/integration.rst`) describe them.

| View | Made by |
|---|---|
| Partition abstract, `mda_channel.lef` | `make mda_channel-views` |
| Partition Liberty at slow, typical and fast | `make mda_channel-views` |
| Partition GDS and netlist | `make mda_channel-finish` |
| Partition parasitics at slow, typical and fast | `make mda_channel-finish` |
| Partition constraints, `func` and `shift` | `constraints/mda_channel/` |
| Top GDS with the partitions merged, and netlist | `make mda_top-finish` |
| Top parasitics at slow, typical and fast | `make mda_top-finish` |
| Top constraints, `func` and `shift` | `constraints/mda_top/` |
| Budget sheet | `doc/budgets.rst` |
| H-tree script | `flow/mda_top/htree.tcl` |
| All of the above and the manifest | `make handoff` |

## Test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the function checks of `signoff`
(lock, design, bench, mutants, coverage) at both levels, the flow at full size
through detailed routing and GDS at both levels, the early sign-off of each
placed level, the floorplan and scan check, the slack of each stage against
`signoff/pending`, the clock report and flat timing of the routed top, a
four-state simulation after reset, a scan shift through every chain, and the
equivalence of each level's last netlist with its RTL. It ends with a line
`N passed, N failed`, and took about 17 minutes on a clean clone (16 passed,
0 failed). The partition's own mutant draw runs in `make signoff` rather than
here, because its score depends on the machine's load (run 029); the top's
draw covers the partition's RTL.
