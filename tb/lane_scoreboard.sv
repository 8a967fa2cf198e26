// Link driver and result scoreboard

module lane_scoreboard (
  input  logic              clk,
  input  logic              rst_n,
  output logic [2:0]        link_valid,
  output logic [2:0][111:0] link_data,
  input  logic [2:0]        result_valid,
  input  logic [2:0][63:0]  result_data
);

  import refit_model_pkg::*;
  import bench_pkg::*;

  localparam int LATENCY = 13;

  typedef struct {
    bit valid;
    logic [111:0] data;
  } beat_t;

  typedef struct {
    logic [111:0] candidate;
    longint sample;
    bit may_drop;
    bit covered;
    logic [63:0] alignment_word;
    logic [63:0] curvature_word;
    logic [63:0] phi_word;
    logic [31:0] momentum_word;
    logic [511:0] window_row;
    logic [15:0] window_known;
  } pending_t;

  // Keep per-lane queues in associative arrays. Verilator 5.046 empties a queue of a fixed-size array
  // when a function pushes onto it with the index as an argument.
  beat_t stimulus [int][$];
  pending_t pending [int][$];

  // Core reset as seen at the rising edges of clk
  bit judging;
  int reset_edges;
  int edges_after_reset;

  // Figures
  longint checked [3];
  int latency_low;
  int latency_high;
  longint window_start;
  longint window_end;
  longint window_results;

  // Arithmetic cases reached by checked results
  int curvature_saturated;
  int momentum_saturated [2];
  int vertex_saturated [2];
  bit [15:0] bins_seen;
  bit [15:0] patterns_seen;
  bit [3:0] passes_seen;
  bit [3:0] fails_seen;
  bit [4:0] counts_seen;

  initial begin
    link_valid = 3'd0;
    link_data = '0;
    judging = 1'b0;
    reset_edges = 0;
    edges_after_reset = 0;
    latency_low = 1000;
    latency_high = 0;
    window_start = NEVER;
    window_end = NEVER;
    window_results = 0;
    clear_coverage();
    for (int lane = 0; lane < 3; lane++) begin
      checked[lane] = 0;
      stimulus[lane] = {};
      pending[lane] = {};
    end
  end

  function automatic void clear_coverage();
    curvature_saturated = 0;
    momentum_saturated = '{0, 0};
    vertex_saturated = '{0, 0};
    bins_seen = '0;
    patterns_seen = '0;
    passes_seen = '0;
    fails_seen = '0;
    counts_seen = '0;
  endfunction

  // Stimulus queues

  function automatic void send(input int lane, input logic [111:0] candidate);
    beat_t beat;
    beat.valid = 1'b1;
    beat.data = candidate;
    stimulus[lane].push_back(beat);
  endfunction

  function automatic void send_gap(input int lane, input logic [111:0] data);
    beat_t beat;
    beat.valid = 1'b0;
    beat.data = data;
    stimulus[lane].push_back(beat);
  endfunction

  function automatic int queued(input int lane);
    return stimulus[lane].size();
  endfunction

  function automatic bit idle();
    for (int lane = 0; lane < 3; lane++) begin
      if (stimulus[lane].size() != 0 || pending[lane].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Wait until every candidate has been sent and judged
  task automatic wait_idle();
    int waited;
    waited = 0;
    while (!idle() && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    if (!idle()) begin
      fail("scoreboard: candidates still pending after 200000 cycles");
    end
    repeat (4) @(negedge clk);
  endtask

  // Sample the links

  function automatic void accept(input int lane);
    pending_t entry;
    logic [111:0] candidate;
    logic [7:0] window_entry;
    candidate = link_data[lane];

    // Ignore candidates before the fourth edge after the reset
    if (edges_after_reset < 4) begin
      return;
    end

    // Count the drops of a held lane
    if (lane_mode[lane] == HELD) begin
      expected_drops[lane]++;
      return;
    end

    // Capture the entries that the candidate reaches
    entry.candidate = candidate;
    entry.sample = cycle;
    entry.may_drop = lane_mode[lane] == UNCERTAIN;
    entry.alignment_word = table_word[lane][ALIGNMENT][alignment_address(candidate)];
    entry.curvature_word = table_word[lane][CURVATURE][fit_address(candidate)];
    entry.phi_word = table_word[lane][PHI][fit_address(candidate)];
    entry.momentum_word = 32'(table_word[lane][MOMENTUM][momentum_address(candidate)]);
    entry.covered = table_known[lane][ALIGNMENT][alignment_address(candidate)]
                 && table_known[lane][CURVATURE][fit_address(candidate)]
                 && table_known[lane][PHI][fit_address(candidate)]
                 && table_known[lane][MOMENTUM][momentum_address(candidate)];
    for (int m = 0; m < 16; m++) begin
      window_entry = window_address(candidate, 4'(m));
      entry.window_row[32*m +: 32] = 32'(table_word[lane][WINDOW][window_entry]);
      entry.window_known[m] = table_known[lane][WINDOW][window_entry];
    end
    pending[lane].push_back(entry);
  endfunction

  // Lose the candidates in flight at the assertion of rst_n, which a pulse shorter than a clk period
  // can reach without any edge of clk seeing it
  always @(negedge rst_n) begin
    edges_after_reset = 0;
    for (int lane = 0; lane < 3; lane++) begin
      pending[lane] = {};
      expected_drops[lane] = 0;
    end
  end

  // Start judging at the first rising edge of clk that sees rst_n low
  // The reset acts asynchronously, but a check in the time step of its assertion would race with it, and
  // the result ports hold random values until then.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      judging = 1'b1;
      edges_after_reset = 0;
      if (reset_edges < 1000) begin
        reset_edges++;
      end

      // Lose the candidates in flight, and the drop counts
      for (int lane = 0; lane < 3; lane++) begin
        pending[lane] = {};
        expected_drops[lane] = 0;
      end
    end else begin
      reset_edges = 0;
      if (edges_after_reset < 1000) begin
        edges_after_reset++;
      end
      for (int lane = 0; lane < 3; lane++) begin
        if (link_valid[lane]) begin
          accept(lane);
        end
      end
    end
  end

  // Judge the result ports

  function automatic void expected_words(input int lane, input pending_t entry, output logic [63:0] words[$],
                                         output bit covered);
    word_queue_t beamspots;
    word_queue_t sectors;
    word_queue_t lever_choices [int];
    logic [3:0] bin;
    logic [31:0] window_word;
    logic [31:0] levers;

    // Registers that a write in flight leaves open
    beamspots = register_choices(BEAMSPOT_REGISTER + lane, entry.sample + 3, entry.sample + 3);
    sectors = register_choices(SECTOR_REGISTER + lane, entry.sample, entry.sample + LATENCY);
    for (int s = 0; s < 4; s++) begin
      lever_choices[s] = register_choices(LEVER_REGISTER + s, entry.sample, entry.sample + LATENCY);
    end

    // Evaluate the model for every combination
    words.delete();
    covered = entry.covered;
    foreach (beamspots[b]) begin
      bin = momentum_bin(entry.candidate, entry.alignment_word, entry.curvature_word, entry.momentum_word,
                         beamspots[b][12:0]);
      covered &= entry.window_known[bin];
      window_word = entry.window_row[32*bin +: 32];
      foreach (sectors[t]) begin
        for (int l0 = 0; l0 < lever_choices[0].size(); l0++) begin
          for (int l1 = 0; l1 < lever_choices[1].size(); l1++) begin
            for (int l2 = 0; l2 < lever_choices[2].size(); l2++) begin
              for (int l3 = 0; l3 < lever_choices[3].size(); l3++) begin
                levers = {lever_choices[3][l3][7:0], lever_choices[2][l2][7:0], lever_choices[1][l1][7:0],
                          lever_choices[0][l0][7:0]};
                words.push_back(refit(entry.candidate, entry.alignment_word, entry.curvature_word,
                                      entry.phi_word, entry.momentum_word, window_word, beamspots[b][12:0],
                                      levers, sectors[t][5:0]));
              end
            end
          end
        end
      end
    end
  endfunction

  function automatic void record_coverage(input logic [63:0] word);
    logic signed [15:0] q;
    logic signed [15:0] v;
    q = word[15:0];
    v = word[31:16];
    curvature_saturated += int'(word[61]);
    if (word[62]) begin
      momentum_saturated[q < 0 ? 1 : 0]++;
    end
    if (word[63]) begin
      vertex_saturated[v < 0 ? 1 : 0]++;
    end
    bins_seen[word[51:48]] = 1'b1;
    patterns_seen[word[39:36]] = 1'b1;
    passes_seen |= word[35:32];
    fails_seen |= word[39:36] & ~word[35:32];
    counts_seen[word[54:52]] = 1'b1;
  endfunction

  function automatic void match(input int lane, input pending_t entry, input logic [63:0] data);
    logic [63:0] words[$];
    bit covered;
    bit found;
    int latency;

    // Measure the latency
    latency = int'(cycle - entry.sample);
    if (latency != LATENCY) begin
      fail($sformatf("lane %0d: latency %0d cycles for the candidate sampled at edge %0d", lane, latency,
                     entry.sample));
    end
    latency_low = latency < latency_low ? latency : latency_low;
    latency_high = latency > latency_high ? latency : latency_high;

    // Compare with the model
    expected_words(lane, entry, words, covered);
    if (!covered) begin
      fail($sformatf("lane %0d: bench fault, candidate %h reaches a table entry that was not loaded", lane,
                     entry.candidate));
      return;
    end
    found = 1'b0;
    foreach (words[i]) begin
      found |= words[i] == data;
    end
    if (!found) begin
      fail($sformatf("lane %0d: result %h, expected %h (%0d choices), candidate %h sampled at edge %0d", lane,
                     data, words[0], words.size(), entry.candidate, entry.sample));
    end else begin
      checked[lane]++;
      record_coverage(data);
    end
  endfunction

  function automatic void judge(input int lane);
    bit valid;
    logic [63:0] data;
    pending_t entry;
    valid = result_valid[lane];
    data = result_data[lane];

    if (!valid && data != 64'd0) begin
      fail($sformatf("lane %0d: result data %h while valid is low", lane, data));
    end

    // No result may leave once a reset edge has passed
    if (!rst_n && reset_edges > 0) begin
      if (valid) begin
        fail($sformatf("lane %0d: result during core reset", lane));
      end
      return;
    end

    if (valid) begin
      if (cycle >= window_start && cycle < window_end) begin
        window_results++;
      end

      // Pass over candidates that a hold change dropped
      while (pending[lane].size() > 0 && pending[lane][0].may_drop && pending[lane][0].sample + LATENCY < cycle) begin
        void'(pending[lane].pop_front());
        expected_drops[lane]++;
      end
      if (pending[lane].size() == 0) begin
        fail($sformatf("lane %0d: result %h with no candidate pending", lane, data));
      end else begin
        entry = pending[lane].pop_front();
        match(lane, entry, data);
      end
    end

    // Settle candidates whose result is overdue
    while (pending[lane].size() > 0 && pending[lane][0].sample + LATENCY + 3 < cycle) begin
      entry = pending[lane].pop_front();
      if (entry.may_drop) begin
        expected_drops[lane]++;
      end else begin
        fail($sformatf("lane %0d: no result for candidate %h sampled at edge %0d", lane, entry.candidate,
                       entry.sample));
      end
    end
  endfunction

  // Drive the next beat of every link
  function automatic void drive();
    beat_t beat;
    for (int lane = 0; lane < 3; lane++) begin
      if (stimulus[lane].size() > 0) begin
        beat = stimulus[lane].pop_front();
        link_valid[lane] = beat.valid;
        link_data[lane] = beat.data;
      end else begin
        link_valid[lane] = 1'b0;
        link_data[lane] = 112'd0;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (judging) begin
      for (int lane = 0; lane < 3; lane++) begin
        judge(lane);
      end
    end
    drive();
  end

endmodule
