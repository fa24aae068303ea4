run,rtl,outline_um,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,record
001,0ff4cf3,1229 x 1133,floorplan (placement stops),,,,,,887646,118.2,001-first-netlist.rst
002,0ff4cf3,1834 x 1133 (diagnostic),place (repair_design only),-0.563,-4.600,-0.586,,,927505,64.8,002-capture-flops.rst
003,0ff4cf3,1834 x 1133 (diagnostic),place (setup repair),-0.184,-0.475,-0.579,,,929677,64.9,002-capture-flops.rst
004,0ff4cf3,1834 x 1133 (diagnostic),place (capture flops at pins),0.308,0.000,-0.584,,,927969,64.8,002-capture-flops.rst
005,86e148d (working tree),5916 x 1183,top place (no south edge row; provisional partition abstract),0.068,0.000,-0.440,,,413859,,005-top-south-row.rst
006,86e148d (working tree),5916 x 1183,top place (south edge row; provisional partition abstract),0.149,0.000,-0.458,,,,,005-top-south-row.rst
007,3dd2f6b,5916 x 1183,top place (provisional partition abstract),0.374,0.000,-0.463,,,421650,39.0,007-top-placed.rst
008,2140258 (working tree),5916 x 1183,top place (views of a partial partition placement),0.476,0.000,-0.447,,,,,007-top-placed.rst
009,4acb3ce,1229 x 1133,synthesis (LANES = 1),,,,,,550762,,009-lane-count.rst
010,4acb3ce,1229 x 1133,synthesis (LANES = 2),,,,,,664360,,009-lane-count.rst
011,4acb3ce,1229 x 1133,synthesis (LANES = 3),,,,,,779380,,009-lane-count.rst
012,b786f5f,5916 x 1183,top place (provisional partition abstract; clk at 6.666 ns),0.524,0.000,-0.466,,,418132,38.6,007-top-placed.rst
013,ab6cfe6,1229 x 1133,place (clk 6.667 ns; capture flops free after global placement),0.223,0.000,-0.554,,,609682,63.3,013-partition-placed.rst
014,ab6cfe6,1229 x 1133,place (clk 6.666 ns; capture flops free after global placement),0.346,0.000,-0.558,,,611271,63.5,013-partition-placed.rst
015,ab6cfe6,1229 x 1133,place (clk 6.666 ns; capture flops held at their pins),0.092,0.000,-0.558,,,611507,63.5,013-partition-placed.rst
016,2069392,1229 x 1133,place (input stage without its second register),0.137,0.000,-0.663,,,600019,62.3,013-partition-placed.rst
017,6663656,5916 x 1183,top global route (SRAM pair 120 um below the north strip; placed partition views),,,,0,,,,017-top-sram-band.rst
018,ae40ca5,5916 x 1183,top routed (placed partition views),0.467,0.000,0.041,1,0,446825,,018-top-routed-placed-views.rst
019,8a0f411,5916 x 1183,top routed and merged (partition's routed views),0.216,0.000,0.096,0,0,450927,,019-top-routed.rst
020,31e466c,1229 x 1133,global route stopped (plan column),,,,838 nets over 397 tracks,,,,020-partition-column.rst
021,31e466c,1229 x 1133,global route stopped (soft blockages over the channels),,,,456 nets over 162 tracks,,,,020-partition-column.rst
022,31e466c,1229 x 1133,route (window 1 facing the bank),-0.432,-37.129,-0.096,169 gcell edges,0,608191,63.2,020-partition-column.rst
023,31e466c,1229 x 1133,global route (window 1 alone; bank mid-column),-0.401,-1.273,-0.062,35 gcell edges,,,,020-partition-column.rst
024,31e466c,1229 x 1133,route (one window per channel; bank at the foot),-0.100,-2.615,-0.014,0,0,600594,62.6,020-partition-column.rst
025,d650da0,1229 x 1133,route (sign-off timing and layout),-0.105,-2.743,-0.026,0,0,600630,62.6,025-partition-routed.rst
026,d650da0,1229 x 1133,ECO (hold first on the port paths; sign-off timing),-0.195,-3.319,-0.013,0,0,600722,62.6,025-partition-routed.rst
027,d650da0,1229 x 1133,ECO and final (Metal1 kept off the macros; sign-off timing layout decks),-0.121,-3.444,-0.016,0,0,600724,62.6,025-partition-routed.rst
028,96f33e8,1229 x 1133,whole sign-off (FAIL: equiv rtl structure record; open: slack mutants),-0.121,-3.406,-0.016,0,0,600720,62.6,028-partition-signoff.rst
029,96f33e8,1229 x 1133,whole sign-off (OPEN: slack mutants),-0.121,-3.406,-0.016,0,0,600724,62.6,029-partition-signoff-open.rst
030,96f33e8,5916 x 1183,whole sign-off (FAIL: gatesim rtl structure drc; open: levels),0.254,0.000,0.099,0,10,453469,,030-top-signoff.rst
031,270ca51,5916 x 1183,final (TopMetal2 tracks from the straps; sign-off drc),0.274,0.000,0.102,0,0,456962,,031-top-tm2-spacing.rst
032,270ca51,5916 x 1183,final (tree chosen on trial routes; partition of run 050; clock report slack flat timing),0.274,0.000,0.102,0,0,456962,,032-top-clock-balance.rst
040,96f33e8,5916 x 1183,flat timing of both levels (layouts of runs 029 and 030),0.033,0.000,0.062,,,,,040-flat-timing.rst
050,6c41ae4,1229 x 1133,final (budgets from the routed tree; sign-off timing),0.061,0.000,0.054,0,0,605944,63.1,050-partition-budgets.rst
052,96f33e8,1229 x 1133,function checks with the partition's own bench (bench coverage mutants gatesim pass),,,,,,,,052-partition-bench.rst
053,e3f7efd,5916 x 1183,final (balance on the routed top; clock report slack flat timing),0.001,0.000,0.110,0,0,455991,,053-top-routed-balance.rst
054,e3f7efd,both levels,whole sign-off from a clean checkout (partition PASS; top FAIL: drc TM2.bR 2 markers),0.264,0.000,0.069,0,2,,,054-first-whole-signoff.rst
055,68bb7e1,both levels,whole sign-off from a clean checkout (PASS at both levels; own checks pass),0.032,0.000,0.069,0,0,455977 + 4 x 621325,64.8 (partition),055-release-signoff.rst
056,b415790,both levels and the 1.1 top,whole sign-off from a clean checkout with the ECO top (PASS at all three; own checks pass on both tops),0.031,0.000,0.069,0,0,456608 + 4 x 621325,64.8 (partition),056-release-1.1-eco.rst
057,6793fe6,1530 x 1375 (plan),mda3_channel synthesis (LANES = 3; 48262 cells; estimate met by +0.072),,,,,,716370,,057-mda3-trial-synthesis.rst
057,6793fe6,7120 x 1425 (plan),mda3_top synthesis (22176 cells; estimate met by +0.057),,,,,,348984,,057-mda3-trial-synthesis.rst
057,6793fe6 + 2443e01 flow,1530 x 1375,mda3_channel clock tree (RTL as derived),0.199,0.000,0.035,,,811543,55.9,057-mda3-trial-synthesis.rst
057,6793fe6 (working tree),1530 x 1375,mda3_channel clock tree (trial: differences before the reference pick; not taken),0.234,0.000,0.036,,,,,057-mda3-trial-synthesis.rst
057,6793fe6 (working tree),1530 x 1375,mda3_channel clock tree (trial: also accumulator restart after the adder; not taken),0.089,0.000,0.043,,,,,057-mda3-trial-synthesis.rst
058,6793fe6,1530 x 1375,MDA3 partition place (ideal clock),0.214,0.000,-0.529,,,861552,59.3,058-mda3-partition-placed.rst
059,6793fe6,1530 x 1375,MDA3 partition global route (stopped: setup -0.247 ns after repair),-0.247,-1.678,0.074,0 (542 gcell edges over adjusted capacity),,,,058-mda3-partition-placed.rst
060,6793fe6,1530 x 1375,MDA3 partition route and final (0.8 ns slew at global route repair; default-rule tree),0.188,0.000,0.067,0,0,903437,62.2,060-mda3-partition-routed.rst
061,6793fe6,1530 x 1375,MDA3 partition route and final (tree trunks on the wider rule; views),0.229,0.000,0.069,0,0,904952,62.3,060-mda3-partition-routed.rst
062,6793fe6,7120 x 1425,mda3_top placed (partition views of run 060; stages a quarter of the way out),0.581,0.000,-0.615,,,429159,,062-mda3-top-placed.rst
063,6793fe6,7120 x 1425,mda3_top final (merged GDS with the partition of run 060; clock report and flat timing pass),0.434,0.000,0.101,0,0,480219,,063-mda3-top-routed.rst
064,6793fe6,7120 x 1425,mda3_top final on run 061's partition (clock report fails top_to_partitions by 4 and 1 ps; flat timing passes),0.448,0.000,0.098,0,0,469217,,063-mda3-top-routed.rst
065,6793fe6,1530 x 1375,MDA3 partition rebuilt from synthesis with the top's output loads; clock fanout guard; sign-off electrical, slack, sdc and constrained pass, slacks from sign-off,0.315,0.000,0.057,0,0,901334,62.1,065-mda3-partition-tree-loads.rst
066,6793fe6,7120 x 1425,MDA3 first full pass: both levels to GDS and whole sign-off (partition FAIL electrical on one 9-load clock net; top FAIL levels only),0.268,0.000,0.054,0,0,904952,62.3,066-mda3-first-full-pass.rst
067,6793fe6,7120 x 1425,MDA3 whole sign-off at both levels on 4a32f4f (SIGNOFF PASS mda3_channel and mda3_top; every own check passes),0.315,0.000,0.057,0,0,901334,62.1,067-mda3-signoff.rst
068,96f33e8,5916 x 1183,release 1.0 and 1.1 whole sign-off again on DEFs with run 056's checksums (SIGNOFF PASS at all three; record compared),,,,,,,,068-release-signoff-again.rst
069,6793fe6,1530 x 1375,MDA3 partition with -max 2.3 ns hop outputs: first routed without regions; then with unit regions and an inverter tree (SIGNOFF PASS; regions not kept for release 2.0 because the top could not keep its balance on that tree),0.380,0.000,0.063,0,0,,,069-mda3-hop-budget-placement.rst
070,6793fe6,7120 x 1425,MDA3 top with buffers at the partition pins on run 067's partition (contract met but for the timestamps; clock report misses 0.062 ns at slow; sign-off timing only),0.282,0.000,0.086,0,0,,,070-mda3-partition-contract.rst
071,6793fe6,7120 x 1425,MDA3 top with the timestamp port buffers removed (contract met; sign-off FAIL electrical port_buffers on 780 ports; DRC stopped unfinished),0.280,0.000,0.109,0,,,,071-mda3-top-timestamps.rst
072,6793fe6,7120 x 1425,MDA3 top with the south row's VSS stubs and the routed balance's resizes on run 067's partition (sign-off by groups; VSS drop 0.05%),0.472,0.000,0.061,0,0,,,072-mda3-top-ground-and-balance.rst
073,6793fe6,,MDA3 mutant survivors: two proved equivalent and two caught by the partition bench; draws unchanged (function checks only),,,,,,,,073-mda3-mutant-survivors.rst
074,6793fe6,,release 2.0 hand-off packaged from run 067's build; power by unit (no layout run),,,,,,,,074-release-2.0-handoff.rst
075,6793fe6,7120 x 1425,MDA3 top tree trials on the partition with regions (balance +0.044/-0.050 ns at best; reset pin buffer sg13g2_buf_16; sign-off timing and electrical only),0.368,0.000,0.105,0,,,,075-mda3-top-tree.rst
076,6793fe6,7120 x 1425,release 2.0: RECORD=1 make signoff on a clean checkout of b775f77 (SIGNOFF PASS at all five configurations; every own check passes; timestamps' edge open in signoff/pending),0.040,0.000,0.057,0,0,904531,,076-release-2.0-signoff.rst
077,6793fe6,7120 x 1425,power of release 2.0's layouts at slow and fast (259.1 and 386.1 mW in all; typical 314.0) and SRAM power from access counts (sign-off 18% below in a partition); sign-off power and LVS runs only,,,,,,,,077-mda3-power-corners.rst
078,e8ec103,1530 x 1375,MDA3 histogram banks: read skip on the pipeline stages and write skip; readout stage before the three-bank sum (reads 0.83 to 0.58 a hit; writes 1.00 to 0.83; partition 70.22 to 63.42 mW; partition sign-off setup +0.303 ns),0.303,0.000,0.059,0,0,,,078-mda3-histogram-bank-accesses.rst
079,265075d,7120 x 1425,MDA3 top with clock gates on release 2.0's partition: finished twice (the second with the routed balance's removal step); power 291.60 mW; top hold buffers 2.19% (over 2%); sign-off power only,0.061,0.000,0.091,0,0,471352,,079-mda3-top-clock-gating.rst
080,6793fe6,7120 x 1425,MDA3 top tree with sg13g2_buf_4 leaves on release 2.0's partition (tree 8.07 mW against 16.27 at typical; balance +0.022/-0.020 ns; sign-off groups pass in three runs; no whole verdict),0.420,0.000,0.066,0,0,,,080-mda3-top-tree-power.rst
081,6793fe6,7120 x 1425,MDA3 timestamp pins in runs with a gap at every ground column and an sg13g2_buf_4 port buffer under each pin; south row stubs at each partition's columns (contract passes; top tree balance 0.053 ns at slow fails; partition sign-off all but record),0.213,0.000,0.064,0,0,906233,,081-mda3-timestamp-pins.rst
082,6793fe6,1530 x 1375,MDA3 partition to hop hold (-min -0.51) and timestamp (-max 3.68) budgets for any tree; top rebuilt on it (partition SIGNOFF PASS; hold cells 1.37%; flat timing meets every group; top clock report and reset contract fail),0.007,0.000,0.057,0,0,907410,70.9,082-mda3-budgets-any-tree.rst
083,9501c6b,7120 x 1425,integrated MDA3 top on the final-bank partition: aclk balance and tree choice fixed (skew 0.484/0.246 ns; top against partitions 0.044/0.049 ns; hold buffers 1.90%; top power 8.88 mW at typical); sign-off power and slack only,0.158,0.000,0.082,0,0,486539,,083-mda3-top-integration.rst
084,a9230d0,7120 x 1425,release 2.1: RECORD=1 make signoff on a clean checkout of a9230d0 (SIGNOFF PASS at all five configurations; all 44 steps pass; power 263.3 mW at typical against the 290 mW goal; 290.1 mW with the SRAMs from their counted accesses),0.171,0.000,0.062,0,0,913449,,084-release-2.1-signoff.rst
085,873d023,7120 x 1425,MDA3 fill; density and antennas: density counted on run 084 (every metal short; Metal1 30.7% merged); decap cells and metal fill at both levels; stricter antenna deck on five layouts (no marker); partition ground shunts (VSS 0.123% -> 0.043%); trials of a partition buffer tree (balance 0.032/0.005 ns) and of top hold repair on global routes (1.35%); no sign-off,0.031,0.000,0.074,0,0,478401,,085-mda3-fill-density-antennas.rst
086,2ed47f5,7120 x 1425,release 2.1.1: reset mends in every top; MDA3 and release 1.x tops laid out and signed off again (SIGNOFF PASS at all five configurations); MDA3 top tree 0.040/0.043 ns against the partitions and hold cells 1.53%; release 1.0 TopMetal2 strap band; clock skew tolerances at the pins,0.228,0.000,0.062,0,0,913449,,086-reset-mends.rst
