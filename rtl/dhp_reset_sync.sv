// Reset synchronizer with asynchronous assertion and a test-mode bypass
module dhp_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic meta;
    logic held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= 1'b0;
            held <= 1'b0;
        end else begin
            meta <= 1'b1;
            held <= meta;
        end
    end

    // In test mode the synchronizer flops are scan cells, so the reset must not depend on them
    assign rst_sync_n = test_mode ? rst_n : held;

endmodule
