// Four-state reset check of dhp_chip: no link output is unknown once reset has acted
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real ADC_PERIOD_NS = 19.75;
  localparam real POWER_UP_NS = 50.0;
  localparam real RESET_NS = 100.0;
  localparam int LINK_GRACE_CYCLES = 16;
  localparam int RUN_CYCLES = 600;
  localparam int MIN_CLOCK_EDGES = 100;

  // K28.5, bit a in bit 9
  localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1100000101;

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

  // clocks
  real adc_phase_ns = 3.0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  initial begin
    void'($value$plusargs("adc_phase_ns=%f", adc_phase_ns));
    #(adc_phase_ns);
    forever #(ADC_PERIOD_NS / 2.0) adc_clk = !adc_clk;
  end

  // command lane: idle commas, or a constant level with +cmd_constant=0 or 1
  int cmd_constant = -1;
  logic [9:0] symbol;
  logic disparity_positive = 1'b0;

  initial begin
    void'($value$plusargs("cmd_constant=%d", cmd_constant));
    if (cmd_constant >= 0) begin
      cmd_in = cmd_constant[0];
    end else begin
      forever begin
        symbol = disparity_positive ? COMMA_POSITIVE : COMMA_NEGATIVE;
        for (int b = 9; b >= 0; b--) begin
          @(posedge core_clk);
          cmd_in <= symbol[b];
          repeat (2) @(posedge core_clk);
        end
        disparity_positive = !disparity_positive;
      end
    end
  end

  // output monitor
  logic check_clock = 1'b0;
  logic check_data = 1'b0;
  int errors = 0;
  int clock_edges = 0;
  realtime reset_time = -1.0;
  realtime release_time = 0.0;
  realtime data_check_time = 0.0;

  task automatic report_unknown(input string name, input string value);
    errors++;
    if (errors <= 10) begin
      $display("RESET_XCHECK error: %s = %s at %0.3f ns (%0.1f ns after rst_n fell)",
               name, value, $realtime, $realtime - reset_time);
    end
  endtask

  always @(lnk_clk or lnk_data or core_clk) begin
    if (check_clock && $isunknown(lnk_clk)) begin
      report_unknown("lnk_clk", $sformatf("%b", lnk_clk));
    end
    if (check_data && $isunknown(lnk_data)) begin
      report_unknown("lnk_data", $sformatf("%b", lnk_data));
    end
  end

  always @(posedge lnk_clk) begin
    if (check_data) begin
      clock_edges++;
    end
  end

  // power-up, reset at its minimum length, idle run
  initial begin
    #(POWER_UP_NS);
    rst_n = 1'b0;
    reset_time = $realtime;
    #1.0;
    check_clock = 1'b1;
    #(RESET_NS - 1.0);
    rst_n = 1'b1;
    release_time = $realtime;

    repeat (LINK_GRACE_CYCLES) @(posedge core_clk);
    check_data = 1'b1;
    data_check_time = $realtime;
    repeat (RUN_CYCLES) @(posedge core_clk);

    $display("RESET_XCHECK rst_n low from %0.1f to %0.1f ns", reset_time, release_time);
    $display("RESET_XCHECK lnk_clk checked from %0.1f ns, lnk_data from %0.1f ns", reset_time + 1.0,
             data_check_time);
    $display("RESET_XCHECK lnk_clk rising edges in the idle run: %0d", clock_edges);
    if (clock_edges < MIN_CLOCK_EDGES) begin
      $display("RESET_XCHECK error: lnk_clk does not run after reset");
      errors++;
    end
    if (errors == 0) begin
      $display("RESET_XCHECK PASS");
    end else begin
      $display("RESET_XCHECK FAIL (%0d unknown samples)", errors);
    end
    $finish;
  end

endmodule
