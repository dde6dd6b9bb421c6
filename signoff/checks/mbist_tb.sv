// Memory BIST from the pins: bist_en raised under ADC traffic, done and fail read on the link pads
`timescale 1ns / 1ps

module mbist_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real ADC_PERIOD_NS = 19.75;
  localparam real RESET_NS = 100.0;
  localparam int TRAFFIC_CYCLES = 500;
  localparam int STATUS_DELAY_CYCLES = 16;
  localparam int MIN_CYCLES = 5000;
  localparam int MAX_CYCLES = 6500;
  localparam int HOLD_CYCLES = 200;
  localparam int AFTER_CYCLES = 400;

  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_en = 1'b0;
  logic [31:0] adc_data = '0;
  logic        adc_strobe = 1'b0;
  logic        cmd_in = 1'b0;
  wire  [5:0]  lnk_data;
  wire         lnk_clk;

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

  // routed delays when the runner gives an SDF
  initial begin
    string sdf_file;
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end
  end

  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  initial begin
    #3.0;
    forever #(ADC_PERIOD_NS / 2.0) adc_clk = !adc_clk;
  end

  // ADC: back-to-back rows of random pixels, a frame marker every 64 rows
  logic streaming = 1'b0;
  int word = 0;
  int row = 0;

  always @(posedge adc_clk) begin
    #1.0;
    if (streaming) begin
      adc_data = $urandom;
      adc_strobe = (word == 0 && row == 0) ? 1'b0 : 1'b1;
    end else begin
      adc_data = '0;
      adc_strobe = 1'b0;
    end
  end

  always @(negedge adc_clk) begin
    #1.0;
    if (streaming) begin
      adc_data = $urandom;
      adc_strobe = (word == 0);
      word = (word + 1) % 32;
      if (word == 0) begin
        row = (row + 1) % 64;
      end
    end else begin
      adc_data = '0;
      adc_strobe = 1'b0;
    end
  end

  int errors = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 10) begin
      $display("MBIST error: %s at %0.1f ns", text, $realtime);
    end
  endtask

  initial begin
    int cycles;
    int seed = 1;
    logic [1:0] expected = 2'b01;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("expected=%b", expected));
    void'($urandom(seed));

    #50.0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;

    streaming = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    #2.1;
    bist_en = 1'b1;

    // done on lane 0 and fail on lane 1, known and low until the test ends
    cycles = 0;
    repeat (STATUS_DELAY_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    while (cycles < MAX_CYCLES && lnk_data[0] !== 1'b1) begin
      @(negedge core_clk);
      if ($isunknown(lnk_data[1:0])) begin
        error($sformatf("done and fail read %b", lnk_data[1:0]));
      end else if (lnk_data[1] === 1'b1) begin
        error("fail shown during the test");
      end
      @(posedge core_clk);
      cycles++;
    end
    if (lnk_data[0] !== 1'b1) begin
      error($sformatf("no done within %0d cycles", MAX_CYCLES));
    end else begin
      $display("MBIST done on lnk_data[0] %0d core cycles after bist_en rose", cycles);
      if (cycles < MIN_CYCLES) begin
        error($sformatf("done after %0d cycles, the march needs at least %0d", cycles, MIN_CYCLES));
      end
    end

    // result holds while bist_en stays high
    repeat (HOLD_CYCLES) begin
      @(negedge core_clk);
      if (lnk_data[1:0] !== expected) begin
        error($sformatf("done and fail read %b after the test, expected %b", lnk_data[1:0], expected));
      end
    end

    // links come back with known data once bist_en falls
    bist_en = 1'b0;
    repeat (AFTER_CYCLES / 2) @(posedge core_clk);
    repeat (AFTER_CYCLES / 2) begin
      @(negedge core_clk);
      if ($isunknown(lnk_data) || $isunknown(lnk_clk)) begin
        error($sformatf("links read %b %b after bist_en fell", lnk_clk, lnk_data));
      end
    end

    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
