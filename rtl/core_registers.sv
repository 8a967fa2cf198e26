// Core-side register file

module core_registers (
  input  logic               clk,
  input  logic               rst_core_n,
  input  logic               rst_sram_n,
  input  logic               scan_en,
  input  logic               request,
  input  logic [12:0]        request_addr,
  input  logic               request_write,
  input  logic [63:0]        request_data,
  output logic               acknowledge,
  output logic [31:0]        response_data,
  output logic               response_error,
  output logic [2:0]         hold,
  output logic [2:0][12:0]   beamspot,
  output logic [2:0][5:0]    sector,
  output logic [31:0]        lever,
  output logic [2:0]         drop_clear,
  input  logic [2:0][15:0]   drop_count,
  input  logic [2:0]         drained,
  input  logic [2:0]         bist_start,
  input  logic [2:0]         bist_busy,
  output logic [2:0]         table_req,
  output logic               table_write,
  output logic [2:0]         table_sel,
  output logic [7:0]         table_addr,
  output logic [63:0]        table_wdata,
  input  logic [2:0]         table_done,
  input  logic [2:0][63:0]   table_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_DRAIN,
    ACCESS
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        armed;
  logic        act;
  logic        table_access;
  logic [1:0]  request_lane;
  logic [1:0]  register_index;
  logic        lever_access;
  logic        table64;
  logic        low_half_write;
  logic [2:0]  request_table;
  logic [7:0]  request_entry;
  logic        table_refused;
  logic        table_start;
  logic [1:0]  table_lane;
  logic        table_half;
  logic        table_clk;
  logic        lane_control_refused;
  logic [2:0]  lane_control_write;
  logic [31:0] register_value;
  logic [63:0] table_word;
  logic        finish;
  logic        response_load;
  logic [31:0] response_next;
  logic        response_error_next;
  logic        response_clk;
  logic [2:0]  tables_invalid;

  // Synchronize the request
  // The flops reset to 1, so their reset value never counts as a request seen low.
  bit_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_core_n),
    .d(request),
    .q(request_sync)
  );

  // Arm on a low request
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end else if (act) begin
      armed <= 1'b0;
    end
  end

  assign act = (state == IDLE) && request_sync && armed;

  // Decode the word address
  // The AHB side passes only addresses of the map, so a few bits tell them apart.
  assign table_access = (request_addr[12:11] != 2'b00);
  assign request_lane = table_access ? (request_addr[12:11] - 2'd1) : request_addr[4:3];
  assign lever_access = request_addr[5];
  assign register_index = request_addr[1:0];

  // Decode the table offset
  assign table64 = !(request_addr[10] && !request_addr[9]);
  assign low_half_write = table64 && !request_addr[0] && request_write;
  assign request_entry = table64 ? request_addr[8:1] : request_addr[7:0];

  always_comb begin
    case (request_addr[10:9])
      2'b00: request_table = 3'd1;
      2'b01: request_table = 3'd2;
      2'b10: request_table = request_addr[8] ? 3'd4 : 3'd3;
      default: request_table = 3'd0;
    endcase
  end

  // Check the lane of a table access
  assign table_refused = !hold[request_lane] || bist_busy[request_lane];
  assign table_start = act && table_access && !table_refused && !low_half_write;

  // Check a lane control write
  assign lane_control_refused = bist_busy[request_lane] || (!request_data[0] && tables_invalid[request_lane]);

  always_comb begin
    lane_control_write = '0;
    if (act && request_write && !table_access && !lever_access && register_index == 2'd0 && !lane_control_refused) begin
      lane_control_write[request_lane] = 1'b1;
    end
  end

  // Select the register read value
  always_comb begin
    register_value = '0;
    if (lever_access) begin
      register_value[7:0] = lever[8 * register_index +: 8];
    end else begin
      case (register_index)
        2'd0: register_value[3:0] = {drained[request_lane], bist_busy[request_lane], tables_invalid[request_lane], hold[request_lane]};
        2'd1: register_value[12:0] = beamspot[request_lane];
        2'd2: register_value[5:0] = sector[request_lane];
        default: register_value[15:0] = drop_count[request_lane];
      endcase
    end
  end

  // Clear the drop counters
  always_comb begin
    drop_clear = '0;
    if (act && !table_access && !lever_access && request_write && register_index == 2'd3) begin
      drop_clear[request_lane] = 1'b1;
    end
  end

  // Run the access state machine
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (table_start) begin
            state <= WAIT_DRAIN;
          end
        end
        WAIT_DRAIN: begin
          if (bist_busy[table_lane]) begin
            state <= IDLE;
          end else if (drained[table_lane]) begin
            state <= ACCESS;
          end
        end
        default: begin
          if (table_done[table_lane]) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Issue the table request
  // The lane samples it into its macro enable flops, so it resets synchronously.
  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      table_req <= '0;
    end else begin
      table_req <= '0;
      if (state == WAIT_DRAIN && !bist_busy[table_lane] && drained[table_lane]) begin
        table_req[table_lane] <= 1'b1;
      end
    end
  end

  // Hold the table port fields
  // The lane takes them into its own macro pin flops, so they need no reset.
  clock_gate u_table_gate (
    .clk(clk),
    .enable(table_start),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_lane <= request_lane;
    table_half <= table64 && request_addr[0];
    table_write <= request_write;
    table_sel <= request_table;
    table_addr <= request_entry;
    table_wdata <= request_data;
  end

  // Finish a table access
  assign finish = ((state == WAIT_DRAIN) && bist_busy[table_lane]) || ((state == ACCESS) && table_done[table_lane]);
  assign table_word = table_rdata[table_lane];

  // Form the response
  always_comb begin
    response_next = register_value;
    response_error_next = 1'b0;
    if (state != IDLE) begin
      response_next = table_half ? table_word[63:32] : table_word[31:0];
      response_error_next = (state == WAIT_DRAIN);
    end else if (table_access) begin
      response_error_next = table_refused;
    end else if (!lever_access && register_index == 2'd0 && request_write) begin
      response_error_next = lane_control_refused;
    end
  end

  // Load the response
  // These registers change only while acknowledge is low, so no reset touches them.
  assign response_load = (act && !table_start) || finish;

  clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= response_next;
    response_error <= response_error_next;
  end

  // Acknowledge the request
  // An access whose request was withdrawn finishes without an acknowledge.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if ((act && !table_start) || (finish && !armed)) begin
      acknowledge <= 1'b1;
    end
  end

  // Write the lane registers
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beamspot <= '0;
      sector <= {6'd2, 6'd1, 6'd0};
      lever <= '0;
    end else if (act && request_write && !table_access) begin
      if (lever_access) begin
        for (int station = 0; station < 4; station++) begin
          if (register_index == 2'(station)) begin
            lever[8 * station +: 8] <= request_data[7:0];
          end
        end
      end else if (register_index == 2'd1) begin
        beamspot[request_lane] <= request_data[12:0];
      end else if (register_index == 2'd2) begin
        sector[request_lane] <= request_data[5:0];
      end
    end
  end

  // Write the lane control
  // HOLD gates the macro enables of stage 2, so it resets synchronously with them.
  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      hold <= '1;
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        if (bist_start[lane]) begin
          hold[lane] <= 1'b1;
        end else if (lane_control_write[lane]) begin
          hold[lane] <= request_data[0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tables_invalid <= '1;
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        if (bist_start[lane]) begin
          tables_invalid[lane] <= 1'b1;
        end else if (lane_control_write[lane] && request_data[1]) begin
          tables_invalid[lane] <= 1'b0;
        end
      end
    end
  end

endmodule
