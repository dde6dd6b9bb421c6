// Memory BIST controller.
// When bist_req rises we hold the functional units in reset, leave the macros idle for a few cycles,
// raise the registered BIST enable and run March C- on port A of all wrappers at once, then read
// every word again on port B of the two-port wrappers. Each read is compared three cycles later,
// when its data leaves the wrapper, and the result is kept until rst_n (one complete run per reset).
// A run stopped before its last port B read goes back to idle, and the next request starts over.
module dhp_mbist (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        bist_req,
    output logic        bist_hold,
    output logic        units_held,
    output logic        units_reset,
    output logic        hold_starting,

    output logic        bist_en,
    output logic        bist_a_men,
    output logic        bist_a_wen,
    output logic        bist_a_ren,
    output logic        bist_b_men,
    output logic        bist_b_ren,
    output logic [8:0]  bist_addr,
    output logic        bist_data,

    input  logic [63:0] ped_bist_rdata_0,
    input  logic [63:0] ped_bist_rdata_1,
    input  logic [63:0] ped_bist_rdata_2,
    input  logic [63:0] ped_bist_rdata_3,
    input  logic [63:0] rowbuf_bist_rdata,
    input  logic [63:0] ring_bist_rdata,
    input  logic [63:0] fifo_bist_rdata,

    output logic        bist_active,
    output logic        bist_done,
    output logic        bist_fail,
    output logic [9:0]  bist_fail_map
);

    typedef enum logic [3:0] {
        IDLE,
        HOLD,
        ENABLE,
        LEAD,
        MARCH,
        GAP,
        PORT_B,
        TAIL_IDLE,
        TAIL_DISABLE,
        TAIL_GUARD,
        FINISHED
    } state_t;

    // Cycles with bist_hold high before BIST_EN rises. The functional reset acts at once, and the
    // wrappers' enable registers are low one cycle later, so four cycles leave at least two idle
    // cycles at the macro pins.
    localparam logic [1:0] HOLD_LAST = 2'd3;

    // Idle cycles between the port A and port B passes, so that the last port A read has left the
    // wrappers before the first port B read is issued.
    localparam logic [1:0] GAP_LAST = 2'd3;

    // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    state_t      state;
    logic [1:0]  wait_count;
    logic [2:0]  element;
    logic        second_op;
    logic [8:0]  address;
    logic        done_run;
    logic        hold_next;
    logic [1:0]  hold_delayed;

    logic        single_op;
    logic        is_write;
    logic        read_value;
    logic        write_value;
    logic        descending;
    logic        last_op;
    logic        last_address;
    logic [8:0]  march_address;

    logic [2:0]  check_valid;
    logic [2:0]  check_ped;
    logic [2:0]  check_rowbuf;
    logic [2:0]  check_expect;
    logic [9:0]  check_macro;
    logic [9:0]  check_one;

    logic [9:0]  mismatch;

    // march element decode
    assign single_op = (element == 3'd0) || (element == LAST_ELEMENT);
    assign is_write = (element == 3'd0) || second_op;
    assign read_value = (element == 3'd2) || (element == 3'd4);
    assign write_value = (element == 3'd1) || (element == 3'd3);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign last_op = single_op || second_op;
    assign last_address = (address == 9'h1FF);
    assign march_address = descending ? ~address : address;

    // sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= 2'd0;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 9'd0;
            done_run <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (bist_req) begin
                        wait_count <= 2'd0;
                        state <= HOLD;
                    end
                end

                HOLD: begin
                    wait_count <= wait_count + 2'd1;
                    if (!bist_req) begin
                        state <= IDLE;
                    end else if (wait_count == HOLD_LAST) begin
                        state <= ENABLE;
                    end
                end

                ENABLE: begin
                    state <= LEAD;
                end

                LEAD: begin
                    element <= 3'd0;
                    second_op <= 1'b0;
                    address <= 9'd0;
                    state <= bist_req ? MARCH : TAIL_IDLE;
                end

                MARCH: begin
                    if (!bist_req) begin
                        state <= TAIL_IDLE;
                    end else if (!last_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        address <= address + 9'd1;
                        if (last_address) begin
                            element <= element + 3'd1;
                            if (element == LAST_ELEMENT) begin
                                wait_count <= 2'd0;
                                state <= GAP;
                            end
                        end
                    end
                end

                GAP: begin
                    wait_count <= wait_count + 2'd1;
                    if (!bist_req) begin
                        state <= TAIL_IDLE;
                    end else if (wait_count == GAP_LAST) begin
                        address <= 9'd0;
                        state <= PORT_B;
                    end
                end

                PORT_B: begin
                    address <= address + 9'd1;
                    if (!bist_req) begin
                        state <= TAIL_IDLE;
                    end else if (last_address) begin
                        done_run <= 1'b1;
                        state <= TAIL_IDLE;
                    end
                end

                TAIL_IDLE: begin
                    state <= TAIL_DISABLE;
                end

                TAIL_DISABLE: begin
                    state <= TAIL_GUARD;
                end

                TAIL_GUARD: begin
                    state <= done_run ? FINISHED : IDLE;
                end

                default: begin
                    state <= FINISHED;
                end
            endcase
        end
    end

    // registered BIST bus
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
            bist_a_men <= 1'b0;
            bist_a_wen <= 1'b0;
            bist_a_ren <= 1'b0;
            bist_b_men <= 1'b0;
            bist_b_ren <= 1'b0;
            bist_addr <= 9'd0;
            bist_data <= 1'b0;
        end else begin
            bist_en <= (state == ENABLE) || (state == LEAD) || (state == MARCH) || (state == GAP)
                       || (state == PORT_B) || (state == TAIL_IDLE);
            bist_a_men <= (state == MARCH) && bist_req;
            bist_a_wen <= (state == MARCH) && bist_req && is_write;
            bist_a_ren <= (state == MARCH) && bist_req && !is_write;
            bist_b_men <= (state == PORT_B) && bist_req;
            bist_b_ren <= (state == PORT_B) && bist_req;
            if (state == MARCH) begin
                bist_addr <= march_address;
                bist_data <= is_write ? write_value : read_value;
            end else if (state == PORT_B) begin
                bist_addr <= address;
                bist_data <= 1'b0;
            end
        end
    end

    // Read checks ride a four-stage pipe. Stage 0 lines up with the bus registers, and stage 3 with
    // the wrappers' read data. The 256-word row buffer is not checked above address 255.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 3'd0;
            check_ped <= 3'd0;
            check_rowbuf <= 3'd0;
            check_expect <= 3'd0;
        end else begin
            check_valid[0] <= bist_req && (((state == MARCH) && !is_write) || (state == PORT_B));
            check_ped[0] <= (state == MARCH);
            check_rowbuf[0] <= (state == MARCH) ? !march_address[8] : !address[8];
            check_expect[0] <= (state == MARCH) && read_value;
            check_valid[2:1] <= check_valid[1:0];
            check_ped[2:1] <= check_ped[1:0];
            check_rowbuf[2:1] <= check_rowbuf[1:0];
            check_expect[2:1] <= check_expect[1:0];
        end
    end

    // Stage 3 is kept once per macro, so that each macro's compare and its bit of the fail map can
    // sit next to the macro's read data. With one copy the expected value crossed the core to every
    // macro and back (run q1: 22 buffers to pedestal bank 1, setup -0.54 ns at global route).
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_macro <= 10'd0;
            check_one <= 10'd0;
        end else begin
            check_macro[3:0] <= {4{check_valid[2] && check_ped[2]}};
            check_macro[5:4] <= {2{check_valid[2] && check_rowbuf[2]}};
            check_macro[9:6] <= {4{check_valid[2]}};
            check_one <= {10{check_expect[2]}};
        end
    end

    // compare by macro, in BIST_FAIL order
    function automatic logic half_bad(input logic [31:0] data, input logic expect_one);
        half_bad = expect_one ? !(&data) : (|data);
    endfunction

    always_comb begin
        mismatch[0] = half_bad(ped_bist_rdata_0[31:0], check_one[0])
                      || half_bad(ped_bist_rdata_0[63:32], check_one[0]);
        mismatch[1] = half_bad(ped_bist_rdata_1[31:0], check_one[1])
                      || half_bad(ped_bist_rdata_1[63:32], check_one[1]);
        mismatch[2] = half_bad(ped_bist_rdata_2[31:0], check_one[2])
                      || half_bad(ped_bist_rdata_2[63:32], check_one[2]);
        mismatch[3] = half_bad(ped_bist_rdata_3[31:0], check_one[3])
                      || half_bad(ped_bist_rdata_3[63:32], check_one[3]);
        mismatch[4] = half_bad(rowbuf_bist_rdata[31:0], check_one[4]);
        mismatch[5] = half_bad(rowbuf_bist_rdata[63:32], check_one[5]);
        mismatch[6] = half_bad(ring_bist_rdata[31:0], check_one[6]);
        mismatch[7] = half_bad(ring_bist_rdata[63:32], check_one[7]);
        mismatch[8] = half_bad(fifo_bist_rdata[31:0], check_one[8]);
        mismatch[9] = half_bad(fifo_bist_rdata[63:32], check_one[9]);
    end

    // result, kept until rst_n or the start of the next run
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail_map <= 10'd0;
            bist_done <= 1'b0;
        end else begin
            if ((state == IDLE) && bist_req) begin
                bist_fail_map <= 10'd0;
            end else begin
                bist_fail_map <= bist_fail_map | (check_macro & mismatch);
            end
            if ((state == FINISHED) && done_run) begin
                bist_done <= 1'b1;
            end
        end
    end

    // hold and active follow the request, and stay high until the run has ended
    assign hold_next = bist_req || ((state != IDLE) && (state != FINISHED));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_hold <= 1'b0;
        end else begin
            bist_hold <= hold_next;
        end
    end

    assign bist_active = bist_hold;

    // units held
    // The units on rst_func_n are reset from just after the edge at which bist_hold rises to the
    // second edge after it falls. A command pulse reaches its unit at the edge that ends it and is
    // lost when that edge lies in this window, which is the next value of bist_hold, its value and
    // two delayed copies. A pulse taken at the rising edge itself is cleared at once, so it is lost too.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_delayed <= 2'd0;
        end else begin
            hold_delayed <= {hold_delayed[0], bist_hold};
        end
    end

    assign units_held = hold_next || bist_hold || (|hold_delayed);
    assign hold_starting = hold_next && !bist_hold;

    // The registers that the hold does not clear take the units' reset values while this is high,
    // from the edge at which bist_hold rises to the second edge after it falls. It loads with
    // bist_hold, so they never sample a unit while the asynchronous clear is still on its way.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            units_reset <= 1'b0;
        end else begin
            units_reset <= hold_next || bist_hold || hold_delayed[0];
        end
    end

    // A run always leaves with the macro enables low.
    idle_enable_low: assert property (@(posedge clk) disable iff (!rst_n) !((state == IDLE) && (bist_en || bist_a_men || bist_b_men)));

    // The fail flag is the OR of the map, so that no path ORs the compares of
    // all ten macros in front of one register.
    assign bist_fail = |bist_fail_map;

endmodule
