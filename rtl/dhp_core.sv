// Core of the Waikato-DHP chip: clock muxes, reset synchronizers and unit wiring
module dhp_core #(
    parameter int COARSE_BINS = 16
) (
    input  logic [31:0] adc_data,
    input  logic        adc_strobe,
    input  logic        adc_clk,
    output logic [5:0]  lnk_data,
    output logic        lnk_clk,
    input  logic        cmd_in,
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    // Only the scan flops that scan insertion adds read scan_en, so it is unread here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        bist_en
);

    // clocks and resets
    logic        clk_core;
    logic        clk_adc;
    logic        rst_core_n;
    logic        rst_func_n;
    logic        rst_func_in_n;

    // soft resets
    logic        rx_reset;
    logic        link_reset;
    logic        rx_soft_reset;
    logic        link_reset_masked;

    // receiver to pedestal unit
    logic        rx_valid;
    logic        rx_ready;
    logic [1:0]  rx_kind;
    logic [5:0]  rx_row;
    logic [4:0]  rx_col;
    logic [63:0] rx_data;
    logic        rx_flag;
    logic [15:0] rx_frame;

    // pedestal unit to common-mode unit
    logic        px_valid;
    logic [31:0] px_data;
    logic        px_half;
    logic [4:0]  px_col;
    logic [5:0]  px_row;
    logic        ev_valid;
    logic [1:0]  ev_kind;
    logic        ev_flag;
    logic [5:0]  ev_row;
    logic [15:0] ev_frame;

    // pedestal writes
    logic        ped_wr_valid;
    logic [5:0]  ped_wr_row;
    logic [4:0]  ped_wr_col;
    logic [63:0] ped_wr_data;
    logic        ped_fill_start;
    logic [7:0]  ped_fill_value;
    logic        ped_fill_busy;
    logic        upload_pending;
    logic [7:0]  ped_offset;

    // common-mode unit to frame manager
    logic        rec_valid;
    logic [63:0] rec_data;
    logic        rec_last;
    logic        fev_valid;
    logic        fev_kind;
    logic [15:0] fev_frame;
    logic        fev_short;
    logic [7:0]  threshold;
    logic [7:0]  last_median;

    // frame manager to link
    logic        desc_valid;
    logic        desc_ready;
    logic [15:0] desc_frame;
    logic [7:0]  desc_trigger;
    logic        desc_miss;
    logic        desc_short;
    logic [8:0]  desc_words;
    logic        word_valid;
    logic        word_ready;
    logic [63:0] word_data;
    logic [2:0]  discard_count;
    logic [2:0]  frame_cut;
    logic [3:0]  discard_total;

    // command lane and registers
    logic        reg_wr;
    logic        reg_rd;
    logic [7:0]  reg_addr;
    logic [15:0] reg_wdata;
    logic        rb_valid;
    logic [7:0]  rb_addr;
    logic [15:0] rb_data;
    logic        rb_drop;
    logic        trig_valid;
    logic [15:0] trig_frame;
    logic        cmd_trained;
    logic [1:0]  cmd_phase;
    logic        cmd_error;
    logic        ped_reject;
    logic        retrain;

    // unit outputs as the registers on rst_core_n see them
    logic        fill_busy_seen;
    logic        in_frame_seen;
    logic        rx_in_reset_seen;
    logic        link_in_reset_seen;
    logic [7:0]  last_median_seen;
    logic [6:0]  unit_events;
    logic [6:0]  unit_events_seen;
    logic [3:0]  discard_seen;
    logic        rb_drop_seen;

    // status and counter pulses
    logic        in_frame;
    logic        rx_in_reset;
    logic        link_in_reset;
    logic        frame_opened;
    logic        bad_row;
    logic        extra_row;
    logic        short_frame;
    logic        trigger_accepted;
    logic        trigger_miss;
    logic        trigger_overrun;

    // memory BIST
    logic        bist_req;
    logic        bist_hold;
    logic        units_held;
    logic        units_reset;
    logic        hold_starting;
    logic        macro_idle;
    logic        upload_lost;
    logic        bist_refusal;
    logic        bist_active;
    logic        bist_done;
    logic        bist_fail;
    logic [9:0]  bist_fail_map;
    logic        bist_bus_en;
    logic        bist_a_men;
    logic        bist_a_wen;
    logic        bist_a_ren;
    logic        bist_b_men;
    logic        bist_b_ren;
    logic [8:0]  bist_addr;
    logic        bist_data;
    logic [63:0] ped_bist_rdata_0;
    logic [63:0] ped_bist_rdata_1;
    logic [63:0] ped_bist_rdata_2;
    logic [63:0] ped_bist_rdata_3;
    logic [63:0] rowbuf_bist_rdata;
    logic [63:0] ring_bist_rdata;
    logic [63:0] fifo_bist_rdata;

    assign clk_core = core_clk;

    // receiver clock, on the core clock in test mode
    dhp_clock_mux u_adc_clk_mux (
        .clk_0   (adc_clk),
        .clk_1   (clk_core),
        .select  (test_mode),
        .clk_out (clk_adc)
    );

    // core resets
    dhp_reset_sync u_rst_core (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_core_n)
    );

    // bist_hold is a scan flop, so it is masked in test mode like the soft resets.
    assign rst_func_in_n = rst_n & ~(bist_hold & ~test_mode);

    dhp_reset_sync u_rst_func (
        .clk        (clk_core),
        .rst_n      (rst_func_in_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_func_n)
    );

    // soft resets, masked in test mode
    assign rx_soft_reset = rx_reset & ~test_mode;
    assign link_reset_masked = link_reset & ~test_mode;

    // BIST request
    dhp_sync u_bist_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (bist_en),
        .q     (bist_req)
    );

    // receiver
    dhp_rx u_rx (
        .clk           (clk_core),
        .rst_n         (rst_func_n),
        .clk_adc       (clk_adc),
        .rst_async_n   (rst_n),
        .test_mode     (test_mode),
        .bist_hold     (bist_hold),
        .rx_soft_reset (rx_soft_reset),
        .adc_data      (adc_data),
        .adc_strobe    (adc_strobe),
        .rx_valid      (rx_valid),
        .rx_ready      (rx_ready),
        .rx_kind       (rx_kind),
        .rx_row        (rx_row),
        .rx_col        (rx_col),
        .rx_data       (rx_data),
        .rx_flag       (rx_flag),
        .rx_frame      (rx_frame),
        .rx_in_reset   (rx_in_reset),
        .in_frame      (in_frame),
        .frame_opened  (frame_opened),
        .bad_row       (bad_row),
        .extra_row     (extra_row),
        .short_frame   (short_frame)
    );

    // pedestal subtraction
    dhp_ped u_ped (
        .clk              (clk_core),
        .rst_n            (rst_func_n),
        .rst_core_n       (rst_core_n),
        .macro_idle       (macro_idle),
        .rx_valid         (rx_valid),
        .rx_ready         (rx_ready),
        .rx_kind          (rx_kind),
        .rx_row           (rx_row),
        .rx_col           (rx_col),
        .rx_data          (rx_data),
        .rx_flag          (rx_flag),
        .rx_frame         (rx_frame),
        .px_valid         (px_valid),
        .px_data          (px_data),
        .px_half          (px_half),
        .px_col           (px_col),
        .px_row           (px_row),
        .ev_valid         (ev_valid),
        .ev_kind          (ev_kind),
        .ev_flag          (ev_flag),
        .ev_row           (ev_row),
        .ev_frame         (ev_frame),
        .ped_wr_valid     (ped_wr_valid),
        .ped_wr_row       (ped_wr_row),
        .ped_wr_col       (ped_wr_col),
        .ped_wr_data      (ped_wr_data),
        .ped_fill_start   (ped_fill_start),
        .ped_fill_value   (ped_fill_value),
        .ped_fill_busy    (ped_fill_busy),
        .upload_pending   (upload_pending),
        .ped_offset       (ped_offset),
        .bist_en          (bist_bus_en),
        .bist_a_men       (bist_a_men),
        .bist_a_wen       (bist_a_wen),
        .bist_a_ren       (bist_a_ren),
        .bist_b_men       (bist_b_men),
        .bist_b_ren       (bist_b_ren),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .ped_bist_rdata_0 (ped_bist_rdata_0),
        .ped_bist_rdata_1 (ped_bist_rdata_1),
        .ped_bist_rdata_2 (ped_bist_rdata_2),
        .ped_bist_rdata_3 (ped_bist_rdata_3)
    );

    // common mode
    dhp_cm #(
        .COARSE_BINS (COARSE_BINS)
    ) u_cm (
        .clk               (clk_core),
        .rst_n             (rst_func_n),
        .rst_core_n        (rst_core_n),
        .macro_idle        (macro_idle),
        .px_valid          (px_valid),
        .px_data           (px_data),
        .px_half           (px_half),
        .px_col            (px_col),
        .px_row            (px_row),
        .ev_valid          (ev_valid),
        .ev_kind           (ev_kind),
        .ev_flag           (ev_flag),
        .ev_row            (ev_row),
        .ev_frame          (ev_frame),
        .threshold         (threshold),
        .rec_valid         (rec_valid),
        .rec_data          (rec_data),
        .rec_last          (rec_last),
        .fev_valid         (fev_valid),
        .fev_kind          (fev_kind),
        .fev_frame         (fev_frame),
        .fev_short         (fev_short),
        .last_median       (last_median),
        .bist_en           (bist_bus_en),
        .bist_a_men        (bist_a_men),
        .bist_a_wen        (bist_a_wen),
        .bist_a_ren        (bist_a_ren),
        .bist_b_men        (bist_b_men),
        .bist_b_ren        (bist_b_ren),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .rowbuf_bist_rdata (rowbuf_bist_rdata)
    );

    // frame manager
    dhp_frame u_frame (
        .clk              (clk_core),
        .rst_n            (rst_func_n),
        .rst_core_n       (rst_core_n),
        .macro_idle       (macro_idle),
        .rec_valid        (rec_valid),
        .rec_data         (rec_data),
        .rec_last         (rec_last),
        .fev_valid        (fev_valid),
        .fev_kind         (fev_kind),
        .fev_frame        (fev_frame),
        .fev_short        (fev_short),
        .trig_valid       (trig_valid),
        .trig_frame       (trig_frame),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_frame       (desc_frame),
        .desc_trigger     (desc_trigger),
        .desc_miss        (desc_miss),
        .desc_short       (desc_short),
        .desc_words       (desc_words),
        .word_valid       (word_valid),
        .word_ready       (word_ready),
        .word_data        (word_data),
        .link_reset       (link_reset_masked),
        .hold_starting    (hold_starting),
        .discard_count    (discard_count),
        .trigger_accepted (trigger_accepted),
        .trigger_miss     (trigger_miss),
        .trigger_overrun  (trigger_overrun),
        .bist_en          (bist_bus_en),
        .bist_a_men       (bist_a_men),
        .bist_a_wen       (bist_a_wen),
        .bist_a_ren       (bist_a_ren),
        .bist_b_men       (bist_b_men),
        .bist_b_ren       (bist_b_ren),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .ring_bist_rdata  (ring_bist_rdata),
        .fifo_bist_rdata  (fifo_bist_rdata)
    );

    // link; the scan stitcher rewires scan_out to the chain ends
    dhp_link u_link (
        .clk           (clk_core),
        .rst_n         (rst_func_n),
        .rst_raw_n     (rst_n),
        .test_mode     (test_mode),
        .link_reset    (link_reset_masked),
        .bist_hold     (bist_hold),
        .hold_starting (hold_starting),
        .units_reset   (units_reset),
        .rb_valid      (rb_valid),
        .rb_addr       (rb_addr),
        .rb_data       (rb_data),
        .rb_drop       (rb_drop),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_frame    (desc_frame),
        .desc_trigger  (desc_trigger),
        .desc_miss     (desc_miss),
        .desc_short    (desc_short),
        .desc_words    (desc_words),
        .word_valid    (word_valid),
        .word_ready    (word_ready),
        .word_data     (word_data),
        .link_in_reset (link_in_reset),
        .frame_cut     (frame_cut),
        .bist_active   (bist_active),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .scan_out      (6'd0),
        .lnk_data      (lnk_data),
        .lnk_clk       (lnk_clk)
    );

    // command lane
    dhp_cmd u_cmd (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .cmd_in         (cmd_in),
        .retrain        (retrain),
        .reg_wr         (reg_wr),
        .reg_rd         (reg_rd),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .trig_valid     (trig_valid),
        .trig_frame     (trig_frame),
        .ped_wr_valid   (ped_wr_valid),
        .ped_wr_row     (ped_wr_row),
        .ped_wr_col     (ped_wr_col),
        .ped_wr_data    (ped_wr_data),
        .ped_fill_start (ped_fill_start),
        .ped_fill_value (ped_fill_value),
        .ped_fill_busy  (fill_busy_seen),
        .units_held     (units_held),
        .upload_lost    (upload_lost),
        .cmd_trained    (cmd_trained),
        .cmd_phase      (cmd_phase),
        .cmd_error      (cmd_error),
        .ped_reject     (ped_reject)
    );

    // commands refused under the BIST hold
    // Triggers, fills, read-backs and pedestal words all reach their unit one edge after the pulse,
    // so one window serves them all. A pedestal word also meets the hold while it waits in the
    // upload buffer of dhp_ped.
    assign upload_lost = upload_pending && hold_starting && !units_reset;
    assign bist_refusal = (units_held && (trig_valid || ped_fill_start || rb_valid || ped_wr_valid)) || upload_lost;

    // Packets act one at a time, so at most one command can be refused in a cycle.
    one_refusal: assert property (@(posedge clk_core) disable iff (!rst_core_n) ({2'b00, trig_valid} + {2'b00, ped_fill_start} + {2'b00, rb_valid} + {2'b00, ped_wr_valid || upload_lost}) <= 3'd1);

    // registers
    // frames lost to a link reset: queued, being copied or being sent, and queued read-backs
    assign discard_total = {1'b0, discard_count} + {1'b0, frame_cut};

    // The BIST hold clears the units asynchronously after H, and the registers and the command lane
    // sample them at H+1, before the clear has arrived at the slow corner. While units_reset is high
    // they take the units' reset values instead.
    assign fill_busy_seen = ped_fill_busy && !units_reset;
    assign in_frame_seen = in_frame && !units_reset;
    assign rx_in_reset_seen = rx_in_reset || units_reset;
    assign link_in_reset_seen = link_in_reset || units_reset;
    assign last_median_seen = units_reset ? 8'd0 : last_median;
    assign unit_events = {trigger_overrun, trigger_miss, trigger_accepted, short_frame, extra_row, bad_row, frame_opened};
    assign unit_events_seen = units_reset ? 7'd0 : unit_events;
    assign discard_seen = units_reset ? 4'd0 : discard_total;
    assign rb_drop_seen = rb_drop && !units_reset;
    assign macro_idle = hold_starting || units_reset;

    // The registers take the units' reset values exactly while the hold keeps the units in reset.
    units_reset_window: assert property (@(posedge clk_core) disable iff (!rst_core_n || test_mode) units_reset == !rst_func_n);

    dhp_regs u_regs (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .reg_wr           (reg_wr),
        .reg_rd           (reg_rd),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .rb_valid         (rb_valid),
        .rb_addr          (rb_addr),
        .rb_data          (rb_data),
        .ped_offset       (ped_offset),
        .threshold        (threshold),
        .rx_reset         (rx_reset),
        .link_reset       (link_reset),
        .retrain          (retrain),
        .ped_fill_busy    (fill_busy_seen),
        .cmd_trained      (cmd_trained),
        .cmd_phase        (cmd_phase),
        .in_frame         (in_frame_seen),
        .rx_in_reset      (rx_in_reset_seen),
        .link_in_reset    (link_in_reset_seen),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail),
        .bist_fail_map    (bist_fail_map),
        .last_median      (last_median_seen),
        .frame_opened     (unit_events_seen[0]),
        .bad_row          (unit_events_seen[1]),
        .extra_row        (unit_events_seen[2]),
        .short_frame      (unit_events_seen[3]),
        .trigger_accepted (unit_events_seen[4]),
        .trigger_miss     (unit_events_seen[5]),
        .trigger_overrun  (unit_events_seen[6]),
        .cmd_error        (cmd_error),
        .ped_reject       (ped_reject),
        .bist_refusal     (bist_refusal),
        .discard_count    (discard_seen),
        .rb_drop          (rb_drop_seen)
    );

    // memory BIST
    dhp_mbist u_mbist (
        .clk               (clk_core),
        .rst_n             (rst_core_n),
        .bist_req          (bist_req),
        .bist_hold         (bist_hold),
        .units_held        (units_held),
        .units_reset       (units_reset),
        .hold_starting     (hold_starting),
        .bist_en           (bist_bus_en),
        .bist_a_men        (bist_a_men),
        .bist_a_wen        (bist_a_wen),
        .bist_a_ren        (bist_a_ren),
        .bist_b_men        (bist_b_men),
        .bist_b_ren        (bist_b_ren),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .ped_bist_rdata_0  (ped_bist_rdata_0),
        .ped_bist_rdata_1  (ped_bist_rdata_1),
        .ped_bist_rdata_2  (ped_bist_rdata_2),
        .ped_bist_rdata_3  (ped_bist_rdata_3),
        .rowbuf_bist_rdata (rowbuf_bist_rdata),
        .ring_bist_rdata   (ring_bist_rdata),
        .fifo_bist_rdata   (fifo_bist_rdata),
        .bist_active       (bist_active),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .bist_fail_map     (bist_fail_map)
    );

endmodule
