// Core reset flag across an hclk edge

`timescale 1ns/1ps

module core_reset_flag_tb;

  localparam real CORE_PERIOD = 6.237;
  localparam real BUS_PERIOD = 20.0;
  localparam int TRANSFER_LIMIT = 64;
  localparam int READ_LIMIT = 300;
  localparam int STATUS_POLLS = 40;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam logic [15:0] BEAMSPOT_ADDRESS = 16'h0104;
  localparam logic [31:0] BEAMSPOT_VALUE = 32'h0000_15A3;

  // Copy A's rst_n falls this long before the split edge of hclk, and copy B's this long after it
  localparam real LEAD_NS = 0.1;
  localparam real LAG_NS = 0.1;

  // Registers of the slave that may see the flag late: state, request, hreadyout, hresp and hrdata, and
  // in RTL that reads the flag through two flops, the first of them
`ifdef CORE_RESET_STAGE
  localparam int REGISTERS = 6;
`else
  localparam int REGISTERS = 5;
`endif
  localparam int SUBSETS = 1 << REGISTERS;

  // Transfers cut by the core reset, and the edge of hclk that it meets
  typedef enum int {
    WRITE_TAKE,
    WRITE_LAUNCH,
    WRITE_COMPLETE,
    READ_TAKE,
    READ_LAUNCH,
    READ_COMPLETE,
    STATUS_TAKE
  } cut_t;
  localparam int CUTS = 7;

  typedef enum int {
    OKAY,
    ERROR,
    WEDGED
  } response_t;

  logic        clk;
  logic        hclk;
  logic        hresetn;
  logic        rst_n_a;
  logic        rst_n_b;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout_a;
  logic        hreadyout_b;
  logic        hresp_a;
  logic        hresp_b;
  logic [31:0] hrdata_a;
  logic [31:0] hrdata_b;

  logic        rst_core_n_a;
  logic        rst_sram_n_a;
  logic        rst_core_n_b;
  logic        rst_sram_n_b;

  // Lane-side outputs, left open
  logic [2:0]         hold_a;
  logic [2:0]         hold_b;
  logic [2:0][12:0]   beamspot_a;
  logic [2:0][12:0]   beamspot_b;
  logic [2:0][5:0]    sector_a;
  logic [2:0][5:0]    sector_b;
  logic [2:0][3:0]    station_mask_a;
  logic [2:0][3:0]    station_mask_b;
  logic [31:0]        lever_a;
  logic [31:0]        lever_b;
  logic [2:0]         drop_clear_a;
  logic [2:0]         drop_clear_b;
  logic [2:0]         table_req_a;
  logic [2:0]         table_req_b;
  logic               table_write_a;
  logic               table_write_b;
  logic [2:0]         table_sel_a;
  logic [2:0]         table_sel_b;
  logic [7:0]         table_addr_a;
  logic [7:0]         table_addr_b;
  logic [63:0]        table_wdata_a;
  logic [63:0]        table_wdata_b;

  // Judging state
  bit          monitoring;
  bit          error_first;
  string       trial_failures [$];
  int          failed_trials;
  int          trials;
  int          other_failures;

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

  // Close the bus on copy A, which is the one judged
  assign hready = hreadyout_a;

  // Give each copy the core reset of the top level
  reset_sync u_core_reset_a (
    .clk(clk),
    .arst_n(rst_n_a),
    .scan_mode(1'b0),
    .rst_n(rst_core_n_a),
    .rst_sync_n(rst_sram_n_a)
  );

  reset_sync u_core_reset_b (
    .clk(clk),
    .arst_n(rst_n_b),
    .scan_mode(1'b0),
    .rst_n(rst_core_n_b),
    .rst_sync_n(rst_sram_n_b)
  );

  // Two copies of the register unit, with idle lanes that hold no table access
  ahb_registers copy_a (
    .hclk(hclk),
    .hresetn(hresetn),
    .clk(clk),
    .rst_n(rst_n_a),
    .rst_core_n(rst_core_n_a),
    .rst_sram_n(rst_sram_n_a),
    .scan_en(1'b0),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout_a),
    .hrdata(hrdata_a),
    .hresp(hresp_a),
    .hold(hold_a),
    .beamspot(beamspot_a),
    .sector(sector_a),
    .station_mask(station_mask_a),
    .lever(lever_a),
    .drop_clear(drop_clear_a),
    .drop_count('0),
    .drained(3'b111),
    .bist_start(3'b000),
    .bist_busy(3'b000),
    .table_req(table_req_a),
    .table_write(table_write_a),
    .table_sel(table_sel_a),
    .table_addr(table_addr_a),
    .table_wdata(table_wdata_a),
    .table_done(3'b000),
    .table_rdata('0)
  );

  ahb_registers copy_b (
    .hclk(hclk),
    .hresetn(hresetn),
    .clk(clk),
    .rst_n(rst_n_b),
    .rst_core_n(rst_core_n_b),
    .rst_sram_n(rst_sram_n_b),
    .scan_en(1'b0),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout_b),
    .hrdata(hrdata_b),
    .hresp(hresp_b),
    .hold(hold_b),
    .beamspot(beamspot_b),
    .sector(sector_b),
    .station_mask(station_mask_b),
    .lever(lever_b),
    .drop_clear(drop_clear_b),
    .drop_count('0),
    .drained(3'b111),
    .bist_start(3'b000),
    .bist_busy(3'b000),
    .table_req(table_req_b),
    .table_write(table_write_b),
    .table_sel(table_sel_b),
    .table_addr(table_addr_b),
    .table_wdata(table_wdata_b),
    .table_done(3'b000),
    .table_rdata('0)
  );

  function automatic string register_name(int index);
    case (index)
      0: return "state";
      1: return "request";
      2: return "hreadyout";
      3: return "hresp";
      4: return "hrdata";
      default: return "core_reset_stage";
    endcase
  endfunction

  function automatic string register_list(logic [REGISTERS-1:0] registers);
    string text;
    text = "";
    for (int index = 0; index < REGISTERS; index++) begin
      if (registers[index]) begin
        text = {text, text == "" ? "" : " ", register_name(index)};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  function automatic string cut_name(cut_t cut);
    case (cut)
      WRITE_TAKE: return "BEAMSPOT write at the taking edge";
      WRITE_LAUNCH: return "BEAMSPOT write at the launching edge";
      WRITE_COMPLETE: return "BEAMSPOT write at the completing edge";
      READ_TAKE: return "BEAMSPOT read at the taking edge";
      READ_LAUNCH: return "BEAMSPOT read at the launching edge";
      READ_COMPLETE: return "BEAMSPOT read at the completing edge";
      default: return "STATUS read at the taking edge";
    endcase
  endfunction

  // Record a failure of the running trial under one of the fixed reasons
  function automatic void fail(string reason, string detail);
    trial_failures.push_back($sformatf("%s: %s", reason, detail));
  endfunction

  // Judge every response of copy A at the edges of hclk
  // An ERROR is one cycle of hreadyout low with hresp high, then one with both high.
  always @(posedge hclk) begin
    if (monitoring) begin
      if ($isunknown({hreadyout_a, hresp_a})) begin
        fail("unknown", $sformatf("hreadyout %b hresp %b at %0.1f ns", hreadyout_a, hresp_a, $realtime));
      end else if (error_first) begin
        if (!hreadyout_a && hresp_a) begin
          fail("long ERROR", $sformatf("hreadyout 0 hresp 1 at %0.1f ns after a first ERROR cycle", $realtime));
        end else if (!hresp_a) begin
          fail("broken ERROR", $sformatf("hreadyout %b hresp 0 at %0.1f ns after a first ERROR cycle", hreadyout_a,
                                         $realtime));
        end
        error_first = hresp_a && !hreadyout_a;
      end else if (hresp_a) begin
        if (hreadyout_a) begin
          fail("one-cycle ERROR", $sformatf("hreadyout 1 with hresp 1 at %0.1f ns without a first ERROR cycle",
                                            $realtime));
        end
        error_first = !hreadyout_a;
      end
    end
  end

  // Run one transfer: the address phase waits for hready, the data phase for hreadyout
  task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] data_in,
                              input int limit, output response_t response, output logic [31:0] data_out,
                              output int cycles);
    cycles = 0;
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    do begin
      @(posedge hclk);
      cycles++;
    end while (hready !== 1'b1 && cycles < limit);
    #1.0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data_in;
    if (cycles >= limit) begin
      response = WEDGED;
      data_out = 'x;
      return;
    end
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (hreadyout_a !== 1'b1 && cycles < limit);
    data_out = hrdata_a;
    if (hreadyout_a !== 1'b1) begin
      response = WEDGED;
    end else begin
      response = hresp_a ? ERROR : OKAY;
    end
  endtask

  // Reset both copies in every domain, and wait until A shows the flag clear
  task automatic reset_both();
    logic [31:0] data;
    response_t response;
    int cycles;
    monitoring = 1'b0;
    error_first = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hwdata = '0;
    hresetn = 1'b0;
    rst_n_a = 1'b0;
    rst_n_b = 1'b0;
    repeat (3) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    @(negedge clk);
    rst_n_a = 1'b1;
    rst_n_b = 1'b1;
    monitoring = 1'b1;
    wait_flag_clear();
  endtask

  // Poll STATUS until CORE_RESET reads 0
  task automatic wait_flag_clear();
    logic [31:0] status;
    response_t response;
    int cycles;
    int polls;
    status = 32'd1;
    polls = 0;
    while (status !== 32'd0 && polls < STATUS_POLLS) begin
      bus_transfer(1'b0, STATUS_ADDRESS, 32'd0, TRANSFER_LIMIT, response, status, cycles);
      polls++;
      if (response == WEDGED) begin
        fail("wedged", $sformatf("STATUS read waited past %0d cycles", TRANSFER_LIMIT));
        return;
      end
      if (response == ERROR) begin
        fail("refused", "STATUS read answered ERROR");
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

  // Compare the two copies' registers that follow the core reset flag
  function automatic bit copies_equal();
    bit equal;
    equal = copy_a.u_ahb_slave.state === copy_b.u_ahb_slave.state
            && copy_a.u_ahb_slave.request === copy_b.u_ahb_slave.request
            && copy_a.u_ahb_slave.hreadyout === copy_b.u_ahb_slave.hreadyout
            && copy_a.u_ahb_slave.hresp === copy_b.u_ahb_slave.hresp
            && copy_a.u_ahb_slave.hrdata === copy_b.u_ahb_slave.hrdata
            && copy_a.u_ahb_slave.core_reset_flag === copy_b.u_ahb_slave.core_reset_flag
            && copy_a.u_ahb_slave.acknowledge_sync === copy_b.u_ahb_slave.acknowledge_sync
            && copy_a.u_ahb_slave.core_running === copy_b.u_ahb_slave.core_running
            && copy_a.u_core_registers.acknowledge === copy_b.u_core_registers.acknowledge
            && copy_a.beamspot === copy_b.beamspot;
`ifdef CORE_RESET_STAGE
    equal = equal && copy_a.u_ahb_slave.core_reset_stage === copy_b.u_ahb_slave.core_reset_stage
            && copy_a.u_ahb_slave.core_reset_seen === copy_b.u_ahb_slave.core_reset_seen;
`endif
    return equal;
  endfunction

  // Give the registers in which A and B differ
  function automatic logic [REGISTERS-1:0] registers_differing();
    logic [REGISTERS-1:0] differing;
    differing = '0;
    differing[0] = copy_a.u_ahb_slave.state !== copy_b.u_ahb_slave.state;
    differing[1] = copy_a.u_ahb_slave.request !== copy_b.u_ahb_slave.request;
    differing[2] = copy_a.u_ahb_slave.hreadyout !== copy_b.u_ahb_slave.hreadyout;
    differing[3] = copy_a.u_ahb_slave.hresp !== copy_b.u_ahb_slave.hresp;
    differing[4] = copy_a.u_ahb_slave.hrdata !== copy_b.u_ahb_slave.hrdata;
`ifdef CORE_RESET_STAGE
    differing[5] = copy_a.u_ahb_slave.core_reset_stage !== copy_b.u_ahb_slave.core_reset_stage;
`endif
    return differing;
  endfunction

  // Copy the registers that saw the reset late from B into A
  // A forced and at once released variable keeps the forced value until its flop next loads.
  task automatic copy_late(logic [REGISTERS-1:0] late);
    if (late[0]) begin
      force copy_a.u_ahb_slave.state = copy_b.u_ahb_slave.state;
      release copy_a.u_ahb_slave.state;
    end
    if (late[1]) begin
      force copy_a.u_ahb_slave.request = copy_b.u_ahb_slave.request;
      release copy_a.u_ahb_slave.request;
    end
    if (late[2]) begin
      force copy_a.u_ahb_slave.hreadyout = copy_b.u_ahb_slave.hreadyout;
      release copy_a.u_ahb_slave.hreadyout;
    end
    if (late[3]) begin
      force copy_a.u_ahb_slave.hresp = copy_b.u_ahb_slave.hresp;
      release copy_a.u_ahb_slave.hresp;
    end
    if (late[4]) begin
      force copy_a.u_ahb_slave.hrdata = copy_b.u_ahb_slave.hrdata;
      release copy_a.u_ahb_slave.hrdata;
    end
`ifdef CORE_RESET_STAGE
    if (late[5]) begin
      force copy_a.u_ahb_slave.core_reset_stage = copy_b.u_ahb_slave.core_reset_stage;
      release copy_a.u_ahb_slave.core_reset_stage;
    end
`endif
  endtask

  // Tell whether the coming edge of hclk is the one that the cut meets
  function automatic bit at_cut_edge(cut_t cut);
    case (cut)
      WRITE_TAKE, READ_TAKE: return copy_a.u_ahb_slave.transfer && copy_a.u_ahb_slave.state == 0
                                    && haddr == BEAMSPOT_ADDRESS;
      STATUS_TAKE: return copy_a.u_ahb_slave.transfer && copy_a.u_ahb_slave.state == 0 && haddr == STATUS_ADDRESS;
      WRITE_LAUNCH, READ_LAUNCH: return copy_a.u_ahb_slave.launch;
      default: return copy_a.u_ahb_slave.complete;
    endcase
  endfunction

  // Let A's rst_n fall just before the cut's edge and B's just after it, then copy the late registers
  task automatic split(input cut_t cut, input logic [REGISTERS-1:0] late, output bit found,
                       output logic [REGISTERS-1:0] differing, output realtime edge_ns);
    int waited;
    found = 1'b0;
    differing = '0;
    edge_ns = 0.0;
    waited = 0;
    while (!found && waited < TRANSFER_LIMIT) begin
      @(posedge hclk);
      #(BUS_PERIOD - LEAD_NS);
      found = at_cut_edge(cut);
      waited++;
    end
    if (!found) begin
      return;
    end
    rst_n_a = 1'b0;
    @(posedge hclk);
    edge_ns = $realtime;
    #(LAG_NS);
    rst_n_b = 1'b0;
    #(LAG_NS);
    differing = registers_differing();
    copy_late(late);
  endtask

  // One cut transfer with the given registers late, and the accesses after the reset
  task automatic trial(input cut_t cut, input logic [REGISTERS-1:0] late);
    bit write;
    bit found;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] status;
    logic [REGISTERS-1:0] differing;
    realtime edge_ns;
    response_t response;
    response_t after_response;
    int cycles;
    int after_cycles;
    string outcome;

    trial_failures = {};
    reset_both();
    if (!copies_equal()) begin
      fail("copies differ", "the copies differ after the reset");
    end
    write = cut inside {WRITE_TAKE, WRITE_LAUNCH, WRITE_COMPLETE};
    address = cut == STATUS_TAKE ? STATUS_ADDRESS : BEAMSPOT_ADDRESS;

    // Give a read a value to return
    if (cut inside {READ_TAKE, READ_LAUNCH, READ_COMPLETE}) begin
      bus_transfer(1'b1, BEAMSPOT_ADDRESS, BEAMSPOT_VALUE, TRANSFER_LIMIT, response, data, cycles);
      if (response != OKAY) begin
        fail("setup", $sformatf("BEAMSPOT write before the cut answered %s", response.name()));
      end
    end

    // Cut the transfer
    fork
      bus_transfer(write, address, BEAMSPOT_VALUE, TRANSFER_LIMIT, response, data, cycles);
      split(cut, late, found, differing, edge_ns);
    join
    if (!found) begin
      fail("no split edge", $sformatf("the %s never came", cut_name(cut)));
    end else if (differing == '0) begin
      fail("no difference", "the copies took the same values at the split edge");
    end
    case (response)
      WEDGED: fail("wedged", $sformatf("the cut transfer waited past %0d cycles", TRANSFER_LIMIT));
      OKAY: begin
        if (cut == STATUS_TAKE && data !== 32'd0 && data !== 32'd1) begin
          fail("wrong data", $sformatf("the cut STATUS read returned 0x%h", data));
        end
        if (cut inside {READ_TAKE, READ_LAUNCH, READ_COMPLETE} && data !== BEAMSPOT_VALUE && data !== 32'd0) begin
          fail("wrong data", $sformatf("the cut BEAMSPOT read returned 0x%h", data));
        end
      end
      default: begin
        if (cut == STATUS_TAKE) begin
          fail("refused", "the cut STATUS read answered ERROR");
        end
      end
    endcase
    outcome = response == WEDGED ? "wedged" : $sformatf("%s after %0d cycles", response.name(), cycles);
    if (response == OKAY && !write) begin
      outcome = $sformatf("%s 0x%h", outcome, data);
    end

    // End the core reset, then read BEAMSPOT once the flag has cleared
    repeat (4) @(posedge hclk);
    @(negedge clk);
    rst_n_a = 1'b1;
    rst_n_b = 1'b1;
    wait_flag_clear();
    bus_transfer(1'b0, BEAMSPOT_ADDRESS, 32'd0, READ_LIMIT, after_response, status, after_cycles);
    if (after_response == WEDGED) begin
      fail("wedged", $sformatf("BEAMSPOT read after the reset waited past %0d cycles", READ_LIMIT));
    end else if (after_response == ERROR) begin
      fail("refused", "BEAMSPOT read after the flag cleared answered ERROR");
    end else if (status !== 32'd0 && !(write && status === BEAMSPOT_VALUE)) begin
      fail("wrong data", $sformatf("BEAMSPOT read after the reset returned 0x%h", status));
    end
    repeat (2) @(posedge hclk);
    monitoring = 1'b0;

    $display("core_reset_flag: trial %0d %s, late: %s, split at %0.1f ns, differed: %s, cut transfer %s, BEAMSPOT after the reset %s, %s",
             trials, cut_name(cut), register_list(late), edge_ns, register_list(differing), outcome,
             after_response == WEDGED ? "wedged"
                                      : $sformatf("%s 0x%h after %0d cycles", after_response.name(), status, after_cycles),
             trial_failures.size() == 0 ? "pass" : "FAIL");
    foreach (trial_failures[index]) begin
      $display("core_reset_flag: trial %0d FAIL %s", trials, trial_failures[index]);
    end
    failed_trials += int'(trial_failures.size() != 0);
    trials++;
  endtask

  initial begin
    trials = 0;
    failed_trials = 0;
    other_failures = 0;
    monitoring = 1'b0;
    error_first = 1'b0;
    $display("core_reset_flag: step registers that may see the flag late: %s", register_list('1));

    // Check that the copies come out of reset alike
    trial_failures = {};
    reset_both();
    if (trial_failures.size() != 0 || !copies_equal()) begin
      other_failures++;
      $display("core_reset_flag: FAIL the copies do not come out of reset alike");
    end

    for (int cut = 0; cut < CUTS; cut++) begin
      $display("core_reset_flag: step %s, %0d sets of late registers", cut_name(cut_t'(cut)), SUBSETS);
      for (int late = 0; late < SUBSETS; late++) begin
        trial(cut_t'(cut), REGISTERS'(late));
      end
    end

    if (failed_trials != 0 || other_failures != 0) begin
      $error("core_reset_flag: %0d of %0d trials failed, %0d other failures", failed_trials, trials, other_failures);
    end else begin
      $display("core_reset_flag: all %0d trials passed", trials);
    end
    $finish;
  end

endmodule
