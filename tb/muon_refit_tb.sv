// Muon refit top-level testbench

module muon_refit_tb;

  import refit_model_pkg::*;
  import bench_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4D52_4631;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_2001;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam logic [3:0] MBIST_INSTRUCTION = 4'b0100;

  // LANE_CTRL fields
  localparam logic [31:0] HOLD = 32'h1;
  localparam logic [31:0] TABLES_INVALID = 32'h2;
  localparam logic [31:0] BIST_BUSY = 32'h4;
  localparam logic [31:0] DRAINED = 32'h8;

  // Clocks and resets

  real clk_period;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  initial begin
    clk_period = 7.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  localparam real HCLK_PERIOD = 20.1;

  // Start hclk off the phase of clk, since the two are asynchronous
  // Its period of 20.1 ns, within 1% of the 20 ns, lets its phase drift against clk and jtag_tck. At
  // exactly 20 ns every edge of jtag_tck falls 6.7 ns from an edge of hclk, and a request launched by
  // hclk never reaches the core in the cycle in which a BIST start does.
  initial begin
    hclk = 1'b0;
    #3.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Record the last rising edge of each clock
  realtime clk_rise_ns;
  realtime hclk_rise_ns;

  always @(posedge clk) begin
    clk_rise_ns = $realtime;
  end

  always @(posedge hclk) begin
    hclk_rise_ns = $realtime;
  end

  // Drive rst_n from a module process, since Verilator does not wake the logic that reads a signal
  // written from a class method
  logic core_reset_level;
  event core_reset_changed;

  always @(core_reset_changed) begin
    rst_n = core_reset_level;
  end

  function automatic void drive_core_reset(input logic level);
    core_reset_level = level;
    -> core_reset_changed;
  endfunction

  // Design under test

  logic [2:0] link_valid;
  logic [2:0][111:0] link_data;
  logic [2:0] result_valid;
  logic [2:0][63:0] result_data;
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic jtag_tck;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_trst_n;
  logic jtag_tdo;
  logic jtag_tdo_en;
  logic [23:0] scan_out;

  muon_refit dut (
    .clk(clk),
    .rst_n(rst_n),
    .link0_valid(link_valid[0]),
    .link0_data(link_data[0]),
    .link1_valid(link_valid[1]),
    .link1_data(link_data[1]),
    .link2_valid(link_valid[2]),
    .link2_data(link_data[2]),
    .res0_valid(result_valid[0]),
    .res0_data(result_data[0]),
    .res1_valid(result_valid[1]),
    .res1_data(result_data[1]),
    .res2_valid(result_valid[2]),
    .res2_data(result_data[2]),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  lane_scoreboard scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .result_valid(result_valid),
    .result_data(result_data)
  );

  ahb_master ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp)
  );

  jtag_host jtag (
    .tck(jtag_tck),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .trst_n(jtag_trst_n),
    .tdo(jtag_tdo),
    .tdo_en(jtag_tdo_en)
  );

  // Runs
  // Keep the tasks in a class, since Verilator inlines every call of a module task.
  class runs_t;

    // AHB checks

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      response_t response;
      ahb.read(address, data, response);
      if (response != OKAY) begin
        fail($sformatf("%s: read of %h answered %s", what, address, response.name()));
      end else if (data != expected) begin
        fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
      end
    endtask

    task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input string what);
      response_t response;
      ahb.write(address, data, response);
      if (response != OKAY) begin
        fail($sformatf("%s: write of %h to %h answered %s", what, data, address, response.name()));
      end
    endtask

    task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size,
                                input string what);
      logic [31:0] data;
      response_t response;
      ahb.transfer(write, address, 32'hFFFF_FFFF, size, 2'b10, data, response);
      if (response != ERROR) begin
        fail($sformatf("%s: %s of %h with size %0d answered %s, expected ERROR", what, write ? "write" : "read",
                       address, size, response.name()));
      end
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
      response_t response;
      ahb.read(address, data, response);
      if (response != OKAY) begin
        fail($sformatf("read of %h answered %s", address, response.name()));
      end
    endtask

    // Wait until the hclk side has seen the core out of reset
    task automatic wait_core_ready();
      logic [31:0] status;
      int polls;
      polls = 0;
      status = 32'd1;
      while (status[0] && polls < 100) begin
        read_register(STATUS_ADDRESS, status);
        polls++;
      end
      if (status[0]) begin
        fail("STATUS.CORE_RESET still set 100 reads after the core reset ended");
      end
    endtask

    // Registers that the refit reads

    task automatic write_register(input int r, input logic [15:0] address, input logic [31:0] value,
                                  input logic [31:0] readable);
      response_t response;
      begin_change(r, readable);
      ahb.write(address, value, response);
      end_change(r, response == OKAY);
      if (response != OKAY) begin
        fail($sformatf("write of %h to %h answered %s", value, address, response.name()));
      end
    endtask

    task automatic set_beamspot(input int lane, input longint value);
      logic [31:0] word;
      word = 32'(value);
      write_register(BEAMSPOT_REGISTER + lane, beamspot_address(lane), word, {19'd0, word[12:0]});
    endtask

    task automatic set_sector(input int lane, input logic [31:0] value);
      write_register(SECTOR_REGISTER + lane, sector_address(lane), value, {26'd0, value[5:0]});
    endtask

    task automatic set_lever(input int station, input logic [31:0] value);
      write_register(LEVER_REGISTER + station, lever_address(station), value, {24'd0, value[7:0]});
    endtask

    task automatic set_levers(input logic [31:0] levers);
      for (int s = 0; s < 4; s++) begin
        set_lever(s, {24'd0, levers[8*s +: 8]});
      end
    endtask

    // Table entries

    task automatic write_entry(input int lane, input int k, input int entry, input logic [63:0] word);
      response_t response;
      ahb.write(table_address(lane, k, entry, 0), word[31:0], response);
      if (response == OKAY && table_is_wide(k)) begin
        ahb.write(table_address(lane, k, entry, 1), word[63:32], response);
      end
      if (response != OKAY) begin
        fail($sformatf("lane %0d %s entry %0d: write answered %s", lane, table_name(k), entry, response.name()));
        table_known[lane][k][entry] = 1'b0;
      end else begin
        table_word[lane][k][entry] = word & table_mask(k);
        table_known[lane][k][entry] = 1'b1;
      end
    endtask

    task automatic read_entry(input int lane, input int k, input int entry, output logic [63:0] word,
                              output bit ok);
      response_t response;
      logic [31:0] half;
      word = '0;
      ahb.read(table_address(lane, k, entry, 0), half, response);
      word[31:0] = half;
      if (response == OKAY && table_is_wide(k)) begin
        ahb.read(table_address(lane, k, entry, 1), half, response);
        word[63:32] = half;
      end
      ok = response == OKAY;
      if (!ok) begin
        fail($sformatf("lane %0d %s entry %0d: read answered %s", lane, table_name(k), entry, response.name()));
      end
    endtask

    task automatic check_entry(input int lane, input int k, input int entry, input string what);
      logic [63:0] word;
      bit ok;
      read_entry(lane, k, entry, word, ok);
      if (ok && table_known[lane][k][entry] && word != table_word[lane][k][entry]) begin
        fail($sformatf("%s: lane %0d %s entry %0d reads %h, expected %h", what, lane, table_name(k), entry, word,
                       table_word[lane][k][entry]));
      end
    endtask

    // Lane hold

    task automatic hold_lane(input int lane);
      if (lane_mode[lane] != HELD) begin
        lane_mode[lane] = UNCERTAIN;
      end
      expect_write(lane_control_address(lane), HOLD, $sformatf("hold lane %0d", lane));
      lane_mode[lane] = HELD;
    endtask

    // Clear TABLES_INVALID, then hold
    task automatic release_lane(input int lane);
      expect_write(lane_control_address(lane), HOLD | TABLES_INVALID, $sformatf("validate lane %0d", lane));
      lane_mode[lane] = UNCERTAIN;
      expect_write(lane_control_address(lane), 32'd0, $sformatf("release lane %0d", lane));
      lane_mode[lane] = RUNNING;
    endtask

    task automatic check_drops(input string what);
      logic [31:0] count;
      int expected;
      for (int lane = 0; lane < 3; lane++) begin
        expected = expected_drops[lane] > 32'hFFFF ? 32'hFFFF : expected_drops[lane];
        read_register(drop_count_address(lane), count);
        if (count != 32'(expected)) begin
          fail($sformatf("%s: lane %0d DROP_COUNT %0d, expected %0d", what, lane, count, expected));
        end
      end
    endtask

    // Reset values of every register
    task automatic check_reset_values(input string what);
      expect_read(ID_ADDRESS, ID_VALUE, {what, ", ID"});
      expect_read(STATUS_ADDRESS, 32'd0, {what, ", STATUS"});
      for (int lane = 0; lane < 3; lane++) begin
        expect_read(lane_control_address(lane), HOLD | TABLES_INVALID | DRAINED, {what, ", LANE_CTRL"});
        expect_read(beamspot_address(lane), 32'd0, {what, ", BEAMSPOT"});
        expect_read(sector_address(lane), 32'(lane), {what, ", SECTOR"});
        expect_read(drop_count_address(lane), 32'd0, {what, ", DROP_COUNT"});
      end
      for (int s = 0; s < 4; s++) begin
        expect_read(lever_address(s), 32'd0, {what, ", LEVER"});
      end
    endtask

    // Random table words

    function automatic longint spread(input int bits);
      longint value;
      value = longint'($urandom_range(0, (1 << bits) - 1));
      value -= longint'(1) << (bits - 1);
      return value >>> $urandom_range(0, bits - 1);
    endfunction

    function automatic logic [63:0] random_alignment();
      logic [63:0] word;
      for (int s = 0; s < 4; s++) begin
        word[16*s +: 16] = pack_offsets(spread(10), spread(6));
      end
      return word;
    endfunction

    function automatic logic [63:0] random_weights();
      logic [63:0] word;
      for (int s = 0; s < 4; s++) begin
        word[16*s +: 16] = 16'(spread(16));
      end
      return word;
    endfunction

    function automatic logic [63:0] random_momentum();
      return {32'd0, pack_momentum(spread(16), spread(16))};
    endfunction

    function automatic logic [63:0] random_window();
      logic [31:0] word;
      for (int s = 0; s < 4; s++) begin
        word[8*s +: 8] = $urandom_range(0, 3) == 0 ? 8'($urandom_range(0, 255)) : 8'($urandom_range(0, 40));
      end
      return {32'd0, word};
    endfunction

    // Regions of random tables that random candidates stay in

    logic [3:0] region_eta [int][$];
    logic [3:0] region_phi [int][$];

    function automatic void pick_bins(output logic [3:0] values[$], input int count);
      logic [3:0] bin;
      values.delete();
      while (values.size() < count) begin
        bin = 4'($urandom_range(0, 15));
        if (!(bin inside {values})) begin
          values.push_back(bin);
        end
      end
    endfunction

    task automatic load_region(input int lane, input int eta_count, input int phi_count);
      pick_bins(region_eta[lane], eta_count);
      pick_bins(region_phi[lane], phi_count);
      for (int e = 0; e < region_eta[lane].size(); e++) begin
        for (int p = 0; p < region_phi[lane].size(); p++) begin
          write_entry(lane, ALIGNMENT, {region_eta[lane][e][3:2], region_phi[lane][p]}, random_alignment());
          write_entry(lane, MOMENTUM, {region_eta[lane][e], region_phi[lane][p]}, random_momentum());
        end
        for (int index = 0; index < 16; index++) begin
          write_entry(lane, CURVATURE, {region_eta[lane][e], 4'(index)}, random_weights());
          write_entry(lane, PHI, {region_eta[lane][e], 4'(index)}, random_weights());
          write_entry(lane, WINDOW, {region_eta[lane][e], 4'(index)}, random_window());
        end
      end
    endtask

    function automatic longint random_position();
      case ($urandom_range(0, 7))
        0: return -4096;
        1: return 4095;
        default: return spread(13);
      endcase
    endfunction

    function automatic logic [111:0] region_candidate(input int lane);
      logic [25:0] stations [4];
      logic [2:0] quality_value;
      for (int s = 0; s < 4; s++) begin
        quality_value = $urandom_range(0, 3) == 0 ? 3'd0 : 3'($urandom_range(1, 7));
        stations[s] = pack_station(random_position(), spread(10), quality_value);
      end
      return pack_candidate(stations[0], stations[1], stations[2], stations[3],
                            region_eta[lane][$urandom_range(0, region_eta[lane].size() - 1)],
                            region_phi[lane][$urandom_range(0, region_phi[lane].size() - 1)]);
    endfunction

    function automatic logic [111:0] random_word();
      return {$urandom(), $urandom(), $urandom(), 16'($urandom())};
    endfunction

    // Background traffic from the regions

    bit traffic_on;
    int traffic_valid_percent;

    task automatic traffic();
      while (traffic_on) begin
        for (int lane = 0; lane < 3; lane++) begin
          while (scoreboard.queued(lane) < 4) begin
            if (region_eta[lane].size() > 0 && $urandom_range(1, 100) <= traffic_valid_percent) begin
              scoreboard.send(lane, region_candidate(lane));
            end else begin
              scoreboard.send_gap(lane, random_word());
            end
          end
        end
        @(posedge clk);
      end
    endtask

    task automatic start_traffic(input int valid_percent);
      traffic_valid_percent = valid_percent;
      traffic_on = 1'b1;
      fork
        traffic();
      join_none
    endtask

    task automatic stop_traffic();
      traffic_on = 1'b0;
      scoreboard.wait_idle();
    endtask

    // Directed cases, gathered into batches whose table entries agree

    bit planned [3][5][256];
    logic [63:0] planned_word [3][5][256];
    logic [111:0] plan_candidates [int][$];
    int plan_gap_percent;

    function automatic void clear_plan();
      for (int lane = 0; lane < 3; lane++) begin
        plan_candidates[lane] = {};
        for (int k = 0; k < 5; k++) begin
          for (int entry = 0; entry < 256; entry++) begin
            planned[lane][k][entry] = 1'b0;
          end
        end
      end
    endfunction

    function automatic void case_entries(input int lane, input logic [111:0] candidate, input logic [63:0] words [5],
                                         output int entries [5]);
      logic [31:0] beamspot;
      beamspot = register_value(BEAMSPOT_REGISTER + lane);
      entries[ALIGNMENT] = alignment_address(candidate);
      entries[CURVATURE] = fit_address(candidate);
      entries[PHI] = fit_address(candidate);
      entries[MOMENTUM] = momentum_address(candidate);
      entries[WINDOW] = window_address(candidate, momentum_bin(candidate, words[ALIGNMENT], words[CURVATURE],
                                                                 words[MOMENTUM][31:0], beamspot[12:0]));
    endfunction

    function automatic bit plan_fits(input int lane, input logic [111:0] candidate, input logic [63:0] words [5]);
      int entries [5];
      case_entries(lane, candidate, words, entries);
      for (int k = 0; k < 5; k++) begin
        if (planned[lane][k][entries[k]] && planned_word[lane][k][entries[k]] != (words[k] & table_mask(k))) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function automatic void plan_add(input int lane, input logic [111:0] candidate, input logic [63:0] words [5]);
      int entries [5];
      case_entries(lane, candidate, words, entries);
      for (int k = 0; k < 5; k++) begin
        planned[lane][k][entries[k]] = 1'b1;
        planned_word[lane][k][entries[k]] = words[k] & table_mask(k);
      end
      plan_candidates[lane].push_back(candidate);
    endfunction

    // Load the entries of the batch that differ from the shadow
    task automatic plan_load();
      for (int lane = 0; lane < 3; lane++) begin
        if (plan_candidates[lane].size() > 0) begin
          hold_lane(lane);
          for (int k = 0; k < 5; k++) begin
            for (int entry = 0; entry < table_depth(k); entry++) begin
              if (planned[lane][k][entry]
                  && (!table_known[lane][k][entry] || table_word[lane][k][entry] != planned_word[lane][k][entry])) begin
                write_entry(lane, k, entry, planned_word[lane][k][entry]);
              end
            end
          end
          release_lane(lane);
        end
      end
    endtask

    // Run the batch: load, send every case, and wait for the results
    task automatic plan_run();
      plan_load();
      for (int lane = 0; lane < 3; lane++) begin
        for (int i = 0; i < plan_candidates[lane].size(); i++) begin
          if ($urandom_range(1, 100) <= plan_gap_percent) begin
            scoreboard.send_gap(lane, random_word());
          end
          scoreboard.send(lane, plan_candidates[lane][i]);
        end
      end
      scoreboard.wait_idle();
      clear_plan();
    endtask

    task automatic plan_case(input int lane, input logic [111:0] candidate, input logic [63:0] words [5]);
      if (!plan_fits(lane, candidate, words)) begin
        plan_run();
      end
      plan_add(lane, candidate, words);
    endtask

    // Start of every run

    task automatic start_bench();
      drive_core_reset(1'b0);
      traffic_on = 1'b0;
      traffic_valid_percent = 0;
      plan_gap_percent = 0;
      clear_plan();
      for (int lane = 0; lane < 3; lane++) begin
        region_eta[lane] = {};
        region_phi[lane] = {};
      end
      progress("reset of every domain");
      #200.0;
      jtag.release_reset(25.0);
      ahb.release_reset();
      @(negedge clk);
      drive_core_reset(1'b1);
      reset_core_registers();
      wait_core_ready();
      check_reset_values("after reset");
    endtask

    // Core reset, asserted 1 ns after a falling edge of clk, where the scoreboard judges the results,
    // and released at a falling edge
    task automatic core_reset(input real low_ns);
      @(negedge clk);
      #1.0;
      drive_core_reset(1'b0);
      reset_core_registers();
      #(low_ns);
      @(negedge clk);
      drive_core_reset(1'b1);
    endtask

    task automatic release_all_lanes();
      for (int lane = 0; lane < 3; lane++) begin
        release_lane(lane);
      end
    endtask

    // Runs

    // Workload: every link busy with the most toggling

    task automatic run_workload();
      logic [111:0] pattern [2];
      logic [63:0] words [2][5];
      int cycles;
      real start_ns;
      real end_ns;
      longint start_cycle;

      cycles = 8000;
      void'($value$plusargs("cycles=%d", cycles));

      // Alternate each bit of the link words and of the table words
      pattern[0] = {28{4'h5}};
      pattern[1] = ~pattern[0];
      for (int k = 0; k < 5; k++) begin
        words[0][k] = {16{4'h5}};
        words[1][k] = {16{4'hA}};
      end

      progress("workload: loading the entries of the two alternating candidates");
      set_levers(32'hAA55_AA55);
      for (int lane = 0; lane < 3; lane++) begin
        set_sector(lane, lane == 1 ? 32'h2A : 32'h15);
        plan_add(lane, pattern[0], words[0]);
        plan_add(lane, pattern[1], words[1]);
      end
      plan_load();

      progress($sformatf("workload: %0d cycles with a candidate on every link in every cycle", cycles));
      for (int i = 0; i < cycles + 60; i++) begin
        for (int lane = 0; lane < 3; lane++) begin
          scoreboard.send(lane, pattern[i % 2]);
        end
      end
      start_cycle = cycle + 30;
      scoreboard.window_start = start_cycle;
      scoreboard.window_end = start_cycle + cycles;
      wait (cycle >= start_cycle);
      start_ns = $realtime;
      wait (cycle >= start_cycle + cycles);
      end_ns = $realtime;
      scoreboard.wait_idle();
      clear_plan();
      check_drops("workload");

      $display("FIGURE candidates_per_kcycle %0d", scoreboard.window_results * 1000 / cycles);
      $display("FIGURE workload_start_ns %0d", longint'(start_ns));
      $display("FIGURE workload_end_ns %0d", longint'(end_ns));
    endtask

    // Random traffic with gaps over random tables

    task automatic random_registers();
      set_levers($urandom());
      for (int lane = 0; lane < 3; lane++) begin
        set_sector(lane, $urandom());
        set_beamspot(lane, spread(13));
      end
    endtask

    task automatic run_random();
      int lane;
      progress("random: registers and tables");
      random_registers();
      for (int l = 0; l < 3; l++) begin
        load_region(l, 2, 2);
      end
      release_all_lanes();

      progress("random: traffic with gaps");
      start_traffic($urandom_range(50, 95));
      repeat (1500) @(posedge clk);

      lane = $urandom_range(0, 2);
      progress($sformatf("random: lane %0d held and reloaded in mid-traffic", lane));
      hold_lane(lane);
      load_region(lane, 2, 2);
      release_lane(lane);
      repeat (1500) @(posedge clk);
      stop_traffic();
      check_drops("random");

      progress("random: DROP_COUNT cleared by a write");
      for (int l = 0; l < 3; l++) begin
        expect_write(drop_count_address(l), $urandom(), "clear DROP_COUNT");
        expected_drops[l] = 0;
      end
      check_drops("random, after the clear");
    endtask

    // Extremes of the arithmetic

    int case_count [3];

    function automatic logic [111:0] case_candidate(input int lane, input logic [25:0] stations [4]);
      int count;
      logic [3:0] eta;
      logic [3:0] phi;
      count = case_count[lane];
      case_count[lane]++;
      eta = 4'(count);
      phi = 4'(count + count / 16);
      return pack_candidate(stations[0], stations[1], stations[2], stations[3], eta, phi);
    endfunction

    function automatic logic [25:0] absent();
      return pack_station(-1234, 300, 3'd0);
    endfunction

    function automatic logic [25:0] present(input longint position_value, input longint bend_value);
      return pack_station(position_value, bend_value, 3'($urandom_range(1, 7)));
    endfunction

    function automatic logic [63:0] same_offsets(input longint position_offset_value, input longint bend_offset_value);
      logic [15:0] field;
      field = pack_offsets(position_offset_value, bend_offset_value);
      return pack_quarters(field, field, field, field);
    endfunction

    function automatic logic [63:0] weights(input longint w0, input longint w1, input longint w2, input longint w3);
      return pack_quarters(16'(w0), 16'(w1), 16'(w2), 16'(w3));
    endfunction

    function automatic logic [63:0] same_window(input longint half);
      return {32'd0, pack_bytes(half, half, half, half)};
    endfunction

    // Plan one case from its station fields and table words
    task automatic extreme_case(input int lane, input logic [25:0] stations [4], input logic [63:0] alignment_word,
                                input logic [63:0] curvature_word, input logic [63:0] phi_word,
                                input logic [31:0] momentum_word, input logic [31:0] window_word);
      logic [63:0] words [5];
      words[ALIGNMENT] = alignment_word;
      words[CURVATURE] = curvature_word;
      words[PHI] = phi_word;
      words[MOMENTUM] = {32'd0, momentum_word};
      words[WINDOW] = {32'd0, window_word};
      plan_case(lane, case_candidate(lane, stations), words);
    endtask

    // Four stations at position 4095
    function automatic void full_stations(output logic [25:0] stations [4]);
      for (int s = 0; s < 4; s++) begin
        stations[s] = present(4095, 10);
      end
    endfunction

    // Offset 1 on every station, 2 on station 3 for one more
    function automatic logic [63:0] edge_offsets(input bit one_more);
      return pack_quarters(pack_offsets(1, 0), pack_offsets(1, 0), pack_offsets(1, 0), pack_offsets(one_more ? 2 : 1, 0));
    endfunction

    task automatic run_extremes();
      logic [25:0] stations [4];
      logic [31:0] levers;
      longint curvature_value;
      longint target [4];
      longint predicted;
      longint half [4];
      longint bend_offset_value;
      longint bend_value;
      longint momentum_value;
      logic [111:0] candidate;
      logic [63:0] alignment_word;

      // Lane 0 has beamspot 0, lanes 1 and 2 the two ends of its range
      progress("extremes: registers");
      levers = {8'd255, 8'd19, 8'd73, 8'd128};
      set_levers(levers);
      set_sector(0, 32'h2A);
      set_sector(1, 32'h15);
      set_sector(2, 32'h3F);
      set_beamspot(1, 4095);
      set_beamspot(2, -4096);
      for (int lane = 0; lane < 3; lane++) begin
        case_count[lane] = 0;
      end
      plan_gap_percent = 30;

      progress("extremes: every station pattern in every lane");
      for (int lane = 0; lane < 3; lane++) begin
        for (int pattern = 0; pattern < 16; pattern++) begin
          for (int s = 0; s < 4; s++) begin
            stations[s] = pattern[s] ? present(spread(12), spread(9)) : absent();
          end
          extreme_case(lane, stations, random_alignment(), weights(spread(12), spread(12), spread(12), spread(12)),
                       weights(spread(13), spread(13), spread(13), spread(13)),
                       pack_momentum(spread(13), spread(15)), 32'h3C3C_3C3C);
        end
      end

      // Relative position 4096 comes from position 4095 and offset 1
      progress("extremes: curvature at and past the ends of its range");
      full_stations(stations);
      for (int one_more = 0; one_more < 2; one_more++) begin
        extreme_case(0, stations, edge_offsets(one_more), weights(32767, 32767, 32767, 32767),
                     weights(16384, 0, 0, 0), pack_momentum(4096, 0), 32'hFFFF_FFFF);
        extreme_case(0, stations, edge_offsets(one_more), weights(-32768, -32768, -32768, -32768),
                     weights(16384, 0, 0, 0), pack_momentum(4096, 0), 32'hFFFF_FFFF);
      end

      // Offsets at the ends of their ranges, beamspot at the other end
      for (int s = 0; s < 4; s++) begin
        stations[s] = present(-4096, -512);
      end
      extreme_case(1, stations, same_offsets(-512, -32), weights(-32768, -32768, -32768, -32768),
                   weights(16384, 0, 0, 0), pack_momentum(4096, 0), 32'hFFFF_FFFF);
      for (int s = 0; s < 4; s++) begin
        stations[s] = present(4095, 511);
      end
      extreme_case(2, stations, same_offsets(511, 31), weights(-32768, -32768, -32768, -32768),
                   weights(16384, 0, 0, 0), pack_momentum(4096, 0), 32'hFFFF_FFFF);

      progress("extremes: rounding of the curvature");
      stations[0] = present(4095, 0);
      stations[1] = present(4095, 0);
      stations[2] = absent();
      stations[3] = absent();
      alignment_word = pack_quarters(pack_offsets(0, 0), pack_offsets(1, 0), 16'd0, 16'd0);
      extreme_case(0, stations, alignment_word, weights(1, 1, 0, 0), weights(1, 1, 0, 0), pack_momentum(4096, 0),
                   32'hFFFF_FFFF);
      stations[0] = present(4095, 0);
      stations[1] = absent();
      stations[2] = absent();
      stations[3] = absent();
      extreme_case(0, stations, same_offsets(1, 0), weights(2, 0, 0, 0), weights(2, 0, 0, 0), pack_momentum(4096, 0),
                   32'hFFFF_FFFF);
      stations[0] = present(-4096, 0);
      stations[1] = absent();
      stations[2] = absent();
      stations[3] = absent();
      extreme_case(0, stations, same_offsets(0, 0), weights(2, 0, 0, 0), weights(2, 0, 0, 0), pack_momentum(4096, 0),
                   32'hFFFF_FFFF);
      stations[0] = present(-4096, 0);
      stations[1] = present(-4096, 0);
      stations[2] = absent();
      stations[3] = absent();
      alignment_word = pack_quarters(pack_offsets(0, 0), pack_offsets(-1, 0), 16'd0, 16'd0);
      extreme_case(0, stations, alignment_word, weights(1, 1, 0, 0), weights(1, 1, 0, 0), pack_momentum(4096, 0),
                   32'hFFFF_FFFF);

      progress("extremes: vertex phi at and past the ends of its range");
      for (int one_more = 0; one_more < 2; one_more++) begin
        full_stations(stations);
        extreme_case(0, stations, edge_offsets(one_more), weights(0, 0, 0, 0), weights(32767, 32767, 32767, 32767),
                     pack_momentum(0, 0), 32'hFFFF_FFFF);
        extreme_case(0, stations, edge_offsets(one_more), weights(0, 0, 0, 0),
                     weights(-32768, -32768, -32768, -32768), pack_momentum(0, 0), 32'hFFFF_FFFF);

        // Relative position 7168 with beamspot -4096 ends at -32768, one more passes it
        for (int s = 0; s < 4; s++) begin
          stations[s] = present(s == 3 && one_more ? 3073 : 3072, 0);
        end
        extreme_case(2, stations, same_offsets(0, 0), weights(0, 0, 0, 0), weights(-16384, -16384, -16384, -16384),
                     pack_momentum(0, 0), 32'hFFFF_FFFF);
      end
      for (int lane = 1; lane < 3; lane++) begin
        for (int s = 0; s < 4; s++) begin
          stations[s] = present(lane == 1 ? -4096 : 4095, 0);
        end
        extreme_case(lane, stations, same_offsets(lane == 1 ? -512 : 511, 0), weights(0, 0, 0, 0),
                     weights(-32768, -32768, -32768, -32768), pack_momentum(0, 0), 32'hFFFF_FFFF);
        extreme_case(lane, stations, same_offsets(lane == 1 ? -512 : 511, 0), weights(0, 0, 0, 0),
                     weights(32767, 32767, 32767, 32767), pack_momentum(0, 0), 32'hFFFF_FFFF);

        // A weight sum of 2^14 cancels the beamspot, so the vertex phi is the aligned position
        stations[0] = present(1000, 0);
        stations[1] = absent();
        stations[2] = absent();
        stations[3] = absent();
        extreme_case(lane, stations, same_offsets(-3, 0), weights(0, 0, 0, 0), weights(16384, 0, 0, 0),
                     pack_momentum(0, 0), 32'hFFFF_FFFF);
      end

      // One station at relative position 4096 gives curvature w/4
      progress("extremes: q/pT at and past the ends of its range, and its rounding");
      stations[0] = present(4095, 0);
      stations[1] = present(-700, 0);
      stations[2] = absent();
      stations[3] = absent();
      extreme_case(0, stations, same_offsets(1, 0), weights(0, 0, 0, 0), weights(0, 0, 0, 0),
                   pack_momentum(0, 32767), 32'hFFFF_FFFF);
      extreme_case(0, stations, same_offsets(1, 0), weights(16384, 0, 0, 0), weights(0, 0, 0, 0),
                   pack_momentum(1, 32767), 32'hFFFF_FFFF);
      extreme_case(0, stations, same_offsets(1, 0), weights(0, 0, 0, 0), weights(0, 0, 0, 0),
                   pack_momentum(0, -32768), 32'hFFFF_FFFF);
      extreme_case(0, stations, same_offsets(1, 0), weights(16384, 0, 0, 0), weights(0, 0, 0, 0),
                   pack_momentum(-1, -32768), 32'hFFFF_FFFF);
      full_stations(stations);
      extreme_case(0, stations, same_offsets(1, 0), weights(32767, 32767, 32767, 32767), weights(0, 0, 0, 0),
                   pack_momentum(32767, 0), 32'hFFFF_FFFF);
      extreme_case(0, stations, same_offsets(1, 0), weights(32767, 32767, 32767, 32767), weights(0, 0, 0, 0),
                   pack_momentum(-32768, 0), 32'hFFFF_FFFF);
      stations[0] = present(4095, 0);
      stations[1] = absent();
      stations[2] = absent();
      stations[3] = absent();
      foreach (target[i]) begin
        target[i] = i < 2 ? 2047 + i : -2048 - (i - 2);
        extreme_case(0, stations, same_offsets(1, 0), weights(4, 0, 0, 0), weights(0, 0, 0, 0),
                     pack_momentum(target[i], 0), 32'hFFFF_FFFF);
      end

      // With zero weights the curvature is 0 and q/pT is the offset
      progress("extremes: every momentum bin of either sign, and the bin edges");
      for (int bin = 0; bin < 16; bin++) begin
        stations[0] = present(spread(12), 0);
        stations[1] = present(spread(12), 0);
        stations[2] = present(spread(12), 0);
        stations[3] = absent();
        extreme_case(1 + bin % 2, stations, same_offsets(0, 0), weights(0, 0, 0, 0), weights(20000, 0, 0, 0),
                     pack_momentum(spread(16), bin * 2048 + (bin * 131) % 2048), same_window(bin * 16));
        extreme_case(2 - bin % 2, stations, same_offsets(0, 0), weights(0, 0, 0, 0), weights(0, 20000, 0, 0),
                     pack_momentum(spread(16), -bin * 2048 - (bin * 97) % 2048), same_window(255 - bin * 16));
      end
      foreach (target[i]) begin
        momentum_value = i == 0 ? 2047 : i == 1 ? 2048 : i == 2 ? -2047 : -2048;
        extreme_case(1, stations, same_offsets(0, 0), weights(0, 0, 0, 0), weights(0, 0, 0, 0),
                     pack_momentum(0, momentum_value), 32'hFFFF_FFFF);
        momentum_value = i == 0 ? 30719 : i == 1 ? 30720 : i == 2 ? -30720 : -30721;
        extreme_case(2, stations, same_offsets(0, 0), weights(0, 0, 0, 0), weights(0, 0, 0, 0),
                     pack_momentum(0, momentum_value), 32'hFFFF_FFFF);
      end

      // Bending angles placed at a chosen residual from the prediction
      progress("extremes: residual windows at the edge of passing");
      foreach (target[i]) begin
        half[i] = 0;
      end
      for (int variant = 0; variant < 24; variant++) begin
        case (variant % 8)
          0: curvature_value = 0;
          1: curvature_value = 4;
          2: curvature_value = 7;
          3: curvature_value = -4;
          4: curvature_value = -27;
          5: curvature_value = 1000;
          6: curvature_value = -1500;
          default: curvature_value = longint'($urandom_range(0, 400)) - 200;
        endcase
        bend_offset_value = variant % 3 == 0 ? -32 : variant % 3 == 1 ? 31 : 0;
        for (int s = 0; s < 4; s++) begin
          case ((variant + s) % 6)
            0: target[s] = 0;
            1: target[s] = 255;
            2: target[s] = -255;
            3: target[s] = 256;
            default: target[s] = longint'($urandom_range(0, 300)) - 150;
          endcase
          predicted = predicted_bend(curvature_value, levers, s);

          // Keep the bending angle in its 10 bits, moving the residual instead
          bend_value = target[s] + predicted - bend_offset_value;
          bend_value = bend_value > 511 ? 511 : bend_value < -512 ? -512 : bend_value;
          target[s] = bend_value + bend_offset_value - predicted;
          stations[s] = present(s == 0 ? 4095 : spread(12), bend_value);
          half[s] = magnitude(target[s]);
          if (variant >= 8 && half[s] > 0) begin
            half[s] = variant >= 16 ? half[s] - 1 : half[s] - (s % 2);
          end
          half[s] = half[s] > 255 ? 255 : half[s];
        end
        alignment_word = same_offsets(1, bend_offset_value);
        extreme_case(0, stations, alignment_word, weights(4 * curvature_value, 0, 0, 0), weights(0, 0, 0, 0),
                     pack_momentum(4096, 0), pack_bytes(half[0], half[1], half[2], half[3]));
      end
      plan_run();

      // Check that the cases reached what they were written for
      progress("extremes: cases reached");
      if (scoreboard.curvature_saturated < 4) begin
        fail($sformatf("extremes: only %0d results with the curvature clamped", scoreboard.curvature_saturated));
      end
      if (scoreboard.momentum_saturated[0] == 0 || scoreboard.momentum_saturated[1] == 0) begin
        fail("extremes: q/pT not clamped at both ends");
      end
      if (scoreboard.vertex_saturated[0] == 0 || scoreboard.vertex_saturated[1] == 0) begin
        fail("extremes: vertex phi not clamped at both ends");
      end
      if (scoreboard.bins_seen != 16'hFFFF || scoreboard.patterns_seen != 16'hFFFF) begin
        fail($sformatf("extremes: bins %h and patterns %h reached", scoreboard.bins_seen, scoreboard.patterns_seen));
      end
      if (scoreboard.passes_seen != 4'hF || scoreboard.fails_seen != 4'hF || scoreboard.counts_seen != 5'h1F) begin
        fail($sformatf("extremes: passes %b, fails %b, pass counts %b reached", scoreboard.passes_seen,
                       scoreboard.fails_seen, scoreboard.counts_seen));
      end
      check_drops("extremes");
    endtask

    // Table load and read back

    // Entries that drive every address bit both ways: 0, all ones, walking one, walking zero
    function automatic void probe_entries(input int k, output int entries[$]);
      int bits;
      bits = k == ALIGNMENT ? 6 : 8;
      entries.delete();
      entries.push_back(0);
      entries.push_back((1 << bits) - 1);
      for (int b = 0; b < bits; b++) begin
        entries.push_back(1 << b);
        entries.push_back(((1 << bits) - 1) & ~(1 << b));
      end
    endfunction

    // Words that drive every data bit both ways
    function automatic logic [63:0] probe_word(input int index);
      case (index)
        0: return 64'd0;
        1: return {64{1'b1}};
        2: return {16{4'h5}};
        3: return {16{4'hA}};
        default: return {$urandom(), $urandom()};
      endcase
    endfunction

    task automatic run_tables();
      int entries[$];
      logic [63:0] word;
      logic [31:0] staged;
      logic [31:0] upper;
      response_t response;

      for (int lane = 0; lane < 3; lane++) begin
        progress($sformatf("tables: lane %0d, every table written at the address probes", lane));
        for (int k = 0; k < 5; k++) begin
          probe_entries(k, entries);
          foreach (entries[i]) begin
            write_entry(lane, k, entries[i], probe_word(i));
          end
        end
        progress($sformatf("tables: lane %0d, read back", lane));
        for (int k = 0; k < 5; k++) begin
          probe_entries(k, entries);
          foreach (entries[i]) begin
            check_entry(lane, k, entries[i], "tables");
          end
        end
      end

      // A low half alone leaves the macro, and the next upper half takes it to any 64-bit table
      progress("tables: the staged low half");
      staged = 32'h1357_9BDF;
      upper = 32'h2468_ACE0;
      ahb.write(table_address(1, CURVATURE, 17, 0), staged, response);
      if (response != OKAY) begin
        fail("tables: low half write refused");
      end
      check_entry(1, CURVATURE, 17, "tables, after a low half alone");
      ahb.write(table_address(1, ALIGNMENT, 42, 1), upper, response);
      if (response != OKAY) begin
        fail("tables: upper half write refused");
      end
      table_word[1][ALIGNMENT][42] = {upper, staged};
      table_known[1][ALIGNMENT][42] = 1'b1;
      check_entry(1, ALIGNMENT, 42, "tables, upper half after a low half to another table");
      ahb.write(table_address(2, PHI, 200, 1), ~upper, response);
      table_word[2][PHI][200] = {~upper, staged};
      table_known[2][PHI][200] = 1'b1;
      check_entry(2, PHI, 200, "tables, upper half after a low half to another lane");

      // Every entry written so far, and its neighbours, still hold
      progress("tables: every probe entry again");
      for (int lane = 0; lane < 3; lane++) begin
        for (int k = 0; k < 5; k++) begin
          probe_entries(k, entries);
          foreach (entries[i]) begin
            check_entry(lane, k, entries[i], "tables, second read");
          end
        end
      end

      progress("tables: traffic over the loaded tables");
      for (int lane = 0; lane < 3; lane++) begin
        load_region(lane, 1, 1);
      end
      release_all_lanes();
      start_traffic(80);
      repeat (300) @(posedge clk);
      stop_traffic();
      check_drops("tables");
    endtask

    // Transfers that end with ERROR

    task automatic check_registers(input string what);
      for (int lane = 0; lane < 3; lane++) begin
        expect_read(beamspot_address(lane), register_value(BEAMSPOT_REGISTER + lane), {what, ", BEAMSPOT"});
        expect_read(sector_address(lane), register_value(SECTOR_REGISTER + lane), {what, ", SECTOR"});
      end
      for (int s = 0; s < 4; s++) begin
        expect_read(lever_address(s), register_value(LEVER_REGISTER + s), {what, ", LEVER"});
      end
    endtask

    task automatic run_errors();
      logic [15:0] unmapped [$];
      logic [15:0] address;
      logic [31:0] data;
      response_t response;
      bit write [2];
      logic [15:0] addresses [2];
      logic [31:0] values [2];
      logic [31:0] read_values [2];
      response_t responses [2];

      progress("errors: registers and a table entry with known values");
      set_beamspot(0, 1234);
      set_sector(1, 32'h21);
      set_lever(2, 32'h9C);
      write_entry(0, MOMENTUM, 5, 64'h0000_0000_CAFE_F00D);
      write_entry(0, CURVATURE, 9, 64'h0123_4567_89AB_CDEF);

      progress("errors: sizes other than 32 bits");
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          expect_error(1'b0, ID_ADDRESS, 3'(size), "bad size");
          expect_error(1'b1, beamspot_address(0), 3'(size), "bad size");
          expect_error(1'b1, table_address(0, MOMENTUM, 5, 0), 3'(size), "bad size");
          expect_error(1'b0, table_address(0, CURVATURE, 9, 1), 3'(size), "bad size");
        end
      end

      progress("errors: misaligned addresses");
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1'b0, 16'(ID_ADDRESS + offset), 3'b010, "misaligned");
        expect_error(1'b1, 16'(beamspot_address(0) + offset), 3'b010, "misaligned");
        expect_error(1'b1, 16'(sector_address(1) + offset), 3'b010, "misaligned");
        expect_error(1'b1, 16'(table_address(0, MOMENTUM, 5, 0) + offset), 3'b010, "misaligned");
        expect_error(1'b1, 16'(table_address(0, CURVATURE, 9, 1) + offset), 3'b010, "misaligned");
      end

      progress("errors: addresses outside the map");
      unmapped = '{16'h0008, 16'h00FC, 16'h0110, 16'h011C, 16'h0130, 16'h015C, 16'h0160, 16'h017C, 16'h0190,
                   16'h01FC, 16'h0200, 16'h1000, 16'h3FFC, 16'h5A00, 16'h7FFC, 16'h9A00, 16'hBFFC, 16'hDA04,
                   16'hFFFC};
      foreach (unmapped[i]) begin
        expect_error(1'b0, unmapped[i], 3'b010, "unmapped");
        expect_error(1'b1, unmapped[i], 3'b010, "unmapped");
      end

      progress("errors: writes to read-only registers");
      expect_error(1'b1, ID_ADDRESS, 3'b010, "write to ID");
      expect_error(1'b1, STATUS_ADDRESS, 3'b010, "write to STATUS");
      expect_read(ID_ADDRESS, ID_VALUE, "ID after the refused write");
      expect_read(STATUS_ADDRESS, 32'd0, "STATUS after the refused write");
      check_registers("after the refused transfers");
      check_entry(0, MOMENTUM, 5, "after the refused transfers");
      check_entry(0, CURVATURE, 9, "after the refused transfers");

      progress("errors: BUSY and IDLE transfers");
      ahb.transfer(1'b1, beamspot_address(0), 32'h0000_0777, 3'b010, 2'b01, data, response);
      ahb.transfer(1'b1, beamspot_address(0), 32'h0000_0666, 3'b010, 2'b00, data, response);
      ahb.transfer(1'b1, 16'h0008, 32'h0000_0666, 3'b000, 2'b00, data, response);
      check_registers("after BUSY and IDLE transfers");

      progress("errors: register fields wider than their bits");
      set_beamspot(1, 32'hFFFF_FFFF);
      set_beamspot(2, 32'hFFFF_E000);
      set_sector(0, 32'hFFFF_FFC0);
      set_sector(2, 32'hFFFF_FFFF);
      set_lever(0, 32'hFFFF_FFFF);
      set_lever(3, 32'hFFFF_FF00);
      check_registers("register fields");

      progress("errors: table access to a lane that is not held");
      for (int k = 0; k < 5; k++) begin
        write_entry(1, k, 3, {$urandom(), $urandom()});
      end
      release_lane(1);
      write_entry(0, PHI, 77, 64'h1111_2222_3333_4444);
      ahb.write(table_address(0, PHI, 77, 0), 32'h5555_6666, response);
      for (int k = 0; k < 5; k++) begin
        expect_error(1'b1, table_address(1, k, 3, 0), 3'b010, "write to a lane not held");
        expect_error(1'b0, table_address(1, k, 3, 0), 3'b010, "read from a lane not held");
        if (table_is_wide(k)) begin
          expect_error(1'b1, table_address(1, k, 3, 1), 3'b010, "upper half write to a lane not held");
          expect_error(1'b0, table_address(1, k, 3, 1), 3'b010, "upper half read from a lane not held");
        end
      end
      ahb.write(table_address(0, PHI, 77, 1), 32'h7777_8888, response);
      table_word[0][PHI][77] = 64'h7777_8888_5555_6666;
      check_entry(0, PHI, 77, "staged low half after a refused table write");

      // Hold lane 1 again before reading the entries that the refused writes aimed at
      hold_lane(1);
      for (int k = 0; k < 5; k++) begin
        check_entry(1, k, 3, "lane 1 after refused writes");
      end

      progress("errors: LANE_CTRL refusals");
      expect_read(lane_control_address(2), HOLD | TABLES_INVALID | DRAINED, "LANE_CTRL at reset");
      ahb.write(lane_control_address(2), 32'd0, response);
      if (response != ERROR) begin
        fail("LANE_CTRL: clearing HOLD with TABLES_INVALID set was not refused");
      end
      ahb.write(lane_control_address(2), TABLES_INVALID, response);
      if (response != ERROR) begin
        fail("LANE_CTRL: clearing HOLD and TABLES_INVALID together was not refused");
      end
      expect_read(lane_control_address(2), HOLD | TABLES_INVALID | DRAINED, "LANE_CTRL after refusals");
      expect_write(lane_control_address(2), 32'hFFFF_FFF3, "LANE_CTRL with read-only bits set");
      expect_read(lane_control_address(2), HOLD | DRAINED, "LANE_CTRL after clearing TABLES_INVALID");
      lane_mode[2] = UNCERTAIN;
      expect_write(lane_control_address(2), 32'd0, "LANE_CTRL release");
      lane_mode[2] = RUNNING;
      expect_read(lane_control_address(2), DRAINED, "LANE_CTRL released");
      expect_write(lane_control_address(2), TABLES_INVALID, "LANE_CTRL clear of a clear TABLES_INVALID");
      expect_read(lane_control_address(2), DRAINED, "LANE_CTRL still released");
      lane_mode[2] = UNCERTAIN;
      expect_write(lane_control_address(2), HOLD, "LANE_CTRL hold");
      lane_mode[2] = HELD;
      expect_read(lane_control_address(2), HOLD | DRAINED, "LANE_CTRL held with valid tables");

      progress("errors: pipelined transfers");
      write = '{1'b0, 1'b0};
      addresses = '{ID_ADDRESS, STATUS_ADDRESS};
      values = '{32'd0, 32'd0};
      ahb.transfer_pair(write, addresses, values, read_values, responses);
      if (responses[0] != OKAY || responses[1] != OKAY || read_values[0] != ID_VALUE || read_values[1] != 32'd0) begin
        fail($sformatf("pipelined ID and STATUS reads gave %h %s, %h %s", read_values[0], responses[0].name(),
                       read_values[1], responses[1].name()));
      end
      write = '{1'b1, 1'b0};
      addresses[0] = beamspot_address(2);
      addresses[1] = beamspot_address(2);
      values = '{32'h0000_0ABC, 32'd0};
      begin_change(BEAMSPOT_REGISTER + 2, 32'h0000_0ABC);
      ahb.transfer_pair(write, addresses, values, read_values, responses);
      end_change(BEAMSPOT_REGISTER + 2, responses[0] == OKAY);
      if (responses[0] != OKAY || responses[1] != OKAY || read_values[1] != 32'h0000_0ABC) begin
        fail($sformatf("pipelined BEAMSPOT write and read gave %s, %h %s", responses[0].name(), read_values[1],
                       responses[1].name()));
      end
      write = '{1'b0, 1'b0};
      addresses = '{16'h0190, ID_ADDRESS};
      ahb.transfer_pair(write, addresses, values, read_values, responses);
      if (responses[0] != ERROR || responses[1] != OKAY || read_values[1] != ID_VALUE) begin
        fail($sformatf("pipelined unmapped and ID reads gave %s, %h %s", responses[0].name(), read_values[1],
                       responses[1].name()));
      end
      write = '{1'b1, 1'b0};
      addresses[0] = table_address(0, MOMENTUM, 6, 0);
      addresses[1] = table_address(0, MOMENTUM, 6, 0);
      values = '{32'h8765_4321, 32'd0};
      ahb.transfer_pair(write, addresses, values, read_values, responses);
      if (responses[0] != OKAY || responses[1] != OKAY || read_values[1] != 32'h8765_4321) begin
        fail($sformatf("pipelined table write and read gave %s, %h %s", responses[0].name(), read_values[1],
                       responses[1].name()));
      end
      check_registers("after pipelined transfers");

      progress("errors: traffic with the registers above");
      for (int lane = 0; lane < 3; lane++) begin
        load_region(lane, 1, 1);
      end
      release_lane(0);
      release_lane(2);
      start_traffic(70);
      repeat (300) @(posedge clk);
      stop_traffic();
      check_drops("errors");
    endtask

    // Resets of each domain alone

    // Write the upper half of an entry while a reset of one domain cuts the transfer
    task automatic cut_table_write(input int lane, input int entry, input logic [63:0] word, input bit core,
                                   input int delay_cycles, input real offset_ns, output response_t response);
      logic [31:0] ignored;
      ahb.write(table_address(lane, ALIGNMENT, entry, 0), word[31:0], response);
      if (response != OKAY) begin
        fail("resets: low half write before the cut refused");
      end
      fork
        ahb.transfer(1'b1, table_address(lane, ALIGNMENT, entry, 1), word[63:32], 3'b010, 2'b10, ignored, response);
        begin
          wait (ahb.data_phases > 0);
          repeat (delay_cycles) @(negedge hclk);
          #(offset_ns);
          if (!hreadyout) begin
            if (core) begin
              drive_core_reset(1'b0);
              reset_core_registers();
            end else begin
              ahb.reset_bus(2, 1.0);
            end
          end else begin
            fail("resets: the write ended before the reset could cut it");
          end
        end
      join
    endtask

    // Read a cut entry back, which must hold the old or the new word
    task automatic settle_entry(input int lane, input int k, input int entry, input logic [63:0] old_word,
                                input logic [63:0] new_word);
      logic [63:0] word;
      bit ok;
      read_entry(lane, k, entry, word, ok);
      if (ok && word != old_word && word != new_word) begin
        fail($sformatf("resets: cut write left lane %0d %s entry %0d at %h, neither %h nor %h", lane, table_name(k),
                       entry, word, old_word, new_word));
      end
      table_word[lane][k][entry] = word;
      table_known[lane][k][entry] = ok;
    endtask

    // Pulse rst_n delay_ns into the data phase of a BEAMSPOT read: ERROR, or OKAY with the value written
    task automatic cut_register_read(input int lane, input logic [31:0] value, input real delay_ns, input real low_ns);
      logic [31:0] data;
      response_t response;
      bit in_data_phase;
      set_beamspot(lane, value);
      fork
        ahb.read(beamspot_address(lane), data, response);
        begin
          wait (ahb.data_phases > 0);
          #(delay_ns);
          in_data_phase = ahb.data_phases > 0 && !hreadyout;
          drive_core_reset(1'b0);
          reset_core_registers();
          #(low_ns);
          drive_core_reset(1'b1);
        end
      join
      if (response == CUT || (response == OKAY && data != value)) begin
        fail($sformatf("resets: BEAMSPOT read cut %0.1f ns into its data phase gave %h %s", delay_ns, data,
                       response.name()));
      end
      if (in_data_phase && response != ERROR) begin
        fail($sformatf("resets: BEAMSPOT read in its wait states at a core reset answered %s", response.name()));
      end
      if (in_data_phase) begin
        progress($sformatf("resets: core reset of %0.1f ns, %0.1f ns into the read, in its wait states, answered %s",
                           low_ns, delay_ns, response.name()));
      end else begin
        progress($sformatf("resets: core reset of %0.1f ns, %0.1f ns into the read, after its wait states, answered %s",
                           low_ns, delay_ns, response.name()));
      end
      wait_core_ready();
    endtask

    task automatic check_table(input int lane, input int k, input string what);
      for (int entry = 0; entry < table_depth(k); entry++) begin
        check_entry(lane, k, entry, what);
      end
    endtask

    task automatic run_resets();
      response_t response;
      real release_ns;
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] code;
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic [3*28-1:0] registers;
      bit was_cut;
      int entry;

      progress("resets: registers, traffic regions and the whole alignment table of lane 2");
      random_registers();
      for (int lane = 0; lane < 3; lane++) begin
        load_region(lane, 1, 2);
      end
      for (int index = 0; index < 64; index++) begin
        if (!table_known[2][ALIGNMENT][index]) begin
          write_entry(2, ALIGNMENT, index, random_alignment());
        end
      end
      release_lane(0);
      release_lane(1);
      start_traffic(90);
      repeat (100) @(posedge clk);

      // The address phase is driven at the release, so the first edge after it samples the transfer
      for (int release_index = 0; release_index < 3; release_index++) begin
        release_ns = release_index == 0 ? 1.0 : release_index == 1 ? 10.0 : 18.0;
        progress($sformatf("resets: AHB reset in mid-traffic released %0.1f ns after an edge, then transfers in the first cycle",
                           release_ns));

        // Core register write
        value = 32'(16'h1A50 + release_index);
        ahb.reset_bus(3, release_ns);
        begin_change(BEAMSPOT_REGISTER + 0, value);
        ahb.transfer_now(1'b1, beamspot_address(0), value, 3'b010, 2'b10, data, response);
        end_change(BEAMSPOT_REGISTER + 0, response == OKAY);
        if (response != OKAY) begin
          fail($sformatf("resets: BEAMSPOT write in the first cycle after hresetn answered %s", response.name()));
        end
        expect_read(beamspot_address(0), value, "resets, BEAMSPOT write in the first cycle after hresetn");

        // Upper half of a table entry, whose low half was staged before the reset
        entry = 60 + release_index;
        new_word = random_alignment();
        ahb.write(table_address(2, ALIGNMENT, entry, 0), new_word[31:0], response);
        ahb.reset_bus(2, release_ns);
        ahb.transfer_now(1'b1, table_address(2, ALIGNMENT, entry, 1), new_word[63:32], 3'b010, 2'b10, data, response);
        if (response != OKAY) begin
          fail($sformatf("resets: table write in the first cycle after hresetn answered %s", response.name()));
        end
        table_word[2][ALIGNMENT][entry] = new_word;
        check_entry(2, ALIGNMENT, entry, "resets, table write in the first cycle after hresetn");

        // Read of a local register
        ahb.reset_bus(1, release_ns);
        ahb.transfer_now(1'b0, ID_ADDRESS, 32'd0, 3'b010, 2'b10, data, response);
        if (response != OKAY || data != ID_VALUE) begin
          fail($sformatf("resets: ID read in the first cycle after hresetn gave %h %s", data, response.name()));
        end
      end

      progress("resets: AHB reset in mid-write of the alignment table of lane 2");
      for (int delay = 0; delay < 4; delay++) begin
        entry = 5 + 17 * delay;
        old_word = table_word[2][ALIGNMENT][entry];
        new_word = random_alignment();
        cut_table_write(2, entry, new_word, 1'b0, delay + 1, 0.0, response);
        if (response != CUT) begin
          fail($sformatf("resets: write cut by hresetn answered %s", response.name()));
        end
        settle_entry(2, ALIGNMENT, entry, old_word, new_word);
      end

      progress("resets: AHB reset in mid-write of a core register");
      old_word = {32'd0, register_value(BEAMSPOT_REGISTER + 1)};
      begin_change(BEAMSPOT_REGISTER + 1, 32'h0000_0F0F);
      fork
        ahb.write(beamspot_address(1), 32'h0000_0F0F, response);
        begin
          wait (ahb.data_phases > 0);
          @(negedge hclk);
          ahb.reset_bus(1, 1.0);
        end
      join
      read_register(beamspot_address(1), data);
      if (data != 32'h0000_0F0F && data != old_word[31:0]) begin
        fail($sformatf("resets: BEAMSPOT cut by hresetn reads %h", data));
      end
      settle_register(BEAMSPOT_REGISTER + 1, data);
      check_table(2, ALIGNMENT, "resets, after the AHB resets");

      // Clear TABLES_INVALID of lane 2 while lanes 0 and 1 run, so that the reset must set it again
      expect_write(lane_control_address(2), HOLD | TABLES_INVALID, "validate lane 2 before the core reset");

      progress("resets: core reset in mid-traffic and in mid-write of the alignment table of lane 2");
      entry = 40;
      old_word = table_word[2][ALIGNMENT][entry];
      new_word = random_alignment();
      traffic_on = 1'b0;
      cut_table_write(2, entry, new_word, 1'b1, 1, 0.0, response);
      if (response != ERROR) begin
        fail($sformatf("resets: write cut by rst_n answered %s", response.name()));
      end

      // The other domains run on while the core is in reset
      expect_read(ID_ADDRESS, ID_VALUE, "resets, ID during the core reset");
      expect_read(STATUS_ADDRESS, 32'd1, "resets, STATUS during the core reset");
      expect_error(1'b0, lane_control_address(0), 3'b010, "core access during the core reset");
      expect_error(1'b1, table_address(2, WINDOW, 0, 0), 3'b010, "table access during the core reset");
      jtag.read_idcode(code, was_cut);
      if (code != IDCODE_VALUE) begin
        fail($sformatf("resets: IDCODE %h during the core reset", code));
      end

      // Release rst_n with a core write already in its address phase
      @(negedge clk);
      drive_core_reset(1'b1);
      begin_change(BEAMSPOT_REGISTER + 2, 32'h0000_0321);
      ahb.transfer_now(1'b1, beamspot_address(2), 32'h0000_0321, 3'b010, 2'b10, data, response);
      end_change(BEAMSPOT_REGISTER + 2, response == OKAY);
      if (response == CUT) begin
        fail("resets: write in the first cycle after rst_n was cut");
      end
      wait_core_ready();
      expect_read(beamspot_address(2), response == OKAY ? 32'h0000_0321 : 32'd0,
                  $sformatf("resets, write answered %s in the first cycle after rst_n", response.name()));
      for (int lane = 0; lane < 3; lane++) begin
        expect_read(lane_control_address(lane), HOLD | TABLES_INVALID | DRAINED, "resets, LANE_CTRL after rst_n");
        expect_read(sector_address(lane), 32'(lane), "resets, SECTOR after rst_n");
        expect_read(drop_count_address(lane), 32'd0, "resets, DROP_COUNT after rst_n");
      end
      expect_read(beamspot_address(0), 32'd0, "resets, BEAMSPOT after rst_n");
      settle_entry(2, ALIGNMENT, entry, old_word, new_word);
      check_table(2, ALIGNMENT, "resets, after the core reset");

      // Each cut entry may hold either word, and every other entry must keep its own
      progress("resets: core resets at six points of a table write");
      for (int point = 0; point < 6; point++) begin
        entry = 21 + 7 * point;
        old_word = table_word[2][ALIGNMENT][entry];
        new_word = random_alignment();
        cut_table_write(2, entry, new_word, 1'b1, 1 + point / 2, 7.0 * (point % 2), response);
        if (response != ERROR) begin
          fail($sformatf("resets: table write cut by rst_n at point %0d answered %s", point, response.name()));
        end
        #(3.0 + 11.0 * point);
        @(negedge clk);
        drive_core_reset(1'b1);
        wait_core_ready();
        settle_entry(2, ALIGNMENT, entry, old_word, new_word);
      end
      check_table(2, ALIGNMENT, "resets, after the core resets in mid-write");

      progress("resets: traffic over the tables kept through the core reset");
      random_registers();
      release_lane(0);
      release_lane(1);
      start_traffic(90);
      repeat (200) @(posedge clk);

      progress("resets: core resets across reads of a non-zero BEAMSPOT");
      for (int trial = 0; trial < 15; trial++) begin
        cut_register_read(1, 32'(13'h0ABC + 13'(trial)), 8.0 * trial, trial % 3 == 0 ? 3.0 : trial % 3 == 1 ? 9.5 : 40.0);
      end
      random_registers();
      release_all_lanes();
      repeat (100) @(posedge clk);

      progress("resets: core reset of 9.5 ns in mid-write of a core register");
      begin_change(BEAMSPOT_REGISTER + 1, 32'h0000_0555);
      fork
        ahb.write(beamspot_address(1), 32'h0000_0555, response);
        begin
          wait (ahb.data_phases > 0);
          @(posedge clk);
          #1;
          drive_core_reset(1'b0);
          reset_core_registers();
          #9.5;
          drive_core_reset(1'b1);
        end
      join
      if (response != ERROR) begin
        fail($sformatf("resets: write across a 9.5 ns core reset answered %s", response.name()));
      end
      wait_core_ready();
      expect_read(beamspot_address(1), 32'd0, "resets, BEAMSPOT after the short core reset");
      for (int lane = 0; lane < 3; lane++) begin
        expect_read(lane_control_address(lane), HOLD | TABLES_INVALID | DRAINED, "resets, LANE_CTRL after the short reset");
      end

      progress("resets: core reset of 9.5 ns with a core read in the first cycle after it");
      @(posedge hclk);
      #12.0;
      drive_core_reset(1'b0);
      reset_core_registers();
      #9.5;
      drive_core_reset(1'b1);
      ahb.transfer_now(1'b0, sector_address(2), 32'd0, 3'b010, 2'b10, data, response);
      if (response != ERROR) begin
        fail($sformatf("resets: SECTOR read in the first cycle after a short core reset gave %h %s, not ERROR", data, response.name()));
      end
      wait_core_ready();
      stop_traffic();
      check_drops("resets, after the short core resets");

      progress("resets: first candidate accepted after rst_n");
      @(negedge clk);
      #1.0;
      drive_core_reset(1'b0);
      reset_core_registers();
      repeat (3) @(posedge clk);
      for (int index = 0; index < 8; index++) begin
        if (index < 3) begin
          scoreboard.send(0, random_word());
        end else begin
          scoreboard.send_gap(0, random_word());
        end
        if (index == 3) begin
          scoreboard.send(1, random_word());
        end else begin
          scoreboard.send_gap(1, random_word());
        end
        scoreboard.send(2, random_word());
      end
      @(negedge clk);
      drive_core_reset(1'b1);
      scoreboard.wait_idle();
      wait_core_ready();
      check_drops("resets, candidates around the first accepted edge");
      expect_read(drop_count_address(0), 32'd0, "resets, candidates at edges 1 to 3");
      expect_read(drop_count_address(1), 32'd1, "resets, candidate at edge 4");
      expect_read(drop_count_address(2), 32'd5, "resets, candidates at edges 1 to 8");

      // The flag would clear at the third rising edge of hclk after rst_n rises, and hresetn falls just after
      // the second. The flag must then stay set for transfers taken at the first three edges after hresetn
      // rises, so the first and the third see it.
      progress("resets: AHB reset in the last hclk cycle before the core reset flag clears");
      for (int trial = 0; trial < 2; trial++) begin
        @(posedge hclk);
        #1.0;
        drive_core_reset(1'b0);
        reset_core_registers();
        repeat (3) @(posedge hclk);
        #5.0;
        drive_core_reset(1'b1);
        @(posedge hclk);
        ahb.reset_bus(1, 1.0);
        if (trial == 0) begin
          for (int edge_index = 1; edge_index <= 3; edge_index += 2) begin
            ahb.transfer_now(1'b0, STATUS_ADDRESS, 32'd0, 3'b010, 2'b10, data, response);
            if (response != OKAY || data != 32'd1) begin
              fail($sformatf("resets: STATUS read at edge %0d after hresetn, with the flag set when it fell, gave %h %s",
                             edge_index, data, response.name()));
            end
          end
        end else begin
          begin_change(BEAMSPOT_REGISTER + 0, 32'h0000_0123);
          ahb.transfer_now(1'b1, beamspot_address(0), 32'h0000_0123, 3'b010, 2'b10, data, response);
          end_change(BEAMSPOT_REGISTER + 0, response == OKAY);
          if (response != ERROR) begin
            fail($sformatf("resets: BEAMSPOT write at edge 1 after hresetn, with the flag set when it fell, answered %s",
                           response.name()));
          end
        end
        wait_core_ready();
      end
      expect_read(beamspot_address(0), 32'd0, "resets, BEAMSPOT after the write refused for the flag");

      progress("resets: TAP reset in mid-traffic and in mid-shift");
      random_registers();
      release_all_lanes();
      start_traffic(90);
      fork
        jtag.read_idcode(code, was_cut);
        begin
          repeat (12) @(posedge jtag_tck);
          jtag.pulse_reset(250.0, 25.0);
        end
      join
      if (!was_cut) begin
        fail("resets: the IDCODE scan was not cut by jtag_trst_n");
      end
      jtag.read_idcode(code, was_cut);
      if (code != IDCODE_VALUE) begin
        fail($sformatf("resets: IDCODE %h in the first cycle after jtag_trst_n", code));
      end

      // A TAP that missed the first edge would shift IDCODE one state late
      progress("resets: TAP reset released just before an edge of jtag_tck with jtag_tms low for it");
      jtag.pulse_reset_into_idle(150.0);
      jtag.read_idcode(code, was_cut);
      if (code != IDCODE_VALUE) begin
        fail($sformatf("resets: IDCODE %h after the first edge that followed jtag_trst_n", code));
      end
      jtag.pulse_reset_into_idle(230.0);
      jtag.load_instruction(MBIST_INSTRUCTION);
      jtag.network_scan(3'b000, 24'd0, registers, was_cut);

      progress("resets: TAP reset in mid-shift of the 1687 network");
      jtag.load_instruction(4'b0100);
      jtag.network_scan(3'b010, 24'd0, registers, was_cut);
      jtag.network_scan(3'b010, 24'h00_F800, registers, was_cut);
      fork
        jtag.network_scan(3'b010, 24'h00_F800, registers, was_cut);
        begin
          repeat (20) @(posedge jtag_tck);
          fork
            jtag.pulse_reset(300.0, 25.0);
            expect_read(ID_ADDRESS, ID_VALUE, "resets, ID during the TAP reset");
          join
        end
      join
      jtag.read_idcode(code, was_cut);
      if (code != IDCODE_VALUE) begin
        fail($sformatf("resets: IDCODE %h after jtag_trst_n", code));
      end
      jtag.load_instruction(4'b0100);
      jtag.network_scan(3'b010, 24'd0, registers, was_cut);
      jtag.network_scan(3'b000, 24'd0, registers, was_cut);
      if (registers[28 +: 28] != 28'd0) begin
        fail($sformatf("resets: lane 1 BIST register %h after jtag_trst_n", registers[28 +: 28]));
      end
      jtag.reset_by_tms();
      stop_traffic();
      check_drops("resets, after the TAP resets");
    endtask

    // Beamspot, sector and lever writes in mid-traffic

    task automatic run_beamspot();
      int lane;
      progress("beamspot: registers and tables");
      random_registers();
      for (int l = 0; l < 3; l++) begin
        load_region(l, 1, 2);
      end
      release_all_lanes();

      progress("beamspot: writes of BEAMSPOT in mid-traffic");
      start_traffic(100);
      for (int i = 0; i < 30; i++) begin
        lane = i % 3;
        set_beamspot(lane, i % 2 == 0 ? 4000 - longint'($urandom_range(0, 200)) : -4000 + longint'($urandom_range(0, 200)));
        repeat ($urandom_range(0, 12)) @(posedge clk);
      end

      progress("beamspot: writes of SECTOR and LEVER in mid-traffic");
      for (int i = 0; i < 12; i++) begin
        if (i % 2 == 0) begin
          set_sector($urandom_range(0, 2), $urandom());
        end else begin
          set_lever($urandom_range(0, 3), $urandom());
        end
        repeat ($urandom_range(0, 12)) @(posedge clk);
      end
      stop_traffic();
      check_registers("beamspot, after the writes");
      check_drops("beamspot");
    endtask

    // Memory BIST through the TAP

    // Control byte of a BIST register: RUN, BACKGROUND, MASK
    function automatic logic [7:0] bist_control(input bit run, input int background);
      return {5'b11111, 2'(background), run};
    endfunction

    function automatic logic [63:0] background_word(input int background);
      case (background)
        0: return 64'd0;
        1: return {16{4'h5}};
        2: return {16{4'h3}};
        default: return {8{8'h0F}};
      endcase
    endfunction

    // Start runs on the lanes in the mask, which the bench then counts as held
    task automatic start_bist(input bit [2:0] lanes, input logic [23:0] controls);
      logic [3*28-1:0] registers;
      bit was_cut;
      for (int lane = 0; lane < 3; lane++) begin
        if (lanes[lane] && lane_mode[lane] != HELD) begin
          lane_mode[lane] = UNCERTAIN;
        end
      end
      jtag.network_scan(jtag.sib_open, controls, registers, was_cut);

      // The start sets hold within four cycles of the update
      repeat (8) @(posedge clk);
      for (int lane = 0; lane < 3; lane++) begin
        if (lanes[lane]) begin
          lane_mode[lane] = HELD;
        end
      end
    endtask

    // Poll the open segments until every lane in the mask shows DONE
    task automatic wait_bist_done(input bit [2:0] lanes, input logic [23:0] controls,
                                  output logic [3*28-1:0] registers);
      bit was_cut;
      bit done;
      int polls;
      done = 1'b0;
      polls = 0;
      while (!done && polls < 30) begin
        jtag.network_scan(jtag.sib_open, controls, registers, was_cut);
        done = 1'b1;
        for (int lane = 0; lane < 3; lane++) begin
          if (lanes[lane] && !registers[28*lane + 9]) begin
            done = 1'b0;
          end
        end
        polls++;
      end
      if (!done) begin
        fail("bist: DONE not seen after 30 scans");
      end
    endtask

    // A run that ended: DONE, every macro tested, none failed
    task automatic check_bist_passed(input int lane, input logic [27:0] segment, input logic [63:0] background,
                                     input logic [63:0] alternative);
      if (segment[8] || !segment[9] || segment[14:10] != 5'b11111 || segment[19:15] != 5'd0
          || segment[27:20] != 8'd0) begin
        fail($sformatf("bist: lane %0d status BUSY %b DONE %b MACRO_DONE %b MACRO_FAIL %b FAIL_ADDR %0d", lane,
                       segment[8], segment[9], segment[14:10], segment[19:15], segment[27:20]));
      end
      expect_read(lane_control_address(lane), HOLD | TABLES_INVALID | DRAINED,
                  $sformatf("bist, lane %0d LANE_CTRL after the run", lane));

      // Every word of a tested macro holds the background
      for (int k = 0; k < 5; k++) begin
        check_background(lane, k, 0, background, alternative);
        check_background(lane, k, table_depth(k) - 1, background, alternative);
        check_background(lane, k, $urandom_range(1, table_depth(k) - 2), background, alternative);
        for (int entry = 0; entry < table_depth(k); entry++) begin
          table_word[lane][k][entry] = background & table_mask(k);
          table_known[lane][k][entry] = 1'b1;
        end
      end
    endtask

    task automatic expect_lane_control_refused(input int lane, input logic [31:0] value, input string what);
      response_t response;
      ahb.write(lane_control_address(lane), value, response);
      if (response != ERROR) begin
        fail($sformatf("bist: lane %0d LANE_CTRL write of %h (%s) answered %s", lane, value, what, response.name()));
      end
    endtask

    // Read back the entries that load_region wrote
    task automatic check_region(input int lane, input string what);
      for (int e = 0; e < region_eta[lane].size(); e++) begin
        for (int p = 0; p < region_phi[lane].size(); p++) begin
          check_entry(lane, ALIGNMENT, {region_eta[lane][e][3:2], region_phi[lane][p]}, what);
          check_entry(lane, MOMENTUM, {region_eta[lane][e], region_phi[lane][p]}, what);
        end
        for (int index = 0; index < 16; index++) begin
          check_entry(lane, CURVATURE, {region_eta[lane][e], 4'(index)}, what);
          check_entry(lane, PHI, {region_eta[lane][e], 4'(index)}, what);
          check_entry(lane, WINDOW, {region_eta[lane][e], 4'(index)}, what);
        end
      end
    endtask

    // Write LANE_CTRL to release a validated lane delay_ns after the TAP enters Exit1-DR on the way to
    // the update that starts a run; the lane must be held when the run is under way, and the write is
    // refused when it meets the start or comes after it
    task automatic release_across_start(input int lane, input real delay_ns, output bit refused);
      int scans;
      logic [3*28-1:0] registers;
      logic [23:0] controls;
      response_t response;
      bit was_cut;
      expect_write(lane_control_address(lane), HOLD | TABLES_INVALID, "validate before the start");
      controls = '0;
      controls[8*lane +: 8] = {5'b00000, 2'd1, 1'b1};
      scans = jtag.shifted;
      fork
        jtag.network_scan(jtag.sib_open, controls, registers, was_cut);
        begin
          wait (jtag.shifted != scans);
          #(delay_ns);
          lane_mode[lane] = UNCERTAIN;
          ahb.write(lane_control_address(lane), 32'd0, response);
        end
      join
      lane_mode[lane] = HELD;
      refused = response == ERROR;
      if (response == CUT) begin
        fail("bist: release across the start was cut");
      end
      repeat (10) @(posedge clk);
      expect_read(lane_control_address(lane), HOLD | TABLES_INVALID | BIST_BUSY | DRAINED,
                  $sformatf("bist, lane %0d after a release %0.1f ns into the start, answered %s", lane, delay_ns,
                            response.name()));
      controls[8*lane] = 1'b0;
      jtag.network_scan(jtag.sib_open, controls, registers, was_cut);
      repeat (10) @(posedge clk);
      expect_read(lane_control_address(lane), HOLD | TABLES_INVALID | DRAINED, "bist, lane after the stop");
    endtask

    // Start a run on lane 2 and pulse jtag_trst_n delay_ns after the update, which stops it in its
    // drain, its entry guard or its first accesses
    task automatic tap_reset_across_start(input real delay_ns);
      int scans;
      logic [3*28-1:0] registers;
      bit was_cut;
      jtag.load_instruction(MBIST_INSTRUCTION);
      jtag.network_scan(3'b100, 24'd0, registers, was_cut);
      scans = jtag.updating;
      fork
        jtag.network_scan(3'b100, {8'b00000_01_1, 16'd0}, registers, was_cut);
        begin
          wait (jtag.updating != scans);
          @(negedge jtag_tck);
          #(delay_ns);
          jtag.pulse_reset(120.0, 25.0);
        end
      join
      lane_mode[2] = HELD;
      repeat (10) @(posedge clk);
      expect_read(lane_control_address(2), HOLD | TABLES_INVALID | DRAINED,
                  $sformatf("bist, lane 2 after a TAP reset %0.1f ns after the start", delay_ns));
    endtask

    // Write the upper half of a held lane's alignment entry across the start of a run that tests no
    // macro: OKAY writes the entry, ERROR leaves it
    task automatic table_write_across_start(input int lane, input int index, input real delay_ns,
                                            output bit refused);
      int scans;
      logic [3*28-1:0] registers;
      logic [23:0] controls;
      logic [63:0] word;
      response_t response;
      bit was_cut;
      word = random_alignment();
      write_entry(lane, ALIGNMENT, index, ~word);
      ahb.write(table_address(lane, ALIGNMENT, index, 0), word[31:0], response);
      controls = '0;
      controls[8*lane +: 8] = {5'b00000, 2'd2, 1'b1};
      scans = jtag.shifted;
      fork
        jtag.network_scan(jtag.sib_open, controls, registers, was_cut);
        begin
          wait (jtag.shifted != scans);
          #(delay_ns);
          ahb.write(table_address(lane, ALIGNMENT, index, 1), word[63:32], response);
        end
      join
      refused = response == ERROR;
      if (response == OKAY) begin
        table_word[lane][ALIGNMENT][index] = word;
      end
      controls[8*lane] = 1'b0;
      jtag.network_scan(jtag.sib_open, controls, registers, was_cut);
      repeat (10) @(posedge clk);
      check_entry(lane, ALIGNMENT, index, $sformatf("bist, table write %0.1f ns into the start answered %s", delay_ns,
                                                    response.name()));
    endtask

    task automatic check_background(input int lane, input int k, input int entry, input logic [63:0] background,
                                    input logic [63:0] alternative);
      logic [63:0] word;
      bit ok;
      read_entry(lane, k, entry, word, ok);
      if (ok && word != (background & table_mask(k)) && word != (alternative & table_mask(k))) begin
        fail($sformatf("bist: lane %0d %s entry %0d reads %h after a run with background %h", lane, table_name(k), entry,
                       word, background & table_mask(k)));
      end
    endtask

    task automatic forget_tables(input int lane);
      for (int k = 0; k < 5; k++) begin
        for (int entry = 0; entry < 256; entry++) begin
          table_known[lane][k][entry] = 1'b0;
        end
      end
    endtask

    // After a stopped run the functional port serves the tables again
    task automatic check_functional_port(input int lane);
      for (int k = 0; k < 5; k++) begin
        write_entry(lane, k, 3 * k + 1, {$urandom(), $urandom()});
        check_entry(lane, k, 3 * k + 1, "bist, functional port after a stop");
      end
    endtask

    task automatic run_bist();
      logic [31:0] code;
      logic [3*28-1:0] registers;
      logic [127:0] captured;
      logic [23:0] controls;
      logic [3:0] other_codes [$];
      bit was_cut;

      progress("bist: IDCODE, BYPASS and the instruction register");
      jtag.read_idcode(code, was_cut);
      if (code != IDCODE_VALUE) begin
        fail($sformatf("bist: IDCODE %h after Test-Logic-Reset", code));
      end
      jtag.load_instruction(4'b1111);
      jtag.check_bypass("BYPASS");
      jtag.load_instruction(4'b0001);
      jtag.read_idcode(code, was_cut);
      if (code != IDCODE_VALUE) begin
        fail($sformatf("bist: IDCODE %h after loading IDCODE", code));
      end
      other_codes = '{4'b0000, 4'b0010, 4'b0011, 4'b0101, 4'b0110, 4'b0111, 4'b1000, 4'b1010, 4'b1110};
      foreach (other_codes[i]) begin
        jtag.load_instruction(other_codes[i]);
        jtag.check_bypass($sformatf("instruction %b", other_codes[i]));
      end

      // With every SIB closed the network is three bits, which capture 0
      progress("bist: Capture-IR straight to Update-IR, then an instruction scan that rests in Pause-IR");
      jtag.capture_only(1'b1);
      jtag.check_bypass("the instruction taken from the capture value");
      jtag.pause_after = 1;
      jtag.load_instruction(MBIST_INSTRUCTION);
      jtag.pause_after = -1;

      progress("bist: the 1687 network with every SIB closed");
      jtag.scan(1'b0, 128'h1F, 8, captured, was_cut);
      if (captured[7:0] != 8'hF8) begin
        fail($sformatf("bist: closed network shifted %h for 1F, not three bits capturing 0", captured[7:0]));
      end

      progress("bist: traffic before the runs");
      random_registers();
      for (int lane = 0; lane < 3; lane++) begin
        load_region(lane, 1, 2);
      end
      release_all_lanes();
      start_traffic(100);
      repeat (300) @(posedge clk);

      progress("bist: start on every lane in mid-traffic, by scans that rest in Pause-DR");
      jtag.pause_after = 1;
      jtag.network_scan(3'b111, 24'd0, registers, was_cut);
      jtag.pause_after = 40;
      controls = {bist_control(1'b1, 3), bist_control(1'b1, 2), bist_control(1'b1, 1)};
      start_bist(3'b111, controls);
      jtag.pause_after = -1;

      // An update with the captured values changes no SIB and no control bit
      jtag.capture_only(1'b0);
      repeat (300) @(posedge clk);
      for (int lane = 0; lane < 3; lane++) begin
        expect_read(lane_control_address(lane), HOLD | TABLES_INVALID | BIST_BUSY | DRAINED,
                    "bist, LANE_CTRL during the run");
      end
      expect_error(1'b0, table_address(0, CURVATURE, 1, 0), 3'b010, "table read during a run");
      expect_error(1'b1, table_address(1, WINDOW, 2, 0), 3'b010, "table write during a run");
      expect_error(1'b1, table_address(2, ALIGNMENT, 3, 1), 3'b010, "table write during a run");
      expect_error(1'b1, lane_control_address(1), 3'b010, "LANE_CTRL write during a run");
      for (int lane = 0; lane < 3; lane++) begin
        expect_lane_control_refused(lane, 32'd0, "release during a run");
        expect_lane_control_refused(lane, TABLES_INVALID, "release and validate during a run");
        expect_lane_control_refused(lane, HOLD | TABLES_INVALID, "validate during a run");
        expect_read(lane_control_address(lane), HOLD | TABLES_INVALID | BIST_BUSY | DRAINED,
                    "bist, LANE_CTRL after refused writes");
      end
      wait_bist_done(3'b111, controls, registers);
      for (int lane = 0; lane < 3; lane++) begin
        check_bist_passed(lane, registers[28*lane +: 28], background_word(lane + 1), background_word(lane + 1));
      end
      stop_traffic();
      check_drops("bist, after the runs");

      progress("bist: tables loaded and traffic after the runs, RUN left at 1");
      for (int lane = 0; lane < 3; lane++) begin
        load_region(lane, 1, 2);
      end
      release_all_lanes();
      start_traffic(100);
      repeat (300) @(posedge clk);

      // A run restarted by RUN at 1 would hold the lanes and overwrite the tables with the background
      progress("bist: core reset in mid-traffic after the runs, RUN left at 1");
      core_reset(30.0);
      wait_core_ready();
      repeat (200) @(posedge clk);
      for (int lane = 0; lane < 3; lane++) begin
        expect_read(lane_control_address(lane), HOLD | TABLES_INVALID | DRAINED,
                    "bist, LANE_CTRL after a core reset with RUN at 1");
      end
      jtag.network_scan(3'b111, controls, registers, was_cut);
      for (int lane = 0; lane < 3; lane++) begin
        if (registers[28*lane +: 28] != {20'd0, controls[8*lane +: 8]}) begin
          fail($sformatf("bist: lane %0d register %h after a core reset with RUN at 1", lane, registers[28*lane +: 28]));
        end
        check_region(lane, "bist, tables after a core reset with RUN at 1");
      end
      random_registers();
      release_all_lanes();
      repeat (300) @(posedge clk);
      stop_traffic();
      check_drops("bist, traffic after a core reset with RUN at 1");

      progress("bist: traffic after the runs");
      controls = {bist_control(1'b0, 3), bist_control(1'b0, 2), bist_control(1'b0, 1)};
      jtag.network_scan(3'b111, controls, registers, was_cut);
      for (int lane = 0; lane < 3; lane++) begin
        hold_lane(lane);
        load_region(lane, 1, 2);
      end
      release_all_lanes();
      start_traffic(100);
      repeat (300) @(posedge clk);

      progress("bist: stop by clearing RUN on lane 1");
      jtag.network_scan(3'b010, controls, registers, was_cut);
      start_bist(3'b010, {8'd0, bist_control(1'b1, 0), 8'd0});
      repeat (1000) @(posedge clk);
      expect_read(lane_control_address(1), HOLD | TABLES_INVALID | BIST_BUSY | DRAINED,
                  "bist, LANE_CTRL in the run to be stopped");
      jtag.network_scan(3'b010, {8'd0, bist_control(1'b0, 0), 8'd0}, registers, was_cut);
      repeat (6) @(posedge clk);
      expect_read(lane_control_address(1), HOLD | TABLES_INVALID | DRAINED, "bist, LANE_CTRL after RUN cleared");
      jtag.network_scan(3'b010, {8'd0, bist_control(1'b0, 0), 8'd0}, registers, was_cut);
      if (registers[28 +: 28] != {20'd0, bist_control(1'b0, 0)}) begin
        fail($sformatf("bist: lane 1 register %h after a stop by RUN", registers[28 +: 28]));
      end
      forget_tables(1);
      check_functional_port(1);

      progress("bist: stop by TAP reset on lane 2");
      jtag.network_scan(3'b100, 24'd0, registers, was_cut);
      start_bist(3'b100, {bist_control(1'b1, 2), 16'd0});
      repeat (1000) @(posedge clk);
      expect_read(lane_control_address(2), HOLD | TABLES_INVALID | BIST_BUSY | DRAINED,
                  "bist, LANE_CTRL in the run to be reset");
      jtag.pulse_reset(200.0, 25.0);
      repeat (10) @(posedge clk);
      expect_read(lane_control_address(2), HOLD | TABLES_INVALID | DRAINED, "bist, LANE_CTRL after jtag_trst_n");
      jtag.read_idcode(code, was_cut);
      if (code != IDCODE_VALUE) begin
        fail($sformatf("bist: IDCODE %h after jtag_trst_n", code));
      end
      jtag.load_instruction(MBIST_INSTRUCTION);
      jtag.network_scan(3'b100, 24'd0, registers, was_cut);
      jtag.network_scan(3'b100, 24'd0, registers, was_cut);
      if (registers[56 +: 28] != 28'd0) begin
        fail($sformatf("bist: lane 2 register %h after jtag_trst_n", registers[56 +: 28]));
      end
      forget_tables(2);
      check_functional_port(2);

      progress("bist: core reset during a run on lane 0, RUN left at 1");
      jtag.network_scan(3'b001, 24'd0, registers, was_cut);
      controls = {16'd0, bist_control(1'b1, 3)};
      start_bist(3'b001, controls);
      repeat (500) @(posedge clk);
      expect_read(lane_control_address(0), HOLD | TABLES_INVALID | BIST_BUSY | DRAINED,
                  "bist, LANE_CTRL in the run to be cut by rst_n");
      core_reset(100.0);
      wait_core_ready();
      repeat (300) @(posedge clk);
      expect_read(lane_control_address(0), HOLD | TABLES_INVALID | DRAINED, "bist, LANE_CTRL after rst_n");
      jtag.network_scan(3'b001, controls, registers, was_cut);
      if (registers[0 +: 28] != {20'd0, controls[7:0]}) begin
        fail($sformatf("bist: lane 0 register %h after rst_n with RUN at 1", registers[0 +: 28]));
      end
      forget_tables(0);
      check_functional_port(0);
      repeat (2000) @(posedge clk);
      expect_read(lane_control_address(0), HOLD | TABLES_INVALID | DRAINED, "bist, no run started by RUN left at 1");
      check_entry(0, CURVATURE, 4, "bist, table kept with RUN left at 1");

      progress("bist: a new rise of RUN after the core reset starts a run");
      jtag.network_scan(3'b001, {16'd0, bist_control(1'b0, 3)}, registers, was_cut);
      start_bist(3'b001, controls);
      wait_bist_done(3'b001, controls, registers);
      check_bist_passed(0, registers[0 +: 28], background_word(3), background_word(3));
      stop_traffic();
      check_drops("bist, after the stops");

      progress("bist: traffic after every stop");
      for (int lane = 0; lane < 3; lane++) begin
        load_region(lane, 1, 2);
      end
      random_registers();
      release_all_lanes();
      start_traffic(100);
      repeat (300) @(posedge clk);
      stop_traffic();
      check_drops("bist, at the end");
    endtask


    // Requests that meet the start of a run, and runs with every background

    task automatic run_bist_starts();
      int backgrounds [3];
      int refused;
      bit was_refused;
      logic [3*28-1:0] registers;
      logic [23:0] controls;
      bit was_cut;

      progress("bist: traffic on lanes 0 and 2, lane 1 held with no traffic");
      for (int lane = 0; lane < 3; lane++) begin
        hold_lane(lane);
      end
      random_registers();
      load_region(0, 1, 2);
      load_region(2, 1, 2);
      release_lane(0);
      release_lane(2);
      start_traffic(100);
      jtag.load_instruction(MBIST_INSTRUCTION);
      jtag.network_scan(3'b010, 24'd0, registers, was_cut);

      progress("bist: LANE_CTRL releases of lane 1 swept across the start of a run that tests no macro");
      region_eta[1] = {};
      region_phi[1] = {};
      refused = 0;
      for (int trial = 0; trial < 24; trial++) begin
        release_across_start(1, 70.0 + 2.5 * trial, was_refused);
        refused += int'(was_refused);
      end
      progress($sformatf("bist: %0d of 24 releases refused, the others taken before the start", refused));
      if (refused == 0 || refused == 24) begin
        fail("bist: the sweep of releases did not reach both sides of the start");
      end
      check_functional_port(1);

      // Lane 2 runs the traffic for the last TAP reset
      hold_lane(2);
      jtag.network_scan(3'b100, 24'd0, registers, was_cut);
      progress("bist: TAP resets swept across the start of runs on lane 2 that test no macro");
      for (int trial = 0; trial < 9; trial++) begin
        tap_reset_across_start(10.0 + 3.5 * trial);
      end
      load_region(2, 1, 2);
      release_lane(2);
      repeat (50) @(posedge clk);
      lane_mode[2] = UNCERTAIN;
      tap_reset_across_start(30.0);
      check_region(2, "bist, tables after runs that tested no macro");
      jtag.load_instruction(MBIST_INSTRUCTION);
      jtag.network_scan(3'b100, 24'd0, registers, was_cut);

      progress("bist: table writes to lane 2 swept across the start of runs that test no macro");
      refused = 0;
      for (int trial = 0; trial < 12; trial++) begin
        table_write_across_start(2, trial, 50.0 + 5.0 * trial, was_refused);
        refused += int'(was_refused);
      end
      progress($sformatf("bist: %0d of 12 table writes refused, the others taken before the start", refused));
      if (refused == 0 || refused == 12) begin
        fail("bist: the sweep of table writes did not reach both sides of the start");
      end

      stop_traffic();
      check_drops("bist, after the sweeps");

      // Round r gives lane l the background (l + 2 + r) % 4, so every lane runs all four
      progress("bist: runs with the other backgrounds on every lane");
      for (int round = 0; round < 3; round++) begin
        for (int lane = 0; lane < 3; lane++) begin
          backgrounds[lane] = (lane + 2 + round) % 4;
          controls[8*lane +: 8] = bist_control(1'b0, backgrounds[lane]);
        end
        jtag.network_scan(3'b111, controls, registers, was_cut);
        for (int lane = 0; lane < 3; lane++) begin
          controls[8*lane] = 1'b1;
        end
        start_bist(3'b111, controls);

        // A healthy macro fails no read, whichever background the engine then uses
        if (round == 0) begin
          progress("bist: BACKGROUND rewritten in mid-run with RUN kept at 1");
          repeat (400) @(posedge clk);
          for (int lane = 0; lane < 3; lane++) begin
            controls[8*lane +: 8] = bist_control(1'b1, (backgrounds[lane] + 1) % 4);
          end
          jtag.network_scan(3'b111, controls, registers, was_cut);
        end
        wait_bist_done(3'b111, controls, registers);
        for (int lane = 0; lane < 3; lane++) begin
          check_bist_passed(lane, registers[28*lane +: 28], background_word(backgrounds[lane]),
                            background_word(round == 0 ? (backgrounds[lane] + 1) % 4 : backgrounds[lane]));
        end
      end


      progress("bist: traffic after the runs");
      for (int lane = 0; lane < 3; lane++) begin
        load_region(lane, 1, 2);
      end
      random_registers();
      release_all_lanes();
      start_traffic(100);
      repeat (300) @(posedge clk);
      stop_traffic();
      check_drops("bist, at the end");
    endtask


    // BIST starts that meet a table access

    // Lane 2 takes the table reads, and lane 0 starts with it as the reference. The run tests the momentum
    // macros with background 1, and a TAP reset cuts both runs CUT_CYCLES cycles after the update edge.
    localparam int ACCESS_ENTRY = 200;
    localparam int CUT_CYCLES = 30;
    localparam logic [7:0] MEET_CONTROL = {5'b01000, 2'd1, 1'b1};
    localparam logic [31:0] MEET_BACKGROUND = 32'h5555_5555;

    // Pick an edge of hclk at a fixed phase to clk
    // The next edge of clk follows it by 0.4 of a period, so every read takes the same number of clk edges
    // to reach the lane.
    function automatic void access_edges(input realtime earliest_ns, output realtime hclk_ns, output realtime clk_ns);
      realtime candidate;
      realtime following;
      real best;
      candidate = hclk_rise_ns + HCLK_PERIOD * $ceil((earliest_ns - hclk_rise_ns) / HCLK_PERIOD);
      best = clk_period;
      for (int k = 0; k < 16; k++) begin
        following = clk_rise_ns + clk_period * $ceil((candidate - clk_rise_ns) / clk_period);
        if (following <= candidate) begin
          following += clk_period;
        end
        if ((following - candidate - 0.4 * clk_period) ** 2 < best ** 2) begin
          best = following - candidate - 0.4 * clk_period;
          hclk_ns = candidate;
          clk_ns = following;
        end
        candidate += HCLK_PERIOD;
      end
      if (best ** 2 > 0.25) begin
        fail($sformatf("bist: no edge of hclk within 0.5 ns of its phase to clk, closest %0.2f ns away", best));
      end
    endfunction

    // Fill the window with the complement
    task automatic fill_meet_window(input int first, input int last);
      for (int entry = first; entry <= last; entry++) begin
        write_entry(0, MOMENTUM, entry, {32'd0, ~MEET_BACKGROUND});
        write_entry(2, MOMENTUM, entry, {32'd0, ~MEET_BACKGROUND});
      end
    endtask

    // Count the entries a cut run wrote
    task automatic count_written(input int lane, input int first, input int last, output int written);
      logic [63:0] word;
      bit ok;
      bit filled;
      written = first;
      filled = 1'b0;
      for (int entry = first; entry <= last; entry++) begin
        read_entry(lane, MOMENTUM, entry, word, ok);
        if (ok && word[31:0] == MEET_BACKGROUND && !filled) begin
          written = entry + 1;
        end else if (ok && word[31:0] == ~MEET_BACKGROUND) begin
          filled = 1'b1;
        end else if (ok) begin
          fail($sformatf("bist: lane %0d momentum entry %0d reads %h after a cut run", lane, entry, word[31:0]));
        end
        table_word[lane][MOMENTUM][entry] = word;
      end
      if (written == first || !filled) begin
        fail($sformatf("bist: lane %0d wrote up to entry %0d, outside the entries %0d to %0d read", lane, written, first,
                       last));
      end
      for (int entry = 0; entry < first; entry++) begin
        table_word[lane][MOMENTUM][entry] = {32'd0, MEET_BACKGROUND};
        table_known[lane][MOMENTUM][entry] = 1'b1;
      end
    endtask

    // Start lanes 0 and 2 across a read
    // The update edge falls delay_ns after the first edge of clk that follows the hclk edge taking the read.
    task automatic start_across_access(input real delay_ns, input int first, input int last, output response_t response,
                                       output int written [2]);
      logic [3*28-1:0] registers;
      logic [31:0] data;
      bit was_cut;
      int scans;
      realtime shifted_ns;
      realtime taken_ns;
      realtime reference_ns;
      realtime update_ns;
      fill_meet_window(first, last);
      jtag.load_instruction(MBIST_INSTRUCTION);
      jtag.network_scan(3'b101, 24'd0, registers, was_cut);
      scans = jtag.shifted;
      fork
        jtag.network_scan(3'b101, {MEET_CONTROL, 8'd0, MEET_CONTROL}, registers, was_cut);
        begin
          // Place the update edge
          // It falls three half periods of jtag_tck after Exit1-DR, plus the stretch of the low phase between.
          wait (jtag.shifted != scans);
          shifted_ns = $realtime;
          access_edges(shifted_ns + 160.0, taken_ns, reference_ns);
          update_ns = reference_ns + delay_ns;
          jtag.low_stretch_ns = update_ns - shifted_ns - 3.0 * jtag.half_period;
          fork
            begin
              #(taken_ns - HCLK_PERIOD + 1.0 - $realtime);
              ahb.transfer_now(1'b0, table_address(2, MOMENTUM, ACCESS_ENTRY, 0), 32'd0, 3'b010, 2'b10, data, response);
            end
            begin
              #(update_ns + CUT_CYCLES * clk_period - $realtime);
              jtag.pulse_reset(120.0, 25.0);
            end
          join
        end
      join
      if (response == OKAY && data != table_word[2][MOMENTUM][ACCESS_ENTRY][31:0]) begin
        fail($sformatf("bist: table read across a start gave %h, expected %h", data,
                       table_word[2][MOMENTUM][ACCESS_ENTRY][31:0]));
      end
      if (response == CUT) begin
        fail("bist: table read across a start was cut");
      end
      count_written(0, first, last, written[0]);
      count_written(2, first, last, written[1]);
    endtask

    // Each start is a quarter of a clk period later than the one before. A start before the access reaches
    // the lane's table port refuses it. A start in the access's first cycle waits for its end, two cycles
    // longer than the reference lane, and one in the second cycle one cycle longer.
    task automatic run_bist_meets_access();
      localparam int TRIALS = 24;
      response_t responses [TRIALS];
      int delays [TRIALS];
      int written [2];
      int reference;
      int first;
      int last;
      int taken;
      real delay_ns;

      progress("bist: TAP reset, then lanes 0 and 2 held with no traffic for starts across table reads");
      jtag.pulse_reset(120.0, 25.0);
      hold_lane(0);
      hold_lane(2);
      write_entry(2, MOMENTUM, ACCESS_ENTRY, {32'd0, $urandom()});
      first = CUT_CYCLES - 12;
      last = CUT_CYCLES + 3;
      reference = -1;
      // Sweep the start across the read
      for (int trial = 0; trial < TRIALS; trial++) begin
        delay_ns = clk_period * (2.125 + 0.25 * trial);
        start_across_access(delay_ns, first, last, responses[trial], written);
        delays[trial] = written[0] - written[1];
        progress($sformatf("bist: update %0.2f ns after the clk edge, table read %s, lane 0 wrote %0d entries, lane 2 %0d",
                           delay_ns, responses[trial].name(), written[0], written[1]));
        if (reference < 0) begin
          reference = written[0];
          first = reference - 5;
          last = reference + 2;
        end else if (written[0] != reference) begin
          fail($sformatf("bist: lane 0 wrote %0d entries before the cut, not %0d as in the first start", written[0],
                         reference));
        end
      end

      // Check the delays against the rule
      taken = -1;
      for (int trial = 0; trial < TRIALS; trial++) begin
        if (responses[trial] == OKAY && taken < 0) begin
          taken = trial;
        end
        if (taken >= 0 && responses[trial] != OKAY) begin
          fail($sformatf("bist: table read refused by a start %0d quarter cycles after one that it passed", trial - taken));
        end
        if (delays[trial] < 0 || delays[trial] > 2 || (taken < 0 && delays[trial] != 0)) begin
          fail($sformatf("bist: start %0d delayed by %0d cycles against the reference lane, table read %s", trial,
                         delays[trial], responses[trial].name()));
        end
        if (taken >= 0 && trial > taken
            && (delays[trial] > delays[trial - 1] || delays[trial - 1] - delays[trial] > 1)) begin
          fail($sformatf("bist: start %0d delayed %0d cycles, after %0d for the start a quarter cycle earlier", trial,
                         delays[trial], delays[trial - 1]));
        end
      end
      if (taken <= 0 || responses[TRIALS - 1] != OKAY || delays[TRIALS - 1] != 0) begin
        fail("bist: the sweep of starts did not reach from before the table read to after its end");
      end else if (delays[taken] != 2) begin
        fail($sformatf("bist: a start in the first cycle of a table read delayed the run by %0d cycles, not 2",
                       delays[taken]));
      end
    endtask

    // Watchdog and verdict

    task automatic finish_run(input bit carries_candidates);
      if (carries_candidates) begin
        if (scoreboard.latency_high == 0) begin
          fail("no candidate reached the result ports");
        end else begin
          $display("FIGURE latency_cycles %0d", scoreboard.latency_high);
        end
      end
      progress($sformatf("checked results: lane 0 %0d, lane 1 %0d, lane 2 %0d; AHB transfers %0d",
                         scoreboard.checked[0], scoreboard.checked[1], scoreboard.checked[2], ahb.transfers));
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d misses, first: %s", errors, first_error);
      end
      $finish;
    endtask

  endclass

  runs_t runs = new;

  initial begin
    string test;
    int seed;
    real limit_us;
    clear_state();
    rst_n = 1'b0;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    limit_us = 2000.0;

    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test, limit_us));
        runs.finish_run(1'b0);
      end
    join_none

    progress($sformatf("run %s, seed %0d, clk period %0.2f ns", test, seed, clk_period));
    runs.start_bench();
    case (test)
      "workload": runs.run_workload();
      "random": runs.run_random();
      "extremes": runs.run_extremes();
      "tables": runs.run_tables();
      "errors": runs.run_errors();
      "resets": runs.run_resets();
      "beamspot": runs.run_beamspot();
      "bist": begin
        runs.run_bist();
        runs.run_bist_starts();
        runs.run_bist_meets_access();
      end
      default: fail($sformatf("no run named %s", test));
    endcase
    runs.finish_run(1'b1);
  end

endmodule
