// Reset of tomintoul from an all-unknown state in a four-state simulation
module reset_4state_tb;

    // rst_n is sampled low at edges 1 to LOW_EDGES and high from RELEASE_EDGE on
    localparam int LOW_EDGES = 6;
    localparam int RELEASE_EDGE = LOW_EDGES + 1;
    localparam int IDLE_EDGES = 16;

    logic         clk = 1'b0;
    logic         rst_n;
    logic [7:0]   scan_out;
    logic         smp_ready;
    logic         coef_ready;
    logic         llr_valid;
    logic [191:0] llr_data;
    logic [3:0]   llr_slot;
    int           failures = 0;

    // Data inputs stay unknown, and the sink is not ready
    tomintoul dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (8'h00),
        .scan_out   (scan_out),
        .smp_valid  (1'b0),
        .smp_header (1'bx),
        .smp_data   ('x),
        .smp_ready  (smp_ready),
        .coef_valid (1'b0),
        .coef_last  (1'bx),
        .coef_data  ('x),
        .coef_ready (coef_ready),
        .llr_valid  (llr_valid),
        .llr_data   (llr_data),
        .llr_slot   (llr_slot),
        .llr_ready  (1'b0)
    );

    task automatic expect_output(input int clock_edge, input string name, input logic value, input logic wanted);
        if (value !== wanted) begin
            $display("FAIL reset-4state: %s is %b after edge %0d, wanted %b", name, value, clock_edge, wanted);
            failures++;
        end
    endtask

    // Outputs are read half a period after each edge, in a clock period of four time units
    initial begin
        rst_n = 1'b0;
        for (int clock_edge = 1; clock_edge <= RELEASE_EDGE + IDLE_EDGES; clock_edge++) begin
            #2 clk = 1'b1;
            #1 if (clock_edge == LOW_EDGES) rst_n = 1'b1;
            #1 clk = 1'b0;

            // Ports close after the third low edge and open after the third high one
            if (clock_edge >= 3) begin
                for (int chain = 0; chain < 8; chain++) begin
                    expect_output(clock_edge, $sformatf("scan_out[%0d]", chain), scan_out[chain], 1'b0);
                end
                expect_output(clock_edge, "llr_valid", llr_valid, 1'b0);
                expect_output(clock_edge, "smp_ready", smp_ready, clock_edge >= RELEASE_EDGE + 2);
                expect_output(clock_edge, "coef_ready", coef_ready, clock_edge >= RELEASE_EDGE + 2);
            end
        end

        if (failures) begin
            $error("reset-4state: %0d failed output checks", failures);
        end else begin
            $display("reset-4state: control outputs known from edge 3 with rst_n low at edges 1 to %0d, ready after edge %0d, %0d edges checked",
                     LOW_EDGES, RELEASE_EDGE + 2, RELEASE_EDGE + IDLE_EDGES - 2);
        end
        $finish;
    end

endmodule
