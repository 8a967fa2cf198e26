// Reset state testbench

`timescale 1ns/1ps

module reset_states_tb;

  localparam real CORE_PERIOD = 7.0;
  localparam real BUS_PERIOD = 20.0;
  localparam real TAP_PERIOD = 100.0;
  localparam logic [31:0] ID_VALUE = 32'h4D52_4631;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_2001;
  localparam logic [31:0] LANE_CTRL_RESET = 32'h0000_000B;
  localparam int TRANSFER_LIMIT = 64;

  logic         clk;
  logic         hclk;
  logic         jtag_tck;
  logic         rst_n;
  logic         hresetn;
  logic         jtag_trst_n;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hready;
  logic         jtag_tms;
  logic         res0_valid;
  logic         res1_valid;
  logic         res2_valid;
  logic [63:0]  res0_data;
  logic [63:0]  res1_data;
  logic [63:0]  res2_data;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         jtag_tdo;
  logic         jtag_tdo_en;
  logic [23:0]  scan_out;
  logic         checking;
  string        phase;
  int           samples;
  int           unknown_count;
  int           failures;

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
    .link0_valid(1'b0),
    .link0_data('0),
    .link1_valid(1'b0),
    .link1_data('0),
    .link2_valid(1'b0),
    .link2_data('0),
    .res0_valid(res0_valid),
    .res0_data(res0_data),
    .res1_valid(res1_valid),
    .res1_data(res1_data),
    .res2_valid(res2_valid),
    .res2_data(res2_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hwdata('0),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(1'b0),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Give an output's value as text
  function automatic string level(logic value);
    return $sformatf("%b", value);
  endfunction

  // Print every control output
  task automatic show(string moment);
    $display("reset_states: %s: res0_valid=%s res1_valid=%s res2_valid=%s hreadyout=%s hresp=%s jtag_tdo_en=%s jtag_tdo=%s",
             moment, level(res0_valid), level(res1_valid), level(res2_valid), level(hreadyout), level(hresp),
             level(jtag_tdo_en), jtag_tdo_en === 1'b1 ? level(jtag_tdo) : "-");
  endtask

  // Report a control output that is unknown
  task automatic sample_output(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("reset_states: unknown %s=%b at %0.1f ns, %s", name, value, $realtime, phase);
      end
    end
  endtask

  // Check the control outputs between the edges of every clock
  always @(negedge clk or negedge hclk or posedge jtag_tck) begin
    if (checking) begin
      samples++;
      sample_output("res0_valid", res0_valid);
      sample_output("res1_valid", res1_valid);
      sample_output("res2_valid", res2_valid);
      sample_output("hreadyout", hreadyout);
      sample_output("hresp", hresp);
      sample_output("jtag_tdo_en", jtag_tdo_en);
      if (jtag_tdo_en !== 1'b0) begin
        sample_output("jtag_tdo", jtag_tdo);
      end
    end
  end

  // Record a failed expectation
  task automatic expect_equal(string what, logic [31:0] value, logic [31:0] wanted);
    if (value !== wanted) begin
      failures++;
      $display("reset_states: FAIL %s gave 0x%h, expected 0x%h, %s", what, value, wanted, phase);
    end
  endtask

  // Read one register over the bus and give its data and response
  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int cycles;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    do @(posedge hclk); while (hready !== 1'b1);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (hreadyout !== 1'b1 && cycles < TRANSFER_LIMIT);
    data = hrdata;
    error = hresp;
    if (hreadyout !== 1'b1) begin
      failures++;
      $display("reset_states: FAIL read of 0x%h did not end within %0d cycles, %s", address, TRANSFER_LIMIT, phase);
    end
    $display("reset_states: %s: read of 0x%h gave 0x%h with %s", phase, address, data,
             error === 1'b0 ? "OKAY" : error === 1'b1 ? "ERROR" : "an unknown response");
  endtask

  // Step the TAP with one value of TMS
  task automatic tap_step(logic tms);
    @(negedge jtag_tck);
    jtag_tms = tms;
    @(posedge jtag_tck);
  endtask

  // Release the AHB reset just after a rising edge of hclk
  task automatic release_bus_reset();
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    logic [31:0] shifted;

    checking = 1'b0;
    samples = 0;
    unknown_count = 0;
    failures = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    jtag_tms = 1'b1;

    // Apply every reset at power-up with the clocks running
    phase = "power-up reset";
    $display("reset_states: %s applied", phase);
    rst_n = 1'b0;
    hresetn = 1'b0;
    jtag_trst_n = 1'b0;
    #(2 * BUS_PERIOD);
    checking = 1'b1;
    #(3 * TAP_PERIOD);
    show("during power-up reset");
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    release_bus_reset();
    repeat (20) @(posedge clk);
    phase = "after power-up reset";
    show(phase);
    bus_read(16'h0000, data, error);
    expect_equal("ID read", data, ID_VALUE);
    expect_equal("ID response", 32'(error), 32'd0);
    repeat (10) @(posedge hclk);
    bus_read(16'h0100, data, error);
    expect_equal("LANE_CTRL read", data, LANE_CTRL_RESET);
    expect_equal("LANE_CTRL response", 32'(error), 32'd0);

    // Reset the core alone
    phase = "core reset";
    $display("reset_states: %s applied", phase);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    show("during core reset");
    bus_read(16'h0004, data, error);
    expect_equal("STATUS read", data, 32'h1);
    bus_read(16'h0100, data, error);
    expect_equal("LANE_CTRL response", 32'(error), 32'd1);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    phase = "after core reset";
    show(phase);
    repeat (10) @(posedge hclk);
    bus_read(16'h0100, data, error);
    expect_equal("LANE_CTRL read", data, LANE_CTRL_RESET);
    expect_equal("LANE_CTRL response", 32'(error), 32'd0);

    // Reset the bus alone
    phase = "bus reset";
    $display("reset_states: %s applied", phase);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    show("during bus reset");
    release_bus_reset();
    repeat (4) @(posedge hclk);
    phase = "after bus reset";
    show(phase);
    bus_read(16'h0000, data, error);
    expect_equal("ID read", data, ID_VALUE);

    // Reset the TAP alone, then shift the IDCODE out to see TDO enabled
    phase = "TAP reset";
    $display("reset_states: %s applied", phase);
    @(negedge jtag_tck);
    jtag_tms = 1'b1;
    jtag_trst_n = 1'b0;
    repeat (3) @(posedge jtag_tck);
    show("during TAP reset");
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    repeat (2) @(posedge jtag_tck);
    phase = "after TAP reset";
    show(phase);
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    phase = "IDCODE shift";
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31);
      shifted[bit_index] = jtag_tdo;
      if (bit_index == 15) begin
        show("during the IDCODE shift");
      end
    end
    expect_equal("IDCODE shifted out", shifted, IDCODE_VALUE);
    repeat (5) tap_step(1'b1);
    phase = "after the IDCODE shift";
    show(phase);

    checking = 1'b0;
    if (unknown_count != 0 || failures != 0) begin
      $error("reset_states: %0d unknown control outputs in %0d samples, %0d failed expectations",
             unknown_count, samples, failures);
    end else begin
      $display("reset_states: no unknown control output in %0d samples, every expectation met", samples);
    end
    $finish;
  end

endmodule
