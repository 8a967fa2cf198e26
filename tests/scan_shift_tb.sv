// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int SEARCH_LIMIT = CHAIN_LONGEST + 32;
  localparam int SHIFTS = SEARCH_LIMIT + CHAIN_LONGEST + 32;

  logic                   clk;
  logic                   hclk;
  logic [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;
  logic                   sent [CHAIN_COUNT][SHIFTS];
  logic                   seen [CHAIN_COUNT][SHIFTS];
  logic [31:0]            pattern_state [CHAIN_COUNT];
  int                     failures;

  // Shift clocks
  // Both clocks share one waveform, so every chain shifts on the same edge and is sampled mid-cycle.
  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  end

  assign hclk = clk;

  // Hold the block in shift mode with the resets released and the TAP reset
  muon_refit dut (
    .clk(clk),
    .rst_n(1'b1),
    .link0_valid(1'b0),
    .link0_data('0),
    .link1_valid(1'b0),
    .link1_data('0),
    .link2_valid(1'b0),
    .link2_data('0),
    .res0_valid(),
    .res0_data(),
    .res1_valid(),
    .res1_data(),
    .res2_valid(),
    .res2_data(),
    .hclk(hclk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr('0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hburst('0),
    .hprot('0),
    .hwdata('0),
    .hready(1'b1),
    .hreadyout(),
    .hrdata(),
    .hresp(),
    .jtag_tck(1'b0),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_trst_n(1'b0),
    .jtag_tdo(),
    .jtag_tdo_en(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Step a chain's own pattern generator
  function automatic logic next_bit(int chain);
    logic [31:0] state;
    state = pattern_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern_state[chain] = state;
    return state[0];
  endfunction

  // Find the shifts after which a chain's output repeats its input
  function automatic int matching_delay(int chain, output int match_count);
    int found;
    found = -1;
    match_count = 0;
    for (int delay = 1; delay <= SEARCH_LIMIT; delay++) begin
      bit equal;
      equal = 1'b1;
      for (int t = delay; t < SHIFTS && equal; t++) begin
        equal = seen[chain][t] === (sent[chain][t - delay] ^ CHAIN_INVERTS[chain]);
      end
      if (equal) begin
        found = delay;
        match_count++;
      end
    end
    return found;
  endfunction

  initial begin
    failures = 0;
    scan_in = '0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      pattern_state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0117);
    end

    // Shift the patterns in, sampling each output before the edge that moves it
    $display("scan_shift: shifting %0d bits into %0d chains at a %0.1f ns period", SHIFTS, CHAIN_COUNT, SHIFT_PERIOD);
    for (int t = 0; t < SHIFTS; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = next_bit(chain);
        scan_in[chain] = sent[chain][t];
      end
      if (t % 200 == 199) begin
        $display("scan_shift: %0d of %0d shifts done", t + 1, SHIFTS);
      end
    end

    // Judge each chain by its measured length and its known output
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int measured;
      int match_count;
      int unknown;
      string delay_text;
      string verdict;
      measured = matching_delay(chain, match_count);
      unknown = 0;
      for (int t = CHAIN_LENGTH[chain]; t < SHIFTS; t++) begin
        if ($isunknown(seen[chain][t])) begin
          unknown++;
        end
      end
      delay_text = measured < 0 ? "never repeated" : $sformatf("out after %0d shifts", measured);
      verdict = "pass";
      if (match_count != 1 || measured != CHAIN_LENGTH[chain] || unknown != 0) begin
        verdict = "FAIL";
        failures++;
      end
      $display("scan_shift: chain %0d on %s: %0d flops in the netlist, pattern %s, %0d unknown bits after filling, %s",
               chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], delay_text, unknown, verdict);
    end

    if (failures != 0) begin
      $error("scan_shift: %0d of %0d chains failed", failures, CHAIN_COUNT);
    end else begin
      $display("scan_shift: all %0d chains passed", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
