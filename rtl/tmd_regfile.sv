// Operand register file of four contexts, each holding one subcarrier in eight
// 28-bit words. Words 0 to 3 (samples, later residuals) are written as a group
// by either port, and port 1 writes the filter outputs in words 4 to 7 one at a
// time, every group behind its own clock gate. Reads are multiplexers on the
// flop outputs, so a read returns the value from before that cycle's write.
module tmd_regfile (
    input  logic                  clk,
    input  logic                  scan_en,

    input  logic                  wr0_en,
    input  logic [1:0]            wr0_context,
    input  logic [111:0]          wr0_data,

    input  logic                  wr1_low,
    input  logic                  wr1_high,
    input  logic [1:0]            wr1_context,
    input  logic [1:0]            wr1_word,
    input  logic [111:0]          wr1_low_data,
    input  logic [27:0]           wr1_word_data,

    input  logic [1:0]            lane_context,
    output logic [111:0]          lane_data,

    input  logic [1:0]            demap_context,
    input  logic [1:0]            demap_word,
    output logic [27:0]           demap_data
);

    logic [111:0] low_words [4];
    logic [27:0]  high_words [4][4];

    for (genvar c = 0; c < 4; c++) begin : contexts

        // Words 0 to 3
        logic         port0_here;
        logic         port1_here;
        logic         low_clk;
        logic [111:0] low_q;

        assign port0_here = wr0_en && wr0_context == c;
        assign port1_here = wr1_low && wr1_context == c;

        tmd_clock_gate low_gate (
            .clk         (clk),
            .enable      (port0_here || port1_here),
            .test_enable (scan_en),
            .gated_clk   (low_clk)
        );

        always_ff @(posedge low_clk) begin
            low_q <= port0_here ? wr0_data : wr1_low_data;
        end

        assign low_words[c] = low_q;

        // Words 4 to 7
        for (genvar w = 0; w < 4; w++) begin : filter_words
            logic        word_clk;
            logic [27:0] word_q;

            tmd_clock_gate word_gate (
                .clk         (clk),
                .enable      (wr1_high && wr1_context == c && wr1_word == w),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always_ff @(posedge word_clk) begin
                word_q <= wr1_word_data;
            end

            assign high_words[c][w] = word_q;
        end
    end

    // Read ports
    assign lane_data  = low_words[lane_context];
    assign demap_data = high_words[demap_context][demap_word];

    // Port collision
    always_ff @(posedge clk) begin
        if (wr0_en && wr1_low) begin
            assert (wr0_context != wr1_context);
        end
    end

endmodule
