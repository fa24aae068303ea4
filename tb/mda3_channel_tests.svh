// Three-lane runs of the partition testbench, included in its module

  // Every valid pattern after every other, under each of the eight lane
  // enable masks
  task automatic test_lane_patterns();
    string names [2];
    names = '{"lane_patterns_a", "lane_patterns_b"};
    for (int n = 0; n < 2; n++) begin
      run_name = $sformatf("%s/%s", test_name, names[n]);
      load_case(names[n]);
      for (int c = 0; c < 4; c++) begin
        play_channel(c, 1, 1);
      end
    end
    run_name = test_name;
  endtask

  // Bins that meet on every bank, then a clear that empties all three
  task automatic test_lane_bins();
    run_name = {test_name, "/bins on every bank"};
    load_case("lane_bins");
    for (int c = 0; c < 4; c++) begin
      play_channel(c, 1, 1);
      clear_tables();
      pulse_dump(1);
      wait_tables(2, 4000);
      compare_tables(c, 1);
    end
    run_name = test_name;
  endtask

  // Every lane valid at G = 4,096
  task automatic test_full_lanes();
    run_name = {test_name, "/every lane at the longest sub-gate"};
    load_case("g4096_lanes");
    for (int c = 0; c < 4; c++) begin
      play_channel(c, 1, 0);
    end
    run_name = test_name;
  endtask
