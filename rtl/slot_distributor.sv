// Link to lane distributor

module slot_distributor (
  input  logic                 clk,
  input  logic                 rst_core_n,
  input  logic [2:0]           port_valid,
  input  logic [2:0][111:0]    port_data,
  input  logic [2:0]           hold,
  input  logic [2:0]           drop_clear,
  output logic [2:0]           cand_valid,
  output logic [2:0][111:0]    cand_data,
  output logic [2:0][15:0]     drop_count
);

  logic [2:0] dropped;

  // Pass candidates of running lanes
  assign cand_valid = port_valid & ~hold;
  assign cand_data = port_data;

  // Find candidates of held lanes
  assign dropped = port_valid & hold;

  // Count drops per lane
  // A clear in the same cycle as a drop leaves a count of one, so no drop is lost.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_count <= '0;
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        if (drop_clear[lane]) begin
          drop_count[lane] <= {15'd0, dropped[lane]};
        end else if (dropped[lane] && drop_count[lane] != 16'hFFFF) begin
          drop_count[lane] <= drop_count[lane] + 16'd1;
        end
      end
    end
  end

endmodule
