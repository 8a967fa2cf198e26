// Lane fit stages

module lane_fit (
  input  logic             clk,
  input  logic [3:0][14:0] relative_position_4,
  input  logic [3:0][10:0] aligned_bend_4,
  input  logic [12:0]      beamspot_4,
  input  logic [11:0]      tag_4,
  input  logic [63:0]      curvature_weights_4,
  input  logic [63:0]      phi_weights_4,
  input  logic [31:0]      momentum_word_4,
  input  logic [31:0]      lever,
  output logic [15:0]      curvature_7,
  output logic [15:0]      vertex_phi_7,
  output logic             curvature_saturated_7,
  output logic             vertex_phi_saturated_7,
  output logic [3:0][10:0] aligned_bend_7,
  output logic [11:0]      tag_7,
  output logic [31:0]      momentum_word_7,
  output logic [31:0]      lever_7
);

  logic [3:0][14:0]   relative_position_5;
  logic [3:0][10:0]   aligned_bend_5;
  logic [12:0]        beamspot_5;
  logic [11:0]        tag_5;
  logic [3:0][15:0]   curvature_weights_5;
  logic [3:0][15:0]   phi_weights_5;
  logic [31:0]        momentum_word_5;

  logic [3:0][22:0]   curvature_low_6;
  logic [3:0][22:0]   curvature_high_6;
  logic [3:0][22:0]   phi_low_6;
  logic [3:0][22:0]   phi_high_6;
  logic [3:0][10:0]   aligned_bend_6;
  logic [12:0]        beamspot_6;
  logic [11:0]        tag_6;
  logic [31:0]        momentum_word_6;

  logic signed [32:0] curvature_sum;
  logic signed [32:0] phi_sum;
  logic [18:0]        curvature_scaled;
  logic [18:0]        vertex_phi_scaled;
  logic               curvature_over;
  logic               vertex_phi_over;

  // Move the aligned values to the multipliers
  always_ff @(posedge clk) begin
    relative_position_5 <= relative_position_4;
    aligned_bend_5 <= aligned_bend_4;
    beamspot_5 <= beamspot_4;
    tag_5 <= tag_4;
    curvature_weights_5 <= curvature_weights_4;
    phi_weights_5 <= phi_weights_4;
    momentum_word_5 <= momentum_word_4;
  end

  // Multiply by the low and high weight bytes
  // The low byte is unsigned and the high byte carries the sign of the weight.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      curvature_low_6[s] <= $signed(relative_position_5[s]) * $signed({1'b0, curvature_weights_5[s][7:0]});
      curvature_high_6[s] <= $signed(relative_position_5[s]) * $signed(curvature_weights_5[s][15:8]);
      phi_low_6[s] <= $signed(relative_position_5[s]) * $signed({1'b0, phi_weights_5[s][7:0]});
      phi_high_6[s] <= $signed(relative_position_5[s]) * $signed(phi_weights_5[s][15:8]);
    end
  end

  // Carry the candidate past the products
  always_ff @(posedge clk) begin
    aligned_bend_6 <= aligned_bend_5;
    beamspot_6 <= beamspot_5;
    tag_6 <= tag_5;
    momentum_word_6 <= momentum_word_5;
  end

  // Sum the products with rounding
  // The beamspot goes in at 2^14, which adds it after the shift exactly and saves a second adder.
  always_comb begin
    curvature_sum = 33'sd8192;
    phi_sum = 33'sd8192 + (33'($signed(beamspot_6)) <<< 14);
    for (int s = 0; s < 4; s++) begin
      curvature_sum = curvature_sum + (33'($signed(curvature_high_6[s])) <<< 8) + 33'($signed(curvature_low_6[s]));
      phi_sum = phi_sum + (33'($signed(phi_high_6[s])) <<< 8) + 33'($signed(phi_low_6[s]));
    end
  end

  // Scale by 2^-14 and find overflows
  assign curvature_scaled = 19'(curvature_sum >>> 14);
  assign vertex_phi_scaled = 19'(phi_sum >>> 14);
  assign curvature_over = curvature_scaled[18:15] != {4{curvature_scaled[18]}};
  assign vertex_phi_over = vertex_phi_scaled[18:15] != {4{vertex_phi_scaled[18]}};

  // Register the clamped fit
  always_ff @(posedge clk) begin
    if (curvature_over) begin
      curvature_7 <= {curvature_scaled[18], {15{~curvature_scaled[18]}}};
    end else begin
      curvature_7 <= curvature_scaled[15:0];
    end
    if (vertex_phi_over) begin
      vertex_phi_7 <= {vertex_phi_scaled[18], {15{~vertex_phi_scaled[18]}}};
    end else begin
      vertex_phi_7 <= vertex_phi_scaled[15:0];
    end
    curvature_saturated_7 <= curvature_over;
    vertex_phi_saturated_7 <= vertex_phi_over;
  end

  // Carry the candidate past the sums
  always_ff @(posedge clk) begin
    aligned_bend_7 <= aligned_bend_6;
    tag_7 <= tag_6;
    momentum_word_7 <= momentum_word_6;
  end

  // Take the lever arms with the candidate
  // The shared lever registers lie far from the lanes, so they drive this register rather than a multiplier.
  always_ff @(posedge clk) begin
    lever_7 <= lever;
  end

endmodule
