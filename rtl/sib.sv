// IEEE 1687 segment insertion bit

module sib (
  input  logic jtag_tck,
  input  logic jtag_trst_n,
  input  logic tap_reset,
  input  logic select,
  input  logic capture_dr,
  input  logic shift_dr,
  input  logic update_dr,
  input  logic serial_in,
  output logic serial_out,
  output logic host_select,
  output logic host_serial_in,
  input  logic host_serial_out
);

  logic shift_bit;
  logic open;

  // Capture and shift the insertion bit
  // The open segment stands between the input and the bit.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      shift_bit <= 1'b0;
    end else if (select && capture_dr) begin
      shift_bit <= open;
    end else if (select && shift_dr) begin
      shift_bit <= open ? host_serial_out : serial_in;
    end
  end

  // Open or close on the falling edge of Update-DR
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      open <= 1'b0;
    end else if (tap_reset) begin
      open <= 1'b0;
    end else if (select && update_dr) begin
      open <= shift_bit;
    end
  end

  // Drive the host port
  assign host_select = select && open;
  assign host_serial_in = serial_in;
  assign serial_out = shift_bit;

endmodule
