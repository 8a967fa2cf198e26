// Core reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic sync_stage;

  // Release after the second edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Delay by one more edge
  // This flop has no reset, so its output is asserted synchronously too.
  always_ff @(posedge clk) begin
    sync_stage <= stage2;
  end

  // Bypass in scan mode
  assign rst_n = scan_mode ? arst_n : stage2;
  assign rst_sync_n = scan_mode ? arst_n : sync_stage;

endmodule
