// AHB-Lite slave and table-load unit

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [15:0] haddr,
  // Only htrans[1] matters, since BUSY and IDLE are answered alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        request,
  output logic [12:0] request_addr,
  output logic        request_write,
  output logic [63:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [31:0] ID_VALUE = 32'h4D524631;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    ERROR_FIRST
  } state_t;

  state_t      state;
  logic        transfer;
  logic        aligned;
  logic        id_select;
  logic        status_select;
  logic        lane_register_select;
  logic        lever_select;
  logic        table_select;
  logic        local_select;
  logic        core_select;
  logic        decode_error;
  logic        access_clk;
  logic [12:0] access_addr;
  logic        access_write;
  logic        access_table64;
  logic        low_half_write;
  logic        high_half_write;
  logic        launch;
  logic        complete;
  logic        request_clk;
  logic        staging_clk;
  logic [31:0] staging;
  logic        acknowledge_sync;
  logic        core_running;
  logic        core_reset_flag;

  // Take a transfer
  assign transfer = hsel && hready && htrans[1];

  // Decode the address phase
  assign aligned = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign id_select = (haddr[15:2] == 14'h0000);
  assign status_select = (haddr[15:2] == 14'h0001);
  assign lane_register_select = (haddr[15:7] == 9'b0000_0001_0) && (haddr[6:5] != 2'b11) && !haddr[4];
  assign lever_select = (haddr[15:4] == 12'h018);
  assign table_select = (haddr[15:14] != 2'b00) && (haddr[13:0] < 14'h1A00);
  assign local_select = id_select || status_select;
  assign core_select = lane_register_select || lever_select || table_select;
  assign decode_error = !aligned || !(local_select || core_select) || (local_select && hwrite);

  // Keep the address of a core access
  // Offset bit 13 is 0 in every table address, so it is left out.
  clock_gate u_access_gate (
    .clk(hclk),
    .enable(transfer),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr <= {haddr[15:14], haddr[12:2]};
    access_write <= hwrite;
  end

  // Find the halves of a 64-bit table word
  // Word address bits 10 and 9 are offset bits 12 and 11, and only 0x1000 to 0x17FF holds 32-bit tables.
  assign access_table64 = (access_addr[12:11] != 2'b00) && !(access_addr[10] && !access_addr[9]);
  assign low_half_write = access_table64 && !access_addr[0] && access_write;
  assign high_half_write = access_table64 && access_addr[0] && access_write;

  // Synchronize the core side
  // The acknowledge flops reset to 1, so after an AHB reset no request starts before the core's own acknowledge has been seen.
  bit_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  bit_sync #(
    .RESET_VALUE(1'b0)
  ) u_core_running_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_running)
  );

  // Flag a core reset
  // The flag is set by the core reset pin itself, so a pulse shorter than an hclk period is never missed.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (core_running && !acknowledge_sync) begin
      core_reset_flag <= 1'b0;
    end
  end

  // Launch and complete core accesses
  assign launch = (state == WAIT_CORE) && !core_reset_flag && !request && !acknowledge_sync;
  assign complete = (state == WAIT_CORE) && !core_reset_flag && request && acknowledge_sync;

  // Load the request bundle
  // These registers change only while request and acknowledge are both low, so no reset touches them.
  clock_gate u_request_gate (
    .clk(hclk),
    .enable(launch),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr <= access_addr;
    request_write <= access_write;
    request_data[31:0] <= high_half_write ? staging : hwdata;
    request_data[63:32] <= hwdata;
  end

  // Stage the low half of a table word
  clock_gate u_staging_gate (
    .clk(hclk),
    .enable(complete && low_half_write && !response_error),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= request_data[31:0];
  end

  // Run the transfer state machine
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      request <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      hrdata <= '0;
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (transfer) begin
            if (decode_error || (core_select && core_reset_flag)) begin
              state <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (core_select) begin
              state <= WAIT_CORE;
              hreadyout <= 1'b0;
            end else if (!hwrite) begin
              hrdata <= id_select ? ID_VALUE : {31'd0, core_reset_flag};
            end
          end
        end
        WAIT_CORE: begin
          if (core_reset_flag || (complete && response_error)) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
            hresp <= 1'b1;
          end else if (launch) begin
            request <= 1'b1;
          end else if (complete) begin
            state <= IDLE;
            request <= 1'b0;
            hreadyout <= 1'b1;
            if (!access_write) begin
              hrdata <= response_data;
            end
          end
        end
        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b1;
        end
      endcase
    end
  end

endmodule
