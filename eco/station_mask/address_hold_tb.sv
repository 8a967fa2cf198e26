// Fit-table address hold across a core reset

`timescale 1ns/1ps

module address_hold_tb;

  localparam real CORE_PERIOD = 7.0;
  localparam real BUS_PERIOD = 20.0;
  localparam real TAP_PERIOD = 100.0;
  localparam int TRANSFER_LIMIT = 64;
  localparam int MACRO_COUNT = 6;

  // STATION_MASK of each lane, and the two four-station candidates that alternate on every link
  // The candidates differ in eta alone, so every edge moves the fit address and every mask bit is in use.
  localparam logic [3:0] LANE_MASK [3] = '{4'b0001, 4'b0100, 4'b1010};
  localparam logic [3:0] ETA [2] = '{4'h9, 4'h5};
  localparam logic [3:0] PHI = 4'h6;

  // Where rst_n falls, in ns before the next rising edge of clk
  localparam int TRIALS = 5;
  localparam real BEFORE_EDGE_NS [TRIALS] = '{0.4, 0.1, 1.5, 3.0, 5.5};

  logic         clk;
  logic         hclk;
  logic         jtag_tck;
  logic         rst_n;
  logic         hresetn;
  logic         jtag_trst_n;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         jtag_tdo;
  logic         jtag_tdo_en;
  logic [23:0]  scan_out;
  logic [2:0]   link_valid;
  logic [111:0] link_data [3];
  logic [2:0]   result_valid;
  logic [63:0]  result_data [3];
  logic [MACRO_COUNT-1:0][7:0] fit_address;
  logic [MACRO_COUNT-1:0]      fit_enable;

  // Pin values at the fall of rst_n, and what moved after it
  logic [MACRO_COUNT-1:0][7:0] held_address;
  logic [MACRO_COUNT-1:0]      held_enable;
  logic [MACRO_COUNT-1:0][7:0] moved_address;
  logic [MACRO_COUNT-1:0]      moved_enable;
  logic [MACRO_COUNT-1:0]      moved;
  real                         moved_ns [MACRO_COUNT];
  real                         fall_ns;
  int                          edge_changes [MACRO_COUNT];
  bit                          watching;
  bit                          counting;
  bit                          traffic_on;
  int                          traffic_index;
  int                          checks;
  int                          failed_checks;
  int                          failures;

  // Clocks, each off the others' phase
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #3.3;
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    jtag_tck = 1'b0;
    #11.0;
    forever #(TAP_PERIOD / 2.0) jtag_tck = ~jtag_tck;
  end

  // Close the bus on this one slave, keeping hready known
  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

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
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .jtag_tck(jtag_tck),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Pins of the fit macros, from the file that the runner writes for the sources under test
  address_hold_probes probes (
    .address(fit_address),
    .enable(fit_enable)
  );

  function automatic string macro_name(int index);
    return $sformatf("lane %0d %s", index / 2, index % 2 == 0 ? "fit_curvature" : "fit_phi");
  endfunction

  // Record a failure that is not one macro's check
  task automatic fail(string message);
    failures++;
    $display("address_hold: FAIL %s", message);
  endtask

  // Candidate with four stations at quality 5
  function automatic logic [111:0] candidate(logic [3:0] eta);
    logic [111:0] word;
    for (int s = 0; s < 4; s++) begin
      word[26*s +: 13] = 13'(100 * s + 7);
      word[26*s+13 +: 10] = 10'(12 * s + 3);
      word[26*s+23 +: 3] = 3'd5;
    end
    word[107:104] = eta;
    word[111:108] = PHI;
    return word;
  endfunction

  // Fit address of a candidate of the given eta on a lane
  function automatic logic [7:0] masked_address(int lane, logic [3:0] eta);
    return {eta, ~LANE_MASK[lane]};
  endfunction

  // Drive the links between the edges of clk, alternating the two candidates
  always @(negedge clk) begin
    traffic_index++;
    for (int lane = 0; lane < 3; lane++) begin
      link_valid[lane] <= traffic_on;
      link_data[lane] <= candidate(ETA[traffic_index % 2]);
    end
  end

  // Watch the fit macro pins from the fall of rst_n to the next edge of clk
  always @(fit_address or fit_enable) begin
    if (watching) begin
      for (int m = 0; m < MACRO_COUNT; m++) begin
        if (!moved[m] && (fit_address[m] !== held_address[m] || fit_enable[m] !== held_enable[m])) begin
          moved[m] = 1'b1;
          moved_ns[m] = $realtime;
          moved_address[m] = fit_address[m];
          moved_enable[m] = fit_enable[m];
        end
      end
    end
  end

  // Count address changes at the edges of clk, which show that the probes see live pins
  always @(posedge clk) begin
    if (counting) begin
      #0.5;
      for (int m = 0; m < MACRO_COUNT; m++) begin
        if (fit_address[m] !== held_address[m]) begin
          edge_changes[m]++;
        end
        held_address[m] = fit_address[m];
      end
    end
  end

  // Run one transfer and give its read data and response
  task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] data_in,
                              output logic [31:0] data_out, output logic error);
    int cycles;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    do @(posedge hclk); while (hready !== 1'b1);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data_in;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (hreadyout !== 1'b1 && cycles < TRANSFER_LIMIT);
    data_out = hrdata;
    error = hresp;
    if (hreadyout !== 1'b1) begin
      fail($sformatf("transfer to 0x%h did not end within %0d cycles", address, TRANSFER_LIMIT));
    end
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    bus_transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%h to 0x%h answered %b", data, address, error));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    bus_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0 || data !== expected) begin
      fail($sformatf("%s: read of 0x%h gave 0x%h with hresp %b, expected 0x%h", what, address, data, error,
                     expected));
    end
  endtask

  // Write both halves of a 64-bit entry
  task automatic write_wide(input logic [15:0] address, input logic [63:0] word);
    bus_write(address, word[31:0]);
    bus_write(16'(address + 4), word[63:32]);
  endtask

  // Wait until the bus side has seen the core out of reset
  task automatic wait_core_ready();
    logic [31:0] status;
    logic error;
    int polls;
    status = 32'd1;
    polls = 0;
    while (status !== 32'd0 && polls < 40) begin
      bus_transfer(1'b0, 16'h0004, 32'd0, status, error);
      polls++;
    end
    if (status !== 32'd0) begin
      fail("STATUS.CORE_RESET still set 40 reads after the core reset ended");
    end
  endtask

  // Load the entries that the two candidates reach on every lane, with and without the mask
  // A zero momentum word gives q/pT 0 and so momentum bin 0.
  task automatic load_tables();
    logic [15:0] base;
    logic [7:0] fit_entry;
    for (int lane = 0; lane < 3; lane++) begin
      base = 16'(16'h4000 + 16'h4000 * lane);
      for (int e = 0; e < 2; e++) begin
        write_wide(16'(base + 16'h1800 + 8 * {ETA[e][3:2], PHI}), 64'h0003_0002_0001_0004);
        bus_write(16'(base + 16'h1000 + 4 * {ETA[e], PHI}), 32'd0);
        bus_write(16'(base + 16'h1400 + 4 * {ETA[e], 4'd0}), 32'hFFFF_FFFF);
        for (int masked = 0; masked < 2; masked++) begin
          fit_entry = masked == 1 ? masked_address(lane, ETA[e]) : {ETA[e], 4'b1111};
          write_wide(16'(base + 8 * fit_entry), {16'(lane), 16'(e), 16'(masked), 16'h1234});
          write_wide(16'(base + 16'h0800 + 8 * fit_entry), {16'h4321, 16'(masked), 16'(e), 16'(lane)});
        end
      end
    end
  endtask

  // Validate and release every lane, then set its STATION_MASK
  task automatic start_lanes();
    for (int lane = 0; lane < 3; lane++) begin
      bus_write(16'(16'h0100 + 16'h20 * lane), 32'h3);
      bus_write(16'(16'h0100 + 16'h20 * lane), 32'h0);
      bus_write(16'(16'h0110 + 16'h20 * lane), {28'hFFF_FFF0, LANE_MASK[lane]});
      expect_read(16'(16'h0110 + 16'h20 * lane), {28'd0, LANE_MASK[lane]}, "STATION_MASK after the write");
    end
  endtask

  // Let rst_n fall before_edge_ns before an edge of clk in mid-traffic, and judge each fit macro
  task automatic trial(input int number, input real before_edge_ns);
    bit passed;
    string outcome;
    $display("address_hold: trial %0d, rst_n falls %0.1f ns before an edge of clk", number, before_edge_ns);

    // Count the address changes of 20 edges of traffic
    for (int m = 0; m < MACRO_COUNT; m++) begin
      edge_changes[m] = 0;
      held_address[m] = fit_address[m];
    end
    counting = 1'b1;
    repeat (20) @(posedge clk);
    #1.0;
    counting = 1'b0;

    // Take the pins just before the fall, then watch them up to the edge
    @(posedge clk);
    #(CORE_PERIOD - before_edge_ns);
    for (int m = 0; m < MACRO_COUNT; m++) begin
      held_address[m] = fit_address[m];
      held_enable[m] = fit_enable[m];
      moved[m] = 1'b0;
    end
    watching = 1'b1;
    fall_ns = $realtime;
    rst_n = 1'b0;
    #(before_edge_ns - 0.005);
    watching = 1'b0;

    for (int m = 0; m < MACRO_COUNT; m++) begin
      checks++;
      passed = 1'b1;
      if (edge_changes[m] < 10) begin
        passed = 1'b0;
        $display("address_hold: FAIL %s: A_ADDR changed at %0d of 20 edges of traffic, so the pin is not live",
                 macro_name(m), edge_changes[m]);
      end
      if (held_enable[m] !== 1'b1) begin
        passed = 1'b0;
        $display("address_hold: FAIL %s: A_MEN %b at the fall, so no read was enabled", macro_name(m),
                 held_enable[m]);
      end
      if (held_address[m] !== masked_address(m / 2, ETA[0]) && held_address[m] !== masked_address(m / 2, ETA[1])) begin
        passed = 1'b0;
        $display("address_hold: FAIL %s: A_ADDR 0x%h at the fall is not the address of a masked candidate",
                 macro_name(m), held_address[m]);
      end
      if (moved[m]) begin
        passed = 1'b0;
        outcome = $sformatf("moved to A_ADDR 0x%h A_MEN %b %0.3f ns after it", moved_address[m], moved_enable[m],
                            moved_ns[m] - fall_ns);
      end else begin
        outcome = "held to the edge";
      end
      $display("address_hold: trial %0d %s: A_ADDR 0x%h A_MEN %b at the fall, %s, %s", number, macro_name(m),
               held_address[m], held_enable[m], outcome, passed ? "pass" : "FAIL");
      failed_checks += int'(!passed);
    end

    // Hold the reset for a few cycles, then bring the lanes back
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    for (int lane = 0; lane < 3; lane++) begin
      expect_read(16'(16'h0110 + 16'h20 * lane), 32'd0, "STATION_MASK after the core reset");
    end
    start_lanes();
    repeat (10) @(posedge clk);
  endtask

  initial begin
    checks = 0;
    failed_checks = 0;
    failures = 0;
    watching = 1'b0;
    counting = 1'b0;
    traffic_on = 1'b0;
    traffic_index = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = '0;

    // Reset every domain with the clocks running
    $display("address_hold: step resets applied");
    rst_n = 1'b0;
    hresetn = 1'b0;
    jtag_trst_n = 1'b0;
    #(3 * TAP_PERIOD);
    jtag_trst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();

    $display("address_hold: step loading the fit, alignment, momentum and window entries of the candidates");
    load_tables();
    $display("address_hold: step releasing the lanes with STATION_MASK %b, %b and %b", LANE_MASK[0], LANE_MASK[1],
             LANE_MASK[2]);
    start_lanes();
    traffic_on = 1'b1;
    repeat (10) @(posedge clk);

    for (int number = 0; number < TRIALS; number++) begin
      trial(number, BEFORE_EDGE_NS[number]);
    end
    traffic_on = 1'b0;

    if (failed_checks != 0 || failures != 0) begin
      $error("address_hold: %0d of %0d checks failed, %0d other failures", failed_checks, checks, failures);
    end else begin
      $display("address_hold: all %0d checks passed", checks);
    end
    $finish;
  end

endmodule
