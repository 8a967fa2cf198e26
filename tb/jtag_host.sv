// JTAG host and IEEE 1687 access

module jtag_host (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo,
  input  logic tdo_en
);

  import bench_pkg::*;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST = 4'b0100;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_2001;
  localparam int SEGMENT = 28;


  real half_period = 50.0;

  // Extra time that the next low phase of jtag_tck lasts, set by a run that places an update edge
  real low_stretch_ns = 0.0;

  // The TAP as the host expects it
  tap_state_t state;
  logic [3:0] instruction;
  bit [2:0] sib_open;
  logic [7:0] control [3];
  bit judging;
  bit cut;

  // Bit after which a scan rests in Pause, or -1
  int pause_after = -1;

  // Counts of scans that entered Exit1 after their last bit, and that entered Update, whose falling
  // edge of jtag_tck updates the register
  int shifted;
  int updating;

  // Pin values that the sequence class sets
  logic next_tms;
  logic next_tdi;
  logic next_trst_n;
  event next_changed;

  // Drive the pins from a module process, since Verilator does not wake the logic that reads a signal
  // written from a class method
  always @(next_changed) begin
    tms = next_tms;
    tdi = next_tdi;
    trst_n = next_trst_n;
  end

  initial begin
    next_tms = 1'b1;
    next_tdi = 1'b0;
    next_trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    judging = 1'b0;
    cut = 1'b0;
    forget();
    tck = 1'b0;
    forever begin
      #(half_period);
      tck = ~tck;

      // Stretch this low phase once
      if (!tck && low_stretch_ns > 0.0) begin
        #(low_stretch_ns);
        low_stretch_ns = 0.0;
      end
    end
  end

  // Test-Logic-Reset as the host expects it
  function automatic void forget();
    state = TEST_LOGIC_RESET;
    instruction = IDCODE;
    sib_open = 3'b000;
    for (int lane = 0; lane < 3; lane++) begin
      control[lane] = 8'd0;
    end
  endfunction

  function automatic tap_state_t next_state(input tap_state_t now, input bit mode);
    case (now)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Follow the TAP and check jtag_tdo_en against its state
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      judging = 1'b1;
      cut = 1'b1;
      forget();
    end else begin
      if (judging && tdo_en !== (state == SHIFT_DR || state == SHIFT_IR)) begin
        fail($sformatf("JTAG: jtag_tdo_en %b in state %s", tdo_en, state.name()));
      end
      if (state == TEST_LOGIC_RESET) begin
        forget();
      end
      state = next_state(state, tms);
      if (state == TEST_LOGIC_RESET) begin
        forget();
      end
    end
  end

  function automatic int chain_length();
    return 3 + SEGMENT * (int'(sib_open[0]) + int'(sib_open[1]) + int'(sib_open[2]));
  endfunction

  // TCK sequences
  // Keep the tasks in a class, since Verilator inlines every call of a module task.
  class sequences_t;

    // One TCK cycle: drive on the falling edge, sample on the rising edge
    task automatic step(input bit mode, input bit data, output bit out);
      @(negedge tck);
      if (!cut) begin
        next_tms = mode;
        next_tdi = data;
        -> next_changed;
      end
      @(posedge tck);
      out = tdo;
    endtask

    task automatic walk(input bit mode);
      bit ignored;
      step(mode, 1'b0, ignored);
    endtask

    // Assert jtag_trst_n, then release it with jtag_tms high
    task automatic pulse_reset(input real low_ns, input real release_ns);
      next_tms = 1'b1;
      next_trst_n = 1'b0;
      -> next_changed;
      #(low_ns);
      release_reset(release_ns);
    endtask

    // Release jtag_trst_n with jtag_tms high, release_ns after a rising edge of jtag_tck
    task automatic release_reset(input real release_ns);
      next_tms = 1'b1;
      -> next_changed;
      @(posedge tck);
      #(release_ns);
      next_trst_n = 1'b1;
      -> next_changed;
    endtask

    // Release jtag_trst_n with jtag_tms high 5 ns before a rising edge of jtag_tck, and lower jtag_tms
    // for that edge, which must take the TAP to Run-Test/Idle
    task automatic pulse_reset_into_idle(input real low_ns);
      pulse_reset(low_ns, 2.0 * half_period - 5.0);
      #2.0;
      next_tms = 1'b0;
      -> next_changed;
      @(posedge tck);
    endtask

    // Pass from Capture straight to Exit1 and Update, so the register updates with what it captured
    task automatic capture_only(input bit ir);
      cut = 1'b0;
      if (state == TEST_LOGIC_RESET) begin
        walk(1'b0);
      end
      walk(1'b1);
      if (ir) begin
        walk(1'b1);
      end
      walk(1'b0);
      walk(1'b1);
      walk(1'b1);
      walk(1'b0);
      if (ir && !cut) begin
        instruction = IR_CAPTURE;
      end
    endtask

    // Reach Test-Logic-Reset by five cycles with jtag_tms high
    task automatic reset_by_tms();
      cut = 1'b0;
      repeat (5) walk(1'b1);
    endtask

    // Scan one register from Run-Test/Idle back to Run-Test/Idle
    task automatic scan(input bit ir, input logic [127:0] data_in, input int length, output logic [127:0] data_out,
                        output bit was_cut);
      bit out;
      cut = 1'b0;
      data_out = '0;
      if (state == TEST_LOGIC_RESET) begin
        walk(1'b0);
      end
      walk(1'b1);
      if (ir) begin
        walk(1'b1);
      end
      walk(1'b0);
      walk(1'b0);
      for (int i = 0; i < length && !cut; i++) begin
        step(i == length - 1 || i == pause_after, data_in[i], out);
        data_out[i] = out;

        // Rest in Pause for two cycles and return through Exit2 to Shift
        if (i == pause_after && i < length - 1 && !cut) begin
          walk(1'b0);
          walk(1'b0);
          walk(1'b1);
          walk(1'b0);
        end
      end
      if (!cut) begin
        shifted++;
        walk(1'b1);
      end
      if (!cut) begin
        updating++;
        walk(1'b0);
      end
      was_cut = cut;
    endtask

    task automatic load_instruction(input logic [3:0] code);
      logic [127:0] captured;
      bit was_cut;
      scan(1'b1, 128'(code), 4, captured, was_cut);
      if (!was_cut && captured[3:0] !== IR_CAPTURE) begin
        fail($sformatf("JTAG: instruction register captured %b", captured[3:0]));
      end
      if (!was_cut) begin
        instruction = code;
      end
    endtask

    task automatic read_idcode(output logic [31:0] code, output bit was_cut);
      logic [127:0] captured;
      scan(1'b0, 128'd0, 32, captured, was_cut);
      code = captured[31:0];
    endtask

    // Check that the selected register is one bypass bit
    task automatic check_bypass(input string what);
      logic [127:0] captured;
      logic [15:0] pattern;
      bit was_cut;
      pattern = 16'hB38F;
      scan(1'b0, 128'(pattern), 16, captured, was_cut);
      if (captured[15:0] !== {pattern[14:0], 1'b0}) begin
        fail($sformatf("JTAG: %s shifted %h for %h, not one bypass bit capturing 0", what, captured[15:0],
                       pattern));
      end
    endtask

    // Scan the 1687 network: the SIBs take open_next, open segments take controls
    task automatic network_scan(input bit [2:0] open_next, input logic [3*8-1:0] controls,
                                output logic [3*SEGMENT-1:0] registers, output bit was_cut);
      logic [127:0] data_in;
      logic [127:0] data_out;
      logic [SEGMENT-1:0] segment;
      bit [2:0] open_before;
      int position;
      int length;
      open_before = sib_open;
      length = chain_length();

      // Lay out the chain from jtag_tdo back to jtag_tdi
      data_in = '0;
      position = 0;
      for (int lane = 2; lane >= 0; lane--) begin
        data_in[position] = open_next[lane];
        position++;
        if (open_before[lane]) begin
          data_in[position +: 8] = controls[8*lane +: 8];
          position += SEGMENT;
        end
      end

      scan(1'b0, data_in, length, data_out, was_cut);
      if (was_cut) begin
        registers = '0;
        return;
      end

      // Check the captured SIBs and segments
      registers = '0;
      position = 0;
      for (int lane = 2; lane >= 0; lane--) begin
        if (data_out[position] !== open_before[lane]) begin
          fail($sformatf("JTAG: SIB %0d captured %b, expected %b", lane, data_out[position], open_before[lane]));
        end
        position++;
        if (open_before[lane]) begin
          segment = data_out[position +: SEGMENT];
          registers[SEGMENT*lane +: SEGMENT] = segment;
          if (segment[7:0] !== control[lane]) begin
            fail($sformatf("JTAG: lane %0d BIST control captured %h, expected %h", lane, segment[7:0],
                           control[lane]));
          end
          if (!segment[9] && segment[27:10] !== 18'd0) begin
            fail($sformatf("JTAG: lane %0d BIST status %h shown while DONE is 0", lane, segment[27:10]));
          end
          control[lane] = controls[8*lane +: 8];
          position += SEGMENT;
        end
      end
      sib_open = open_next;
    endtask

  endclass

  sequences_t port = new;

  task automatic pulse_reset(input real low_ns, input real release_ns);
    port.pulse_reset(low_ns, release_ns);
  endtask

  task automatic release_reset(input real release_ns);
    port.release_reset(release_ns);
  endtask

  task automatic pulse_reset_into_idle(input real low_ns);
    port.pulse_reset_into_idle(low_ns);
  endtask

  task automatic reset_by_tms();
    port.reset_by_tms();
  endtask

  task automatic capture_only(input bit ir);
    port.capture_only(ir);
  endtask

  task automatic scan(input bit ir, input logic [127:0] data_in, input int length, output logic [127:0] data_out,
                      output bit was_cut);
    port.scan(ir, data_in, length, data_out, was_cut);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    port.load_instruction(code);
  endtask

  task automatic read_idcode(output logic [31:0] code, output bit was_cut);
    port.read_idcode(code, was_cut);
  endtask

  task automatic check_bypass(input string what);
    port.check_bypass(what);
  endtask

  task automatic network_scan(input bit [2:0] open_next, input logic [3*8-1:0] controls,
                              output logic [3*SEGMENT-1:0] registers, output bit was_cut);
    port.network_scan(open_next, controls, registers, was_cut);
  endtask

endmodule
