// Table of 256 by 32 bits

module table_256x32 (
  input  logic        clk,
  input  logic        lane_read,
  input  logic [7:0]  lane_address,
  input  logic        table_access,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_data,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [7:0]  bist_pattern,
  output logic [31:0] read_data
);

  logic        write;
  logic [7:0]  address;
  logic [31:0] macro_data;

  // Give the macro to the table port
  assign write = table_access & table_write;
  assign address = table_access ? table_address : lane_address;

  // Macro
  // A_DLY is tied high, the setting that the datasheet recommends.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (lane_read | table_access),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (table_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({4{bist_pattern}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Register the read data at the pins
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
