// Lane momentum stages

module lane_momentum (
  input  logic             clk,
  input  logic [15:0]      curvature_7,
  input  logic [15:0]      vertex_phi_7,
  input  logic             curvature_saturated_7,
  input  logic             vertex_phi_saturated_7,
  input  logic [3:0][10:0] aligned_bend_7,
  input  logic [11:0]      tag_7,
  input  logic [31:0]      momentum_word_7,
  input  logic [31:0]      lever_7,
  output logic [15:0]      qpt_9,
  output logic [3:0]       momentum_bin_9,
  output logic [15:0]      vertex_phi_9,
  output logic [2:0]       saturated_9,
  output logic [3:0][14:0] residual_9,
  output logic [11:0]      tag_9
);

  logic signed [28:0] gain_low_product;
  logic [3:0][23:0]   lever_product;

  logic [20:0]        gain_low_8;
  logic [23:0]        gain_high_8;
  logic [3:0][13:0]   predicted_bend_8;
  logic [3:0][10:0]   aligned_bend_8;
  logic [15:0]        vertex_phi_8;
  logic [1:0]         saturated_8;
  logic [11:0]        tag_8;

  logic signed [23:0] momentum_sum;
  logic [19:0]        qpt_scaled;
  logic               qpt_over;
  logic [15:0]        qpt;
  logic [3:0]         magnitude_high;
  logic               magnitude_carry;
  logic [3:0]         momentum_bin;

  // Multiply the curvature by the low and high gain bytes
  // The rounding constant and the offset at 2^12 join the low product, which adds the offset after the shift
  // exactly and leaves stage 9 a sum of two terms.
  assign gain_low_product = $signed(curvature_7) * $signed({1'b0, momentum_word_7[7:0]})
                            + 29'sd2048
                            + (29'($signed(momentum_word_7[31:16])) <<< 12);

  // Drop the low byte, which the high product starting at 2^8 never carries into
  always_ff @(posedge clk) begin
    gain_low_8 <= 21'(gain_low_product >>> 8);
    gain_high_8 <= $signed(curvature_7) * $signed(momentum_word_7[15:8]);
  end

  // Predict the bending angle at each lever arm
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      lever_product[s] = $signed(curvature_7) * $signed({1'b0, lever_7[8*s +: 8]}) + 24'sd512;
    end
  end

  // Keep the rounded prediction
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      predicted_bend_8[s] <= lever_product[s][23:10];
    end
  end

  // Carry the candidate past the products
  always_ff @(posedge clk) begin
    aligned_bend_8 <= aligned_bend_7;
    vertex_phi_8 <= vertex_phi_7;
    saturated_8 <= {vertex_phi_saturated_7, curvature_saturated_7};
    tag_8 <= tag_7;
  end

  // Sum the gain products at 2^8
  assign momentum_sum = $signed(gain_high_8) + 24'($signed(gain_low_8));

  // Shift out the last four bits and clamp
  assign qpt_scaled = 20'(momentum_sum >>> 4);
  assign qpt_over = qpt_scaled[19:15] != {5{qpt_scaled[19]}};
  assign qpt = qpt_over ? {qpt_scaled[19], {15{~qpt_scaled[19]}}} : qpt_scaled[15:0];

  // Bin the magnitude of q/pT
  // A negative q has magnitude ~q + 1, and that carry reaches bit 11 only when q[10:0] is zero.
  assign magnitude_high = ~qpt[14:11];
  assign magnitude_carry = qpt[10:0] == 11'd0;

  always_comb begin
    if (!qpt[15]) begin
      momentum_bin = qpt[14:11];
    end else if (magnitude_high == 4'd15) begin
      momentum_bin = 4'd15;
    end else begin
      momentum_bin = magnitude_high + {3'd0, magnitude_carry};
    end
  end

  // Register the momentum and residuals
  always_ff @(posedge clk) begin
    qpt_9 <= qpt;
    momentum_bin_9 <= momentum_bin;
    for (int s = 0; s < 4; s++) begin
      residual_9[s] <= 15'($signed(aligned_bend_8[s])) - 15'($signed(predicted_bend_8[s]));
    end
  end

  // Carry the candidate past the momentum
  always_ff @(posedge clk) begin
    vertex_phi_9 <= vertex_phi_8;
    saturated_9 <= {saturated_8[1], qpt_over, saturated_8[0]};
    tag_9 <= tag_8;
  end

endmodule
