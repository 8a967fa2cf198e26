// Refit lane

module refit_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_sram_n,
  input  logic         scan_en,
  input  logic         cand_valid,
  input  logic [111:0] cand_data,
  input  logic [12:0]  beamspot,
  input  logic [31:0]  lever,
  input  logic         hold,
  input  logic         table_req,
  input  logic         table_write,
  input  logic [2:0]   table_sel,
  input  logic [7:0]   table_addr,
  input  logic [63:0]  table_wdata,
  output logic         table_done,
  output logic [63:0]  table_rdata,
  output logic         drained,
  input  logic         bist_run_tck,
  input  logic [1:0]   bist_background,
  input  logic [4:0]   bist_mask,
  output logic         bist_start,
  output logic         bist_busy,
  output logic         bist_running,
  output logic         bist_done,
  output logic [4:0]   bist_macro_done,
  output logic [4:0]   bist_macro_fail,
  output logic [7:0]   bist_fail_addr,
  output logic         out_valid,
  output logic [15:0]  out_qpt,
  output logic [15:0]  out_vphi,
  output logic [3:0]   out_pass,
  output logic [3:0]   out_pattern,
  output logic [3:0]   out_eta,
  output logic [3:0]   out_phi,
  output logic [3:0]   out_mbin,
  output logic [2:0]   out_npass,
  output logic [2:0]   out_sat
);

  // Candidate fields
  logic [3:0][12:0] input_position;
  logic [3:0][9:0]  input_bend;
  logic [3:0]       input_pattern;
  logic [3:0]       input_eta;
  logic [3:0]       input_phi;

  // Stage valid flags
  logic [8:2]       stage_valid;
  logic             window_read;
  logic [12:10]     late_valid;

  // Clocks of the stage groups
  logic             front_clk;
  logic             middle_clk;
  logic             back_clk;

  // Stages 2 and 3
  logic [3:0][12:0] position_2;
  logic [3:0][9:0]  bend_2;
  logic [11:0]      tag_2;
  logic [3:0][12:0] position_3;
  logic [3:0][9:0]  bend_3;
  logic [11:0]      tag_3;

  // Macro output registers
  logic [63:0]      alignment_3;
  logic [63:0]      curvature_weights_3;
  logic [63:0]      phi_weights_3;
  logic [31:0]      momentum_word_3;
  logic [31:0]      window_11;

  // Stage 4
  logic [3:0][14:0] relative_position_4;
  logic [3:0][10:0] aligned_bend_4;
  logic [12:0]      beamspot_4;
  logic [11:0]      tag_4;
  logic [63:0]      curvature_weights_4;
  logic [63:0]      phi_weights_4;
  logic [31:0]      momentum_word_4;

  // Stage 7
  logic [15:0]      curvature_7;
  logic [15:0]      vertex_phi_7;
  logic             curvature_saturated_7;
  logic             vertex_phi_saturated_7;
  logic [3:0][10:0] aligned_bend_7;
  logic [11:0]      tag_7;
  logic [31:0]      momentum_word_7;
  logic [31:0]      lever_7;

  // Stage 9
  logic [15:0]      qpt_9;
  logic [3:0]       momentum_bin_9;
  logic [15:0]      vertex_phi_9;
  logic [2:0]       saturated_9;
  logic [3:0][14:0] residual_9;
  logic [11:0]      tag_9;

  // Table port
  logic [4:0]       table_access;
  logic             table_write_access;
  logic [7:0]       table_address;
  logic [63:0]      table_data;
  logic [2:0]       table_choice;
  logic             table_pending;

  // Memory test port
  logic             bist_enable;
  logic [4:0]       bist_memory_enable;
  logic             bist_read;
  logic             bist_write;
  logic [7:0]       bist_address;
  logic [7:0]       bist_pattern;

  // Split the candidate word
  for (genvar s = 0; s < 4; s++) begin : g_station
    assign input_position[s] = cand_data[26*s +: 13];
    assign input_bend[s] = cand_data[26*s+13 +: 10];
    assign input_pattern[s] = cand_data[26*s+23 +: 3] != 3'd0;
  end

  assign input_eta = cand_data[107:104];
  assign input_phi = cand_data[111:108];

  // Step candidates through stages 2 to 8
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:2], cand_valid};
    end
  end

  // Read the window table from stage 9
  // This flag enables the window macro, so it takes the synchronous SRAM reset.
  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      window_read <= 1'b0;
    end else begin
      window_read <= stage_valid[8];
    end
  end

  // Step candidates through stages 10 to 12
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[11:10], window_read};
    end
  end

  assign out_valid = late_valid[12];

  // Gate each stage group while no candidate feeds it
  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (cand_valid || stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (stage_valid[6:3] != '0),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (stage_valid[8:7] != '0 || window_read || late_valid[11:10] != '0),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  // Register the candidate
  always_ff @(posedge front_clk) begin
    position_2 <= input_position;
    bend_2 <= input_bend;
    tag_2 <= {input_phi, input_eta, input_pattern};
    position_3 <= position_2;
    bend_3 <= bend_2;
    tag_3 <= tag_2;
  end

  // Take table requests onto the macro pins
  // These flops enable the macros and select their address source, so they take the synchronous SRAM reset.
  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      table_access <= '0;
      table_write_access <= 1'b0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        table_access[k] <= table_req && table_sel == 3'(k);
      end
      table_write_access <= table_req && table_write;
    end
  end

  // Hold the request fields
  always_ff @(posedge clk) begin
    if (table_req) begin
      table_address <= table_addr;
      table_data <= table_wdata;
      table_choice <= table_sel;
    end
  end

  // Return the access two cycles later
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      table_pending <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_pending <= table_access != '0;
      table_done <= table_pending;
    end
  end

  // Select the read data
  always_comb begin
    case (table_choice)
      3'd0: table_rdata = alignment_3;
      3'd1: table_rdata = curvature_weights_3;
      3'd2: table_rdata = phi_weights_3;
      3'd3: table_rdata = {32'd0, momentum_word_3};
      default: table_rdata = {32'd0, window_11};
    endcase
  end

  // Report an empty lane
  assign drained = !cand_valid && stage_valid == '0 && !window_read && late_valid == '0 && table_access == '0 && !table_pending;

  // Tables
  table_64x64 u_align_table (
    .clk                (clk),
    .lane_read          (cand_valid),
    .lane_address       ({input_eta[3:2], input_phi}),
    .table_access       (table_access[0]),
    .table_write        (table_write_access),
    .table_address      (table_address[5:0]),
    .table_data         (table_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable[0]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address[5:0]),
    .bist_pattern       (bist_pattern),
    .read_data          (alignment_3)
  );

  table_256x64 u_curv_table (
    .clk                (clk),
    .lane_read          (cand_valid),
    .lane_address       ({input_eta, input_pattern}),
    .table_access       (table_access[1]),
    .table_write        (table_write_access),
    .table_address      (table_address),
    .table_data         (table_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable[1]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .read_data          (curvature_weights_3)
  );

  table_256x64 u_phi_table (
    .clk                (clk),
    .lane_read          (cand_valid),
    .lane_address       ({input_eta, input_pattern}),
    .table_access       (table_access[2]),
    .table_write        (table_write_access),
    .table_address      (table_address),
    .table_data         (table_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable[2]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .read_data          (phi_weights_3)
  );

  table_256x32 u_mom_table (
    .clk                (clk),
    .lane_read          (cand_valid),
    .lane_address       ({input_eta, input_phi}),
    .table_access       (table_access[3]),
    .table_write        (table_write_access),
    .table_address      (table_address),
    .table_data         (table_data[31:0]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable[3]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .read_data          (momentum_word_3)
  );

  table_256x32 u_win_table (
    .clk                (clk),
    .lane_read          (window_read),
    .lane_address       ({tag_9[7:4], momentum_bin_9}),
    .table_access       (table_access[4]),
    .table_write        (table_write_access),
    .table_address      (table_address),
    .table_data         (table_data[31:0]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable[4]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .read_data          (window_11)
  );

  // Datapath
  lane_align u_align (
    .clk                 (middle_clk),
    .position_3          (position_3),
    .bend_3              (bend_3),
    .tag_3               (tag_3),
    .alignment_3         (alignment_3),
    .curvature_weights_3 (curvature_weights_3),
    .phi_weights_3       (phi_weights_3),
    .momentum_word_3     (momentum_word_3),
    .beamspot            (beamspot),
    .relative_position_4 (relative_position_4),
    .aligned_bend_4      (aligned_bend_4),
    .beamspot_4          (beamspot_4),
    .tag_4               (tag_4),
    .curvature_weights_4 (curvature_weights_4),
    .phi_weights_4       (phi_weights_4),
    .momentum_word_4     (momentum_word_4)
  );

  lane_fit u_fit (
    .clk                    (middle_clk),
    .relative_position_4    (relative_position_4),
    .aligned_bend_4         (aligned_bend_4),
    .beamspot_4             (beamspot_4),
    .tag_4                  (tag_4),
    .curvature_weights_4    (curvature_weights_4),
    .phi_weights_4          (phi_weights_4),
    .momentum_word_4        (momentum_word_4),
    .lever                  (lever),
    .curvature_7            (curvature_7),
    .vertex_phi_7           (vertex_phi_7),
    .curvature_saturated_7  (curvature_saturated_7),
    .vertex_phi_saturated_7 (vertex_phi_saturated_7),
    .aligned_bend_7         (aligned_bend_7),
    .tag_7                  (tag_7),
    .momentum_word_7        (momentum_word_7),
    .lever_7                (lever_7)
  );

  lane_momentum u_momentum (
    .clk                    (back_clk),
    .curvature_7            (curvature_7),
    .vertex_phi_7           (vertex_phi_7),
    .curvature_saturated_7  (curvature_saturated_7),
    .vertex_phi_saturated_7 (vertex_phi_saturated_7),
    .aligned_bend_7         (aligned_bend_7),
    .tag_7                  (tag_7),
    .momentum_word_7        (momentum_word_7),
    .lever_7                (lever_7),
    .qpt_9                  (qpt_9),
    .momentum_bin_9         (momentum_bin_9),
    .vertex_phi_9           (vertex_phi_9),
    .saturated_9            (saturated_9),
    .residual_9             (residual_9),
    .tag_9                  (tag_9)
  );

  lane_window u_window (
    .clk             (back_clk),
    .qpt_9           (qpt_9),
    .momentum_bin_9  (momentum_bin_9),
    .vertex_phi_9    (vertex_phi_9),
    .saturated_9     (saturated_9),
    .residual_9      (residual_9),
    .tag_9           (tag_9),
    .window_11       (window_11),
    .qpt_12          (out_qpt),
    .vertex_phi_12   (out_vphi),
    .pass_12         (out_pass),
    .pattern_12      (out_pattern),
    .eta_12          (out_eta),
    .phi_12          (out_phi),
    .momentum_bin_12 (out_mbin),
    .pass_count_12   (out_npass),
    .saturated_12    (out_sat)
  );

  // Memory test engine
  lane_bist u_bist (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .rst_sram_n     (rst_sram_n),
    .hold           (hold),
    .drained        (drained),
    .run_tck        (bist_run_tck),
    .background     (bist_background),
    .mask           (bist_mask),
    .alignment_data (alignment_3),
    .curvature_data (curvature_weights_3),
    .phi_data       (phi_weights_3),
    .momentum_data  (momentum_word_3),
    .window_data    (window_11),
    .bist_enable    (bist_enable),
    .memory_enable  (bist_memory_enable),
    .read           (bist_read),
    .write          (bist_write),
    .address        (bist_address),
    .pattern        (bist_pattern),
    .start          (bist_start),
    .busy           (bist_busy),
    .running        (bist_running),
    .done           (bist_done),
    .macro_done     (bist_macro_done),
    .macro_fail     (bist_macro_fail),
    .fail_address   (bist_fail_addr)
  );

endmodule
