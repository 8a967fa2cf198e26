// Late request after a short core reset

`timescale 1ns/1ps

module request_skew_tb;

  localparam real CORE_PERIOD = 6.237;
  localparam real BUS_PERIOD = 20.0;
  localparam int TRANSFER_LIMIT = 64;
  localparam int STATUS_POLLS = 40;
  localparam int LATE_EDGES = 2;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam logic [15:0] BEAMSPOT_ADDRESS = 16'h0104;
  localparam logic [31:0] BEAMSPOT_VALUE = 32'h0000_15A3;
  localparam logic [15:0] STATION_MASK_ADDRESS = 16'h0130;
  localparam logic [31:0] STATION_MASK_VALUE = 32'h0000_0005;

  // The core reset falls this long after an edge of hclk and lasts this long
  localparam real FALL_NS = 3.0;
  localparam real PULSE_NS = 2.0;

  typedef enum int {
    OKAY,
    ERROR,
    WEDGED
  } response_t;

  logic        clk;
  logic        hclk;
  logic        hresetn;
  logic        rst_n;
  logic        rst_core_n;
  logic        rst_sram_n;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Lane-side outputs, left open
  logic [2:0]         hold;
  logic [2:0][12:0]   beamspot;
  logic [2:0][5:0]    sector;
  logic [2:0][3:0]    station_mask;
  logic [31:0]        lever;
  logic [2:0]         drop_clear;
  logic [2:0]         table_req;
  logic               table_write;
  logic [2:0]         table_sel;
  logic [7:0]         table_addr;
  logic [63:0]        table_wdata;

  // Judging state
  string       trial_failures [$];
  int          trials;
  int          failed_trials;
  int          clk_edges;
  int          flag_view_edge;
  int          request_view_edge;

  // Clocks at the design's periods, off each other's phase
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #3.3;
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
  end

  assign hready = hreadyout;

  // Give the unit the core reset of the top level
  reset_sync u_core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .scan_mode(1'b0),
    .rst_n(rst_core_n),
    .rst_sync_n(rst_sram_n)
  );

  // One register unit, with idle lanes that hold no table access
  ahb_registers dut (
    .hclk(hclk),
    .hresetn(hresetn),
    .clk(clk),
    .rst_n(rst_n),
    .rst_core_n(rst_core_n),
    .rst_sram_n(rst_sram_n),
    .scan_en(1'b0),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .hold(hold),
    .beamspot(beamspot),
    .sector(sector),
    .station_mask(station_mask),
    .lever(lever),
    .drop_clear(drop_clear),
    .drop_count('0),
    .drained(3'b111),
    .bist_start(3'b000),
    .bist_busy(3'b000),
    .table_req(table_req),
    .table_write(table_write),
    .table_sel(table_sel),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(3'b000),
    .table_rdata('0)
  );

  // Count the edges of clk, and note the edge at which each synchronizer output rises
  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge dut.u_core_registers.u_reset_seen_sync.q) begin
    flag_view_edge = clk_edges;
  end

  always @(posedge dut.u_core_registers.u_request_sync.q) begin
    request_view_edge = clk_edges;
  end

  // Record a failure of the running trial under one of the fixed reasons
  function automatic void fail(string reason, string detail);
    trial_failures.push_back($sformatf("%s: %s", reason, detail));
  endfunction

  // Run one transfer whose address phase starts now, and wait for its data phase to end
  task automatic transfer_now(input bit write, input logic [15:0] address, input logic [31:0] data_in,
                              output response_t response, output logic [31:0] data_out);
    int cycles;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (hready !== 1'b1 && cycles < TRANSFER_LIMIT);
    #1.0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data_in;
    if (cycles >= TRANSFER_LIMIT) begin
      response = WEDGED;
      data_out = 'x;
      return;
    end
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (hreadyout !== 1'b1 && cycles < TRANSFER_LIMIT);
    data_out = hrdata;
    if (hreadyout !== 1'b1) begin
      response = WEDGED;
    end else begin
      response = hresp ? ERROR : OKAY;
    end
  endtask

  // Run one transfer from the next edge of hclk
  task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] data_in,
                              output response_t response, output logic [31:0] data_out);
    @(posedge hclk);
    #1.0;
    transfer_now(write, address, data_in, response, data_out);
  endtask

  // Poll STATUS until CORE_RESET reads 0, and give the number of reads
  task automatic wait_flag_clear(output int polls);
    logic [31:0] status;
    response_t response;
    status = 32'd1;
    polls = 0;
    while (status !== 32'd0 && polls < STATUS_POLLS) begin
      bus_transfer(1'b0, STATUS_ADDRESS, 32'd0, response, status);
      polls++;
      if (response != OKAY) begin
        fail("refused", $sformatf("STATUS read answered %s", response.name()));
        return;
      end
      if (status !== 32'd0 && status !== 32'd1) begin
        fail("wrong data", $sformatf("STATUS read 0x%h", status));
        return;
      end
    end
    if (status !== 32'd0) begin
      fail("flag stuck", $sformatf("STATUS.CORE_RESET still 1 after %0d reads", STATUS_POLLS));
    end
  endtask

  // Reset every domain, and wait until STATUS shows the flag clear
  task automatic reset_all();
    int polls;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hwdata = '0;
    hresetn = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_flag_clear(polls);
  endtask

  // Hold the request synchronizer's first flop at 0 through the given number of clk edges after the request rises
  // A first flop that resolves late is modelled so, since a zero-delay run lets both synchronizers move together.
  task automatic late_request(input int late, output bit raised, output bit held);
    raised = 1'b0;
    held = 1'b1;
    fork
      @(posedge dut.u_ahb_slave.request) raised = 1'b1;
      #(6 * BUS_PERIOD);
    join_any
    disable fork;
    if (!raised || late == 0) begin
      return;
    end
    held = dut.u_core_registers.u_request_sync.stage1 === 1'b0;
    force dut.u_core_registers.u_request_sync.stage1 = 1'b0;
    repeat (late) @(posedge clk);
    #0.1;
    release dut.u_core_registers.u_request_sync.stage1;
  endtask

  // Write at edge 1 after a short core reset, with the request seen late by the core
  task automatic trial(input bit mask, input int late);
    string name;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;
    response_t write_response;
    response_t read_response;
    bit raised;
    bit held;
    bit taken;
    int polls;
    int spread;

    trial_failures = {};
    name = mask ? "STATION_MASK" : "BEAMSPOT";
    address = mask ? STATION_MASK_ADDRESS : BEAMSPOT_ADDRESS;
    value = mask ? STATION_MASK_VALUE : BEAMSPOT_VALUE;
    reset_all();
    flag_view_edge = -1;
    request_view_edge = -1;

    // Pulse the core reset a few ns after an edge of hclk
    @(posedge hclk);
    #(FALL_NS);
    rst_n = 1'b0;
    #(PULSE_NS);
    rst_n = 1'b1;

    // Write with the address phase taken at edge 1 after the fall
    fork
      transfer_now(1'b1, address, value, write_response, data);
      late_request(late, raised, held);
      begin
        @(posedge hclk);
        #0.1;
        taken = dut.u_ahb_slave.state == 1;
      end
    join
    spread = request_view_edge - flag_view_edge;
    if (!taken) begin
      fail("not taken", "the write did not wait for the core after edge 1");
    end
    if (!raised) begin
      fail("no request", "the write raised no request to the core");
    end else if (!held) begin
      fail("no request", "the request synchronizer's first flop was not 0 when the request rose");
    end else if (flag_view_edge < 0 || request_view_edge < 0 || spread != late) begin
      fail("no spread", $sformatf("the core saw the request at clk edge %0d and the flag at edge %0d",
                                  request_view_edge, flag_view_edge));
    end
    if (write_response != ERROR) begin
      fail("not refused", $sformatf("the write answered %s, expected ERROR", write_response.name()));
    end

    // Read the register once STATUS shows the flag clear
    wait_flag_clear(polls);
    bus_transfer(1'b0, address, 32'd0, read_response, data);
    if (read_response != OKAY) begin
      fail("refused", $sformatf("the %s read after the flag cleared answered %s", name, read_response.name()));
    end else if (data === value) begin
      fail("took effect", $sformatf("the %s read after the flag cleared returned 0x%h, expected 0", name, data));
    end else if (data !== 32'd0) begin
      fail("wrong data", $sformatf("the %s read after the flag cleared returned 0x%h, expected 0", name, data));
    end

    $display("request_skew: trial %0d %s write taken at edge 1 after a core reset of 2 ns, request %0d clk edges late, seen %0d clk edges after the flag, answered %s, flag clear after %0d STATUS reads, then read %h %s, %s",
             trials, name, late, spread, write_response.name(), polls, data, read_response.name(),
             trial_failures.size() == 0 ? "pass" : "FAIL");
    foreach (trial_failures[index]) begin
      $display("request_skew: trial %0d FAIL %s", trials, trial_failures[index]);
    end
    failed_trials += int'(trial_failures.size() != 0);
    trials++;
  endtask

  initial begin
    trials = 0;
    failed_trials = 0;
    clk_edges = 0;
    for (int late = 0; late <= LATE_EDGES; late++) begin
      $display("request_skew: step request seen %0d clk edges late", late);
      trial(1'b0, late);
      trial(1'b1, late);
    end

    if (failed_trials != 0) begin
      $error("request_skew: %0d of %0d trials failed", failed_trials, trials);
    end else begin
      $display("request_skew: all %0d trials passed", trials);
    end
    $finish;
  end

endmodule
