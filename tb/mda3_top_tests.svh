// Three-lane runs of the core testbench, included in its module

  // Clears the tables, plays the loaded case, and dumps and checks them
  task automatic play_case_tables();
    reg_write(CONTROL, CLEAR);
    wait_idle(2000, "clear");
    play_case(case_N, 1);
    dump_tables(8000);
    check_tables(0);
  endtask

  // Every valid pattern after every other, under each of the eight lane
  // enable masks
  task automatic test_lane_patterns();
    run_name = {test_name, "/lane patterns"};
    load_case("lane_patterns_a");
    configure_case();
    play_case_tables();
    load_case("lane_patterns_b");
    configure_case();
    play_case_tables();
    run_name = test_name;
  endtask

  // Bins that meet on every bank. A second run doubles every bank's counts,
  // and a clear then empties all three.
  task automatic test_lane_bins();
    run_name = {test_name, "/bins on every bank"};
    load_case("lane_bins");
    configure_case();
    play_case_tables();
    play_case(case_N, 1);
    dump_tables(8000);
    check_tables(1);
    reg_write(CONTROL, CLEAR);
    wait_idle(2000, "clear");
    dump_tables(8000);
    check_tables(2);
    run_name = test_name;
  endtask

  // Every partition takes each strobe in the same cycle. The channels have
  // the same valid patterns around every boundary and none elsewhere, so a
  // partition that took a strobe in another cycle gives another S0.
  task automatic test_strobe_edges();
    logic [21:0] s0;
    run_name = {test_name, "/strobe at every partition"};
    load_case("strobe_edges");
    configure_case();
    play_case(case_N, 1);
    for (int i = 0; i < sg_n && i < MAX_RECORDS; i++) begin
      s0 = u_mon.word_data[sg_word[i] + 3][21:0];
      for (int c = 1; c < 4; c++) begin
        if (u_mon.word_data[sg_word[i] + 3 + 3 * c][21:0] != s0) begin
          fail($sformatf("sub-gate %0d: channel %0d has S0 %0d, channel 0 %0d; its partition took a strobe in another cycle",
                         subgate_index(sg_word[i]), c, u_mon.word_data[sg_word[i] + 3 + 3 * c][21:0], s0));
        end
      end
    end
    run_name = test_name;
  endtask

  // Every lane of every channel valid at G = 4,096
  task automatic test_full_lanes();
    run_name = {test_name, "/every lane at the longest sub-gate"};
    load_case("g4096_lanes");
    configure_case();
    play_case(case_N, 1);
    run_name = test_name;
  endtask
