// Result word formatter

module output_formatter (
  input  logic                 clk,
  input  logic                 rst_core_n,
  input  logic [2:0]           out_valid,
  input  logic [2:0][15:0]     out_qpt,
  input  logic [2:0][15:0]     out_vphi,
  input  logic [2:0][3:0]      out_pass,
  input  logic [2:0][3:0]      out_pattern,
  input  logic [2:0][3:0]      out_eta,
  input  logic [2:0][3:0]      out_phi,
  input  logic [2:0][3:0]      out_mbin,
  input  logic [2:0][2:0]      out_npass,
  input  logic [2:0][2:0]      out_sat,
  input  logic [2:0][5:0]      sector,
  output logic                 res0_valid,
  output logic [63:0]          res0_data,
  output logic                 res1_valid,
  output logic [63:0]          res1_data,
  output logic                 res2_valid,
  output logic [63:0]          res2_data
);

  logic [2:0]        result_valid;
  logic [2:0][63:0]  result_word;
  logic [2:0][63:0]  packed_word;

  // Pack the result fields
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      packed_word[lane] = {
        out_sat[lane],
        sector[lane],
        out_npass[lane],
        out_mbin[lane],
        out_phi[lane],
        out_eta[lane],
        out_pattern[lane],
        out_pass[lane],
        out_vphi[lane],
        out_qpt[lane]
      };
    end
  end

  // Register the result words at edge 13
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      result_valid <= '0;
      result_word <= '0;
    end else begin
      result_valid <= out_valid;
      for (int lane = 0; lane < 3; lane++) begin
        result_word[lane] <= out_valid[lane] ? packed_word[lane] : 64'd0;
      end
    end
  end

  // Register the east ports at edge 14
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      res0_valid <= 1'b0;
      res0_data <= '0;
      res1_valid <= 1'b0;
      res1_data <= '0;
      res2_valid <= 1'b0;
      res2_data <= '0;
    end else begin
      res0_valid <= result_valid[0];
      res0_data <= result_word[0];
      res1_valid <= result_valid[1];
      res1_data <= result_word[1];
      res2_valid <= result_valid[2];
      res2_data <= result_word[2];
    end
  end

endmodule
