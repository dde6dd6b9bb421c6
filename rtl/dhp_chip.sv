// Pad ring of the Waikato-DHP chip around the core
module dhp_chip #(
    parameter int COARSE_BINS = 16
) (
    input  wire [31:0] adc_data,
    input  wire        adc_strobe,
    input  wire        adc_clk,
    output wire [5:0]  lnk_data,
    output wire        lnk_clk,
    input  wire        cmd_in,
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        bist_en
);

    logic [31:0] adc_data_core;
    logic        adc_strobe_core;
    logic        adc_clk_core;
    logic [5:0]  lnk_data_core;
    logic        lnk_clk_core;
    logic        cmd_in_core;
    logic        core_clk_core;
    logic        rst_n_core;
    logic        test_mode_core;
    logic        scan_en_core;
    logic        bist_en_core;

    // The kit's pad models declare pad as inout. Each input port reaches its pad through a net
    // of its own, so that Verilator does not take the port as driven from inside.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] adc_data_pad;
    wire        adc_strobe_pad;
    wire        adc_clk_pad;
    wire        cmd_in_pad;
    wire        core_clk_pad;
    wire        rst_n_pad;
    wire        test_mode_pad;
    wire        scan_en_pad;
    wire        bist_en_pad;
    /* verilator lint_on UNUSEDSIGNAL */

    assign adc_data_pad = adc_data;
    assign adc_strobe_pad = adc_strobe;
    assign adc_clk_pad = adc_clk;
    assign cmd_in_pad = cmd_in;
    assign core_clk_pad = core_clk;
    assign rst_n_pad = rst_n;
    assign test_mode_pad = test_mode;
    assign scan_en_pad = scan_en;
    assign bist_en_pad = bist_en;

    // The pads' supply pins are not connected here. They are not ports in the kit's Liberty, and
    // the flow joins them to the ring's supply nets by global connection.
    /* verilator lint_off PINMISSING */

    // ADC inputs, south
    sg13g2_IOPadIn u_pad_adc_data_31 (.pad(adc_data_pad[31]), .p2c(adc_data_core[31]));
    sg13g2_IOPadIn u_pad_adc_data_30 (.pad(adc_data_pad[30]), .p2c(adc_data_core[30]));
    sg13g2_IOPadIn u_pad_adc_data_29 (.pad(adc_data_pad[29]), .p2c(adc_data_core[29]));
    sg13g2_IOPadIn u_pad_adc_data_28 (.pad(adc_data_pad[28]), .p2c(adc_data_core[28]));
    sg13g2_IOPadIn u_pad_adc_data_27 (.pad(adc_data_pad[27]), .p2c(adc_data_core[27]));
    sg13g2_IOPadIn u_pad_adc_data_26 (.pad(adc_data_pad[26]), .p2c(adc_data_core[26]));
    sg13g2_IOPadIn u_pad_adc_data_25 (.pad(adc_data_pad[25]), .p2c(adc_data_core[25]));
    sg13g2_IOPadIn u_pad_adc_data_24 (.pad(adc_data_pad[24]), .p2c(adc_data_core[24]));
    sg13g2_IOPadIn u_pad_adc_data_23 (.pad(adc_data_pad[23]), .p2c(adc_data_core[23]));
    sg13g2_IOPadIn u_pad_adc_data_22 (.pad(adc_data_pad[22]), .p2c(adc_data_core[22]));
    sg13g2_IOPadIn u_pad_adc_data_21 (.pad(adc_data_pad[21]), .p2c(adc_data_core[21]));
    sg13g2_IOPadIn u_pad_adc_data_20 (.pad(adc_data_pad[20]), .p2c(adc_data_core[20]));
    sg13g2_IOPadIn u_pad_adc_data_19 (.pad(adc_data_pad[19]), .p2c(adc_data_core[19]));
    sg13g2_IOPadIn u_pad_adc_data_18 (.pad(adc_data_pad[18]), .p2c(adc_data_core[18]));
    sg13g2_IOPadIn u_pad_adc_data_17 (.pad(adc_data_pad[17]), .p2c(adc_data_core[17]));
    sg13g2_IOPadIn u_pad_adc_data_16 (.pad(adc_data_pad[16]), .p2c(adc_data_core[16]));
    sg13g2_IOPadIn u_pad_adc_data_15 (.pad(adc_data_pad[15]), .p2c(adc_data_core[15]));
    sg13g2_IOPadIn u_pad_adc_data_14 (.pad(adc_data_pad[14]), .p2c(adc_data_core[14]));
    sg13g2_IOPadIn u_pad_adc_data_13 (.pad(adc_data_pad[13]), .p2c(adc_data_core[13]));
    sg13g2_IOPadIn u_pad_adc_data_12 (.pad(adc_data_pad[12]), .p2c(adc_data_core[12]));
    sg13g2_IOPadIn u_pad_adc_data_11 (.pad(adc_data_pad[11]), .p2c(adc_data_core[11]));
    sg13g2_IOPadIn u_pad_adc_data_10 (.pad(adc_data_pad[10]), .p2c(adc_data_core[10]));
    sg13g2_IOPadIn u_pad_adc_data_9 (.pad(adc_data_pad[9]), .p2c(adc_data_core[9]));
    sg13g2_IOPadIn u_pad_adc_data_8 (.pad(adc_data_pad[8]), .p2c(adc_data_core[8]));
    sg13g2_IOPadIn u_pad_adc_data_7 (.pad(adc_data_pad[7]), .p2c(adc_data_core[7]));
    sg13g2_IOPadIn u_pad_adc_data_6 (.pad(adc_data_pad[6]), .p2c(adc_data_core[6]));
    sg13g2_IOPadIn u_pad_adc_data_5 (.pad(adc_data_pad[5]), .p2c(adc_data_core[5]));
    sg13g2_IOPadIn u_pad_adc_data_4 (.pad(adc_data_pad[4]), .p2c(adc_data_core[4]));
    sg13g2_IOPadIn u_pad_adc_data_3 (.pad(adc_data_pad[3]), .p2c(adc_data_core[3]));
    sg13g2_IOPadIn u_pad_adc_data_2 (.pad(adc_data_pad[2]), .p2c(adc_data_core[2]));
    sg13g2_IOPadIn u_pad_adc_data_1 (.pad(adc_data_pad[1]), .p2c(adc_data_core[1]));
    sg13g2_IOPadIn u_pad_adc_data_0 (.pad(adc_data_pad[0]), .p2c(adc_data_core[0]));
    sg13g2_IOPadIn u_pad_adc_strobe (.pad(adc_strobe_pad), .p2c(adc_strobe_core));
    sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk_pad), .p2c(adc_clk_core));

    // link outputs, north
    sg13g2_IOPadOut16mA u_pad_lnk_data_0 (.pad(lnk_data[0]), .c2p(lnk_data_core[0]));
    sg13g2_IOPadOut16mA u_pad_lnk_data_1 (.pad(lnk_data[1]), .c2p(lnk_data_core[1]));
    sg13g2_IOPadOut16mA u_pad_lnk_data_2 (.pad(lnk_data[2]), .c2p(lnk_data_core[2]));
    sg13g2_IOPadOut16mA u_pad_lnk_data_3 (.pad(lnk_data[3]), .c2p(lnk_data_core[3]));
    sg13g2_IOPadOut16mA u_pad_lnk_data_4 (.pad(lnk_data[4]), .c2p(lnk_data_core[4]));
    sg13g2_IOPadOut16mA u_pad_lnk_data_5 (.pad(lnk_data[5]), .c2p(lnk_data_core[5]));
    sg13g2_IOPadOut16mA u_pad_lnk_clk (.pad(lnk_clk), .c2p(lnk_clk_core));

    // command lane and core clock, north
    sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk_pad), .p2c(core_clk_core));
    sg13g2_IOPadIn u_pad_cmd_in (.pad(cmd_in_pad), .p2c(cmd_in_core));

    // reset and test, west and east
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n_pad), .p2c(rst_n_core));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode_pad), .p2c(test_mode_core));
    // Nothing reads scan_en before scan insertion, so its pad is kept explicitly.
    (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en_pad), .p2c(scan_en_core));
    sg13g2_IOPadIn u_pad_bist_en (.pad(bist_en_pad), .p2c(bist_en_core));

    // core supply, two pairs on north, east and west
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();

    // pad supply, one pair on every edge
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

    /* verilator lint_on PINMISSING */

    dhp_core #(
        .COARSE_BINS(COARSE_BINS)
    ) u_core (
        .adc_data(adc_data_core),
        .adc_strobe(adc_strobe_core),
        .adc_clk(adc_clk_core),
        .lnk_data(lnk_data_core),
        .lnk_clk(lnk_clk_core),
        .cmd_in(cmd_in_core),
        .core_clk(core_clk_core),
        .rst_n(rst_n_core),
        .test_mode(test_mode_core),
        .scan_en(scan_en_core),
        .bist_en(bist_en_core)
    );

endmodule
