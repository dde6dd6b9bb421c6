// Self-checking top-level testbench of dhp_chip
`timescale 1ns / 1ps

module dhp_tb;
  import dhp_tb_pkg::*;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_PED_OFFSET = 8'h02;
  localparam logic [7:0] REG_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_CMD_PHASE = 8'h05;
  localparam logic [7:0] REG_FRAMES = 8'h06;
  localparam logic [7:0] REG_BAD_ROWS = 8'h07;
  localparam logic [7:0] REG_EXTRA_ROWS = 8'h08;
  localparam logic [7:0] REG_SHORT_FRAMES = 8'h09;
  localparam logic [7:0] REG_TRIGGERS = 8'h0A;
  localparam logic [7:0] REG_MISSES = 8'h0B;
  localparam logic [7:0] REG_OVERRUNS = 8'h0C;
  localparam logic [7:0] REG_CMD_ERRORS = 8'h0D;
  localparam logic [7:0] REG_PED_REJECTS = 8'h0E;
  localparam logic [7:0] REG_LINK_DISCARDS = 8'h0F;
  localparam logic [7:0] REG_SCRATCH = 8'h10;
  localparam logic [7:0] REG_LAST_MEDIAN = 8'h11;
  localparam logic [7:0] REG_BIST_FAIL = 8'h12;
  localparam logic [7:0] REG_BIST_REFUSALS = 8'h13;

  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_TRIGGER = 8'h20;
  localparam logic [7:0] OP_PED_ROW = 8'h30;
  localparam logic [7:0] OP_PED_FILL = 8'h31;

  localparam int EXPECT_DATA = 0;
  localparam int EXPECT_MISS = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int EXPECT_DISCARD = 3;

  localparam int SYMBOL_CYCLES = 30;
  localparam int HOLD_TRIGGER = 0;
  localparam int HOLD_READ = 1;
  localparam int HOLD_FILL = 2;
  localparam int HOLD_ROW = 3;

  // pins
  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        bist_en;
  logic        adc_clk;
  logic [31:0] adc_data;
  logic        adc_strobe;
  logic        cmd_in;
  logic [5:0]  lnk_data;
  logic        lnk_clk;

  dhp_chip dut (
    .adc_data  (adc_data),
    .adc_strobe(adc_strobe),
    .adc_clk   (adc_clk),
    .lnk_data  (lnk_data),
    .lnk_clk   (lnk_clk),
    .cmd_in    (cmd_in),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_en   (bist_en)
  );

  dhp_tb_adc adc (
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .adc_strobe(adc_strobe)
  );

  dhp_tb_cmd cmd (
    .core_clk(core_clk),
    .cmd_in  (cmd_in)
  );

  dhp_tb_link link (
    .lnk_clk (lnk_clk),
    .lnk_data(lnk_data)
  );

  string test_name;
  int unsigned seed = 1;
  realtime core_period = 8.333;
  // the BIST hold and link reset sweeps take the bist and linkreset runs close to 2 ms
  realtime time_limit = 4_000_000.0;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors < 40) $display("BENCH ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  // core clock
  initial begin
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ns(input realtime length);
    #(length);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reference state: pedestals, configuration and the receiver's view of the ADC stream

  logic [7:0] pedestal [64][256];
  logic [7:0] offset = 8'd32;
  logic [7:0] threshold = 8'd10;

  FrameRecord frames [int];
  FrameRecord open_record;
  bit model_on = 1'b1;
  bit rx_open = 1'b0;
  bit row_active = 1'b0;
  int row_words = 0;
  int rows_in_frame = 0;
  int next_frame = 0;
  logic [7:0] row_pixels [256];
  int count_frames = 0;
  int count_bad_rows = 0;
  int count_extra_rows = 0;
  int count_short_frames = 0;
  int ring_written = 0;
  logic [7:0] last_median = 8'd0;
  // frame starts, row ends in a frame and frame ends, as they enter the common-mode token queue
  int stream_events = 0;

  function automatic void close_frame(input bit short_frame);
    open_record.closed = 1'b1;
    open_record.short_frame = short_frame;
    open_record.close_index = adc.queued;
    rx_open = 1'b0;
    stream_events++;
    if (short_frame) count_short_frames++;
  endfunction

  function automatic void end_row();
    RowRecord record;
    logic [7:0] row_pedestal [256];
    row_active = 1'b0;
    if (!rx_open) begin
      count_extra_rows++;
      return;
    end
    record = new();
    stream_events++;
    if (row_words == 32) begin
      for (int ch = 0; ch < 256; ch++) row_pedestal[ch] = pedestal[rows_in_frame][ch];
      record.compute(row_pixels, row_pedestal, offset, threshold, 16'(open_record.number), 6'(rows_in_frame));
      last_median = record.median;
    end else begin
      record.bad_row(16'(open_record.number), 6'(rows_in_frame));
      count_bad_rows++;
    end
    open_record.row_start[rows_in_frame] = open_record.words.size();
    foreach (record.words[i]) open_record.words.push_back(record.words[i]);
    ring_written += record.words.size();
    rows_in_frame++;
    open_record.rows = rows_in_frame;
    if (rows_in_frame == 64) close_frame(1'b0);
  endfunction

  function automatic void open_frame();
    if (rx_open) close_frame(1'b1);
    open_record = new();
    open_record.number = next_frame;
    open_record.ring_start = ring_written;
    open_record.open_index = adc.queued;
    frames[next_frame] = open_record;
    next_frame = (next_frame + 1) % 65536;
    rows_in_frame = 0;
    rx_open = 1'b1;
    count_frames++;
    stream_events++;
  endfunction

  function automatic void model_cycle(input logic sa, input logic sb, input logic [63:0] data);
    if (!sb) begin
      if (!sa) begin
        if (row_active) end_row();
      end else if (row_active) begin
        if (row_words < 32) begin
          for (int k = 0; k < 8; k++) row_pixels[8 * row_words + k] = data[8 * k +: 8];
        end
        row_words++;
      end
      return;
    end
    if (row_active) end_row();
    if (!sa) open_frame();
    row_active = 1'b1;
    row_words = 1;
    for (int k = 0; k < 8; k++) row_pixels[k] = data[8 * k +: 8];
  endfunction

  function automatic void adc_cycle(input logic sa, input logic sb, input logic [63:0] data);
    adc.push(sa, sb, data);
    if (model_on) model_cycle(sa, sb, data);
  endfunction

  function automatic void adc_idle(input int count);
    for (int i = 0; i < count; i++) adc_cycle(1'b0, 1'b0, {$urandom(), $urandom()});
  endfunction

  // a row of `length` words; words past the 256 pixels are random
  function automatic void adc_row(input logic [7:0] pixels [256], input bit marker, input int length);
    logic [63:0] word;
    for (int w = 0; w < length; w++) begin
      for (int k = 0; k < 8; k++) word[8 * k +: 8] = (w < 32) ? pixels[8 * w + k] : 8'($urandom());
      if (w == 0) adc_cycle(!marker, 1'b1, word);
      else adc_cycle(1'b1, 1'b0, word);
    end
  endfunction

  // the receiver model forgets the open frame; its records are only known up to the cut
  function automatic void model_cut();
    if (rx_open) begin
      open_record.uncertain = 1'b1;
      close_frame(1'b1);
    end
    row_active = 1'b0;
  endfunction

  function automatic void model_reset();
    frames.delete();
    rx_open = 1'b0;
    row_active = 1'b0;
    next_frame = 0;
    count_frames = 0;
    count_bad_rows = 0;
    count_extra_rows = 0;
    count_short_frames = 0;
    ring_written = 0;
    last_median = 8'd0;
    stream_events = 0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Pixel rows

  // flat corrected level near `level`, `hits` hit pixels well above the threshold
  function automatic void make_row(input int row, input int level, input int hits, output logic [7:0] pixels [256]);
    bit chosen [256];
    int placed;
    int ch;
    int corrected;
    for (int i = 0; i < 256; i++) chosen[i] = 1'b0;
    placed = 0;
    while (placed < hits && placed < 256) begin
      ch = $urandom_range(255);
      if (!chosen[ch]) begin
        chosen[ch] = 1'b1;
        placed++;
      end
    end
    for (int i = 0; i < 256; i++) begin
      corrected = level + $urandom_range(3);
      if (chosen[i]) corrected = level + int'(threshold) + 4 + $urandom_range(100);
      pixels[i] = clamp8(int'(pedestal[row][i]) + corrected - int'(offset));
    end
  endfunction

  function automatic void push_frame(input int rows, input int hits_min, input int hits_max);
    logic [7:0] pixels [256];
    for (int r = 0; r < rows; r++) begin
      make_row(r, 40 + $urandom_range(20), $urandom_range(hits_max, hits_min), pixels);
      adc_row(pixels, r == 0, 32);
    end
  endfunction

  task automatic wait_adc_idle();
    while (!adc.idle()) @(posedge core_clk);
  endtask

  // close_index is the stream position whose arrival ends the frame
  task automatic wait_closed(input int number, input realtime margin);
    while (!frames.exists(number) || !frames[number].closed || adc.issued < frames[number].close_index) @(posedge core_clk);
    if (frames[number].close_time == 0.0) frames[number].close_time = $realtime;
    #(margin);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Command lane packets

  function automatic void packet_start(input logic [7:0] opcode);
    cmd.push(1'b1, K27_7, 2'd0);
    cmd.push(1'b0, opcode, 2'd0);
  endfunction

  function automatic void packet_end();
    cmd.push(1'b1, K29_7, 2'd0);
    cmd.push(1'b1, K28_5, 2'd0);
  endfunction

  function automatic void commas(input int count);
    for (int i = 0; i < count; i++) cmd.push(1'b1, K28_5, 2'd0);
  endfunction

  function automatic void reg_write(input logic [7:0] address, input logic [15:0] value);
    packet_start(OP_WRITE);
    cmd.push(1'b0, address, 2'd0);
    cmd.push(1'b0, value[15:8], 2'd0);
    cmd.push(1'b0, value[7:0], 2'd0);
    packet_end();
    if (address == REG_PED_OFFSET) offset = value[7:0];
    if (address == REG_THRESHOLD) threshold = value[7:0];
    if (address == REG_CONTROL && value[3]) begin
      count_frames = 0;
      count_bad_rows = 0;
      count_extra_rows = 0;
      count_short_frames = 0;
    end
  endfunction

  function automatic void ped_fill(input logic [7:0] value);
    packet_start(OP_PED_FILL);
    cmd.push(1'b0, value, 2'd0);
    packet_end();
    for (int r = 0; r < 64; r++) for (int ch = 0; ch < 256; ch++) pedestal[r][ch] = value;
  endfunction

  // `count` pedestals of the row; words complete before a short end stay written
  function automatic void ped_row(input int row, input logic [7:0] values [256], input int count, input bit accepted);
    packet_start(OP_PED_ROW);
    cmd.push(1'b0, 8'(row), 2'd0);
    for (int ch = 0; ch < count; ch++) cmd.push(1'b0, values[ch], 2'd0);
    packet_end();
    if (accepted && row < 64) begin
      for (int ch = 0; ch < (count / 8) * 8; ch++) pedestal[row][ch] = values[ch];
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Read-back expectations

  typedef struct {
    logic [7:0]  address;
    logic [15:0] value;
    logic [15:0] mask;
    int          id;
  } readback_t;

  readback_t readback_queue [$];
  int readback_ids = 0;
  logic [15:0] readback_value [int];
  realtime readback_time [int];

  function automatic int reg_read_expect(input logic [7:0] address, input logic [15:0] value, input logic [15:0] mask);
    readback_t entry;
    packet_start(OP_READ);
    cmd.push(1'b0, address, 2'd0);
    packet_end();
    entry.address = address;
    entry.value = value;
    entry.mask = mask;
    entry.id = readback_ids;
    readback_ids++;
    readback_queue.push_back(entry);
    return entry.id;
  endfunction

  // a request that the bench knows will be dropped
  function automatic void reg_read_dropped(input logic [7:0] address);
    packet_start(OP_READ);
    cmd.push(1'b0, address, 2'd0);
    packet_end();
  endfunction

  task automatic wait_readback(input int id);
    realtime limit;
    limit = $realtime + 400_000.0;
    while (!readback_value.exists(id) && $realtime < limit) @(posedge core_clk);
    if (!readback_value.exists(id)) begin
      fail($sformatf("no read-back for request %0d", id));
      readback_value[id] = 16'hXXXX;
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    int id;
    id = reg_read_expect(address, 16'h0000, 16'h0000);
    wait_readback(id);
    value = readback_value[id];
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [15:0] value, input logic [15:0] mask = 16'hFFFF);
    int id;
    id = reg_read_expect(address, value, mask);
    wait_readback(id);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Trigger expectations and the frame checker

  typedef struct {
    int frame;
    int trigger;
    int kind;
    int words;
  } trigger_t;

  trigger_t trigger_queue [$];
  int trigger_count = 0;
  int outstanding_words = 0;
  int data_frames_checked = 0;
  int misses_seen = 0;
  int discards_seen = 0;
  int cut_bad_rows = 0;
  LinkFrame checked_frames [$];

  function automatic void send_trigger(input int number, input int kind);
    trigger_t entry;
    packet_start(OP_TRIGGER);
    cmd.push(1'b0, 8'(number >> 8), 2'd0);
    cmd.push(1'b0, 8'(number), 2'd0);
    packet_end();
    entry.frame = number;
    entry.trigger = trigger_count;
    entry.kind = kind;
    entry.words = 256;
    if (frames.exists(number) && frames[number].closed) entry.words = frames[number].words.size();
    trigger_count++;
    if (kind == EXPECT_DATA) outstanding_words += entry.words;
    trigger_queue.push_back(entry);
  endfunction

  // room in the triggered-frame FIFO, as far as the frames seen on the links tell
  function automatic int fifo_room();
    return 512 - (outstanding_words - int'(link.current_words));
  endfunction

  function automatic void compare_payload(input LinkFrame frame, input FrameRecord record);
    int rows;
    int position;
    RowRecord bad;
    bit matched;
    if (!record.uncertain) begin
      check(frame.payload.size() == record.words.size(),
            $sformatf("frame %0d: %0d payload words, expected %0d", record.number, frame.payload.size(), record.words.size()));
      for (int i = 0; i < frame.payload.size() && i < record.words.size(); i++) begin
        if (frame.payload[i] !== record.words[i]) begin
          fail($sformatf("frame %0d word %0d: %h, expected %h", record.number, i, frame.payload[i], record.words[i]));
          break;
        end
      end
      return;
    end

    // cut frame: whole records of rows 0..k-1, then at most a bad-length header of row k
    matched = 1'b0;
    for (int k = 0; k <= record.rows && !matched; k++) begin
      position = (k == record.rows) ? record.words.size() : record.row_start[k];
      for (int tail = 0; tail < 2 && !matched; tail++) begin
        if (frame.payload.size() != position + tail) continue;
        matched = 1'b1;
        for (int i = 0; i < position; i++) if (frame.payload[i] !== record.words[i]) matched = 1'b0;
        if (tail == 1) begin
          bad = new();
          bad.bad_row(16'(record.number), 6'(k));
          if (frame.payload[position] !== bad.words[0]) matched = 1'b0;
          else if (matched) cut_bad_rows++;
        end
        if (matched) $display("cut frame %0d: %0d whole rows%s", record.number, k, tail ? " and a bad-length row" : "");
      end
    end
    if (!matched) begin
      fail($sformatf("cut frame %0d: payload of %0d words is no prefix of its rows", record.number, frame.payload.size()));
      for (int i = 0; i < frame.payload.size() || i < record.words.size(); i++) begin
        $display("  word %0d: %h, reference %h", i, i < frame.payload.size() ? frame.payload[i] : 64'h0,
                 i < record.words.size() ? record.words[i] : 64'h0);
      end
    end
  endfunction

  function automatic void check_data_frame(input LinkFrame frame);
    trigger_t expected;
    logic [63:0] header;
    bit miss;
    int words;
    header = frame.header;
    miss = header[35];
    words = int'(header[8:0]);

    // discarded copies never show up
    while (trigger_queue.size() > 0 && trigger_queue[0].kind == EXPECT_DISCARD &&
           int'(header[43:36]) != (trigger_queue[0].trigger % 256)) begin
      discards_seen++;
      void'(trigger_queue.pop_front());
    end
    if (trigger_queue.size() == 0) begin
      fail($sformatf("data frame %h without a trigger", header));
      return;
    end
    expected = trigger_queue.pop_front();
    if (expected.kind == EXPECT_DATA) outstanding_words -= expected.words;
    check(expected.kind != EXPECT_DISCARD, $sformatf("trigger %0d: a frame that a link reset discarded was sent", expected.trigger));
    check(int'(header[59:44]) == expected.frame % 65536,
          $sformatf("data frame number %0d, expected %0d", header[59:44], expected.frame));
    check(int'(header[43:36]) == expected.trigger % 256,
          $sformatf("data frame trigger number %0d, expected %0d", header[43:36], expected.trigger % 256));
    check(header[33:9] == '0, $sformatf("data frame header %h: bits 33:9 not 0", header));
    check(words == frame.payload.size(), "data frame word count differs from its length");
    data_frames_checked++;
    checked_frames.push_back(frame);
    $display("%0t: data frame %0d, trigger %0d, %0d words%s%s", $realtime, header[59:44], header[43:36], words,
             miss ? ", miss" : "", header[34] ? ", short" : "");

    if (miss) begin
      misses_seen++;
      check(expected.kind == EXPECT_MISS || expected.kind == EXPECT_EITHER,
            $sformatf("trigger %0d of frame %0d answered by a miss", expected.trigger, expected.frame));
      check(words == 0 && !header[34], $sformatf("miss frame header %h", header));
      return;
    end
    check(expected.kind == EXPECT_DATA || expected.kind == EXPECT_EITHER,
          $sformatf("trigger %0d of frame %0d: data, expected a miss", expected.trigger, expected.frame));
    if (!frames.exists(expected.frame)) begin
      fail($sformatf("data for frame %0d, which the bench never saw", expected.frame));
      return;
    end
    check(header[34] == frames[expected.frame].short_frame,
          $sformatf("frame %0d short flag %0d, expected %0d", expected.frame, header[34], frames[expected.frame].short_frame));
    compare_payload(frame, frames[expected.frame]);
  endfunction

  function automatic void check_readback(input LinkFrame frame);
    readback_t expected;
    logic [15:0] value;
    if (readback_queue.size() == 0) begin
      fail($sformatf("read-back frame %h without a request", frame.header));
      return;
    end
    expected = readback_queue.pop_front();
    value = frame.header[51:36];
    check(frame.header[59:52] == expected.address,
          $sformatf("read-back of address %h, expected %h", frame.header[59:52], expected.address));
    check(frame.header[35:0] == '0 && frame.payload.size() == 0, $sformatf("read-back frame %h", frame.header));
    check((value & expected.mask) == (expected.value & expected.mask),
          $sformatf("register %h reads %h, expected %h (mask %h)", expected.address, value, expected.value, expected.mask));
    readback_value[expected.id] = value;
    readback_time[expected.id] = frame.start_time;
  endfunction

  initial begin
    forever begin
      @(link.frame_done);
      while (link.data_frames.size() > 0) check_data_frame(link.data_frames.pop_front());
      while (link.readback_frames.size() > 0) check_readback(link.readback_frames.pop_front());
    end
  end

  task automatic wait_frames_done(input realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while ((trigger_queue.size() > 0 || readback_queue.size() > 0) && $realtime < deadline) @(posedge core_clk);
    while (trigger_queue.size() > 0 && trigger_queue[0].kind == EXPECT_DISCARD) begin
      discards_seen++;
      void'(trigger_queue.pop_front());
    end
    check(trigger_queue.size() == 0, $sformatf("%0d triggers not answered", trigger_queue.size()));
    check(readback_queue.size() == 0, $sformatf("%0d register reads not answered", readback_queue.size()));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets, training, pedestal fill

  task automatic quiet_link(input bit on);
    if (on) begin
      link.lenient = 1'b1;
      link.check_clock = 1'b0;
    end else begin
      link.restart();
      fork
        begin
          #2000.0;
          link.lenient = 1'b0;
          link.check_clock = 1'b1;
        end
      join_none
    end
  endtask

  // the arrival stays put while the chip trains, then moves over the whole 0..12 ns window
  function automatic void training_arrival();
    cmd.delay_min = real'($urandom_range(12000)) / 1000.0;
    cmd.delay_max = cmd.delay_min;
  endfunction

  task automatic chip_reset(input realtime length);
    training_arrival();
    quiet_link(1'b1);
    cmd.flush();

    // rst_n falls after time 0, so that the asynchronous resets see an edge and act at once
    if ($realtime == 0.0) #0.1;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;

    // the RTL assertions watch the chip once every flop has been through a reset
    $asserton;
    trigger_queue.delete();
    readback_queue.delete();
    outstanding_words = 0;
    trigger_count = 0;
    quiet_link(1'b0);
    link.expect_reset_start();
    link.start_watch();
  endtask

  task automatic wait_training();
    core_cycles(1536 + 600);
    cmd.delay_min = 0.0;
    cmd.delay_max = 12.0;
    reg_check(REG_STATUS, 16'h0002, 16'h0002);
  endtask

  task automatic retrain();
    reg_write(REG_CONTROL, 16'h0004);
    cmd.wait_sent();
    training_arrival();
    wait_training();
  endtask

  task automatic fill_and_wait(input logic [7:0] value);
    ped_fill(value);
    cmd.wait_sent();
    core_cycles(1100);
  endtask

  task automatic start(input realtime reset_length);
    link.clock_period = 2.0 * core_period;
    link.enabled = 1'b1;
    fork
      begin
        #($urandom_range(20000) / 1000.0);
        adc.running = 1'b1;
      end
    join_none
    chip_reset(reset_length);
    wait_training();
  endtask

  task automatic finish();
    wait_frames_done(300_000.0);
    check(link.errors == 0, $sformatf("%0d link errors", link.errors));
    check(cmd.bench_errors == 0, "command sender errors");
    core_cycles(10);
    if (errors == 0 && link.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Core edges, BIST holds and commands placed on a given edge

  logic [15:0] scratch_value = 16'h0000;
  int pedestal_row = 1;

  // index of the latest core edge, as the command sender counts them
  function automatic int edge_now();
    return int'(cmd.cycle) - 1;
  endfunction

  // returns 1 ns after core edge `target`
  task automatic wait_edge(input int target);
    #0.5;
    check(edge_now() < target, $sformatf("core edge %0d had passed at edge %0d", target, edge_now()));
    while (edge_now() < target) begin
      @(posedge core_clk);
      #1.0;
    end
  endtask

  // first symbol start of the command lane at or after core edge `target`
  function automatic int symbol_start(input int target);
    int start;
    start = int'(cmd.load_cycle);
    while (start < target) start += SYMBOL_CYCLES;
    return start;
  endfunction

  // returns when a packet pushed at once starts at symbol start `start`
  task automatic wait_symbol(input int start);
    wait_edge(start - SYMBOL_CYCLES);
    check(int'(cmd.load_cycle) == start - SYMBOL_CYCLES && cmd.queue.size() == 0,
          $sformatf("command lane not idle before edge %0d", start));
  endtask

  // end of the last pedestal of word `word` of a row packet that starts at `start`
  function automatic int word_end(input int start, input int word);
    return start + SYMBOL_CYCLES * (8 * word + 11);
  endfunction

  function automatic void trigger_packet(input logic [15:0] number);
    packet_start(OP_TRIGGER);
    cmd.push(1'b0, number[15:8], 2'd0);
    cmd.push(1'b0, number[7:0], 2'd0);
    packet_end();
  endfunction

  function automatic void drop_readback(input int id);
    foreach (readback_queue[i]) begin
      if (readback_queue[i].id == id) begin
        readback_queue.delete(i);
        return;
      end
    end
  endfunction

  // the hold restarts the receiver, the frame and trigger numbering and the link
  function automatic void after_hold();
    model_reset();
    trigger_count = 0;
  endfunction

  // bist_en high from core edge `rise` to core edge `fall`
  task automatic hold_window(input int rise, input int fall);
    wait_edge(rise);
    quiet_link(1'b1);
    bist_en = 1'b1;
    wait_edge(fall);
    bist_en = 1'b0;
    wait_edge(fall + 6);
    after_hold();
    quiet_link(1'b0);
  endtask

  // a trigger that reaches the frame manager in the middle of a hold
  task automatic refused_trigger();
    int start;
    cmd.wait_sent();
    start = symbol_start(edge_now() + 60);
    wait_symbol(start);
    trigger_packet(16'h7000);
    hold_window(start + 4 * SYMBOL_CYCLES, start + 7 * SYMBOL_CYCLES);
    cmd.wait_sent();
    core_cycles(200);
  endtask

  // a whole memory test: bist_en high until lane 0 shows done
  task automatic full_test(input string label);
    int done_cycles;
    int fail_seen;
    int done_seen;
    quiet_link(1'b1);
    link.enabled = 1'b0;
    bist_en = 1'b1;
    core_cycles(100);
    done_cycles = 0;
    fail_seen = 0;
    done_seen = 0;
    while (done_seen < 20 && done_cycles < 12000) begin
      @(posedge lnk_clk);
      done_cycles += 2;
      if (lnk_data[1]) fail_seen++;
      if (lnk_data[0]) done_seen++;
    end
    check(done_seen > 0, $sformatf("full test after %s: BIST never done", label));
    check(fail_seen == 0, $sformatf("full test after %s: BIST fail on good macros", label));
    bist_en = 1'b0;
    core_cycles(20);
    after_hold();
    for (int r = 0; r < 64; r++) for (int ch = 0; ch < 256; ch++) pedestal[r][ch] = 8'h00;
    link.enabled = 1'b1;
    quiet_link(1'b0);
    core_cycles(200);
    reg_check(REG_STATUS, 16'h0008, 16'h0018);
  endtask

  // a short frame through pedestal rows 0 to `rows` - 1
  task automatic table_frame(input int rows);
    int number;
    wait_adc_idle();
    number = next_frame;
    push_frame(rows, 2, 6);
    push_frame(1, 0, 0);
    adc_idle(4);
    wait_closed(number, 300.0);
    send_trigger(number, EXPECT_DATA);
    wait_frames_done(100_000.0);
  endtask

  function automatic string hold_end_name(input bit at_end);
    if (at_end) return "end";
    return "start";
  endfunction

  function automatic string hold_name(input int kind);
    case (kind)
      HOLD_TRIGGER: return "trigger";
      HOLD_READ: return "read";
      HOLD_FILL: return "fill";
      default: return "row packet";
    endcase
  endfunction

  // One command against one hold. The command's last symbol (for a row packet, the last pedestal
  // of its first word) ends at core edge `reference`. bist_en rises `offset` cycles after that
  // edge, or falls then when `at_end` is set. The outcome is A (acted), R (counted in
  // BIST_REFUSALS), D (counted in LINK_DISCARDS) or X (none or several).
  task automatic hold_case(input int kind, input bit at_end, input int offset, inout logic [15:0] refusals,
                           inout logic [15:0] other, output string outcome);
    int start;
    int reference;
    int rise;
    int fall;
    int id;
    int row;
    int acted;
    int refused;
    int dropped;
    bit answered;
    logic [15:0] value;
    logic [7:0] values [256];
    trigger_t entry;

    cmd.wait_sent();
    wait_frames_done(50_000.0);
    case (kind)
      HOLD_TRIGGER: reference = 5;
      HOLD_ROW: reference = 11;
      default: reference = 4;
    endcase
    start = symbol_start(edge_now() + 60);
    reference = start + SYMBOL_CYCLES * reference;
    if (at_end) begin
      fall = reference + offset;
      rise = (kind == HOLD_ROW) ? start + SYMBOL_CYCLES : fall - 40;
    end else begin
      rise = reference + offset;
      fall = rise + 40;
    end

    wait_symbol(start);
    case (kind)
      HOLD_TRIGGER: begin
        trigger_packet(16'h7000);
        // the numbering starts again after the hold, so an answer carries trigger number 0
        if (at_end) begin
          entry.frame = 16'h7000;
          entry.trigger = 0;
          entry.kind = EXPECT_MISS;
          entry.words = 0;
          trigger_queue.push_back(entry);
        end
      end
      HOLD_READ: id = reg_read_expect(REG_SCRATCH, scratch_value, 16'hFFFF);
      HOLD_FILL: begin
        ped_fill(8'h60);
        if (at_end) id = reg_read_expect(REG_STATUS, 16'h0000, 16'h0000);
      end
      default: begin
        row = pedestal_row++;
        for (int ch = 0; ch < 256; ch++) values[ch] = 8'($urandom_range(8'h48, 8'h10));
        ped_row(row, values, 16, 1'b0);
      end
    endcase
    hold_window(rise, fall);
    cmd.wait_sent();
    if (edge_now() < fall + 500) wait_edge(fall + 500);

    // answers first, so that no later read-back is taken for one that never came
    answered = 1'b0;
    if (kind == HOLD_TRIGGER && at_end) begin
      answered = trigger_queue.size() == 0;
      trigger_queue.delete();
    end
    if (kind == HOLD_READ) begin
      answered = readback_value.exists(id);
      if (!answered) drop_readback(id);
    end
    if (kind == HOLD_FILL && at_end) wait_readback(id);

    reg_read(REG_BIST_REFUSALS, value);
    refused = int'(16'(value - refusals));
    refusals = value;
    acted = 0;
    dropped = 0;
    case (kind)
      HOLD_TRIGGER: begin
        reg_read(REG_TRIGGERS, value);
        acted = int'(16'(value - other));
        other = value;
        if (at_end) begin
          check(answered == (acted == 1), $sformatf("trigger at the end of the hold, offset %0d: answered %0d, TRIGGERS +%0d",
                                                     offset, answered, acted));
        end
      end
      HOLD_READ: begin
        reg_read(REG_LINK_DISCARDS, value);
        dropped = int'(16'(value - other));
        other = value;
        acted = int'(answered);
      end
      HOLD_FILL: begin
        // a fill stopped by the hold leaves no trace, so only the count is known at the start
        if (at_end) acted = int'(readback_value[id][0]);
        else acted = int'(refused == 0);
      end
      default: begin
        reg_read(REG_CMD_ERRORS, value);
        acted = int'(16'(value - other));
        other = value;
        if (acted == 1) for (int ch = 0; ch < 16; ch++) pedestal[row][ch] = values[ch];
      end
    endcase
    check(acted + refused + dropped == 1,
          $sformatf("%s at the %s of the hold, offset %0d: acted %0d, BIST_REFUSALS +%0d, LINK_DISCARDS +%0d",
                    hold_name(kind), hold_end_name(at_end), offset, acted, refused, dropped));
    if (acted + refused + dropped != 1) outcome = "X";
    else if (acted == 1) outcome = "A";
    else if (refused == 1) outcome = "R";
    else outcome = "D";
  endtask

  // offset of the last refused command at the start of the hold, or of the first at its end
  function automatic int held_edge(input string outcomes, input int first, input bit at_end);
    int found;
    found = 1000;
    for (int i = 0; i < outcomes.len(); i++) begin
      if (outcomes.getc(i) == "R" && (!at_end || found == 1000)) found = first + i;
    end
    return found;
  endfunction

  // One command on each offset from `first` to `last`. The held edges form one run, at the low
  // offsets for the start of the hold and at the high ones for its end.
  task automatic hold_sweep(input int kind, input bit at_end, input int first, input int last, output string outcomes);
    logic [15:0] refusals;
    logic [15:0] other;
    string outcome;
    bit refused_seen;
    bit other_seen;
    bit ordered;
    reg_read(REG_BIST_REFUSALS, refusals);
    case (kind)
      HOLD_TRIGGER: reg_read(REG_TRIGGERS, other);
      HOLD_READ: reg_read(REG_LINK_DISCARDS, other);
      HOLD_ROW: reg_read(REG_CMD_ERRORS, other);
      default: other = 16'h0000;
    endcase
    outcomes = "";
    for (int offset = first; offset <= last; offset++) begin
      hold_case(kind, at_end, offset, refusals, other, outcome);
      outcomes = {outcomes, outcome};
    end
    $display("%0t: %s at the %s of the hold, offsets %0d to %0d: %s", $realtime, hold_name(kind),
             hold_end_name(at_end), first, last, outcomes);

    refused_seen = 1'b0;
    other_seen = 1'b0;
    ordered = 1'b1;
    for (int i = 0; i < outcomes.len(); i++) begin
      if (outcomes.getc(i) == "R") begin
        if (other_seen && !at_end) ordered = 1'b0;
        refused_seen = 1'b1;
      end else begin
        if (refused_seen && at_end) ordered = 1'b0;
        other_seen = 1'b1;
      end
    end
    check(refused_seen && other_seen, $sformatf("%s sweep at the %s of the hold saw one outcome only",
                                                hold_name(kind), hold_end_name(at_end)));
    check(ordered, $sformatf("%s sweep at the %s of the hold: refused edges are not one run",
                             hold_name(kind), hold_end_name(at_end)));
  endtask

  // Full row packets. The first sees a hold between two words, which it outlives, and then a hold
  // over word 20, which refuses it. The opcode of the second comes during a hold that ends before
  // its first word.
  task automatic row_packet_holds();
    int start;
    int row;
    logic [7:0] values [256];
    logic [15:0] refusals;
    logic [15:0] errors_before;
    reg_read(REG_BIST_REFUSALS, refusals);
    reg_read(REG_CMD_ERRORS, errors_before);
    for (int packet = 0; packet < 2; packet++) begin
      row = pedestal_row++;
      for (int ch = 0; ch < 256; ch++) values[ch] = 8'($urandom_range(8'h48, 8'h10));
      cmd.wait_sent();
      wait_frames_done(50_000.0);
      start = symbol_start(edge_now() + 60);
      wait_symbol(start);
      ped_row(row, values, 256, 1'b0);
      if (packet == 0) begin
        hold_window(word_end(start, 3) + 60, word_end(start, 3) + 120);
        hold_window(word_end(start, 20) - 100, word_end(start, 20) + 60);
        for (int ch = 0; ch < 160; ch++) pedestal[row][ch] = values[ch];
      end else begin
        hold_window(start + SYMBOL_CYCLES, word_end(start, 0) - 100);
        for (int ch = 0; ch < 256; ch++) pedestal[row][ch] = values[ch];
      end
      cmd.wait_sent();
      core_cycles(100);
      reg_check(REG_BIST_REFUSALS, 16'(refusals + 16'(packet == 0 ? 1 : 0)));
      reg_check(REG_CMD_ERRORS, errors_before);
      refusals = 16'(refusals + 16'(packet == 0 ? 1 : 0));
    end
  endtask

  // Link resets across the end of a frame. Command symbols fall on only two phases of the 20-cycle
  // beat, so each pass starts with rst_n released one core cycle later than the pass before, which
  // moves the beats by one cycle against the command lane. Two frames of 55 and 53 beats give the
  // other phases within a pass. The offset is the end of the reset write's K29.7 less the core edge
  // at which the monitor has the frame's last beat.
  task automatic link_reset_sweep();
    int first;
    int last;
    int words;
    int beats;
    int frame_start;
    int frame;
    int last_beat;
    int write_start;
    int offset;
    int reads;
    int answered;
    int expected;
    int delta;
    int residue;
    int release_edge;
    int limit;
    int ids [4];
    bit whole;
    bit unclear;
    bit pass_done;
    int unsigned starts;
    logic [15:0] value;
    logic [15:0] discards;
    string outcome [int];
    string line;
    logic [7:0] pixels [256];
    first = -46;
    last = 0;

    for (int pass = 0; pass < 10; pass++) begin
      cmd.wait_sent();
      wait_frames_done(50_000.0);
      wait_adc_idle();
      release_edge = ((edge_now() + 100) / 60) * 60 + pass;
      wait_edge(release_edge - 13);
      adc.flush();
      chip_reset(100.0);
      model_reset();
      adc_idle(4);
      for (int f = 0; f < 2; f++) begin
        for (int r = 0; r < 10; r++) begin
          make_row(r, 40, (f == 1 && r == 9) ? 4 : 12, pixels);
          adc_row(pixels, r == 0, 32);
        end
      end
      push_frame(1, 0, 0);
      wait_training();
      wait_closed(1, 300.0);
      discards = 16'h0000;
      residue = -1;
      pass_done = 1'b0;

      for (int point = 0; point < 8 && !pass_done; point++) begin
        cmd.wait_sent();
        wait_frames_done(50_000.0);
        core_cycles(7 * point);
        reads = (pass + point) % 5;
        frame = point % 2;
        words = frames[frame].words.size();
        beats = (10 + 8 * words + 5) / 6;
        send_trigger(frame, EXPECT_DATA);
        starts = link.start_beats;
        limit = edge_now() + 4000;
        while (link.start_beats == starts && edge_now() < limit) begin
          @(posedge core_clk);
          #1.0;
        end
        check(link.start_beats != starts, "no start beat for the frame before a link reset");
        frame_start = edge_now();
        last_beat = frame_start + 20 * beats;
        for (int i = 0; i < reads; i++) ids[i] = reg_read_expect(REG_SCRATCH, 16'h0000, 16'hFFFF);

        // a symbol start for the reset write, preferring an offset not tried yet
        write_start = symbol_start(edge_now() + 31 + 5 * SYMBOL_CYCLES * reads);
        offset = 1000;
        for (int candidate = write_start; candidate + 6 * SYMBOL_CYCLES - last_beat <= last; candidate += SYMBOL_CYCLES) begin
          if (candidate + 6 * SYMBOL_CYCLES - last_beat < first) continue;
          if (offset == 1000 || !outcome.exists(candidate + 6 * SYMBOL_CYCLES - last_beat)) begin
            offset = candidate + 6 * SYMBOL_CYCLES - last_beat;
            write_start = candidate;
            if (!outcome.exists(offset)) break;
          end
        end
        if (offset == 1000) begin
          fail("no symbol start for a link reset at the end of the frame");
          break;
        end

        wait_symbol(write_start);
        quiet_link(1'b1);
        reg_write(REG_CONTROL, 16'h0002);
        reg_write(REG_CONTROL, 16'h0000);
        wait_edge(write_start + 6 * SYMBOL_CYCLES + 30);
        quiet_link(1'b0);
        cmd.wait_sent();
        wait_edge(edge_now() + 300);

        // every frame or read-back that the reset stopped is counted once
        whole = trigger_queue.size() == 0;
        if (!whole) begin
          outstanding_words -= trigger_queue[0].words;
          trigger_queue.delete();
        end
        answered = 0;
        for (int i = 0; i < reads; i++) begin
          if (readback_value.exists(ids[i])) answered++;
          else drop_readback(ids[i]);
        end
        // Lanes that were low anyway at the end of the frame hide a reset that cleared them there,
        // so such a frame may count either way.
        unclear = whole && link.low_from <= link.data_end_sample;
        expected = (whole ? 0 : 1) + reads - answered;
        reg_read(REG_LINK_DISCARDS, value);
        delta = int'(16'(value - discards));
        discards = value;
        check(delta == expected || (unclear && delta == expected + 1),
              $sformatf("link reset at offset %0d, %0d reads queued: LINK_DISCARDS +%0d, expected +%0d (frame received whole %0d, %0d reads answered)",
                        offset, reads, delta, expected, whole, answered));
        outcome[offset] = whole ? (unclear ? "u" : "w") : "c";

        if (residue < 0) residue = ((offset % 10) + 10) % 10;
        pass_done = 1'b1;
        for (int o = first; o <= last; o++) begin
          if (((o % 10) + 10) % 10 == residue && !outcome.exists(o)) pass_done = 1'b0;
        end
      end
    end

    line = "";
    for (int o = first; o <= last; o++) begin
      if (outcome.exists(o)) line = {line, outcome[o]};
      else begin
        line = {line, "-"};
        fail($sformatf("no link reset tried at offset %0d", o));
      end
    end
    $display("link resets at offsets %0d to %0d (c cut, w whole, u whole with a low tail): %s", first, last, line);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  // peak workload: full-rate ADC, every row at the hit limit, triggers paced by the link's drain
  task automatic run_peak();
    int frames_streamed;
    int newest;
    int last_triggered;
    int triggered;
    logic [15:0] misses;
    logic [15:0] overruns;
    logic [15:0] triggers;
    frames_streamed = 6;
    start(200.0);
    fill_and_wait(8'h50);

    for (int f = 0; f < frames_streamed; f++) push_frame(64, 12, 18);
    adc_idle(8);

    last_triggered = -1;
    triggered = 0;
    while (last_triggered < frames_streamed - 1) begin
      // newest frame that the chip has closed, while it is young enough not to be overwritten
      newest = -1;
      for (int f = 0; f < frames_streamed; f++) begin
        if (adc.issued >= frames[f].close_index + 4) newest = f;
      end
      if (newest > last_triggered && fifo_room() >= 256 &&
          (newest == frames_streamed - 1 || adc.issued < frames[newest].close_index + 1000)) begin
        send_trigger(newest, EXPECT_DATA);
        cmd.wait_sent();
        last_triggered = newest;
        triggered++;
      end
      core_cycles(60);
    end
    wait_frames_done(400_000.0);
    check(data_frames_checked == triggered, $sformatf("%0d frames checked of %0d triggered", data_frames_checked, triggered));

    reg_read(REG_MISSES, misses);
    reg_read(REG_OVERRUNS, overruns);
    reg_read(REG_TRIGGERS, triggers);
    $display("frames streamed %0d, triggered %0d", frames_streamed, triggered);
    $display("misses %0d", misses);
    $display("overruns %0d", overruns);
    check(misses == 0, "misses in the peak workload");
    check(overruns == 0, "overruns in the peak workload");
    check(int'(triggers) == triggered, $sformatf("TRIGGERS %0d, sent %0d", triggers, triggered));
    check(triggered >= 4, "fewer than four frames triggered");
  endtask

  // rows back to back at 19.75 ns; every row must come back
  task automatic run_rate();
    int frames_streamed;
    int rows;
    realtime span;
    int cycles;
    frames_streamed = 3;
    adc.period = 19.75;
    start(200.0);
    fill_and_wait(8'h50);

    for (int f = 0; f < frames_streamed; f++) push_frame(64, 12, 20);
    adc_idle(8);
    for (int f = 0; f < frames_streamed; f++) begin
      wait_closed(f, 200.0);
      check(fifo_room() >= 256, $sformatf("no room for frame %0d", f));
      send_trigger(f, EXPECT_DATA);
    end
    wait_frames_done(400_000.0);

    rows = adc.row_times.size();
    check(rows == 64 * frames_streamed, $sformatf("%0d rows streamed", rows));
    check(data_frames_checked == frames_streamed, "not every frame came back");
    if (rows > 1) begin
      span = adc.row_times[rows - 1] - adc.row_times[0];
      cycles = int'($ceil(span / real'(rows - 1) / core_period - 1.0e-6));
      $display("row spacing %0.3f ns over %0d rows", span / real'(rows - 1), rows);
      if (errors == 0 && link.errors == 0) $display("FIGURE row_cycles %0d", cycles);
    end
  endtask

  // common mode case computed by the reference model
  logic [31:0] case_config [0:15];
  logic [7:0]  case_pedestals [0:1023];
  logic [7:0]  case_pixels [0:16383];
  logic [63:0] case_expected [0:511];

  task automatic run_commonmode();
    int uploaded;
    int words;
    int number;
    logic [7:0] values [256];
    logic [7:0] pixels [256];
    for (int i = 0; i < 16; i++) case_config[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/commonmode/config.memh", case_config);
    $readmemh("tests/cases/commonmode/ped_rows.memh", case_pedestals);
    $readmemh("tests/cases/commonmode/pixels.memh", case_pixels);
    $readmemh("tests/cases/commonmode/expected.memh", case_expected);
    uploaded = int'(case_config[3]);
    words = int'(case_config[8]);
    number = int'(case_config[9]);
    if (uploaded > 4 || words > 512 || number > 1000) begin
      fail("common mode case files missing or malformed");
      return;
    end

    start(200.0);
    fill_and_wait(case_config[2][7:0]);
    reg_write(REG_PED_OFFSET, 16'(case_config[0]));
    reg_write(REG_THRESHOLD, 16'(case_config[1]));
    for (int u = 0; u < uploaded; u++) begin
      for (int ch = 0; ch < 256; ch++) values[ch] = case_pedestals[256 * u + ch];
      ped_row(int'(case_config[4 + u]), values, 256, 1'b1);
    end
    cmd.wait_sent();
    core_cycles(200);

    // frames before the case's number
    for (int f = 0; f < number; f++) begin
      make_row(0, 40, 0, pixels);
      adc_row(pixels, 1'b1, 32);
    end
    for (int r = 0; r < 64; r++) begin
      for (int ch = 0; ch < 256; ch++) pixels[ch] = case_pixels[256 * r + ch];
      adc_row(pixels, r == 0, 32);
    end
    adc_idle(8);

    check(frames[number].words.size() == words,
          $sformatf("bench reference has %0d words, the case %0d", frames[number].words.size(), words));
    for (int i = 0; i < words && i < frames[number].words.size(); i++) begin
      if (frames[number].words[i] !== case_expected[i]) begin
        fail($sformatf("bench reference word %0d %h, case %h", i, frames[number].words[i], case_expected[i]));
        break;
      end
    end

    wait_closed(number, 500.0);
    send_trigger(number, EXPECT_DATA);
    wait_frames_done(200_000.0);
    if (checked_frames.size() > 0) begin
      LinkFrame frame;
      frame = checked_frames[checked_frames.size() - 1];
      check(frame.payload.size() == words, $sformatf("%0d payload words, case %0d", frame.payload.size(), words));
      for (int i = 0; i < words && i < frame.payload.size(); i++) begin
        if (frame.payload[i] !== case_expected[i]) begin
          fail($sformatf("payload word %0d %h, case %h", i, frame.payload[i], case_expected[i]));
          break;
        end
      end
    end else begin
      fail("no data frame for the common mode case");
    end

    // a frame whose rows have their common mode in every coarse bin, 0 to 252 in steps of 4
    fill_and_wait(8'h20);
    wait_adc_idle();
    number = next_frame;
    for (int r = 0; r < 64; r++) begin
      make_row(r, 4 * r, $urandom_range(6), pixels);
      adc_row(pixels, r == 0, 32);
    end
    adc_idle(8);
    wait_closed(number, 500.0);
    send_trigger(number, EXPECT_DATA);
    wait_frames_done(200_000.0);
    reg_check(REG_LAST_MEDIAN, 16'(last_median));
  endtask

  // triggers with the FIFO full, late enough for the ring writer to overwrite the frame
  task automatic run_overwrite();
    logic [15:0] value;
    start(200.0);
    fill_and_wait(8'h50);
    for (int f = 0; f < 5; f++) push_frame(64, 12, 12);
    adc_idle(8);

    wait_closed(0, 1000.0);
    send_trigger(0, EXPECT_DATA);
    send_trigger(0, EXPECT_DATA);

    // 5 us before frame 1 closes, with frame 0 still whole but no room for a copy
    while (int'(frames[1].close_index) - int'(adc.issued) > 250) @(posedge core_clk);
    send_trigger(0, EXPECT_MISS);

    wait_closed(1, 1000.0);
    send_trigger(1, EXPECT_DATA);

    wait_closed(2, 3000.0);
    send_trigger(0, EXPECT_MISS);
    send_trigger(7, EXPECT_MISS);

    // frames 3 and 4 fill the ring exactly, so frame 3 is within the copy margin
    wait_closed(4, 1000.0);
    send_trigger(3, EXPECT_MISS);
    send_trigger(4, EXPECT_DATA);
    wait_frames_done(400_000.0);

    reg_check(REG_MISSES, 16'd4);
    reg_check(REG_TRIGGERS, 16'd8);
    reg_check(REG_OVERRUNS, 16'd0);
    check(misses_seen == 4, $sformatf("%0d miss frames, expected 4", misses_seen));
  endtask

  // receiver soft reset in mid-row and mid-frame, swept over an ADC cycle
  task automatic run_rxreset();
    int iterations;
    int rows;
    int target;
    int number;
    logic [7:0] pixels [256];
    iterations = 8;
    start(200.0);
    fill_and_wait(8'h50);

    for (int i = 0; i < iterations; i++) begin
      wait_adc_idle();
      core_cycles(20);
      adc.pause(2.5 * i);
      rows = 7 + i % 3;
      number = next_frame;
      push_frame(rows + 1, 3, 6);
      if (i % 4 == 3) adc_idle(150);

      // raw rows the receiver sees during and after its reset
      model_on = 1'b0;
      for (int r = 0; r < 4; r++) begin
        make_row(r, 40, 3, pixels);
        adc_row(pixels, 1'b0, 32);
      end
      model_on = 1'b1;

      // copy of the open frame, waiting for its records
      while (adc.issued < frames[number].open_index + 40) @(posedge core_clk);
      send_trigger(number, EXPECT_DATA);
      cmd.wait_sent();

      // the write ends in row rows-1 (mid-row) or at a row boundary, less the packet time
      if (i % 4 == 3) target = int'(frames[number].open_index) + 32 * (rows + 1) + 60;
      else target = int'(frames[number].open_index) + 32 * (rows - 1) + (5 + 7 * i) % 32;
      while (int'(adc.issued) < target - 82) @(posedge core_clk);
      reg_write(REG_CONTROL, 16'h0001);
      $display("rx_reset %0d queued at word %0d, target %0d (row %0d word %0d)", i, adc.issued - frames[number].open_index,
               target - frames[number].open_index, (target - frames[number].open_index) / 32, (target - frames[number].open_index) % 32);
      cmd.wait_sent();
      $display("rx_reset %0d set at word %0d, ADC phase %0.2f ns", i, adc.issued - frames[number].open_index, $realtime - adc.last_edge);
      reg_write(REG_CONTROL, 16'h0000);
      model_cut();
      void'(reg_read_expect(REG_STATUS, 16'h0000, 16'h0060));
      void'(reg_read_expect(REG_CONTROL, 16'h0000, 16'hFFFF));
      cmd.wait_sent();
      wait_frames_done(100_000.0);
    end

    // later frames continue
    wait_adc_idle();
    number = next_frame;
    push_frame(64, 2, 5);
    adc_idle(8);
    wait_closed(number, 500.0);
    send_trigger(number, EXPECT_DATA);
    wait_frames_done(200_000.0);
    reg_check(REG_SHORT_FRAMES, 16'(count_short_frames));
    reg_check(REG_FRAMES, 16'(count_frames));
    reg_check(REG_BAD_ROWS, 16'(count_bad_rows + cut_bad_rows));
  endtask

  // link soft reset while a frame is sent, while a copy runs, and with a trigger queued
  task automatic run_linkreset();
    start(200.0);
    fill_and_wait(8'h50);
    for (int f = 0; f < 4; f++) push_frame(64, 12, 12);
    adc_idle(8);

    // frame 0 cut while it is sent
    wait_closed(0, 1000.0);
    send_trigger(0, EXPECT_DISCARD);
    cmd.wait_sent();
    #20000.0;
    quiet_link(1'b1);
    reg_write(REG_CONTROL, 16'h0002);
    reg_write(REG_CONTROL, 16'h0000);
    cmd.wait_sent();
    quiet_link(1'b0);
    void'(reg_read_expect(REG_STATUS, 16'h0000, 16'h0040));
    outstanding_words = 0;

    // frame 1 cut while it is copied
    wait_closed(1, 1000.0);
    quiet_link(1'b1);
    send_trigger(1, EXPECT_DISCARD);
    reg_write(REG_CONTROL, 16'h0002);
    reg_write(REG_CONTROL, 16'h0000);
    cmd.wait_sent();
    quiet_link(1'b0);
    outstanding_words = 0;

    // frame 2 twice in the FIFO, the third trigger waits in the queue and survives
    wait_closed(2, 1000.0);
    send_trigger(2, EXPECT_DISCARD);
    send_trigger(2, EXPECT_DISCARD);
    send_trigger(2, EXPECT_DATA);
    cmd.wait_sent();
    #10000.0;
    quiet_link(1'b1);
    reg_write(REG_CONTROL, 16'h0002);
    reg_write(REG_CONTROL, 16'h0000);
    cmd.wait_sent();
    quiet_link(1'b0);
    outstanding_words = 256;

    wait_frames_done(200_000.0);
    reg_check(REG_LINK_DISCARDS, 16'd4);
    reg_check(REG_TRIGGERS, 16'd5);
    reg_check(REG_MISSES, 16'd0);
    check(discards_seen == 4, $sformatf("%0d frames discarded, expected 4", discards_seen));

    // Test mode masks the soft resets. A copy that link_reset holds back runs while test_mode
    // is high, and the reset discards the copied frame once test_mode falls again. The ADC bus is
    // held at 0 meanwhile, since test mode clocks the capture flops with core_clk, which would
    // catch the bus glitches as words.
    wait_closed(3, 1000.0);
    quiet_link(1'b1);
    reg_write(REG_CONTROL, 16'h0002);
    send_trigger(3, EXPECT_DISCARD);
    cmd.wait_sent();
    wait_adc_idle();
    adc.quiet = 1'b1;
    #2000.0;
    test_mode = 1'b1;
    #10000.0;
    test_mode = 1'b0;
    #2000.0;
    adc.quiet = 1'b0;
    reg_write(REG_CONTROL, 16'h0000);
    cmd.wait_sent();
    quiet_link(1'b0);
    wait_frames_done(100_000.0);
    reg_check(REG_LINK_DISCARDS, 16'd5);
    reg_check(REG_TRIGGERS, 16'd6);
    check(discards_seen == 5, $sformatf("%0d frames discarded, expected 5", discards_seen));

    // link resets on every core edge across the end of a frame, with read-backs queued behind it
    link_reset_sweep();
  endtask

  // rows and frames of the wrong length
  task automatic run_framing();
    logic [7:0] pixels [256];
    int number;
    int first;
    start(200.0);
    fill_and_wait(8'h50);

    // frame 0: short row, long row, lost row strobe, then no frame marker for two rows
    for (int r = 0; r < 64; r++) begin
      make_row(r, 40, $urandom_range(4), pixels);
      case (r)
        3: adc_row(pixels, 1'b0, 20);
        7: adc_row(pixels, 1'b0, 40);
        11: adc_row(pixels, 1'b0, 64);
        default: adc_row(pixels, r == 0, 32);
      endcase
    end
    for (int r = 0; r < 2; r++) begin
      make_row(r, 40, 2, pixels);
      adc_row(pixels, 1'b0, 32);
    end

    // frame 1 closed early by a frame marker
    for (int r = 0; r < 10; r++) begin
      make_row(r, 40, $urandom_range(4), pixels);
      adc_row(pixels, r == 0, 32);
    end

    // frame 2: ADC clock stopped in row 3, which ends at word 20
    for (int r = 0; r < 8; r++) begin
      make_row(r, 40, $urandom_range(4), pixels);
      if (r == 4) adc.pause(3000.0);
      adc_row(pixels, r == 0, r == 3 ? 20 : 32);
    end

    // frame 3: ADC clock stopped in the middle of row 1, which then completes
    for (int r = 0; r < 3; r++) begin
      make_row(r, 40, $urandom_range(4), pixels);
      if (r == 1) begin
        logic [63:0] word;
        for (int w = 0; w < 32; w++) begin
          for (int k = 0; k < 8; k++) word[8 * k +: 8] = pixels[8 * w + k];
          if (w == 10) adc.pause(2000.0);
          adc_cycle(1'b1, w == 0, word);
        end
      end else begin
        adc_row(pixels, r == 0, 32);
      end
    end
    adc_idle(8);

    for (int f = 0; f < 3; f++) begin
      wait_closed(f, 500.0);
      send_trigger(f, EXPECT_DATA);
    end
    wait_frames_done(300_000.0);
    check(count_bad_rows == 4 && count_extra_rows == 2 && count_short_frames == 2 && count_frames == 4,
          "bench stream does not hold the planned faults");
    reg_check(REG_FRAMES, 16'(count_frames));
    reg_check(REG_BAD_ROWS, 16'(count_bad_rows));
    reg_check(REG_EXTRA_ROWS, 16'(count_extra_rows));
    reg_check(REG_SHORT_FRAMES, 16'(count_short_frames));
    reg_check(REG_STATUS, 16'h0004, 16'h0004);
    reg_check(REG_LAST_MEDIAN, 16'(last_median));

    // frame numbers past 4095, counted up with frames of one short row
    wait_adc_idle();
    while (next_frame < 4095) begin
      adc_row(pixels, 1'b1, 1);
      adc_idle(2);
    end

    // Frame 4095 ends with a full row and three short rows, whose records wait for the full row's
    // median while frame 4096 opens, so the frame number's bit 12 changes under queued row ends.
    // The short rows in front place the full row's token at entry 2 of the eight-entry token queue
    // of the common-mode unit, and the tokens behind it fill entries 3 to 6.
    first = (8 - stream_events % 8) % 8;
    for (int r = 0; r < first; r++) begin
      adc_row(pixels, r == 0, 1);
      adc_idle(1);
    end
    make_row(first, 40, 3, pixels);
    adc_row(pixels, first == 0, 32);
    for (int r = 0; r < 3; r++) begin
      adc_row(pixels, 1'b0, 1);
      adc_idle(1);
    end
    push_frame(3, 2, 4);
    push_frame(1, 0, 0);
    adc_idle(8);
    for (int f = 4094; f <= 4096; f++) begin
      wait_closed(f, 500.0);
      send_trigger(f, EXPECT_DATA);
    end
    wait_frames_done(100_000.0);
    reg_check(REG_FRAMES, 16'(count_frames));
    reg_check(REG_BAD_ROWS, 16'(count_bad_rows));
    reg_check(REG_SHORT_FRAMES, 16'(count_short_frames));
  endtask

  // rst_n high from time 0 with both clocks running, so the chip runs from its start state and
  // takes some raw ADC cycles and line noise before its first reset
  task automatic power_up();
    link.clock_period = 2.0 * core_period;
    link.enabled = 1'b1;
    quiet_link(1'b1);
    adc.running = 1'b1;
    model_on = 1'b0;
    for (int i = 0; i < 12; i++) adc_cycle(1'($urandom()), 1'($urandom()), {$urandom(), $urandom()});
    model_on = 1'b1;
    wait_adc_idle();
    wait_ns(real'($urandom_range(200, 100)));
  endtask

  // every register at its reset value, before any ADC traffic
  task automatic check_reset_values();
    logic [15:0] value;
    reg_check(REG_ID, 16'hD4B1);
    reg_check(REG_CONTROL, 16'h0000);
    reg_check(REG_PED_OFFSET, 16'd32);
    reg_check(REG_THRESHOLD, 16'd10);
    reg_check(REG_STATUS, 16'h0002);
    reg_read(REG_CMD_PHASE, value);
    check(value <= 16'd2, $sformatf("CMD_PHASE %h after reset", value));
    for (int a = REG_FRAMES; a <= REG_BIST_FAIL; a++) reg_check(8'(a), 16'h0000);
  endtask

  // Every reset at its minimum length, alone and together, first from the start state and then in
  // mid-traffic: while a frame is on the links and the next one streams in. A soft reset lasts
  // one write packet, the shortest that the command lane can give.
  task automatic run_resets();
    logic [7:0] pixels [256];
    logic [7:0] repeated_rows [3][256];
    logic [15:0] value;
    int number;
    int discards;
    bit chip;
    bit rx;
    bit lnk;

    power_up();
    start(100.0);
    check_reset_values();
    fill_and_wait(8'h50);
    discards = 0;

    // rst_n alone, all three together, rx_reset, link_reset, both soft resets, then the first two again
    for (int j = 0; j < 7; j++) begin
      chip = (j == 0) || (j == 1) || (j == 5) || (j == 6);
      rx = (j == 1) || (j == 2) || (j == 4) || (j == 6);
      lnk = (j == 1) || (j == 3) || (j == 4) || (j == 6);

      // values that rst_n must clear, written before the traffic so that its rows see them
      if (chip) begin
        reg_write(REG_PED_OFFSET, 16'd40);
        reg_write(REG_THRESHOLD, 16'd12);
        reg_write(REG_SCRATCH, 16'h1234);
        cmd.wait_sent();
        core_cycles(20);
      end

      // traffic: a frame on its way out, a frame streaming
      wait_adc_idle();
      number = next_frame;
      push_frame(6, 12, 12);
      push_frame(24, 3, 6);
      wait_closed(number, 300.0);
      send_trigger(number, (lnk && !chip) ? EXPECT_DISCARD : EXPECT_DATA);
      cmd.wait_sent();
      while (!(link.in_frame && link.current_is_data)) @(posedge core_clk);
      core_cycles(15 * j);

      $display("%0t: reset case %0d: rst_n %0d, rx_reset %0d, link_reset %0d", $realtime, j, chip, rx, lnk);

      // soft resets, held for one packet or until rst_n
      if (rx || lnk) begin
        if (lnk) quiet_link(1'b1);
        reg_write(REG_CONTROL, {14'd0, lnk, rx});
        if (chip) begin
          cmd.wait_sent();
          core_cycles(50);
        end else begin
          reg_write(REG_CONTROL, 16'h0000);
          cmd.wait_sent();
        end
      end

      if (!chip) begin
        if (rx) model_cut();
        if (lnk) begin
          quiet_link(1'b0);
          outstanding_words = 0;
          discards++;
        end
        void'(reg_read_expect(REG_CONTROL, 16'h0000, 16'hFFFF));
        void'(reg_read_expect(REG_STATUS, 16'h0002, 16'h0062));

        // the next frame goes through whole
        wait_adc_idle();
        number = next_frame;
        push_frame(5, 2, 6);
        push_frame(1, 0, 0);
        adc_idle(4);
        wait_closed(number, 300.0);
        send_trigger(number, EXPECT_DATA);
        wait_frames_done(100_000.0);
        reg_check(REG_LINK_DISCARDS, 16'(discards));
        continue;
      end

      // rst_n at a swept phase of the ADC clock
      @(posedge adc_clk);
      #(3.3 * j + 0.2);
      adc.flush();
      quiet_link(1'b1);
      cmd.flush();
      training_arrival();
      rst_n = 1'b0;
      #100.0;
      rst_n = 1'b1;
      $display("reset %0d released at ADC phase %0.2f ns", j, $realtime - adc.last_edge);
      trigger_queue.delete();
      readback_queue.delete();
      outstanding_words = 0;
      trigger_count = 0;
      discards = 0;
      offset = 8'd32;
      threshold = 8'd10;
      model_reset();

      // first ADC cycle after release is a frame marker; the same rows follow a second marker,
      // so frame 0 holds these rows whichever marker the receiver takes first
      for (int r = 0; r < 3; r++) begin
        make_row(r, 40, 4, pixels);
        for (int ch = 0; ch < 256; ch++) repeated_rows[r][ch] = pixels[ch];
      end
      for (int m = 0; m < 2; m++) begin
        for (int r = 0; r < 3; r++) begin
          for (int ch = 0; ch < 256; ch++) pixels[ch] = repeated_rows[r][ch];
          adc_row(pixels, r == 0, 32);
        end
      end
      // a third marker closes frame 0; its row repeats the last one, so LAST_MEDIAN stays
      model_on = 1'b0;
      adc_row(pixels, 1'b1, 32);
      model_on = 1'b1;
      adc_idle(4);
      quiet_link(1'b0);
      link.expect_reset_start();

      // the state after a clean reset, with the rows above counted
      wait_training();
      reg_check(REG_CONTROL, 16'h0000);
      reg_check(REG_PED_OFFSET, 16'd32);
      reg_check(REG_THRESHOLD, 16'd10);
      reg_check(REG_STATUS, 16'h0006, 16'h007F);
      reg_check(REG_SCRATCH, 16'h0000);
      reg_read(REG_FRAMES, value);
      check(value == 16'd2 || value == 16'd3, $sformatf("FRAMES %0d after reset", value));
      reg_check(REG_EXTRA_ROWS, value == 16'd2 ? 16'd2 : 16'd0);
      reg_check(REG_SHORT_FRAMES, value - 16'd1);
      for (int a = REG_BAD_ROWS; a <= REG_LINK_DISCARDS; a++) begin
        if (a != REG_EXTRA_ROWS && a != REG_SHORT_FRAMES) reg_check(8'(a), 16'h0000);
      end
      reg_check(REG_LAST_MEDIAN, 16'(last_median));
      reg_check(REG_BIST_FAIL, 16'h0000);
      send_trigger(0, EXPECT_DATA);
      wait_frames_done(100_000.0);
      reg_check(REG_TRIGGERS, 16'd1);
    end

    // a miss frame waits while the link is in reset and goes out after four idle beats
    quiet_link(1'b1);
    reg_write(REG_CONTROL, 16'h0002);
    send_trigger(16'h7000, EXPECT_MISS);
    cmd.wait_sent();
    quiet_link(1'b0);
    reg_write(REG_CONTROL, 16'h0000);
    cmd.wait_sent();
    wait_frames_done(100_000.0);
    check(link.early_starts == 0, "a frame started less than four beats after a link reset");
    reg_check(REG_LINK_DISCARDS, 16'h0000);
    reg_check(REG_MISSES, 16'd1);
  endtask

  // pedestal uploads, fills and the fill-busy rejection
  task automatic run_pedestal();
    logic [7:0] values [256];
    logic [7:0] pixels [256];
    int number;
    int first_background;
    start(200.0);
    fill_and_wait(8'h30);

    for (int ch = 0; ch < 256; ch++) values[ch] = 8'($urandom_range(8'h70, 8'h10));
    ped_row(5, values, 256, 1'b1);
    for (int ch = 0; ch < 256; ch++) values[ch] = 8'($urandom_range(8'h70, 8'h10));
    ped_row(40, values, 256, 1'b1);
    cmd.wait_sent();
    core_cycles(100);

    // frame 0 through the uploaded rows, with clamping at both ends in row 5
    number = next_frame;
    for (int r = 0; r < 64; r++) begin
      make_row(r, 40, $urandom_range(8, 2), pixels);
      if (r == 5) begin
        for (int ch = 0; ch < 8; ch++) pixels[ch] = 8'd0;
        for (int ch = 100; ch < 104; ch++) pixels[ch] = 8'd255;
      end
      adc_row(pixels, r == 0, 32);
    end
    adc_idle(8);
    wait_closed(number, 500.0);
    send_trigger(number, EXPECT_DATA);
    wait_frames_done(100_000.0);

    // another offset and threshold
    reg_write(REG_PED_OFFSET, 16'd8);
    reg_write(REG_THRESHOLD, 16'd6);
    cmd.wait_sent();
    number = next_frame;
    push_frame(64, 0, 10);
    adc_idle(8);
    wait_closed(number, 500.0);
    send_trigger(number, EXPECT_DATA);
    wait_frames_done(100_000.0);
    reg_write(REG_PED_OFFSET, 16'd32);
    reg_write(REG_THRESHOLD, 16'd10);
    cmd.wait_sent();

    // background traffic, never triggered, while the table changes
    first_background = next_frame;
    for (int f = 0; f < 5; f++) push_frame(64, 4, 8);

    // an upload whose opcode arrives during a fill is rejected
    ped_fill(8'h20);
    void'(reg_read_expect(REG_STATUS, 16'h0001, 16'h0001));
    for (int ch = 0; ch < 256; ch++) values[ch] = 8'($urandom());
    ped_row(9, values, 256, 1'b0);
    cmd.wait_sent();

    // an upload sent 8 us after the end of a fill packet is accepted
    ped_fill(8'h28);
    cmd.wait_sent();
    commas(32);
    for (int ch = 0; ch < 256; ch++) values[ch] = 8'($urandom_range(8'h60, 8'h08));
    ped_row(9, values, 256, 1'b1);

    // a row packet cut after 20 pedestals keeps its first two words
    for (int ch = 0; ch < 256; ch++) values[ch] = 8'($urandom_range(8'h60, 8'h08));
    ped_row(20, values, 20, 1'b1);
    cmd.wait_sent();
    wait_adc_idle();
    core_cycles(200);

    number = next_frame;
    push_frame(64, 2, 8);
    adc_idle(8);
    wait_closed(number, 500.0);
    send_trigger(number, EXPECT_DATA);
    wait_frames_done(100_000.0);
    reg_check(REG_PED_REJECTS, 16'd1);
    reg_check(REG_CMD_ERRORS, 16'd1);
    reg_check(REG_STATUS, 16'h0000, 16'h0001);
  endtask

  // reset values, access rules, read-back order, counters and the read-back queue
  task automatic run_registers();
    logic [7:0] pixels [256];
    logic [15:0] value;
    int number;
    int first;
    int ids [4];
    start(200.0);

    // reset values
    reg_check(REG_ID, 16'hD4B1);
    reg_check(REG_CONTROL, 16'h0000);
    reg_check(REG_PED_OFFSET, 16'd32);
    reg_check(REG_THRESHOLD, 16'd10);
    reg_check(REG_STATUS, 16'h0002);
    reg_read(REG_CMD_PHASE, value);
    check(value <= 16'd2, $sformatf("CMD_PHASE %h", value));
    for (int a = REG_FRAMES; a <= REG_BIST_FAIL; a++) reg_check(8'(a), 16'h0000);
    reg_check(8'h13, 16'h0000);
    reg_check(8'h7F, 16'h0000);
    reg_check(8'hFF, 16'h0000);

    // a trigger during a hold is counted; the hold stops a test, so the table is loaded after it
    refused_trigger();
    reg_check(REG_BIST_REFUSALS, 16'h0001);
    fill_and_wait(8'h40);

    // access rules
    reg_write(REG_SCRATCH, 16'hA5C3);
    reg_check(REG_SCRATCH, 16'hA5C3);
    reg_write(REG_PED_OFFSET, 16'h1234);
    reg_check(REG_PED_OFFSET, 16'h0034);
    reg_write(REG_THRESHOLD, 16'hFF0C);
    reg_check(REG_THRESHOLD, 16'h000C);
    reg_write(REG_CONTROL, 16'hFFF0);
    reg_check(REG_CONTROL, 16'h0000);
    reg_write(REG_ID, 16'h0000);
    reg_write(REG_STATUS, 16'hFFFF);
    reg_write(REG_FRAMES, 16'h1234);
    reg_write(REG_LAST_MEDIAN, 16'h00FF);
    reg_write(REG_BIST_FAIL, 16'h03FF);
    reg_write(REG_BIST_REFUSALS, 16'h1234);
    reg_write(8'h20, 16'h5555);
    reg_check(REG_ID, 16'hD4B1);
    reg_check(REG_STATUS, 16'h0002);
    reg_check(REG_FRAMES, 16'h0000);
    reg_check(REG_LAST_MEDIAN, 16'h0000);
    reg_check(REG_BIST_FAIL, 16'h0000);
    reg_check(REG_BIST_REFUSALS, 16'h0001);
    reg_check(8'h20, 16'h0000);

    // reads return the value after every earlier write, in request order
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_SCRATCH, 16'(16'h1111 * (i + 1)));
      void'(reg_read_expect(REG_SCRATCH, 16'(16'h1111 * (i + 1)), 16'hFFFF));
    end
    reg_write(REG_PED_OFFSET, 16'd32);
    reg_write(REG_THRESHOLD, 16'd10);
    cmd.wait_sent();
    wait_frames_done(50_000.0);

    // counters: three frames, the first two closed early, one short row
    first = next_frame;
    make_row(0, 40, 3, pixels);
    adc_row(pixels, 1'b1, 32);
    make_row(1, 40, 3, pixels);
    adc_row(pixels, 1'b0, 10);
    make_row(0, 40, 3, pixels);
    adc_row(pixels, 1'b1, 32);
    make_row(0, 40, 3, pixels);
    adc_row(pixels, 1'b1, 32);
    adc_idle(8);
    wait_adc_idle();
    core_cycles(400);

    // the copy of open frame 2 waits, four triggers queue behind it, the next is dropped
    send_trigger(first + 2, EXPECT_DATA);
    send_trigger(first, EXPECT_DATA);
    send_trigger(first + 1, EXPECT_DATA);
    send_trigger(first, EXPECT_DATA);
    send_trigger(first + 1, EXPECT_DATA);
    packet_start(OP_TRIGGER);
    cmd.push(1'b0, 8'h00, 2'd0);
    cmd.push(1'b0, 8'(first), 2'd0);
    packet_end();
    packet_start(8'h7E);
    packet_end();
    cmd.wait_sent();
    core_cycles(200);
    reg_check(REG_OVERRUNS, 16'd1);
    reg_check(REG_STATUS, 16'h0004, 16'h0004);

    // close frame 2 by the next marker
    make_row(0, 40, 3, pixels);
    adc_row(pixels, 1'b1, 32);
    adc_idle(8);
    wait_frames_done(100_000.0);
    send_trigger(first + 9, EXPECT_MISS);
    wait_frames_done(100_000.0);

    reg_check(REG_FRAMES, 16'd4);
    reg_check(REG_BAD_ROWS, 16'd1);
    reg_check(REG_EXTRA_ROWS, 16'd0);
    reg_check(REG_SHORT_FRAMES, 16'd3);
    reg_check(REG_TRIGGERS, 16'd6);
    reg_check(REG_MISSES, 16'd1);
    reg_check(REG_OVERRUNS, 16'd1);
    reg_check(REG_CMD_ERRORS, 16'd1);
    reg_check(REG_PED_REJECTS, 16'd0);
    reg_check(REG_LINK_DISCARDS, 16'd0);
    reg_check(REG_LAST_MEDIAN, 16'(last_median));
    reg_check(REG_BIST_REFUSALS, 16'h0001);

    // clear counters, then count again
    reg_write(REG_CONTROL, 16'h0008);
    reg_check(REG_CONTROL, 16'h0000);
    for (int a = REG_FRAMES; a <= REG_LINK_DISCARDS; a++) reg_check(8'(a), 16'h0000);
    reg_check(REG_BIST_REFUSALS, 16'h0000);
    packet_start(8'h00);
    packet_end();
    reg_check(REG_CMD_ERRORS, 16'd1);

    // read-back queue full while a data frame is sent; answers go ahead of the next data frame
    number = next_frame;
    push_frame(64, 12, 12);
    adc_idle(8);
    wait_closed(number, 500.0);
    send_trigger(number, EXPECT_DATA);
    send_trigger(number, EXPECT_DATA);
    cmd.wait_sent();
    while (!(link.in_frame && link.current_is_data && link.current_words > 10)) @(posedge core_clk);
    reg_write(REG_SCRATCH, 16'h0BAD);
    for (int i = 0; i < 4; i++) ids[i] = reg_read_expect(REG_SCRATCH, 16'h0BAD, 16'hFFFF);
    reg_read_dropped(REG_SCRATCH);
    reg_read_dropped(REG_ID);
    cmd.wait_sent();
    wait_frames_done(200_000.0);
    if (checked_frames.size() >= 2) begin
      LinkFrame first_frame;
      LinkFrame second_frame;
      first_frame = checked_frames[checked_frames.size() - 2];
      second_frame = checked_frames[checked_frames.size() - 1];
      for (int i = 0; i < 4; i++) begin
        check(readback_time[ids[i]] > first_frame.end_time && readback_time[ids[i]] < second_frame.start_time,
              "read-back not sent between the two data frames");
      end
    end
    reg_check(REG_LINK_DISCARDS, 16'd2);
    reg_check(REG_SHORT_FRAMES, 16'd1);

    // retraining keeps the lane working
    retrain();
    reg_check(REG_CONTROL, 16'h0000);
    reg_check(REG_SCRATCH, 16'h0BAD);

    // EXTRA_ROWS counts to 0xFFFE, stops at 0xFFFF and clears: rows of one word, back to back,
    // with no frame open
    wait_adc_idle();
    for (int i = count_extra_rows; i < 16'hFFFE; i++) adc_cycle(1'b1, 1'b1, {$urandom(), $urandom()});
    adc_idle(2);
    wait_adc_idle();
    core_cycles(20);
    reg_check(REG_EXTRA_ROWS, 16'hFFFE);
    for (int step = 0; step < 2; step++) begin
      for (int i = 0; i < 3; i++) adc_cycle(1'b1, 1'b1, {$urandom(), $urandom()});
      adc_idle(2);
      wait_adc_idle();
      core_cycles(20);
      reg_check(REG_EXTRA_ROWS, 16'hFFFF);
    end
    check(count_extra_rows == 65540, $sformatf("bench sent %0d extra rows", count_extra_rows));
    reg_check(REG_BAD_ROWS, 16'd0);
    reg_write(REG_CONTROL, 16'h0008);
    reg_check(REG_EXTRA_ROWS, 16'h0000);
  endtask

  // training phases and arrival delays, then the packet errors
  task automatic run_cmdlane();
    realtime training_delay [3][2] = '{'{0.0, 8.5}, '{8.2, 4.0}, '{12.0, 6.0}};
    logic [15:0] value;
    logic [15:0] scratch;
    int errors_expected;
    start(200.0);
    fill_and_wait(8'h50);

    for (int p = 0; p < 3; p++) begin
      for (int t = 0; t < 2; t++) begin
        cmd.delay_min = training_delay[p][t];
        cmd.delay_max = training_delay[p][t];
        if (t == 0) begin
          quiet_link(1'b1);
          cmd.flush();
          rst_n = 1'b0;
          #150.0;
          cmd.phase = p;
          #100.0;
          rst_n = 1'b1;
          trigger_queue.delete();
          readback_queue.delete();
          trigger_count = 0;
          quiet_link(1'b0);
          model_reset();
        end else begin
          cmd.delay_min = 0.0;
          cmd.delay_max = 12.0;
          reg_write(REG_CONTROL, 16'h0004);
          cmd.wait_sent();
          cmd.delay_min = training_delay[p][t];
          cmd.delay_max = training_delay[p][t];
        end
        wait_training();
        reg_read(REG_CMD_PHASE, value);
        $display("bit phase %0d, arrival %0.1f ns: CMD_PHASE %0d", p, training_delay[p][t], value);
        check(value <= 16'd2, "CMD_PHASE out of range");

        // arrival anywhere in 0..12 ns after training
        cmd.delay_min = 0.0;
        cmd.delay_max = 12.0;
        for (int i = 0; i < 4; i++) begin
          scratch = 16'($urandom());
          reg_write(REG_SCRATCH, scratch);
          reg_check(REG_SCRATCH, scratch);
        end
        reg_check(REG_CMD_ERRORS, 16'd0);
      end
    end

    // packet errors, each discarded and counted once
    scratch = 16'h600D;
    reg_write(REG_SCRATCH, scratch);
    errors_expected = 0;

    packet_start(OP_WRITE);
    cmd.push(1'b0, REG_SCRATCH, 2'd0);
    cmd.push(1'b0, 8'h12, 2'd1);
    cmd.push(1'b0, 8'h34, 2'd0);
    packet_end();
    commas(4);
    errors_expected++;

    packet_start(OP_WRITE);
    cmd.push(1'b0, REG_SCRATCH, 2'd0);
    cmd.push(1'b0, 8'h00, 2'd2);
    cmd.push(1'b0, 8'h34, 2'd0);
    packet_end();
    commas(4);
    errors_expected++;

    // wrong lengths
    packet_start(OP_WRITE);
    cmd.push(1'b0, REG_SCRATCH, 2'd0);
    cmd.push(1'b0, 8'h12, 2'd0);
    packet_end();
    packet_start(OP_WRITE);
    cmd.push(1'b0, REG_SCRATCH, 2'd0);
    cmd.push(1'b0, 8'h12, 2'd0);
    cmd.push(1'b0, 8'h34, 2'd0);
    cmd.push(1'b0, 8'h56, 2'd0);
    packet_end();
    packet_start(OP_READ);
    packet_end();
    packet_start(OP_READ);
    cmd.push(1'b0, REG_SCRATCH, 2'd0);
    cmd.push(1'b0, REG_SCRATCH, 2'd0);
    packet_end();
    packet_start(OP_TRIGGER);
    cmd.push(1'b0, 8'h00, 2'd0);
    packet_end();
    packet_start(OP_PED_FILL);
    packet_end();
    packet_start(OP_PED_ROW);
    cmd.push(1'b0, 8'd64, 2'd0);
    cmd.push(1'b0, 8'h11, 2'd0);
    packet_end();
    errors_expected += 7;

    // unknown opcodes
    packet_start(8'h00);
    cmd.push(1'b0, 8'h01, 2'd0);
    packet_end();
    packet_start(8'h12);
    packet_end();
    packet_start(8'hFF);
    cmd.push(1'b0, REG_SCRATCH, 2'd0);
    cmd.push(1'b0, 8'h12, 2'd0);
    cmd.push(1'b0, 8'h34, 2'd0);
    packet_end();
    errors_expected += 3;

    // another control character inside a packet
    packet_start(OP_WRITE);
    cmd.push(1'b0, REG_SCRATCH, 2'd0);
    cmd.push(1'b1, K23_7, 2'd0);
    cmd.push(1'b0, 8'h34, 2'd0);
    packet_end();
    commas(2);
    errors_expected++;

    // a data character between packets
    cmd.push(1'b0, 8'h55, 2'd0);
    commas(2);
    errors_expected++;

    reg_check(REG_SCRATCH, scratch);
    reg_check(REG_CMD_ERRORS, 16'(errors_expected));
    reg_check(REG_TRIGGERS, 16'd0);
    reg_check(REG_STATUS, 16'h0002, 16'h0003);
    reg_write(REG_CONTROL, 16'h0008);
    reg_check(REG_CMD_ERRORS, 16'd0);
  endtask

  // memory BIST with the ADC streaming
  task automatic run_bist();
    int number;
    int done_cycles;
    int fail_seen;
    int done_seen;
    int refusals_total;
    int trigger_start;
    int trigger_end;
    int read_start;
    int read_end;
    int words;
    int unsigned starts;
    logic [15:0] discards;
    string trigger_outcomes;
    string fill_outcomes;
    string outcomes;
    logic [7:0] pixels [256];
    start(200.0);
    fill_and_wait(8'h50);

    // Short requests: one and two cycles, one that stops the march, and one with rst_n in it. None
    // uses up the test of its rst_n, so the full request after each runs the whole test.
    for (int variant = 0; variant < 4; variant++) begin
      if (variant == 1) fill_and_wait(8'h50);
      quiet_link(1'b1);
      case (variant)
        0: hold_window(edge_now() + 2, edge_now() + 3);
        1: hold_window(edge_now() + 2, edge_now() + 4);
        2: hold_window(edge_now() + 2, edge_now() + 1500);
        default: begin
          bist_en = 1'b1;
          core_cycles(300);
          chip_reset(100.0);
          core_cycles(300);
          bist_en = 1'b0;
          core_cycles(40);
          after_hold();
          quiet_link(1'b0);
          wait_training();
        end
      endcase
      core_cycles(100);
      reg_check(REG_STATUS, 16'h0000, 16'h0018);
      reg_check(REG_BIST_FAIL, 16'h0000);
      // stopped before the BIST enables rose, so the pedestal table is as it was
      if (variant < 2) table_frame(4);
      case (variant)
        0: full_test("a one-cycle request");
        1: full_test("a two-cycle request");
        2: full_test("a request that stopped the march");
        default: full_test("rst_n during a request");
      endcase
      chip_reset(200.0);
      model_reset();
      wait_training();
    end
    fill_and_wait(8'h50);

    number = next_frame;
    for (int f = 0; f < 3; f++) push_frame(64, 4, 8);
    wait_closed(number, 500.0);
    send_trigger(number, EXPECT_DATA);
    cmd.wait_sent();
    wait_frames_done(100_000.0);

    // raise the request in the middle of frame 1
    while (int'(adc.issued) < int'(frames[number + 1].open_index) + 700) @(posedge core_clk);
    #($urandom_range(8000) / 1000.0);
    quiet_link(1'b1);
    link.enabled = 1'b0;
    bist_en = 1'b1;
    core_cycles(100);
    done_cycles = 0;
    fail_seen = 0;
    done_seen = 0;
    while (done_seen < 200 && done_cycles < 12000) begin
      @(posedge lnk_clk);
      done_cycles += 2;
      if (lnk_data[1]) fail_seen++;
      if (lnk_data[0]) done_seen++;
      else if (done_seen > 0) fail("BIST done fell while bist_en is high");
    end
    $display("BIST done after about %0d core cycles", done_cycles - 400);
    check(done_seen > 0, "BIST never done");
    check(fail_seen == 0, "BIST fail on good macros");
    bist_en = 1'b0;

    // the stream kept running; the receiver restarts at the next frame marker
    wait_adc_idle();
    model_reset();
    trigger_queue.delete();
    readback_queue.delete();
    outstanding_words = 0;
    trigger_count = 0;
    core_cycles(20);
    link.enabled = 1'b1;
    quiet_link(1'b0);
    core_cycles(400);
    reg_check(REG_STATUS, 16'h000A, 16'h007B);
    reg_check(REG_BIST_FAIL, 16'h0000);

    // normal data taking, on a new pedestal table
    fill_and_wait(8'h50);
    number = next_frame;
    push_frame(64, 4, 8);
    adc_idle(8);
    wait_closed(number, 500.0);
    send_trigger(number, EXPECT_DATA);
    wait_frames_done(100_000.0);
    reg_check(REG_STATUS, 16'h000A, 16'h001B);

    // Three copies of a small frame, one on the lanes and two in the FIFO behind it. A hold that
    // starts then discards all three and counts them, as a link reset does.
    wait_adc_idle();
    number = next_frame;
    push_frame(24, 4, 8);
    push_frame(1, 0, 0);
    adc_idle(4);
    wait_closed(number, 300.0);
    reg_read(REG_LINK_DISCARDS, discards);
    words = frames[number].words.size();
    check(words >= 20 && 3 * words <= 512, $sformatf("frame of %0d words for the hold over queued frames", words));
    starts = link.start_beats;
    for (int i = 0; i < 3; i++) send_trigger(number, EXPECT_DISCARD);
    cmd.wait_sent();
    core_cycles(8 * words);
    hold_window(edge_now() + 2, edge_now() + 4);
    check(link.start_beats == starts + 1, $sformatf("hold over queued frames: %0d frames started, expected 1",
                                                    link.start_beats - starts));
    trigger_queue.delete();
    outstanding_words = 0;
    core_cycles(200);
    reg_check(REG_LINK_DISCARDS, 16'(discards + 16'd3));

    // commands on each core edge around both ends of the hold, which now only holds the units
    scratch_value = 16'hB157;
    reg_write(REG_SCRATCH, scratch_value);
    hold_sweep(HOLD_TRIGGER, 1'b0, -3, 8, trigger_outcomes);
    trigger_start = held_edge(trigger_outcomes, -3, 1'b0);
    hold_sweep(HOLD_FILL, 1'b0, -3, 8, fill_outcomes);
    check(fill_outcomes == trigger_outcomes, "fills and triggers refused on different edges at the start of the hold");
    refusals_total = 0;
    for (int i = 0; i < trigger_outcomes.len(); i++) refusals_total += int'(trigger_outcomes.getc(i) == "R");
    for (int i = 0; i < fill_outcomes.len(); i++) refusals_total += int'(fill_outcomes.getc(i) == "R");
    hold_sweep(HOLD_READ, 1'b0, -3, 10, outcomes);
    read_start = held_edge(outcomes, -3, 1'b0);
    for (int i = 0; i < outcomes.len(); i++) refusals_total += int'(outcomes.getc(i) == "R");
    hold_sweep(HOLD_TRIGGER, 1'b1, -5, 5, outcomes);
    trigger_end = held_edge(outcomes, -5, 1'b1);
    for (int i = 0; i < outcomes.len(); i++) refusals_total += int'(outcomes.getc(i) == "R");
    hold_sweep(HOLD_FILL, 1'b1, -5, 5, fill_outcomes);
    check(fill_outcomes == outcomes, "fills and triggers refused on different edges at the end of the hold");
    for (int i = 0; i < fill_outcomes.len(); i++) refusals_total += int'(fill_outcomes.getc(i) == "R");
    hold_sweep(HOLD_READ, 1'b1, -10, 5, outcomes);
    read_end = held_edge(outcomes, -10, 1'b1);
    for (int i = 0; i < outcomes.len(); i++) refusals_total += int'(outcomes.getc(i) == "R");

    // Held from the edge at which bist_hold rises, three edges after bist_en, to the release five
    // edges after bist_en falls, so the two runs of held offsets are two edges apart. A read-back
    // reaches the link one edge after a trigger reaches the frame manager.
    check(trigger_start - trigger_end == 2, $sformatf("held edges for triggers: last at offset %0d at the start, first at %0d at the end",
                                                      trigger_start, trigger_end));
    check(read_start == trigger_start + 1 && read_end == trigger_end + 1,
          $sformatf("held edges for reads at offsets %0d and %0d, for triggers at %0d and %0d",
                    read_start, read_end, trigger_start, trigger_end));

    // row packets on a known table, then a frame through every row that they wrote
    fill_and_wait(8'h50);
    hold_sweep(HOLD_ROW, 1'b0, 0, 7, outcomes);
    for (int i = 0; i < outcomes.len(); i++) refusals_total += int'(outcomes.getc(i) == "R");
    hold_sweep(HOLD_ROW, 1'b1, -3, 4, outcomes);
    for (int i = 0; i < outcomes.len(); i++) refusals_total += int'(outcomes.getc(i) == "R");
    row_packet_holds();
    refusals_total++;
    table_frame(pedestal_row);
    reg_check(REG_BIST_REFUSALS, 16'(refusals_total));

    // kept by both soft resets, cleared by clear_counters and by rst_n
    quiet_link(1'b1);
    reg_write(REG_CONTROL, 16'h0003);
    reg_write(REG_CONTROL, 16'h0000);
    cmd.wait_sent();
    model_cut();
    quiet_link(1'b0);
    reg_check(REG_BIST_REFUSALS, 16'(refusals_total));
    reg_write(REG_CONTROL, 16'h0008);
    reg_check(REG_BIST_REFUSALS, 16'h0000);
    refused_trigger();
    reg_check(REG_BIST_REFUSALS, 16'h0001);
    chip_reset(200.0);
    model_reset();
    wait_training();
    reg_check(REG_BIST_REFUSALS, 16'h0000);
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    real period;
    // Flops start in Verilator's state (random with +verilator+rand+reset+2), and an asynchronous
    // reset that is already low at time 0 would only act at the next clock edge. So rst_n starts
    // high, and the assertions stay off until chip_reset has applied it.
    $assertoff;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_en = 1'b0;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "peak";
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    build_decode_table();
    check(encode(K28_5, 1'b1, 1'b0) == COMMA_NEG && encode(K28_5, 1'b1, 1'b1) == COMMA_POS, "8b/10b encoder");
    begin
      logic [15:0] crc;
      crc = 16'hFFFF;
      for (int i = 1; i <= 9; i++) crc = crc16_byte(crc, 8'h30 + 8'(i));
      check(crc == 16'h29B1, "CRC-16 check value");
    end
    $timeformat(-9, 1, " ns", 12);
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    case (test_name)
      "peak": run_peak();
      "rate": run_rate();
      "commonmode": run_commonmode();
      "overwrite": run_overwrite();
      "rxreset": run_rxreset();
      "linkreset": run_linkreset();
      "framing": run_framing();
      "resets": run_resets();
      "pedestal": run_pedestal();
      "registers": run_registers();
      "cmdlane": run_cmdlane();
      "bist": run_bist();
      default: fail({"unknown test ", test_name});
    endcase
    finish();
  end

  // watchdog
  initial begin
    #(time_limit);
    $display("BENCH ERROR %0t: watchdog", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
