// Lane BIST test data register

module bist_tdr (
  input  logic       jtag_tck,
  input  logic       jtag_trst_n,
  input  logic       tap_reset,
  input  logic       select,
  input  logic       capture_dr,
  input  logic       shift_dr,
  input  logic       update_dr,
  input  logic       serial_in,
  output logic       serial_out,
  output logic       bist_run,
  output logic [1:0] bist_background,
  output logic [4:0] bist_mask,
  input  logic       bist_busy,
  input  logic       bist_done,
  input  logic [4:0] bist_macro_done,
  input  logic [4:0] bist_macro_fail,
  input  logic [7:0] bist_fail_addr
);

  logic [27:0] shift_register;
  logic [7:0]  control;
  logic        busy_sync;
  logic        done_sync;
  logic [17:0] status;

  // Synchronize busy and done
  bit_sync #(
    .RESET_VALUE(1'b0)
  ) u_busy_sync (
    .clk(jtag_tck),
    .rst_n(jtag_trst_n),
    .d(bist_busy),
    .q(busy_sync)
  );

  bit_sync #(
    .RESET_VALUE(1'b0)
  ) u_done_sync (
    .clk(jtag_tck),
    .rst_n(jtag_trst_n),
    .d(bist_done),
    .q(done_sync)
  );

  // Qualify the status by done
  // The engine holds the status steady while done is set, and clears done before it changes the status.
  assign status = done_sync ? {bist_fail_addr, bist_macro_fail, bist_macro_done} : 18'd0;

  // Capture and shift
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      shift_register <= '0;
    end else if (select && capture_dr) begin
      shift_register <= {status, done_sync, busy_sync, control};
    end else if (select && shift_dr) begin
      shift_register <= {serial_in, shift_register[27:1]};
    end
  end

  // Update the control bits on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      control <= '0;
    end else if (tap_reset) begin
      control <= '0;
    end else if (select && update_dr) begin
      control <= shift_register[7:0];
    end
  end

  assign serial_out = shift_register[0];
  assign bist_run = control[0];
  assign bist_background = control[2:1];
  assign bist_mask = control[7:3];

endmodule
