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
