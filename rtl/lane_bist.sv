// Lane memory test engine

module lane_bist (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_sram_n,
  input  logic        hold,
  input  logic        drained,
  input  logic        run_tck,
  input  logic [1:0]  background,
  input  logic [4:0]  mask,
  input  logic [63:0] alignment_data,
  input  logic [63:0] curvature_data,
  input  logic [63:0] phi_data,
  input  logic [31:0] momentum_data,
  input  logic [31:0] window_data,
  output logic        bist_enable,
  output logic [4:0]  memory_enable,
  output logic        read,
  output logic        write,
  output logic [7:0]  address,
  output logic [7:0]  pattern,
  output logic        start,
  output logic        busy,
  output logic        running,
  output logic        done,
  output logic [4:0]  macro_done,
  output logic [4:0]  macro_fail,
  output logic [7:0]  fail_address
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTRY_LOW,
    ENTRY_HIGH,
    MARCH,
    EXIT_HIGH,
    EXIT_LOW
  } state_t;

  logic            run;
  logic            armed;
  state_t          state;
  state_t          next_state;
  logic [1:0]      background_taken;
  logic [4:0]      mask_taken;
  logic [7:0]      background_pattern;
  logic            complete;

  logic [2:0]      element;
  logic            has_write;
  logic            descending;
  logic            address_finished;
  logic            last_address;
  logic            march_end;
  logic [2:0]      next_element;
  logic [7:0]      next_address;
  logic            next_read;

  logic [1:0]      check_valid;
  logic [1:0]      check_invert;
  logic [1:0][7:0] check_address;
  logic [7:0]      expected;
  logic [4:0]      checked;
  logic [4:0]      mismatch;

  // Synchronize RUN
  // The synchronizer resets to 1, so its reset value never counts as the low that arms a start.
  bit_sync #(.RESET_VALUE(1'b1)) u_run_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (run_tck),
    .q     (run)
  );

  // Arm on a low RUN
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
    end else if (!run) begin
      armed <= 1'b1;
    end else if (start) begin
      armed <= 1'b0;
    end
  end

  // Start on a rise of RUN
  assign start = state == IDLE && armed && run;
  assign busy = start || state != IDLE;

  // Take the run settings
  always_ff @(posedge clk) begin
    if (start) begin
      background_taken <= background;
      mask_taken <= mask;
    end
  end

  // Expand the background
  always_comb begin
    case (background_taken)
      2'd0: background_pattern = 8'h00;
      2'd1: background_pattern = 8'h55;
      2'd2: background_pattern = 8'h33;
      default: background_pattern = 8'h0F;
    endcase
  end

  // Decode the march element
  // Element 0 only writes and element 5 only reads. Elements 3 and 4 step down through the addresses.
  assign has_write = element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign address_finished = !read || !has_write;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign march_end = state == MARCH && address_finished && last_address && element == 3'd5;

  // Step the march
  // After a read in elements 1 to 4 the defaults keep the address for the write.
  always_comb begin
    next_element = element;
    next_address = address;
    next_read = 1'b0;
    if (state != MARCH) begin
      next_element = 3'd0;
      next_address = 8'd0;
    end else if (address_finished && !last_address) begin
      next_address = descending ? address - 8'd1 : address + 8'd1;
      next_read = element != 3'd0;
    end else if (address_finished) begin
      next_element = element + 3'd1;
      next_address = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      next_read = 1'b1;
    end
  end

  // Sequence the run
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (start) begin
          next_state = DRAIN;
        end
      end
      DRAIN: begin
        if (!run) begin
          next_state = IDLE;
        end else if (hold && drained) begin
          next_state = ENTRY_LOW;
        end
      end
      ENTRY_LOW: begin
        next_state = run ? ENTRY_HIGH : IDLE;
      end
      ENTRY_HIGH: begin
        next_state = run ? MARCH : EXIT_HIGH;
      end
      MARCH: begin
        if (!run || march_end) begin
          next_state = EXIT_HIGH;
        end
      end
      EXIT_HIGH: begin
        next_state = EXIT_LOW;
      end
      // Return to idle after the exit guard
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // Hold the state
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // Register busy for the test clock domain
  // The BIST register synchronizes this flop alone, since the decoded busy above can glitch between states.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      running <= 1'b0;
    end else begin
      running <= next_state != IDLE;
    end
  end

  // Drive the macro enables
  // These flops reach the macro enables, so they take the synchronous SRAM reset.
  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      bist_enable <= 1'b0;
      memory_enable <= '0;
      read <= 1'b0;
      write <= 1'b0;
    end else begin
      bist_enable <= next_state == ENTRY_HIGH || next_state == MARCH || next_state == EXIT_HIGH;
      memory_enable[0] <= next_state == MARCH && mask_taken[0] && next_address[7:6] == 2'd0;
      memory_enable[4:1] <= next_state == MARCH ? mask_taken[4:1] : 4'd0;
      read <= next_state == MARCH && next_read;
      write <= next_state == MARCH && !next_read;
    end
  end

  // Drive the macro address and data
  always_ff @(posedge clk) begin
    if (next_state == MARCH) begin
      element <= next_element;
      address <= next_address;
      pattern <= background_pattern ^ {8{next_element == 3'd1 || next_element == 3'd3}};
    end
  end

  // Follow each read to the output registers
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_valid <= 2'd0;
    end else begin
      check_valid <= {check_valid[0], read};
    end
  end

  always_ff @(posedge clk) begin
    check_invert <= {check_invert[0], element == 3'd2 || element == 3'd4};
    check_address <= {check_address[0], address};
  end

  // Compare the read data
  assign expected = background_pattern ^ {8{check_invert[1]}};
  assign checked[0] = check_valid[1] && mask_taken[0] && check_address[1][7:6] == 2'd0;
  assign checked[4:1] = check_valid[1] ? mask_taken[4:1] : 4'd0;
  assign mismatch[0] = checked[0] && alignment_data != {8{expected}};
  assign mismatch[1] = checked[1] && curvature_data != {8{expected}};
  assign mismatch[2] = checked[2] && phi_data != {8{expected}};
  assign mismatch[3] = checked[3] && momentum_data != {4{expected}};
  assign mismatch[4] = checked[4] && window_data != {4{expected}};

  // Record the status
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      complete <= 1'b0;
      done <= 1'b0;
      macro_done <= '0;
      macro_fail <= '0;
      fail_address <= '0;
    end else if (start) begin
      complete <= 1'b0;
      done <= 1'b0;
      macro_done <= '0;
      macro_fail <= '0;
      fail_address <= '0;
    end else begin
      if (march_end) begin
        complete <= 1'b1;
      end
      if (state == EXIT_LOW && complete) begin
        done <= 1'b1;
        macro_done <= mask_taken;
      end
      if (macro_fail == '0 && mismatch != '0) begin
        fail_address <= check_address[1];
      end
      macro_fail <= macro_fail | mismatch;
    end
  end

endmodule
