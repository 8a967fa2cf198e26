// Testbench shared state

package bench_pkg;

  import refit_model_pkg::*;

  // Tables, numbered as in the BIST mask
  localparam int ALIGNMENT = 0;
  localparam int CURVATURE = 1;
  localparam int PHI = 2;
  localparam int MOMENTUM = 3;
  localparam int WINDOW = 4;

  // Core-domain registers that the refit reads
  localparam int BEAMSPOT_REGISTER = 0;
  localparam int SECTOR_REGISTER = 3;
  localparam int LEVER_REGISTER = 6;
  localparam int REGISTER_COUNT = 10;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  typedef enum int {
    RUNNING,
    HELD,
    UNCERTAIN
  } lane_mode_t;

  typedef enum int {
    OKAY,
    ERROR,
    CUT
  } response_t;

  // TAP controller states
  typedef enum int {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  typedef logic [31:0] word_queue_t[$];

  typedef struct {
    longint start;
    longint finish;
    logic [31:0] value;
  } change_t;

  // Verdict
  int errors;
  string first_error;

  // Rising edges of clk since time 0, counted by the scoreboard
  longint cycle;

  // Shadow of every table entry, and whether the bench knows it
  logic [63:0] table_word [3][5][256];
  bit table_known [3][5][256];

  // Shadow of the registers, with the writes that may be in effect
  logic [31:0] register_base [REGISTER_COUNT];
  // Queues sit in associative arrays, which Verilator 5.046 updates correctly inside functions
  change_t register_changes [int][$];

  // Lane hold as the bench set it, and drops that DROP_COUNT must show
  lane_mode_t lane_mode [3];
  int expected_drops [3];

  // Clear the shadow at time 0
  function automatic void clear_state();
    errors = 0;
    first_error = "";
    cycle = 0;
    for (int lane = 0; lane < 3; lane++) begin
      for (int k = 0; k < 5; k++) begin
        for (int entry = 0; entry < 256; entry++) begin
          table_word[lane][k][entry] = 64'd0;
          table_known[lane][k][entry] = 1'b0;
        end
      end
      lane_mode[lane] = HELD;
      expected_drops[lane] = 0;
    end
    for (int r = 0; r < REGISTER_COUNT; r++) begin
      register_changes[r] = {};
      register_base[r] = 32'd0;
    end
  endfunction

  // Record a miss; the first one names the run's failure
  function automatic void fail(input string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    if (errors <= 40) begin
      $display("[%0t] MISS %s", $time, message);
    end
  endfunction

  function automatic void progress(input string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // Table geometry

  function automatic int table_depth(input int k);
    return k == ALIGNMENT ? 64 : 256;
  endfunction

  function automatic bit table_is_wide(input int k);
    return k == ALIGNMENT || k == CURVATURE || k == PHI;
  endfunction

  function automatic logic [63:0] table_mask(input int k);
    return table_is_wide(k) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF;
  endfunction

  function automatic string table_name(input int k);
    case (k)
      ALIGNMENT: return "alignment";
      CURVATURE: return "fit_curvature";
      PHI: return "fit_phi";
      MOMENTUM: return "momentum";
      default: return "window";
    endcase
  endfunction

  // Byte address of one 32-bit half of a table entry
  function automatic logic [15:0] table_address(input int lane, input int k, input int entry, input int half);
    int base;
    int offset;
    base = 16'h4000 + 16'h4000 * lane;
    case (k)
      CURVATURE: offset = 16'h0000 + entry * 8 + half * 4;
      PHI: offset = 16'h0800 + entry * 8 + half * 4;
      MOMENTUM: offset = 16'h1000 + entry * 4;
      WINDOW: offset = 16'h1400 + entry * 4;
      default: offset = 16'h1800 + entry * 8 + half * 4;
    endcase
    return 16'(base + offset);
  endfunction

  // Register addresses

  function automatic logic [15:0] lane_control_address(input int lane);
    return 16'(16'h0100 + 16'h20 * lane);
  endfunction

  function automatic logic [15:0] beamspot_address(input int lane);
    return 16'(16'h0104 + 16'h20 * lane);
  endfunction

  function automatic logic [15:0] sector_address(input int lane);
    return 16'(16'h0108 + 16'h20 * lane);
  endfunction

  function automatic logic [15:0] drop_count_address(input int lane);
    return 16'(16'h010C + 16'h20 * lane);
  endfunction

  function automatic logic [15:0] lever_address(input int station);
    return 16'(16'h0180 + 4 * station);
  endfunction

  // Register history

  function automatic logic [31:0] register_value(input int r);
    int last;
    last = register_changes[r].size() - 1;
    return last < 0 ? register_base[r] : register_changes[r][last].value;
  endfunction

  // Forget changes that no candidate in flight can still see
  function automatic void prune_register(input int r);
    while (register_changes[r].size() > 1 && register_changes[r][0].finish + 200 < cycle) begin
      register_base[r] = register_changes[r][0].value;
      void'(register_changes[r].pop_front());
    end
  endfunction

  function automatic void begin_change(input int r, input logic [31:0] value);
    change_t change;
    prune_register(r);
    change.start = cycle;
    change.finish = NEVER;
    change.value = value;
    register_changes[r].push_back(change);
  endfunction

  // Close the last change, keeping it only if it took effect
  function automatic void end_change(input int r, input bit took_effect);
    int last;
    last = register_changes[r].size() - 1;
    if (took_effect) begin
      register_changes[r][last].finish = cycle;
    end else begin
      void'(register_changes[r].pop_back());
    end
  endfunction

  // Settle a register on the value read back after a cut write
  function automatic void settle_register(input int r, input logic [31:0] value);
    int last;
    last = register_changes[r].size() - 1;
    register_changes[r][last].finish = cycle;
    if (register_changes[r][last].value != value) begin
      change_t change;
      change.start = register_changes[r][last].start;
      change.finish = cycle;
      change.value = value;
      register_changes[r].push_back(change);
    end
  endfunction

  // Put a register at its reset value
  function automatic void reset_register(input int r, input logic [31:0] value);
    register_changes[r] = {};
    register_base[r] = value;
  endfunction

  // Values that a candidate using the register from first to last may see
  function automatic word_queue_t register_choices(input int r, input longint first, input longint last);
    word_queue_t values;
    values.push_back(register_base[r]);
    for (int i = 0; i < register_changes[r].size(); i++) begin
      if (register_changes[r][i].start - 1 > last) begin
        break;
      end
      if (register_changes[r][i].finish + 1 < first) begin
        values.delete();
      end
      values.push_back(register_changes[r][i].value);
    end
    return values;
  endfunction

  // Core reset values of every register
  function automatic void reset_core_registers();
    for (int lane = 0; lane < 3; lane++) begin
      reset_register(BEAMSPOT_REGISTER + lane, 32'd0);
      reset_register(SECTOR_REGISTER + lane, 32'(lane));
      lane_mode[lane] = HELD;
      expected_drops[lane] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      reset_register(LEVER_REGISTER + s, 32'd0);
    end
  endfunction

  // Levers of the four stations as one word, latest values
  function automatic logic [31:0] current_levers();
    logic [31:0] levers;
    logic [31:0] value;
    for (int s = 0; s < 4; s++) begin
      value = register_value(LEVER_REGISTER + s);
      levers[8*s +: 8] = value[7:0];
    end
    return levers;
  endfunction

  // Expected result of a candidate from the shadow, latest register values
  function automatic logic [63:0] shadow_result(input int lane, input logic [111:0] candidate);
    logic [63:0] alignment_word;
    logic [63:0] curvature_word;
    logic [63:0] phi_word;
    logic [31:0] momentum_word;
    logic [31:0] window_word;
    logic [31:0] beamspot;
    logic [31:0] sector;
    logic [3:0] bin;
    alignment_word = table_word[lane][ALIGNMENT][alignment_address(candidate)];
    curvature_word = table_word[lane][CURVATURE][fit_address(candidate)];
    phi_word = table_word[lane][PHI][fit_address(candidate)];
    momentum_word = 32'(table_word[lane][MOMENTUM][momentum_address(candidate)]);
    beamspot = register_value(BEAMSPOT_REGISTER + lane);
    sector = register_value(SECTOR_REGISTER + lane);
    bin = momentum_bin(candidate, alignment_word, curvature_word, momentum_word, beamspot[12:0]);
    window_word = 32'(table_word[lane][WINDOW][window_address(candidate, bin)]);
    return refit(candidate, alignment_word, curvature_word, phi_word, momentum_word, window_word, beamspot[12:0],
                 current_levers(), sector[5:0]);
  endfunction

  // Whether every entry that a candidate reaches is known, latest beamspot
  function automatic bit shadow_covers(input int lane, input logic [111:0] candidate);
    logic [3:0] bin;
    logic [31:0] beamspot;
    beamspot = register_value(BEAMSPOT_REGISTER + lane);
    bin = momentum_bin(candidate, table_word[lane][ALIGNMENT][alignment_address(candidate)],
                       table_word[lane][CURVATURE][fit_address(candidate)],
                       32'(table_word[lane][MOMENTUM][momentum_address(candidate)]), beamspot[12:0]);
    return table_known[lane][ALIGNMENT][alignment_address(candidate)]
        && table_known[lane][CURVATURE][fit_address(candidate)]
        && table_known[lane][PHI][fit_address(candidate)]
        && table_known[lane][MOMENTUM][momentum_address(candidate)]
        && table_known[lane][WINDOW][window_address(candidate, bin)];
  endfunction

endpackage
