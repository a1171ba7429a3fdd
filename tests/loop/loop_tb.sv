// Cancellation loop length of the core units, measured on one marked subcarrier.
// The marked subcarrier's decisions change its residual, so the write that is
// timed is known to carry the loop's result. LATE_WRITE delays the observed
// write port by two cycles and must make the test fail.
module loop_tb;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = ~clk;

    // Unpacker side, driven by the testbench
    logic         admit = 1'b0;
    logic         admit_first = 1'b0;
    logic [111:0] wr0_data = '0;
    logic [639:0] coef_word = '0;
    logic [3:0]   cfg_mask = 4'b0011;
    logic [7:0]   cfg_mod = 8'hff;
    logic [15:0]  cfg_exp = 16'h0000;

    // Core wiring
    logic [2:0]   slot;
    logic [1:0]   frame;
    logic [1:0]   lane_context;
    logic [1:0]   demap_context;
    logic [1:0]   demap_word;
    logic [1:0]   wr0_context;
    logic [1:0]   wr1_context;
    logic [1:0]   wr1_word;
    logic         wr1_low;
    logic         wr1_high;
    logic         load_w1;
    logic         load_h;
    logic         load_w2;
    logic         demap_valid;
    logic         demap_first;
    logic [111:0] lane_data;
    logic [111:0] wr1_low_data;
    logic [27:0]  wr1_word_data;
    logic [27:0]  demap_data;
    logic [107:0] product_real;
    logic [107:0] product_imag;
    logic [111:0] residual;
    logic [9:0]   decision0;
    logic [9:0]   decision1;
    logic         gains_loaded;
    logic         llr_we;
    logic [191:0] llr_word;

    tmd_sequencer u_sequencer (
        .clk, .reset, .admit, .admit_first, .slot, .frame, .lane_context,
        .demap_context, .demap_word, .wr0_context, .wr1_low, .wr1_high, .wr1_context, .wr1_word,
        .load_w1, .load_h, .load_w2, .demap_valid, .demap_first
    );

    tmd_regfile u_regfile (
        .clk, .scan_en(1'b0), .wr0_en(admit), .wr0_context, .wr0_data, .wr1_low, .wr1_high,
        .wr1_context, .wr1_word, .wr1_low_data, .wr1_word_data, .lane_context, .lane_data,
        .demap_context, .demap_word, .demap_data
    );

    for (genvar a = 0; a < 4; a++) begin : g_lane
        tmd_lane u_lane (
            .clk, .scan_en(1'b0), .slot, .load_w1, .load_h, .load_w2,
            .coef_vector({coef_word[512+16*a +: 16], coef_word[128*a +: 128]}),
            .read_data(lane_data[28*a +: 28]), .decision0, .decision1,
            .product_real(product_real[27*a +: 27]), .product_imag(product_imag[27*a +: 27]),
            .residual(residual[28*a +: 28])
        );
    end

    tmd_combine u_combine (
        .clk, .scan_en(1'b0), .slot, .cfg_mask, .cfg_mod, .product_real, .product_imag, .residual,
        .decision0, .decision1, .wr1_low_data, .wr1_word_data
    );

    tmd_demapper u_demapper (
        .clk, .reset, .scan_en(1'b0), .slot, .demap_valid, .demap_first, .demap_data, .cfg_mask,
        .cfg_mod, .cfg_exp, .gains(coef_word[639:576]), .gains_loaded, .llr_we, .llr_word
    );

    // Bundle: W1 rows pick antenna 0 at gain 1, H column 0 is 1 on every antenna
    function automatic logic [639:0] bundle_word();
        logic [639:0] word;
        word = '0;
        word[11:0] = 12'd1024;
        word[35:24] = 12'd1024;
        for (int a = 0; a < 4; a++) begin
            word[128*a + 48 +: 12] = 12'd4;
        end
        return word;
    endfunction

    function automatic logic [27:0] pack(input int re, input int im);
        return {14'(im), 14'(re)};
    endfunction

    // Marked subcarrier: y0 = 3000 - 3000j slices to 11 - 11j (256QAM), so r0 = 2989 - 2989j
    localparam logic [27:0] MARK_SAMPLE = {14'(-3000), 14'(3000)};
    localparam logic [27:0] MARK_RESIDUAL = {14'(-2989), 14'(2989)};
    localparam logic [9:0]  MARK_DECISION = {5'(-11), 5'(11)};
    localparam int          MARK = 3;
    localparam int          LIMIT = 15;

    // Observed write port, delayed in the negative test
    logic         seen_low;
    logic [1:0]   seen_context;
    logic [111:0] seen_data;

`ifdef LATE_WRITE
    logic         late_low [2];
    logic [1:0]   late_context [2];
    logic [111:0] late_data [2];

    always_ff @(posedge clk) begin
        late_low[0] <= wr1_low;
        late_context[0] <= wr1_context;
        late_data[0] <= wr1_low_data;
        late_low[1] <= late_low[0];
        late_context[1] <= late_context[0];
        late_data[1] <= late_data[0];
    end

    assign seen_low = late_low[1];
    assign seen_context = late_context[1];
    assign seen_data = late_data[1];
`else
    assign seen_low = wr1_low;
    assign seen_context = wr1_context;
    assign seen_data = wr1_low_data;
`endif

    // Cycle count and measurement, sampled in the middle of each cycle
    int cycle = 0;
    int read_cycle = -1;
    int decision_cycle = -1;
    int write_cycle = -1;
    logic [1:0] mark_context;
    bit marked = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(negedge clk) begin
        if (marked && read_cycle < 0 && lane_context == mark_context && lane_data[27:0] == MARK_SAMPLE) begin
            read_cycle = cycle;
        end
        if (read_cycle >= 0 && decision_cycle < 0 && decision1 == MARK_DECISION) begin
            decision_cycle = cycle - 1;
        end
        if (read_cycle >= 0 && write_cycle < 0 && seen_low && seen_context == mark_context
                && seen_data[27:0] == MARK_RESIDUAL) begin
            write_cycle = cycle;
        end
    end

    // Stimulus: five subcarriers in consecutive frames, the fourth one marked
    initial begin
        int loop_cycles;
        coef_word = bundle_word();
        repeat (4) @(negedge clk);
        reset = 1'b0;
        for (int n = 0; n < 5; n++) begin
            while (slot != 3'd5) begin
                @(negedge clk);
            end
            admit = 1'b1;
            admit_first = n == 0;
            wr0_data = {pack(0, 40 * n), pack(-700, 300), pack(100, -100), n == MARK ? MARK_SAMPLE : pack(200 * n, 50)};
            if (n == MARK) begin
                mark_context = wr0_context;
                marked = 1'b1;
            end
            @(negedge clk);
            admit = 1'b0;
        end
        repeat (60) @(negedge clk);

        if (read_cycle < 0 || write_cycle < 0) begin
            $fatal(1, "loop not seen: read cycle %0d, residual write cycle %0d", read_cycle, write_cycle);
        end
        loop_cycles = write_cycle - read_cycle + 1;
        $display("first sample read in cycle 0, second decision registered at the end of cycle %0d",
                 decision_cycle - read_cycle);
        $display("residual written in cycle %0d", write_cycle - read_cycle);
        $display("loop_cycles %0d", loop_cycles);
        if (loop_cycles > LIMIT) begin
            $fatal(1, "loop of %0d cycles is longer than %0d", loop_cycles, LIMIT);
        end
        $display("LOOP PASS");
        $finish;
    end

endmodule
