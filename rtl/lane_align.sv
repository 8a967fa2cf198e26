// Lane alignment stage

module lane_align (
  input  logic             clk,
  input  logic [3:0][12:0] position_3,
  input  logic [3:0][9:0]  bend_3,
  input  logic [11:0]      tag_3,
  input  logic [63:0]      alignment_3,
  input  logic [63:0]      curvature_weights_3,
  input  logic [63:0]      phi_weights_3,
  input  logic [31:0]      momentum_word_3,
  input  logic [12:0]      beamspot,
  output logic [3:0][14:0] relative_position_4,
  output logic [3:0][10:0] aligned_bend_4,
  output logic [12:0]      beamspot_4,
  output logic [11:0]      tag_4,
  output logic [63:0]      curvature_weights_4,
  output logic [63:0]      phi_weights_4,
  output logic [31:0]      momentum_word_4
);

  // Align the stations and subtract the beamspot
  // Absent stations enter the sums as zero, whatever their weights.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (tag_3[s]) begin
        relative_position_4[s] <= 15'($signed(position_3[s])) + 15'($signed(alignment_3[16*s +: 10])) - 15'($signed(beamspot));
      end else begin
        relative_position_4[s] <= '0;
      end
      aligned_bend_4[s] <= 11'($signed(bend_3[s])) + 11'($signed(alignment_3[16*s+10 +: 6]));
    end
  end

  // Take the beamspot with the candidate
  always_ff @(posedge clk) begin
    beamspot_4 <= beamspot;
  end

  // Carry the candidate and its table words
  always_ff @(posedge clk) begin
    tag_4 <= tag_3;
    curvature_weights_4 <= curvature_weights_3;
    phi_weights_4 <= phi_weights_3;
    momentum_word_4 <= momentum_word_3;
  end

endmodule
