// Sector link port registers

module link_receiver (
  input  logic                 clk,
  input  logic                 rst_sram_n,
  input  logic                 link0_valid,
  input  logic [111:0]         link0_data,
  input  logic                 link1_valid,
  input  logic [111:0]         link1_data,
  input  logic                 link2_valid,
  input  logic [111:0]         link2_data,
  output logic [2:0]           port_valid,
  output logic [2:0][111:0]    port_data
);

  // Register the valid flags
  // They reach the macro enables at edge 2, so they reset synchronously.
  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= {link2_valid, link1_valid, link0_valid};
    end
  end

  // Register the candidate words
  always_ff @(posedge clk) begin
    port_data <= {link2_data, link1_data, link0_data};
  end

endmodule
