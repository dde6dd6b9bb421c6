// Link receiver: comma alignment, 8b/10b decoding, beats and frames
`timescale 1ns / 1ps
module dhp_tb_link
  import dhp_tb_pkg::*;
(
  input logic       lnk_clk,
  input logic [5:0] lnk_data
);

  bit enabled = 1'b0;
  bit lenient = 1'b0;
  bit check_clock = 1'b0;
  realtime clock_period = 16.666;
  int errors = 0;
  int aborted = 0;
  // the first beat after a chip reset must be coded for a negative running disparity
  bit reset_start = 1'b0;

  LinkFrame data_frames [$];
  LinkFrame readback_frames [$];
  event frame_done;
  int unsigned data_frames_seen = 0;
  int unsigned readbacks_seen = 0;
  int unsigned current_words = 0;
  bit in_frame = 1'b0;
  bit current_is_data = 1'b0;
  int unsigned idle_beats = 0;
  realtime last_beat_time = 0.0;

  logic [9:0] lane_shift [6];
  bit rd_known [6];
  bit rd_pos [6];
  int bit_count = 0;
  bit aligned = 1'b0;

  logic [7:0] frame_bytes [$];
  int expected_bytes = 0;
  realtime frame_start = 0.0;
  realtime last_edge = 0.0;

  // start beats seen, for tests that time a command against a frame
  int unsigned start_beats = 0;

  // lnk_clk edges, the last one with a lane high, and where the lanes went low for a reset
  int unsigned samples = 0;
  int unsigned last_high = 0;
  int unsigned low_from = 0;
  int unsigned data_end_sample = 0;

  // Beats after a reset. A K28.5 at negative disparity starts with two low bits, so when the lanes
  // come back with it the comma on lane 0 completes seven edges after the first high bit on lanes 2
  // to 5. The watch locks on that comma, which also serves after a BIST hold, where the beat phase
  // starts again, and then counts the idle beats.
  bit watch = 1'b0;
  bit watch_locked = 1'b0;
  int watch_bits = 0;
  logic [9:0] watch_shift [6];
  realtime watch_edge = 0.0;
  int low_bits = 0;
  bit reset_seen = 1'b0;
  bit returning = 1'b0;
  int unsigned return_sample = 0;
  int idle_after_reset = 0;
  int early_starts = 0;

  function automatic void fail(input string message);
    if (lenient) return;
    errors++;
    if (errors < 20) $display("BENCH ERROR %0t: link: %s", $realtime, message);
  endfunction

  function automatic void abort_frame(input string reason);
    if (in_frame) begin
      aborted++;
      fail({"frame cut: ", reason});
    end
    in_frame = 1'b0;
    current_words = 0;
    frame_bytes.delete();
  endfunction

  // after a reset the lanes start over with a negative disparity
  function automatic void restart();
    aligned = 1'b0;
    reset_start = 1'b0;
    for (int i = 0; i < 6; i++) rd_known[i] = 1'b0;
    abort_frame("restart");
  endfunction

  function automatic void expect_reset_start();
    reset_start = 1'b1;
  endfunction

  function automatic void start_watch();
    watch = 1'b1;
    watch_locked = 1'b0;
    watch_edge = 0.0;
    reset_seen = 1'b1;
    returning = 1'b0;
    idle_after_reset = 0;
  endfunction

  function automatic void early_beat(input string what);
    early_starts++;
    errors++;
    $display("BENCH ERROR %0t: link: %s (%b %b %b %b %b %b) after %0d idle beats since the lanes left reset",
             $realtime, what, watch_shift[0], watch_shift[1], watch_shift[2], watch_shift[3], watch_shift[4],
             watch_shift[5], idle_after_reset);
    reset_seen = 1'b0;
    returning = 1'b0;
  endfunction

  // A receiver takes its lane alignment as valid after four K28.5 in a row, so every beat up to
  // the fourth after the lanes come back from a reset must be idle.
  function automatic void watch_beat();
    decode_t symbol;
    bit idle;
    bit start;
    idle = 1'b1;
    start = 1'b1;
    for (int i = 0; i < 6; i++) begin
      symbol = decode_table[watch_shift[i]];
      idle &= symbol.valid && symbol.k && symbol.value == K28_5;
      start &= symbol.valid && symbol.k && symbol.value == K27_7;
    end
    if (idle) begin
      idle_after_reset++;
      if (idle_after_reset == 4) begin
        reset_seen = 1'b0;
        returning = 1'b0;
      end
    end else begin
      if (start) early_beat("frame start beat");
      else early_beat("non-idle beat");
    end
  endfunction

  function automatic void watch_sample();
    bit comma;
    if (watch_edge > 0.0 && ($realtime - watch_edge > clock_period + 1.0 || $realtime - watch_edge < clock_period - 1.0)) begin
      watch_locked = 1'b0;
      reset_seen = 1'b0;
      returning = 1'b0;
    end
    watch_edge = $realtime;
    samples++;
    if (lnk_data != '0) last_high = samples;
    if (lnk_data[5:2] == '0) low_bits++;
    else low_bits = 0;
    // no lane holds one level for more than five bits, so eight low bits on lanes 2 to 5 are a reset
    if (low_bits == 8) begin
      low_from = last_high + 1;
      reset_seen = 1'b1;
      returning = 1'b0;
      idle_after_reset = 0;
    end
    if (!watch) return;
    for (int i = 0; i < 6; i++) watch_shift[i] = {watch_shift[i][8:0], lnk_data[i]};
    if (reset_seen && !returning && lnk_data[5:2] != '0) begin
      returning = 1'b1;
      return_sample = samples;
    end
    comma = watch_shift[0] == COMMA_NEG || watch_shift[0] == COMMA_POS;
    watch_bits++;
    if (comma) begin
      watch_locked = 1'b1;
      watch_bits = 10;
    end
    if (returning && samples == return_sample + 7 && watch_shift[0] != COMMA_NEG) begin
      early_beat("first symbol not K28.5");
      return;
    end
    if (watch_locked && watch_bits == 10) begin
      watch_bits = 0;
      if (returning && samples >= return_sample + 7) watch_beat();
    end
  endfunction

  function automatic void finish_frame();
    LinkFrame frame;
    logic [15:0] crc;
    frame = new();
    frame.header = '0;
    for (int i = 0; i < 8; i++) frame.header = {frame.header[55:0], frame_bytes[i]};
    crc = 16'hFFFF;
    for (int i = 0; i < expected_bytes - 2; i++) crc = crc16_byte(crc, frame_bytes[i]);
    frame.crc_ok = crc == {frame_bytes[expected_bytes - 2], frame_bytes[expected_bytes - 1]};
    for (int w = 0; w < (expected_bytes - 10) / 8; w++) begin
      logic [63:0] word;
      word = '0;
      for (int i = 0; i < 8; i++) word = {word[55:0], frame_bytes[8 + 8 * w + i]};
      frame.payload.push_back(word);
    end
    frame.start_time = frame_start;
    frame.end_time = $realtime;
    if (frame.header[63:60] == 4'h5) data_end_sample = samples;
    if (!frame.crc_ok) fail($sformatf("bad CRC on frame with header %h", frame.header));
    if (frame.header[63:60] == 4'h5) begin
      data_frames.push_back(frame);
      data_frames_seen++;
    end else begin
      readback_frames.push_back(frame);
      readbacks_seen++;
    end
    in_frame = 1'b0;
    current_words = 0;
    frame_bytes.delete();
    -> frame_done;
  endfunction

  function automatic void beat();
    decode_t symbol [6];
    bit all_idle;
    bit all_start;
    bit bad;
    all_idle = 1'b1;
    all_start = 1'b1;
    bad = 1'b0;
    last_beat_time = $realtime;
    for (int i = 0; i < 6; i++) begin
      symbol[i] = decode_table[lane_shift[i]];
      // counted even in the lenient time after a restart, which covers this beat
      if (reset_start && !(symbol[i].valid && symbol[i].k && symbol[i].value == K28_5 && symbol[i].rd_neg)) begin
        errors++;
        $display("BENCH ERROR %0t: link: lane %0d starts with %b after reset, not K28.5 at negative disparity",
                 $realtime, i, lane_shift[i]);
      end
      if (!symbol[i].valid) begin
        fail($sformatf("lane %0d code violation %b", i, lane_shift[i]));
        bad = 1'b1;
      end else begin
        if (rd_known[i] && !(rd_pos[i] ? symbol[i].rd_pos : symbol[i].rd_neg)) begin
          fail($sformatf("lane %0d disparity error", i));
          bad = 1'b1;
        end
        rd_pos[i] = next_rd(lane_shift[i], rd_known[i] ? rd_pos[i] : !symbol[i].rd_neg);
        rd_known[i] = 1'b1;
      end
      all_idle &= symbol[i].valid && symbol[i].k && symbol[i].value == K28_5;
      all_start &= symbol[i].valid && symbol[i].k && symbol[i].value == K27_7;
    end
    reset_start = 1'b0;
    if (bad) begin
      abort_frame("code error");
      return;
    end

    if (all_idle) begin
      idle_beats++;
      if (in_frame) abort_frame("idle beat inside a frame");
      return;
    end
    if (all_start) begin
      if (in_frame) abort_frame("start beat inside a frame");
      in_frame = 1'b1;
      start_beats++;
      current_is_data = 1'b0;
      current_words = 0;
      expected_bytes = 0;
      frame_bytes.delete();
      frame_start = $realtime;
      return;
    end
    if (!in_frame) begin
      fail("data beat outside a frame");
      return;
    end

    for (int i = 0; i < 6; i++) begin
      if (expected_bytes != 0 && frame_bytes.size() >= expected_bytes) begin
        if (!(symbol[i].k && symbol[i].value == K28_5)) fail($sformatf("lane %0d after the CRC is not K28.5", i));
        continue;
      end
      if (symbol[i].k) begin
        abort_frame($sformatf("control character %h on lane %0d inside a frame", symbol[i].value, i));
        return;
      end
      frame_bytes.push_back(symbol[i].value);
      if (frame_bytes.size() == 8) begin
        logic [63:0] header;
        header = '0;
        for (int b = 0; b < 8; b++) header = {header[55:0], frame_bytes[b]};
        if (header[63:60] == 4'h5) begin
          current_is_data = 1'b1;
          expected_bytes = 10 + 8 * int'(header[8:0]);
        end else if (header[63:60] == 4'h6) begin
          expected_bytes = 10;
        end else begin
          abort_frame($sformatf("unknown frame header %h", header));
          return;
        end
      end
      if (current_is_data && frame_bytes.size() > 8) current_words = (frame_bytes.size() - 8) / 8;
    end
    if (expected_bytes != 0 && frame_bytes.size() >= expected_bytes) finish_frame();
  endfunction

  always @(posedge lnk_clk) begin
    watch_sample();
    if (check_clock && last_edge > 0.0) begin
      if ($realtime - last_edge > clock_period + 0.05 || $realtime - last_edge < clock_period - 0.05) begin
        fail($sformatf("lnk_clk period %0.3f ns", $realtime - last_edge));
      end
    end
    last_edge = $realtime;
    if (enabled) begin
      if ($isunknown(lnk_data)) fail("lnk_data unknown");
      for (int i = 0; i < 6; i++) lane_shift[i] = {lane_shift[i][8:0], lnk_data[i]};
      bit_count++;
      if (lane_shift[0] == COMMA_NEG || lane_shift[0] == COMMA_POS) begin
        if (!aligned || bit_count != 10) begin
          if (aligned) begin
            fail("comma on lane 0 off the symbol boundary");
            abort_frame("realignment");
          end
          aligned = 1'b1;
          bit_count = 10;
        end
      end
      for (int i = 1; i < 6; i++) begin
        if (aligned && bit_count != 10 && (lane_shift[i] == COMMA_NEG || lane_shift[i] == COMMA_POS)) begin
          fail($sformatf("comma on lane %0d off the lane 0 boundary", i));
        end
      end
      if (aligned && bit_count == 10) begin
        bit_count = 0;
        beat();
      end
    end else begin
      bit_count = 0;
    end
  end

endmodule
