// Lane window stages

module lane_window (
  input  logic             clk,
  input  logic [15:0]      qpt_9,
  input  logic [3:0]       momentum_bin_9,
  input  logic [15:0]      vertex_phi_9,
  input  logic [2:0]       saturated_9,
  input  logic [3:0][14:0] residual_9,
  input  logic [11:0]      tag_9,
  input  logic [31:0]      window_11,
  output logic [15:0]      qpt_12,
  output logic [15:0]      vertex_phi_12,
  output logic [3:0]       pass_12,
  output logic [3:0]       pattern_12,
  output logic [3:0]       eta_12,
  output logic [3:0]       phi_12,
  output logic [3:0]       momentum_bin_12,
  output logic [2:0]       pass_count_12,
  output logic [2:0]       saturated_12
);

  logic [15:0]      qpt_10;
  logic [3:0]       momentum_bin_10;
  logic [15:0]      vertex_phi_10;
  logic [2:0]       saturated_10;
  logic [3:0][14:0] residual_10;
  logic [11:0]      tag_10;

  logic [15:0]      qpt_11;
  logic [3:0]       momentum_bin_11;
  logic [15:0]      vertex_phi_11;
  logic [2:0]       saturated_11;
  logic [3:0][14:0] residual_11;
  logic [11:0]      tag_11;

  logic [3:0]       pass;

  // Wait for the window word
  always_ff @(posedge clk) begin
    qpt_10 <= qpt_9;
    momentum_bin_10 <= momentum_bin_9;
    vertex_phi_10 <= vertex_phi_9;
    saturated_10 <= saturated_9;
    residual_10 <= residual_9;
    tag_10 <= tag_9;
    qpt_11 <= qpt_10;
    momentum_bin_11 <= momentum_bin_10;
    vertex_phi_11 <= vertex_phi_10;
    saturated_11 <= saturated_10;
    residual_11 <= residual_10;
    tag_11 <= tag_10;
  end

  // Compare each residual with its window
  // Testing -h <= r <= h with two comparators in parallel avoids negating r first.
  for (genvar s = 0; s < 4; s++) begin : g_station
    logic [7:0]         half_width;
    logic signed [15:0] lower_margin;
    logic               below_upper;

    assign half_width = window_11[8*s +: 8];
    assign lower_margin = $signed(residual_11[s]) + $signed({8'd0, half_width});
    assign below_upper = $signed(residual_11[s]) <= $signed({7'd0, half_width});
    assign pass[s] = tag_11[s] && lower_margin >= 16'sd0 && below_upper;
  end

  // Register the result fields
  always_ff @(posedge clk) begin
    qpt_12 <= qpt_11;
    vertex_phi_12 <= vertex_phi_11;
    pass_12 <= pass;
    pattern_12 <= tag_11[3:0];
    eta_12 <= tag_11[7:4];
    phi_12 <= tag_11[11:8];
    momentum_bin_12 <= momentum_bin_11;
    pass_count_12 <= {2'd0, pass[0]} + {2'd0, pass[1]} + {2'd0, pass[2]} + {2'd0, pass[3]};
    saturated_12 <= saturated_11;
  end

endmodule
