// Muon segment refit block

module muon_refit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link0_valid,
  input  logic [111:0] link0_data,
  input  logic         link1_valid,
  input  logic [111:0] link1_data,
  input  logic         link2_valid,
  input  logic [111:0] link2_data,
  output logic         res0_valid,
  output logic [63:0]  res0_data,
  output logic         res1_valid,
  output logic [63:0]  res1_data,
  output logic         res2_valid,
  output logic [63:0]  res2_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  // Bursts and protection are not decoded, since every beat is served alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  input  logic         jtag_trst_n,
  output logic         jtag_tdo,
  output logic         jtag_tdo_en,
  input  logic         scan_en,
  input  logic         scan_mode,
  // The scan chains are stitched in the layout, which connects these ports
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  logic                rst_core_n;
  logic                rst_sram_n;
  logic [2:0]          port_valid;
  logic [2:0][111:0]   port_data;
  logic [2:0]          cand_valid;
  logic [2:0][111:0]   cand_data;
  logic [2:0][15:0]    drop_count;
  logic [2:0]          drop_clear;
  logic [2:0]          hold;
  logic [2:0][12:0]    beamspot;
  logic [2:0][5:0]     sector;
  logic [31:0]         lever;
  logic [2:0]          table_req;
  logic                table_write;
  logic [2:0]          table_sel;
  logic [7:0]          table_addr;
  logic [63:0]         table_wdata;
  logic [2:0]          table_done;
  logic [2:0][63:0]    table_rdata;
  logic [2:0]          drained;
  logic [2:0]          bist_run;
  logic [2:0][1:0]     bist_background;
  logic [2:0][4:0]     bist_mask;
  logic [2:0]          bist_start;
  logic [2:0]          bist_busy;
  logic [2:0]          bist_running;
  logic [2:0]          bist_done;
  logic [2:0][4:0]     bist_macro_done;
  logic [2:0][4:0]     bist_macro_fail;
  logic [2:0][7:0]     bist_fail_addr;
  logic [2:0]          out_valid;
  logic [2:0][15:0]    out_qpt;
  logic [2:0][15:0]    out_vphi;
  logic [2:0][3:0]     out_pass;
  logic [2:0][3:0]     out_pattern;
  logic [2:0][3:0]     out_eta;
  logic [2:0][3:0]     out_phi;
  logic [2:0][3:0]     out_mbin;
  logic [2:0][2:0]     out_npass;
  logic [2:0][2:0]     out_sat;
  logic                tap_reset;
  logic                mbist_select;
  logic                capture_dr;
  logic                shift_dr;
  logic                update_dr;
  logic [2:0]          sib_out;
  logic [2:0]          segment_select;
  logic [2:0]          segment_in;
  logic [2:0]          segment_out;

  // Synchronize the core reset
  reset_sync u_core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n(rst_core_n),
    .rst_sync_n(rst_sram_n)
  );

  // Register the sector links
  link_receiver u_link_receiver (
    .clk(clk),
    .rst_sram_n(rst_sram_n),
    .link0_valid(link0_valid),
    .link0_data(link0_data),
    .link1_valid(link1_valid),
    .link1_data(link1_data),
    .link2_valid(link2_valid),
    .link2_data(link2_data),
    .port_valid(port_valid),
    .port_data(port_data)
  );

  // Distribute candidates to the lanes
  slot_distributor u_slot_distributor (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .port_valid(port_valid),
    .port_data(port_data),
    .hold(hold),
    .drop_clear(drop_clear),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .drop_count(drop_count)
  );

  // Refit the sector 0 candidates
  refit_lane #(
    .LANE(0)
  ) u_lane0 (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .rst_sram_n(rst_sram_n),
    .scan_en(scan_en),
    .cand_valid(cand_valid[0]),
    .cand_data(cand_data[0]),
    .beamspot(beamspot[0]),
    .lever(lever),
    .hold(hold[0]),
    .table_req(table_req[0]),
    .table_write(table_write),
    .table_sel(table_sel),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done[0]),
    .table_rdata(table_rdata[0]),
    .drained(drained[0]),
    .bist_run_tck(bist_run[0]),
    .bist_background(bist_background[0]),
    .bist_mask(bist_mask[0]),
    .bist_start(bist_start[0]),
    .bist_busy(bist_busy[0]),
    .bist_running(bist_running[0]),
    .bist_done(bist_done[0]),
    .bist_macro_done(bist_macro_done[0]),
    .bist_macro_fail(bist_macro_fail[0]),
    .bist_fail_addr(bist_fail_addr[0]),
    .out_valid(out_valid[0]),
    .out_qpt(out_qpt[0]),
    .out_vphi(out_vphi[0]),
    .out_pass(out_pass[0]),
    .out_pattern(out_pattern[0]),
    .out_eta(out_eta[0]),
    .out_phi(out_phi[0]),
    .out_mbin(out_mbin[0]),
    .out_npass(out_npass[0]),
    .out_sat(out_sat[0])
  );

  // Refit the sector 1 candidates
  refit_lane #(
    .LANE(1)
  ) u_lane1 (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .rst_sram_n(rst_sram_n),
    .scan_en(scan_en),
    .cand_valid(cand_valid[1]),
    .cand_data(cand_data[1]),
    .beamspot(beamspot[1]),
    .lever(lever),
    .hold(hold[1]),
    .table_req(table_req[1]),
    .table_write(table_write),
    .table_sel(table_sel),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done[1]),
    .table_rdata(table_rdata[1]),
    .drained(drained[1]),
    .bist_run_tck(bist_run[1]),
    .bist_background(bist_background[1]),
    .bist_mask(bist_mask[1]),
    .bist_start(bist_start[1]),
    .bist_busy(bist_busy[1]),
    .bist_running(bist_running[1]),
    .bist_done(bist_done[1]),
    .bist_macro_done(bist_macro_done[1]),
    .bist_macro_fail(bist_macro_fail[1]),
    .bist_fail_addr(bist_fail_addr[1]),
    .out_valid(out_valid[1]),
    .out_qpt(out_qpt[1]),
    .out_vphi(out_vphi[1]),
    .out_pass(out_pass[1]),
    .out_pattern(out_pattern[1]),
    .out_eta(out_eta[1]),
    .out_phi(out_phi[1]),
    .out_mbin(out_mbin[1]),
    .out_npass(out_npass[1]),
    .out_sat(out_sat[1])
  );

  // Refit the sector 2 candidates
  refit_lane #(
    .LANE(2)
  ) u_lane2 (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .rst_sram_n(rst_sram_n),
    .scan_en(scan_en),
    .cand_valid(cand_valid[2]),
    .cand_data(cand_data[2]),
    .beamspot(beamspot[2]),
    .lever(lever),
    .hold(hold[2]),
    .table_req(table_req[2]),
    .table_write(table_write),
    .table_sel(table_sel),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done[2]),
    .table_rdata(table_rdata[2]),
    .drained(drained[2]),
    .bist_run_tck(bist_run[2]),
    .bist_background(bist_background[2]),
    .bist_mask(bist_mask[2]),
    .bist_start(bist_start[2]),
    .bist_busy(bist_busy[2]),
    .bist_running(bist_running[2]),
    .bist_done(bist_done[2]),
    .bist_macro_done(bist_macro_done[2]),
    .bist_macro_fail(bist_macro_fail[2]),
    .bist_fail_addr(bist_fail_addr[2]),
    .out_valid(out_valid[2]),
    .out_qpt(out_qpt[2]),
    .out_vphi(out_vphi[2]),
    .out_pass(out_pass[2]),
    .out_pattern(out_pattern[2]),
    .out_eta(out_eta[2]),
    .out_phi(out_phi[2]),
    .out_mbin(out_mbin[2]),
    .out_npass(out_npass[2]),
    .out_sat(out_sat[2])
  );

  // Format the results
  output_formatter u_output_formatter (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .out_valid(out_valid),
    .out_qpt(out_qpt),
    .out_vphi(out_vphi),
    .out_pass(out_pass),
    .out_pattern(out_pattern),
    .out_eta(out_eta),
    .out_phi(out_phi),
    .out_mbin(out_mbin),
    .out_npass(out_npass),
    .out_sat(out_sat),
    .sector(sector),
    .res0_valid(res0_valid),
    .res0_data(res0_data),
    .res1_valid(res1_valid),
    .res1_data(res1_data),
    .res2_valid(res2_valid),
    .res2_data(res2_data)
  );

  // Serve the AHB registers and tables
  ahb_registers u_ahb_registers (
    .hclk(hclk),
    .hresetn(hresetn),
    .clk(clk),
    .rst_n(rst_n),
    .rst_core_n(rst_core_n),
    .rst_sram_n(rst_sram_n),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .hold(hold),
    .beamspot(beamspot),
    .sector(sector),
    .lever(lever),
    .drop_clear(drop_clear),
    .drop_count(drop_count),
    .drained(drained),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .table_req(table_req),
    .table_write(table_write),
    .table_sel(table_sel),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata)
  );

  // Run the TAP
  jtag_tap u_jtag_tap (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .tap_reset(tap_reset),
    .mbist_select(mbist_select),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr),
    .network_out(sib_out[2])
  );

  // Reach the lane 0 BIST register
  sib u_sib0 (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .tap_reset(tap_reset),
    .select(mbist_select),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr),
    .serial_in(jtag_tdi),
    .serial_out(sib_out[0]),
    .host_select(segment_select[0]),
    .host_serial_in(segment_in[0]),
    .host_serial_out(segment_out[0])
  );

  bist_tdr u_bist_tdr0 (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .tap_reset(tap_reset),
    .select(segment_select[0]),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr),
    .serial_in(segment_in[0]),
    .serial_out(segment_out[0]),
    .bist_run(bist_run[0]),
    .bist_background(bist_background[0]),
    .bist_mask(bist_mask[0]),
    .bist_busy(bist_running[0]),
    .bist_done(bist_done[0]),
    .bist_macro_done(bist_macro_done[0]),
    .bist_macro_fail(bist_macro_fail[0]),
    .bist_fail_addr(bist_fail_addr[0])
  );

  // Reach the lane 1 BIST register
  sib u_sib1 (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .tap_reset(tap_reset),
    .select(mbist_select),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr),
    .serial_in(sib_out[0]),
    .serial_out(sib_out[1]),
    .host_select(segment_select[1]),
    .host_serial_in(segment_in[1]),
    .host_serial_out(segment_out[1])
  );

  bist_tdr u_bist_tdr1 (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .tap_reset(tap_reset),
    .select(segment_select[1]),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr),
    .serial_in(segment_in[1]),
    .serial_out(segment_out[1]),
    .bist_run(bist_run[1]),
    .bist_background(bist_background[1]),
    .bist_mask(bist_mask[1]),
    .bist_busy(bist_running[1]),
    .bist_done(bist_done[1]),
    .bist_macro_done(bist_macro_done[1]),
    .bist_macro_fail(bist_macro_fail[1]),
    .bist_fail_addr(bist_fail_addr[1])
  );

  // Reach the lane 2 BIST register
  sib u_sib2 (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .tap_reset(tap_reset),
    .select(mbist_select),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr),
    .serial_in(sib_out[1]),
    .serial_out(sib_out[2]),
    .host_select(segment_select[2]),
    .host_serial_in(segment_in[2]),
    .host_serial_out(segment_out[2])
  );

  bist_tdr u_bist_tdr2 (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .tap_reset(tap_reset),
    .select(segment_select[2]),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr),
    .serial_in(segment_in[2]),
    .serial_out(segment_out[2]),
    .bist_run(bist_run[2]),
    .bist_background(bist_background[2]),
    .bist_mask(bist_mask[2]),
    .bist_busy(bist_running[2]),
    .bist_done(bist_done[2]),
    .bist_macro_done(bist_macro_done[2]),
    .bist_macro_fail(bist_macro_fail[2]),
    .bist_fail_addr(bist_fail_addr[2])
  );

  // Leave the chain outputs to the layout
  assign scan_out = '0;

endmodule
