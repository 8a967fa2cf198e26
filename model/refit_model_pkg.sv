// Refit reference model

package refit_model_pkg;

  // Candidate fields

  function automatic longint position(input logic [111:0] candidate, input int station);
    logic signed [12:0] field;
    field = candidate[26*station +: 13];
    return longint'(field);
  endfunction

  function automatic longint bend(input logic [111:0] candidate, input int station);
    logic signed [9:0] field;
    field = candidate[26*station+13 +: 10];
    return longint'(field);
  endfunction

  function automatic logic [2:0] quality(input logic [111:0] candidate, input int station);
    return candidate[26*station+23 +: 3];
  endfunction

  function automatic logic [3:0] eta_bin(input logic [111:0] candidate);
    return candidate[107:104];
  endfunction

  function automatic logic [3:0] phi_bin(input logic [111:0] candidate);
    return candidate[111:108];
  endfunction

  function automatic logic [3:0] station_pattern(input logic [111:0] candidate);
    logic [3:0] pattern;
    for (int s = 0; s < 4; s++) begin
      pattern[s] = quality(candidate, s) != 3'd0;
    end
    return pattern;
  endfunction

  // Table addresses

  function automatic logic [5:0] alignment_address(input logic [111:0] candidate);
    logic [3:0] eta;
    eta = eta_bin(candidate);
    return {eta[3:2], phi_bin(candidate)};
  endfunction

  function automatic logic [7:0] fit_address(input logic [111:0] candidate);
    return {eta_bin(candidate), station_pattern(candidate)};
  endfunction

  function automatic logic [7:0] momentum_address(input logic [111:0] candidate);
    return {eta_bin(candidate), phi_bin(candidate)};
  endfunction

  function automatic logic [7:0] window_address(input logic [111:0] candidate, input logic [3:0] momentum_bin);
    return {eta_bin(candidate), momentum_bin};
  endfunction

  // Table fields

  function automatic longint position_offset(input logic [63:0] alignment_word, input int station);
    logic signed [9:0] field;
    field = alignment_word[16*station +: 10];
    return longint'(field);
  endfunction

  function automatic longint bend_offset(input logic [63:0] alignment_word, input int station);
    logic signed [5:0] field;
    field = alignment_word[16*station+10 +: 6];
    return longint'(field);
  endfunction

  function automatic longint weight(input logic [63:0] weight_word, input int station);
    logic signed [15:0] field;
    field = weight_word[16*station +: 16];
    return longint'(field);
  endfunction

  function automatic longint gain(input logic [31:0] momentum_word);
    logic signed [15:0] field;
    field = momentum_word[15:0];
    return longint'(field);
  endfunction

  function automatic longint offset(input logic [31:0] momentum_word);
    logic signed [15:0] field;
    field = momentum_word[31:16];
    return longint'(field);
  endfunction

  function automatic longint half_width(input logic [31:0] window_word, input int station);
    return longint'(window_word[8*station +: 8]);
  endfunction

  function automatic longint lever(input logic [31:0] levers, input int station);
    return longint'(levers[8*station +: 8]);
  endfunction

  function automatic longint beamspot_value(input logic [12:0] beamspot);
    logic signed [12:0] field;
    field = beamspot;
    return longint'(field);
  endfunction

  // Arithmetic steps

  function automatic longint sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint aligned_bend(input logic [111:0] candidate, input logic [63:0] alignment_word,
                                          input int station);
    return bend(candidate, station) + bend_offset(alignment_word, station);
  endfunction

  function automatic longint relative_position(input logic [111:0] candidate, input logic [63:0] alignment_word,
                                               input logic [12:0] beamspot, input int station);
    if (quality(candidate, station) == 3'd0) begin
      return 0;
    end
    return position(candidate, station) + position_offset(alignment_word, station) - beamspot_value(beamspot);
  endfunction

  function automatic longint weighted_sum(input logic [111:0] candidate, input logic [63:0] alignment_word,
                                          input logic [63:0] weight_word, input logic [12:0] beamspot);
    longint sum;
    sum = 0;
    for (int s = 0; s < 4; s++) begin
      sum += relative_position(candidate, alignment_word, beamspot, s) * weight(weight_word, s);
    end
    return sum;
  endfunction

  function automatic longint curvature_unclamped(input logic [111:0] candidate, input logic [63:0] alignment_word,
                                                 input logic [63:0] curvature_word, input logic [12:0] beamspot);
    return (weighted_sum(candidate, alignment_word, curvature_word, beamspot) + 2**13) >>> 14;
  endfunction

  function automatic longint vertex_unclamped(input logic [111:0] candidate, input logic [63:0] alignment_word,
                                              input logic [63:0] phi_word, input logic [12:0] beamspot);
    return ((weighted_sum(candidate, alignment_word, phi_word, beamspot) + 2**13) >>> 14) + beamspot_value(beamspot);
  endfunction

  function automatic longint momentum_unclamped(input longint curvature, input logic [31:0] momentum_word);
    return ((curvature * gain(momentum_word) + 2**11) >>> 12) + offset(momentum_word);
  endfunction

  function automatic logic [3:0] bin_of(input longint momentum);
    longint bin;
    bin = magnitude(momentum) >> 11;
    return bin > 15 ? 4'd15 : 4'(bin);
  endfunction

  function automatic longint predicted_bend(input longint curvature, input logic [31:0] levers, input int station);
    return (curvature * lever(levers, station) + 2**9) >>> 10;
  endfunction

  // Curvature after saturation

  function automatic longint curvature(input logic [111:0] candidate, input logic [63:0] alignment_word,
                                       input logic [63:0] curvature_word, input logic [12:0] beamspot);
    return sat16(curvature_unclamped(candidate, alignment_word, curvature_word, beamspot));
  endfunction

  // Momentum bin, which selects the window word

  function automatic logic [3:0] momentum_bin(input logic [111:0] candidate, input logic [63:0] alignment_word,
                                              input logic [63:0] curvature_word, input logic [31:0] momentum_word,
                                              input logic [12:0] beamspot);
    longint c;
    c = curvature(candidate, alignment_word, curvature_word, beamspot);
    return bin_of(sat16(momentum_unclamped(c, momentum_word)));
  endfunction

  // Residual of one station

  function automatic longint residual(input logic [111:0] candidate, input logic [63:0] alignment_word,
                                      input logic [63:0] curvature_word, input logic [12:0] beamspot,
                                      input logic [31:0] levers, input int station);
    longint c;
    c = curvature(candidate, alignment_word, curvature_word, beamspot);
    return aligned_bend(candidate, alignment_word, station) - predicted_bend(c, levers, station);
  endfunction

  // Result word of one candidate

  function automatic logic [63:0] refit(input logic [111:0] candidate, input logic [63:0] alignment_word,
                                        input logic [63:0] curvature_word, input logic [63:0] phi_word,
                                        input logic [31:0] momentum_word, input logic [31:0] window_word,
                                        input logic [12:0] beamspot, input logic [31:0] levers,
                                        input logic [5:0] sector);
    longint c_raw;
    longint c;
    longint v_raw;
    longint v;
    longint q_raw;
    longint q;
    logic [3:0] pattern;
    logic [3:0] pass;
    logic [2:0] count;
    logic [63:0] result;

    // Fit and momentum
    c_raw = curvature_unclamped(candidate, alignment_word, curvature_word, beamspot);
    c = sat16(c_raw);
    v_raw = vertex_unclamped(candidate, alignment_word, phi_word, beamspot);
    v = sat16(v_raw);
    q_raw = momentum_unclamped(c, momentum_word);
    q = sat16(q_raw);

    // Residual windows
    pattern = station_pattern(candidate);
    count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      longint r;
      r = aligned_bend(candidate, alignment_word, s) - predicted_bend(c, levers, s);
      pass[s] = pattern[s] && magnitude(r) <= half_width(window_word, s);
      count += {2'd0, pass[s]};
    end

    // Result fields
    result[15:0] = 16'(q);
    result[31:16] = 16'(v);
    result[35:32] = pass;
    result[39:36] = pattern;
    result[43:40] = eta_bin(candidate);
    result[47:44] = phi_bin(candidate);
    result[51:48] = bin_of(q);
    result[54:52] = count;
    result[60:55] = sector;
    result[61] = c != c_raw;
    result[62] = q != q_raw;
    result[63] = v != v_raw;
    return result;
  endfunction

  // Word packing

  function automatic logic [25:0] pack_station(input longint position_value, input longint bend_value,
                                               input logic [2:0] quality_value);
    return {quality_value, 10'(bend_value), 13'(position_value)};
  endfunction

  function automatic logic [111:0] pack_candidate(input logic [25:0] station0, input logic [25:0] station1,
                                                  input logic [25:0] station2, input logic [25:0] station3,
                                                  input logic [3:0] eta, input logic [3:0] phi);
    return {phi, eta, station3, station2, station1, station0};
  endfunction

  function automatic logic [15:0] pack_offsets(input longint position_offset_value, input longint bend_offset_value);
    return {6'(bend_offset_value), 10'(position_offset_value)};
  endfunction

  function automatic logic [63:0] pack_quarters(input logic [15:0] station0, input logic [15:0] station1,
                                                input logic [15:0] station2, input logic [15:0] station3);
    return {station3, station2, station1, station0};
  endfunction

  function automatic logic [31:0] pack_momentum(input longint gain_value, input longint offset_value);
    return {16'(offset_value), 16'(gain_value)};
  endfunction

  function automatic logic [31:0] pack_bytes(input longint station0, input longint station1,
                                             input longint station2, input longint station3);
    return {8'(station3), 8'(station2), 8'(station1), 8'(station0)};
  endfunction

endpackage
