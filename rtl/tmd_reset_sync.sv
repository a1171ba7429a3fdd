// Two flops synchronize rst_n and a third drives the block's synchronous
// reset. reset_early is taken one stage ahead, so the port flops that use it
// close their handshakes at the same edge the reset reaches the rest of the
// logic. In scan test rst_n bypasses all three stages.
module tmd_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic reset,
    output logic reset_early
);

    logic sample;
    logic settled;
    logic released;

    // Plain flops, because the kit's scan flops have no asynchronous reset
    always_ff @(posedge clk) begin
        sample <= rst_n;
        settled <= sample;
        released <= settled;
    end

    assign reset_early = test_mode ? ~rst_n : ~settled;
    assign reset = test_mode ? ~rst_n : ~released;

endmodule
