// Unit testbench of dhp_chip: STATUS.rx_in_reset and STATUS.link_in_reset as read back over the links
`timescale 1ns / 1ps
module dhp_status_tb;
  import dhp_tb_pkg::*;

  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_LINK_DISCARDS = 8'h0F;
  localparam logic [7:0] REG_BIST_REFUSALS = 8'h13;

  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;

  localparam realtime CORE_PERIOD = 8.333;
  localparam int SYMBOL_CYCLES = 30;
  localparam int READ_LIMIT = 1200;

  // STATUS: trained, plus rx_in_reset or bist_done
  localparam logic [15:0] RUNNING = 16'h0002;
  localparam logic [15:0] RX_HELD = 16'h0022;
  localparam logic [15:0] AFTER_TEST = 16'h000A;

  // BIST holds for the link_in_reset sweep
  localparam int HOLD_CYCLES = 10;
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 14;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        bist_en = 1'b0;
  logic        adc_clk;
  logic [31:0] adc_data;
  logic        adc_strobe;
  logic        cmd_in;
  wire  [5:0]  lnk_data;
  wire         lnk_clk;
  int          errors = 0;
  string       first_error = "";

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  dhp_chip dut (
    .adc_data  (adc_data),
    .adc_strobe(adc_strobe),
    .adc_clk   (adc_clk),
    .lnk_data  (lnk_data),
    .lnk_clk   (lnk_clk),
    .cmd_in    (cmd_in),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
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

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 30) $display("BENCH ERROR %0t: %s", $realtime, message);
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // core edges as the command sender counts them
  function automatic int edge_now();
    return int'(cmd.cycle) - 1;
  endfunction

  // returns 1 ns after core edge `target`
  task automatic wait_edge(input int target);
    #0.5;
    if (edge_now() >= target) fail($sformatf("core edge %0d had passed at edge %0d", target, edge_now()));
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
    if (int'(cmd.load_cycle) != start - SYMBOL_CYCLES || cmd.queue.size() != 0) begin
      fail($sformatf("command lane not idle before edge %0d", start));
    end
  endtask

  // Packets

  function automatic void packet_start(input logic [7:0] opcode);
    cmd.push(1'b1, K27_7, 2'd0);
    cmd.push(1'b0, opcode, 2'd0);
  endfunction

  function automatic void packet_end();
    cmd.push(1'b1, K29_7, 2'd0);
    cmd.push(1'b1, K28_5, 2'd0);
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    packet_start(OP_WRITE);
    cmd.push(1'b0, address, 2'd0);
    cmd.push(1'b0, value[15:8], 2'd0);
    cmd.push(1'b0, value[7:0], 2'd0);
    packet_end();
    cmd.wait_sent();
  endtask

  function automatic void send_read(input logic [7:0] address);
    packet_start(OP_READ);
    cmd.push(1'b0, address, 2'd0);
    packet_end();
  endfunction

  // Reads go one at a time, so the next read-back frame answers the read in flight.
  task automatic collect_read(input logic [7:0] address, output logic [15:0] value, output bit answered);
    LinkFrame frame;
    int deadline;
    deadline = edge_now() + READ_LIMIT;
    while (link.readback_frames.size() == 0 && edge_now() < deadline) @(posedge core_clk);
    answered = link.readback_frames.size() != 0;
    value = 16'h0000;
    if (!answered) return;
    frame = link.readback_frames.pop_front();
    value = frame.header[51:36];
    if (frame.header[59:52] != address) begin
      fail($sformatf("read-back of address %h, expected %h", frame.header[59:52], address));
    end
    if (frame.header[35:0] != '0 || frame.payload.size() != 0) fail($sformatf("read-back frame %h", frame.header));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    bit answered;
    send_read(address);
    cmd.wait_sent();
    collect_read(address, value, answered);
    if (!answered) fail($sformatf("no read-back for register %h", address));
  endtask

  task automatic check_register(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask,
                                input string what);
    logic [15:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    end else begin
      $display("%0t: %s: register %h reads %h", $realtime, what, address, value);
    end
  endtask

  // Release time after a receiver reset: capture restarts at the second rising edge of adc_clk,
  // and rx_in_reset reads 0 from the third core edge after the next one. One core edge more covers
  // the synchronizer.
  task automatic wait_receiver_release();
    #(3.0 * adc.period + 5.0 * CORE_PERIOD);
  endtask

  // Chip reset and training

  // rst_n released 1 ns after core edge `release_edge`, which must be at least 20 edges ahead
  task automatic chip_reset(input int release_edge);
    cmd.flush();
    rst_n = 1'b0;
    wait_edge(release_edge);
    rst_n = 1'b1;
    link.restart();
    $asserton;
  endtask

  task automatic wait_training();
    core_cycles(1536 + 600);
  endtask

  // Case 2: adc_clk stopped from rst_n on, so the ADC side cannot leave reset
  task automatic clock_after_reset();
    check_register(REG_STATUS, RX_HELD, 16'hFFFF, "rst_n released, adc_clk stopped");
    core_cycles(2000);
    check_register(REG_STATUS, RX_HELD, 16'hFFFF, "adc_clk still stopped");
    adc.running = 1'b1;
    wait_receiver_release();
    check_register(REG_STATUS, RUNNING, 16'hFFFF, "adc_clk started");
  endtask

  // Case 1: CONTROL.rx_reset set and cleared with adc_clk running
  task automatic soft_reset_running();
    write_register(REG_CONTROL, 16'h0001);
    check_register(REG_STATUS, RX_HELD, 16'hFFFF, "rx_reset set, adc_clk running");
    check_register(REG_CONTROL, 16'h0001, 16'hFFFF, "rx_reset set, adc_clk running");
    write_register(REG_CONTROL, 16'h0000);
    wait_receiver_release();
    check_register(REG_STATUS, RUNNING, 16'hFFFF, "rx_reset cleared, adc_clk running");
  endtask

  // Case 1 with adc_clk stopped from before the set until after the read: the bit is cleared, but
  // no edge of adc_clk can release the ADC side.
  task automatic soft_reset_stopped();
    realtime stop_time;
    adc.pause(12_000.0);
    #(2.0 * adc.period);
    stop_time = adc.last_edge;
    write_register(REG_CONTROL, 16'h0001);
    write_register(REG_CONTROL, 16'h0000);
    wait_receiver_release();
    check_register(REG_STATUS, RX_HELD, 16'hFFFF, "rx_reset cleared, adc_clk stopped");
    if (adc.last_edge != stop_time) fail("adc_clk ran again before the read-back");
    while (adc.last_edge == stop_time) @(posedge core_clk);
    wait_receiver_release();
    check_register(REG_STATUS, RUNNING, 16'hFFFF, "adc_clk running again");
  endtask

  // Case 3, link_in_reset
  // A read returns STATUS as it was just before the edge A at which it acts, and is dropped when
  // link_in_reset is 1 just after A. A read whose value shows link_in_reset can therefore only
  // reach the pins when it acts at the edge at which link_in_reset falls. After a link soft reset
  // that edge lies 7 or 8 edges after the clearing write, where no packet can act, so the sweep
  // uses the end of a BIST hold. One read per hold is placed on consecutive edges: when the read at
  // one edge was dropped and the read at the next comes back, the next one must show 1.

  // a whole memory test, after which a bist_en pulse only holds the units
  task automatic whole_test();
    int done_seen;
    int cycles;
    link.enabled = 1'b0;
    bist_en = 1'b1;
    core_cycles(100);
    done_seen = 0;
    cycles = 0;
    while (done_seen < 20 && cycles < 12_000) begin
      @(posedge lnk_clk);
      cycles += 2;
      if (lnk_data[1]) fail("BIST fail on good macros");
      if (lnk_data[0]) done_seen++;
    end
    if (done_seen == 0) fail("BIST never done");
    bist_en = 1'b0;
    core_cycles(20);
    link.restart();
    link.enabled = 1'b1;
    core_cycles(200);
    check_register(REG_STATUS, AFTER_TEST, 16'hFFFF, "after the memory test");
  endtask

  // One read of STATUS against one hold. bist_en falls 1 ns after core edge `fall`, `offset` core
  // edges before the end of the read's K29.7. The outcome is R (BIST_REFUSALS), D (LINK_DISCARDS),
  // 1 or 0 (read back, with that link_in_reset) or X.
  task automatic hold_read(input int start, input int offset, inout logic [15:0] refusals,
                           inout logic [15:0] discards, output string outcome);
    int fall;
    int refused;
    int dropped;
    bit answered;
    logic [15:0] value;
    logic [15:0] count;
    fall = start + 4 * SYMBOL_CYCLES - offset;

    wait_symbol(start);
    send_read(REG_STATUS);
    wait_edge(fall - HOLD_CYCLES);
    link.enabled = 1'b0;
    bist_en = 1'b1;
    wait_edge(fall);
    bist_en = 1'b0;

    // the lanes are low from F+2 or F+3 until the first idle symbol, with F three edges on
    wait_edge(fall + 8);
    link.restart();
    link.enabled = 1'b1;
    cmd.wait_sent();
    collect_read(REG_STATUS, value, answered);

    read_register(REG_BIST_REFUSALS, count);
    refused = int'(16'(count - refusals));
    refusals = count;
    read_register(REG_LINK_DISCARDS, count);
    dropped = int'(16'(count - discards));
    discards = count;

    if (answered && refused == 0 && dropped == 0) begin
      outcome = value[6] ? "1" : "0";
      if ((value & 16'hFF9F) != (AFTER_TEST & 16'hFF9F)) begin
        fail($sformatf("offset %0d: STATUS reads %h, expected %h in all bits but 6 and 5", offset, value, AFTER_TEST));
      end
    end else if (!answered && refused == 1 && dropped == 0) begin
      outcome = "R";
    end else if (!answered && refused == 0 && dropped == 1) begin
      outcome = "D";
    end else begin
      outcome = "X";
      fail($sformatf("offset %0d: read back %0d, BIST_REFUSALS +%0d, LINK_DISCARDS +%0d, expected exactly one",
                     offset, answered, refused, dropped));
    end
    if (answered) $display("%0t: offset %0d: STATUS reads %h", $realtime, offset, value);
    else $display("%0t: offset %0d: %s", $realtime, offset, (outcome == "R") ? "refused" : "dropped");
  endtask

  // Every hold starts from the same divider phase, so the chip runs the same course from each bist_en
  // fall. The offsets of one parity go in each pass, since command symbols start 30 edges apart, and
  // the second pass releases rst_n one edge later against the command lane.
  string hold_outcome [int];

  task automatic hold_pass(input int release_edge);
    logic [15:0] refusals;
    logic [15:0] discards;
    string outcome;
    int start;
    read_register(REG_BIST_REFUSALS, refusals);
    read_register(REG_LINK_DISCARDS, discards);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      cmd.wait_sent();
      start = symbol_start(edge_now() + 60);
      if (((start + 4 * SYMBOL_CYCLES - offset - release_edge) % 2) != 0) continue;
      if (hold_outcome.exists(offset)) fail($sformatf("offset %0d tried in both passes", offset));
      hold_read(start, offset, refusals, discards, outcome);
      hold_outcome[offset] = outcome;
    end
  endtask

  function automatic void check_holds();
    string line;
    int refused;
    int dropped;
    int index;
    line = "";
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      if (hold_outcome.exists(offset)) line = {line, hold_outcome[offset]};
      else begin
        line = {line, "-"};
        fail($sformatf("no read tried at offset %0d", offset));
      end
    end
    $display("reads at offsets %0d to %0d (R refused, D dropped, 1 or 0 link_in_reset read back): %s",
             FIRST_OFFSET, LAST_OFFSET, line);

    // R, then D, then read-backs
    index = 0;
    refused = 0;
    dropped = 0;
    while (index < line.len() && line.getc(index) == "R") begin
      refused++;
      index++;
    end
    while (index < line.len() && line.getc(index) == "D") begin
      dropped++;
      index++;
    end
    if (refused == 0) fail("no read refused at the end of the hold");
    if (dropped == 0) fail("no read dropped while the link was in reset after the hold");
    if (index >= line.len() - 1) begin
      fail("fewer than two reads read back after the hold");
    end else if (line.getc(index) != "1") begin
      fail($sformatf("offset %0d: the read after the last dropped one shows link_in_reset %s, expected 1",
                     FIRST_OFFSET + index, line.substr(index, index)));
    end
    for (int i = index + 1; i < line.len(); i++) begin
      if (line.getc(i) != "0") begin
        fail($sformatf("offset %0d: outcome %s after the link left reset, expected link_in_reset 0",
                       FIRST_OFFSET + i, line.substr(i, i)));
      end
    end
  endfunction

  initial begin
    int release_edge;
    $assertoff;
    $timeformat(-9, 1, " ns", 12);
    build_decode_table();
    link.clock_period = 2.0 * CORE_PERIOD;
    link.enabled = 1'b1;
    #0.1;

    // receiver reset
    release_edge = 60;
    chip_reset(release_edge);
    wait_training();
    clock_after_reset();
    soft_reset_running();
    soft_reset_stopped();

    // link reset at the end of a BIST hold
    whole_test();
    hold_pass(release_edge);
    cmd.wait_sent();
    release_edge = ((edge_now() + 100) / 60) * 60 + 1;
    chip_reset(release_edge);
    wait_training();
    check_register(REG_STATUS, RUNNING, 16'hFFFF, "second rst_n released");
    whole_test();
    hold_pass(release_edge);
    check_holds();

    if (link.errors != 0) fail($sformatf("%0d link errors", link.errors));
    if (cmd.bench_errors != 0) fail("command sender errors");
    if (link.data_frames.size() != 0 || link.readback_frames.size() != 0) fail("link frames that no request asked for");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    $finish;
  end

  initial begin
    #3_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
